Release run rel8 (release 1.4)
==============================

``make release THREADS=8`` ran in a fresh clone of commit 3d9055f with an empty build
folder, and nothing touched the clone until its verdict. Against release 1.3 (rel6,
0321ebb) it carries:

- The frame-done toggle flips on the edge that accepts a frame's last result beat, and the
  ``pclk`` side blocks frame-done events only from the third cycle in which it sees the
  core reset, so a frame that ended before ``rst_n`` keeps its ``FRAME_DONE`` (review row
  P21). The testbench's ``reset_core`` run asserts ``rst_n`` in each half ``clk`` cycle of
  the first 12 ns after the last result beat.
- The global-route hold repair aims at 25 ps at the macro inputs under the SDC's
  uncertainties (review row P22).
- The global-route repair keeps slew 30% inside the limit, after rel7 failed on slew
  (``release_rel7.rst``).
- The clock-tree restitch keeps the scan stage's flop behind each clock-domain boundary
  (commit d986286).

Up to the ECO rel8 is rel7 with the slew margin changed. The global-route repair found 109
slew misses and mended them with 127 buffers on 66 nets and 43 resized cells.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 3 min 15 s, 62,901 cells
   * - placement
     - +5.6 ps setup at SS with ideal clocks; 23.3% SLVT of 69,019 instances
   * - clock tree, shift stage
     - 1,782 hold buffers at the tree and 316 in the shift stage; one link between clock
       domains, at the SI of ``apb_bridge/apb_prdata[30]`` at both stages
   * - global route
     - no overflow; +7.1 ps before repair, +52.4 ps after, hold +15.0 ps at FF; 336 hold
       buffers; M7 14,881 um and 285 nets over 20 um in the guides
   * - detailed route
     - 0 violations after seven passes (10,903, 1,117, 652, 15, 1, 1, 0), 59 min 21 s on
       eight threads
   * - ECO
     - no swap and no routed repair: the ECO's own session read +56.2 ps of setup and
       found no slew or load miss; accepted in all four views (func SS setup +46.3 ps,
       func FF hold +12.1 ps, shift FF hold +12.1 ps)

The macro inputs after the global-route repair (``reports/grt_macro_hold.rpt``)::

    # hold slack at 418 macro input pins after global-route repair, SDC uncertainties, target 25 ps
    corner worst (ps)    under  worst pin
    slow        101.5        0  cluster/cluster_table/ram/addr_in[2]
    fast         25.0        0  cluster/cluster_table/ram/wd_in[40]

Sign-off
--------

``signoff run --record`` gave ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record were not applicable.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - rel6 (release 1.3)
     - rel8 (release 1.4)
   * - setup slack, func
     - +53.9 ps SS, +199.3 TT, +276.5 FF
     - +46.3 ps SS, +185.0 TT, +255.3 FF
   * - setup slack, shift
     - +3,002 ps SS
     - +2,951 ps SS
   * - hold slack, func
     - +26.7 ps SS, +19.7 TT, +12.0 FF
     - +34.0 ps SS, +20.4 TT, +12.1 FF
   * - hold slack, shift
     - +26.7 ps SS, +19.7 TT, +12.1 FF
     - +34.3 ps SS, +20.7 TT, +12.1 FF
   * - ir
     - 0.77% on VDD, 0.65% on VSS
     - 0.77% on VDD (5.38 mV), 0.68% on VSS (4.75 mV)
   * - electrical
     - worst slew 303.7 ps at SS
     - worst slew 312.8 ps at SS (``cluster/_381_/C``) against 320 ps
   * - clocks
     - mean 282.0 ps, skew 61.5 ps, port skew 35.0 ps, slew 21.6 ps
     - mean 286.5 ps, skew 66.1 ps, port skew 35.1 ps, slew 21.7 ps
   * - drc, lvs, routing
     - pass; 324,016 um, 607,373 vias, 9,424.2 um on M7
     - pass; 323,091 um, 612,353 vias, 14,123.8 um on M7
   * - power
     - 50.1 mW (36.4 mW in the macros)
     - 50.0 mW (36.4 mW in the macros)
   * - area
     - 8,841.0 um2 of cells, 65,771 placed cells
     - 8,866.0 um2 of cells, 66,024 placed cells

The worst setup path is still the ``res_ready`` input, with its 680 ps budget, to
``result_output/used[5]``, at +46.3 ps. rel6's ECO had lifted the block from +27.1 to
+53.9 ps with 155 swaps. On rel8 the repair at global route left +52.4 ps. The ECO's own
session, with both corners loaded, read this path at +65.8 ps, because it counts the
680 ps budget from a clock arrival of 287.5 ps where sign-off counts from 307.0 ps. Its
worst path read +56.2 ps, over the 50 ps target, so it swapped nothing. The worst hold path at FF is the scan link from
``cluster/loop/neighbour_address_c5[0]`` to the SI of ``neighbour_address_c5[8]``, at
+12.1 ps in both modes.

After the own checks, ``signoff run --release`` gave ``SIGNOFF PASS`` with 29 checks, the
record among them (18 of 18 items), and ``make release`` ended without an error.

Own checks
----------

- ``check_floorplan``: pass.
- ``scan_flush``: pass, 8 chains in the clock-tree stage's order, 357 s.
- ``four_state``: pass, 24 s.
- ``check_cells``: pass; 24.46% SLVT of 66,024 cells without physical-only cells; 2,434
  cells inserted by hold repair (1,782 at the tree, 316 in the shift stage, 336 at global
  route), none outside the hold list, all in the layout as inserted, and none without a
  load.
- ``clock_report``: written for both modes at both corners.
- ``layer_rc``: pass, 12 of 12. M2 to M7 read 0.982 to 1.064; M7 0.989 (C) and 0.990 (R)
  over 145 nets.
- ``stage_margins``: pass on every item. No endpoint that a stage passed with its written
  margin fails at sign-off. The 200 worst setup endpoints at global route (52.4 to
  83.8 ps) land within 32.4 ps of their sign-off slack, the largest at
  ``cluster/control/drop_total[5]``::

      200 worst setup endpoints at global route: slack 52.4 to 83.8 ps, largest difference to sign-off 32.4 ps cluster/control/drop_total[5]$_SDFF_PP0_/D
      PASS grt worst 200: 0 outside 60 ps of their sign-off slack

- ``macro_ir``: pass, at most 3.42 mV (0.49%) across the stacks.
- ``check_abstract``: pass on every item.

Outcome
-------

Release 1.4 is signed off: SIGNOFF PASS with ``--record`` and with ``--release`` from one
clean clone of 3d9055f, and every own check passes. Requirements 1 to 3 are met on this
run: the technology set-up is made at build time, ``layer_rc`` passes 12 of 12, and
``stage_margins`` passes on every item. Against release 1.3 it keeps ``FRAME_DONE`` of a
frame that ended before ``rst_n``, repairs the macro inputs to 25 ps of hold at global
route, and keeps slew 7.2 ps inside the limit at its worst pin. Setup is 7.6 ps lower
(+46.3 against +53.9 ps), because rel6's margin came from the ECO's setup swaps, which the
ECO's own session does not call for on rel8. Hold at FF is 0.1 ps higher.

The correlation record of this run, ``runs/correlation_rel8.rst``, holds the layer RC and
stage-margin tables, made by ``make correlation_record RUN=rel8`` in the run's clone after
its verdict.
