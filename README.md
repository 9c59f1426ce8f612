# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock at
100 MHz in IHP SG13G2, as one flat level with six SRAM macros.

![Routed layout of release 3.0 (run of commit 31c7158): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 3.0 is signed off.** Release 3.0 is commit 0782c59:
release 2.0's RTL and netlist on an outline sized at the specification's
53% starting utilization, 2,250.72 x 1,421.28 um (10% less die area), with
a new frozen pin table derived from release 2.0's
([placement record](runs/placement_3_0.rst)). Every pin keeps its edge,
layer, size and order, but its position changes, so the chip takes release
3.0 as a new abstract. From a clean checkout of that commit beside the
lock, with `build/` empty, `make signoff` gives SIGNOFF PASS at `brx` with
the lock compared and the locked testbench, and every own check, sign-off's
power windows and the bin study pass; `signoff run signoff/brx.toml
--release` passes in the same checkout, and `make ci` passes ([release
record](runs/release_3.0.rst)). The block delivered is the one that `make
views` builds, and `views/` holds its LEF and Liberty. Commits after
0782c59 change only documents, run records and a log excerpt in `tools/`.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |
| 2.0 | 0a0f653 | ECO 1 in the RTL, SISO and estimator area recovery, spare cells, new layout on 1.1's outline and pins | [release 2.0](runs/release_2.0.rst) |
| 3.0 | 0782c59 | 2.0's netlist on an outline sized at 53%, with pins derived for it | [release 3.0](runs/release_3.0.rst) |

Each release builds from its commit with `make signoff`: 1.0 from its RTL,
1.1 from the same RTL with ECO 1 as the patch in that commit's `eco/`,
applied to a copy, 2.0 from its RTL on 1.1's outline, and 3.0 from the same
RTL on its own outline. `eco/` holds no patch, so `make signoff` runs no
ECO configuration; the ECO flow stays for the next change on release 3.0's
routed database.

## Targets and results

Figures of release 3.0 from the release run (commit 0782c59), with release
2.0's beside them.

| Item | Target | Measured, release 3.0 | Release 2.0 | Source |
|---|---|---|---|---|
| Die area | at most 3,210,000 um2 | 2,250.72 x 1,421.28 um (3,198,903 um2) | 2,376.48 x 1,496.88 um (3,557,305 um2) | sign-off |
| Utilization | 53% +- 1.5 points at the floorplan, spare cells included | 53.0% at the floorplan, 55.6% finished | 47.0%, 50.0% | floorplan check, sign-off |
| Clock, slow corner (1.08 V, 125 C) | 100 MHz, setup slack >= 0 (release aim +1.0 ns) | +2.009 ns (func), +17.508 ns (shift at 25 MHz) | +1.978 ns, +17.324 ns | sign-off |
| Hold, fast and slow corners | >= 0 | +0.129 ns fast, +0.367 ns slow, both modes | +0.130 ns, +0.361 ns | sign-off |
| Sample input delay | 4.5 ns | worst slack, setup (slow) / hold (fast): func 2.700 / 0.160 ns, shift 17.508 / 0.160 ns | func 2.641 / 0.139 ns | sign-off |
| Decoded output delay | 4.0 ns | func 3.307 / 0.231 ns, shift 27.307 / 0.231 ns | func 2.967 / 0.242 ns | sign-off |
| Through-bus input and output delay | 5.0 ns each | in: func 3.289 / 0.241 ns, shift 28.289 / 0.241 ns; out: func 3.813 / 0.229 ns, shift 28.813 / 0.229 ns | in 3.341 / 0.215 ns, out 3.716 / 0.226 ns (func) | sign-off |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 3.831 / 0.163 ns, shift 28.266 / 0.163 ns | func 3.777 / 0.158 ns | sign-off |
| Static IR drop | 2.5% per rail (block's share 0.1%) | 0.036% VDD, 0.034% VSS (fed over the TopMetal1 stripes) | 0.04% | sign-off |
| Idle power (no bursts, through-bus static) | <= 15% of full-load cell power | 9.0% (1.97 of 21.82 mW) | 9.1% | `make power-signoff` |
| Quarter-load power | <= 40% of full-load cell power | 37.2% (8.11 of 21.82 mW) | 37.3% | `make power-signoff` |
| Full-load power, typical corner | reported | 21.82 mW cells, 3.38 mW SRAMs, 25.21 mW total | 21.81 mW cells, 25.19 mW total | sign-off |
| Clock gating | >= 90% of flops outside the through-bus | 99.80% (9,368 of 9,387); 98.46% counting the 128 spare flops; the 146 through-bus flops on the bare clock | 99.80% | gating check |
| Throughput, full load | 34,000/3 + 2,300 per iteration, at most 20,000 cycles | 19,329 cycles (5,173 bursts/s) | 19,329 | workload run |
| Size | at most 52,000 logic cells (plan: about 31,000) | 44,523 logic cells (9,533 flops, 130 clock gates) without spares; 45,547 with the 1,024 spare gates and flops | same netlist | sign-off's count |
| Standard-cell area | reported | 1,076,126 um2 placed, 20,554 um2 of it spare cells | 1,076,015 um2 | sign-off |
| Pins | every pin on its edge, layer, size and order of release 2.0 | 246 signal pins as the frozen table gives them; order and layers of each edge equal to 2.0's | 1.1's pins | `make lef-compare` |
| SRAM clock leads | inside 0.4 to 0.5 ns at the slow corner | 0.429 to 0.478 ns routed | 0.447 to 0.514 ns | finish stage |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets | clean | sign-off |
| Scan | 8 chains, full scan | 8 chains, 9,533 flops, pattern flushed; spare flops on no chain | same | scan check |

Port figures are each interface group's worst slack in the sign-off run's
timing tables (`flow/port_slacks.py`); the hand-off views and the resolved
hand-off constraints give the same groups (`make views-check`). Power comes
from the workload run's activity on the final netlist with extracted
parasitics. The SRAMs use the kit's typical models, so their share is an
estimate. The power figures and both ratios use sign-off's power analysis,
run once a window (`make power-signoff`). Our own check with the layout
tool reads the standard cells lower at full load (17.58 mW, ratios 38.1%
and 9.1%), because sign-off's engine adds each flop's unconditioned
clock-pin power table on top of its conditioned ones ([power
record](runs/power.rst)). The worst setup path is in the soft demapper
(`scaled_imag` into `imag_magnitude`).

## What is open

Nothing in `signoff/pending`, which is the one list of open items. These
limits stand, each listed where it belongs in the documents:

- The plan's size of 31,000 cells stands corrected to the measured one
  ([first synthesis](runs/first_synthesis.rst)); release 2.0 brought it from
  59,137 to 44,523 logic cells ([area recovery](runs/area_recovery.rst)).
  The estimator's per-symbol phase multipliers and complex rotation stay,
  since QPSK requests come every cycle and in any order, and the
  detector, input unit and demapper still hold registers with enable
  multiplexers.
- The quarter-load ratio keeps 2.8 points to its 40% by sign-off's method
  (37.2%) and 1.9 by the own check (38.1%).
- The project's own equivalence proof passes on the placed netlist, as CI
  runs it, but gave no answer on the signed-off netlist within its
  30-minute budget, nor within two hours. Sign-off's `rtl` check leaves 212 of 29,478 compare
  points (correlator lane terms, estimator and demapper registers) to
  20,000 random cycles ([release record](runs/release_3.0.rst)).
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
- Four lanes would miss the one-iteration budget by 187 cycles; the block
  has three.
- The SISO finishes 3W + 6 cycles after its last step.
- Metal5 stripes lie only over the SRAMs.
- The router leaves two wiring rings on Metal1, which DRC and LVS pass.
- Six mutant survivors of the sign-off check change nothing at the ports;
  unit tests kill each ([verification](doc/verification.rst)).
- The kit's extra DRC rules are not part of sign-off at this size; run
  apart on one core, they found nothing on release 3.0's layout in 129
  minutes ([extra rules](runs/drc_extra.rst)).
- The spare cells were not used in a trial metal-only ECO, and the ECO flow
  was not exercised on release 3.0's database.

## Building

`make` with no target runs the flow through placement. The main targets:

| Target | What it does |
|---|---|
| `make bench` | all twelve testbench runs on the RTL |
| `make bench-fill` | the stale-feedback run with the feedback bank overwritten first |
| `make unit-tests`, `make model-test` | unit testbenches against the model; the model's own test |
| `make unit-mutants` | a copy of the RTL for each mutant survivor, each of which its unit test must fail |
| `make ci` | what CI runs: model and unit tests, the sign-off function checks, the flow through placement, the equivalence proof and the early sign-off |
| `make gds` | synthesis, floorplan, grid, placement, clock tree, routing, finish, ECO and the GDS in `build/brx/final/` |
| `make views` | hand-off views in `build/brx/views/`: GDS, LEF, slow and fast Liberty, netlist, SPEF, and SDC with resolved port delays for each mode and corner |
| `make views-commit` | copies the LEF and the Liberty views into `views/`, which sign-off holds equal to the rebuilt ones |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and of the final netlist, power ratios, gating share and through-bus clocks, clock tree, views and hand-off constraints, LEF against the pin table and release 2.0's pin order |
| `make power-signoff` | sign-off's power analysis on each window of the workload, and the ratios |
| `make bin-study` | the detector's own choice at threshold against the nearest bin, on the model (failed on release 1.0's model) |
| `make eco-layout` | with a patch `eco/NAME.patch`: the patched copy in `build/NAME/tree`, its synthesis, and the edit of the routed release database (no patch at present) |
| `make eco-views`, `make eco-signoff`, `make eco-checks` | the ECO's GDS and views, its sign-off configuration, its own checks and the bin study, all in the copy |
| `make pin-table` | derives the frozen pin table from release 2.0's for the release 3.0 outline |
| `make lef-compare` | the built LEF against the frozen outline and pin table, and each edge's pin order and layers against release 2.0's LEF |
| `make signoff` | the whole layout, the sign-off command, the own checks, sign-off's power windows and the bin study, then the same for an ECO if `eco/` has one |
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
`signoff run signoff/brx.toml` reports as SIGNOFF PASS.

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
