"""Channel estimator: pilot estimation and symbol derotation, bit-exact with rtl/channel_estimator.v."""

from .fixed import saturate, wrap

PILOT_SYMBOLS = 32
BLOCK_SYMBOLS = 8
BLOCKS = 4
PHASE_BITS = 25
CORDIC_STEPS = 12

# atan(2^-i) in units of 2^-16 cycle
ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

# 127 sin and 127 cos of 2 pi (r + 0.5) / 256, first octant
SINE_TABLE = [2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
              50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89]
COSINE_TABLE = [127, 127, 127, 127, 126, 126, 125, 125, 124, 124, 123, 122, 121, 120, 119, 118,
                117, 115, 114, 113, 111, 110, 108, 106, 105, 103, 101, 99, 97, 95, 93, 91]

# round(8192 * CORDIC gain) << 14, divided by the summed pilot magnitudes
GAIN_NUMERATOR = 13490 << 14
GAIN_QUOTIENT_BITS = 21
MINIMUM_MAGNITUDE = 128
SNR_QUOTIENT_BITS = 9
SLOPE_QUOTIENT_BITS = 21

SYMBOL_BITS = 9


def data_symbols(modulation, block_length):
    """Nd: data symbols of a burst."""
    if modulation:
        return ((block_length >> 1) + 3) & 0x3FF
    return (block_length + 6) & 0x3FF


def block_thresholds(data_count):
    """Data indices in front of which pilot blocks 1, 2 and 3 stand."""
    return [data_count >> 5, data_count >> 3, (3 * data_count) >> 3]


def block_starts(data_count):
    """Burst index of the first symbol of each 8-symbol pilot block; block 4 ends the burst."""
    first, second, third = block_thresholds(data_count)
    return [(PILOT_SYMBOLS + first) & 0x3FF,
            (PILOT_SYMBOLS + BLOCK_SYMBOLS + second) & 0x3FF,
            (PILOT_SYMBOLS + 2 * BLOCK_SYMBOLS + third) & 0x3FF,
            (PILOT_SYMBOLS + 3 * BLOCK_SYMBOLS + data_count) & 0x3FF]


def burst_position(index, thresholds):
    """Burst index of data request index (32 + data index)."""
    data = (index - PILOT_SYMBOLS) & 0x3FF
    segment = sum(1 for threshold in thresholds if data >= threshold)
    return (index + BLOCK_SYMBOLS * segment) & 0x3FF, segment


def split_sample(word):
    return wrap(word, 12), wrap(word >> 12, 12)


def read_sample(samples, address):
    address &= 0x3FF
    return samples[address] if address < len(samples) else 0


def phase_index(n, linear, constant, rate, quarter_turn):
    """Table index (2^-8 cycle) of the derotation phase of burst symbol n.

    The phase in 2^-25 cycle is constant + n * (linear + rate * n), which is
    twice f n + r n (n - 1) / 2 plus the interpolated residual."""
    mask = (1 << PHASE_BITS) - 1
    slope = (linear + rate * n) & mask
    phase = (constant + n * slope) & mask
    index = phase >> (PHASE_BITS - 8)
    if quarter_turn and (n & 1):
        index += 32
    return index & 0xFF


def cos_sin(index):
    """Signed 127-scaled cosine and sine at (index + 0.5) / 256 cycle."""
    octant = index >> 5
    position = index & 31
    if octant & 1:
        position = 31 - position
    cosine = COSINE_TABLE[position]
    sine = SINE_TABLE[position]
    if (octant ^ (octant >> 1)) & 1:
        cosine, sine = sine, cosine
    cosine_negative = ((octant >> 1) ^ (octant >> 2)) & 1
    sine_negative = (octant >> 2) & 1
    return cosine, sine, cosine_negative, sine_negative


def weights(index, mantissa):
    """Derotation weights; mantissa None during estimation."""
    cosine, sine, cosine_negative, sine_negative = cos_sin(index)
    if mantissa is not None:
        cosine = (mantissa * cosine) >> 8
        sine = (mantissa * sine) >> 8
    if cosine_negative:
        cosine = -cosine
    if sine_negative:
        sine = -sine
    return cosine, sine


def rotate(word, index, mantissa):
    real, imag = split_sample(word)
    cosine, sine = weights(index, mantissa)
    return real * cosine + imag * sine, imag * cosine - real * sine


def cordic(x, y):
    """Vectoring: returns (magnitude times the CORDIC gain, angle in 2^-16 cycle)."""
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += ATAN_TABLE[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= ATAN_TABLE[step]
    return x, angle & 0xFFFF


def divide(remainder, divisor, numerator_bits, count):
    """Restoring division, one quotient bit a step; numerator_bits is shifted in MSB first."""
    quotient = []
    for step in range(count):
        remainder = 2 * remainder + ((numerator_bits >> (count - 1 - step)) & 1)
        bit = 1 if remainder >= divisor else 0
        if bit:
            remainder -= divisor
        quotient.append(bit)
    return quotient


class Estimate:
    """Results of one estimation, held until the next one."""

    def __init__(self):
        self.offset = 0
        self.rate = 0
        self.modulation = 0
        self.thresholds = [0, 0, 0]
        self.linear = 0
        self.constant = 0
        self.mantissa = 128
        self.shift = 14
        self.snr = 0
        self.correlations = []
        self.noncoherent = 0
        self.magnitudes = []
        self.angles = []
        self.residuals = []
        self.slopes = []
        self.corrections = []


def signed_quotient(value, divisor):
    """(|value| << 8) / divisor by restoring division, with the sign of value."""
    numerator = abs(value) << 8
    bits = divide(numerator >> SLOPE_QUOTIENT_BITS, divisor,
                  numerator & ((1 << SLOPE_QUOTIENT_BITS) - 1), SLOPE_QUOTIENT_BITS)
    quotient = 0
    for bit in bits:
        quotient = 2 * quotient + bit
    return -quotient if value < 0 else quotient


def correlate(result, samples, cfg_pilot, first, pattern, count, linear, constant):
    """Sum of count pilot products from burst index first, pattern symbols from pattern on."""
    acc_real = 0
    acc_imag = 0
    for m in range(count):
        n = (first + m) & 0x3FF
        word = read_sample(samples, result.offset + n)
        index = phase_index(n, linear, constant, result.rate, True)
        real, imag = rotate(word, index, None)
        real >>= 7
        imag >>= 7
        symbol_number = pattern + m
        sign_real = 1 - 2 * ((cfg_pilot >> (2 * symbol_number)) & 1)
        sign_imag = 1 - 2 * ((cfg_pilot >> (2 * symbol_number + 1)) & 1)
        v_real = real * sign_real + imag * sign_imag
        v_imag = imag * sign_real - real * sign_imag
        acc_real += v_real
        acc_imag += v_imag
        result.noncoherent += abs(v_real) + abs(v_imag)
    result.correlations.append((acc_real, acc_imag))
    magnitude, angle = cordic(acc_real, acc_imag)
    result.magnitudes.append(magnitude)
    result.angles.append(angle)
    return angle


def estimate(samples, detect_offset, detect_freq, detect_rate, cfg_pilot, cfg_modulation, cfg_block_length):
    """Estimation from the slot samples (list of 24-bit words {q, i}) and the detector results."""
    result = Estimate()
    freq = wrap(detect_freq, 16)
    rate = wrap(detect_rate, 16)
    mask = (1 << PHASE_BITS) - 1
    result.offset = detect_offset & 0x3F
    result.rate = rate
    result.modulation = cfg_modulation & 1
    linear = ((freq << 9) - rate) & mask
    data_count = data_symbols(result.modulation, cfg_block_length & 0x3FF)
    result.thresholds = block_thresholds(data_count)
    starts = block_starts(data_count)

    # preamble quarters on the detector's hypothesis alone
    quarters = []
    for quarter in range(BLOCKS):
        first = BLOCK_SYMBOLS * quarter
        quarters.append(correlate(result, samples, cfg_pilot, first, first, BLOCK_SYMBOLS, linear, 0))
    steps = [wrap(quarters[q] - quarters[q - 1], 16) for q in range(1, BLOCKS)]

    # phase at the preamble centre (n = 15.5) and slope across it, 2^-24 cycle per symbol
    anchor = (quarters[0] + ((3 * steps[0] + 2 * steps[1] + steps[2]) >> 2)) & 0xFFFF
    slope = 8 * (steps[0] + 2 * steps[1] + steps[2])
    result.slopes.append(slope)

    # blocks one by one, each derotated on the line through the anchor
    correction = 0
    for block in range(BLOCKS):
        distance = (starts[block] - 12) & 0x3FF
        constant = ((anchor << 9) - 31 * slope) & mask
        angle = correlate(result, samples, cfg_pilot, starts[block], BLOCK_SYMBOLS * block,
                          BLOCK_SYMBOLS, (linear + 2 * slope) & mask, constant)
        residual = wrap(angle, 16)
        result.residuals.append(residual)
        correction = signed_quotient(residual, distance)
        result.corrections.append(correction)
        if block < BLOCKS - 1:
            slope += correction
            result.slopes.append(slope)

    # data line through the anchor, 3/16 of the way to block 3 and 13/16 to block 4
    slope += (13 * correction) >> 4
    result.slopes.append(slope)
    result.linear = (linear + 2 * slope) & mask
    result.constant = ((anchor << 9) - 31 * slope) & mask

    # SNR: L1 norm of the coherent sums over the sum of the L1 norms
    coherent = sum(abs(a) + abs(b) for a, b in result.correlations)
    if result.noncoherent == 0:
        result.snr = 0
    else:
        bits = divide(coherent, 2 * result.noncoherent, 0, SNR_QUOTIENT_BITS)
        quotient = 0
        for bit in bits:
            quotient = 2 * quotient + bit
        result.snr = min(quotient, 255)

    # gain: mantissa and shift of 13490 / H
    total = max(sum(result.magnitudes), MINIMUM_MAGNITUDE)
    bits = divide(GAIN_NUMERATOR >> GAIN_QUOTIENT_BITS, total,
                  GAIN_NUMERATOR & ((1 << GAIN_QUOTIENT_BITS) - 1), GAIN_QUOTIENT_BITS)
    window = 0
    shift = 14
    frozen = False
    for step, bit in enumerate(bits):
        if not frozen:
            window = ((window << 1) | bit) & 0xFF
            if window & 0x80:
                frozen = True
                shift = step - 6
    result.mantissa = window
    result.shift = shift
    return result


def symbol(result, samples, index):
    """Derotated, gain-normalized data symbol of request index (32 + data index), 9-bit signed, 1.0 = 32."""
    n, _ = burst_position(index, result.thresholds)
    word = read_sample(samples, result.offset + n)
    index = phase_index(n, result.linear, result.constant, result.rate, result.modulation == 0)
    real, imag = rotate(word, index, result.mantissa)
    shift = result.shift
    real = ((real >> (shift - 1)) + 1) >> 1
    imag = ((imag >> (shift - 1)) + 1) >> 1
    return saturate(real, SYMBOL_BITS), saturate(imag, SYMBOL_BITS)
