Release run rel1
================

``make signoff THREADS=8`` ran once in a fresh clone with an empty build folder, from
synthesis to GDS, the hand-off views, the sign-off command with ``--record`` and the own
checks. The clone was taken at commit 4e32984 and moved forward to b7c98a4 in three steps
while the flow ran; those steps changed only files read after them (the ECO stage's
hold swaps, ``scan_flush``, the pending list and the records). The ECO stage's input stamp
had already been taken with the older script, so the own checks' recursive ``make`` saw
its inputs changed and ran the ECO, final and extraction stages again before checking.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 63,057 cells (sign-off ``size``: 58,942 without buffers and ties)
   * - placement
     - +20.4 ps setup at SS with ideal clocks; 25.3% SLVT of 68,689 instances; 656 tie
       cells, one for each load
   * - clock tree, shift stage
     - test clock leg 15.2 ps from the core mean; 331 shift hold buffers, shift hold
       +9.3 ps at FF
   * - global route
     - no overflow; +30.1 ps setup at SS, hold +15.0 ps at FF and +35.3 ps at SS; 1,348
       hold buffers
   * - detailed route
     - 0 violations after five passes (11,040, 1,102, 508, 2, 0), 327,379 um of wire,
       99 min 52 s
   * - ECO
     - extracted: +12.9 ps setup at SS, +0.6 ps hold at FF; 12 flavour swaps, no routed
       repair (hold stayed +0.6 ps, on a path with nothing left to swap)

Sign-off
--------

Verdict: ``SIGNOFF FAIL``, 26 checks passed, ``ir`` and ``electrical`` failed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable (no freeze
list, no antenna rules in the kit, no rebuilt views listed, no hardened blocks, no
planted faults; the first ``--record`` run writes ``runs/signoff.csv`` and compares
nothing).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - rel1
   * - setup slack
     - +12.9 ps (func, SS); func +210.2 ps at TT and +294.7 ps at FF; shift +2,550 ps at SS
   * - hold slack
     - +9.8 ps (shift, FF); func +10.2 ps at FF, +31.7 ps at SS
   * - clocks
     - mean register arrival 283.4 ps at SS (func), skew 65.4 ps, registers at ports within
       34.6 ps of the mean, clock slew 37.0 ps; pass
   * - drc
     - 0 markers outside the rules that stock blocks break (21,864 markers in those)
   * - lvs, routing
     - pass
   * - power
     - 50.2 mW on the workload, 36.4 mW of it in the macros (Liberty and the
       specification's additions)
   * - ir
     - 2.64% on VDD and VSS at (56.97, 204.9), against 2%: FAIL
   * - electrical
     - 98 pins over the 320 ps slew limit at SS, 19 at TT and FF: FAIL
   * - area
     - die 206.4 x 247.6 um (aspect 1.1996), 9,051.5 um2 of cells, 55.1% utilization,
       69,702 placed cells without fill and taps
   * - bench, coverage, mutants
     - frame 18,070 cycles, full-frame cluster 16,432; 98.2% lines, 97.0% branches;
       96.7% and 95.0% of mutants caught

Worst setup path (func, SS), shortened::

    0.3120 ^ cluster/queue_bank[0].ram/ram/clk (fakeram7_256x32)
    0.5518 ^ cluster/queue_bank[0].ram/ram/rd_out[17] (fakeram7_256x32)
    0.7866 ^ cluster/loop/_07177_/Y (INVx1_ASAP7_75t_SL)          fanout 8
    1.1920 v cluster/loop/place1479/Y (BUFx2_ASAP7_75t_R)          fanout 29
    1.4329 ^ cluster/loop/multiplier_a[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.5167     capture clock at the register (latency 266.7 ps)
    1.4459     data required time (uncertainty 40.0, CRPR +13.2, setup 44.0)
    0.0129     slack (MET)

Worst hold path (shift, FF), shortened::

    0.1560     input external delay, counted from a register's clock pin
    0.1683 v hold9883/Y (BUFx2_ASAP7_75t_R)
    0.1893 v input3522/Y (BUFx2_ASAP7_75t_R)
    0.2016 v cluster/pixel_bank[2].port/request_write$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
    0.1808     capture clock at the register
    0.1918     data required time (uncertainty 8.0, hold 3.0)
    0.0098     slack (MET)

The full reports are in the build (``build/signoff/tenerife_seg/timing``), not in the
repository.

Misses
------

- ``ir``: 2.64%. With the M8 straps of route-l2b the same check read 1.99%; they were
  removed because the rail stacks of the other supply passed through them (a VDD-VSS
  short). Read from the check's voltage table, the drop on the M1 pins at y = 200 to
  210 um is 3.3 mV under the M9 strap at x = 41.2 um and climbs to 18.5 mV at x = 56 um,
  where the rows end at the west edge of a queue half (x = 58.6 um); the next strap, at
  x = 62.8 um, lies over that macro. Those row segments are fed from one end only, over
  16 um. The strap placement works per channel and bank, not per row segment; the next
  grid puts a strap near each end of every row segment.
- ``electrical``: six pins on the ``test_mode`` net read 571 to 605 ps. The shift stage
  now gives ``test_mode`` a port buffer, but no repair buffers the net behind it, since
  case analysis holds it constant in both modes. The other 92 pins at SS lie between 321
  and 336 ps, on nets that repair brought to the limit on global-route parasitics. The
  next run builds a tree on ``test_mode`` in the shift stage and repairs slew with a
  margin.

Own checks
----------

Run on the final database and netlist of rel1, by hand while the sign-off command ran,
with the Makefile's commands; ``make signoff`` then ran them again itself, with the same
results, except as noted:

- ``check_cells``: pass; 25.01% SLVT of 69,702 cells without physical-only cells, every
  instance from the lists, only clock-tree cells on the 1,132 clock nets.
- ``layer_rc``: pass, all 12 items, on a block routed with the fitted values (medians
  0.90 to 1.001; M7 C 0.901 over 16 nets).
- ``scan_flush``: pass, 8 chains of 889 or 890 flops, 338 s.
- ``four_state``: pass.
- ``clock_report``: written for both modes at both corners. In func at SS, 7,024
  registers on ``clk`` between 249.0 and 314.4 ps (mean 283.4, skew 65.4), the eight
  macros between 282.2 and 323.1 ps, and 93 registers on ``pclk`` at 95.0 to 97.0 ps.
- ``check_floorplan``: pass (utilization 53.45%, aspect 1.200).
- ``stage_margins``: failed in ``make signoff`` with FLW-0022, because it read the sign-off
  SPEF with the ``|`` divider named in its header while the names keep the database's
  slashes (over 1,000 nets not found). Read with the timer's own divider it passes: no
  endpoint that placement (60 ps), the clock tree (40 ps) or global route (30 ps) passed
  with its setup margin, or with 10 ps of hold, fails at sign-off; the worst setup
  degradation from global route is 46.6 ps, and the 200 worst endpoints there lie within
  49.6 ps of their sign-off slack.

Hand-off views
--------------

``make views`` built every view of the list in the integration notes from the final
database: GDS, LEF, both netlists, SPEF and Liberty at SS and FF (each Liberty view in a
session of its own), and the SDC of each mode.
