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

![Routed layout of release 4.1 (release run of commit 0169738): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 4.1 is signed off.** Release 4.1 is commit 0169738:
release 4.0's design on the same outline and pins, with `rst_core_n` taken
through the two-flop synchronizer on both edges, so that no register clear
falls between clock edges, and with the internal reset gating the port
flags and each SRAM's request. The block enters reset on the second rising
edge after the pin falls, and `clk_core` must run in reset.

A clean checkout of that commit beside the lock, with `build/` empty, gave
SIGNOFF PASS at `brx` and at `brx_125` from `make signoff`, with 31 checks
passed at each, and every own check of each grade passed in the same run,
with sign-off's power windows of each grade, the bin study and the
equivalence proof of the final netlist. `signoff run --release` passed at
both grades on that build, and `make ci` passed in another clean checkout
([release record](runs/release_4.1.rst)). `views/` holds the layout's LEF
and Liberty, which serve both grades, and `make views` also writes the
resolved hand-off constraints of each grade. Commits after 0169738 change
only documents and run records.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |
| 2.0 | 0a0f653 | ECO 1 in the RTL, SISO and estimator area recovery, spare cells, new layout on 1.1's outline and pins | [release 2.0](runs/release_2.0.rst) |
| 3.0 | 0782c59 | 2.0's netlist on an outline sized at 53%, with pins derived for it | [release 3.0](runs/release_3.0.rst) |
| 3.1 | cfc7f8a | lower idle and quarter-load power on 3.0's frozen abstract | [release 3.1](runs/release_3.1.rst) |
| 4.0 | 51c4630 | one layout closed at 8 ns, signed off at 100 and 125 MHz on 3.0's frozen abstract | [release 4.0](runs/release_4.0.rst) |
| 4.1 | 0169738 | 4.0 with the reset taken through the synchronizer on both edges | [release 4.1](runs/release_4.1.rst) |

Each release builds from its commit with `make signoff`: 1.0 from its RTL,
1.1 from the same RTL with ECO 1 as the patch in that commit's `eco/`,
applied to a copy, 2.0 from its RTL on 1.1's outline, 3.0 from the same
RTL on its own outline, 3.1 from its RTL on 3.0's outline and pins, 4.0
from 3.1's RTL on the same outline and pins, and 4.1 from its RTL on the
same outline and pins. `eco/` holds no patch, so `make signoff` runs no
ECO configuration; the ECO flow stays for the next change on release
4.1's routed database, and it checks an ECO at both grades.

## Targets and results

Figures of release 4.1 from the release run (commit 0169738) at each
grade, with release 4.0's beside them. Power is sign-off's method at the
typical corner, cells only, with the workload at each grade's period.

| Item | Target | 100 MHz (`brx`) | 125 MHz (`brx_125`) | Release 4.0 (100 MHz) | Source |
|---|---|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | setup slack >= 0 at 10 ns and at 8.0 ns | +2.102 ns | +0.102 ns | +2.102 ns | sign-off |
| Scan shift at 25 MHz | setup slack >= 0 | +16.587 ns | +16.587 ns | +18.485 ns | sign-off |
| Hold, fast and slow corners, both modes | >= 0 | +0.064 ns fast, +0.174 ns slow | the same | +0.062, +0.219 ns | sign-off |
| Idle power (no bursts, through-bus static) | <= 15% of full load; at 100 MHz release 3.1's budget, 1.48 mW and 9.0% | 1.473 mW, 7.3% | 1.837 mW, 7.3% | 1.424 mW, 7.1% | `make power-signoff` |
| Quarter-load power | <= 40% of full load; at 100 MHz 7.30 mW and 37.2% | 7.277 mW, 36.0% | 9.093 mW, 36.0% | 7.168 mW, 35.7% | `make power-signoff` |
| Full-load power | at 100 MHz 21.82 mW; reported | 20.19 mW cells, 23.57 mW total | 25.23 mW cells, 29.46 mW total | 20.06 mW, 23.45 mW total | `make power-signoff` |
| Idle without slots | reported | 1.332 mW, 6.6% | 1.662 mW, 6.6% | 1.289 mW, 6.4% | `make power-signoff` |
| Power, own check (layout tool) | reported | full 16.39, quarter 6.001 (36.6%), idle 1.137 mW (6.9%) | full 20.48, quarter 7.498 (36.6%), idle 1.418 mW (6.9%) | 16.27, 5.895, 1.090 mW | `make power` |
| Sample input delay | 4.5 ns | worst slack, setup (slow) / hold (fast): 2.434 / 0.122 ns | 0.434 / 0.122 ns | 2.602 / 0.101 ns | sign-off |
| Decoded output delay | 4.0 ns | 2.454 / 0.230 ns | 0.454 / 0.230 ns | 3.406 / 0.156 ns | sign-off |
| Through-bus input and output delay | 5.0 ns each | in 3.348 / 0.137 ns, out 2.318 / 0.195 ns | in 1.348 / 0.137 ns, out 0.318 / 0.195 ns | in 3.577 / 0.112, out 3.752 / 0.199 ns | sign-off |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 3.748 / 0.078 ns | func 1.748 / 0.078 ns | func 3.955 / 0.112 ns | sign-off |
| Static IR drop | 2.5% per rail (block's share 0.1%) | 0.035% VDD, 0.032% VSS | 0.044% VDD, 0.039% VSS | 0.036%, 0.040% | sign-off |
| Clock gating | >= 90% of flops outside the through-bus | 99.98% (9,385 of 9,387, 150 gates); 98.63% counting the 128 spare flops; the 146 through-bus flops on the bare clock | the same layout | 99.98% | gating check |
| Throughput, full load | at most 20,000 cycles (34,000/3 + 2,300 per iteration) | 19,329 cycles, 5,173 bursts/s | 19,329 cycles, 6,466 bursts/s | 19,329 cycles | workload run |
| Reset near a clock edge | table entries kept, pins move only after an edge | pass: 2,048 entries compared over two resets in a reload | the same | fails, 25 errors | `make reset-assert` |
| Reset assertion paths (clear arcs timed) | raw pin reaches only the synchronizer; SRAM pins meet setup and hold after a clear; flags and SRAM enables held in reset | pass: SRAM pins 2.945 / 0.733 ns after a clear, 0 paths move a held pin | pass: 0.945 / 0.733 ns | fails: 4,504 endpoints, 32 paths | `make reset-paths` |
| Die area and pins | release 3.0's abstract, unchanged | 2,250.72 x 1,421.28 um; every pin and stripe shape equal to 3.0's LEF, 0 differences | one layout | the same | `make lef-compare` |
| Size | at most 62,000 cells | 43,993 logic cells (9,533 flops, 150 clock gates) without spares | one layout | 43,884 | sign-off's count |
| Repair and hold buffers | reported | 8,142 repair, 269 hold and 50 read-clock buffers, counted by instance name | one layout | 7,925, 193 and 51 by the same count | final netlist |
| Standard-cell area | reported | 1,062,567 um2 placed, 20,554 um2 of it spare cells | one layout | 1,058,035 um2 | sign-off |
| SRAM clock leads | inside 0.4 to 0.5 ns at the slow corner after the ECO stage | 0.429 to 0.456 ns (0.187 to 0.207 ns fast) | one layout | 0.425 to 0.464 ns | ECO stage |
| Equivalence, final netlist | proved | placed netlist against the RTL (1,212 points), final against placed (49,628 points) | one netlist | the same | `make equiv-final` |
| Through-bus spacing | twice the layers' spacing on every through-bus net | 73 paths, 219 nets with the rule | one layout | the same | `make bus-spacing` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets, 0 wiring faults | one layout | clean | sign-off |
| Scan | 8 chains, full scan | 8 chains, 9,533 flops, pattern flushed; spare flops on no chain | the same | the same | scan check |
| Testbench, coverage, mutants | every run passes; coverage and mutant bars | 15 of 15 items on the RTL, 24 of 24 on the netlists; lines 99.2%, branches 98.4%, mutants 28/30 and 16/20 | the same | all pass; lines 99.2%, branches 98.4%, mutants 28/30 and 16/20 | sign-off |

Port figures are each interface group's worst slack in functional mode in
the sign-off runs' timing tables (`flow/port_slacks.py`); the hand-off views
and the resolved hand-off constraints of each grade give the same groups
(`make views-check GRADE=...`). Power comes from the workload run's
activity on the final netlist with extracted parasitics; the SRAMs use the
kit's typical models, so their share is an estimate. Sign-off's engine reads
the standard cells higher than the layout tool's own analysis, because it
adds each flop's unconditioned clock-pin power table on top of its
conditioned ones ([power record](runs/power.rst)). At 8 ns the worst setup
paths are SRAM reads into their wrappers' registers. The worst hold path
is `rst_core_n` into the synchronizer's first flop in shift mode, where
the pin is an ordinary input (0.064 ns, fast corner); in functional mode it
is extrinsic bank 1's data input (0.076 ns, fast corner).

## What is open

Sign-off has no open item, so the project has no `signoff/pending`.
These limits stand, each listed where it belongs in the documents:

- The block enters reset on the second rising edge after `rst_core_n`
  falls, and only with `clk_core` running; after power-up its ports are
  undefined until then. Leaving test mode in reset needs two edges with the
  pin low first (interface, *Reset*). `make reset-assert` tries two reset
  positions in one permutation reload, and `make reset-paths` only reports
  the unit and row clock gates' enables, which a clear can move late in
  the cycle at 8 ns ([verification](doc/verification.rst)).

- The plan's size of 31,000 cells stands corrected to the measured one
  ([first synthesis](runs/first_synthesis.rst)); release 2.0 brought it from
  59,137 to 44,523 logic cells ([area recovery](runs/area_recovery.rst)),
  and release 4.1 has 43,993. The estimator's per-symbol phase multipliers
  and complex rotation stay, since QPSK requests come every cycle and in
  any order. The detector's best-candidate registers and enable sets of a
  few bits still keep enable multiplexers ([power plan](runs/power_3_1.rst)).
- At 100 MHz the idle and quarter-load figures meet release 3.1's budget by
  only 0.007 and 0.023 mW (release 4.0: 0.056 and 0.13 mW). The idle rise
  of 0.048 mW is the always-on tree, sized differently on the new
  placement, and under load more hold and repair buffers on the through-bus
  and port paths add about 0.1 mW ([release record](runs/release_4.1.rst)).
  The tree builder sizes the always-on tree against the
  8 ns timing, which took its idle power from 0.563 to about 0.635 mW in
  the trials ([layout runs](runs/layout_125.rst), *Design review*,
  finding 57). The command pipe's 146 flops, which must stay on the bare
  clock, take 0.63 mW of idle power by sign-off's method.
- At 125 MHz the SRAM reads keep about 0.1 ns of setup: the macros'
  clock-to-output takes 7.5 ns of the 8 ns, and the reads close on the
  SRAM clock lead and the capture registers' late clock.
- The project's own equivalence proof of the final netlist goes through
  the placed netlist (`make equiv-final`). Sign-off's `rtl` check leaves
  211 to 332 of 29,478 compare points (correlator lane terms, estimator
  and demapper registers) to 20,000 random cycles, a count that moves from
  run to run on the same netlist ([release record](runs/release_4.1.rst)).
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
  ran apart on release 4.1's GDS and found nothing in 99 minutes ([extra
  rules](runs/drc_extra.rst)).
  Density was not checked, and the block adds
  no fill.
- The spare cells were not used in a trial metal-only ECO, and the ECO flow
  was not exercised on release 4.1's database.
- The tightest hold paths are `rst_core_n` into the synchronizer in shift
  mode (0.064 ns) and extrinsic bank 1's data input (0.076 ns), both at the
  fast corner.

## Building

`make` with no target runs the flow through placement. The main targets:

| Target | What it does |
|---|---|
| `make bench` | all twelve testbench runs on the RTL |
| `make bench-fill` | the stale-feedback run with the feedback bank overwritten first |
| `make unit-tests`, `make model-test` | unit testbenches against the model; the model's own test |
| `make unit-mutants` | a copy of the RTL for each mutant survivor, each of which its unit test must fail |
| `make ci` | what CI runs: model and unit tests, the reset run near a clock edge, the check of `design_125.json`, the sign-off function checks at both grades, the flow through placement, the equivalence proof and the early sign-off of both grades |
| `make gds` | synthesis, floorplan, grid, placement, clock tree, routing, finish, ECO and the GDS in `build/brx/final/` |
| `make views` | hand-off views in `build/brx/views/`: GDS, LEF, slow and fast Liberty, netlist, SPEF, and SDC with the period and port delays resolved for each grade, mode and corner |
| `make views-commit` | copies the LEF and the Liberty views into `views/`, which sign-off holds equal to the rebuilt ones |
| `make checks GRADE=brx` or `GRADE=brx_125` | the own checks at a grade's period: scan shift, four-state reset of the RTL and of the final netlist, the reset near a clock edge and the reset assertion paths, power ratios, gating share and through-bus clocks, clock tree, through-bus spacing, views and hand-off constraints, LEF against the pin table and release 3.0's pins |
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
