Release run rel7 (failed on slew)
=================================

``make release THREADS=8`` ran in a fresh clone of commit 5bd5b04 with an empty build
folder. Against release 1.3 (rel6, 0321ebb) the commit changes two things:

- The frame-done toggle flips on the edge that accepts a frame's last result beat, and the
  ``pclk`` side blocks frame-done events only from the third cycle in which it sees the
  core reset (review row P21).
- The global-route hold repair gives the macros' clock pins the SDC's hold uncertainty
  plus 10 ps and its setup uncertainty, so the macro inputs are repaired to 25 ps under
  the SDC's uncertainties (review row P22).

``signoff run --record`` failed on the electrical check alone, so rel7 is not a release.
It decided the slew margin of the global-route repair.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result (estimated parasitics up to global route)
   * - synthesis
     - 3 min 17 s, 62,901 cells
   * - placement
     - +5.6 ps setup at SS with ideal clocks; 23.3% SLVT of 69,019 instances
   * - clock tree, shift stage
     - 1,782 hold buffers at the tree and 316 in the shift stage (rel6: 1,646 and 224);
       one link between clock domains, at the SI of ``apb_bridge/apb_prdata[30]`` at both
       stages
   * - global route
     - no overflow; +7.1 ps before repair, +57.5 ps after, hold +15.0 ps at FF; 334 hold
       buffers (rel6: 310)
   * - detailed route
     - 0 violations after five passes (10,917, 1,181, 682, 11, 0), 52 min 42 s on eight
       threads
   * - ECO
     - 2 cells to a slower flavour for hold, no routed repair; func SS setup +62.8 ps
       before and +46.2 ps after, func FF hold +11.0 ps before and after

The macro inputs after the global-route repair, from ``reports/grt_macro_hold.rpt``::

    # hold slack at 418 macro input pins after global-route repair, SDC uncertainties, target 25 ps
    corner worst (ps)    under  worst pin
    slow        101.5        0  cluster/cluster_table/ram/addr_in[2]
    fast         25.0        0  cluster/cluster_table/ram/wd_in[40]

The ECO's two hold swaps, ``input4681`` (the ``res_ready`` input buffer) and
``result_output/_4291_``, both SLVT to LVT, lie on the worst setup path, ``res_ready`` to
``result_output/used[5]``, and cost it 16.6 ps. The ECO's own session read a worst hold
of +1.9 ps on ``scan_in[1]`` into an SI pin, where the buffer is RVT and has no slower
flavour, so the worst hold stayed where it was.

Sign-off
--------

``signoff run --record`` passed 27 checks and failed ``electrical``::

    FAIL  electrical   7 of 13 items passed, 419 s
            fail slew/func/SS: 55 pins over; worst registers/_7503_/A1 0.3507 ns (at most 0.32), registers/_7505_/A1 0.3507 ns (at most 0.32)
            fail slew/func/FF: 85 pins over; worst registers/_7503_/A1 0.3599 ns (at most 0.32), registers/_7505_/A1 0.3599 ns (at most 0.32)

The same pins failed in shift. ``signoff run --release``, which ``make release`` runs
even after a failure, passed 28 checks, the record among them (18 of 18), and failed
``electrical`` on the same pins. Every pin over the limit is a load of a high-fanout net in
the register file or the ingest. The worst, ``registers/net3047``, is driven by a BUFx6f
with 60 loads. At global route its far loads read 257.3 ps of slew. Extracted, they read
350.7 ps, with 18.7 fF of wire against 18.4 fF in the estimate, so the estimate reads the
nets' resistance low and not their capacitance. The 55 pins over the limit at SS read
238.7 to 257.0 ps at global route, 1.34 to 1.37 times less than at sign-off. The
global-route repair aimed at 272 ps (15% inside 320 ps) and left them alone.

Two mends were tried on rel7's databases:

- The ECO entered its routed repair on a slew miss and ran ``repair_design`` there. That
  session holds only the SPEF, so the repair fell back to wire load models (EST-0027) and
  found 4 of the 85 misses. The ECO now only counts the misses.
- The global-route repair now aims 30% inside the limit, at 224 ps, where the worst ratio
  seen lands at 307 ps. rel7's global route had 2,017 input pins over 224 ps at SS, the
  pins that this hands to repair. The next run, rel8, has this change.

Other figures
-------------

These were read from rel7's sign-off and own checks, which ran to their end. Every other
sign-off check passed, setup +46.2 ps and hold +11.0 ps at FF among them.

- ``stage_margins``: pass on every item. Of the 200 worst setup endpoints at global route
  (57.5 to 100.3 ps), the largest difference to sign-off is 48.6 ps, at
  ``cluster/loop/tester[0].unit/near_half_c5[20]``. No endpoint that a stage passed with
  its margin fails at sign-off.
- ``layer_rc``: pass, 12 of 12 (M7 capacitance 0.947 over 95 nets).
- ``check_cells``: pass; 24.50% SLVT of 65,939 cells; 2,432 hold buffers.
- ``check_floorplan``, ``scan_flush``, ``four_state``, ``macro_ir`` and ``check_abstract``:
  pass.

rel6's stage-margin misses came from its ECO's 155 setup swaps and from the register
file's reset paths (``release_rel6.rst``). rel7's ECO swapped no cell for setup, and no
reset path was among the 200 worst at global route. No run has isolated which of the two
changes of commit 5bd5b04 moved those paths.
