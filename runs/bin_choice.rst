Detector bin choice at threshold
================================

The search-grid limits rest on the estimator's reach when it is handed the
nearest bin (*Doppler-rate reach of the estimator*). This run puts the
detector back in the loop. Each burst goes through the block model
(configuration packets, framing, ``detect()`` over the grid, estimation
and decoding on the detector's own choice), and the same burst is also
handed to the estimator and decoder on the nearest bin at the nominal
offset, as the rate study did.

The grid is the largest that four lanes allow: 16 frequency bins 4,096
apart, which cover the whole cycle, and two rate bins 2 apart (a rate span
of 2). The burst's hypothesis from the rate study is a bin centre, and the
neighbouring rate bin lies on the side of the rate study's residual sign.
The true frequency is on a bin or midway (2,048 from both neighbours), and
the true rate on a bin or midway (1 from both). At midway the nearest arm
gets the rate study's hypothesis. The bursts are those of the rate study
(seed 29, gain 300, iteration limit 8, timing offset 0): the QPSK row
takes the seeds of its 300-burst check and goes on to 600, and the 16-APSK
rows take those of their 48-burst rows and go on to 300. Every position of
a row holds the same bursts and noise.

The detection threshold is one above the best metric of 400 noise-only
slots at the row's noise level on the same grid (a false alarm rate of
about 1/400 a slot). The empty-slot threshold is 0, so every slot is
searched. A burst is lost on a CRC fail or a missed detection. Where the
detector picks the nearest arm's hypothesis and offset, the script checks
that both arms give the same decisions.

Results
-------

The run was made on commit c54d334 with ``python3 tests/bin_study.py``
(6,000 bursts, each in both arms, in 1,397 s on 4 processes)::

    Detection threshold QPSK K=922 0xAAAA 1.6 dB       286113 (best of 400 noise-only slots 286112)
    16-APSK K=960 0xAAAA 6.8 dB  rate midway    300      0   71   71 19.2-28.8   61 16.2-25.2  10/0     0.00098         1 157/137/0/0/6
    Lowest metric of a detected burst QPSK K=922 0xAAAA 1.6 dB       289932
    detector loses more than the nearest bin: 16-APSK K=960 0xAAAA 6.8 dB, rate midway
    Judged at p < 0.00156 (5% over 32 one-sided tests)
    BIN STUDY FAIL

Intervals are 95% Wilson intervals, in percent. Pairs count the bursts
lost with the detector only and with the nearest bin only. The p value is
the one-sided exact binomial test of the first count against the pairs at
one half. A cell fails at p below 0.05 / 32 (Bonferroni over both
directions of 16 cells). Offset is the number of bursts for which the
detector picked a timing offset other than the true one.

=============================  ============  ====  ======  ====================  ====================  =====  =======  ======
Row                            Position      Runs  Missed  Detector lost         Nearest lost          Pairs  p        Offset
=============================  ============  ====  ======  ====================  ====================  =====  =======  ======
QPSK K=922 0xAAAA 1.6 dB       centre        600   0       45 (5.7 to 9.9)       42 (5.2 to 9.3)       6/3    0.25     0
QPSK K=922 0xAAAA 1.6 dB       freq midway   600   0       33 (3.9 to 7.6)       35 (4.2 to 8.0)       7/9    0.77     0
QPSK K=922 0xAAAA 1.6 dB       rate midway   600   0       44 (5.5 to 9.7)       45 (5.7 to 9.9)       4/5    0.75     0
QPSK K=922 0xAAAA 1.6 dB       both midway   600   0       32 (3.8 to 7.4)       37 (4.5 to 8.4)       3/8    0.97     0
16-APSK K=960 0xAAAA 6.8 dB    centre        300   0       72 (19.5 to 29.1)     67 (18.0 to 27.4)     7/2    0.090    6
16-APSK K=960 0xAAAA 6.8 dB    freq midway   300   0       68 (18.3 to 27.7)     57 (15.0 to 23.8)     16/5   0.013    16
16-APSK K=960 0xAAAA 6.8 dB    rate midway   300   0       71 (19.2 to 28.8)     61 (16.2 to 25.2)     10/0   0.00098  6
16-APSK K=960 0xAAAA 6.8 dB    both midway   300   0       65 (17.4 to 26.7)     52 (13.5 to 22.0)     19/6   0.0073   16
16-APSK K=960 0xAAAA 7.4 dB    centre        300   0       17 (3.6 to 8.9)       10 (1.8 to 6.0)       7/0    0.0078   6
16-APSK K=960 0xAAAA 7.4 dB    freq midway   300   0       25 (5.7 to 12.0)      13 (2.5 to 7.3)       14/2   0.0021   12
16-APSK K=960 0xAAAA 7.4 dB    rate midway   300   0       15 (3.1 to 8.1)       9 (1.6 to 5.6)        6/0    0.016    6
16-APSK K=960 0xAAAA 7.4 dB    both midway   300   0       23 (5.2 to 11.2)      15 (3.1 to 8.1)       13/5   0.048    12
16-APSK K=800 0xCCCC 6.8 dB    centre        300   0       114 (32.7 to 43.6)    108 (30.8 to 41.6)    10/4   0.090    3
16-APSK K=800 0xCCCC 6.8 dB    freq midway   300   0       97 (27.3 to 37.8)     96 (27.0 to 37.5)     13/12  0.50     9
16-APSK K=800 0xCCCC 6.8 dB    rate midway   300   0       109 (31.1 to 41.9)    110 (31.4 to 42.3)    4/5    0.75     3
16-APSK K=800 0xCCCC 6.8 dB    both midway   300   0       99 (27.9 to 38.5)     91 (25.4 to 35.8)     16/8   0.076    9
=============================  ============  ====  ======  ====================  ====================  =====  =======  ======

No burst was missed. The lowest metric of a detected QPSK burst was
289,932 against a threshold of 286,113. Three CRC passes carried wrong
bits and count as passes.

Verdict
-------

The detector's choice loses bursts on 16-APSK. One cell fails the test
(K = 960, 6.8 dB, rate midway: 10 bursts lost with the detector only, none
with the nearest bin only, p = 0.00098), and the other 16-APSK cells at 6.8
and 7.4 dB lean the same way. The frequency choice is not the cause. At
the true offset the detector never picked a frequency bin farther than
the nearest, and at midway it took either neighbour about equally often.
QPSK shows no loss (pairs 6/3, 7/9, 4/5 and 3/8).

The cause is the timing choice. In 104 of 3,600 runs of 16-APSK bursts
(and none of 2,400 QPSK runs) the detector picked an offset 7 to 16
symbols late, mostly with a frequency bin far from the burst. Every one
of these bursts was lost, and 87 of them decode on the nearest bin. At a
late offset the 32-symbol window holds the end of the preamble and the
first data symbols, in the wrong places of the pilot pattern. The 16-APSK
data symbols carry 2.7 times the mean energy of a pilot (5.42 against 2),
so their segment sums, taken at the best of 16 frequencies and up to 16
late offsets, can outgrow the true pilot metric, which noise lowers. At
midway in frequency the true metric loses another tenth (mean 424,000
against 466,000 on a bin), and the late picks double. Detector-only
checks on the same bursts in a scratch folder separate the two parts
(offsets picked off, of 300, on a bin and at frequency midway):

=============================  ==========  ==========  ====================
Row                            As run      No noise    Data symbols removed
=============================  ==========  ==========  ====================
16-APSK K=960 0xAAAA 6.8 dB    6, 16       0, 0        0, 0
16-APSK K=960 0xAAAA 7.4 dB    6, 12       0, 0        0, 0
16-APSK K=800 0xCCCC 6.8 dB    3, 9        0, 0        0, 0
=============================  ==========  ==========  ====================

A smaller grid helps only in part. On the K = 960, 6.8 dB row the picks
off fall from 6 and 16 with 16 frequency bins to 4 and 13 with 8, 2 and 8
with 4, and 1 and 9 with 2.

The rate choice is fixed, not left to noise. The two rate bins give
exactly the same metric table (640 of 640 frequency rows checked). The
frequency term of these bins falls on whole angle steps of 1/64 cycle, and
two rates of the same sign within +-258 stay below one step over 32
symbols. The tie goes to the lowest index, so the detector always takes
the first rate bin, and a burst on the second bin reaches the estimator
with a residual of 2 (311 of 600 QPSK bursts at the centre). This stays
within the grid rule, and its losses were not resolved (QPSK centre, 6/3
pairs, all 6 detector-only losses from this case).

No change was made to the model or the RTL.

Check of the script
-------------------

With 12 bursts a position (``--bursts 12 --noise-slots 8``) the script
passes in 46 s. Scratch copies fail it: handing the nearest arm a bin
8,192 away gives ``nearest bin loses more than the detector`` on 10 of 16
cells, moving the detector's frequency two bins gives ``detector loses
more than the nearest bin`` on 10 cells, and an estimator offset one
symbol late in the nearest arm gives ``arms differ on the same
hypothesis``. Each run ends with ``BIN STUDY FAIL``.

Not run
-------

Only this grid shape was run in full. A rate grid of three bins one apart
(at most 10 frequency bins) was not run, nor a timing offset other than
0. The burst counts resolve a loss of a few percent, not the loss of a
residual rate of 2 against 0. The threshold rests on 400 noise-only
slots, and interference was not modelled. Loop memories were cleared for
every burst. The RTL was not run.
