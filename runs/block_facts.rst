Block facts in flow/block
=========================

The flow stages and checks are meant for the next blocks on this node, so everything that
names this block now sits in ``flow/block``: the macro masters and their clock pin, the
chain count, the scan ports and the synchronizer name pattern, the test clock mux and its
legs, the clock ports and the clocks of each mode, the floorplan targets (utilization,
aspect, keep-out and its layers), the SLVT cap, the placement reports, the block's own
don't-use bars and clock-path cells, the macros left empty in the GDS, and the macro and
pin-side rules of the floorplan check. The integration notes, section What a new block
changes, list the files. The layer RC fit now writes the run that each fitted row came from
into ``flow/tech/layer_rc.csv`` (``make layer_rc_fit RUN=<run>``), and the correlation
record reads it from there instead of a name kept by hand in ``scripts/records.mk``.

Same netlist, same database
---------------------------

Run p20 built the moved flow from rel5's netlist to global route on eight threads, with
rel5's technology set-up and synthesis copied in, so synthesis did not run again. Its
``5_1_grt.odb`` is byte for byte rel5's:

.. code-block:: text

    sha1 5_1_grt.odb   p20  0b2e2d2a30a7726625330b7425bcc2ca61891bc5
                       rel5 0b2e2d2a30a7726625330b7425bcc2ca61891bc5
    5_1_grt.log (both) worst slack max 51.2, tns max 0.0, hold fast clk 15.0 / pclk 15.6

The DEF, the global-route reports, the hold records, the route guide, both chain files and
the technology set-up are the same too, and so are the stage logs but for run times. The
record of rel5 made by ``make correlation_record`` is the same with the run name taken
from the table. Given the old table without run names, ``correlation_record`` stops with
"the fitted row of M2 names no run".

On the way, ``optimize_mirroring`` at the clock-tree stage mirrored 18,558 cells in p20
against rel5's 18,559 (one buffer, ``load_slew4892``, FS against S). The unchanged flow of
a447d54 run twice on the same placed database gave 18,559 once and 18,558 once, so this is
run-to-run variation of the installed OpenROAD at a fixed thread count, not the move. The
shift stage's detailed placement sets that buffer back, and every database from there on
is identical.

The checks ``check_floorplan``, ``check_cells``, ``clock_report`` and ``check_abstract``
give the same output on rel5's databases as before the move. ``check_floorplan`` fails on a
``block.tcl`` with a wrong target. Detailed routing, the ECO, the views other than the LEF,
``scan_flush``, ``four_state`` and sign-off were not run on p20; release run rel6 runs them.

What stays shared
-----------------

``scripts/scan_flush.py`` and ``four_state.py`` are testbenches of this block's ports and
resets, so a new block writes its own. ``scripts/hold_buffers.tcl`` is an analysis script
for run records and names this block's clocks. The technology set-up keeps the bar on
``DFFHQx4``, because Yosys maps every flop to it on this kit and it has no scan twin. The
stage margins, the root buffer, the 5.4 um scan band, the layer capacity and the signal
layer stack are settings of the flow and the kit, and the abstract and the floorplan check
assume the keep-out at the south-west corner.
