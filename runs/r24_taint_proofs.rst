.. ============================================================================
.. r24_taint_proofs.rst
.. Run 24: taint proofs of the TIME decode survivor
.. ============================================================================

================================================
Run 24: Taint Proofs of the TIME Decode Survivor
================================================

1. Purpose
==========

The TIME decode survivor (``doc/plan.rst`` section 16) is proven equal at
``sch_cfg`` by the equivalence checker, except for the command index while
the last command is a TIME write. The second half, that the engine ignores
the index in that state, ended undecided under the equivalence checker at
the block (run 22) and in the engine alone (run 23), after up to 2,874 s of
search. This run puts the same question to a different kind of proof, with
open tools: a gate-level taint model and a model checker. Nothing of the
design, the testbench or the layouts is changed.

2. Method
=========

The question is one of non-interference: in the engine's index wrapper
whose engine reads a spare port ``free_index`` in place of the index while
the last command is a TIME write (the copy of ``make mutant-decide-proof``),
can the value on that port change any port of the wrapper? If it cannot,
that copy equals the released engine (take the port equal to the index),
and so does the survivor, whose index differs from the released one only in
that state.

- ``scripts/taint_netlist.ys`` reads the copy with Yosys (``read_slang``),
  flattens it and maps it to an AND-inverter graph, written as ASCII AIGER
  with a symbol map.
- ``scripts/taint_model.py`` adds a shadow bit to every signal: the spare
  port is tainted in every cycle, every other input is clean, every
  register gets a shadow register that starts clean, each AND gate passes a
  taint on where the clean values let the tainted input change its output,
  and each two-input multiplexer does so as a whole (a tainted select
  between two equal clean data leaves the output clean). Every register
  starts from a free value, and the first cycle is a reset cycle. The one
  output of the model is 1 when any port of the wrapper is tainted. An
  output that is never tainted has the same value in any two runs that
  differ only on the spare port, by induction over the gates and the
  cycles; the model over-approximates, so a proof holds for the design,
  while a trace to a tainted port may be a real difference or a loss of
  precision.
- ``scripts/taint_proof.sh`` runs the model checker ABC (``yosys-abc``):
  sequential simplification and property-directed reachability in mode
  ``prove``, which passes only on ``Property proved`` with a verified
  invariant, or a bounded search of 40 cycles in mode ``refute``. A trace
  is replayed on the netlist itself by ``scripts/taint_replay.py``, which
  must find a tainted port in its last cycle, and which names the tainted
  registers and ports of each cycle. Anything else is ``UNDECIDED`` and
  fails.

The proofs, each against release 1.0 and release 1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Wrapper and tainted ports
     - Copy that must be refused
   * - ``make mutant-decide-taint``
     - The engine (``decide_index_check``), spare index port
     - ``make mutant-decide-taint-bad``: the engine reads the spare port on
       a class read
   * - ``make mutant-select-taint``
     - Each search unit (``rt_bus_check``, ``ls_bus_check`` in
       ``tests/mutants/select_bus_check.sv``), given the summary bus on a
       rebuild and spare ports in every other cycle, reset included; its
       results are compared only while their valid bit is high
     - ``make mutant-select-taint-bad``: the real-time search is given the
       spare port on a rebuild too
   * - ``make mutant-core-taint``
     - The engine and both search units together
       (``tests/mutants/core_index_check.sv``), with the bus and the
       results inside, spare index port
     - ``make mutant-core-taint-bad``: as the engine's refused copy

The search units' clock gates are written as register enables for the
model, which has one clock (``tests/cases/select_gate_enable.sed``), and
the scan enable is held at 0, as in function mode. Each macro's address and
write data are compared only while the macro takes them, as in the
equivalence proofs.

3. How the model was made precise enough
=========================================

Two losses of precision were met and removed before the runs of section 4.
Both were found on traces, and both removals keep the model sound.

- Gate by gate, a multiplexer whose select is tainted taints its output
  wherever the data bit is 1, even where both data are equal. A random
  search of ABC (``sim3``, 16 words of 200 cycles for each round) on the
  model of ``core_index_check`` found a trace of 3,608 cycles that ended
  with 292 tainted write-data bits of the aggregate macros. Replayed by a
  cycle simulator written for the purpose (not kept), it ran through the
  row merge of the engine's third stage, built as ``s ? a : (s ? 0 : b)``
  with ``s`` the comparison of a TIME write's aggregate. Three further runs
  of the same trace with the spare port redrawn at random in every cycle
  gave no difference at any port in any cycle, so the trace was taken as a
  loss of precision. The model now takes each two-input multiplexer as a
  whole, and the netlist is optimised with ``opt -full``, whose multiplexer
  tree pass removes such dead branches. The same random search on the new
  model then ran its full 1,500 s (195 rounds) with no trace.
- The search units' clock gates have no place in a model with one clock,
  so their registers take the gates' enables instead. The scan enable is
  held at 0: left free, it let an early run load the bus into the
  summaries' valid bits in every cycle.

4. Results
==========

The proofs ran as ``make -j8 mutant-decide-taint mutant-select-taint
mutant-decide-taint-bad mutant-select-taint-bad MUTANT_TAINT_BUDGET=5400``,
then ``make mutant-core-taint-bad MUTANT_CORE_BUDGET=1800`` and ``make -j2
mutant-core-taint MUTANT_CORE_BUDGET=7200``, on the files of commit
``252047e`` before they were committed; the model of the proven engine of
1.0, built again by the committed scripts, is the same file byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Release
     - Verdict
     - Time (s)
   * - ``make mutant-select-taint``, least-virtual-time search
     - 1.0, 1.1
     - Proven (invariant of 173 clauses in 1.0)
     - 7, 8
   * - ``make mutant-select-taint``, real-time search
     - 1.1
     - Proven (invariant of 9,336 clauses)
     - 1,213
   * - ``make mutant-select-taint``, real-time search
     - 1.0
     - Undecided: no verdict within the budget of 5,400 s
     - 5,414
   * - ``make mutant-decide-taint``
     - 1.0
     - Proven (invariant of 14,202 clauses)
     - 4,981
   * - ``make mutant-decide-taint``
     - 1.1
     - Undecided: no verdict within the budget of 5,400 s
     - 5,435
   * - ``make mutant-core-taint``
     - 1.0
     - Undecided: no verdict within the budget of 7,200 s
     - 7,295
   * - ``make mutant-core-taint``
     - 1.1
     - Undecided: no verdict within the budget of 7,200 s
     - 7,295
   * - ``make mutant-decide-taint-bad``
     - 1.0
     - Refused: the class read's index reaches the class-row macros'
       addresses in cycle 11, as required
     - 77
   * - ``make mutant-select-taint-bad``
     - 1.0
     - Refused: a rebuild's spare port reaches ``refresh_valid`` in cycle
       4, as required
     - 13
   * - ``make mutant-core-taint-bad``
     - 1.0
     - Refused as the engine's copy, in cycle 11
     - 79

Each proof ran alone on one core, with at most eight side by side. The
engine of 1.0 is the only engine-level proof that closed: the second half
of the survivor's proof now holds there, at the ports of the engine's
wrapper, with the summary bus compared on a rebuild or promotion and each
macro's pins while the macro takes them. What stays open:

- In 1.1 the same engine proof ended undecided at frame 6 of the search,
  where 1.0 closed at frame 15.
- The real-time search of 1.0 ended undecided at frame 4, where 1.1's
  closed at frame 5.
- The engine and both searches together ended undecided in both releases,
  at frames 5 (1.0) and 9 (1.1). A variant of that model that leaves the
  engine's row, curve-update and result registers free in every cycle
  (``TAINT_CUT``, section 5) reached frame 12 in both releases and was
  stopped unfinished when the run ended.

So the survivor is still not proven at the block's ports in either
release, and ``doc/plan.rst`` section 16 and the README say so.

5. Other findings
=================

These runs used ``scripts/taint_proof.sh`` and ABC on copies or models made
by hand, and are not make targets.

- With ``TAINT_CUT`` naming the engine's row, curve-update, result,
  decision-buffer and time registers (4,033 registers), the engine's
  refused copy was still refused in cycle 11 (71 s), and the trace replayed.
  On the engine of 1.0 the property-directed search with that cut had
  reached frame 7 when it was stopped, once the full model had been proven.

- The summary bus carries the TIME write's aggregate during a reset. With
  the engine's wrapper comparing the bus in reset cycles as well, the
  bounded search found a trace in cycle 15 (499 s): ``build_agg`` was
  tainted in a reset cycle that came while a TIME write stood in the write
  stage. Six runs of that trace with the spare port redrawn at random each
  changed ``build_agg`` in that cycle, so the difference is real. The
  search units load the bus in reset, with their valid bits cleared, which
  is why their proofs give them spare ports in reset cycles, and why the
  core proof keeps the bus inside.
- The least-virtual-time search holds the key and leaf of its last pick
  while ``ls_valid`` is low, and a reset loads the bus into the summaries,
  so its results were tainted with ``ls_valid`` low (cycle 4, on an
  earlier version of the model). Its wrapper therefore compares the results
  only while they are valid, and the engine must then ignore results that
  are not valid. A bounded search of that question (the engine with spare
  ports in place of each search result while its valid bit is low) ended
  with no verdict after 1,800 s on the final model; on the model before the
  multiplexer rule it had given a trace in cycle 10 after a reset in
  mid-operation, which was not replayed against two real copies. This is
  why the core proof, with the searches inside, is the one that carries
  the survivor to the block's ports.
