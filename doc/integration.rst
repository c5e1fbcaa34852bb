=========================
Integration notes
=========================

Tenerife-SEG is one flat ASAP7 block (``tenerife_seg``) for one near-field flash head. It
takes range columns from the adjacent lidar DSP on the west edge, sends the label image
and cluster records to the perception interconnect on the east edge, and is set up by
software over APB on the north edge. The SoC has four of them, one per head. The outline
is a rectangle of height to width 1.2:1, about 193 x 231 um of core at the first
estimate. The LEF gives the final figure.

Figures in this note that depend on the SRAM macros (power, IR drop, the macros' timing)
are estimates, because the macros have typical-only Liberty views. Sign-off derates them
by 10%.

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

``pclk`` must not be slower than 100 MHz while ``clk`` runs at 800 MHz, because a reset
of the core waits a fixed 24 ``clk`` cycles for the APB side to see it before it clears
its handshake state. In ``test_mode`` the APB logic is clocked from ``clk``, so scan has
one clock.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released
inside the block through its own synchronizers. Either can be asserted alone at any time.

Each reset must be held low for at least 8 ``pclk`` periods and 64 ``clk`` periods
(80 ns at the nominal clocks), with both clocks running. A shorter reset, or one with a
stopped clock, can leave a handshake between the clocks unresolved.

- ``rst_n`` alone discards any frame in progress (no results follow for it) and returns
  every core register to reset, including the constants and ``CTRL.RUN``. The interrupt
  registers keep their values. For up to 4 ``pclk`` cycles after the release an APB access
  can be refused with ``apb_pslverr``.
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

Inputs are assumed driven by ``BUFx2_ASAP7_75t_L``. Every stream port connects straight
to a register inside the block, so the budgets leave 0.71 ns inside on ``rng_*`` and
0.53 ns on ``res_*`` after the 40 ps setup uncertainty. The stream handshakes and the
register map are specified in the interface document.

Keep-out
========

A 30 x 30 um area at the die's south-west corner is kept for the SoC's process and
temperature monitor. The block places no cells there and routes nothing on M1 to M4 over
it. The SoC can route signals across it from M5 up, and the block's own signals may do
the same. The range input pins start above it.

Power
=====

The block's supply straps are on M9 (vertical), and its supply pins are the M9 straps, at
most about 40 um apart. It has no M8 straps, so the M9 straps are joined to one another
only through the rails: the SoC grid must connect to every M9 strap and carry the current
across them. Signals use M1 to M7 only. The stacks from the rails to M9 pass through M8,
so the LEF view obstructs every layer up to M9 over the whole block, and the SoC's wires
over the block keep to M9 between the block's straps or above.

Static IR drop is held within 2% on each rail, measured from ideal supplies at the block's
M9 pins. The analysis adds 3 mW for each of the five pixel banks and 1 mW for each of the
three 256-word macros to their Liberty power. In a hierarchy the drops of the levels add,
so the 2% is shared out: if the SoC holds the whole path from bump to cell to 2%, the chip
grid down to these pins gets one share and the block the other (for example 1% each),
and the block must then be analysed again against its share.

Hand-off views
==============

The Makefile builds every view from a clean checkout into ``build/``. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Final layout
   * - LEF
     - Abstract with the outline, pins, the keep-out and the routing blockages
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics at SS and at FF
   * - SDC
     - One file for each mode, ``func`` and ``shift``

Each Liberty view is written by ``write_timing_model`` in a session that loads only its own
corner, from the final database with that corner's extracted parasitics and an SDC
without a driving cell on the ports, so the arcs hold the block's own delays only. The
command leaves out ``set_timing_derate``: the views carry no OCV, and the SoC applies its
own 5% derate to the paths that cross the block's ports.

Scan and test
=============

The block has full scan on 8 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz on ``clk``. Only the reset synchronizer flops are left off the chains. Each chain
tail is gated with ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0.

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
chain order is written by the scan step of the build.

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
   result stream.

To change constants, write 0 to ``CTRL.RUN``, wait until ``STATUS.BUSY`` reads 0, write
the constants and set ``RUN`` again. A constant write while a frame is in progress is
refused with ``apb_pslverr`` and has no effect. After ``rst_n`` the sequence starts again
from step 2, and after ``presetn`` alone from step 3.

``STATUS.SOF_ERROR`` shows that the DSP sent beats outside a frame or restarted a frame
early. ``DROPPED``, ``EXHAUSTED`` and ``TRUNCATED`` show that a frame's clustering was cut
short by the queue, the 255 labels or the cycle budget.
