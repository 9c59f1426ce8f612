# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock at
100 MHz in IHP SG13G2, as one flat level with six SRAM macros.

![Routed layout of release 2.0 (run of commit 0a0f653): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 2.0 is signed off.** Release 2.0 is commit 0a0f653: ECO 1
of release 1.1 taken into the RTL, an area recovery in the SISO decoder and
the channel estimator with every result bit-exact, spare cells for
metal-only ECOs, and a new layout on release 1.1's outline and pins, which
replaces release 1.1 in place ([area recovery](runs/area_recovery.rst)).
From a clean checkout of that commit beside the lock, with `build/` empty,
`make signoff` gives SIGNOFF PASS at `brx` with the lock compared and the
locked testbench, and every own check and the bin study pass; `signoff run
signoff/brx.toml --release` passes in the same checkout, and `make ci`
passes ([release record](runs/release_2.0.rst)). The block delivered is the
one that `make views` builds, and `views/` holds its LEF and Liberty.
Commits after 0a0f653 change only documents and run records.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |
| 2.0 | 0a0f653 | ECO 1 in the RTL, SISO and estimator area recovery, spare cells, new layout on 1.1's outline and pins | [release 2.0](runs/release_2.0.rst) |

Each release builds from its commit with `make signoff`: 1.0 from its RTL,
1.1 from the same RTL with ECO 1 as the patch in that commit's `eco/`,
applied to a copy, and 2.0 from its RTL. `eco/` now holds no patch, so
`make signoff` runs no ECO configuration; the ECO flow stays for the next
change on release 2.0's routed database.

## Targets and results

Figures of release 2.0 from the release run (commit 0a0f653), with release
1.1's beside them where the release changed them.

| Item | Target | Measured, release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 100 MHz, setup slack >= 0 | +1.978 ns (func), +17.324 ns (shift at 25 MHz) | +0.322 ns (func) | sign-off |
| Hold, fast and slow corners | >= 0 | +0.130 ns fast, +0.361 ns slow, both modes | +0.103 ns | sign-off |
| Sample input and output delay | 4.5 ns | worst slack, setup (slow) / hold (fast): func 2.641 / 0.139 ns, shift 17.324 / 0.139 ns | | sign-off |
| Decoded output delay | 4.0 ns | func 2.967 / 0.242 ns, shift 26.967 / 0.242 ns | | sign-off |
| Through-bus input and output delay | 5.0 ns each | in: func 3.341 / 0.215 ns, shift 28.341 / 0.215 ns; out: func 3.716 / 0.226 ns, shift 28.716 / 0.226 ns | | sign-off |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 3.777 / 0.158 ns, shift 28.039 / 0.158 ns | | sign-off |
| Static IR drop | 2.5% per rail | 0.04% (fed over the TopMetal1 stripes) | 0.03% | sign-off |
| Idle power (no bursts, through-bus static) | <= 15% of full-load cell power | 9.1% (2.00 of 21.81 mW) | 6.0% | `make power-signoff` |
| Quarter-load power | <= 40% of full-load cell power | 37.3% (8.14 of 21.81 mW) | 34.0% | `make power-signoff` |
| Full-load power, typical corner | reported | 21.81 mW cells, 3.38 mW SRAMs, 25.19 mW total | 33.56, 3.38, 36.95 mW | sign-off |
| Clock gating | >= 90% of flops outside the through-bus | 99.80% (9,368 of 9,387); 98.46% counting the 128 spare flops; the 146 through-bus flops on the bare clock | 99.82% | gating check |
| Throughput, full load | 34,000/3 + 2,300 per iteration, at most 20,000 cycles | 19,329 cycles (5,173 bursts/s) | 19,329 | workload run |
| Size | at most 52,000 logic cells for release 2.0 (plan: about 31,000) | 44,523 logic cells (9,533 flops, 130 clock gates) without spares; 45,547 with the 1,024 spare gates and flops | 59,137 | sign-off's count |
| Standard-cell area | reported | 1,076,015 um2 placed, 20,554 um2 of it spare cells | 1,258,285 um2 | sign-off |
| Outline and pins | die area at most 3,557,400 um2; pins as release 1.1 | 2,376.48 x 1,496.88 um (3,557,305 um2); LEF outline and pin shapes equal to 1.1's | same | sign-off, `make lef-compare` |
| Utilization | 53% when the outline was sized | 50.0% (49.4% without spares) | 55.2% | sign-off |
| DRC, LVS | clean | 0 markers, LVS clean | clean | sign-off |
| Scan | 8 chains, full scan | 8 chains, 9,533 flops, pattern flushed; spare flops on no chain | 10,914 flops | scan check |

Port figures are each interface group's worst slack in the sign-off run's
timing tables (`flow/port_slacks.py`); the hand-off views and the resolved
hand-off constraints give the same groups (`make views-check`). Power comes
from the workload run's activity on the final netlist with extracted
parasitics. The SRAMs use the kit's typical models, so their share is an
estimate. The power figures and both ratios use sign-off's power analysis,
run once a window (`make power-signoff`). Our own check with the layout
tool reads the standard cells lower at full load (17.57 mW, ratios 38.3%
and 9.3%), because sign-off's engine adds each flop's unconditioned
clock-pin power table on top of its conditioned ones ([power
record](runs/power.rst)). Both ratios rose, since the row gates save most
at full load. The worst setup path is now in the soft demapper (its valid
pipeline into an axis register), no longer the detector's window choice.

## What is open

Nothing in `signoff/pending`, which is the one list of open items. These
limits stand, each listed where it belongs in the documents:

- The plan's size of 31,000 cells stands corrected to the measured one
  ([first synthesis](runs/first_synthesis.rst)); release 2.0 brings it from
  59,137 to 44,523 logic cells ([area recovery](runs/area_recovery.rst)).
  The estimator's per-symbol phase multipliers and complex rotation stay,
  since QPSK requests come every cycle and in any order, and the
  detector, input unit and demapper still hold registers with enable
  multiplexers.
- The frozen outline is now 50% full. The integration notes give the
  outline that release 2.0 would take at 53%, for a later derivative.
- The quarter-load ratio rose from 34.0% to 37.3% of its 40%, and the idle
  ratio from 6.0% to 9.1%.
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
- Six mutant survivors of the sign-off check change nothing at the ports;
  unit tests kill each ([verification](doc/verification.rst)).
- The kit's extra DRC rules are not part of sign-off at this size; run
  apart on one core, they found nothing on release 2.0's layout ([extra
  rules](runs/drc_extra.rst)).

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
| `make checks` | the own checks: scan shift, four-state reset of the RTL and of the final netlist, power ratios, gating share and through-bus clocks, clock tree, views and hand-off constraints, LEF against release 1.1 |
| `make power-signoff` | sign-off's power analysis on each window of the workload, and the ratios |
| `make bin-study` | the detector's own choice at threshold against the nearest bin, on the model (failed on release 1.0's model) |
| `make eco-layout` | with a patch `eco/NAME.patch`: the patched copy in `build/NAME/tree`, its synthesis, and the edit of the routed release database (no patch at present) |
| `make eco-views`, `make eco-signoff`, `make eco-checks` | the ECO's GDS and views, its sign-off configuration, its own checks and the bin study, all in the copy |
| `make lef-compare` | the built LEF's outline and pin shapes against release 1.1's |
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
