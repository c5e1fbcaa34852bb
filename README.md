# Tenerife-SEG

Tenerife-SEG is the ground segmentation and clustering engine for one near-field flash lidar
head. It takes frames of 32 beams by 256 columns on a 64-bit valid/ready stream, marks ground
returns column by column, clusters the rest by breadth-first propagation over the range image,
and sends out a label image followed by one record for each cluster. It is one flat ASAP7 block
with eight SRAM macros (five 2048x39 pixel banks, two 256x32 queue halves and a 256x64 cluster
table), a core clock of 800 MHz and an APB port on its own 100 MHz clock. The specification is
in `doc/plan.rst`, the ports and registers in `doc/interface.rst`.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 1.4 (run `rel8`): the five pixel banks
standing along the south edge, the keep-out in the south-west corner, the two queue halves
above the banks, the cluster table in the north-east, and the logic between and above them.
The M9 supply straps are not drawn.

**Release 1.4, commit 3d9055f: SIGNOFF PASS, requirements 1 to 3 met.** `make release` ran
in a clone of 3d9055f that nothing touched until its verdict (run `rel8`): synthesis to
GDS, the hand-off views, `signoff run --record`, the own checks and `signoff run --release`.
The sign-off command passed all 28 checks that apply, setup and hold in both modes at SS,
TT and FF on extracted parasitics, static IR drop, slew, drc, lvs and routing among them.
`signoff run --release` then gave SIGNOFF PASS as well, 29 checks, the record of figures
among them (18 of 18). Every own check passes, `layer_rc` on all 12 items and `stage_margins` on
every item: the 200 worst endpoints at global route land within 32.4 ps of their sign-off
slack. `runs/release_rel8.rst` records the run, `runs/correlation_rel8.rst` the layer RC
and stage-margin correlation, and `runs/signoff.csv` the recorded figures.

Release 1.4 differs from release 1.3 (run `rel6`, commit 0321ebb, `runs/release_rel6.rst`)
in three ways. A frame whose last result beat was accepted before `rst_n` asserts now keeps
its `FRAME_DONE`, which release 1.3 could lose when `rst_n` followed within about 11 ns
(review row P21). The global-route hold repair aims at 25 ps at the macro inputs under the
SDC's uncertainties, as the specification states, and leaves at least +25.0 ps there
(review row P22). And the global-route repair keeps slew 30% inside the limit, because run
`rel7`, the first with the other two changes, failed sign-off on slew alone
(`runs/release_rel7.rst`). Setup is +46.3 ps against +53.9 ps on release 1.3, and hold at
FF +12.1 ps against +12.0 ps. The SoC should take release 1.4.

**RTL freeze.** The RTL was frozen at commit bb1c5eb. Commit c4acc02 changed it after the
freeze for review row P21, with the failing test given in its message, and is now the last
commit that changed `rtl/`. A later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, setup slack >= 0 | +46.3 ps (func, SS) on extracted parasitics, the ECO swapping nothing; shift +2,951 ps | rel8 sign-off |
| Hold at SS and FF | slack >= 0 | +12.1 ps (func and shift, FF), +34.0 ps (SS) | rel8 sign-off |
| APB clock | 10 ns, asynchronous | constrained; `constrained`, `crossings` and `sdc` pass | rel8 sign-off |
| Uncertainty | setup 40 ps, hold 8 ps | in both SDCs; `sdc` pass | rel8 sign-off |
| Port budgets | rng 500 ps, res 680 ps, APB and irq 5 ns, shift 2.5 ns | `sdc` and `constrained` pass; registers at ports within 35.1 ps of the mean clock arrival | rel8 sign-off |
| Modes | func and shift, 8 chains, full scan, clock gates | 8 chains of 889 or 890 flops, restitched by clock leaf, crossing clock domains at one link; scan flush passes on the final netlist | rel8, `make scan_flush` |
| Clock tree | built from the clock-tree list | mean `clk` arrival 286.5 ps at SS, skew 66.1 ps, clock slew 21.7 ps; `clocks` pass | rel8 sign-off |
| SLVT share | at most 28% of instances | 24.46% of 66,024 cells without fill and taps | rel8, `make check_cells` |
| Outline | 1.2:1, 54% starting utilization | 206.3 x 247.6 um die (51,072.9 um2, goal 50,600 to 51,600), aspect 1.2003; 53.4% at the start, 54.7% routed | rel8 sign-off |
| Pins and keep-out | rng west, res east, APB north, 30 x 30 um keep-out | floorplan check pass; the LEF abstract leaves the keep-out open on M1 to M4 (`make check_abstract`) | rel8 |
| Routing layers | signals M1 to M7, supply straps M9 | 323,091 um of signal wire on M2 to M7, 14,123.8 um of it on M7, 0 router violations; `routing`, `lvs` and `drc` pass | rel8 sign-off |
| Static IR drop | 2% per rail | 0.77% on VDD, 0.68% on VSS (2.64% at rel1); stacks to the macros' M4 pins at most 3.42 mV (0.49%) | rel8 sign-off, `make macro_ir` |
| Slew | Liberty's and the SDC's limits | `electrical` pass; worst 312.8 ps at SS against 320 ps (55 pins over on rel7) | rel8 sign-off |
| Power | (reported) | 50.0 mW on the bench workload, 36.4 mW of it in the macros | rel8 sign-off |
| Frame latency | at most 32,000 cycles | 18,070 (workload), 30,664 (budget run) | rel8 sign-off |
| Full frame in one cluster | at most 16,500 cycles | 16,432 | rel8 sign-off |
| Size | about 50,000 instances | 62,901 cells after synthesis at LANES = 2; 66,024 placed cells without fill and taps, 2,434 of them hold buffers | rel8 |
| Layer RC correlation | median 0.9 to 1.1 on M2 to M7 | 12 of 12 pass; M7 capacitance 0.989 and resistance 0.990 over 145 nets, M5 capacitance 1.064; values fitted on route-rel2 | rel8, `make layer_rc`, `runs/correlation_rel8.rst` |
| Stage margins | written, checked against sign-off | pass: no endpoint that a stage passed with its written margin fails at sign-off, and the 200 worst at global route lie within 32.4 ps of their sign-off slack (137 outside 60 ps on rel6) | rel8, `make stage_margins`, `runs/correlation_rel8.rst` |
| Macro inputs after global route | hold 25 ps under the SDC's uncertainties | +25.0 ps at FF, +101.5 ps at SS; 0 of 418 inputs under 25 ps | rel8, `reports/grt_macro_hold.rpt` |
| Coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | rel8 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors proven unobservable (`make mutant_proof`) | rel8 sign-off, `runs/mutant_proof.rst` |
| CI time | about 20 minutes | 10:25 (flow) and 5:25 (bench), side by side, for `bash .ci/run` on a clean clone of 3d9055f with an empty HOME on seven cores beside a release run; 11:53 and 5:16 for 3fd73ef on the whole machine | landing checks |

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
rel8 `make release` ran every one of them, and each passes (`runs/release_rel8.rst`,
section "Own checks").
Static IR drop is the sign-off command's own `ir` check, fed at the M9 straps, which are the
block's supply pins, with the macro powers of the specification.

## Closed in release 1.0

- Static IR drop: strap pairs placed from the row segments; 0.77% and 0.55% against 2.64%
  at rel1.
- Slew: control-net trees and repair 15% inside the limits (30% at global route since
  release 1.4); worst 301.5 ps at SS against 98 pins over 320 ps at rel1.
- The ECO times both modes at SS and FF, one corner a session, and agreed with sign-off
  within 0.1 ps in every view.
- Stage margins set from the measured losses to sign-off, with their causes in the plan,
  section "Stage margins", and the correlation record of each release run.
- The surviving mutants' proof is kept (`make mutant_proof`), the flavour policy and the
  APB requester's rules are stated, and CI runs its two branches side by side.

## Closed in release 1.4

- `FRAME_DONE` of a frame whose last result beat was accepted before `rst_n` asserts is
  kept. The `reset_core` run asserts `rst_n` in each half `clk` cycle of the first 12 ns
  after that beat (review row P21).
- The global-route hold repair aims at 25 ps at the macro inputs under the SDC's
  uncertainties, and the stage reports the figure: +25.0 ps at FF on rel8 (review row P22).
- Stage margins: all items pass on rel8, and did on rel7. The ECO swapped no cell for setup
  on either, and no register-file reset path was among the 200 worst at global route (rel6
  had 137 outside the window). No run has isolated which change of release 1.4 moved those
  paths.
- Slew: the global-route repair keeps slew 30% inside the limit, because the estimate read
  the far loads of high-fanout nets 1.34 to 1.37 times low on rel7
  (`runs/release_rel7.rst`).
- The SI pin behind each clock-domain boundary of the chains is the same from the scan
  stage to sign-off.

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

- Hold at FF is +12.1 ps, at the scan link from `cluster/loop/neighbour_address_c5[0]` to
  the SI of `neighbour_address_c5[8]`, in both modes.
- The ECO's own session, with both corners loaded, counts the port budgets from an earlier
  clock arrival than sign-off, so it reads the `res_ready` path to `result_output/used[5]`
  19.5 ps higher (+65.8 against +46.3 ps on rel8) and swaps nothing on it. On rel7 its two
  hold swaps on that path cost 16.6 ps of setup and left the worst hold where it was
  (`runs/release_rel7.rst`).
- The global-route estimate reads the register file's reset trunk and fan-out nets with
  too much capacitance (specification, section Stage margins; `runs/grt_estimate_rel5.rst`),
  which put 35 endpoints of rel5 outside the 60 ps window. A capacitance scaled by route
  density closed the window on rel5's database but is not in the flow, and release 1.4
  passes without it.
- Global route repairs to a setup margin of 50 ps, 20 ps more than before, because the
  estimate does not see the detailed router's vias, which carried about half the extracted
  resistance on the critical nets of rel1 (plan, section "Stage margins"). Doubling and
  tripling the via resistance in the estimate was tried on rel5's database only, together
  with taking the pin stubs off, and made global route optimistic
  (`runs/grt_estimate_rel5.rst`).
- `scan_en` reaches the tail gate of chain 7 through 40 buffers in series, about 1.7 ns,
  which shift takes with 3 ns to spare at SS on rel6 (`runs/worst_paths_rel6.rst`). The string
  was not read further.
- The kit's FF Liberty of the RVT simple cells has arcs on XOR2, XNOR2 and HA that its SS
  view lacks, so the flow's two-corner sessions read some fast-corner hold up to 5.8 ps
  optimistic. The global-route hold margin holds it, and the ECO's checks time one corner
  a session (integration notes, section "Technology set-up").
- Two fixes for hold buffers were read but not tried: the global-route margin at scan
  links, and the test clock leg in shift set for FF (`runs/hold_buffers.rst`). Macro inputs
  still take 598 buffers and scan links 1,142 on grt-r15d (2,434 hold buffers on rel8).
- The placer's timing-driven net weights are set by three input ports that drive nothing
  (-5 ns), so the critical nets get a weight of 1.13 at most. Full weights lost 60 ps of
  placement slack in one trial, so they are left as they are (`runs/global_placement.rst`).
- The size is over the plan's estimate of 50,000 instances at either lane count (76,186 cells
  at four lanes, 62,901 at two), mostly in the neighbour testers and the ground lanes, and
  the repairs bring rel8 to 66,024 placed cells.
- Two mutants survive in `seg_cluster_control` (`cluster_count[0]` inverted and
  `state == FINISH` stuck at 1). `make mutant_proof` proves with `abc pdr`, at two and four
  lanes, that neither ever hands a reader a value other than the original's, since both
  readers sample `cluster_count` two cycles after `FINISH`, so no test can catch them.
  `make mutant_proof_control` shows the same check failing on an observable mutation, and
  `runs/mutant_proof.rst` records both runs, how the mutations are modelled and what the
  proof leaves out. The sign-off command still counts both as survivors.
- The grid has no M8 straps, although the requirements name M8 and M9 for power. The plan,
  section "Power grid", gives the reason.
