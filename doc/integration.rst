=========================
Integration notes
=========================

Tenerife-SEG is one flat ASAP7 block (``tenerife_seg``) for one near-field flash head. It
takes range columns from the adjacent lidar DSP on the west edge, sends the label image
and cluster records to the perception interconnect on the east edge, and is set up by
software over APB on the north edge. The SoC has four of them, one per head.

The power figures in this note are those of release 1.0 (run rel2, run record Release run
rel2), and the others those of run rel1 (run record Release run rel1) unless another run is
named. Both runs have the same outline, macro places and pins. Their clock figures differ
by a few picoseconds (mean ``clk`` arrival 283.4 ps at SS in rel1 and 285.5 ps in rel2). Figures that depend on the SRAM macros (power, IR drop, the
macros' timing) are estimates, because the macros have typical-only Liberty views.
Sign-off derates the macros' cell delays by 10%.

Rel1 did not sign off. Static IR drop (2.64% against 2%) and slew (98 pins over the
320 ps limit at SS) fail, and every other check of the sign-off command passes.

Outline and pins
================

The die is a rectangle of 206.388 x 247.59 um (51,100 um2, height to width 1.1996). The
floorplan derives it from the synthesized netlist at 54% starting utilization, counting
cells, taps and macros over a core set in by 1.08 um on every side. In rel1 the placed
block read 53.45% at the start and 55.1% once routed. The sign-off limits now hold the die
area between 50,600 and 51,600 um2 and the aspect between 1.19 and 1.21, so a change that
moves the outline out of that window fails sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Ports
     - Layer
     - Position in rel1
   * - West
     - ``rng_*`` (67)
     - M4
     - y = 128.8 to 135.1 um, above the keep-out
   * - East
     - ``res_*`` (67)
     - M4
     - y = 112.5 to 118.8 um
   * - North
     - ``pclk``, ``presetn``, ``apb_*``, ``irq`` (84)
     - M5
     - x = 91.2 to 99.1 um, west of the clock
   * - North
     - ``clk``, ``rst_n``
     - M5
     - x = 102.2 and 104.2 um, centre of the edge
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - M5
     - x = 184.6 to 186.2 um, east of the bank row

Pins are 24 nm wide and 84 nm deep (``clk`` and ``rst_n`` 300 nm), at least two tracks
apart, and each bus keeps its bit order. The pin placer packed every group tightly inside
its allowed span, so the positions above come from rel1 and can move with the next
placement. The LEF gives the current ones.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - Core, both streams, scan shift (10 ns in ``shift``)
   * - ``pclk``
     - 10 ns
     - APB and ``irq``. Asynchronous to ``clk``

The ``pclk`` period must lie between one and eight ``clk`` periods (at most 10 ns at the
nominal ``clk``), because a reset of the core waits a fixed 24 ``clk`` cycles, and a reset
of the APB side a fixed 2 ``pclk`` cycles, for the other side to see it before it clears
its handshake state. In ``test_mode`` the APB logic is clocked from ``clk``, so scan has
one clock.

In rel1 at SS, the 7,024 registers on ``clk`` see the clock 249.0 to 314.4 ps after the
``clk`` pin (mean 283.4 ps), the eight macros 282.2 to 323.1 ps, and the 93 registers on
``pclk`` 95.0 to 97.0 ps after the ``pclk`` pin.

In release 1.3 (run rel6) the mean ``clk`` arrival at SS is 282.0 ps, and the smallest
hold slack of the block, +12.0 ps at FF in func, is on one port path: ``scan_in[0]``
through its port buffer and two hold buffers to the SI of the head of chain 0, timed with
the constraints' minimum input delay of 0 ps on ``scan_in`` (release 1.2: +3.4 ps). Inside the block every hold
path has more. If the SoC's scan controller can change ``scan_in`` earlier than that,
measured from the ``clk`` edge at the block's pin, the SoC must add the hold delay on its
side of the port.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released
inside the block through its own synchronizers. Either can be asserted alone at any time.

Each reset must be held low for at least 8 ``pclk`` periods and 64 ``clk`` periods
(80 ns at the nominal clocks), with both clocks running. A shorter reset, or one with a
stopped clock, can leave a handshake between the clocks unresolved.

- ``rst_n`` alone discards any frame in progress (no results follow for it) and returns
  every core register to reset, including the constants and ``CTRL.RUN``. The interrupt
  registers keep their values. A frame whose last result beat was accepted before the
  reset still sets ``FRAME_DONE``, and ``irq`` rises if it is enabled. For up to 4
  ``pclk`` cycles after the release an APB access can be refused with ``apb_pslverr``.
- ``presetn`` alone resets the interrupt registers and the bridge. A frame in progress
  completes on the result stream, but its interrupt may be lost.

In ``test_mode`` the reset synchronizers are bypassed and the reset ports drive the reset
nets directly.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 12 30

   * - Interface
     - Edge
     - Budget outside the block, both directions
     - Load
     - Note
   * - ``rng_*``
     - West
     - 500 ps against ``clk``
     - 5 fF
     - Above the keep-out
   * - ``res_*``
     - East
     - 680 ps against ``clk``
     - 10 fF
     -
   * - ``apb_*``, ``irq``
     - North
     - 5 ns against ``pclk``
     - 5 fF
     -
   * - ``clk``, ``rst_n``
     - North
     -
     - 5 fF
     - Centre of the edge
   * - ``pclk``, ``presetn``
     - North
     -
     - 5 fF
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - 2.5 ns against ``clk`` in ``shift``
     - 5 fF
     - East of the bank row

Inputs are assumed driven by ``BUFx2_ASAP7_75t_L``. Every stream port reaches a register
inside the block through one port buffer (``BUFx4_ASAP7_75t_L``), so the budgets leave
0.71 ns inside on ``rng_*`` and 0.53 ns on ``res_*`` after the 40 ps setup uncertainty.

The budgets count from the clock as it arrives at the block's registers, not at the
``clk`` pin. The SDC takes each port's delay against the clock pin of a register whose
arrival is nearest the mean (283.4 ps after the ``clk`` pin at SS in rel1), and every
register at a port sits within 34.6 ps of that mean. The SoC should balance the clock of
the DSP and of the interconnect against this arrival. The stream handshakes and the
register map are specified in the interface document.

Keep-out
========

A 30 x 30 um area at the die's south-west corner is kept for the SoC's process and
temperature monitor. The block places no cells there and routes nothing on M1 to M4 over
it. The SoC can route signals across it from M5 up, and the block's own signals may do
the same. The first M9 straps of both supplies (x = 12.68 and 16.28 um) run over it from
the south edge. The range input pins start above it.

LEF abstract
============

The LEF view (``tenerife_seg.lef``) is the abstract that the SoC places and routes
against. Its pins are the block's own pin shapes: the 238 signal pins on M4 and M5 at
the die edges, and VDD and VSS as the M9 straps. Its obstructions are drawn from the
final database as a few rectangles per layer, and the table below gives what the SoC may
use over the block. The same table stands as a comment at the top of the file.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Layers
     - Obstructed
     - Free for the SoC
   * - M1 to M4, V1 to V3
     - Outline less the keep-out
     - The keep-out (0, 0 to 30, 30 um)
   * - V4 to V7, M5 to M7
     - Whole outline, keep-out included
     - Nothing, because the block routes its signals there and crosses the keep-out from
       M5 up
   * - M8, V8
     - A full-height column under each M9 strap, as wide as the via pads below it
     - Everything between the columns
   * - M9
     - Nothing, since the straps are the VDD and VSS pins
     - Vertical tracks between the straps
   * - V9, Pad
     - Nothing
     - Everything

The block has no M8 straps. Its M8 and V8 shapes are only the via stacks from the rails
up to the M9 straps, and all of them lie under those straps, so the columns cover them.
Between the pairs the M9 tracks are free, and the SoC can run signals north to south
over the block there, dropping to M8 between the columns for a jog. Horizontal M8 cannot
cross the block, because every column cuts it. In rel3 the 30 straps leave 158.4 um of
the 206.4 um width free on M9, in gaps of 2.0 to 13.7 um.

Each signal pin is cut out of the obstruction on its own layer, one track pitch
(48 nm) around it, and the openings of neighbouring pins merge into one slot per pin
group. An obstruction over a pin would leave the SoC's detailed router no access point
on it. The slots are 0.132 um deep (0.348 um at ``clk`` and ``rst_n``).

The outline stays a rectangle. The kit's technology LEF defines no overlap layer, so the
abstract cannot cut the keep-out out of the outline, and the SoC must place its monitor
there as a fixed instance and accept the overlap with the block's outline in its own
placement checks.

``make check_abstract`` reads the LEF against the floorplan script and the final DEF. It
fails unless the keep-out holds no obstruction on M1 to M4 and no signal pin, every
signal pin lies on the edge and layer that the floorplan gives its group, VDD and VSS have
pins on M9 only, the size equals the die, M1 to M7 are obstructed on at least 99% of the
outline outside the keep-out, and every statement in the file is one that it reads. Built
from the rel3 database, the abstract is 45 KB with 92 obstruction rectangles, it passes
every item and OpenROAD reads it back without a warning. The rel3 LEF written by
``write_abstract_lef -bloat_occupied_layers`` fails on the keep-out. No SoC placement or
detailed route has been run against the abstract.

Power
=====

The block's supply straps are on M9 (vertical), and its supply pins are those straps. In
release 1.0 (run rel2) there are 15 pairs, VDD west and VSS east, 1.6 um wide with 2.0 um
between them, at x = 9.23, 28.13, 41.90, 55.67, 62.91, 71.23, 87.91, 104.54, 121.23,
128.47, 136.78, 153.09, 169.34, 185.65 and 202.66 um (pair centres), running the full
height of the die. They are placed from the row segments (plan, section "Power grid").
There are no M8 straps. The M9 straps are joined to one another only through the rails, so
the SoC grid must connect to every M9 strap and carry the current across them. Signals use
M1 to M7 only.

Static IR drop is held within 2% on each rail, measured from ideal supplies at the block's
M9 pins. The analysis adds 3 mW for each of the five pixel banks and 1 mW for each of the
three 256-word macros to their Liberty power. Rel2 reads 50.2 mW on the bench workload,
36.4 mW of it in the macros, and 0.77% of drop on VDD and 0.55% on VSS, the worst at the
cluster table's supply pin.
In a hierarchy the drops of the levels add, so the 2% is shared out: if the SoC holds the
whole path from bump to cell to 2%, the chip grid down to these pins gets one share and
the block the other (for example 1% each), and the block must then be analysed again
against its share.

Hand-off views
==============

``make views`` builds every view from the final database into ``build/views/``. The
extraction runs once, and each Liberty view is written in an OpenROAD session of its own.
None of the views is committed. Rel1 built all of them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Content
   * - GDS
     - ``tenerife_seg.gds``
     - Final layout, streamed by KLayout from the final DEF with the cell layouts of all
       three flavours
   * - LEF
     - ``tenerife_seg.lef``
     - Abstract: outline, 238 signal pins, VDD and VSS as the M9 straps, obstructions
   * - Liberty
     - ``tenerife_seg_slow.lib``, ``tenerife_seg_fast.lib``
     - Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), ``func`` mode
   * - Netlist
     - ``tenerife_seg.v``, ``tenerife_seg_physical.v``
     - Flat final netlist with the scan chains stitched, without and with the taps and
       fillers
   * - SPEF
     - ``tenerife_seg_slow.spef``, ``tenerife_seg_fast.spef``
     - Extracted parasitics of every signal net, coupling included
   * - SDC
     - ``tenerife_seg_func.sdc``, ``tenerife_seg_shift.sdc``
     - Constraints of each mode as the final database resolves them

What each view leaves out:

- The GDS has no SRAM layout. The platform's macros are abstracts only, so their cells
  stay empty and the SoC must merge the macro layouts.
- The LEF is an abstract (see LEF abstract). It has no implant layers, and no antenna
  data, since the kit has no antenna rules.
- The plain netlist leaves out the taps (7,239) and fillers, which have no simulation
  model. The physical netlist keeps them for LVS. Both are flat.
- The two SPEF files are the same extraction. The kit's OpenRCX rules hold one process
  corner, so FF is a copy of SS. Coupling under 0.1 fF is grounded.
- The SDC views name internal pins (the reference registers of the port delays), so they
  go with the netlist and SPEF and not with the Liberty view. They keep the 5% OCV and the
  10% SRAM derates.

The Liberty views need more care. Each session loads only its own corner's libraries,
because with both corners loaded ``write_timing_model`` gave the fast view the slow
corner's clock-to-output delays. It reads the final database, that corner's SPEF and the
``func`` SDC, and while the SDC is read, ``set_driving_cell`` is replaced by a command that
does nothing and counts its calls (rel1 logs one skipped call, the line that sets the
driver on every input). The model maker would otherwise count a port's driving cell into
every arc from that port, and the clock port's into every arc of the model, while the SoC
counts its own drivers against the pin capacitance that the model lists. The model maker
itself sets the port delays, the port loads and every ``set_timing_derate`` aside while it
builds the model. As a result:

- Input setup and hold checks against ``clk`` and ``pclk`` are single values taken at an
  ideal input edge, and clock-to-output arcs are tables over the output load (1.4 to
  184 fF).
- The clock insertion delay is given as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk``: 204 to 315 ps at SS and 128 to 198 ps at FF in rel1.
- The views hold no OCV and no SRAM derate. The SoC applies its own 5% derate to the paths
  that cross the block's ports, and treats the macro paths behind them as estimates.
- Only the ``func`` mode is modelled. ``test_mode``, ``scan_en`` and ``scan_out`` have no
  arcs, because case analysis holds them constant, and ``scan_in`` has arcs from its
  ``func`` budget. Scan shift is timed from the netlist, SPEF and ``shift`` SDC.
- ``apb_penable`` and ``apb_paddr[1:0]`` have no arcs, because no logic reads them.
  ``rst_n`` and ``presetn`` have a setup arc from their 1.25 ns wire bound and no removal
  check.
- The views hold no power or leakage figures.

Scan and test
=============

The block has full scan on 8 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz on ``clk``. Only the reset synchronizer flops are left off the chains. Each chain
tail is gated with ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0. In rel1 the
chains hold 889 or 890 flops each.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - Shift
     - 1
     - Driven by the tester
     - ``clk`` at 10 ns only

The SoC must tie or drive ``test_mode`` and ``scan_en`` to 0 in functional operation. The
scan step of the build stitches the chains by location (``build/flow/scan_chains.txt``),
and the clock-tree stage restitches each chain leaf by leaf of the clock tree, with the
same flops, so that most links need no hold buffer. The final order, which the test
patterns must use, is ``build/flow/scan_chains_cts.txt``.

The 7,022 flops of ``clk`` come first in the chain order and the 91 flops of ``pclk``
(the APB bridge and the registers it writes) last, so the chains cross between the two
clock domains at one link only, near the end of chain 7. The clock-tree stage keeps that
boundary. In ``shift`` both domains take ``clk``, the APB side through the test clock
mux, and the crossing link is timed across both trees for hold. The chain reports
(``build/flow/reports/scan_chains_scan.rpt`` and ``scan_chains_cts.rpt``) list the
crossing links, and ``shift_cross_links.rpt`` gives their shift hold.

In release 1.3 the block holds 2,180 hold buffers, all from the hold list, against 2,141
in release 1.2 and 6,602 in release 1.1.

Software sequence
=================

1. Hold both resets for at least 80 ns with both clocks running, then release them.
2. With ``CTRL.RUN`` at 0, write ``SLOPE``, ``GROUND_BAND``, all ``SIN_E`` and ``COS_E``
   words, all ``PAIR_A`` and ``PAIR_B`` words, and ``CYCLE_BUDGET`` if the default of
   29,000 cycles is not wanted.
3. Write 1 to ``IRQ_ENABLE``.
4. Write 1 to ``CTRL.RUN``. The engine takes the next frame that starts with ``rng_sof``.
5. On ``irq``, read ``STATUS`` and ``DROP_COUNT`` for the frame just finished, then write
   1 to ``IRQ_STATUS`` to clear the interrupt. The results have already left on the
   result stream. The figures hold until the next frame's cluster phase ends, at the
   earliest 2,048 ``clk`` cycles (4,096 at two lanes) after the last result beat.

To change constants, write 0 to ``CTRL.RUN``, wait until ``STATUS.BUSY`` reads 0, write
the constants and set ``RUN`` again. A constant write while a frame is in progress is
refused with ``apb_pslverr`` and has no effect. After ``rst_n`` the sequence starts again
from step 2, and after ``presetn`` alone from step 3. A ``FRAME_DONE`` from a frame that
ended just before ``rst_n`` is kept, but that frame's ``STATUS`` and ``DROP_COUNT``
figures are lost to the reset.

``STATUS.SOF_ERROR`` shows that the DSP sent beats outside a frame or restarted a frame
early. ``DROPPED``, ``EXHAUSTED`` and ``TRUNCATED`` show that a frame's clustering was cut
short by the queue, the 255 labels or the cycle budget.

The flow for the next block
===========================

This section is for the owner of the next block on this node. The technology set-up, the
stage scripts and the own checks are meant to be kept, and a block brings its own
settings, constraints and sign-off configuration.

Technology set-up
-----------------

``flow/tech/make_tech.py`` reads the installed ASAP7 platform (its ``config.mk``, tech and
cell LEFs, NLDM Liberty files and ``make_tracks.tcl``) and writes ``build/tech/``. It
checks what it writes and writes nothing if any check fails: every listed cell must exist
in its flavour's LEF and in the Liberty at SS, TT and FF, the don't-use list must hold
every pattern of the platform and each pattern must match a cell, M1 to M9 must be routing
layers and V1 to V8 cut layers, the site must be the same in all three flavours, and no
routing range may be wider than the platform's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``site.tcl``
     - Site ``asap7sc7p5t`` (0.054 x 0.27 um), the tech LEF, signal layers M1 to M7, power
       layers M8 and M9
   * - ``tracks.tcl``
     - The platform's ``make_tracks`` lines for M1 to M9, unchanged
   * - ``routing.tcl``
     - ``set_routing_layers -signal M2-M7 -clock M4-M7``
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` from ``flow/tech/layer_rc.csv``
   * - ``cells_*.txt``
     - The cell lists below

The kit's FF Liberty of the RVT simple cells is a later release than its SS view (its
library is named 250407, while the SS file is 211120), and has arcs on XOR2, XNOR2 and HA
that the SS view lacks. In a session with both corners loaded the timer then reads about
510 fast-corner hold endpoints up to 5.8 ps optimistic against a session with FF alone,
which is how sign-off times them (found on rel1). The stages repair in two-corner sessions,
so the global-route hold margin holds this error, and the ECO's checks time each corner in
a session of its own. Barring those RVT cells would remove the error at the cost of a new
synthesis.

Every stage sources ``load.tcl``, which marks every library cell outside the logic,
clock, hold and physical lists, and every cell that matches a don't-use pattern, as
don't-use. The resizer, the tree builder and hold repair can then reach only listed cells.
While the clock nets are built, the clock tree stage also bars every cell outside the
clock-tree list.

Cell lists
----------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - List
     - Cells
     - Why
   * - Don't-use
     - The platform's ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*``, the flow's ``DFFHQx4``,
       and this block's ``DFFL*`` and ``DHL*`` from ``flow/block/dont_use.txt``
     - Yosys maps every flop to ``DFFHQx4``, which has no scan twin. Every register of
       this block is on the rising edge. The design holds no latch, and ``DLL`` stays free
       for scan lockups
   * - Logic
     - Every SS cell of LVT, RVT and SLVT less the don't-use cells (117 of each flavour),
       with ``SDFHx*`` added back
     - The scan flops are barred from the optimizers but placed by name by the scan swap
   * - Clock tree
     - LVT ``BUFx*``, ``INVx*``, ``CKINVDCx*`` and ``ICGx*``, and this block's
       ``AO22x2_ASAP7_75t_L`` from ``flow/block/clock_cells.txt`` (42 cells)
     - One flavour on the clock network. The clock gates are placed by name by their
       wrapper, and the AO22 is the test clock mux
   * - Hold
     - ``BUFx2``, ``BUFx3`` and ``BUFx4`` in LVT and RVT
     - Small buffers without SLVT. Every other cell is marked don't-use while
       ``repair_timing -hold`` runs, at the clock tree, shift, global route and ECO
       stages, so hold repair draws from this list alone. Each of those stages writes
       the cells that it inserted to ``reports/hold_cells_<stage>.txt``, and
       ``make check_cells`` fails on one outside the list
   * - Physical
     - ``TAPCELL``, ``FILLER``, ``FILLERxp5`` and ``DECAPx*`` in all three flavours
     - Placed by the tap and fill stages. Taps are LVT. Fillers come in all three
       flavours, because a gap takes a filler of its neighbours' threshold implant.
       Decaps are listed but not placed

The flavour policy that the flow carries out with these lists (LVT for flops and the clock
network, the logic left free, power recovery at placement holding SLVT under its cap) is
given in the specification, section Timing and cells. In rel1, ``make check_cells`` found
all 752,446 instances (fillers, taps and the eight macros included) in the lists, only
clock-tree cells on the 1,132 clock nets, and SLVT at 25.0% of 69,702 cells.

Tracks and layers
-----------------

The tracks are the platform's. The set-up routes signals on M2 to M7, because M1 carries
the cells' pins and rails, and clocks on M4 to M7, which is the platform's own range. M8
and M9 are kept for the power grid, and on this block only M9 is used. The global route
stage keeps more capacity back on the low layers than the platform does (0.45 on M2, 0.35
on M3, 0.25 on M4 to M7), because with 0.25 everywhere the router put 80% of the wire on
M2 and M3 and detailed routing stalled on them (run grt-l2a). Pins go on M4 and M5.

FastRoute assigns layers from the bottom up, so M6 and M7 stayed nearly empty: on rel3
M7 held 0.2% of the wire. The global route stage therefore routes with
``-resistance_aware``, which prices each layer's resistance for the critical nets, and
with the stage's 50 ps setup margin added to the uncertainty while it routes, so that
every net on a path under the margin is a candidate. A net of 100 um on M6 or M7 gains
about 11 ps at SS over M4 and M5, and one of 200 um about 35 ps (specification, section
Routing layers). At global route this took setup before repair from -43.6 to -20.0 ps on
the same placement and put 10,496 um of wire and 191 nets over 20 um on M7, against
1,667 um and 26 nets (runs grt-r15b and grt-r15, ``runs/layer_plan.rst``). The stage
writes wire and nets by main layer to ``reports/grt_layers.rpt``.

Layer RC
--------

The per-layer resistance and capacitance used before detailed routing come from
``flow/tech/layer_rc.csv``, which names the source of every row. M2 to M7 and the two
``set_wire_rc`` rows are fitted to OpenRCX on the routed block of release 1.0 (run
route-rel2, 3,412 signal nets and 384 clock nets over 20 um). M1 keeps the platform's
values (its capacitance is a placeholder, and M1 carries little routing), M8 and M9 take
their resistance from the platform's extraction rules, and the vias keep the platform's
values.

The platform's own values, fitted on other designs, read too high on the first routed
block (route-l2b): the median capacitance ratio reached 1.363 on M6 and resistance 1.10 to
1.16 on M2 to M4, and 8 of the 12 checks failed. The fit solves each layer's R and C by
least squares on every net's relative error, so a short net weighs as much as a long one,
and then scales each layer until the median ratio of the nets that it carries is 1. Fitted
on half of the nets, it held the other half within 0.94 to 1.07.

M7 is the exception. It carries the most wire of only 6 to 27 nets over 20 um on any of
our blocks, and a net's ratio follows the share of its extracted capacitance that couples
to other nets: on every layer and block the correlation is -0.75 to -0.98 (``make
layer_rc_fit`` prints the table). M7 is lightly used, so some of its nets run alone and read
1.2 to 1.6, and others run beside a bus and read 0.6 to 0.9. On M2 to M6, hundreds of
nets hold the median steady; on M7 it follows how many of its few nets run alone, which
changes from block to block. Three values have been tried, each on a block routed with it,
and then the routing itself was changed:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Values
     - M7 C (fF/um)
     - Judged on
     - M7 C median
   * - fit of route-l2b
     - 0.1243
     - rel1, rel2
     - 0.901 over 16 nets, 0.881 over 27
   * - fit of route-rel2
     - 0.1418
     - rel3
     - 0.864 over 6 nets
   * - fit of route-rel1, route-rel2 and route-rel3, each layer set midway between the
       blocks' medians
     - 0.1578
     - rel4
     - 1.299 over 15 nets
   * - fit of route-rel2, routed with the layer plan
     - 0.1418
     - rel5
     - 0.954 over 55 nets

On rel4, the median M7 net had 12% of its extracted capacitance in coupling, against 38 to
48% on rel1 to rel3. Read with the same values (``layer_rc.py check`` on one block's
extraction with the other's set-up), rel3 and rel4 differ by a factor of about 1.4: 0.930
and 1.299 with rel4's values, 0.864 and 1.190 with rel3's. The band allows a factor of 1.22,
so no single M7 capacitance puts both inside it.

The fourth attempt changed the routing, not the value. With the layer plan at global route
(section Tracks and layers), release 1.2 (rel5) routed 9,296.6 um on M7, and M7 is the
main layer of 55 nets over 20 um. With the fit of route-rel2, unchanged since release 1.1,
every item passed there, M7 at 0.954 (C) and 0.992 (R), and again on release 1.3 (rel6),
M7 at 0.941 over 56 nets. The fit was made on a block without the plan and holds on one
with it, so the flow keeps it. A fit on rel5 or rel6 itself has not been made.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Layer
     - R, platform (ohm/um)
     - R, fitted (ohm/um)
     - C, platform (fF/um)
     - C, fitted (fF/um)
     - Median R ratio, rel3
     - Median C ratio, rel3
   * - M2
     - 46.23
     - 31.10
     - 0.1845
     - 0.1499
     - 1.001
     - 1.004
   * - M3
     - 36.33
     - 31.95
     - 0.1540
     - 0.1605
     - 1.000
     - 1.002
   * - M4
     - 20.31
     - 18.11
     - 0.1894
     - 0.1502
     - 1.000
     - 0.990
   * - M5
     - 19.30
     - 19.07
     - 0.1716
     - 0.1542
     - 1.000
     - 1.013
   * - M6
     - 11.86
     - 11.99
     - 0.1761
     - 0.1126
     - 1.001
     - 1.024
   * - M7
     - 12.53
     - 12.57
     - 0.1470
     - 0.1418
     - 1.000
     - 0.864

A ratio is the estimate over the OpenRCX value, with each net counted on the layer that
carries most of its wire. M7 capacitance misses the window on rel3 (above). The full
figures are in the run record Correlation and margins, run rel3.

What a new block changes
------------------------

Of the flow, a new block changes only ``flow/block/``. Besides it, the block brings its
RTL, its SDC in ``constraints/`` (the constraints name the ports and clocks), and its own
sign-off configuration and limits in ``signoff/``. The technology set-up, the stage scripts
and the layout checks in ``scripts/`` read every name and target of the block from
``flow/block/`` and find the objects themselves by query.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - What it holds
   * - ``block.mk``
     - Design name, macro masters and those left empty in the GDS, ``LANES``, placement
       density and setup margin
   * - ``config.mk``
     - Synthesis settings for ORFS
   * - ``block.tcl``
     - Design name, macro masters and their clock pin, the scan enable, chains and constant
       test ports, the name of a synchronizer's first stage, the clocks and the test clock
       mux with its legs (empty for a block without one), the clocks of each mode, the
       paths reported after placement, the floorplan targets and the SLVT cap
   * - ``floorplan.tcl``
     - Outline, rows, macro places, keep-out and pins
   * - ``floorplan_checks.tcl``
     - The macro arrangement and pin sides that ``make check_floorplan`` checks
   * - ``power_grid.tcl``
     - The strap rule's end distance and span, derived from the block's rail current
       (plan, section "Power grid")
   * - ``dont_use.txt``
     - The block's own don't-use patterns, each with its reason, added to the kit's and
       the flow's
   * - ``clock_cells.txt``
     - Cells on the block's clock paths besides the tree's buffers, inverters and gates
       (here the AO22 of the test clock mux), each with its reason

The block keeps the technology set-up, the layer RC until its own routed block says
otherwise, and the stage scripts with their margins. The strap pairs are placed by
``flow/scripts/pdn.tcl`` from the block's rows and macros, so they need no block setting
beyond the rule. The keep-out is taken to sit at the south-west corner of the die, as the
floorplan places it. The gate-level checks ``scripts/scan_flush.py`` and
``scripts/four_state.py`` are benches of this block's ports and resets, like the testbench,
and are written again for a new block.

Fitting the layer RC again
--------------------------

The values hold for the wire that this block routes. A new block, or a change that moves
wire between layers (the routing layers, the layer capacity, a different floorplan), must
run ``make layer_rc`` on its first routed block. When a median leaves 0.9 to 1.1 on M2 to
M7, the values are fitted again:

1. ``make layer_rc_fit RUN=<run>`` extracts the routed final database with OpenRCX, fits
   the values and writes ``build/flow/layer_rc/layer_rc.csv``. It prints the old and new
   values, the medians that the new values give on the same nets, and how each layer's
   ratios follow the coupling share. ``LAYER_RC_FIT_ALSO`` names the flow folders of
   earlier routed blocks (each with its ``6_final.odb`` and the ``layer_rc`` folder of
   ``make layer_rc``) to fit over as well, and ``LAYER_RC_FIT_ALSO_RUNS`` their runs in
   the same order. Each layer is then set midway between the highest and lowest of the
   blocks' medians.
2. Copy that file over ``flow/tech/layer_rc.csv`` and commit it. Its first line names the
   generator, and each fitted row names every database with its hash and run (for example
   ``6_final.odb (sha1 fc888a9d89) of route-rel2``). The correlation record takes the runs
   from there and fails on a fitted row that names none.
3. The technology set-up is rebuilt, and since every stage's input stamp holds the
   set-up's files, every stage from the floorplan on runs again. Synthesis does not,
   because it reads only the don't-use list.
4. ``make layer_rc`` on the newly routed block checks the values. The fit is judged on a
   block routed with it, because the values change placement, repair and routing.

Stage margins
-------------

The specification, section Stage margins, holds the setup and hold margin of placement,
clock tree and global route. Each is the largest loss from that stage to sign-off that run
rel1 showed among endpoints near the limit, rounded up, and the section says what caused
the loss. The stage scripts repair against targets of their own: placement to 0 ps with
ideal clocks, clock tree to 40 ps setup and 10 ps hold, and global route, the last repair
before routing, to its written 50 ps of setup and 15 ps of hold (25 ps at the macros'
inputs). The written margins are what ``make stage_margins`` judges, and ``make
correlation_record RUN=<run>`` writes their distributions into ``runs/``.

``make stage_margins`` writes every endpoint's setup slack at SS and hold slack at SS and
FF from the databases of placement, the clock tree (after the shift stage) and global
route, and from the final database with the sign-off command's parasitics (or the final
extraction before a sign-off run has written them). It reads the margins from the specification's table itself. It
fails when an endpoint that passed a stage with its margin fails at sign-off, when one of
the 200 worst setup endpoints at global route lies more than 60 ps from its sign-off slack,
or when an input is missing or cut short.

On rel1 it passed. The largest setup losses to sign-off were 233.6 ps from placement,
94.4 ps from the clock tree and 46.6 ps from global route, and the 200 worst endpoints at
global route lay within 49.6 ps of their sign-off slack. The margins were then set from
those losses. A next block should run the check on its first sign-off run and raise a
margin that an endpoint near the limit outgrows.

The global-route estimate is not equally good on every kind of net. On rel5 it read the
synchronous reset's fan-out into the register file up to 66.6 ps slower than sign-off,
beyond the 60 ps window, while the cluster's paths through nets of fanout 30 and more
read up to 26 ps faster. The specification, section Stage margins, gives the cause: one
capacitance per layer, which suits nets with neighbours and reads long nets alone on M6
and M7 high, and a pin stub for every load. A next block whose worst paths at global
route run through a long, high-fanout net of that kind should expect the same, and
``make stage_margins`` shows it on the first sign-off run. The 60 ps window and the
written margins stay as they are until the estimate is corrected.

Setup against release 1.1 also depends on this. Release 1.1 (rel3) signed off at +46.0 ps
and release 1.2 (rel5) at +27.1 ps, both after repair to 50 ps at global route, because a
path at 53.5 ps on rel5 lost 26.4 ps to sign-off, most of it wire delay on high-fanout
nets that the estimate reads too fast. Release 1.3 (rel6) recovers the setup after
routing: the ECO swaps 155 cells to a faster flavour and signs off at +53.9 ps. Those
swaps also make the routed block faster than the one global route timed, which is why 99
more of the 200 worst endpoints fall outside the 60 ps window. A next block that needs
the window should recover setup at global route rather than in the ECO.
