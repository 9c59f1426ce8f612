# brx: VDE-SAT uplink burst receiver

brx is the uplink burst demodulator and turbo decoder of a VDE-SAT payload
receiver. It captures channelized slots from a 32-bit AXI4-Stream input, finds
each burst's timing, frequency and Doppler rate with three pilot correlator
lanes, estimates gain and phase, demaps pi/4-QPSK or 16-APSK symbols to soft
bits and turbo-decodes them with one max-log-MAP engine, then sends the
decoded bits and a status word on a 32-bit AXI4-Stream output. A 72-bit
command bus crosses the block in two register stages. It runs on one clock at
100 MHz in IHP SG13G2, as one flat level with six SRAM macros.

![Routed layout of release 3.1 (release run of commit cfc7f8a): macro rows on the south and north edges, Metal4 and Metal5 wiring](doc/layout.png)

**Status: release 3.1 is signed off.** Release 3.1 is commit cfc7f8a:
release 3.0's function at lower partial-load power, as a drop-in
replacement on release 3.0's frozen abstract. The gates that the clock pin
feeds directly stand together at the clock trunk, so the part of the tree
that never stops is short; registers that were clocked without loading sit
behind gates of their own; the ECO stage keeps 0.01 ns of hold in hand
instead of 0.1 ns; and the through-bus routes at twice the spacing ([power
plan and trials](runs/power_3_1.rst)). From a clean checkout of that commit
beside the lock, with `build/` empty, `make signoff` gives SIGNOFF PASS at
`brx` with the lock compared and the locked testbench, and every own check,
sign-off's power windows held to the release's budget, the equivalence
proof of the final netlist and the bin study pass; `signoff run
signoff/brx.toml --release` passes in the same checkout, and `make ci`
passes ([release record](runs/release_3.1.rst)). The block delivered is the
one that `make views` builds, and `views/` holds its LEF and Liberty. The
LEF equals release 3.0's in outline and every pin shape; the Liberty views
change (integration notes). Commits after cfc7f8a change only documents,
run records and log excerpts in `tools/`.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 3ecc456 | first signed-off layout | [release 1.0](runs/release_1.0.rst) |
| 1.1 | c6c5eb0 | 1.0 with frozen pins, resolved hand-off constraints, new own checks, and ECO 1 | [release 1.1](runs/release_1.1.rst) |
| 2.0 | 0a0f653 | ECO 1 in the RTL, SISO and estimator area recovery, spare cells, new layout on 1.1's outline and pins | [release 2.0](runs/release_2.0.rst) |
| 3.0 | 0782c59 | 2.0's netlist on an outline sized at 53%, with pins derived for it | [release 3.0](runs/release_3.0.rst) |
| 3.1 | cfc7f8a | lower idle and quarter-load power on 3.0's frozen abstract | [release 3.1](runs/release_3.1.rst) |

Each release builds from its commit with `make signoff`: 1.0 from its RTL,
1.1 from the same RTL with ECO 1 as the patch in that commit's `eco/`,
applied to a copy, 2.0 from its RTL on 1.1's outline, 3.0 from the same
RTL on its own outline, and 3.1 from its RTL on 3.0's outline and pins.
`eco/` holds no patch, so `make signoff` runs no ECO configuration; the ECO
flow stays for the next change on release 3.1's routed database.

## Targets and results

Figures of release 3.1 from the release run (commit cfc7f8a), with
release 3.0's beside them. Power is sign-off's method at the typical
corner, cells only, held by `make power-signoff` to the release's budget.

| Item | Target | Measured, release 3.1 | Release 3.0 | Source |
|---|---|---|---|---|
| Idle power (no bursts, through-bus static) | <= 15% of full load; release budget 1.48 mW and 9.0% | 1.41 mW, 7.1% | 1.97 mW, 9.0% | `make power-signoff` |
| Quarter-load power | <= 40% of full load; release budget 7.30 mW and 37.2% | 7.10 mW, 35.6% | 8.11 mW, 37.2% | `make power-signoff` |
| Full-load power | release budget 21.82 mW | 19.92 mW cells, 3.38 mW SRAMs, 23.30 mW total | 21.82 mW, 25.21 mW total | `make power-signoff` |
| Idle without slots | reported | 1.27 mW, 6.4% | 1.84 mW, 8.4% | `make power-signoff` |
| Power, own check (layout tool) | reported | full 16.13, quarter 5.83 (36.1%), idle 1.08 mW (6.7%) | 17.58, 6.70 (38.1%), 1.60 mW (9.1%) | `make power` |
| Die area and pins | release 3.0's abstract, unchanged | 2,250.72 x 1,421.28 um; every pin and stripe shape equal to 3.0's LEF, 0 differences | 3,198,903 um2, frozen table | `make lef-compare` |
| Clock, slow corner (1.08 V, 125 C) | 100 MHz, setup slack >= 0 (release aim +1.0 ns) | +1.988 ns (func), +17.275 ns (shift at 25 MHz) | +2.009 ns, +17.508 ns | sign-off |
| Hold, fast and slow corners | >= 0 | +0.064 ns fast, +0.175 ns slow, both modes | +0.129 ns, +0.367 ns | sign-off |
| Sample input delay | 4.5 ns | worst slack, setup (slow) / hold (fast): func 2.455 / 0.111 ns | func 2.700 / 0.160 ns | sign-off |
| Decoded output delay | 4.0 ns | func 3.300 / 0.173 ns | func 3.307 / 0.231 ns | sign-off |
| Through-bus input and output delay | 5.0 ns each | in: func 3.798 / 0.078 ns; out: func 3.732 / 0.154 ns | in 3.289 / 0.241 ns, out 3.813 / 0.229 ns | sign-off |
| Scan ports | 4.5 and 4.0 ns (func), 10 ns of 40 ns (shift) | func 4.006 / 0.097 ns, shift 28.406 / 0.097 ns | func 3.831 / 0.163 ns | sign-off |
| Static IR drop | 2.5% per rail (block's share 0.1%) | 0.074% VDD, 0.036% VSS | 0.036%, 0.034% | sign-off |
| Clock gating | >= 90% of flops outside the through-bus | 99.98% (9,385 of 9,387, 150 gates); 98.63% counting the 128 spare flops; the 146 through-bus flops on the bare clock | 99.80%, 130 gates | gating check |
| Throughput, full load | 34,000/3 + 2,300 per iteration, at most 20,000 cycles | 19,329 cycles (5,173 bursts/s) | 19,329 | workload run |
| Size | at most 62,000 cells, twice the plan's 31,000 (sign-off's bar 93,000) | 43,789 logic cells (9,533 flops, 150 clock gates) without spares | 44,523 | sign-off's count |
| Repair and hold buffers | reported | 7,191 fanout repair buffers, 260 hold buffers | 7,501, 1,394 | final netlist |
| Standard-cell area | reported | 1,057,055 um2 placed, 20,554 um2 of it spare cells | 1,076,126 um2 | sign-off |
| SRAM clock leads | inside 0.4 to 0.5 ns at the slow corner | 0.415 to 0.482 ns routed | 0.429 to 0.478 ns | ECO stage |
| Equivalence, final netlist | proved | placed netlist against the RTL, final against placed: every compare point | not decided in 2 hours | `make equiv-final` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets | clean | sign-off |
| Scan | 8 chains, full scan | 8 chains, 9,533 flops, pattern flushed; spare flops on no chain | same | scan check |

Port figures are each interface group's worst slack in the sign-off run's
timing tables (`flow/port_slacks.py`); the hand-off views and the resolved
hand-off constraints give the same groups (`make views-check`). Power comes
from the workload run's activity on the final netlist with extracted
parasitics; the SRAMs use the kit's typical models, so their share is an
estimate. Sign-off's engine reads the standard cells higher than the layout
tool's own analysis, because it adds each flop's unconditioned clock-pin
power table on top of its conditioned ones ([power record](runs/power.rst)).
The worst setup path is in the channel estimator, into the derotation
phase's slope.

## What is open

Nothing in `signoff/pending`, which is the one list of open items. These
limits stand, each listed where it belongs in the documents:

- The plan's size of 31,000 cells stands corrected to the measured one
  ([first synthesis](runs/first_synthesis.rst)); release 2.0 brought it from
  59,137 to 44,523 logic cells ([area recovery](runs/area_recovery.rst)),
  and release 3.1 has 43,789. The estimator's per-symbol phase multipliers
  and complex rotation stay, since QPSK requests come every cycle and in
  any order. The detector's best-candidate registers and enable sets of a
  few bits still keep enable multiplexers ([power plan](runs/power_3_1.rst)).
- The idle and quarter-load figures meet the release's budget by 0.07 and
  0.20 mW. The command pipe's 146 flops, which must stay on the bare
  clock, take 0.63 mW of the 1.41 mW of idle power by sign-off's method.
- The project's own equivalence proof of the final netlist goes through
  the placed netlist (`make equiv-final`). A direct proof of the same
  netlist against the RTL passed too (1,212 of 1,212 points in 13 s),
  where releases 2.0 and 3.0 gave none within two hours, since the repairs
  now keep logic and pin order. Sign-off's `rtl` check leaves 215 of
  29,478 compare points (correlator lane terms, estimator and demapper
  registers) to 20,000 random cycles ([release
  record](runs/release_3.1.rst)).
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
- The router leaves one wiring ring on Metal1, which DRC and LVS pass.
- Sign-off's routing check holds the through-bus nets to the LEF's spacing,
  not to their rule of twice that, so no check holds the wider spacing; its
  saving was measured in a trial ([power plan](runs/power_3_1.rst)).
- Six mutant survivors of the sign-off check change nothing at the ports;
  unit tests kill each ([verification](doc/verification.rst)).
- The kit's extra DRC rules are not part of sign-off at this size; run
  apart on one core, they found nothing on release 3.1's layout in 107
  minutes ([extra rules](runs/drc_extra.rst)).
- The spare cells were not used in a trial metal-only ECO, and the ECO flow
  was not exercised on release 3.1's database.
- Fast-corner hold into the SRAMs (0.064 ns on the feedback bank) is now
  the block's tightest hold path, since the ECO stage keeps 0.01 ns in hand
  instead of 0.1 ns; the router's timer and sign-off agreed within 5 ps.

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
| `make checks` | the own checks: scan shift, four-state reset of the RTL and of the final netlist, power ratios, gating share and through-bus clocks, clock tree, views and hand-off constraints, LEF against the pin table and release 3.0's pins |
| `make power-signoff` | sign-off's power analysis on each window of the workload, the ratios, and the release's budget |
| `make bin-study` | the detector's own choice at threshold against the nearest bin, on the model (failed on release 1.0's model) |
| `make eco-layout` | with a patch `eco/NAME.patch`: the patched copy in `build/NAME/tree`, its synthesis, and the edit of the routed release database (no patch at present) |
| `make eco-views`, `make eco-signoff`, `make eco-checks` | the ECO's GDS and views, its sign-off configuration, its own checks and the bin study, all in the copy |
| `make pin-table` | derives the frozen pin table from release 2.0's for the release 3.0 outline |
| `make lef-compare` | the built LEF against the frozen outline and pin table, and every pin shape, stripes included, and each edge's pin order and layers against release 3.0's LEF |
| `make signoff` | the whole layout, the sign-off command, the own checks, sign-off's power windows held to the release's budget, the bin study and the equivalence proof of the final netlist, then the same for an ECO if `eco/` has one |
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
