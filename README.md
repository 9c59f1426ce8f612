# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock,
at 100 MHz or, in its 125 MHz grade, at 125 MHz, in IHP SG13G2, as one flat
level with six SRAM macros.

![Routed layout of release 4.0 (release run of commit 51c4630): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 4.0 is signed off at both grades.** Release 4.0 is commit
51c4630. It is one layout of release 3.1's function on release 3.0's frozen
abstract, closed at 8 ns and signed off twice: as `brx` at 100 MHz under
the specification's limits with release 3.1's power budget, and as
`brx_125` at 125 MHz under the same limits at 8.0 ns. Synthesis and layout
run at 8 ns. The SRAM reads, which the macros' 7.5 ns clock-to-output
binds at 8 ns, get their capture registers clocked 0.17 ns late, and scan
stitching keeps those registers off the chains' ends. The ECO stage mends
any SRAM clock lead outside 0.42 to 0.48 ns ([slack
picture](runs/slack_picture_8ns.rst), [layout runs](runs/layout_125.rst)).
No RTL changed, so the burst takes the same 19,329 cycles, which is 5,173
bursts/s at 100 MHz and 6,466 at 125 MHz.

A clean checkout of that commit beside the lock, with `build/` empty, gave
SIGNOFF PASS at `brx` and at `brx_125` from `make signoff`, with the lock
compared and the locked testbench. Every own check of each grade,
sign-off's power windows of each grade, the equivalence proof of the final
netlist and the bin study passed in the same run. `signoff run
signoff/brx.toml --release` and `signoff run signoff/brx_125.toml
--release` passed in the same checkout, and `make ci` passed in another
([release record](runs/release_4.0.rst)). `views/` holds the layout's LEF
and Liberty, which serve both grades, and `make views` also writes the
resolved hand-off constraints of each grade. Commits after 51c4630 change
only documents, run records and log excerpts in `tools/`.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |
| 2.0 | 0a0f653 | ECO 1 in the RTL, SISO and estimator area recovery, spare cells, new layout on 1.1's outline and pins | [release 2.0](runs/release_2.0.rst) |
| 3.0 | 0782c59 | 2.0's netlist on an outline sized at 53%, with pins derived for it | [release 3.0](runs/release_3.0.rst) |
| 3.1 | cfc7f8a | lower idle and quarter-load power on 3.0's frozen abstract | [release 3.1](runs/release_3.1.rst) |
| 4.0 | 51c4630 | one layout closed at 8 ns, signed off at 100 and 125 MHz on 3.0's frozen abstract | [release 4.0](runs/release_4.0.rst) |

Each release builds from its commit with `make signoff`: 1.0 from its RTL,
1.1 from the same RTL with ECO 1 as the patch in that commit's `eco/`,
applied to a copy, 2.0 from its RTL on 1.1's outline, 3.0 from the same
RTL on its own outline, 3.1 from its RTL on 3.0's outline and pins, and 4.0
from 3.1's RTL on the same outline and pins. `eco/` holds no patch, so
`make signoff` runs no ECO configuration; the ECO flow stays for the next
change on release 4.0's routed database, and it checks an ECO at both
grades.

## Targets and results

Figures of release 4.0 from the release run (commit 51c4630) at each
grade, with release 3.1's beside them. Power is sign-off's method at the
typical corner, cells only, with the workload at each grade's period.

| Item | Target | 100 MHz (`brx`) | 125 MHz (`brx_125`) | Release 3.1 (100 MHz) | Source |
|---|---|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | setup slack >= 0 at 10 ns and at 8.0 ns | +2.102 ns | +0.102 ns | +1.988 ns | sign-off |
| Scan shift at 25 MHz | setup slack >= 0 | +18.485 ns | +18.485 ns | +17.275 ns | sign-off |
| Hold, fast and slow corners, both modes | >= 0 | +0.062 ns fast, +0.219 ns slow | the same | +0.064, +0.175 ns | sign-off |
| Idle power (no bursts, through-bus static) | <= 15% of full load; at 100 MHz release 3.1's budget, 1.48 mW and 9.0% | 1.424 mW, 7.1% | 1.777 mW, 7.1% | 1.41 mW, 7.1% | `make power-signoff` |
| Quarter-load power | <= 40% of full load; at 100 MHz 7.30 mW and 37.2% | 7.168 mW, 35.7% | 8.957 mW, 35.7% | 7.10 mW, 35.6% | `make power-signoff` |
| Full-load power | at 100 MHz 21.82 mW; reported | 20.06 mW cells, 23.45 mW total | 25.08 mW cells, 29.30 mW total | 19.92 mW, 23.30 mW total | `make power-signoff` |
| Idle without slots | reported | 1.289 mW, 6.4% | 1.608 mW, 6.4% | 1.27 mW, 6.4% | `make power-signoff` |
| Power, own check (layout tool) | reported | full 16.27, quarter 5.895 (36.2%), idle 1.090 mW (6.7%) | full 20.33, quarter 7.365 (36.2%), idle 1.359 mW (6.7%) | 16.13, 5.83, 1.08 mW | `make power` |
| Sample input delay | 4.5 ns | worst slack, setup (slow) / hold (fast): 2.602 / 0.101 ns | 0.602 / 0.101 ns | 2.455 / 0.111 ns | sign-off |
| Decoded output delay | 4.0 ns | 3.406 / 0.156 ns | 1.406 / 0.156 ns | 3.300 / 0.173 ns | sign-off |
| Through-bus input and output delay | 5.0 ns each | in 3.577 / 0.112 ns, out 3.752 / 0.199 ns | in 1.577 / 0.112 ns, out 1.752 / 0.199 ns | in 3.798 / 0.078, out 3.732 / 0.154 ns | sign-off |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 3.955 / 0.112 ns | func 1.955 / 0.112 ns | func 4.006 / 0.097 ns | sign-off |
| Static IR drop | 2.5% per rail (block's share 0.1%) | 0.036% VDD, 0.040% VSS | 0.045% VDD, 0.050% VSS | 0.074%, 0.036% | sign-off |
| Clock gating | >= 90% of flops outside the through-bus | 99.98% (9,385 of 9,387, 150 gates); 98.63% counting the 128 spare flops; the 146 through-bus flops on the bare clock | the same layout | 99.98% | gating check |
| Throughput, full load | at most 20,000 cycles (34,000/3 + 2,300 per iteration) | 19,329 cycles, 5,173 bursts/s | 19,329 cycles, 6,466 bursts/s | 19,329 cycles | workload run |
| Die area and pins | release 3.0's abstract, unchanged | 2,250.72 x 1,421.28 um; every pin and stripe shape equal to 3.0's LEF, 0 differences | one layout | the same | `make lef-compare` |
| Size | at most 62,000 cells | 43,884 logic cells (9,533 flops, 150 clock gates) without spares | one layout | 43,789 | sign-off's count |
| Repair and hold buffers | reported | 7,529 repair buffers, 193 hold buffers, 51 read-clock buffers | one layout | 7,191, 260 | final netlist |
| Standard-cell area | reported | 1,058,035 um2 placed, 20,554 um2 of it spare cells | one layout | 1,057,055 um2 | sign-off |
| SRAM clock leads | inside 0.4 to 0.5 ns at the slow corner after the ECO stage | 0.425 to 0.464 ns (0.184 to 0.212 ns fast) | one layout | 0.415 to 0.482 ns | ECO stage |
| Equivalence, final netlist | proved | placed netlist against the RTL (1,212 points), final against placed (49,628 points) | one netlist | the same | `make equiv-final` |
| Through-bus spacing | twice the layers' spacing on every through-bus net | 73 paths, 219 nets with the rule | one layout | not checked | `make bus-spacing` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets, 0 wiring faults | one layout | clean, 1 wiring ring | sign-off |
| Scan | 8 chains, full scan | 8 chains, 9,533 flops, pattern flushed; spare flops on no chain | the same | same | scan check |

Port figures are each interface group's worst slack in functional mode in
the sign-off runs' timing tables (`flow/port_slacks.py`); the hand-off views
and the resolved hand-off constraints of each grade give the same groups
(`make views-check GRADE=...`). Power comes from the workload run's
activity on the final netlist with extracted parasitics; the SRAMs use the
kit's typical models, so their share is an estimate. Sign-off's engine reads
the standard cells higher than the layout tool's own analysis, because it
adds each flop's unconditioned clock-pin power table on top of its
conditioned ones ([power record](runs/power.rst)). At 8 ns the worst setup
paths are SRAM reads into their wrappers' registers; the worst hold path is
the feedback bank's data input at the fast corner.

## What is open

Nothing in `signoff/pending`, which is the one list of open items. These
limits stand, each listed where it belongs in the documents:

- The plan's size of 31,000 cells stands corrected to the measured one
  ([first synthesis](runs/first_synthesis.rst)); release 2.0 brought it from
  59,137 to 44,523 logic cells ([area recovery](runs/area_recovery.rst)),
  and release 4.0 has 43,884. The estimator's per-symbol phase multipliers
  and complex rotation stay, since QPSK requests come every cycle and in
  any order. The detector's best-candidate registers and enable sets of a
  few bits still keep enable multiplexers ([power plan](runs/power_3_1.rst)).
- At 100 MHz the idle and quarter-load figures meet release 3.1's budget by
  0.056 and 0.13 mW. The tree builder sizes the always-on tree against the
  8 ns timing, which took its idle power from 0.563 to about 0.635 mW in
  the trials ([layout runs](runs/layout_125.rst), *Design review*,
  finding 57). The command pipe's 146 flops, which must stay on the bare
  clock, take 0.63 mW of idle power by sign-off's method.
- At 125 MHz the SRAM reads keep about 0.1 ns of setup: the macros'
  clock-to-output takes 7.5 ns of the 8 ns, and the reads close on the
  SRAM clock lead and the capture registers' late clock.
- The project's own equivalence proof of the final netlist goes through
  the placed netlist (`make equiv-final`). Sign-off's `rtl` check leaves
  212 of 29,478 compare points (correlator lane terms, estimator and
  demapper registers) to 20,000 random cycles ([release
  record](runs/release_4.0.rst)).
- A 16-bit CRC with early stop lets about one wrong block in 2^16 tests
  leave as a pass; the integration notes give the rate for the system's
  own check.
- The estimator follows a residual Doppler rate of only 2 x 2^-24 cycle per
  symbol squared, so the search grid has in practice one rate bin, set from
  the predicted Doppler rate ([rate reach](runs/rate_reach.rst)). The bin
  study that holds the detector's choice to the nearest bin ran on a
  16 x 2 grid at offset 0 only.
- Near their decoding threshold, 16-APSK bursts lose a fraction of a dB to
  the short pilot blocks ([run record](runs/off_grid.rst)).
- Four lanes would miss the one-iteration budget by 186 cycles; the block
  has three.
- The SISO finishes 3W + 6 cycles after its last step.
- Metal5 stripes lie only over the SRAMs.
- Sign-off's routing check holds the through-bus nets to the LEF's spacing,
  not to their rule of twice that; `make bus-spacing` holds every
  through-bus net to the rule in the final DEF, but checks the rule's
  presence and the wires' existence, not each wire's distance to its
  neighbours.
- Three branches of the turbo sequencer (its waits for a slot, the detector
  and the SISO) cannot be covered, because the sequencer's clock gate stops
  its clock in exactly those cycles; they stay so that the sequencer is
  right whether or not the gate is there ([verification](doc/verification.rst)).
- Six mutant survivors of the sign-off check change nothing at the ports;
  unit tests kill each ([verification](doc/verification.rst)).
- The kit's extra DRC rules are not part of sign-off at this size. They
  ran apart on release 4.0's GDS and found nothing in 115 minutes ([extra
  rules](runs/drc_extra.rst)). Density was not checked, and the block adds
  no fill.
- The spare cells were not used in a trial metal-only ECO, and the ECO flow
  was not exercised on release 4.0's database.
- Fast-corner hold into the SRAMs (0.062 ns on the feedback bank) is the
  block's tightest hold path.

## Building

`make` with no target runs the flow through placement. The main targets:

| Target | What it does |
|---|---|
| `make bench` | all twelve testbench runs on the RTL |
| `make bench-fill` | the stale-feedback run with the feedback bank overwritten first |
| `make unit-tests`, `make model-test` | unit testbenches against the model; the model's own test |
| `make unit-mutants` | a copy of the RTL for each mutant survivor, each of which its unit test must fail |
| `make ci` | what CI runs: model and unit tests, the check of `design_125.json`, the sign-off function checks at both grades, the flow through placement, the equivalence proof and the early sign-off of both grades |
| `make gds` | synthesis, floorplan, grid, placement, clock tree, routing, finish, ECO and the GDS in `build/brx/final/` |
| `make views` | hand-off views in `build/brx/views/`: GDS, LEF, slow and fast Liberty, netlist, SPEF, and SDC with the period and port delays resolved for each grade, mode and corner |
| `make views-commit` | copies the LEF and the Liberty views into `views/`, which sign-off holds equal to the rebuilt ones |
| `make checks GRADE=brx` or `GRADE=brx_125` | the own checks at a grade's period: scan shift, four-state reset of the RTL and of the final netlist, power ratios, gating share and through-bus clocks, clock tree, through-bus spacing, views and hand-off constraints, LEF against the pin table and release 3.0's pins |
| `make power-signoff GRADE=...` | sign-off's power analysis on each window of the workload at the grade's period, the ratios, and at 100 MHz release 3.1's budget |
| `make slack-picture PICTURE_PERIOD_NS=8.0` | setup endpoints of the final layout by unit and kind of path at a given period, with the loops and the SRAM reads |
| `make bus-spacing` | every through-bus net of the final DEF against its rule of twice the spacing |
| `make design-125` | writes `design_125.json`, the 125 MHz grade's design file, from `design.json` |
| `make bin-study` | the detector's own choice at threshold against the nearest bin, on the model (failed on release 1.0's model) |
| `make eco-layout` | with a patch `eco/NAME.patch`: the patched copy in `build/NAME/tree`, its synthesis, and the edit of the routed release database (no patch at present) |
| `make eco-views`, `make eco-signoff`, `make eco-checks` | the ECO's GDS and views, its sign-off configuration of each grade, its own checks at both grades and the bin study, all in the copy |
| `make pin-table` | derives the frozen pin table from release 2.0's for the release 3.0 outline |
| `make lef-compare` | the built LEF against the frozen outline and pin table, and every pin shape, stripes included, and each edge's pin order and layers against release 3.0's LEF |
| `make signoff` | the whole layout, the sign-off command at both grades, each grade's own checks and power windows, the bin study and the equivalence proof of the final netlist, then the same for an ECO if `eco/` has one |
| `make equiv-final` | the equivalence proof of the final netlist: the placed netlist against the RTL, then the final netlist against the placed one |
| `make power-breakdown` | power of each window by kind (always-on and gated tree, gates, flops, logic, repair and hold buffers) and by unit, from the last `power` and `power-signoff` runs |
| `make units-picture` | the placed units in colour (`doc/units.png`) |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of CI is `make ci` (`.ci/run` calls it). Keep `build/` as a
link to a folder outside the checkout if you want results to survive a new
checkout.

## Tools

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools, OpenROAD, OpenSTA and KLayout for
pictures, the views check and the GDS merge, Verilator, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`. [tools/README.rst](tools/README.rst) gives the
versions and which tool runs each step. The signed-off state is only what
`signoff run signoff/brx.toml` (100 MHz) and `signoff run
signoff/brx_125.toml` (125 MHz) report as SIGNOFF PASS.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets,
  floorplan and clocking, with a section per unit.
- [doc/interface.rst](doc/interface.rst): ports, packets, status word,
  output order, errors and reset.
- [doc/implementation.rst](doc/implementation.rst): the flow and its stages.
- [doc/verification.rst](doc/verification.rst): testbench runs, model and
  cases, requirements against tests, mutants.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [views/](views/): the committed LEF and Liberty views of the release layout.
- [runs/](runs/table.rst): the run table and a record of each run.
