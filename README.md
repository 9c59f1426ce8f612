# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock at
100 MHz in IHP SG13G2, as one flat level with six SRAM macros.

![Routed layout: macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: not signed off.** The last whole sign-off run (run 5, layout of
commit 4e42d15) ends SIGNOFF OPEN. Every check of the function, logic,
timing, layout and deck groups passes; the one open item is the throughput
goal of the lock, which is stated for four correlator lanes while the first
synthesis set three (see the table). The plan's size of 31,000 cells is
corrected to the measured 58,000 logic cells, because the SISO decoder's
window storage and the estimator are far larger than planned. The RTL was
frozen at commit dcba1bf and again at 88b3331, after a review found that two
pilot blocks at the ends of a burst cannot follow a frequency off the
detector's grid; bursts now carry four short pilot blocks among the data
([specification, RTL freeze](doc/specification.rst),
[run record](runs/off_grid.rst)).

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 100 MHz, setup slack >= 0 | +1.943 ns (func), shift +23.88 ns | sign-off run 5 |
| Hold, fast and slow corners | >= 0 | +0.059 ns (fast corner) | sign-off run 5 |
| Sample input and output delay | 4.5 ns | constrained and met (sdc, slack) | sign-off run 5 |
| Decoded output delay | 4.0 ns | constrained and met | sign-off run 5 |
| Through-bus input and output delay | 5.0 ns each | constrained and met | sign-off run 5 |
| Static IR drop | 2.5% per rail | 0.04% (fed over the TopMetal1 stripes) | sign-off run 5 |
| Idle power (no bursts, through-bus static) | <= 15% of full-load cell power | 6.6% | power check, commit 4e42d15 |
| Quarter-load power | <= 40% of full-load cell power | 34.2% | power check, commit 4e42d15 |
| Full-load power, typical corner | reported | 37.0 mW (sign-off); 26.93 mW cells (own check) | sign-off run 5; power check |
| Clock gating | >= 90% of flops outside the through-bus | 99.8% | gating check, commit 4e42d15 |
| Throughput, full load | 17,700 cycles a burst (locked, four lanes) | 19,329 cycles with three lanes: open | workload run, sign-off run 5 |
| Throughput, requirement for three lanes | 34,000/3 + 2,300 per iteration, at most 20,000 | 19,329 cycles (5,173 bursts/s) | workload run, sign-off run 5 |
| Size | about 31,000 cells (plan) | 58,163 logic cells, 10,816 flops | sign-off run 5 |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off run 5 |
| Scan | 8 chains, full scan | 8 chains of 1,352 flops, pattern flushed | scan check, commit 4e42d15 |

Power figures come from zero-delay activity of the workload run on the final
netlist with extracted parasitics; the SRAMs use the kit's typical models,
so their share is an estimate. Sign-off's full-load power and the own
check's differ (37.0 against 30.3 mW in total) because they annotate
activity differently; each ratio uses the own check's figures throughout.
The flat level has no hierarchy, so flat timing across levels does not
apply. The kit's extra DRC rules ran and passed in run 1 and are left out of
later runs, as a release leaves them out at this size. Near their decoding
threshold, 16-APSK bursts lose a fraction of a dB to the short pilot blocks
([run record](runs/off_grid.rst)). The runs and their
records are in [runs/](runs/table.rst), the figures of the last run in
``runs/signoff.csv``.

## Building

`make` with no target runs the flow through placement. The main targets:

| Target | What it does |
|---|---|
| `make bench` | all twelve testbench runs on the RTL |
| `make bench-fill` | the stale-feedback run with the feedback bank overwritten first |
| `make unit-tests`, `make model-test` | unit testbenches against the model; the model's own test |
| `make ci` | what CI runs: model and unit tests, the sign-off function checks, the flow through placement, the equivalence proof and the early sign-off |
| `make gds` | synthesis, floorplan, grid, placement, clock tree, routing, finish, ECO and the GDS in `build/brx/final/` |
| `make views` | hand-off views in `build/brx/views/`: GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC |
| `make checks` | the own checks: scan shift, four-state reset, power ratios, gating share, clock tree |
| `make signoff` | the whole layout, the sign-off command and the own checks |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of CI is `make ci` (`.ci/run` calls it). Keep `build/` as a
link to a folder outside the checkout if you want results to survive a new
checkout.

## Tools

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs
each step. The signed-off state is only what `signoff run signoff/brx.toml`
reports as SIGNOFF PASS.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets,
  floorplan and clocking, with a section per unit.
- [doc/interface.rst](doc/interface.rst): ports, packets, status word,
  output order, errors and reset.
- [doc/implementation.rst](doc/implementation.rst): the flow and its stages.
- [doc/verification.rst](doc/verification.rst): testbench runs, model and
  cases.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/](runs/table.rst): the run table and a record of each run.
