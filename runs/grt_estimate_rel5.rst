Global-route estimate of the reset paths (rel5)
================================================

On release run rel5, 35 of the 200 worst setup endpoints at global route lay more than
60 ps from their sign-off slack, all of them pessimistic and all in the register file.
We read them on rel5's own databases: ``5_1_grt.odb`` timed as ``make stage_margins``
times it (``estimate_parasitics -global_routing``, SDC read again), and ``6_final.odb``
with the sign-off command's ``SS.spef`` and ``FF.spef``. Both sessions give the slacks of
the margin tables to 0.01 ps, and the worst path is the same pin for pin in both. The
netlist is the same on all 35 paths in the two databases (332 pins, same masters and
fanouts), and the ECO's eight flavour swaps touch none of them, so the whole difference
is parasitic.

Every one of the 35 starts at ``core_reset_sync/second_stage`` and runs through the
synchronous reset's fan-out into a register-file word: ``reset_n`` (97 um on M7), two
long buffered nets on M6 and M7 (136 um and 55 um), then four levels of fan-out buffers
with 33 to 65 loads each, and an AND2 or NAND2 in front of each word.

Where the difference lies
-------------------------

Mean over the 35, global route minus sign-off, with a positive figure meaning that
global route reads the path slower:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Data-path cells
     - +64.5
   * - Data-path wire
     - -12.7
   * - Launch clock
     - +23.0
   * - Capture clock
     - +13.1 (taken off, so the clocks add +9.9)
   * - CRPR
     - 0.0

The largest, ``registers/tables[2].words[22].word/gate/gate/ENA``, reads 68.0 ps at
global route and 134.5 ps at sign-off. The three figures in the release record of rel5
(52 ps on the reset tree, a launch clock 23 ps later, 61 ps in all) do not add up, and
the table above replaces them.

The cells are slower at global route because their loads are larger, and the wires
faster because the routed nets have more vias. Resistance, length and layers of the
global routes match the routed nets to within about 10%. Two parts of the estimated
capacitance make the difference, in about equal shares:

- Isolated long nets (about 33 ps). ``reset_n``, the two trunk nets and the ``clk_regs``
  clock trunk sit nearly alone on M6 and M7, which carry 6% and 2% of their capacity. Only
  2 to 27% of their extracted capacitance is coupling, against 45% and more on a typical
  net. The per-layer capacitance is a median over all nets, so it reads these 1.15 to
  1.51 times high (``net3214`` 17.4 fF against 13.3 fF, the ``clk`` port net 12.2 against
  9.0 fF).
- Pin stubs (about 35 ps). For every pin the estimate adds an M2 wire from the pin to the
  centre of its routing cell, on top of a global route that already reaches that cell.
  That is 0.046 fF a pin on average, or 1.4 to 2.8 fF on each reset fan-out net with 33
  to 65 loads. Without the stubs, those nets' route capacitance is 0.92 to 1.02 times the
  extracted one.

The routed nets' extra vias (about 1.5 times the global route's count) give about 13 ps
back at sign-off.

Trials on the same database
---------------------------

The estimate can be written with ``estimate_parasitics -global_routing -spef_file``,
changed, and read back with ``read_spef``. A control run of that round trip gives every
setup and hold slack of the margin table to 0.03 ps, once the pin-node half of each
stub, which ``write_spef`` leaves out, is put back from the estimator's debug output. No
stage was repaired again in these trials: each times rel5's own ``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Estimate
     - The 35 (sign-off minus global route)
     - 200 worst over 60 ps
     - 200 worst read optimistic
     - Largest setup loss to sign-off
   * - As in the flow
     - 60.1 to 66.6 ps
     - 35
     - 24 (worst -26.4 ps)
     - 52.4 ps
   * - No pin stubs
     - 24.6 to 35.3 ps
     - 0
     - 155 (worst -59.9 ps)
     - 80.8 ps
   * - Half the stub capacitance
     - 42.3 to 50.9 ps
     - 0
     - 110 (worst -43.1 ps)
     - 66.5 ps
   * - Capacitance scaled by route density
     - 24.1 to 32.0 ps
     - 0
     - 10 (worst -29.4 ps)
     - 35.9 ps

Taking the stubs off closes the 35 but makes global route optimistic on the cluster's
high-fanout nets. Their loads are right at the driver, but the far sinks see more
resistance after detailed routing (1.5 times the vias and 3 to 11% more length), and the
stub capacitance stands in for it. Twice and three times the via resistance on top
still left 131 and 86 of the 200 optimistic.

The last row scales each net's estimated wire capacitance by a factor for its main layer
and for the density of other nets' routes around it in the guides (on M7 from 1.31 for the
most isolated nets to 0.85 for the most crowded), fitted on rel5's own extraction. It
brings all 200 within 29.4 ps of sign-off and the largest hold loss from 45.1 to 21.8 ps
at SS and from 28.9 to 11.6 ps at FF.

Why it is not in the flow yet
-----------------------------

OpenROAD's estimate has one capacitance per layer and no per-net or density term, so the
scaled estimate needs the round trip through a SPEF at the global-route stage, for the
repair and for ``make stage_margins`` alike. The written SPEF leaves out half of each pin
stub, which must then come from the estimator's debug output (2.7 million lines on this
block), and the factors are fitted and tested on rel5 alone. One question is settled: on
the global-route database of trial s8a, with every capacitance of the written estimate
halved and read back, ``repair_timing -setup_margin 130`` resized six cells, and
``reset_n``, which it left alone, kept the capacitance read from the SPEF (6.746 fF
against 13.577 fF estimated). So repair works on parasitics read at this stage. None of
this was ready to go into release run rel6, so ``stage_margins`` stays in
``signoff/pending`` with this cause.

What was not run
----------------

No stage was rebuilt with a changed estimate, so how repair would answer it is not known.
The density factors were not checked on another routed run (rel3, rel4). The 35 were read
at SS setup only; hold was compared endpoint by endpoint, and TT was not looked at. The
sign-off ``SS.spef`` and ``FF.spef`` are one file, since the kit has one RC set.
