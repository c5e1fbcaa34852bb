==========================
Tenerife-SEG interface
==========================

Tenerife-SEG takes one lidar frame at a time on a 64-bit range stream, marks the ground
returns, clusters the rest and sends back a label image followed by one record for each
cluster. Both streams are valid/ready handshakes on ``clk``. Software sees the engine only
through a 32-bit APB slave on ``pclk`` and a level interrupt. The two clocks are
asynchronous. How the ground flags and labels are computed is given in the specification
(sections Ground lanes and Clustering); this document covers what can be seen at the pins.

A transfer on either stream happens on a rising ``clk`` edge at which valid and ready are
both high. The engine holds ``res_valid``, ``res_data`` and ``res_last`` steady until the
beat is accepted. It does not require the sender to hold ``rng_valid``, ``rng_data`` or
``rng_sof`` steady, because it looks at the input only on transfer edges.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``rng_valid``
     - in
     - 1
     - ``clk``
     - Input beat valid
   * - ``rng_ready``
     - out
     - 1
     - ``clk``
     - Input beat taken. Forced low at once while ``rst_n`` is low
   * - ``rng_data``
     - in
     - 64
     - ``clk``
     - Four 16-bit ranges, return ``i`` in bits ``16i+15:16i``
   * - ``rng_sof``
     - in
     - 1
     - ``clk``
     - First beat of a frame
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid. Forced low at once while ``rst_n`` is low
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat taken
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Label image or cluster record
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Last beat of a frame
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. Its period must lie between one and
       eight ``clk`` periods
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB control, not read (see APB access)
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, 0 whenever ``apb_pslverr`` is high
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access complete. Forced low at once while ``presetn`` is low
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Access refused, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs, unused in normal operation
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, 0 while ``scan_en`` is 0

The top module has one parameter, ``LANES`` (2 or 4, default 2), the number of ground
lanes. It changes only the input rate.

Input stream
============

A frame is 256 columns of 32 beams, which is 8,192 returns in 2,048 beats. Column ``c``
takes beats ``8c`` to ``8c+7``, and beat ``k`` of a column carries beams ``4k`` to
``4k+3``, with beam ``4k+i`` in ``rng_data[16i+15:16i]``. Beam 0 is the lowest. A range is
unsigned with an LSB of 1/256 m (3.906 mm), and 0 means that the return is missing.
``rng_sof`` is high on the first beat of the frame (column 0, beams 0 to 3) and low on
every other beat.

The engine is idle between frames. What it does with an input beat depends on its state
and on ``CTRL.RUN``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - State
     - ``rng_ready``
     - Beat accepted
   * - Idle, ``RUN`` = 0
     - 0
     - None
   * - Idle, ``RUN`` = 1, ``rng_sof`` = 1
     - 1
     - Starts a frame, ``STATUS.BUSY`` is set
   * - Idle, ``RUN`` = 1, ``rng_sof`` = 0
     - 1
     - Discarded, ``STATUS.SOF_ERROR`` is set
   * - Ingest, ``rng_sof`` = 0
     - 1 (see rate below)
     - Next beat of the frame
   * - Ingest, ``rng_sof`` = 1
     - 1
     - Early start: the partial frame is discarded and this beat becomes beat 0 of a new
       frame. ``STATUS.SOF_ERROR`` is set
   * - After beat 2,047, through the cluster and output phases
     - 0
     - None, until the frame's last result beat is accepted

A discarded frame or a discarded beat produces no results and no ``FRAME_DONE``.
``RUN`` gates only the first beat of a frame while the engine is idle. Clearing it never
stops a frame that has started, and an early ``rng_sof`` restarts the frame whatever
``RUN`` holds.

At ``LANES`` = 4 the engine accepts a beat every cycle during ingest, so a column takes 8
cycles. At ``LANES`` = 2 it never accepts two beats of a frame in consecutive cycles
(``rng_ready`` is low in the cycle after each of them), so a column takes 16 cycles when
``rng_valid`` is held high.

Results stream
==============

Every frame that completes gives the label image and then the cluster records.

The label image is 1,024 beats. Beat ``j`` holds the 8-bit labels of pixels ``8j`` to
``8j+7``, pixel ``8j+i`` in ``res_data[8i+7:8i]``. The pixel index is
``p = 32 x column + beam``, so beat ``j`` holds beams ``8(j mod 4)`` to ``8(j mod 4)+7`` of
column ``j div 4``. Label 0 marks a pixel with no cluster: a ground or missing return, or
a return left unlabelled by a dropped join, by label exhaustion or by the cycle budget.

The records follow, one beat for each label from 1 to N in order, where N is
``STATUS.CLUSTERS``. N can be 0. Record ``i`` describes exactly the pixels that carry label
``i`` in the image.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 13:0
     - Point count, 1 to 8,192
   * - 18:14
     - Lowest beam
   * - 23:19
     - Highest beam
   * - 31:24
     - Lowest column
   * - 39:32
     - Highest column
   * - 55:40
     - Nearest range (smallest range in the cluster)
   * - 56
     - ``TRUNCATED``, set only on the cluster that the cycle budget cut, which is then the
       last record
   * - 63:57
     - 0

``res_last`` is high on the last record, or on image beat 1,023 when N is 0, and low on
every other beat. The frame ends when that beat is accepted. ``STATUS.BUSY`` then falls and
the engine is idle again.

Registers
=========

Every register is a 32-bit word. Unused bits read 0 and ignore writes. Constants (access
``const``) hold their value through a frame: a write to one while ``STATUS.BUSY`` is 1 is
refused. Every register except ``IRQ_STATUS`` and ``IRQ_ENABLE`` lives in the core
domain and is reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - [0] ``RUN``
   * - 0x004
     - ``STATUS``
     - ro, [4] w1c
     - 0
     - [0] ``BUSY``, [1] ``DROPPED``, [2] ``EXHAUSTED``, [3] ``TRUNCATED``,
       [4] ``SOF_ERROR``, [15:8] ``CLUSTERS``
   * - 0x008
     - ``DROP_COUNT``
     - ro
     - 0
     - [13:0] joins dropped in the last frame
   * - 0x010
     - ``IRQ_STATUS``
     - rw1c
     - 0
     - [0] ``FRAME_DONE``
   * - 0x014
     - ``IRQ_ENABLE``
     - rw
     - 0
     - [0] ``FRAME_DONE``
   * - 0x020
     - ``SLOPE``
     - const
     - 0
     - [15:0] slope limit K, unsigned Q4.12
   * - 0x024
     - ``GROUND_BAND``
     - const
     - 0
     - [15:0] ``ZLOW``, [31:16] ``ZHIGH``, signed, range units
   * - 0x028
     - ``CYCLE_BUDGET``
     - const
     - 29,000 (0x7148)
     - [15:0] cycles
   * - 0x100 + 4b
     - ``SIN_E[b]``
     - const
     - 0
     - [15:0] sine of beam ``b`` elevation, signed Q1.15, b = 0 to 31
   * - 0x180 + 4b
     - ``COS_E[b]``
     - const
     - 0
     - [15:0] cosine of beam ``b`` elevation, signed Q1.15
   * - 0x200 + 4j
     - ``PAIR_A[j]``
     - const
     - 0
     - [15:0] A of pair ``j``, unsigned Q0.16, j = 0 to 30 vertical, 31 horizontal
   * - 0x280 + 4j
     - ``PAIR_B[j]``
     - const
     - 0
     - [15:0] B of pair ``j``, unsigned Q0.16

Every other address is unmapped. A constant reads back as written in bits 15:0 (or 31:0
for ``GROUND_BAND``), with no sign extension.

``CTRL.RUN``
  Allows the engine to accept the first beat of a frame while it is idle (see Input
  stream). It is 0 after ``rst_n``, so no frame starts until software has loaded the
  constants and set it.

``STATUS.BUSY``
  High from the accepted ``rng_sof`` beat to the acceptance of the frame's last result
  beat. An early ``rng_sof`` keeps it high.

``STATUS.DROPPED``, ``EXHAUSTED``, ``TRUNCATED``, ``CLUSTERS`` and ``DROP_COUNT``
  Describe the last frame whose cluster phase has ended. They change together at the end
  of each cluster phase, which is before that frame's first result beat, so they are
  already valid when ``FRAME_DONE`` is seen. ``DROP_COUNT`` saturates at 16,383.

``STATUS.SOF_ERROR``
  Sticky. Set within 2 ``clk`` cycles of a beat discarded while idle or of an early
  ``rng_sof``. Cleared by writing 1 to bit 4. Writes to the other ``STATUS`` bits and to
  ``DROP_COUNT`` complete without an error and have no effect.

``CYCLE_BUDGET``
  Limits the cluster phase. A frame's first result beat is valid no later than
  ``CYCLE_BUDGET`` + 64 ``clk`` cycles after the acceptance of its last input beat.

``IRQ_STATUS.FRAME_DONE``
  Set in the ``pclk`` domain when the frame-done event arrives from the core, at most 4
  ``pclk`` cycles after the frame's last result beat is accepted, also when ``rst_n``
  asserts in that time. Cleared by writing 1.

APB access
==========

The slave follows the AMBA 3 APB protocol with ``apb_pready`` and ``apb_pslverr``. The
bridge takes each transfer up in its setup phase, which it recognizes as a cycle with
``apb_psel`` high while it has no transfer in hand. It samples ``apb_paddr``,
``apb_pwrite`` and ``apb_pwdata`` in that cycle and never reads ``apb_penable``.

This rests on three rules that every APB requester keeps (AMBA 3 APB Protocol
Specification, sections Write transfers, Read transfers and Operating states):

- The setup phase lasts exactly one cycle and is always followed by an access phase with
  ``apb_penable`` high.
- ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stay stable from the setup
  phase until the access phase ends with ``apb_pready`` high.
- The cycle after that is either idle (``apb_psel`` low) or the setup phase of the next
  transfer.

The bridge holds a transfer from the end of its setup phase until the cycle in which it
drives ``apb_pready`` high, and takes nothing new up while it holds one. Under the rules
above, the first cycle with ``apb_psel`` high after an idle cycle or a completion is
therefore always a setup phase, and every transfer is taken up exactly once. Sampling in
the setup phase sees the same address and data as the access phase would, because the
requester holds them.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Access
     - Effect
     - ``apb_pready``
   * - ``IRQ_STATUS`` or ``IRQ_ENABLE``
     - Answered by the bridge. A write takes effect on the clock edge that ends the setup
       phase, and a read returns the value before that edge
     - High in the first cycle of the access phase
   * - Any address while the core reset is seen in the ``pclk`` domain
     - Refused with ``apb_pslverr`` and ``apb_prdata`` = 0, no effect
     - High in the first cycle of the access phase
   * - Any other address
     - Passed to the core domain at the end of the setup phase. A write takes effect in
       the core before ``apb_pready`` rises
     - Low until the core's answer has crossed back, then high for one cycle

The wait states of an access to the core depend on the phase between the clocks and must
not be relied on, but ``apb_pready`` rises no later than the eighth ``pclk`` cycle of the
access phase while both clocks run at their nominal rates. At other allowed rates it rises
no later than 4 ``pclk`` cycles plus 8 ``clk`` cycles into the access phase.
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from registers (``apb_pready`` is
also forced low by ``presetn``), and ``apb_pready`` is high only in the cycle that
completes an access. ``apb_prdata`` and ``apb_pslverr`` change only on the edge that raises
``apb_pready`` and under ``presetn``, so they keep their values until the next answer.

A requester that breaks the rules above is not supported. For example, one that keeps
``apb_psel`` and ``apb_penable`` high for a cycle after the completion would have that
cycle taken up as a second transfer, and a write would be applied twice. Address or data
that change after the setup phase are ignored.

Test ``apb`` of the testbench runs three bursts in which ``apb_psel`` stays high and each
setup phase follows a completion in the next cycle (reset values and writes with RUN at
0, refused writes while the core is busy, and the ``FRAME_DONE`` clear). Every read, every
``apb_pslverr`` and the wait states of the bridge's own registers are checked, and
``apb_pready`` must be low in every setup phase of a burst. The bursts run at one phase
between the clocks only, and none is cut by a reset or runs in test mode.

An access completes with ``apb_pslverr`` high, ``apb_prdata`` = 0 and no effect in these
cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Wait states
   * - Unmapped address, read or write
     - As for any access to the core
   * - Write to a ``const`` register while ``STATUS.BUSY`` is 1
     - As for any access to the core
   * - Any access while the core reset is seen in the ``pclk`` domain, including
       ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - None, ``apb_pready`` is high in the first cycle of the access phase

Interrupt
=========

``irq`` is high while ``IRQ_STATUS.FRAME_DONE`` and ``IRQ_ENABLE.FRAME_DONE`` are both 1.
It is a level in the ``pclk`` domain and falls when software writes 1 to
``IRQ_STATUS[0]``, clears the enable, or asserts ``presetn``. A frame is completed when
its last result beat is accepted. One completed frame gives one event, also when ``rst_n``
asserts right after that beat, and a discarded frame gives none. Only ``presetn`` can lose
the event of a completed frame (see Where requests meet).

Resets
======

Each reset must be held low for at least 8 ``pclk`` periods and 64 ``clk`` periods (80 ns
at the nominal clocks), with both clocks running. The specification derives the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - From the asserting edge on, ``rng_ready`` and ``res_valid`` are 0, so no beat is
       transferred in either direction. Every core register returns to its reset value
       (``RUN`` = 0, constants as in the table). A frame in progress, whose last result
       beat has not been accepted, is discarded with no further results and no
       ``FRAME_DONE``. A frame whose last result beat was accepted before ``rst_n``
       asserted sets ``FRAME_DONE`` as usual, and ``irq`` rises if it is enabled.
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values through the reset, and the
       reset raises no ``FRAME_DONE`` of its own. No APB access is replayed.
   * - ``presetn`` alone
     - ``apb_pready`` and ``irq`` are 0 from the asserting edge on. ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and the bridge return to reset. The core keeps running, and a frame
       in progress completes normally on the result stream. No APB access is replayed.
   * - Both
     - Everything returns to reset.

After ``rst_n`` is released, software must load the constants again before setting
``RUN``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to a constant during a frame
     - Refused with ``apb_pslverr``. The register and the frame's results are unchanged.
   * - Write to a constant in the cycles around the acceptance of ``rng_sof``
     - Order free, but consistent: either refused with no effect on any frame, or applied
       before the frame so that the whole frame uses the new value.
   * - ``CTRL`` write clearing ``RUN`` around the acceptance of ``rng_sof``
     - Order free: either the beat is accepted and the frame runs to the end, or
       ``rng_ready`` is low before the beat is offered.
   * - ``CTRL`` write during a frame
     - Applied. The frame runs to the end whatever ``RUN`` becomes.
   * - Clear of ``SOF_ERROR`` in the cycle a new error sets it
     - The bit stays set.
   * - Clear of ``FRAME_DONE`` in the ``pclk`` cycle a new event sets it
     - The bit stays set.
   * - Access while the core reset is seen in the ``pclk`` domain
     - Refused at once with ``apb_pslverr``, no effect.
   * - Access in flight when ``rst_n`` asserts
     - Order free: it completes normally or with ``apb_pslverr``. Either way, every core
       register holds its reset value once the reset has ended.
   * - ``rst_n`` asserts around the acceptance of a frame's last result beat
     - If the beat is accepted, the frame has completed, and its ``FRAME_DONE`` is set and
       kept through the reset. Otherwise the frame is discarded with no ``FRAME_DONE``.
   * - Access in the first cycles after ``rst_n`` is released
     - Up to 4 ``pclk`` cycles after the release, an access may be refused with
       ``apb_pslverr`` and no effect. Otherwise it completes normally with its effect.
   * - Access in flight when ``presetn`` asserts
     - Abandoned, with no completion seen. Order free whether the request is applied, but
       it is applied at most once and never after ``presetn`` is released.
   * - Access in the first cycle after ``presetn`` is released
     - After extra wait states while the bridge leaves reset, it is answered as any other
       access.
   * - Frame ends while ``presetn`` is low or being released
     - Order free whether ``FRAME_DONE`` is set. It is never set twice for one frame and
       never without a frame.
   * - Beats before the first ``rng_sof``, or after ``rst_n`` in mid-frame with
       ``RUN`` set again
     - Accepted and discarded until a beat with ``rng_sof``, each setting ``SOF_ERROR``.
   * - ``rng_sof`` in mid-frame
     - The partial frame is discarded and the new frame starts at pixel 0.
   * - A join when 512 queue entries are held
     - Dropped: this pop neither labels nor pushes the neighbour, ``DROPPED`` is set and
       ``DROP_COUNT`` counts it. A later pop or seed can still label the pixel.
   * - Eligible pixels left after label 255's cluster
     - No label 256. The cluster phase ends, ``EXHAUSTED`` is set, and those pixels keep
       label 0, unless the cycle budget is reached first.
   * - Cycle budget reached
     - The cluster phase ends, ``TRUNCATED`` is set, and the cluster in progress (if any)
       is the last record, with its ``TRUNCATED`` bit. The labelled pixels are a prefix of
       the untruncated BFS order. ``EXHAUSTED`` is not set, also when the budget cuts label
       255's cluster or is reached while the engine looks for an eligible pixel after it.
   * - Two pops reaching the same neighbour
     - The labels equal those of a sequential BFS, whatever the pipeline timing.

Throughput figures
==================

The testbench prints two figures, and sign-off holds them to the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - Line
     - Definition
     - Limit
   * - ``FIGURE frame_cycles N``
     - Printed once by every run that completes a frame, for its longest frame: cycles from
       the acceptance of the frame's last input beat to the acceptance of its last result
       beat, less the cycles in which ``res_valid`` was high and ``res_ready`` low.
     - 32,000
   * - ``FIGURE full_frame_cycles N``
     - Printed by the run whose frame has all 8,192 returns non-ground and every pair of
       neighbours joining, so that all of them form one cluster: cycles from the acceptance
       of its last input beat to its first valid result beat.
     - 16,500
