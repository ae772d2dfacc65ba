.. ============================================================================
.. r29_release.rst
.. Run 29: release of 1.3 and 2.1
.. ============================================================================

==================================
Run 29: Release of 1.3 and 2.1
==================================

1. Run
======

``make signoff THREADS=8`` was started once from a clean checkout of commit
``f0cdaac``, the release commit of 1.3 and 2.1, with ``build/`` a link to an
empty folder under ``/var/cache``. It synthesized and laid out all three
levels and built their views, then ran the sign-off command with
``--record`` and every own check on 1.0 and on 1.3. It was stopped two
hours after its start, as it began the sign-off run of the derivative,
because that run and the derivative's own checks would not have ended
within the session. The sign-off run of the derivative, ``signoff run
signoff/chonburi_sch64.toml -j 6 --record``, and its own checks but
``sch64-check-margins`` and ``sch64-check-views`` had been started beside it
in the working build, whose final DEF of 2.1 has the same md5 as the clean
build's and whose sources were those of ``f0cdaac``. Their outcomes stand
for the derivative in this record. ``sch64-check-rc`` and
``sch64-check-views`` ran in run 28 on the same layout.

The final DEFs of the clean checkout had these md5 sums:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF md5
     - Same as
   * - 1.0, ``chonburi_sch``
     - ``ea4e1b0f28b502a5e4a749e1810cc9b5``
     - the released 1.0 (runs 17 to 27)
   * - 1.3, ``chonburi_sch_eco1``
     - ``ff25b4328d62e3b02b0edc9e2846c868``
     - run 28
   * - 2.1, ``chonburi_sch64``
     - ``19c7e4b3bc3417d39b1e4a2905c7a9b2``
     - run 28, at four and eight threads

2. Sign-Off Command
===================

The verdicts were these, the first two from the clean checkout and the
third from the working build:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch64: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the figures of each level to ``runs/signoff.csv`` and
compared none. The committed abstracts and timing models matched the built
ones at every level (``rebuilt``, 4 of 4). The ``frozen`` check has nothing
to judge at 1.3, which is no longer an ECO.

3. Own Checks
=============

The outcome of each own check is given in the table below.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.3
     - 2.1
   * - Placement gate
     - Pass
     - Pass
     - Pass
   * - Floorplan, scan and stage box targets
     - Pass, 89 of 89
     - Pass, 93 of 93
     - Pass, 93 of 93
   * - Bus band on the last database before fill
     - Fail: 103 logic gates and 1 core net buffer (``signoff/pending``)
     - Pass, 2,997 cells
     - Pass, 2,979 cells
   * - Utilization and SLVT share
     - Pass: 55.2% placed, SLVT 14.2%
     - Pass: 55.5%, SLVT 15.6%
     - Pass: 55.7%, SLVT 10.7%
   * - Scan shift through every chain
     - Pass, 16 chains, 15,402 flops
     - Pass, 16 chains, 15,432 flops
     - Pass, 16 chains, 18,254 flops
   * - Four-state reset check
     - Pass
     - Pass, refresh pointer at 47
     - Pass, refresh pointer at 63
   * - Equivalence of the placed netlist against the patched RTL
     - \-
     - Equivalent
     - Equivalent
   * - Wire RC correlation
     - Delay met (0 of 200 beyond 5%). Capacitance missed: 65.3%
     - Delay met (0 of 200, worst 5.0%). Capacitance missed: 59.9%
     - Delay met (0 of 200, worst 3.0%, run 28). Capacitance missed: 60.1%
   * - Stage margins
     - Pass over 5 stages (33.9 ps)
     - Pass over 5 stages (28.2 ps)
     - Fail at the tree stage: +30.7 ps, floor +20.7 ps, against 13.1 ps (``signoff/pending``)
   * - Abstract pins and model port timing
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403 (run 28)

The sign-off figures of the three levels are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.3
     - 2.1
   * - Setup slack, SS (ps)
     - +33.9
     - +28.2
     - +13.1
   * - Hold slack, FF (ps)
     - +11.7
     - +11.7
     - +10.4
   * - Static IR drop, worst rail
     - 1.61%
     - 1.33%
     - 1.38%
   * - Power (mW)
     - 62.3
     - 61.5
     - 62.9
   * - Port skew (ps)
     - 13.2
     - 9.4
     - 14.9
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Refresh wait, bench (intervals)
     - \-
     - 78 (bound 83)
     - 103 (bound 111)

4. Failed and Unchecked
=======================

- The wire RC capacitance target is missed at every level, as in every
  release (``signoff/pending``).
- The bus band rule is missed in 1.0's layout, which is rebuilt unchanged
  (``signoff/pending``).
- The stage margin check fails at 2.1: the clock tree stage reported
  +30.7 ps, the router's extraction -0.05 ps after the last repairs, and
  sign-off +13.1 ps, below the tree stage's floor of +20.7 ps. The path is
  an aggregate's summary update in the real-time search. Its cause was not
  traced, and the layout was not redone (``signoff/pending``).
- The clean run did not reach the derivative. Its sign-off run and own
  checks ran in the working build on the same sources and an identical
  layout, not from the clean checkout.
- The one mutant that survives at 1.3 and 2.1 is the sweep bound's, proven
  harmless by ``make mutant-proofs``. DRC judges sampled windows, and the
  SRAM views are typical only, as in the earlier releases.
