# Tenerife-SEG

Tenerife-SEG is the ground segmentation and clustering engine for one near-field flash lidar
head. It takes frames of 32 beams by 256 columns on a 64-bit valid/ready stream, marks ground
returns column by column, clusters the rest by breadth-first propagation over the range image,
and sends out a label image followed by one record for each cluster. It is one flat ASAP7 block
with eight SRAM macros (five 2048x39 pixel banks, two 256x32 queue halves and a 256x64 cluster
table), a core clock of 800 MHz and an APB port on its own 100 MHz clock. The specification is
in `doc/plan.rst`, the ports and registers in `doc/interface.rst`.

![Routed layout](runs/routed.png)

The picture shows the routed block of the release run (`rel1`): the five pixel banks standing
along the south edge, the keep-out in the south-west corner, the two queue halves above the
banks, the cluster table in the north-east, and the logic between and above them. The M9
supply straps are not drawn.

**Status: not signed off.** `make signoff` was run once from a clean clone (commits
4e32984 to b7c98a4, run `rel1`): synthesis to GDS, the hand-off views and the sign-off command with
`--record`. The sign-off command's verdict was SIGNOFF FAIL: 26 checks pass, among them
slack (setup and hold in both modes at every corner on extracted parasitics), drc, lvs and
routing, and two fail, static IR drop (2.64% against 2%) and slew (98 pins at SS). Both
misses stand in `signoff/pending` with their causes, and `runs/release_rel1.rst` records
the run.

**RTL freeze.** The RTL is frozen at commit bb1c5eb, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review finding or a failing test, given
in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, setup slack >= 0 | +12.9 ps (func, SS) on extracted parasitics; shift +2,550 ps | rel1 sign-off |
| Hold at SS and FF | slack >= 0 | +9.8 ps (shift, FF), +10.2 ps (func, FF), +31.7 ps (func, SS) | rel1 sign-off |
| APB clock | 10 ns, asynchronous | constrained; `constrained`, `crossings` and `sdc` pass | rel1 sign-off |
| Uncertainty | setup 40 ps, hold 8 ps | in both SDCs; `sdc` pass | rel1 sign-off |
| Port budgets | rng 500 ps, res 680 ps, APB and irq 5 ns, shift 2.5 ns | `sdc` and `constrained` pass; registers at ports within 34.6 ps of the mean clock arrival | rel1 sign-off |
| Modes | func and shift, 8 chains, full scan, clock gates | 8 chains of 889 or 890 flops, 135 clock gates; scan flush passes on the final netlist | rel1, `make scan_flush` |
| Clock tree | built from the clock-tree list | 7,024 `clk` registers at 249.0 to 314.4 ps at SS (skew 65.4 ps), clock slew 37.0 ps; `clocks` pass | rel1 |
| SLVT share | at most 28% of instances | 25.0% of 69,702 cells without fill and taps | rel1, `make check_cells` |
| Outline | 1.2:1, 54% starting utilization | 206.4 x 247.6 um die, aspect 1.1996; 53.5% at the start, 55.1% routed | rel1 |
| Pins and keep-out | rng west, res east, APB north, 30 x 30 um keep-out | floorplan check pass | rel1 |
| Routing layers | signals M1 to M7, supply straps M9 | 327,379 um of signal wire on M2 to M7, 0 router violations; `routing`, `lvs` and `drc` pass | rel1 |
| Static IR drop | 2% per rail | **2.64% on VDD and VSS: miss** (`signoff/pending`) | rel1 sign-off |
| Slew | Liberty's and the SDC's limits | **98 pins over 320 ps at SS: miss** (`signoff/pending`) | rel1 sign-off |
| Power | (reported) | 50.2 mW on the bench workload, 36.4 mW of it in the macros | rel1 sign-off |
| Frame latency | at most 32,000 cycles | 18,070 (workload), 30,664 (budget run) | rel1 sign-off |
| Full frame in one cluster | at most 16,500 cycles | 16,432 | rel1 sign-off |
| Size | about 50,000 instances | 63,057 cells after synthesis at LANES = 2; 69,702 placed cells without fill and taps | rel1 |
| Layer RC correlation | median 0.9 to 1.1 on M2 to M7 | all 12 pass on rel1 with the values fitted on route-l2b (0.901 to 1.001) | rel1, `make layer_rc` |
| Stage margins | written, checked against sign-off | pass: no endpoint that a stage passed with its margin fails at sign-off; the 200 worst at global route lie within 49.6 ps of sign-off | rel1, `make stage_margins` |
| Coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | rel1 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | rel1 sign-off |

The runs named here are in `runs/runs.csv` with the commit each was made from, and rel1 is
described in `runs/release_rel1.rst`; its sign-off figures are in `runs/signoff.csv`. SRAM figures rest on the macros' typical-only Liberty views, so they are
estimates.

## Building

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), OpenROAD,
Yosys with `read_slang`, Verilator, Python 3 and the sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/tenerife_seg.toml`.

| Command | What it does |
|---|---|
| `make cases` | writes the bench vectors in `tests/cases/` from the reference model |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make synth` | technology set-up and ORFS synthesis (`LANES` = 2 by default) |
| `make place` | floorplan, taps, power grid, global placement, scan stitching, placement |
| `make grt` | clock tree, the shift stage (scan enable tree and shift hold) and global route |
| `make gds` | detailed route, fill, the timing ECO (flavour swaps; a routed repair only for a miss), the final database, DEF, netlist and GDS |
| `make routed_image` | the picture of the routed block (`build/flow/routed.png`) |
| `make layer_rc_fit` | layer RC values fitted to OpenRCX on the routed block, written into the build for adoption in `flow/tech/layer_rc.csv` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for SS and FF, netlists, SDC for each mode |
| `make signoff` | everything above, then `signoff run` with `--record` and the own checks |
| `make ci` | what CI runs: model checks, bench with coverage and mutants, the flow through scan stitching, the constraint and floorplan checks, and `signoff run --early` |

`build/` holds every generated file and may be a link to a scratch disk.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, and plain-write models of the three SRAM macros |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings, the technology set-up and the OpenROAD stages |
| `scripts/` | the project's own checks (below) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Own checks

The sign-off command is the project's sign-off. These scripts cover only what it does not
judge, and `make signoff` runs each of them after it.

| Target | Script | Checks |
|---|---|---|
| `check_floorplan` | `scripts/check_floorplan.tcl` | outline, starting utilization, keep-out, pin sides, macro orientation, chains, routing layers (also in CI) |
| `scan_flush` | `scripts/scan_flush.py` | a pattern shifted through each of the 8 chains of the final netlist |
| `four_state` | `scripts/four_state.py` | no control output unknown after reset, in Icarus |
| `check_cells` | `scripts/check_cells.tcl` | SLVT share, every instance from the cell lists, only clock-tree cells on clock nets |
| `clock_report` | `scripts/clock_report.tcl` | insertion delay and skew of each clock, each mode and corner (a report) |
| `layer_rc` | `scripts/layer_rc.tcl`, `scripts/layer_rc.py` | per-layer RC against OpenRCX, median 0.9 to 1.1 on M2 to M7 for nets over 20 um, and its calibration |
| `stage_margins` | `scripts/stage_slacks.tcl`, `scripts/stage_margins.py` | stage margins against sign-off slack, and the 200 worst endpoints at global route within 60 ps |

`check_cells`, `clock_report` and `stage_margins` were each seen to fail once on a broken
input (`runs/first_full_pass.rst`), as were `scan_flush` (again after its chain-tail fix)
and `four_state` earlier, and `layer_rc` with one layer's capacitance doubled. On the
routed block of rel1 `check_floorplan`, `scan_flush`, `four_state`, `check_cells`,
`layer_rc` and `stage_margins` pass, and `clock_report` wrote its reports
(`runs/release_rel1.rst`).
Static IR drop is the sign-off command's own `ir` check, fed at the M9 straps, which are
the block's supply pins, with the macro powers of the specification.

## Open items

- Sign-off fails on two checks (run rel1, `signoff/pending`): static IR drop is 2.64%
  against 2%, since the M8 straps were taken out to end a VDD-VSS short, and 98 pins at
  SS exceed the 320 ps slew limit (the `test_mode` net behind its port buffer, and nets
  repaired on global-route parasitics to the limit itself). Setup, hold, drc, lvs and
  every other check pass.
- Two mutants survive in `seg_cluster_control` (`cluster_count[0]` inverted and
  `state == FINISH` stuck at 1). `make mutant_proof` proves with `abc pdr`, at two and four
  lanes, that neither ever hands a reader a value other than the original's, since both
  readers sample `cluster_count` two cycles after `FINISH`, so no test can catch them.
  `make mutant_proof_control` shows the same check failing on an observable mutation, and
  `runs/mutant_proof.rst` records both runs, how the mutations are modelled and what the
  proof leaves out.
- The size is over the plan's estimate of 50,000 instances at either lane count (76,186 cells
  at four lanes, 63,057 at two), mostly in the neighbour testers and the ground lanes.
- Most logic is RVT, not LVT as the specification's technology section plans, because
  synthesis and repair choose freely among the three flavours of the logic list.
