======================
Design review
======================

Before any design work the plan was reviewed by reviewers who had no part in it and who
had only the requirements and the plan. They worked concrete cases through it (ordinary
operation, limits, errors and mode changes, and the budgets) and reported only faults
they could show with a failing case. A second reading of the fixed plan added S1 to S4.
The specification includes every fix below.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's models of the three SRAM macros OR a write into the stored word. In a
       second frame pixel 100 still holds the previous frame's label 3, so it never seeds
       and the image shows 3. In the full frame the 513th push lands on queue entry 0 and
       pops the OR of two pixel indices.
     - High
     - Our own models of the three macros, with the same ports and read timing, that
       overwrite the word. Sign-off names them as the macros' models and every simulation
       uses them.
     - ``+test=workload`` (frames back to back, and the full frame, whose 8,192 pushes
       wrap the queue 16 times)
   * - R2
     - A sensor 1.8 m above a flat road loses beam 4 of a column. Tested against
       ``z = x = 0``, beam 5 fails the slope, so beams 5 to 31 lose their ground flag, the
       road becomes a one-column cluster, and 32 such columns use up the labels.
     - High
     - A missing return is neither ground nor clustered and leaves the carried ``z``,
       ``x`` and ground bit as they were, inside a beat and across beats. The band test
       applies to the first valid return.
     - ``+test=ground``
   * - R3
     - After an odd number of accesses both APB toggles are 1. ``rst_n`` alone clears the
       core's side, and at release the core sees a request and replays the last write into
       freshly reset registers. An access during the core reset runs after release.
       ``presetn`` alone makes a spurious access, and either reset after an odd number of
       frames raises a false ``irq``.
     - High
     - Each reset is brought into the other domain, either reset clears both halves of
       every toggle pair, and while the core reset is seen on the ``pclk`` side the bridge
       answers at once with ``apb_pslverr`` and sends nothing.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - R4
     - ``rst_n`` falls 0.3 ns into a cycle with ``rng_valid`` and ``rng_ready`` high. The
       ``rng_ready`` flop clears only at the next edge, where the DSP counts a beat that
       the reset throws away. ``res_valid`` and ``apb_pready`` do the same.
     - Medium
     - ``rng_ready``, ``res_valid`` and ``apb_pready`` are gated by their domain's
       asynchronously asserted reset.
     - ``+test=reset_core``, ``+test=reset_apb`` (each reset in each cycle of a stream
       handshake, no beat accepted from the asserting edge on)
   * - R5
     - The host rewrites beam 7's elevation during column 120. The sine and cosine words
       land about 40 ns apart, so about four columns use a new sine with an old cosine,
       at a beat set by the synchronizer phase, which no model can predict.
     - Medium
     - A constant write from the accepted ``rng_sof`` beat to the frame's last result
       beat completes with ``apb_pslverr`` and no effect, and ``STATUS.BUSY`` shows it.
     - ``+test=apb``
   * - R6
     - Two range-by-constant products, a 32-bit compare and the join in series take about
       1.1 to 1.3 ns at SS in c5 before wire, while c2 and c3 use about 0.25 ns each.
       Closing it with SLVT would put about 21% of all instances in SLVT.
     - High
     - ``r_p x A`` and ``r_p x B`` move to c1 to c3, shared over the pop's two cycles. c4
       does the compare and the first partial-product levels, and c5 keeps two sign-only
       carry-save trees with the precomputed product as an extra row. The queue entry
       carries bank and address.
     - Placed timing at SS of the first full netlist, with the tester paths and the SLVT
       share, recorded in ``runs/``
   * - R7
     - Every signal pin of the bank macro is on one long edge on M4, read data at 0 to
       68 um and clock at 165 um. In R0 or MY the range bits sit 140 to 166 um south of
       the loop band, which adds about 105 ps to c4 and about 16 mm of read wire.
     - Medium
     - B0, B2 and B4 in R180 and B1 and B3 in MX, so the pin edges face the channels, the
       read data is at the north end and address and clock are at the south end.
     - CI floorplan check (macro orientation), c4 paths in placed timing
   * - R8
     - Pops start on one parity, so a join pushed at c6 pops at c8, and a 32-beam pole
       takes 256 cycles. With the head and tail in one queue half only two pushes fit
       beside a pop. A 30,000-cycle budget left only about 80 cycles to 32,000.
     - Low
     - A pop's single join is forwarded from c5 to c0 of the next pop when the queue and
       push buffer are empty (six cycles a pop). The push buffer drains one push a cycle
       and the loop stalls on it. The budget is 29,000 cycles.
     - ``+test=budget`` (cycles per pop), ``+test=workload`` (``full_frame_cycles``
       against 16,500)
   * - S1
     - A reset of one domain alone asserted asynchronously into the other domain's
       synchronous logic. The ``pclk`` copy of ``rst_n`` clears flops whose inputs are
       changing in their setup window, so one flop of the frame-done edge detector clears
       and the other does not, and a false interrupt is stored. ``presetn`` alone can make
       the core replay a write in the same way.
     - High
     - The other domain's reset is synchronized for both assertion and release in the
       receiving domain. The receiver is blocked first, and the source toggle and held
       data are cleared only after that (24 ``clk`` or 2 ``pclk`` cycles). This time is
       part of the minimum reset length of 8 ``pclk`` and 64 ``clk`` periods.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - S2
     - The loop deadlocks when the queue fills while the push buffer holds joins. With a
       six-entry buffer, 511 entries queued and one join buffered, a pop with three joins
       has all three accepted, because only the queue is counted. The buffered join takes
       the last entry and three stay in the buffer, which then has no room for the next
       pop's four joins. The loop stalls, and no pop ever frees an entry.
     - High
     - The queue-full decision is taken at join time, counting queue entries, buffered
       joins and pops in flight up to 512, so every accepted join has a reserved entry.
     - ``+test=overflow``
   * - S3
     - Constants cannot be changed as a consistent set while the sensor streams, because
       the next ``rng_sof`` is accepted as soon as the engine is idle and every write
       after that is refused.
     - Medium
     - ``CTRL.RUN``, 0 after core reset. While the engine is idle, a frame's first beat
       is accepted only when ``RUN`` is 1, and clearing it lets the current frame finish.
       An early ``rng_sof`` restarts the frame whatever ``RUN`` holds.
     - ``+test=apb``
   * - S4
     - The outcome of a missing or early ``rng_sof`` is not defined, so neither the model
       nor the testbench can check it.
     - Medium
     - Beats before ``rng_sof`` are accepted and discarded. An early ``rng_sof`` discards
       the partial frame and restarts at pixel 0. Both set ``STATUS.SOF_ERROR``, and no
       results leave for a discarded frame.
     - ``+test=sof``

Checked and found to hold
=========================

The reviewers recomputed these and found them right: the pixel-to-bank mapping, the read
and write slot parity and the hazard filter, the angle criterion, the macro area of
18,339 um2 and the core of about 193 x 231 um at 54%, routing over the macros from M5,
the port budgets, the full frame at about 16,430 cycles, the IR drop with M9 straps up to
about 40 um apart, and the instance estimate after hold buffers. That estimate did not
survive the first synthesis, which gave 76,186 cells at four lanes and 63,065 at two (runs
synth-l4 and ci-l2), mostly in the ground lanes, the neighbour testers and the register file.

Findings on the implementation
==============================

The reports of the first release run (rel1) were read against the requirements. Findings
P1 to P10 came out of that reading, and each was fixed at its cause in the flow or the
documents before the release run rel2. P11 to P15 came from reading the records, views
and worst paths of release 1.1 (rel3), and their fixes went into release run rel5. P16 to
P20 came from the records and databases of release 1.2 (rel5), and their fixes went into
release run rel6, except for P16, whose fix is not yet in the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Static IR drop of 2.64% against 2%. The M9 pairs stood one per channel and bank, so
       row segments that end at a macro were fed from one end only. At y = 205 um the
       drop rose from 3.3 mV under the strap at x = 41.2 um to 18.5 mV at the row end
       beside a queue half (x = 57 um).
     - High
     - Strap pairs placed from the row segments: a pair within 10 um of each segment
       end and at most 20 um apart along it, from the rail's resistance and the largest
       rail current on rel1 (plan, section "Power grid"). The grid stays without M8
       straps, and the plan gives the reason.
     - ``ir`` in rel2, with each rail's worst drop and place before and after in its
       run record
   * - P2
     - 98 pins over the 320 ps slew limit at SS (19 at TT and FF). ``test_mode`` drove
       six loads at 605 ps behind its port buffer, because case analysis hid the net
       from repair, and 92 pins were repaired to the limit itself on global-route
       parasitics and came out at 321 to 336 ps once extracted.
     - High
     - Case analysis is lifted for every electrical repair, so the nets behind
       ``test_mode`` and ``scan_en`` get buffer trees from placement on. Slew and
       capacitance are repaired 15% inside their limits at placement, clock tree, scan
       shift and global route. Tie cells get one load each.
     - ``electrical`` at SS, TT and FF in both modes, rel2
   * - P3
     - The ECO timed func only, with both corners in one session, and read a port path
       6 ps more optimistic than sign-off.
     - Medium
     - After its changes the ECO times both modes at SS and FF, one corner a session with
       the sign-off SDCs and the extracted SPEF, and is refused if any mode or corner
       falls below zero or loses slack it was already short of.
     - ECO table against sign-off in the rel2 record. On rel1's final database the four
       sessions matched sign-off within 0.1 ps.
   * - P4
     - The global-route setup margin was 30 ps, yet the worst endpoint lost 46.6 ps to
       sign-off. The check passed only because no endpoint had slack between the two.
     - Medium
     - The loss was taken apart (plan, section "Stage margins"): data-path wire and load,
       mostly the detailed router's vias, while clock, layers, derates and the ECO
       added nothing. Margins were set from the measured losses, and global route now
       repairs to 50 ps of setup (hold stays at 15 ps, for the reason the plan gives).
     - ``make stage_margins`` and the correlation record of rel2
   * - P5
     - rel1 ran while its clone moved through four commits, so the ECO ran twice and the
       figures belong to no single commit.
     - Medium
     - A sign-off run is made in a clone of one commit that nothing touches until its
       verdict. The README and ``runs/runs.csv`` name that commit.
     - rel2 row of ``runs/runs.csv``
   * - P6
     - On rel1's worst setup path a ``BUFx2`` drove 29 loads after the queue read data
       and took 405 ps.
     - Low
     - Repair with a slew margin (P2).
     - Worst-path excerpt in the rel2 record
   * - P7
     - Two surviving mutants in ``seg_cluster_control`` were called harmless on a proof
       that was not kept.
     - Medium
     - The proof is kept and runs with ``make mutant_proof``, outside CI.
     - ``runs/mutant_proof.rst``
   * - P8
     - The plan gave LVT as the base flavour, but most logic is RVT.
     - Low
     - The plan states the flavour policy that the flow carries out (section "Timing and
       cells").
     - ``make check_cells`` (SLVT share)
   * - P9
     - ``apb_penable`` is not read.
     - Low
     - The interface states what the bridge assumes of the APB requester and why it is
       safe (section "APB access").
     - ``+test=apb``, with three bursts of back-to-back transfers
   * - P10
     - CI took 26 to 27 minutes against its 20-minute aim, and still 21 to 25 after the
       flow and the bench ran side by side.
     - Low
     - The flow and the bench run side by side with pinned thread counts. Global
       placement removes the 4,072 synthesis buffers away from ports before it places,
       which halves the stage (4 min 18 s against 9 min 23 s on eight threads).
     - CI time of the landing run; ``bash .ci/run`` on a clean clone of 3632490
   * - P11
     - The LEF abstract obstructed M1 to M9 over the whole outline, so the SoC could not
       place its monitor in the keep-out nor see a free track over the block.
     - High
     - The abstract keeps the block's pins and draws its obstructions per layer from the
       database: M1 to M4 less the keep-out, M5 to M7 whole, M8 only under the M9 straps,
       M9 free between them. The integration notes give the table.
     - ``make check_abstract``, which fails on rel3's abstract
   * - P12
     - The hold-fixing list restricted nothing, because it lies inside the logic list.
     - Medium
     - Every cell outside the hold list is marked don't-use while hold repair runs, at
       the clock tree, shift, global route and ECO stages, and each stage records the
       cells that it inserted.
     - ``make check_cells`` (item ``hold_cells``)
   * - P13
     - M6 and M7 were nearly unused (M7 708.7 um of 332,004 um on rel3, 6 nets over
       20 um), so the layer RC of M7 could not be judged, while the worst setup paths ran
       long M4 and M5 nets.
     - High
     - Global route prices layer resistance for every net on a path within its 50 ps
       setup margin (specification, section Routing layers). On the same placement setup
       before repair went from -43.6 to -20.0 ps, and M7 carried 10,496 um and 191 nets.
     - ``runs/layer_plan.rst``; ``make layer_rc`` on release run rel5
   * - P14
     - rel3 carried 6,602 hold buffers, 9% of its cells, three quarters of them on scan
       links whose capturing flop was clocked 28 ps after the launching one.
     - Medium
     - The clock-tree stage restitches each chain leaf by leaf, and feeds each macro
       clock buffer two levels above its leaf (macros were clocked 74 ps after their
       launching registers). On the same placement the count fell from 6,170 to 2,141.
     - ``runs/hold_buffers.rst``; the hold records of release run rel5
   * - P15
     - On rel3's worst setup path an OR2x2 stage seemed to take 506 ps.
     - Low
     - None needed. The 506 ps spans five stages, the OR2x2 takes 98 ps, and the path had
       68.1 ps at global route, above the 50 ps margin, so repair rightly left it.
     - ``runs/hold_buffers.rst``, section Pixel-bank setup path
   * - P16
     - On rel5, 35 of the 200 worst setup endpoints at global route lay 60.1 to 66.6 ps
       below their sign-off slack, all on the synchronous reset's fan-out into the
       register file.
     - High
     - Not yet fixed. The estimate reads long M6 and M7 nets with few neighbours at 1.15
       to 1.51 times their extracted capacitance, and adds an M2 stub for each pin (1.4
       to 2.8 fF on reset nets of 33 to 65 loads). Capacitance scaled by route density
       brought all 200 within 29.4 ps on rel5's database, but it needs the estimate
       written and read back as a SPEF at global route, which the flow does not do.
       On rel7 and rel8 no reset path was among the 200 worst, and ``stage_margins``
       passes without it.
     - ``runs/grt_estimate_rel5.rst``; ``make stage_margins`` on release runs rel6 and
       rel8
   * - P17
     - The scan chains mixed clock domains. rel5's chains crossed between ``clk`` and
       ``pclk`` at 72 links after the scan stage and at 12 after the clock tree, so six
       SI pins timed for hold at placement were crossings at sign-off.
     - High
     - The scan stage takes the core clock's flops first and the APB flops after them,
       and the clock-tree restitch keeps each run of one domain together. One link
       crosses, at every stage (rel6: +33.4 ps of shift hold at FF). The chain reports
       list it, and the shift stage reports its shift hold. On rel6 the restitch still put
       another flop behind the boundary, so one SI pin was timed for hold at placement
       only. The restitch now keeps that flop, which no release run has yet.
     - ``runs/chain_domains.rst``; chain reports, ``scan_flush`` and ``stage_margins``
       on release run rel6
   * - P18
     - Setup fell from +46.0 ps (rel3) to +27.1 ps (rel5). The worst path had +53.5 ps at
       global route, so repair left an INVx1 and an AO21x1 in RVT at 224 and 171 ps of
       slew, and the path lost 21.2 ps of wire delay and 4.5 ps of skew by sign-off.
     - Medium
     - The ECO swaps cells on paths under 50 ps to a faster flavour on the extracted
       database (16 cells on rel5, +27.1 to +52.1 ps, hold unchanged; 155 cells on rel6,
       +27.1 to +53.9 ps at sign-off). The tree builder takes no skew target, and the
       35.2 ps of skew on that path comes from placement, which put launch and capture on
       opposite sides of the tree's first split. The swaps move 99 of the 200 worst
       endpoints at global route more than 60 ps from sign-off, so the recovery belongs in
       the global-route repair instead. On rel8 global route left +52.4 ps and the ECO
       swapped nothing.
     - ``runs/setup_rel5.rst``; ``runs/release_rel6.rst`` and
       ``runs/worst_paths_rel6.rst``
   * - P19
     - The integration notes counted three hold buffers of rel3 that drove nothing.
     - Low
     - None needed in the flow. Each of the three drives an INVx1 whose endpoints lie
       beyond the counting script's four logic levels, and neither rel3 nor rel5 has a
       hold buffer without a load. ``check_cells`` gains an item that fails on one.
     - ``runs/hold_buffers.rst``; ``make check_cells`` (item ``hold_loads``) on release
       run rel6, which found none of 2,180
   * - P20
     - Block facts sat in the shared flow stages and checks, and the layer RC fit's runs
       were named by hand in ``scripts/records.mk``.
     - Low
     - Every block fact is in ``flow/block``, and the fit writes its run into the layer
       RC table. The moved flow gives rel5's global-route database byte for byte.
     - ``runs/block_facts.rst``
   * - P21
     - ``rst_n`` falls 0.4 ns after a frame's last result beat is accepted. The frame-done
       toggle and the core reset reach the ``pclk`` side on the same edge, the detector is
       blocked and takes the new value, and ``FRAME_DONE`` of a completed frame is lost.
     - High
     - The toggle flips on the edge that accepts the last beat, and the frame-done
       detector blocks only from the third ``pclk`` cycle in which it sees the core reset.
       The core clears the toggle 24 ``clk`` cycles in, after the detector has blocked.
     - ``+test=reset_core`` (``rst_n`` in each half ``clk`` cycle of the first 12 ns)
   * - P22
     - Global-route hold repair gives the macros' clock pins ``set_clock_uncertainty
       -hold 10``. A pin's uncertainty replaces the clock's, so the macro inputs are
       repaired to 17 ps under the SDC's 8 ps instead of 25 ps, and setup checks into the
       macros lose their 40 ps while the repair guards setup.
     - Medium
     - The pins get the SDC's hold uncertainty plus 10 ps and its setup uncertainty for
       that repair. The stage reports the worst macro input hold at each corner.
     - ``reports/grt_macro_hold.rpt`` of each run; ``runs/release_rel7.rst`` and
       ``runs/release_rel8.rst`` (+25.0 ps at FF)
