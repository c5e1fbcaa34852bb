# Tenerife-SEG

Tenerife-SEG is the ground segmentation and clustering engine for one near-field flash lidar
head. It takes frames of 32 beams by 256 columns on a 64-bit valid/ready stream, marks ground
returns column by column, clusters the rest by breadth-first propagation over the range image,
and sends out a label image followed by one record for each cluster. It is one flat ASAP7 block
with eight SRAM macros (five 2048x39 pixel banks, two 256x32 queue halves and a 256x64 cluster
table), a core clock of 800 MHz and an APB port on its own 100 MHz clock. The specification is
in `doc/plan.rst`, the ports and registers in `doc/interface.rst`.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 1.3 (run `rel6`): the five pixel banks
standing along the south edge, the keep-out in the south-west corner, the two queue halves
above the banks, the cluster table in the north-east, and the logic between and above them.
The M9 supply straps are not drawn.

**Release 1.3, commit 0321ebb: SIGNOFF PASS.** `make release` ran in a clone of 0321ebb
that nothing touched until its verdict (run `rel6`): synthesis to GDS, the hand-off views,
`signoff run --record`, the own checks and `signoff run --release`. The sign-off command
passed all 28 checks that apply, setup and hold in both modes at SS, TT and FF on
extracted parasitics, static IR drop, slew, drc, lvs and routing among them.
`signoff run --release` then gave SIGNOFF PASS as well, 29 checks, the record of figures
among them (18 of 18). Of the own checks, `stage_margins` fails on two items and stands in
`signoff/pending` (open items), so `make release` ended with an error after every check had
run; the rest pass, `layer_rc` on all 12 items. `runs/release_rel6.rst` records the run,
`runs/correlation_rel6.rst` the layer RC and stage-margin correlation,
`runs/worst_paths_rel6.rst` the worst paths, and `runs/signoff.csv` the recorded figures.

Release 1.3 differs from release 1.2 (run `rel5`, commit 3632490, `runs/release_rel5.rst`)
in the flow only: the block's own facts sit in `flow/block`, the scan chains keep the two
clock domains apart (one crossing link instead of 12), and the ECO swaps cells on paths
under 50 ps to a faster flavour. Setup rose from +27.1 to +53.9 ps, above release 1.1's
+46.0 ps, and hold at FF from +3.4 to +12.0 ps. Requirement 3 is still not met:
`stage_margins` failed on release 1.2 too, and on release 1.3 the ECO's swaps widen the gap
between global route and sign-off on 99 more endpoints (open items). Release 1.3 misses no
bar that release 1.2 met, and the SoC should take release 1.3 for its timing margins.

**RTL freeze.** The RTL is frozen at commit bb1c5eb, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review finding or a failing test, given
in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, setup slack >= 0 | +53.9 ps (func, SS) on extracted parasitics (+27.1 ps before the ECO's setup swaps); shift +3,002 ps | rel6 sign-off |
| Hold at SS and FF | slack >= 0 | +12.0 ps (func, FF), +12.1 ps (shift, FF), +26.7 ps (SS) | rel6 sign-off |
| APB clock | 10 ns, asynchronous | constrained; `constrained`, `crossings` and `sdc` pass | rel6 sign-off |
| Uncertainty | setup 40 ps, hold 8 ps | in both SDCs; `sdc` pass | rel6 sign-off |
| Port budgets | rng 500 ps, res 680 ps, APB and irq 5 ns, shift 2.5 ns | `sdc` and `constrained` pass; registers at ports within 35.0 ps of the mean clock arrival | rel6 sign-off |
| Modes | func and shift, 8 chains, full scan, clock gates | 8 chains of 889 or 890 flops, restitched by clock leaf, crossing clock domains at one link; scan flush passes on the final netlist | rel6, `make scan_flush` |
| Clock tree | built from the clock-tree list | mean `clk` arrival 282.0 ps at SS, skew 61.5 ps, clock slew 21.6 ps; `clocks` pass | rel6 sign-off |
| SLVT share | at most 28% of instances | 26.16% of 65,771 cells without fill and taps | rel6, `make check_cells` |
| Outline | 1.2:1, 54% starting utilization | 206.4 x 247.6 um die (51,099.6 um2, goal 50,600 to 51,600), aspect 1.1996; 53.4% at the start, 54.6% routed | rel6 sign-off |
| Pins and keep-out | rng west, res east, APB north, 30 x 30 um keep-out | floorplan check pass; the LEF abstract leaves the keep-out open on M1 to M4 (`make check_abstract`) | rel6 |
| Routing layers | signals M1 to M7, supply straps M9 | 324,016 um of signal wire on M2 to M7, 9,424.2 um of it on M7, 0 router violations; `routing`, `lvs` and `drc` pass | rel6 sign-off |
| Static IR drop | 2% per rail | 0.77% on VDD, 0.65% on VSS (2.64% at rel1); stacks to the macros' M4 pins at most 3.42 mV (0.49%) | rel6 sign-off, `make macro_ir` |
| Slew | Liberty's and the SDC's limits | `electrical` pass; worst 303.7 ps at SS against 320 ps (98 pins over at rel1) | rel6 sign-off |
| Power | (reported) | 50.1 mW on the bench workload, 36.4 mW of it in the macros | rel6 sign-off |
| Frame latency | at most 32,000 cycles | 18,070 (workload), 30,664 (budget run) | rel6 sign-off |
| Full frame in one cluster | at most 16,500 cycles | 16,432 | rel6 sign-off |
| Size | about 50,000 instances | 63,057 cells after synthesis at LANES = 2; 65,771 placed cells without fill and taps, 2,180 of them hold buffers | rel6 |
| Layer RC correlation | median 0.9 to 1.1 on M2 to M7 | 12 of 12 pass; M7 capacitance 0.941 and resistance 0.992 over 56 nets, M5 capacitance 1.042; values fitted on route-rel2 | rel6, `make layer_rc`, `runs/correlation_rel6.rst` |
| Stage margins | written, checked against sign-off | **FAIL, pending**: no endpoint that a stage passed with its written margin fails at sign-off, but 137 of the 200 worst at global route lie up to 163.8 ps below their sign-off slack (38 before the ECO, largest 69.6 ps, all in the register file), and 1 SI pin timed for hold at placement is a crossing at sign-off; rel5 had 35 and 6 | rel6, `make stage_margins`, `runs/correlation_rel6.rst` |
| Coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | rel6 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors proven unobservable (`make mutant_proof`) | rel6 sign-off, `runs/mutant_proof.rst` |
| CI time | about 20 minutes | 11:53 (flow) and 5:16 (bench), side by side, for `bash .ci/run` on a clean clone of 3fd73ef with an empty HOME on the whole machine; 13:16 and 6:43 for 0321ebb on seven cores beside a release run | landing checks |

The runs named here are in `runs/runs.csv` with the commit each was made from. SRAM
figures rest on the macros' typical-only Liberty views, so they are estimates.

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
| `make gds` | detailed route, fill, the timing ECO (flavour swaps, faster for setup and slower for hold, then timed in both modes at SS and FF one corner a session and refused if any view breaks; a routed repair only for a miss), the final database, DEF, netlist and GDS |
| `make routed_image` | the picture of the routed block (`build/flow/routed.png`) |
| `make layer_rc_fit RUN=<run>` | layer RC values fitted to OpenRCX on the routed block, and on earlier ones named in `LAYER_RC_FIT_ALSO` (their runs in `LAYER_RC_FIT_ALSO_RUNS`), each fitted row naming its databases and runs, written into the build for adoption in `flow/tech/layer_rc.csv`; also prints how each layer's ratios follow the coupling share |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for SS and FF, netlists, SDC for each mode |
| `make signoff` | everything above, then `signoff run --record` and the own checks |
| `make release` | `make signoff`, then `signoff run --release`, which compares the figures with the record just written; the release bars run even when sign-off or an own check failed, and the target then fails |
| `make correlation_record RUN=<run>` | writes `runs/correlation_<run>.rst` (layer RC and stage margins against sign-off) from a finished build |
| `make mutant_proof` | the proof that the two surviving mutants never change a value that is read (outside CI) |
| `make ci` | what CI runs: model checks, bench with coverage and mutants, the flow through scan stitching, the constraint and floorplan checks, and `signoff run --early` |

`build/` holds every generated file and may be a link to a scratch disk.

CI runs `bash .ci/run` on a clean checkout in two branches side by side: the flow branch
(synthesis through scan stitching, then `check_constraints`, `check_floorplan` and
`early`) at `THREADS=8` on eight cores of its own, and the bench branch (`model-check`, then
`bench-ci`) on the others. Each line is prefixed with its branch, `build/ci/` keeps each
branch's log, and CI fails if either branch fails. `make ci` runs the same targets one
after another.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, and plain-write models of the three SRAM macros |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the technology set-up (`flow/tech`), the OpenROAD stages (`flow/scripts`) and this block's own settings (`flow/block`) |
| `formal/` | the mutant proof |
| `scripts/` | the project's own checks (below) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Own checks

The sign-off command is the project's sign-off. These scripts cover only what it does not
judge, and `make signoff` runs each of them after it.

| Target | Script | Checks |
|---|---|---|
| `check_floorplan` | `scripts/check_floorplan.tcl`, with `flow/block/floorplan_checks.tcl` | outline, starting utilization, keep-out, pin sides, macro orientation, chains, routing layers (also in CI) |
| `scan_flush` | `scripts/scan_flush.py` | a pattern shifted through each of the 8 chains of the final netlist |
| `four_state` | `scripts/four_state.py` | no control output unknown after reset, in Icarus |
| `check_cells` | `scripts/check_cells.tcl` | SLVT share, every instance from the cell lists, only clock-tree cells on clock nets, every cell that hold repair inserted from the hold list |
| `clock_report` | `scripts/clock_report.tcl` | insertion delay and skew of each clock, each mode and corner (a report) |
| `layer_rc` | `scripts/layer_rc.tcl`, `scripts/layer_rc.py` | per-layer RC against OpenRCX, median 0.9 to 1.1 on M2 to M7 for nets over 20 um, and its calibration |
| `stage_margins` | `scripts/stage_slacks.tcl`, `scripts/stage_margins.py` | stage margins against sign-off slack, and the 200 worst endpoints at global route within 60 ps |
| `macro_ir` | `scripts/macro_boxes.tcl`, `scripts/macro_ir.py` | drop across the supply stacks from M9 to each macro's M4 pins, from the sign-off command's current files, within 2% |
| `check_abstract` | `scripts/check_abstract.py` | the LEF abstract: keep-out open on M1 to M4, every signal pin on its planned edge and layer, supply pins on M9, size, obstruction cover, no unread statement |

`check_cells`, `clock_report` and `stage_margins` were each seen to fail once on a broken
input (`runs/first_full_pass.rst`), as were `scan_flush` (again after its chain-tail fix),
`four_state` earlier, `layer_rc` with one layer's capacitance doubled, and `macro_ir` on a
current file with the macros' stacks removed and on an unparsed line. The `hold_cells` item
of `check_cells` failed on rel3's reports, which hold no hold-repair record, and on a
hand-made record with an SLVT buffer and an unreadable line; `check_abstract` failed on
rel3's abstract (keep-out obstructed), on a copy with a pin moved to the wrong edge and on
one with an unknown statement. On the routed block of
rel5 `make release` ran every one of them (`runs/release_rel5.rst`, section "Own checks").
`stage_margins` fails there on two items and stands in `signoff/pending` with its figures
and cause; the others pass.
Static IR drop is the sign-off command's own `ir` check, fed at the M9 straps, which are the
block's supply pins, with the macro powers of the specification.

## Closed in release 1.0

- Static IR drop: strap pairs placed from the row segments; 0.77% and 0.55% against 2.64%
  at rel1.
- Slew: control-net trees and repair 15% inside the limits; worst 301.5 ps at SS against
  98 pins over 320 ps at rel1.
- The ECO times both modes at SS and FF, one corner a session, and agreed with sign-off
  within 0.1 ps in every view.
- Stage margins set from the measured losses to sign-off, with their causes in the plan,
  section "Stage margins", and the correlation record of each release run.
- The surviving mutants' proof is kept (`make mutant_proof`), the flavour policy and the
  APB requester's rules are stated, and CI runs its two branches side by side.

## Closed in release 1.3

- Setup: the ECO swaps the cells of each path under 50 ps to a faster flavour on the
  extracted database, which took setup from +27.1 to +53.9 ps with 155 swaps, above
  release 1.1's +46.0 ps (`runs/setup_rel5.rst`).
- Scan chains by clock domain: the chains cross between `clk` and `pclk` at one link
  instead of 12, and the chain reports list it with its shift hold (+33.4 ps at FF at
  sign-off) (`runs/chain_domains.rst`).
- Block facts: every fact of this block that the flow uses sits in `flow/block`, and the
  layer RC table names the run of each fitted row (`runs/block_facts.rst`).
- Hold buffers: none in rel3, rel5 or rel6 lacks a load, and `check_cells` now fails on one
  that does (`runs/hold_buffers.rst`).

## Closed in release 1.2

- Layer RC: with critical nets routed on M6 and M7, M7 is the main layer of 55 routed nets
  over 20 um and reads 0.954 (C) and 0.992 (R), so all 12 items pass (0.941 and 0.992 over
  56 nets on rel6). The three earlier attempts each changed M7's value and missed on 6 to 27
  nets (integration notes, section "Layer RC").
- The LEF abstract leaves the keep-out open on M1 to M4 and M8 and M9 open between the
  supply straps, checked by `make check_abstract`.
- Hold repair draws only from the hold list, checked by `make check_cells`.
- Hold buffers: 2,141 against 6,602, after the chains were restitched by clock leaf and
  the macro clocks fed earlier (`runs/hold_buffers.rst`).
- CI: global placement removes the synthesis buffers first and takes 3 min 49 s instead of
  9 min 23 s on eight threads.

## Open items

- `stage_margins` fails on two items of rel6 and stands in `signoff/pending`:
  - 137 of the 200 worst setup endpoints at global route lie more than 60 ps below their
    sign-off slack, up to 163.8 ps. Timed on the routed block before the ECO, 38 do (up to
    69.6 ps), all on the synchronous reset's fan-out into the register file. The
    global-route estimate reads its long M6 and M7 trunk nets, which have few neighbours,
    and its fan-out nets, with a pin stub for every load, with too much capacitance
    (specification, section Stage margins; `runs/grt_estimate_rel5.rst`). A capacitance
    scaled by route density closed the window on rel5's database but is not in the flow.
    The other 99 come from the ECO's setup swaps, which make the routed paths faster than
    the netlist that global route timed. Moving that setup recovery into the global-route
    repair would keep the two netlists alike.
  - The SI pin of `apb_bridge/apb_prdata[8]` is timed for hold at placement and is a
    clock-domain crossing at sign-off, because the clock-tree restitch put a different
    flop behind the domain boundary. The flow after rel6 keeps the boundary flop (trial on
    s8a's databases), but no release run has it yet.
- Hold at FF is +12.0 ps in func at `scan_in[0]` to the head of chain 0, on the SDC's 0 ps
  minimum input delay (integration notes, section Clocks).
- Global route repairs to a setup margin of 50 ps, 20 ps more than before, because the
  estimate does not see the detailed router's vias, which carried about half the extracted
  resistance on the critical nets of rel1 (plan, section "Stage margins"). Doubling and
  tripling the via resistance in the estimate was tried on rel5's database only, together
  with taking the pin stubs off, and made global route optimistic
  (`runs/grt_estimate_rel5.rst`).
- `scan_en` reaches the tail gate of chain 7 through 40 buffers in series, about 1.7 ns,
  which shift takes with 3 ns to spare at SS (`runs/worst_paths_rel6.rst`). The string
  was not read further.
- The kit's FF Liberty of the RVT simple cells has arcs on XOR2, XNOR2 and HA that its SS
  view lacks, so the flow's two-corner sessions read some fast-corner hold up to 5.8 ps
  optimistic. The global-route hold margin holds it, and the ECO's checks time one corner
  a session (integration notes, section "Technology set-up").
- Two fixes for hold buffers were read but not tried: the global-route margin at scan
  links, and the test clock leg in shift set for FF (`runs/hold_buffers.rst`). Macro inputs
  still take 598 buffers and scan links 1,142 on grt-r15d (2,180 hold buffers on rel6).
- The placer's timing-driven net weights are set by three input ports that drive nothing
  (-5 ns), so the critical nets get a weight of 1.13 at most. Full weights lost 60 ps of
  placement slack in one trial, so they are left as they are (`runs/global_placement.rst`).
- The size is over the plan's estimate of 50,000 instances at either lane count (76,186 cells
  at four lanes, 63,057 at two), mostly in the neighbour testers and the ground lanes, and
  the repairs bring rel6 to 65,771 placed cells.
- Two mutants survive in `seg_cluster_control` (`cluster_count[0]` inverted and
  `state == FINISH` stuck at 1). `make mutant_proof` proves with `abc pdr`, at two and four
  lanes, that neither ever hands a reader a value other than the original's, since both
  readers sample `cluster_count` two cycles after `FINISH`, so no test can catch them.
  `make mutant_proof_control` shows the same check failing on an observable mutation, and
  `runs/mutant_proof.rst` records both runs, how the mutations are modelled and what the
  proof leaves out. The sign-off command still counts both as survivors.
- The grid has no M8 straps, although the requirements name M8 and M9 for power. The plan,
  section "Power grid", gives the reason.
