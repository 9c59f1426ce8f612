# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock at
100 MHz in IHP SG13G2, as one flat level with six SRAM macros.

![Routed layout of release 1.1 (ECO 1, run of commit c6c5eb0): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 1.1 is signed off.** Release 1.1 is commit c6c5eb0: the
routed database of release 1.0 with its pins frozen, and ECO 1 on it, which
makes the burst detector choose its window by an energy-weighted score
after a model study found it picking late timing offsets on 16-APSK near
threshold ([bin choice](runs/bin_choice.rst), [ECO 1](runs/eco1.rst)).
From a clean checkout of that commit with an empty `build/`, `make
signoff` gives SIGNOFF PASS at `brx` and at `brx_eco1`, and every own
check passes on both; `signoff run signoff/brx.toml --release` passes
([release record](runs/release_1.1.rst)). The delivered block is the ECO's,
whose views `make eco-views` writes into `build/eco1/tree/build/brx/views/`.
Commits after c6c5eb0 change only documents and run records.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |

Each release is named by its commit and builds from it with `make signoff`:
1.0 from its RTL, and 1.1 from the same RTL with ECO 1 as the patch in that
commit's `eco/`, applied to a copy. Since release 1.1, ECO 1 is part of
`rtl/`, the model and the test cases, and `eco/` holds no patch, so `make
signoff` runs no ECO configuration. Release 2.0, an area recovery in the
SISO decoder and the channel estimator laid out again on release 1.1's
outline and pins, is in progress.

## Targets and results

Figures of the ECO 1 layout from the release 1.1 run (commit c6c5eb0),
sign-off's configuration `brx_eco1` unless a row names another source.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 100 MHz, setup slack >= 0 | +0.322 ns (func), +18.027 ns (shift at 25 MHz) | release 1.1 |
| Hold, fast and slow corners | >= 0 | +0.103 ns fast, +0.335 ns slow, both modes | release 1.1 |
| Sample input and output delay | 4.5 ns | worst slack, setup (slow) / hold (fast): func 2.307 / 0.138 ns, shift 18.027 / 0.138 ns | release 1.1 |
| Decoded output delay | 4.0 ns | func 2.965 / 0.188 ns, shift 26.965 / 0.188 ns | release 1.1 |
| Through-bus input and output delay | 5.0 ns each | in: func 3.137 / 0.263 ns, shift 28.137 / 0.263 ns; out: func 3.730 / 0.146 ns, shift 28.730 / 0.146 ns | release 1.1 |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 2.861 / 0.124 ns, shift 26.861 / 0.124 ns | release 1.1 |
| Static IR drop | 2.5% per rail | 0.03% (fed over the TopMetal1 stripes) | release 1.1 |
| Idle power (no bursts, through-bus static) | <= 15% of full-load cell power | 6.0% (2.03 of 33.56 mW) | power by sign-off's method, ECO 1 layout |
| Quarter-load power | <= 40% of full-load cell power | 34.0% (11.41 of 33.56 mW) | power by sign-off's method, ECO 1 layout |
| Full-load power, typical corner | reported | 33.56 mW cells, 3.38 mW SRAMs, 36.95 mW total | release 1.1 |
| Clock gating | >= 90% of flops outside the through-bus | 99.82% (10,749 of 10,768); the 146 through-bus flops on the bare clock | gating check, ECO 1 layout |
| Throughput, full load | 34,000/3 + 2,300 per iteration, at most 20,000 cycles | 19,329 cycles (5,173 bursts/s) | workload run, release 1.1 |
| Size | about 31,000 cells (plan) | 59,137 logic cells, 10,914 flops | release 1.1 |
| Outline and pins | die area at most 3,557,400 um2; pins as release 1.0 | 2,376.48 x 1,496.88 um (3,557,305 um2); every pin from the frozen table | release 1.1 |
| DRC, LVS | clean | 0 markers, LVS clean | release 1.1 |
| Scan | 8 chains, full scan | 8 chains, 10,914 flops, pattern flushed | scan check, ECO 1 layout |

Port figures are each interface group's worst slack in the sign-off run's
timing tables (`flow/port_slacks.py`); the hand-off views and the resolved
hand-off constraints give the same groups (`make views-check`). Power comes
from the workload run's activity on the final netlist with extracted
parasitics. The SRAMs use the kit's typical models, so their share is an
estimate. The power figures and both ratios use sign-off's power analysis,
run once a window (`make power-signoff`). Our own check with the layout
tool reads the standard cells lower at full load, because sign-off's engine
adds each flop's unconditioned clock-pin power table on top of its
conditioned ones ([power record](runs/power.rst)). Both methods meet both
ratios. The release 1.0 layout, which `make` builds from `rtl/`, measures
+2.126 ns of setup and 58,418 cells in the same run. The kit's extra DRC
rules, run apart on one core, found nothing on the frozen-pin layout or on ECO 1 ([extra rules](runs/drc_extra.rst)).

## What is open

Nothing in `signoff/pending`. These limits stand, each listed where it
belongs in the documents:

- The plan's size of 31,000 cells is corrected to the measured 59,000 logic
  cells: the SISO's window storage and the estimator are far larger than
  planned ([first synthesis](runs/first_synthesis.rst)).
- The estimator follows a residual Doppler rate of only 2 x 2^-24 cycle per
  symbol squared, so the search grid has in practice one rate bin, set from
  the predicted Doppler rate ([rate reach](runs/rate_reach.rst)). The bin
  study that holds the detector's choice to the nearest bin ran on a
  16 x 2 grid at offset 0 only.
- Near their decoding threshold, 16-APSK bursts lose a fraction of a dB to
  the short pilot blocks ([run record](runs/off_grid.rst)).
- ECO 1 leaves 0.32 ns of setup at the slow corner, against 2.13 ns in
  release 1.0: the detector's choice is now the block's worst path.
- Four lanes would miss the one-iteration budget by 187 cycles; the block
  has three.
- The SISO finishes 3W + 6 cycles after its last step.
- Metal5 stripes lie only over the SRAMs.
- Five mutant survivors of the sign-off check change nothing at the ports;
  unit tests kill each, and the one that ECO 1's draw added too
  ([verification](doc/verification.rst)).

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
| `make checks` | the own checks: scan shift, four-state reset of the RTL and of the final netlist, power ratios, gating share and through-bus clocks, clock tree, views and hand-off constraints |
| `make power-signoff` | sign-off's power analysis on each window of the workload, and the ratios |
| `make bin-study` | the detector's own choice at threshold against the nearest bin, on the model (fails on release 1.0's model) |
| `make eco-layout` | ECO 1: the patched copy in `build/eco1/tree`, its synthesis, and the edit of the routed release database |
| `make eco-views`, `make eco-signoff`, `make eco-checks` | the ECO's GDS and views, its sign-off configuration, its own checks and the bin study, all in the copy |
| `make signoff` | the whole layout, the sign-off command and the own checks, then the same for ECO 1 |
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
- [eco/](eco/): the patch of ECO 1 and the registers it changes.
- [runs/](runs/table.rst): the run table and a record of each run.
