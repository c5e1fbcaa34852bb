# Tenerife-SEG

Tenerife-SEG is the ground segmentation and clustering engine for one near-field flash lidar
head. It takes frames of 32 beams by 256 columns on a 64-bit valid/ready stream, marks ground
returns column by column, clusters the rest by breadth-first propagation over the range image,
and sends out a label image followed by one record for each cluster. It is one flat ASAP7 block
with eight SRAM macros (five 2048x39 pixel banks, two 256x32 queue halves and a 256x64 cluster
table), a core clock of 800 MHz and an APB port on its own 100 MHz clock. The specification is
in `doc/plan.rst`, the ports and registers in `doc/interface.rst`.

![Placed layout](runs/placed.png)

The picture shows the placed trial netlist (run `place-l2`): the five banks along the south
edge, the keep-out in the south-west corner, the queue halves and the loop in the band above
the banks, and the cluster table in the north-east.

**Status: not signed off.** The design is placed, its clock tree is built, and global
routing has no overflow with setup and hold met on its parasitics (run `grt-l2`). Detailed
routing has not finished yet (`runs/first_full_pass.rst`), so no GDS exists and every layout,
timing and power check of the sign-off command is open (see `signoff/pending`).

**RTL freeze.** The RTL is frozen at commit bb1c5eb, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review finding or a failing test, given
in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, setup slack >= 0 | +7.9 ps after placement (ideal clocks), +42.6 ps after the clock tree, +32.1 ps after global route (estimated parasitics, not extracted) | place-l2b, cts-l2b, grt-l2b |
| Hold at SS and FF | slack >= 0 | +9.9 ps at FF and +25.0 ps at SS after global route in func; +7.0 ps at FF in shift after the shift stage (not extracted) | grt-l2b |
| APB clock | 10 ns, asynchronous | constrained, early sign-off PASS | ci |
| Uncertainty | setup 40 ps, hold 8 ps | in both SDCs, early sign-off `sdc` PASS | ci |
| Port budgets | rng 500 ps, res 680 ps, APB and irq 5 ns, shift 2.5 ns | early sign-off `sdc` and `constrained` PASS | ci |
| Modes | func and shift, 8 chains, full scan, clock gates | 8 chains of 889 or 890 flops, 135 clock gates; scan flush passes on the placed netlist of place-l2 | ci, `make scan_flush` |
| SLVT share | at most 28% of instances | 23.5% of 74,389 instances with taps after global route, 26.1% without taps on grt-l2; 28.4% without taps at placement | grt-l2b, grt-l2, place-l2b |
| Outline | 1.2:1, 54% starting utilization | 206.4 x 247.6 um die, aspect 1.200, 53.5% | ci |
| Pins and keep-out | rng west, res east, APB north, 30 x 30 um keep-out | floorplan check pass | ci |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow and held by the floorplan check; global route uses M2 to M7 with no overflow, detailed route not finished | grt-l2b |
| Static IR drop | 2% per rail | not measured | |
| Frame latency | at most 32,000 cycles | 18,070 (workload), 30,663 (budget run) | bench |
| Full frame in one cluster | at most 16,500 cycles | 16,432 | bench |
| Size | about 50,000 instances | 63,065 cells after synthesis at LANES = 2, 74,389 instances with taps after global route | ci, grt-l2b |
| Layer RC correlation | median 0.9 to 1.1 on M2 to M7 | fails with the platform values (C up to 1.363 on M6); fitted values give 1.000, not yet adopted | route-l2b |
| Stage margins | written, checked against sign-off | written in the specification; the check (`make stage_margins`) needs the routed block | |
| Coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | bench |

The runs named here are in `runs/runs.csv` with the commit each was made from; `bench` is
the sign-off bench, coverage and mutant run of CI. SRAM figures rest on the macros' typical-only Liberty views, so they are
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
| `make gds` | detailed route, fill, the timing ECO, the final database, DEF, netlist and GDS |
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
input (`runs/first_full_pass.rst`), as were `scan_flush` and `four_state` earlier; `layer_rc`
was seen to fail with one layer's capacitance doubled, and fails 8 of 12 items on the routed
block with the platform's layer values (fitted values pass but are not adopted yet).
`check_cells` and `clock_report` have run on the global-route database; `layer_rc` and
`stage_margins` need the routed block and have not run on this design yet. Static IR drop is the sign-off command's own `ir` check, fed at the M9
straps, which are the block's supply pins, with the macro powers of the specification.

## Open items

- Detailed routing first stopped at 5,917 violations, 4,694 of them M3 shorts from the power
  grid's strap-wide via stacks. With two-cut stacks it converged to 0 violations (run
  `route-l2b`, `runs/first_full_pass.rst`). Fill, the timing ECO, GDS,
  the hand-off views and the whole sign-off run follow it; the stages are written and have
  not run yet.
- The clock arrives at the registers between 290 and 356 ps at SS (66 ps of skew) and at the
  pixel banks up to 397 ps after global route. Result registers lie up to 45 ps from the mean
  arrival, which the sign-off command's port-register rule may not allow.
- Two mutants survive in `seg_cluster_control` (`cluster_count[0]` inverted and
  `state == FINISH` stuck at 1). A proof by `abc pdr` showed that neither changes a value that
  is ever read, because both readers sample `cluster_count` once, two cycles after the end of
  the cluster phase. The proof was run outside the repository and is not kept.
- The size is over the plan's estimate of 50,000 instances at either lane count (76,186 cells
  at four lanes, 63,065 at two), mostly in the neighbour testers and the ground lanes.
- Most logic is RVT (46% of instances at placement), not LVT as the specification's
  technology section plans, because synthesis and repair choose freely among the three
  flavours of the logic list.
