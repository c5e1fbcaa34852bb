Release run rel6 (release 1.3)
==============================

``make release THREADS=8`` ran in a fresh clone of commit 0321ebb with an empty build
folder, and nothing touched the clone until its verdict. The RTL, constraints, layer RC
and stage margins are release 1.2's. The commit differs from release 1.2 (rel5, 3632490)
in these stage inputs:

- The block facts sit in ``flow/block``, which gives rel5's global-route database byte for
  byte on rel5's netlist (``block_facts.rst``).
- The scan stage orders the chains by clock domain, and the clock-tree restitch keeps the
  domains apart (``chain_domains.rst``).
- The ECO swaps cells on paths under 50 ps of setup to a faster flavour, and reads the
  SPEF again after every round of swaps (``setup_rel5.rst``).
- ``check_cells`` fails on a hold cell without a load (``hold_buffers.rst``).

Up to global route rel6 matched trial s8a (five threads) in its hold-buffer counts and its
slack at every stage.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 5 min 18 s, 63,057 cells
   * - global placement
     - 3 min 21 s
   * - placement
     - +9.9 ps setup at SS with ideal clocks; 24.8% SLVT of 69,092 instances
   * - scan, clock tree, shift stage
     - chains cross clock domains at one link at both stages (rel5: 72 and 12);
       1,646 hold buffers at the tree and 224 in the shift stage (rel5: 1,600 and 244)
   * - global route
     - no overflow; +8.3 ps before repair, +50.3 ps after, hold +14.6 ps at FF;
       310 hold buffers (297); M7 9,750 um and 189 nets over 20 um in the guides
   * - detailed route
     - 0 violations after five passes (11,030, 1,174, 648, 3, 0), 116 min 22 s on eight
       threads
   * - ECO
     - 155 cells to a faster flavour for setup and 5 to a slower one for hold, no routed
       repair; accepted in all four views (func SS setup +27.1 before, +53.9 ps after;
       func FF hold +6.0 and +12.0 ps; shift FF hold +6.0 and +12.1 ps)

Sign-off
--------

``signoff run --record`` gave ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record were not applicable. After the own checks,
``signoff run --release`` gave ``SIGNOFF PASS`` with 29 checks, the record among them
(18 of 18 items). ``make release`` then ended with an error, because ``stage_margins``
had failed (Own checks).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - rel5 (release 1.2)
     - rel6 (release 1.3)
   * - setup slack, func
     - +27.1 ps SS, +207.9 TT, +282.3 FF
     - +53.9 ps SS, +199.3 TT, +276.5 FF
   * - setup slack, shift
     - +2,885 ps SS
     - +3,002 ps SS
   * - hold slack, func
     - +22.4 ps SS, +10.9 TT, +3.4 FF
     - +26.7 ps SS, +19.7 TT, +12.0 FF
   * - hold slack, shift
     - +21.1 ps SS, +11.6 TT, +3.4 FF
     - +26.7 ps SS, +19.7 TT, +12.1 FF
   * - ir
     - 0.77% on VDD, 0.66% on VSS
     - 0.77% on VDD (5.38 mV at the cluster table), 0.65% on VSS (4.56 mV)
   * - electrical
     - worst slew 302.7 ps at SS; worst load 18.3 fF
     - worst slew 303.7 ps at SS against 320 ps; worst load 18.3 fF against 23.0
   * - clocks
     - mean 281.6 ps, skew 59.8 ps, port skew 35.0 ps, slew 21.1 ps
     - mean 282.0 ps, skew 61.5 ps, port skew 35.0 ps, slew 21.6 ps
   * - drc, lvs, routing
     - pass; 323,800 um, 607,415 vias, 9,296.6 um on M7
     - pass; 324,016 um, 607,373 vias, 9,424.2 um on M7
   * - power
     - 50.1 mW
     - 50.1 mW (36.4 mW in the macros)
   * - area
     - 8,838.1 um2 of cells, 65,732 placed cells
     - 8,841.0 um2 of cells, 65,771 placed cells; die unchanged

The worst setup path before the ECO ran from ``cluster/loop/valid_c2`` into the address
of ``queue_bank[0]`` at +27.1 ps, and the swaps lifted the block to +53.9 ps. The worst
setup path is now the ``res_ready`` input, with its 680 ps budget, to
``result_output/used[5]``. The worst hold path is still ``scan_in[0]`` to the SI of the
chain-0 head ``cluster/pixel_bank[2].port/request_valid``, now at +12.0 ps at FF, and in
shift a scan link into ``cluster/loop/buffer/slots[107]`` at +12.1 ps. The excerpts are in
``worst_paths_rel6.rst``.

The one link between clock domains, from ``cluster/loop/beam_c6[4]`` to the SI of
``apb_bridge/apb_prdata[8]``, has +33.4 ps of shift hold at FF and +81.5 ps at SS at
sign-off, and in func it is timed as a crossing (+1,084.6 ps against its 1,250 ps
maximum delay). On rel5 the 12 links between domains had 15.0 to 35.1 ps of shift hold at
FF.

Layer RC
--------

``layer_rc`` passed on every item with the values fitted on route-rel2::

    PASS M5 C: median estimate/extracted 1.042 over 604 nets
    PASS M6 C: median estimate/extracted 0.998 over 441 nets
    PASS M7 R: median estimate/extracted 0.992 over 56 nets
    PASS M7 C: median estimate/extracted 0.941 over 56 nets

M2 to M4 read 0.999 to 1.006.

Own checks
----------

- ``check_floorplan``: pass.
- ``scan_flush``: pass, 8 chains in the clock-tree stage's order, 309 s.
- ``four_state``: pass, 24 s.
- ``check_cells``: pass; 26.16% SLVT of 65,771 cells without physical-only cells; 2,180
  cells inserted by hold repair (1,646 at the tree, 224 in the shift stage, 310 at global
  route), none outside the hold list, all in the layout as inserted, and none without a
  load.
- ``clock_report``: written for both modes at both corners.
- ``layer_rc``: pass, 12 of 12 (above).
- ``stage_margins``: FAIL on two items. No endpoint that a stage passed with its written
  margin fails at sign-off. Of the 200 worst setup endpoints at global route (50.4 to
  67.8 ps), 137 lie more than 60 ps below their sign-off slack, the largest 163.8 ps at
  ``cluster/queue_bank[0].ram/ram/wd_in[16]``. The SI pin of ``apb_bridge/apb_prdata[8]``
  is timed for hold at placement and is a crossing at sign-off (``chain_domains.rst``).
- ``macro_ir``: pass, at most 3.42 mV (0.49%) across the stacks.
- ``check_abstract``: pass on every item.

The window and the ECO
----------------------

To split the 137, we timed the routed block before the ECO (``5_3_fill.odb`` with the
flow's own extraction, ``scripts/stage_slacks.tcl`` as ``make stage_margins`` runs it) and
ran ``scripts/stage_margins.py`` with those slacks in place of sign-off's::

    200 worst setup endpoints at global route: slack 50.4 to 67.8 ps, largest difference to sign-off 69.6 ps registers/tables[0].words[28].word/value[12]$_SDFF_PN0_/D
    FAIL grt worst 200: 38 outside 60 ps of their sign-off slack

So 38 come from the global-route estimate on the register file's reset paths, as on rel5
(``grt_estimate_rel5.rst``), and 99 from the ECO's 155 setup swaps, which make the routed
paths faster than the netlist that global route timed: ``wd_in[0]`` of ``queue_bank[0]``
reads 50.4 ps at global route and 194.3 ps at sign-off. The window compares two different
netlists there, and setup recovered after routing will always widen it. Recovering the
setup in the global-route repair would keep the two netlists alike.

Outcome
-------

Release 1.3 is signed off: SIGNOFF PASS with ``--record`` and with ``--release`` from one
clean clone of 0321ebb. Against release 1.2 it recovers setup (+53.9 ps against +27.1,
above release 1.1's +46.0) and hold at FF (+12.0 ps against +3.4), keeps the layer RC and
every other own check, and crosses clock domains at one scan link instead of 12. It
misses no bar that release 1.2 met. ``stage_margins`` fails on both releases: on rel6 38 of
the 200 worst endpoints lie outside the window before the ECO and 137 after it, and one SI
pin is timed for hold at placement only. So requirements 1 and 2 are met on release 1.3
and requirement 3 is not. The SoC should take release 1.3.

The correlation record of this run, ``runs/correlation_rel6.rst``, holds the layer RC and
stage-margin tables, made by ``make correlation_record RUN=rel6`` in the run's clone after
its verdict.
