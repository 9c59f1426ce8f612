"""Soft demapper: max-log extrinsic LLRs, bit-exact with rtl/soft_demapper.v."""

from .fixed import wrap

LLR_LIMIT = 31

# 1024 cos 45, cos 15 and sin 15 degrees
COS45 = 724
COS15 = 989
SIN15 = 265

# shape k = 2 b3 + b2: outer 45, outer 15, outer 75 and inner 45 degrees
PRIOR_SIGN_B2 = (1, -1, 1, -1)
PRIOR_SIGN_B3 = (1, 1, -1, -1)


def limit(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def apriori_bytes(word):
    """Four signed a priori values from a feedback bank word, byte b for coded bit b."""
    return [wrap(word >> (8 * b), 8) for b in range(4)]


def demap_qpsk(real, imag):
    return [limit((real + 2) >> 2), limit((imag + 2) >> 2), 0, 0]


def demap_apsk(real, imag, apriori, ring_ratio):
    """Extrinsic LLRs of the four bits of a 16-APSK symbol in 1/8 nat metrics."""
    prior0, prior1, prior2, prior3 = apriori
    scaled_real = ring_ratio * real
    scaled_imag = ring_ratio * imag
    alpha = [(COS45 * scaled_real) >> 16, (COS15 * scaled_real) >> 16,
             (SIN15 * scaled_real) >> 16, (COS45 * real) >> 11]
    beta = [(COS45 * scaled_imag) >> 16, (SIN15 * scaled_imag) >> 16,
            (COS15 * scaled_imag) >> 16, (COS45 * imag) >> 11]
    outer = 8 - ((ring_ratio * ring_ratio) >> 7)
    energy = [outer, outer, outer, 0]

    prior_terms = [energy[k] + PRIOR_SIGN_B2[k] * prior2 + PRIOR_SIGN_B3[k] * prior3 for k in range(4)]
    a = [alpha[k] + prior0 for k in range(4)]
    b = [beta[k] + prior1 for k in range(4)]
    u = [abs(b[k]) + prior_terms[k] for k in range(4)]
    v = [abs(a[k]) + prior_terms[k] for k in range(4)]
    f = [abs(a[k]) + abs(b[k]) + energy[k] for k in range(4)]

    difference0 = max(alpha[k] + u[k] for k in range(4)) - max(u[k] - alpha[k] for k in range(4))
    difference1 = max(beta[k] + v[k] for k in range(4)) - max(v[k] - beta[k] for k in range(4))
    e2 = [f[k] + PRIOR_SIGN_B3[k] * prior3 for k in range(4)]
    e3 = [f[k] + PRIOR_SIGN_B2[k] * prior2 for k in range(4)]
    difference2 = max(e2[0], e2[2]) - max(e2[1], e2[3])
    difference3 = max(e3[0], e3[1]) - max(e3[2], e3[3])
    return [limit((d + 1) >> 1) for d in (difference0, difference1, difference2, difference3)]


def demap(real, imag, apriori_word, cfg_modulation, cfg_ring_ratio, apriori_enable):
    """LLRs (llr0..llr3) of one derotated symbol; apriori_word is the feedback bank word."""
    if not cfg_modulation:
        return demap_qpsk(real, imag)
    apriori = apriori_bytes(apriori_word) if apriori_enable else [0, 0, 0, 0]
    return demap_apsk(real, imag, apriori, cfg_ring_ratio & 0xFF)


def pack(llrs):
    """llr_bits word {llr3, llr2, llr1, llr0}, 6 bits each."""
    word = 0
    for b, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * b)
    return word
