Mutant proof: cluster_count in the cluster control
==================================================

The cluster control takes ``label`` into ``cluster_count`` in the one cycle of ``FINISH`` and
holds it until the next phase ends. Two readers sample it, both two cycles after ``FINISH``:

.. list-table::
   :header-rows: 1

   * - Reader
     - Register
     - Sampled when
   * - ``seg_registers``
     - ``clusters`` (``STATUS.CLUSTERS``)
     - ``status_update`` is set and reset is released (``cluster_done`` one cycle late)
   * - ``seg_output``
     - ``record_count`` and ``beats_left``
     - ``output_start`` is set (``cluster_done`` one cycle late, in frame control)

No other statement in ``rtl/`` reads ``cluster_count``. The mutant check of release run
``rel1`` left two mutants of this register alive, number 17 (bit 0 inverted at the ``$dff``'s
pin Q) and number 97 (the ``state == FINISH`` condition stuck at 1 for ``cluster_count``
alone). ``make mutant_proof`` now proves that neither mutant ever gives a reader a value other
than the original's, so no testbench can catch them.

Why they are unobservable
-------------------------

For mutant 17 we take the mutation as the check's description states it, at the Q pin of the
``$dff`` that ``proc`` makes, whose hold path is a multiplexer fed from that same Q net. The
inverted bit is then also what the register holds, so the stored bit toggles on every cycle
outside ``FINISH``. The value seen is wrong in the first cycle after ``FINISH`` and right in
the second, and the second is when both readers sample. ``FINISH`` never lasts two cycles in a
row, so every sample falls on a right cycle. The same holds for any bit, and a hand run with
bit 1 inverted at pin Q also passed.

Mutant 97 loads ``label`` on every cycle, so its count is ``label`` one cycle late. ``label``
can change in the cycle after ``FINISH`` only if ``cluster_start`` meets ``FINISH``, and that
never happens: the cluster control runs only in the ``CLUSTER`` phase, after the last beat of
the frame has left ingest, and ``cluster_start`` comes once per frame.

Method
------

``formal/make_copy.py`` writes a copy of ``seg_cluster_control`` to ``build/formal/`` that
keeps every original line and adds a twin of ``cluster_count`` with the mutation chosen by a
define (``MUTANT_17``, ``MUTANT_97``, ``MUTANT_CONTROL`` or ``MUTANT_NONE``). The check
(``formal/cluster_count_check.sv``) holds frame control, ingest and this copy, wired as in
``tenerife_seg`` and ``seg_cluster``. Everything else is a free input, including what the two
readers feed back into the scope (``run_next``, ``cycle_budget`` and ``output_done``), so every
behaviour of the whole design is covered. Reset is assumed in the first cycle and nothing else
is assumed. From the second cycle on, the twin must equal the original in every cycle in which
``status_update`` or ``output_start`` is set. A twin without a mutation (task ``original``) must
equal the original in every cycle, which shows that the twin is written as the RTL's register.

Alone, the sample check did not converge: ``abc pdr`` was still at frame 479 on mutant 97
after five minutes, because it must learn why ``cluster_start`` cannot come back within a
frame of 2,048 beats. We added 14 lemmas (asserted, not assumed) that tie the frame phase, the
ingest pipeline and the control state together. With them each proof closes at frame 19. A
first attempt, a two-copy miter of all five modules (register file and result output included)
that compared every output, was stopped undecided after 20 minutes at frame 19.

Results
-------

Yosys 0.69+post with read_slang, SBY v0.68, engine ``abc pdr``, one thread, time-out 900 s.
``make mutant_proof`` took 16 s in all.

.. list-table::
   :header-rows: 1

   * - Task
     - Lanes
     - Mutation
     - Result
     - Time (s)
   * - ``original``
     - 2
     - none (twin equal in every cycle)
     - PASS
     - 2
   * - ``mutant17``
     - 2
     - ``cluster_count[0]`` inverted at pin Q
     - PASS
     - 2
   * - ``mutant97``
     - 2
     - ``state == FINISH`` stuck at 1
     - PASS
     - 2
   * - ``mutant17_four_lanes``
     - 4
     - as ``mutant17``
     - PASS
     - 3
   * - ``mutant97_four_lanes``
     - 4
     - as ``mutant97``
     - PASS
     - 3
   * - ``control``
     - 2
     - ``cluster_count[1]`` inverted as it is taken in ``FINISH``
     - FAIL at step 4112
     - 287

Control
-------

``make mutant_proof_control`` passes only when the control reports FAIL with a trace. Its
mutation inverts bit 1 on the way into the register, so the wrong value is held and sampled.
``abc pdr`` found the trace in 24 s, and the rest of the time is SBY replaying 4,112 steps:

.. code-block:: text

   engine_0: ##   0:00:11  Assert failed in cluster_count_check: cluster_count_check.sv:250.13-250.60 (_witness_.check_2811)
   summary:   failed assertion cluster_count_check._witness_.check_2811 at cluster_count_check.sv:250.13-250.60 step 4112
   DONE (FAIL, rc=2)

In the trace one frame of 2,048 beats is taken in, ``FINISH`` comes at step 4110 with
``label`` at 0, and at step 4112 ``status_update`` and ``output_start`` are both set while the
original holds 0 and the control mutant 2. The control leaves the lemmas out, because with
them ``pdr`` works up to frame 4112 for each lemma in turn and passed 1,300 frames in five
minutes. The sample check is the same in every task.

The first control runs passed. A define in a separate file did not reach the copy, because
read_slang compiles each file as its own unit, so every task checked the unmutated twin. The
defines now go in by command file, and the copy stops elaboration with an error when no
mutation is selected.

Not covered
-----------

* The mutations are modelled from the check's own descriptions. For mutant 17 the model was
  compared with the sign-off command's mutated netlist of rel1, where the inverted bit feeds
  both readers and the register's own hold path (``D = load ? next : {Q[7:1], ~Q[0]}``), as
  modelled here. Mutant 97 was not compared.
* The power-up cycle before the first reset edge is not checked. A sample taken in it holds
  power-up values in either design.
* That no other statement reads ``cluster_count`` rests on reading ``rtl/``, and the proof
  would have to change with any new reader.
* The sign-off command was not rerun, so both mutants still count as survivors there.
