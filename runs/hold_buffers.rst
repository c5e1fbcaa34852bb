Hold buffers of rel3
====================

Release 1.1 (run rel3) carries 6,602 hold buffers, all BUFx2_ASAP7_75t_R. The stage
logs count them as 5,012 at the clock-tree stage, 313 in the shift stage and 1,277 at
global route, and every one of them is still in ``6_final.odb``. The clock-tree log
prints ``Inserted 3664 hold buffers`` while the instance count grew by 5,012, all of them
named ``hold<N>``. Only 5,075 of the buffers sit at the top level; the others are placed
inside the hierarchy (``cluster/pixel_bank[3].port/hold...``), so a search for top-level
``hold<N>`` names undercounts.

We read the paths through the buffers on the rel3 stage databases, with the stage's own
SDC and parasitics (``4_1_cts.odb`` and ``4_2_shift_hold.odb`` on placement estimates,
``5_1_grt.odb`` after a fresh ``global_route`` with the stage's layer adjustments). For
each stage we wrote every hold path under 80 ps at FF and SS
(``report_checks -path_delay min -format full_clock_expanded``) and kept the paths that
run through a buffer added at that stage. The slack before repair is the slack less the
delay of every hold buffer on the path, so it also drops the wire that a buffer splits.

Where they are
--------------

.. list-table:: Hold buffers on rel3 by endpoint class (median FF figures in ps)
   :header-rows: 1

   * - Class
     - CTS
     - Shift
     - Global route
     - Library hold
     - Clock skew
     - Launch to pin
     - Slack before repair
   * - Scan link (Q to SI)
     - 3,449
     - 151
     - 1,239
     - 5.0
     - 27.7
     - 28.3
     - 3.4
   * - Macro input
     - 895
     - 5
     - 21
     - 50.0
     - 73.8
     - 53.0
     - -48.8
   * - Input port to register
     - 240
     - 6
     - 10
     - 4.8
     -
     -
     - -12.9
   * - Register behind a clock gate
     - 15
     -
     -
     - 5.2
     - 31.9
     - 40.4
     - -2.7
   * - APB domain
     - 2
     - 127
     -
     - 4.8
     -
     -
     - -18.0
   * - Reset pin (shift)
     -
     - 12
     -
     -
     -
     -
     - -54.4
   * - Scan enable (shift)
     -
     - 1
     -
     -
     -
     -
     - 10.1
   * - Not on a path under 80 ps
     - 411
     - 11
     - 7
     -
     -
     -
     -

The figures are from the clock-tree stage, except for the shift-only classes. The
uncertainty is 8 ps everywhere, and the repair margin was 10 ps at the clock-tree and
shift stages and 15 ps (25 ps at macro pins) at global route. CRPR is on
(``sta::crpr_enabled`` reads 1) and gave back a median of 15.2 ps on scan links and
19.2 ps on macro pins. No endpoint needed a buffer at SS alone. Of the endpoints that
got buffers at the clock-tree stage, 2,121 were under the margin at FF only and 643 at
both corners, so the fast corner decided every buffer.

A BUFx2_ASAP7_75t_R hold stage gives a median of 14.1 ps at FF (10.7 to 37.1 ps over
4,794 stages) and 30.6 ps at SS at the clock-tree stage.

Causes
------

Scan links are three quarters of the buffers. The SDFH cells check SI hold whatever
``scan_en`` holds, so the clock-tree stage repairs the chains in func already. A link
from Q to SI has no logic (28.3 ps from the launching clock pin), and the chain order
crosses leaves of the register tree, so the capturing flop is clocked 27.7 ps later.
With the 5.0 ps hold time, 8 ps uncertainty and 10 ps margin the link misses by a few
picoseconds, and the repair then adds one 14 ps buffer or more.

Macro inputs take 921 buffers on 241 pins (about four per pin). The macros are clocked
73.8 ps after the registers that launch into them at FF, because each macro clock
buffer is one BUFx12 below a leaf's feed net and drives 80 to 135 um to a pixel bank.
Added to the 50 ps hold time of the fakeram model, that leaves 49 ps to make up with
BUFx2 stages. The same late clock helps setup, and the worst setup path at sign-off
ends at a pixel bank behind two of these buffers (77 ps at SS).

At global route, 821 of the scan-link endpoints that got a buffer there were between
10 and 15 ps before any hold buffer. They had passed the clock-tree margin and were
buffered only because global route asks for 5 ps more. No clock-tree buffer was
removed by a later stage, so the two repairs add up and never undo each other.

In shift, the APB registers take the core clock through the test clock leg, which is
chosen to meet the core's mean arrival at SS. The paths from the APB and reset ports
into these registers (capture at 232 ps at FF) took 139 buffers.

Proposed fixes
--------------

The savings are upper bounds from the counts above, read before any fix was made.

.. list-table::
   :header-rows: 1

   * - Fix
     - Buffers at stake
     - Risk
   * - Order each chain by register-tree leaf, so that most Q to SI links share a leaf
     - up to 4,839
     - low; the scan stitch and ``scan_flush`` must be rerun
   * - Drive each macro clock buffer from a net one level higher, to cut the 74 ps skew
     - up to 921
     - medium; setup at the pixel-bank inputs has 46 ps at sign-off
   * - Give global route the clock-tree margin at scan links only
     - about 821
     - low; shift timing is at 100 MHz
   * - Hang the test clock leg for the FF corner in shift
     - up to 139
     - low; shift setup has over 2.8 ns

Fixes in the flow
-----------------

Two of the fixes went into the clock-tree stage. The chains are restitched there leaf by
leaf once the tree is built (specification, section Hold repair), and each macro clock
buffer is fed two levels above its nearest leaf instead of one. Both runs below start
from the same placement as ``grt-r15`` (commit 0f53cc7 with the other changes of
release 1.2, seven threads), and all three route with the layer plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-r15``
     - ``grt-r15c`` (chain order)
     - ``grt-r15d`` (and macro clock)
   * - Hold buffers at the clock tree
     - 4,455
     - 2,041
     - 1,600
   * - Hold buffers in shift
     - 374
     - 236
     - 244
   * - Hold buffers at global route
     - 1,341
     - 316
     - 297
   * - Total
     - 6,170
     - 2,593
     - 2,141
   * - Setup before and after repair at global route
     - -20.0 ps, +48.7 ps
     - -14.2 ps, +50.7 ps
     - +12.6 ps, +51.2 ps
   * - Hold at FF and SS after legalization
     - +15.0 ps, +34.8 ps
     - +15.0 ps, +36.3 ps
     - +15.0 ps, +34.3 ps
   * - Cell area
     - 27,681 um2
     - 27,422 um2
     - 27,389 um2

The chains keep their flops, 889 or 890 each, spread over 88 to 182 clock leaves per
chain. The pixel banks' clock arrived 18 ps earlier at SS (about 370 to 379 ps against
389 to 397 ps at the clock-tree stage), and setup before repair improved rather than
lost, because the worst paths start at the queue and pixel-bank reads. The restitched
chains of ``grt-r15d`` pass ``scripts/scan_flush.py`` on a netlist written from its
global-route database (8 chains, 479 s). The other two fixes (the global-route margin at
scan links and the test clock leg in shift) were not tried.

One level further up (``grt-r15e``, three levels above the leaf, same placement) went too
far. The pixel banks' feed nets then ran 155 to 198 um from their drivers, banks 2 to 4
were clocked about 30 ps later at FF than in ``grt-r15d`` (244 to 250 ps against 212 to
216 ps), and the clock tree needed 1,800 hold buffers against 1,600. Shift (155) and
global route (275) needed fewer, but the total was 2,230, setup before repair fell to
-4.7 ps, and after repair it reached +50.1 ps with hold at +15.0 ps at FF. The flow
keeps two levels.

Release run rel5 built the database of ``grt-r15d`` again and inserted the same 1,600,
244 and 297 buffers, all ``BUFx2_ASAP7_75t_R`` from the hold list; the ECO inserted none,
and ``make check_cells`` finds all 2,141 in the final layout. rel5 has 65,732 placed
cells against rel3's 70,448.

Counted by class on the global-route database of ``grt-r15d``, again with the func SDC
and placement estimates, the remaining buffers are:

.. list-table::
   :header-rows: 1

   * - Class
     - rel3, ``6_final.odb``
     - ``grt-r15d``, ``5_1_grt.odb``
   * - Scan link
     - 4,765
     - 1,142
   * - Macro input
     - 1,325
     - 598
   * - D, APB domain
     - 137
     - 177
   * - D, through logic
     - 317
     - 149
   * - D, no logic
     - 32
     - 37
   * - D, gated capture
     - 15
     - 34
   * - Reset and unclassified
     - 11
     - 4
   * - Total
     - 6,602
     - 2,141

Counting script
---------------

``scripts/hold_buffers.tcl`` counts the buffers of one database by the class of the
least-slack endpoint that each one reaches. On rel3's ``6_final.odb`` with the func SDC
and placement estimates it printed::

    class                 buffers  endpoints   hold slack
    scan link                4765       3490          9.6
    macro input              1325        235          8.9
    D, through logic          317        112          6.9
    D, APB domain             137         47         28.5
    D, no logic                32         32         10.1
    D, gated capture           15         11          9.0
    unclassified                6          0      untimed
    reset                       5          0      untimed
    total                    6602

It names the six that it cannot classify. Three, inside
``registers/tables[2].words[9].word``, reach no endpoint within four logic levels (each
drives an INVx1 of the word, see Hold buffers without a load below), two reach a func D
pin and a scan link at once, and one feeds an output port and scan enable. On ``3_3_place.odb``,
which has no hold buffer, it stops with ``FLW-0060``. It was not run with a SPEF or with
the shift SDC. Its totals differ from the path reading above (1,325 against 921 macro
buffers) because a buffer on a shared driver counts once, at its least-slack endpoint.

Hold buffers without a load
---------------------------

The script first printed "no load" for a buffer whose forward search found no endpoint,
and the integration notes read that as three buffers of rel3 that drive nothing. A direct
count of the output loads of every ``hold<N>`` instance (pins and ports on the output
net) finds none without a load in rel3's ``4_1_cts``, ``4_2_shift_hold``, ``5_1_grt``,
``6_1_eco`` and ``6_final`` databases, nor in rel5's ``6_final``. The three of rel3 drive
``_47_``, ``_39_`` and ``_44_``, INVx1 gates inside the word, whose endpoints lie more than
four logic levels on. So no stage of the flow leaves a hold buffer without a load, and
there was no cause to remove. The script now names such a buffer as one with no endpoint
within four logic levels, and ``make check_cells`` has an item ``hold_loads`` that fails
on any hold cell in the final layout whose output reaches no pin or port. It failed on a
copy of rel5's final database with the load of ``hold7505`` cut, and passes on rel5 with
none.

What was not checked
--------------------

The slack before repair subtracts the
buffers' delay from a path that was placed again after the repair, so it is an estimate.
Paths over 80 ps of slack were not written, which leaves 429 buffers unclassified here.
The causes at the APB and reset ports in shift were read from the path totals only.

Pixel-bank setup path
---------------------

The 506 ps in the release record of rel3 is the sum of five stages from the launching
QN (434.1 ps) to the OR2x2 output (940.1 ps), not one stage. The OR2x2
(``cluster/loop/_13604_``, net ``cluster/label_write[0]``, 9 loads) takes 98.0 ps with
the sign-off SS parasitics and 95.7 ps at global route::

    grt      9   26.2  159.4   95.7  962.4 v cluster/loop/_13604_/Y (OR2x2_ASAP7_75t_R)
    signoff  9   28.8  176.3   98.0  940.1 v cluster/loop/_13604_/Y (OR2x2_ASAP7_75t_R)

.. list-table:: OR2x2 stage of rel3, SS
   :header-rows: 1

   * - Parasitics
     - Load
     - Slew
     - Cell delay
     - Wire to place1599
     - Worst slack through it
   * - Global route
     - 26.2 fF (20.2 fF wire)
     - 159.4 ps
     - 95.7 ps
     - 23.4 ps
     - 68.1 ps
   * - Sign-off SPEF
     - 28.8 fF
     - 176.3 ps
     - 98.0 ps
     - 28.5 ps
     - 46.0 ps

The global-route estimate saw 2.6 fF less load and 2.3 ps less delay. The worst path
through the cell had 68.1 ps of slack at global route, above the 50 ps setup margin, so
the repair had no reason to touch it, and it meets sign-off by 46.0 ps. The slow
stages on that path are the weak drivers ahead of it (``_06715_`` INVx1 at 133.5 ps,
``place1599`` BUFx2 with fanout 25 at 142.7 ps, ``_437_`` NAND2x1 at 140.9 ps).
