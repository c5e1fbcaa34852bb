Release run rel2
================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"`` ran in a clone of commit
3872ea6 that nothing touched until its verdict. The build folder was started empty at
3c220d9 and stopped twice before detailed routing, once after the floorplan to lower the
global-route hold margin (1d3872e) and once in the first routing pass, because the
``design`` check would have failed on the old path of the synthesis settings (3872ea6).
Each restart was a fresh clone of the new commit over the same build folder, and the
stamps, which hash the inputs' content, kept synthesis to global route, whose inputs had
not changed. Every result below therefore belongs to 3872ea6.

The run closes the two misses of rel1, static IR drop and slew, at their causes, and
carries the other implementation findings of rel1 (design review, section "Findings on
the implementation").

Fixes
-----

Static IR drop (P1). The M9 pairs of rel1 stood one per channel and bank, so row
segments that end at a macro were fed from one end. The worst rail ran beside the west
queue half::

    rel1  ir/VDD.voltage.csv   clkbuf_leaf_133_clk_regs  M1  56.970  204.930  0.681523
    rel1  ir  Worstcase IR drop: 1.85e-02 V   Percentage drop: 2.64 %

The pairs are now placed from the row segments, with a pair of each supply within 10 um
of every segment end and at most 20 um apart along it, from the rail's resistance and
the largest rail current of rel1 (plan, section "Power grid")::

    2_3_pdn  15 M9 strap pairs at: 9.23 28.13 41.90 55.67 62.91 71.23 87.91 104.54 121.23
             128.47 136.78 153.09 169.34 185.65 202.66
    2_3_pdn  row segments 8, longest end 9.95 um (rule 10.0), longest span 18.90 um (rule 20.0)

Before the run, the same grid was built on rel1's routed database (its wires and cells
unchanged) and the sign-off command's ``ir`` check alone read 0.77% on VDD and 0.57% on
VSS with rel1's power.

Slew (P2). Case analysis hid the nets behind ``test_mode`` and ``scan_en`` from every
repair, and repair stopped at the limit on global-route parasitics. Every electrical
repair now lifts the SDC's case analysis and works 15% inside the slew and capacitance
limits::

    3_3_place       [INFO RSZ-0038] Inserted 671 buffers in 8 nets.      (scan_en and test_mode trees)
    4_1_cts         [INFO RSZ-0038] Inserted 141 buffers in 74 nets.
    4_2_shift_hold  [INFO RSZ-0038] Inserted 21 buffers in 8 nets.
    5_1_grt         [INFO RSZ-0038] Inserted 33 buffers in 17 nets.

ECO in every mode (P3). After its flavour swaps the ECO times both modes at SS and FF,
one corner a session with the sign-off SDCs and its own extraction, and is refused if any
of them breaks. On rel1's final database those four sessions read the sign-off figures
within 0.1 ps (func SS setup 12.9 and hold 31.7, func FF hold 10.2, shift SS setup
2,550.2 and hold 29.5, shift FF hold 9.8 ps, against 12.949, 31.652, 10.214, 2,550.168,
29.524 and 9.835 ps).

Stage margins (P4). The global-route margins now come from rel1's losses to sign-off,
and global route repairs setup to 50 ps (plan, section "Stage margins").

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 5 min 43 s
   * - power grid
     - 15 M9 pairs, longest end 9.95 um, longest span 18.9 um
   * - placement
     - +20.1 ps setup at SS with ideal clocks; 25.0% SLVT of 69,353 instances; control
       net trees 671 buffers
   * - clock tree, shift stage
     - test clock leg 11.7 ps from the core mean; 4,644 hold buffers at the tree, 274
       in the shift stage, shift hold +9.8 ps at FF
   * - global route
     - no overflow; +50.0 ps setup at SS (544 endpoints repaired), hold +14.9 ps at FF
       and +32.9 ps at SS; 1,397 hold buffers
   * - detailed route
     - 0 violations after five passes (11,078, 1,112, 619, 4, 0), 328,562 um of wire,
       613,522 vias, 98 min 36 s on eight threads
   * - ECO
     - 11 flavour swaps in one round, no routed repair; accepted in all four views
       (table below)

Sign-off
--------

Verdict of ``signoff run --record``: ``SIGNOFF PASS``, 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record were not applicable (no freeze list, no
antenna rules in the kit, no rebuilt views listed, no hardened blocks, no planted
faults, and a ``--record`` run writes ``runs/signoff.csv`` without comparing). The
release bars, ``signoff run --release``, ran after it on the same build in a folder of
their own and gave ``SIGNOFF PASS`` as well: 29 checks passed, ``record`` among them
(18 of 18 figures within 2% of ``runs/signoff.csv``), and frozen, antenna, rebuilt,
levels and faults were not applicable.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - rel1
     - rel2
   * - setup slack, func
     - +12.9 ps SS, +210.2 TT, +294.7 FF
     - +22.0 ps SS, +225.4 TT, +304.8 FF
   * - setup slack, shift
     - +2,550 ps SS
     - +2,812 ps SS
   * - hold slack, func
     - +31.7 ps SS, +19.6 TT, +10.2 FF
     - +32.0 ps SS, +19.9 TT, +12.0 FF
   * - hold slack, shift
     - +29.5 ps SS, +16.8 TT, +9.8 FF
     - +28.9 ps SS, +16.2 TT, +9.1 FF
   * - ir
     - 2.64%, FAIL
     - 0.77% on VDD, 0.55% on VSS, pass
   * - electrical
     - 98 pins over 320 ps at SS, FAIL
     - pass; worst slew 301.5 ps at SS, 274.9 ps at TT, 277.1 ps at FF
   * - clocks
     - mean 283.4 ps, skew 65.4 ps, port skew 34.6 ps, slew 37.0 ps
     - mean 285.5 ps, skew 68.1 ps, port skew 39.0 ps, slew 37.3 ps; pass
   * - drc, lvs, routing
     - pass
     - pass; 0 router violations, 328,562 um, 613,522 vias
   * - power
     - 50.2 mW, 36.4 mW of it in the macros
     - 50.2 mW, 36.4 mW of it in the macros
   * - area
     - 9,051.5 um2 of cells, 69,702 placed cells, 55.1%
     - 9,162.0 um2 of cells, 70,161 placed cells, 55.3%; die 206.4 x 247.6 um
       (51,099.6 um2, inside the 50,600 to 51,600 um2 goal)
   * - bench, coverage, mutants
     - 18,070 cycles; 98.2% lines, 97.0% branches; 96.7% and 95.0%
     - unchanged

Static IR drop, each rail's worst point (the check's voltage tables):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - rel1
     - rel2
   * - VDD
     - 18.48 mV at (56.97, 204.93), cell rows ending at the west queue half
     - 5.38 mV at (196.95, 207.84), the cluster table's pin; 4.74 mV at the worst cell
       (2.75, 137.43), the west end of a row at the core edge
   * - VSS
     - 18.48 mV at (57.08, 205.20), the same rows
     - 3.82 mV at (196.95, 207.46), the cluster table's pin; 3.76 mV at the worst cell
       (139.16, 176.58)

ECO and sign-off
----------------

The ECO's four timing sessions (one mode and one corner each, with the flow's own
extraction) against the sign-off command, after the 11 swaps:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - View
     - ECO before swaps (setup / hold)
     - ECO after swaps
     - Sign-off
     - Difference
   * - func SS
     - 22.0 / 32.0 ps
     - 22.0 / 32.0 ps
     - 22.035 / 31.989 ps
     - 0.0 / 0.0 ps
   * - func FF
     - 304.8 / 6.0 ps
     - 304.8 / 12.0 ps
     - 304.834 / 12.047 ps
     - 0.0 / 0.0 ps
   * - shift SS
     - 2,811.5 / 28.9 ps
     - 2,811.5 / 28.9 ps
     - 2,811.500 / 28.895 ps
     - 0.0 / 0.0 ps
   * - shift FF
     - 3,719.6 / 6.0 ps
     - 3,719.6 / 9.1 ps
     - 3,719.574 / 9.132 ps
     - 0.0 / 0.0 ps

The swaps raised func hold at FF from 6.0 to 12.0 ps and shift hold at FF from 6.0 to
9.1 ps and took no setup, so the ECO was accepted in every view.

Worst setup path (func, SS), shortened::

    0.3079 ^ cluster/queue_bank[0].ram/ram/clk (fakeram7_256x32)
    0.5477 v cluster/queue_bank[0].ram/ram/rd_out[17] (fakeram7_256x32)
    0.7562 v cluster/loop/_07177_/Y (INVx1_ASAP7_75t_R)          fanout 4
    0.8001 v wire4373/Y (BUFx6f_ASAP7_75t_L)
    0.8434 v load_slew4372/Y (BUFx3_ASAP7_75t_L)
    0.9902 v cluster/loop/_09301_/Y (OA21x2_ASAP7_75t_SL)        fanout 14
    1.0947 v cluster/loop/place1493/Y (BUFx2_ASAP7_75t_SL)       fanout 29, 104.5 ps
    1.1981 v cluster/loop/place1492/Y (BUFx5_ASAP7_75t_L)        fanout 36
    1.4307 ^ cluster/loop/multiplier_a[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.4527     data required time (capture 1.5197, uncertainty 40.0, CRPR +13.3, setup 40.3)
    0.0220     slack (MET)

The same queue read path is still the worst (P6). The ``INVx1`` after the read data now
drives four loads through a slew buffer instead of a ``BUFx2`` with 29 loads (405 ps on
rel1). A ``BUFx2`` with 29 loads remains further on, at 104.5 ps and a 146 ps slew. Neither
repair touched it: its slew lies inside the repair's 272 ps target, and the path had over
50 ps of setup at global route, so setup repair did not reach it.

Worst hold path (shift, FF), shortened::

    0.1575 ^ registers/reset_age[22]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.1873 v registers/reset_age[22]$_SDFF_PP0_/QN
    0.2027 v hold9230/Y (BUFx2_ASAP7_75t_R)
    0.2028 v apb_bridge/acknowledge_sync/first_stage$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.1877     capture clock through the test clock mux (AO22x2) and the APB tree
    0.0091     slack (MET)

The full reports are in the build (``build/signoff/tenerife_seg/timing``), not in the
repository.

Own checks
----------

``make signoff`` ran each own check on the final database and netlist of rel2:

- ``check_floorplan``: pass (utilization 53.45% at the start, aspect 1.200, chains of 889
  or 890 flops).
- ``scan_flush``: pass, 8 chains, 422 s.
- ``four_state``: pass, 38 s.
- ``check_cells``: pass; 24.75% SLVT of 70,161 cells without physical-only cells, every
  instance from the lists, only clock-tree cells on the 1,132 clock nets.
- ``clock_report``: written for both modes at both corners. In func at SS the 7,024
  registers on ``clk`` see 253.0 to 321.1 ps (mean 285.3, skew 68.1), the eight macros
  282.6 to 319.4 ps, and the 93 registers on ``pclk`` 92.6 to 94.4 ps.
- ``layer_rc``: FAIL on one of 12 items. M7 capacitance reads 0.881 over 27 nets against
  0.9 to 1.1, with the values fitted on route-l2b; the other layers read 0.967 to 1.002.
  The fit on rel2 (``scripts/layer_rc.py calibrate`` on this run's extraction, not
  adopted) gives 0.1418 fF/um for M7 in place of 0.1243, and moves no other layer by more
  than 5%. Adopting it reruns every stage from the floorplan, so it waits for the next
  run. M7 carries 1,775 um of the 328,562 um of signal wire.
- ``stage_margins``: pass. No endpoint that placement (60 ps setup, 35 ps hold), the clock
  tree (65 and 25 ps) or global route (50 and 15 ps) passed with its written margin fails
  at sign-off, and the 200 worst setup endpoints at global route (50.0 to 88.4 ps) lie
  within 46.7 ps of their sign-off slack. The distributions are in the run record
  Correlation and margins, run rel2.
- ``macro_ir``: pass. The drop across the stacks from the M9 straps to the macros' M4 pins,
  from the ``ir`` check's current files, is at most 3.42 mV (0.49%) at the queue halves and
  the cluster table (110 stacks each) and 1.40 mV at the pixel banks (434 stacks each).
  The drop inside a macro, along its own M4 bars, is not in it.

``make signoff`` therefore ended with an error, for ``layer_rc`` alone.

Hand-off views
--------------

``make views`` built every view of the list in the integration notes from the final
database: GDS, LEF, both netlists, SPEF at SS and FF, Liberty at SS and FF (each in a
session of its own, with the SDC's driving cells skipped), and the SDC of each mode.

Runs before this one
--------------------

The first start at 3872ea6 passed ``--record`` and ``--release`` to one sign-off run,
which the command refuses ("CI and releases compare figures with the record; write it in a
run of your own"), so the sign-off command judged nothing and the own checks ran without
its parasitics. ``make signoff`` was then run again in the same clone with ``--record``
alone, every stage up to date, and ``signoff run --release`` after it in its own folder.
The Makefile now has a ``release`` target that does the same.
