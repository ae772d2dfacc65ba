.. ============================================================================
.. r27_release.rst
.. Run 27: release 2.0 with releases 1.0 and 1.2 from a clean checkout
.. ============================================================================

============================================
Run 27: Release 2.0 from a Clean Checkout
============================================

1. Run
======

``make signoff THREADS=8`` was run once from a clean checkout of commit
``8468692``, the release commit of 2.0, with ``build/`` a link to an empty
folder under ``/var/cache``, in 136 minutes 23 s. It synthesized the
released RTL and built the 1.0 layout and views, applied the ECO's patches
to a copy of the sources and built the ECO on the 1.0 final database with
its views, applied the derivative's patches to another copy and built the
derivative from its own synthesis with its views. It then ran the sign-off
command with ``--record`` on the three configurations and every own check
on the three databases. ``signoff run signoff/chonburi_sch64.toml
--release`` was then run on the same build.

The final DEFs had these md5 sums:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF md5
     - Same as
   * - 1.0, ``chonburi_sch``
     - ``ea4e1b0f28b502a5e4a749e1810cc9b5``
     - the released 1.0 (runs 17, 19, 21)
   * - 1.2, ``chonburi_sch_eco1``
     - ``2d846a41f33a3d3489c382257ed3e1cc``
     - the released 1.2 (runs 20, 21)
   * - 2.0, ``chonburi_sch64``
     - ``0ec908fd12e4ca38d601e41602d32e0d``
     - run 26

The committed abstracts and timing models of all three matched the built
ones (``rebuilt``, 4 of 4 each).

2. Sign-Off Command
===================

The verdicts of the three configurations were:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch64: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/chonburi_sch64.toml --release`` on the same build
gave:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chonburi_sch64: 30 passed; not applicable: frozen, antenna, levels, faults

It took 38 minutes at eight threads, and its ``record`` check found all 18
figures within their tolerance of those that ``make signoff`` had just
recorded.

The ``--record`` runs wrote the figures to ``runs/signoff.csv``. Those of
1.0 and 1.2 were the same as recorded, and those of the derivative replace
run 25's (wire length 915,537 um against 981,308 um, setup +43.2 ps, hold
+12.1 ps, 62.8 mW). The derivative's main figures are given in the table
below beside those of 1.2 (run 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0, ``chonburi_sch64``
   * - Setup slack, SS
     - +34.0 ps
     - +43.2 ps (``u_decide.u_curve_update.refill_q[0]`` to ``u_decide.rows_w[849]``)
   * - Hold slack, FF
     - +11.7 ps
     - +12.1 ps (``u_rt_select.stage0_key[14][1]`` to ``stage0_key[14][9]``, scan input)
   * - IR drop, VDD and VSS
     - 1.35%, 1.61%
     - 1.34%, 1.60%
   * - Power at the workload
     - 62.3 mW
     - 62.8 mW
   * - Port skew, worst clock and corner
     - 13.1 ps
     - 16.1 ps (``clk_core`` at FF); ``clk_fabric`` 3.4 ps at SS
   * - Die area
     - 41,498 um2
     - 44,881 um2 (goal at most 44,900)
   * - Synthesized cells, registers
     - 65,916, 15,418
     - 76,406, 18,240
   * - Wire length
     - 879,912 um
     - 915,537 um
   * - Worst refresh wait (bench)
     - 78, against 83
     - 103, against 111
   * - Line and branch coverage
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - none beyond a stock block's
     - none beyond a stock block's, on 96 of 476 windows

2.1 Notes of the derivative's run
---------------------------------

The sign-off command's notes on the derivative are those of 1.2 in run 21,
with these differences: the ``rtl`` check rests on random cycles for 115 of
56,715 compare points, the DRC deck ran on 96 of the die's 476 windows and
left 181,500 markers in 16 rules that stock blocks break too, and the two
surviving mutants stand at ``sch_decide.sv`` line 255 (survivor 23, bit 26
of ``reference - value`` stuck at 1) and ``sch_cfg.sv`` line 238 (survivor
110, the case match for the TIME write stuck at 0) of the derivative's
patched sources, the same two as in 1.2. The notes table of
``scripts/signoff_notes.py`` was not written for this run, because the
mutant notes name the patched sources by a path outside the checkout,
which the script refuses.

3. Own Checks
=============

The outcome of each own check in run 27 is given in the table below. The
wire RC steps are the only steps that ``make signoff`` reported as failed,
each on its capacitance half, which stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.2
     - 2.0
   * - Placement gate
     - Pass
     - Pass
     - Pass
   * - Rerouted nets (``make eco1-check-nets``)
     - \-
     - Pass: 560 nets rerouted, each with changed pins
     - \-
   * - Floorplan and scan targets
     - Pass, 89 of 89
     - Pass, 89 of 89
     - Pass, 93 of 93, with the stage boxes
   * - Utilization and SLVT share
     - 55.2% placed, SLVT 14.2%
     - 56.6% routed, SLVT 13.0%
     - 55.5% placed, SLVT 12.2%
   * - Scan shift through every chain
     - Pass, 16 chains, 15,402 flops
     - Pass, 16 chains, 15,408 flops
     - Pass, 16 chains, 18,230 flops
   * - Four-state reset check
     - Pass
     - Pass, refresh pointer at 47
     - Pass, refresh pointer at 63
   * - Equivalence of the final netlist (``make eco1-equiv``)
     - \-
     - Equivalent
     - Not a step of ``make signoff``; ``make sch64-equiv`` runs in CI
   * - Wire RC delay
     - Met, worst 4.5%
     - Met, worst 4.4%
     - Met, worst 3.8%
   * - Wire RC capacitance
     - 65.3% (open)
     - 65.6% (open)
     - 61.2% (open)
   * - Stage margins
     - Pass over 5 stages
     - Pass over 1 stage
     - Pass over 5 stages
   * - Abstract pins and model port timing
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403

4. Outcome
==========

All three levels gave SIGNOFF PASS, the release run of 2.0 gave SIGNOFF
PASS with 30 checks, and every own check passed but the wire RC
capacitance half at each level (1.0 65.3%, 1.2 65.6%, 2.0 61.2%, against
90%). By the specification's rule, release 2.0 is therefore not signed off,
like 1.0 to 1.2, and the item stands in ``signoff/pending``. Releases 1.0
and 1.2 were rebuilt from the same commit with their released final DEFs,
so the derivative's changes left them as released.

5. Not checked
==============

- ``make signoff`` runs no equivalence step of its own on the derivative.
  Its proof of the placed netlist against the patched RTL runs in CI (and
  passed in run 26), and the sign-off command's ``equiv`` check proved the
  final netlist equal to the synthesized one (644 of 644 outputs, 18,240
  of 18,240 registers' next states).
- The DRC deck judged 96 of 476 windows of the derivative, and 90 of 448 of
  1.0 and 1.2.
- The SRAM views are typical-only, so power and IR drop are estimates.
