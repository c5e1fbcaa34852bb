Setup on release 1.2 against release 1.1
========================================

Release 1.1 (rel3) signed off with +46.0 ps of setup on ``clk`` at SS, and release 1.2
(rel5) with +27.1 ps. We read the 20 worst setup paths of rel5 at sign-off (6_final.odb
with the sign-off ``SS.spef``) and the same start and end points at global route
(``5_1_grt.odb`` with its estimate). The session gives the sign-off tool's worst path to
the tenth of a ps (launch clock 310.7 ps, capture 262.3 ps, CRPR 13.1 ps, setup 36.4 ps).

Both releases repair at global route until every path has 50 ps of setup, and both stop
there (rel3 +50.2 ps, rel5 +51.2 ps). What signs off then depends on what the paths near
50 ps lose by sign-off. rel3's paths at 50 to 60 ps all gained, and its +46.0 ps came from
a macro input path that had +100.8 ps at global route. rel5's worst path had +53.5 ps at
global route and lost 26.4 ps.

The worst paths
---------------

Twelve of the 20 start at ``cluster/loop/half_c1`` and end at the operand flops of the
loop's multipliers, and eight start at ``valid_c2`` and end at ``buffer/slots``:

.. code-block:: text

    start    end               sign-off  skew  data    grt   skew  data    loss  clock  data
    half_c1  multiplier_a[0]     27.1    35.2  1111.2  53.5  30.8  1090.0  26.4   4.5   21.2
    half_c1  multiplier_b[1]     31.9    40.8  1106.0  51.7  33.8  1093.6  19.7   7.0   12.4
    half_c1  multiplier_a[8]     32.1    35.0  1110.3  51.2  30.9  1095.9  19.2   4.1   14.4
    valid_c2 buffer/slots[68]    52.1    16.4  1117.2  61.6  14.4  1110.0   9.4   2.0    7.2

The 21.2 ps of data loss on the worst path is wire, on three nets of fanout 32 to 35
(``place2790`` to ``_11244_/C`` 33.0 against 44.6 ps). The cells are the same in both
databases, and the nets lie on the layers of their global routes, M2 to M5. The far sinks
see more resistance once routed, which the estimate does not show (see
``runs/grt_estimate_rel5.rst``).

Skew
----

Of the worst path's 48.4 ps between launch and capture clock, CRPR takes back 13.1 ps. The
two flops share only the root buffers: placement put ``half_c1`` at x = 119.5 um, east of
the tree's first split (x = 102.9 um), and all 32 operand flops west of it. Of the 35.2 ps
left, 18.6 ps is the 5% derate on the unshared branches, and 16.6 ps is imbalance at the
level-5 buffers and the leaves. On rel3 the same pairs shared a level-5 net or a level-3
net and had 5 to 14 ps of skew. The macro clock buffers are not the cause (each side
carries one, near the queue banks), nor is the chain restitch, which changes SI links
only: every ``cluster/loop`` flop is on the same leaf in ``4_1_cts.odb`` and
``6_final.odb``.

The clock-tree stage asks the tree builder for no skew target, because
``clock_tree_synthesis`` of the installed OpenROAD takes none. Its spread of register
clock arrivals at SS is the same on both releases:

.. list-table::
   :header-rows: 1

   * - Stage
     - rel3
     - rel5
   * - Clock tree
     - 98.3 ps
     - 85.4 ps
   * - Global route
     - 62.0 ps
     - 68.5 ps
   * - Sign-off
     - 58.8 ps
     - 59.8 ps

Structure left by repair
------------------------

The same logic on the worst path is 199.8 ps slower on rel5 than on rel3. rel5 has a
BUFx2 ahead of the fanout-32 inverter, and it left an AO21x1 and an INVx1 in RVT at fanout
5 and 8 with 171 and 224 ps of slew, where rel3 had them in SLVT and the inverter as INVx2.
Repair stopped at +53.5 ps on rel5 because the path met its 50 ps margin.

Fix
---

The ECO now swaps the cells on each path under 50 ps to their next faster flavour (RVT to
LVT, LVT to SLVT) on the extracted database, before its hold swaps. A swap keeps the
footprint and pins, so nothing is routed again. Flops, clock-tree cells, macros and cells
with 20 ps of hold or less are left alone, and SLVT stays half a point under its cap.
``replace_cell`` drops the parasitics read for the swapped cells' nets (a first trial read
-876 ps with no failing path reported), so the SPEF is read again after each round.

On rel5's filled database (``eco.tcl`` of commit 0321ebb):

.. code-block:: text

    extracted before ECO: setup 27.1 ps, hold 5.7 ps
    ECO setup swap round 1: 16 cells to a faster flavour, setup 52.1 ps, hold 5.7 ps, SLVT 26.17%
    ECO swap round 1: 8 cells to a slower flavour, setup 52.1 ps, hold 5.7 ps

A target of 75 ps swapped 324 cells for +76.6 ps and an SLVT share of 26.23%. We kept 50,
which is above release 1.1 and needs few swaps. Repair at global route to 75 ps instead
gave +83.5 ps there (31 cells resized, 7 buffers) and about +67 ps at sign-off when each
endpoint's rel5 loss is added, but that was not routed.

What was not run
----------------

Neither fix was routed, extracted and signed off on rel5; release run rel6 carries the
ECO swap. Shift mode and TT were not read.
