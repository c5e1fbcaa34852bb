Release run rel4
================

``make release THREADS=8`` ran in a fresh clone of commit 5d019bc with an empty build
folder, and nothing touched the clone until its verdict. The commit differs from release
1.1 (rel3, 46af2d3) in one stage input, ``flow/tech/layer_rc.csv``, so every stage ran
again from the technology set-up. It is the third attempt at the M7 capacitance item of
``layer_rc``. It gave SIGNOFF PASS, but the item missed by more than before, setup slack
fell to +1.9 ps and ``stage_margins`` failed on that path, so release 1.1 stays the release
and the flow keeps rel3's values (see Outcome).

Cause and fix
-------------

The two earlier fits each read 1.0 on the block that they were made on and missed on the
next one (integration notes, section "Layer RC")::

    fit of route-l2b   rel2  FAIL M7 C: median estimate/extracted 0.881 over 27 nets
    fit of route-rel2  rel3  FAIL M7 C: median estimate/extracted 0.864 over 6 nets

``scripts/layer_rc.py calibrate`` now takes further routed blocks (``make layer_rc_fit
LAYER_RC_FIT_ALSO=...``). It solves each layer by least squares over the nets of all of
them, then scales each layer until the highest and the lowest of the blocks' medians lie
equally far from 1, so that no one block decides the value. Fitted over the routed blocks
of route-rel1, route-rel2 and route-rel3 (10,223 signal nets), it raised M7's capacitance
from 0.1418 to 0.1578 fF/um and read M7 at 1.047, 1.070 and 0.930 on those three blocks.
M2 moved by +3.6%, M3 by -1.5%, M5 by -1.4%, and the other layers and every resistance by
less than 1%.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 5 min 15 s, 63,057 cells
   * - global placement
     - 9 min 4 s
   * - placement
     - +15.8 ps setup at SS with ideal clocks; 25.0% SLVT of 69,364 instances
   * - clock tree, shift stage
     - 4,115 hold buffers at the tree, 661 in the shift stage, shift hold +9.9 ps at FF
   * - global route
     - no overflow; -15.8 ps before repair, +52.9 ps after (421 endpoints), hold +15.0 ps
       at FF and +37.1 ps at SS; 1,346 hold buffers; 437,326 um of global-route wire
   * - detailed route
     - 0 violations after five passes (10,946, 1,180, 584, 4, 0), 329,392 um of wire
       (1,279 um on M7), 617,132 vias, 102 min 16 s on eight threads
   * - ECO
     - 42 flavour swaps in one round, no routed repair; accepted in all four views

Sign-off
--------

``signoff run --record`` gave ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record were not applicable. ``make release`` then stopped
when ``layer_rc`` failed, as it did on rel3, and the release bars were not run: this
build is not the release (below).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - rel3 (release 1.1)
     - rel4
   * - setup slack, func
     - +46.0 ps SS, +210.8 TT, +281.7 FF
     - +1.9 ps SS, +217.2 TT, +292.4 FF
   * - setup slack, shift
     - +2,886 ps SS
     - +2,992 ps SS
   * - hold slack, func
     - +21.2 ps SS, +12.3 TT, +6.0 FF
     - +31.8 ps SS, +19.3 TT, +10.8 FF
   * - hold slack, shift
     - +20.6 ps SS, +9.8 TT, +4.7 FF
     - +30.4 ps SS, +19.4 TT, +11.5 FF
   * - ir
     - 0.77% on VDD, 0.58% on VSS
     - 0.83% on VDD (5.82 mV at ``input3531``), 0.55% on VSS (3.82 mV at the cluster
       table)
   * - electrical
     - worst slew 306.1 ps at SS
     - worst slew 293.0 ps at SS, 259.2 ps at FF; worst load 18.3 fF against 23.0
   * - clocks
     - mean 285.0 ps, skew 58.8 ps, port skew 32.7 ps, slew 31.3 ps
     - mean 288.7 ps, skew 57.5 ps, port skew 37.9 ps, slew 29.1 ps
   * - drc, lvs, routing
     - pass; 332,004 um, 616,201 vias
     - pass; 329,392 um, 617,132 vias
   * - power
     - 50.3 mW
     - 50.3 mW
   * - area
     - 9,178.1 um2 of cells, 70,448 placed cells
     - 9,220.2 um2 of cells, 70,830 placed cells; die unchanged

Worst setup path (func, SS), shortened::

    0.3124 ^ cluster/queue_bank[0].ram/ram/clk (fakeram7_256x32)
    0.5522 v cluster/queue_bank[0].ram/ram/rd_out[17]
    0.7398 ^ cluster/loop/_07176_/Y (AO21x1_ASAP7_75t_R)     fanout 5, 18.2 fF, 288 ps slew
    0.8425 v cluster/loop/_07177_/Y (INVx2_ASAP7_75t_SL)     fanout 8, 23.9 fF
    1.0577 v cluster/loop/place1619/Y (BUFx6f_ASAP7_75t_L)   fanout 68
    1.1803 v cluster/loop/place1617/Y (BUFx3_ASAP7_75t_L)    fanout 28
    1.4343 ^ cluster/loop/_10604_/Y (NAND2x1_ASAP7_75t_L)    13.9 fF, 183 ps slew
    1.4487 ^ cluster/loop/multiplier_a[11]$_DFF_P_/D
    1.4506     data required time (capture 1.5216, uncertainty 40.0, CRPR +13.4, setup 44.4)
    0.0019     slack (MET)

The path is the queue read into the cluster loop's multiplier operands, and global route
read it with about 50 ps more slack. Its long nets read 7 to 18% more capacitance on
OpenRCX than before routing (``_02807_`` 0.819 and ``_00003_`` 0.862, which run on M5
and M4, and the two buffered fan-out nets 0.89 to 0.93), so the loss comes from coupling
on M4 and M5, not from the M7 value. Repair left the small AO21 and NAND2 on those nets.

Layer RC
--------

``layer_rc`` failed on the item that it was meant to close, in the other direction::

    rel4  FAIL M7 C: median estimate/extracted 1.299 over 15 nets

M2 to M6 read 0.992 to 1.010. Of the 15 M7 nets, 8 have at most 12% of their extracted
capacitance in coupling to other nets and read 1.30 to 1.61; the median coupling share of
the M7 nets is 0.12 on rel4, against 0.38 to 0.48 on rel1 to rel3. ``make layer_rc_fit`` shows the same
dependence on every layer and block (correlation -0.75 to -0.98): on M2 to M6 hundreds of
nets keep the median steady, and on M7 it follows how many of its few nets run alone.
Read with the same values (``layer_rc.py check`` on one block's extraction with the other's
set-up), rel3 and rel4 differ by a factor of about 1.4: 0.930 and 1.299 with rel4's
values, 0.864 and 1.190 with rel3's. The band of 0.9 to 1.1 allows a factor of 1.22, so
no single M7 capacitance puts both blocks inside it.

Outcome
-------

This is the third different attempt on the item, after the fit of route-l2b and the refit
on route-rel2, and all three missed. The item stays in ``signoff/pending`` with its cause.
rel3 keeps the better figures for a release: setup +46.0 ps against +1.9 ps, an M7
median of 0.864 against 1.299, and ``stage_margins``, which passes on rel3 and fails on
rel4. Its FF hold is smaller (+4.7 ps against +10.8 ps) but
positive in every view. The flow therefore keeps rel3's layer RC, restored in
``flow/tech/layer_rc.csv`` byte for byte, so that the main branch builds release 1.1 again,
and the fit over several blocks stays in ``scripts/layer_rc.py`` for later blocks.

Own checks
----------

- ``check_floorplan``: pass (utilization 53.45%, chains of 889 and 890 flops).
- ``scan_flush``: pass, 8 chains, 458 s.
- ``four_state``: pass, 24 s.
- ``check_cells``: pass; 24.59% SLVT of 70,830 cells without physical-only cells.
- ``clock_report``: written for both modes at both corners.
- ``layer_rc``: FAIL on M7 capacitance, 1.299 over 15 nets (above). The other 11 items
  pass.
- ``stage_margins``: FAIL on one item. No endpoint that a stage passed with its written
  margin fails at sign-off, but of the 200 worst setup endpoints at global route (52.9 to
  84.8 ps), one lies 62.4 ps from its sign-off slack, against 60: the path above,
  ``cluster/loop/multiplier_a[11]``. The largest setup loss from global route over all
  endpoints is 75.4 ps (69.6 ps on rel3).
- ``macro_ir``: pass, at most 3.42 mV (0.49%) across the stacks.

The correlation record of this run, ``runs/correlation_rel4.rst``, holds the layer RC and
stage-margin tables, made by ``make correlation_record RUN=rel4`` in the run's clone after
its verdict.
