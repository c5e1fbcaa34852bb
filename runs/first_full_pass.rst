First full pass
===============

This pass took the two-lane netlist of ``ci-l2`` through the stages of ``flow/scripts`` on
eight threads: floorplan, taps, power grid, global placement, scan stitching, placement,
clock tree, the new shift stage, global route and detailed route. Detailed routing did not
converge, so fill, the timing ECO, the final database, GDS, the hand-off views and the
sign-off run have not run yet. They are written and wait for a routed database.

Clock tree and shift
--------------------

The first tree of ``cts-l2`` was timed in ``shift`` for the first time at the start of this
pass. Hold at FF was -210 ps on the APB inputs and -260 ps on the reset synchronizers, with
-38.7 ns of hold TNS. The clock path showed why::

    154.2  ^ clkbuf_leaf_27_clk/Y (BUFx12_ASAP7_75t_L)
    156.2  ^ apb_clock_mux/delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...     (14 delay buffers)
    352.3  ^ apb_clock_mux/mux/Y (AO22x2_ASAP7_75t_L)
    395.2  ^ apb_bridge/request_word[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder took the mux's ``clk`` input for a sink and balanced it with 14 delay
buffers, so in ``shift`` the APB registers were clocked 235 ps after the core registers'
mean of 160 ps. The clock-tree stage now takes that input off before the tree and feeds it
afterwards from the ungated tree net that brings the APB registers nearest the core mean
(``clknet_2_1_0_clk_regs``, 14.9 ps off at SS).

The same report showed ``scan_en`` driving 7,257 pins from its port without a buffer
(47 ns of transition delay in ``shift``), because ``func`` holds it constant and no repair
touches a constant net. The new shift stage (``flow/scripts/shift_hold.tcl``) buffers the
port, builds its tree with ``repair_design`` under the shift SDC and repairs shift hold.
Placement now also buffers every other switching port (120 inputs and 102 outputs), and
the ``clk`` and ``rst_n`` pins, which ``place_pin`` had centred on the die edge, now lie
inside it.

Global route
------------

With the platform's flat adjustment of 0.25 on M2 to M7, global routing had no overflow,
but it left 80% of the wire on M2 and M3 (demand 19.5% and 26.7% of their capacity, M4 to
M7 under 9%). The detailed router then took 30 minutes for its first pass and ended it with
22,246 violations, mostly on M2 and M3::

    Viol/Layer     M2     M3     M4
    Short        1101   5573     50
    Recheck      4545   2460    401
    eolKeepOut   4422    495    156

Its second pass was at 40% after another 17 minutes, so the run was stopped. Keeping back
0.6 of M2 and 0.45 of M3 overflowed where the clock nets' double spacing crosses the
register file, and the router was still disabling their rule net by net after 90 extra
iterations. The run kept 0.45 on M2, 0.35 on M3 and 0.25 above, which converged after
three extra iterations with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Instances
   * - Placement (ideal clocks)
     - +7.9 ps
     - -12.2 ps (not repaired)
     - 68,298
   * - Clock tree
     - +42.6 ps
     - +3.3 ps
     - 73,719
   * - Shift stage, ``shift``
     - +2,794.8 ps
     - +7.0 ps
     - 74,101
   * - Global route (``grt-l2``)
     - +33.3 ps
     - +10.0 ps
     - 74,367
   * - Global route, two-cut stacks, SDC read after the estimate (``grt-l2b``)
     - +32.1 ps
     - +9.9 ps
     - 74,389

The figures are from estimated parasitics (placement or global routes); none is extracted.

Detailed route
--------------

With the new adjustments the first pass ended with 20,141 violations against 22,246, and the
next two passes brought them only to 6,380 and 5,917, at 27 minutes a pass. After the third
pass nearly every violation left was a short on M3::

    Viol/Layer     M2     V3     M3
    Short          40      0   4694
    Metal Spacing  34      0    289
    eolKeepOut    372      0     44

The run was stopped there. The power grid explains a wall on M3 that the global router
does not see. The rails are joined to the M9 straps by stacked vias, 2,241 for each supply,
and pdngen filled each crossing with a via array as wide as the strap (``VIA23_1_14``,
``VIA34_1_14``, 14 cuts across 1.6 um). Their M3 to M7 pads on every second row leave the
cells under each of the 18 straps almost no vertical M3 to reach their pins. The stacks are
now two cuts wide (``add_pdn_connect -max_columns 2``). The block's power is not measured
yet; at an assumed 50 mW a stack carries about 32 uA, and two cuts per level (about 40 ohm a
stack with the technology set-up's via values) add about 1.3 mV, against 14 mV for the
specification's 2% drop. The power grid stage passed ``check_power_grid`` with the
narrower stacks, and the stages up to global route were run again on it (``grt-l2b``). A
detailed route on it (``route-l2b``) converged: 492 violations after the third pass, 9
after the fourth and 0 after the fifth, with 329,110 um of wire, in 91 min 40 s on eight
threads. Fill, the ECO stage, GDS and sign-off have not run on it yet.

OpenRCX extraction of this routed database (``layer_rc``, 3,578 signal nets over 20 um)
showed the platform's per-layer values too high: median C ratio up to 1.363 (M6) and R
1.10 to 1.16 on M2 to M4, 8 of 12 items failing. A fit on the same extraction brings every
median to 1.000, and fitted on half the nets it held the other half within 0.94 to 1.07. The
fitted values are not yet in ``flow/tech/layer_rc.csv``, because they change every stage
from placement on. The check failed as intended with M4 capacitance doubled (M4 C 1.629)
and on the unrouted global-route database (FLW-0021).

Port budgets at global route
----------------------------

The global-route stage read the SDC before any wire was estimated, so its port budgets
counted from a mean clock arrival of 191 ps at SS instead of 339 ps. On one result path
(``res_ready`` to ``result_output/used[5]``) that read 39.6 ps of slack against 16.3 ps
with the wire in. The stage now reads the SDC again after ``estimate_parasitics
-global_routing``, and the shift stage after its placement estimate, as the clock-tree stage
already did. The global-route figures above predate this change, and the stages from the
shift stage on were run again with it.

Own checks
----------

Each new script was run once on a broken input and failed:

- ``check_cells`` on a copy of the global-route database with a clock buffer swapped to
  SLVT, 15,354 cells swapped to SLVT, a don't-use inverter on a clock net and a NAND input
  moved onto ``clk``: ``FAIL slvt_share: 48.87%``, ``FAIL cell_lists``, ``FAIL clock_cells:
  ... 2 cells outside the clock-tree list, 1 data pin on a clock``, exit 1. On the real
  database (run ``grt-l2``) every item passes, with 26.1% SLVT without taps.
- ``clock_report`` on the same copy with ``pclk`` cut from its port: ``No figure: clock pclk
  reaches no register``, exit 1.
- ``stage_slacks.tcl`` at the global-route stage on a database without global routes:
  ``[ERROR FLW-0021] no global routes``. ``stage_margins.py`` on a sign-off table with one
  tester endpoint edited to -5 ps: ``FAIL grt setup_slow: 1 of 14746 endpoints passing with
  the margin fail at sign-off``, and on a table cut short: ``FAIL inputs: ... no closing
  count line``.
- ``scan_flush`` failed on the final netlist of ``route-l2b`` with every chain ``trace
  failed (unexpected AND2x2 ... scan_out_gate_N)``: the chain-tail gate now takes its
  enable from the buffered ``scan_en`` tree, not the port net. The trace now follows that
  input through buffers to the port. It then passed on that netlist, and failed on a copy
  whose chain 0 gate had its enable input moved to a logic net (``FAIL``, 242 mismatches
  on chain 0, exit 1).
- ``views.tcl`` with a copy of ``func.sdc`` that names ``rng_vaild``: ``1 SDC objects match
  nothing``, exit 1, and a Liberty run without its SPEF: ``cannot read file``.

With global route standing in for sign-off, the stage-margin dump of ``place-l2b``,
``cts-l2b`` and ``grt-l2`` showed 1,320 endpoints that passed placement with 60 ps and 1,004
that passed the clock tree with 40 ps losing more than that margin by global route, the
worst by 266 ps on the testers' clock-gate enables, whose gate clock is ideal before the
tree. Whether any of them fails at sign-off needs the routed block.

Fill, ECO and the first sign-off (route-l2b)
--------------------------------------------

Fill stopped at once with DPL-0050 (no filler for RVT rows): the rows carry each cell's
threshold implant, so a gap needs a filler of its neighbours' flavour. The fill list now
holds all three flavours (``flow/scripts/fill_cells.tcl``); 681,087 fillers went in.
Extraction then stopped with ORD-0013, since the via resistances of the technology
set-up are given in Liberty units; it now loads the libraries first.

The ECO stage read the extraction at both corners: +57.5 ps setup at SS and +0.1 ps hold
at FF, under its 5 ps trigger, so ``repair_timing -hold`` added 8 buffers at one pixel
bank's address pins. Its ``detailed_route`` then walked the whole die again: the first pass
took about 25 minutes, and the second was at 40% after 14 minutes with 725 violations,
so the run was stopped. Net selection was also widened: the stage now routes again every
net whose pins changed, not only those of new, resized or moved cells, since a removed
buffer changes no remaining cell.

Since any routed repair costs a detailed route of the whole die, the ECO stage now first
swaps cells on short paths to a slower flavour, which keeps footprint and pins and needs
no routing. On the filled ``route-l2b`` database, aiming at 12 ps, 824 swaps in four rounds
took the worst hold from +0.1 to +4.0 ps at FF, with setup unchanged at +57.5 ps; the paths
left under 12 ps have no cell left to swap. Sign-off's hold at the macro pins of this
database equalled the stage's own (+0.1 ps), so the routed repair now runs only for a miss
(setup or hold under 0 after the swaps) and then aims at 5 ps. A port path read 6 ps less
hold in sign-off than in the stage, which times both corners in one session; that is why
the swaps aim higher.

The sign-off command was then run on the filled ``route-l2b`` database without the ECO
(final database and GDS written by the final stage's script and the GDS rule of the
Makefile), in three parts with their own output folders:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result on route-l2b, filled, no ECO
   * - slack
     - setup +57.5 ps at SS; hold -1.2 ps in ``func`` and -1.9 ps in ``shift`` at FF, one
       endpoint: ``scan_in[0]`` to ``pixel_bank[0].port/label_address[6]`` SI
   * - electrical
     - 576 pins over the 320 ps slew limit at SS, worst 2.8 ns; ``scan_out[7:0]`` without a
       port buffer
   * - routing, lvs
     - VDD shorted to VSS on M8
   * - structure
     - ``apb_paddr[1:0]`` unread
   * - drc (105 of 525 windows)
     - five rules that stock blocks do not break: V8.W.1 (316) and V8.S.1-2 (228), V8 cuts
       of the rail stacks merged with the M8 straps' own arrays; M8.L.1 (10) and M8.S.1 (8)
       where stack pads meet an M8 strap's edge; M7.W.2 (119), the macro stacks' M7 pads
       1.5 um across M7. 24,039 markers in 23 rules that stock blocks break too are not
       judged
   * - clocks, constrained, exceptions, sdc, corners, parasitics, size, equiv, crossings,
       rtl, placement, macros, grid, antenna, power, ir, design, lock
     - pass

The causes, and what changed (commit ``4e32984``):

- Slew: synthesis left one tie cell for each constant, and in each ground lane one
  ``TIELOx1`` drove 266 multiplier inputs (2.8 ns at SS, which the timer carried on through
  the multipliers). Placement now gives every load a tie cell of its own
  (``repair_tie_fanout``). ``test_mode`` (495 ps, six loads) and ``scan_out[7:0]`` are
  constant in ``func``, so ``buffer_ports`` had passed them by; the shift stage now buffers
  them as it does ``scan_en``.
- Short: the M8 straps lay across the rails, and every rail of the other supply under a
  strap had its stack to M9 pass through it (708 stack vias inside an M8 strap of the other
  net). Cutting those stacks would leave the rails under each strap unconnected, so the
  grid has no M8 straps now; every rail still meets an M9 strap at least every 40 um.
  The macro stacks are two cuts wide, as the rail stacks already were.
- Hold: per endpoint, extraction took a median of 0.7 ps of hold from the global-route
  estimate (endpoints under 30 ps), 9.2 ps at the 99th percentile and up to 22 ps; the worst
  losses, 14 to 22 ps, were at every input of one pixel-bank macro. The global-route stage
  now repairs hold to 15 ps, and to 25 ps at the macros' inputs.
- Layer RC: the fitted values are in ``flow/tech/layer_rc.csv``. With them and the new
  hold margins, global route (``grt-l2c``, before the grid and tie changes) gave +31.0 ps
  setup at SS and +14.9 ps hold at FF, with 1,331 hold buffers, against 147 with the old
  10 ps margin on the same placement.
- ``apb_paddr[1:0]``: registers sit at word addresses and the interface ignores the byte
  offset, so both bits are listed as unread inputs with that reason.

Not run
-------

Fill, the ECO stage, the final database and GDS, ``make views`` on a routed block, the
sign-off command on a final layout, and the own checks that need a routed block
(``layer_rc``, ``stage_margins``, ``check_cells`` and ``clock_report`` on the final
database, ``scan_flush`` and ``four_state`` on the final netlist).
