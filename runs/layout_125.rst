Layout at 125 MHz
=================

The plan (*Implementation*, section *Closure at 125 MHz*) closes one layout
at 8 ns and signs it off at 10 and 8 ns. These are the runs that decided it,
each from synthesis or from the stage that changed, on eight threads. Setup
and hold are the ECO stage's own figures (slow and fast corner, extracted)
unless a line says sign-off. Power is sign-off's method at 10 ns, cells only,
typical corner, the windows of ``make power-signoff GRADE=brx``.

Trials
------

**t125-a: the same flow at 8 ns.** Synthesis and every stage with
``CORE_PERIOD_NS=8.0`` and nothing else changed. Synthesis gave 46,373 cells
against 46,556 at 10 ns. The ECO stage ended at +0.031 ns setup and 0.069 ns
hold, leads 0.402 to 0.494 ns. Sign-off's timing at 8 ns (``--only
slack,clocks,electrical``) passed at +0.032 ns setup and 0.064 ns hold. The
register paths that failed on release 3.1 now had +0.242 ns (``slope``) and
+0.502 ns (``axis_zero``), and the worst paths were all SRAM reads::

   Startpoint: u_permutation_table.u_macro   Endpoint: ...read_data[8]   0.0317 slack (MET)
   Startpoint: u_permutation_table.u_macro   Endpoint: ...read_data[9]   0.0321 slack (MET)

Power at 10 ns: full 20.14, quarter 7.22, idle 1.464 mW (release 3.1: 19.92,
7.10 and 1.413). The idle rise is the always-on tree, the same 66 buffers
in larger sizes (0.635 against 0.563 mW in idle): 7 ``sg13g2_buf_16``, 20
``sg13g2_buf_8``, 26 ``sg13g2_buf_4`` and 13 ``sg13g2_buf_2``, against 6,
12, 21 and 27. The tree stage run again on the same placement against
10 ns built another tree (216 ps of skew against 186 ps) and stopped with
capture bank 0's lead at 0.511 ns, so the tree builder sizes against the
timing it is given, and the 8 ns tree stays.

**t125-b: SRAM read registers clocked late.** The tree stage puts a
``sg13g2_buf_2`` in front of the ``read_data`` clock pins on each leaf net
(51 buffers). The ECO stage stopped::

   eco: u_permutation_table.u_macro_gate.u_cell lead 0.402 ns
   slow u_permutation_table.u_macro/A_CLK SRAM clock 0.379 ns ahead of the mean 2.015 ns
   Error: eco.tcl, 242 eco: SRAM clock leads 0.379 to 0.477 ns, outside 0.4 to 0.5 ns

The lead was inside the window and not mended, and the mends of the two
extrinsic banks and the stage's own repair and routing moved it out. With a
guard of 0.02 ns (leads outside 0.42 to 0.48 ns are mended) the ECO stage
ended at +0.115 ns setup, 0.064 ns hold, leads 0.419 to 0.482 ns, and
sign-off's timing at 8 ns gave +0.115 ns setup (capture bank 1's read) and
0.061 ns hold (turbo control's ``feedback_data`` into the feedback bank,
fast). Power at 10 ns: full 20.15, quarter 7.224, idle 1.466 mW. The whole
sign-off of this layout at 10 ns (commit 3359396, with the through-bus rule
on every branch, which gave the same 219 nets) passed every check but
``rebuilt``, since its views were not yet committed: setup +2.115 ns.

**Review.** Findings 56 to 60 of *Design review* led to two more changes:
the ECO stage measures the leads again after each round of mends and after
repair, and the four read registers at scan-chain ends (port registers in
functional mode, which had taken the port skew from 0.124 to 0.200 ns) were
first left on the mean arrival. That run (commit ac9869c) ended at
+0.004 ns setup in the ECO stage, on one of those four::

   Startpoint: u_extrinsic_bank1.u_macro   Endpoint: u_extrinsic_bank1.read_data[7]   0.004 slack (MET)
   Startpoint: u_feedback_bank.u_macro     Endpoint: u_feedback_bank.read_data[0]     0.076 slack (MET)

The fix went to the cause instead: scan stitching keeps the read registers
off the chains' ends, as it keeps the synchronizer's first stage off them,
and every read register gets the late clock. The tree stage stops when a
read register is still reached from a scan port, and it stopped so on the
placement of commit ac9869c.

**Candidate (commit 3a27e48).** The ECO stage ended at +0.103 ns setup,
0.064 ns hold, leads 0.425 to 0.464 ns (0.184 to 0.212 ns at the fast
corner), with one round of mends. The whole sign-off gave SIGNOFF PASS at
both grades (``brx``: +2.102 ns setup, 0.062 ns hold; ``brx_125``:
+0.102 ns, 0.062 ns; 30 checks each), after ``make views-commit`` and
``--record``. Its worst setup paths at 8 ns are again SRAM reads, now with
the late capture, and its worst hold path is the feedback bank's data input
at the fast corner. Power at 10 ns by sign-off's method: full 20.06,
quarter 7.168 (35.7%), idle 1.424 mW (7.1%).

The own views check of the 125 MHz grade failed once on this candidate:
16 hand-off figures at the fast corner read 21 to 23 ps off the block's
own::

   hand-off func   fast    sample_data    setup  2.2001      2.1767      -23.4      +-1        MISS
   views check: 118 passed, 16 failed

The previous run's build had still been writing its views when this one
started in the same folder, so ``brx_125_func_fast.sdc`` came from the
earlier layout's extraction (its reference register's arrival was 0.829
against 0.807 ns). After the views were written again alone, the check
passed 134 of 134 at both grades, and every other view was equal to the
committed ones.

.. table:: The runs at a glance (ECO stage; power at 10 ns by sign-off's method)

   ==========  ========  ========  ==============  ==================================
   Run         Setup     Hold      Leads (ns)      Power full / quarter / idle (mW)
   ==========  ========  ========  ==============  ==================================
   3.1 at 8    -0.099    0.068     0.415 to 0.482  19.92 / 7.10 / 1.413
   t125-a      +0.031    0.069     0.402 to 0.494  20.14 / 7.22 / 1.464
   t125-b      stopped   --        0.379 to 0.477  --
   t125-b2     +0.115    0.064     0.419 to 0.482  20.15 / 7.224 / 1.466
   ac9869c     +0.004    0.061     0.428 to 0.478  not run
   3a27e48     +0.103    0.064     0.425 to 0.464  20.06 / 7.168 / 1.424
   ==========  ========  ========  ==============  ==================================

Release 3.1's row is its routed layout timed at 8 ns (run record *Release
3.1 at 8 ns*), with its own figures at 10 ns for hold, leads and power.

Not run on the trials: the own checks, the bin study and the extra DRC
rules. Sign-off's power at 8 ns was first run on the candidate.
