.. ============================================================================
.. r22_eco_capacitance.rst
.. Run 22: the wire RC capacitance figure of release 1.2 against 1.1
.. ============================================================================

==================================================
Run 22: Wire RC Capacitance of Release 1.2
==================================================

1. Purpose
==========

Release 1.2 has 65.6% of its long nets (over 20 um) with an estimated
capacitance within 10% of extraction, where release 1.1 has 65.7%, the
floor that release 1.2 was to keep. This run finds where the two figures
differ, and tries five changes to the ECO's route. The released 1.2 layout
(commit ``0308af1``, run 21) is not changed by this run.

The run also runs the placement gate on the ECO's final database for the
first time (section 6), runs ``make signoff`` again from a clean checkout
(section 7), and tries again to prove the TIME decode survivor at the
block's ports (section 8).

2. What was run
===============

- Release 1.1 was rebuilt in a checkout of ``5dbeda9`` with ``make
  eco1-finish`` and ``make eco1-check-rc``, on a copy of the 1.0 build of
  run 21. Its stages ran from the 1.0 final database without rebuilding it,
  and its final DEF has the md5 ``02d2b18ef6952238e18c28e31a34b069`` of run
  19, so release 1.1 still builds from its commit.
- ``make eco1-check-nets`` and ``make eco1-rc-split`` of this commit were
  run on the 1.1 build (with ``ECO1_FLOW``, ``ECO1_CHECKS``,
  ``ECO1_SPLIT_RC`` and ``ECO1_NETS_DIR`` pointing into it) and on the 1.2
  build of run 21. ``make eco1-check-nets`` fails on 1.1, as in run 20,
  and writes its table of rerouted nets first.
- Each route variant of section 5 was applied with ``git apply`` to a
  checkout of commit ``2e97fb8`` holding a copy of the run 21 build, and
  then run as ``make eco1-repair THREADS=4``, ``make eco1-check-rc
  ECO1_FINAL=build/eco1/flow/6_eco``, ``make eco1-check-nets
  ECO1_NETS_FINAL=build/eco1/flow/6_eco.def`` and ``make eco1-rc-split
  ECO1_FINAL=build/eco1/flow/6_eco``. The split figures given here, with
  the comparison of kept nets, come from ``scripts/eco_rc_split.py`` of the
  commit of this record, run again on each variant's folders, against the
  1.0 check and, for the layer adjustments, against the 1.2 check too. The
  variants were judged on the ECO's
  last stage before fill, where the released 1.2 layout reads the same
  7,913 of 12,064 as on its final database. The unchanged scripts were run
  the same way and gave the figures of run 21 again.
- The variants were not taken to fill, GDS or the sign-off command.

3. The figures of 1.0, 1.1 and 1.2
==================================

.. list-table::
   :header-rows: 1

   * - Release
     - Long nets
     - Within 10%
     - Share
   * - 1.0 (``make check-rc``)
     - 12,003
     - 7,842
     - 65.33%
   * - 1.1 (rebuilt here)
     - 12,180
     - 8,008
     - 65.75%
   * - 1.2 (run 21)
     - 12,064
     - 7,913
     - 65.59%

Release 1.2 would need 7,932 nets within 10%, 19 more, to reach 1.1's
share.

4. Where 1.1 and 1.2 differ
===========================

``make eco1-rc-split`` divides the long nets of an ECO layout into those
that kept their 1.0 wires and those that the ECO routed, and these into
released nets whose pins changed and nets that the ECO added. Every figure
is the number within 10% of extraction.

.. list-table::
   :header-rows: 1

   * - Long nets
     - 1.1
     - 1.2
   * - That kept their wires
     - 6,988 of 10,643 (65.66%)
     - 7,854 of 11,955 (65.70%)
   * - Rerouted, all
     - 1,020 of 1,537 (66.36%)
     - 59 of 109 (54.13%)
   * - Rerouted released nets
     - 872 of 1,270 (68.66%)
     - 22 of 53 (41.51%)
   * - The same nets in 1.0 (those long there)
     - 866 of 1,256 (68.95%)
     - 20 of 39 (51.28%)
   * - Added nets
     - 148 of 267 (55.43%)
     - 37 of 56 (66.07%)
   * - Kept nets against 1.0: came within, left
     - 238, 175 (net +63)
     - 83, 46 (net +37)

The finding is this:

- The nets that the ECO adds are estimated better in 1.2 than in 1.1
  (66.1% against 55.4%).
- The released nets that 1.1 rerouted were mostly nets whose pins did not
  change. They read 69.0% in 1.0 already and 68.7% after. Release 1.2
  leaves them with their 1.0 wires, and they count among its kept nets.
- The released nets that 1.2 must reroute are those whose pins the edit
  changed. They read 51.3% in 1.0 already: among them the nets of input
  port buffers such as ``net13`` (``input13`` to three loads, 98 um), clock
  leaves and ``scan_mode``. After the ECO they read 41.5%.
- The long nets that keep their wires do not keep their figure. Between 1.0
  and 1.2, 83 of them came within 10% and 46 left it, 35 and 17 of them by a
  changed estimate on unchanged wires. The estimate of a net reads the
  global route guides around it, and its extraction reads the wires beside
  it, and both change with the ECO's routing. In 1.1, whose ECO rerouted
  2,865 nets, the kept nets gained 63 against 1.0. In 1.2 they gained 37.

Most of the difference between the two releases lies in the kept nets,
which gained 63 against 1.0 in 1.1 and 37 in 1.2, and not in the estimate of
the ECO's own wires, which is better in 1.2.

The rerouted nets of 1.2 run beside held wires, and their global route
guides hold other layers than the wires that the router lays (length in um
over the 560 rerouted nets):

.. code-block:: text

   layer     M2    M3    M4    M5    M6    M7   total
   guides  1414  2005   749   508  1065  1572    7312
   wires    929  1875  1387  1549  1126   821    7687

The guides avoid M4 and M5, where the router lays its wires, and the wires
are 5% longer than the guides. The estimate reads the guides, and comes out
low (median 0.929 of extraction on the rerouted long nets). The coupling share of extraction is 0.450 on the added nets,
against 0.393 on the kept nets.

5. Route variants
=================

Each variant changes the ECO's route stage and its repair rounds, which
share the route procedure, and nothing else. The first two use options of
the router that OpenROAD lacks; their patches stand in
``tools/eco_route_variants``. The others stand in ``runs/r22_variants``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup after repair
     - Long nets within 10%
     - Kept
     - Rerouted
   * - None (release 1.2)
     - +11.2 ps
     - 7,913 of 12,064 (65.59%)
     - 7,854
     - 59 of 109, median 0.929
   * - Router without timing (``tools/eco_route_variants``)
     - +4.3 ps
     - 7,909 of 12,067 (65.54%)
     - 7,854
     - 55 of 112, median 0.913
   * - As above, the ECO's nets routed first (``tools/eco_route_variants``)
     - +16.1 ps
     - 7,903 of 12,058 (65.54%)
     - 7,851
     - 52 of 103, median 0.907
   * - Double spacing on ECO nets spanning 10 um or more
       (``double_spacing.patch``)
     - +9.4 ps
     - 7,857 of 12,093 (64.97%)
     - 7,836
     - 21 of 138, median 0.789
   * - Incremental global route, with the held nets as routes
       (``incremental_global_route.patch``)
     - \-
     - \-
     - \-
     - \-
   * - Layer adjustments that follow the router's layers: M2 0.70, M4 and
       M5 0, M6 0.30, M7 0.90 (``layer_adjustments.patch``)
     - +12.1 ps
     - 7,904 of 12,070 (65.48%)
     - 7,840
     - 64 of 115, median 0.934

Notes on the variants:

- Without timing, the router still laid the ECO's wires on M4 and M5
  (1,459 and 1,622 um), so its layer choice does not come from timing.
- Double spacing made the wires 26% longer than without it (9,693 um
  against 7,687), and the estimate fell to 0.789 of extraction.
- The incremental global route gave guides that the detailed router could
  not follow beside the held wires: 21, 17 and 5 violations in three rounds,
  and then no movable cell beside the last five, so the route stage
  stopped.
- The layer adjustments brought the guides to the router's layers (M4 1,302
  against 1,464 um of wire, M5 1,009 against 1,498, M7 680 against 783), and
  the rerouted nets to 64 of 115, the best of the variants. The kept nets
  then lost 14 more against 1.2, 28 of the 51 that left the tolerance by a
  changed estimate, because the guides now crowd the layers that the kept
  nets use.

No variant reached 1.1's share or that of release 1.2 itself. The kept
nets move by up to 18 between variants, more than the 5 that the rerouted
nets gain at best, and none of the changes is kept.

6. Placement gate on the ECO database
=====================================

``make eco1-gate`` runs the placement gate of 1.0 on the ECO's final
database in both modes. On the 1.2 layout of run 21 it passed: both SDC
files read with every endpoint constrained, 7 macros checked and 1,198,480
supply pins checked. The gate's own refusals of bad inputs are shown by
``make gate-bad`` on the 1.0 database. It is a step of ``make signoff``
from this run on.

7. Clean-checkout run
=====================

``make signoff THREADS=8`` was run once from a clean checkout of commit
``a9f75d7``, which adds ``make eco1-gate`` to its steps. It took 91 min 39
s, beside the proofs of section 8 on other cores. Both final DEFs are those of
run 21, byte for byte (1.0 md5 ``ea4e1b0f28b502a5e4a749e1810cc9b5``, 1.2
md5 ``2d846a41f33a3d3489c382257ed3e1cc``), and the verdicts are those of
run 21:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 30 passed; not applicable: antenna, levels, faults, record
   signoff: failed steps:
     make --no-print-directory check-rc
     make --no-print-directory eco1-check-rc

Every other step passed, ``make eco1-gate`` among them, and the figures
that the run recorded left ``runs/signoff.csv`` unchanged (setup +33.9 and
+34.0 ps at SS, hold +11.7 ps at FF, 62.3 mW in both releases).

8. TIME decode at the block's ports
===================================

The TIME decode survivor is proven equal at ``sch_cfg`` (``make
mutant-proofs``): every output is equal, and the command index is equal
whenever the last command was not a TIME write. Two more attempts were made
to carry it to the block's ports, both on the 1.0 sources.

- ``make mutant-block-proof`` with a budget of 7,000 s in place of 900 s
  and six threads. It had reached 3,360 s with no verdict when it was
  stopped, to leave the cores to the clean-checkout run of section 7.
- A proof in two halves. With the equality at ``sch_cfg``, the mutant block
  equals the released block at its ports if the engine ignores the command
  index while the last command is a TIME write, whatever value the index
  then has: the rest of the block sees the same outputs of ``sch_cfg`` in
  both, cycle by cycle, but for the index in that state. ``make
  mutant-index-proof`` asks the second half of the released RTL. It
  compares the block with a copy whose engine reads a spare input port in
  place of the index while the last command is a TIME write
  (``tests/cases/mutant_index_port.sed`` on both sides,
  ``tests/cases/mutant_index_free.sed`` on the copy), with the macro pins
  held at 0 while unused, as in the block proof. The netlist of the copy was
  proven equal to its own RTL first. The proof against the released RTL,
  run by the target's steps with its budget of 5,400 s, ended undecided
  after 3,663 s: the checker found no
  relation between the registers of the two, and noted that the reset
  leaves some registers unset. The same job with those registers taken as
  chosen after the reset, a weaker claim, ended undecided after 2,339 s of
  3,600 s.
- ``make mutant-index-proof-bad`` gives the same proof a copy that takes the
  spare port on a class read, where the index counts, which the proof must
  refuse. A first run had no verdict after 24 minutes and was stopped. A
  second, with a budget of 1,800 s (``MUTANT_INDEX_BUDGET=1800``), ended
  undecided as well: within its budget the checker found the copies
  different only where the three clocks do not tick in step from the
  start, which is no difference of the design. So at the block's size the
  checker neither proves nor refutes this question within half an hour, and
  an undecided verdict of ``make mutant-index-proof`` says nothing about
  the survivor.

The TIME decode survivor therefore stays unproven at the block's ports, as
in run 21, and ``doc/plan.rst`` section 16 says so. Neither attempt is part
of ``make mutant-proofs`` or the integration run.

9. Outcome
==========

- The wire RC capacitance item of release 1.2 stays open in
  ``signoff/pending``, at 65.59% against 1.1's 65.75%.
- The figure of 1.2 is not raised by any of the five route changes tried
  here. The cause found is that the long nets that keep their wires move
  with the routing around them (section 4), which the ECO's rules, to
  reroute only the nets whose pins change, leave no way to steer.
- The placement gate passes on the 1.2 database, and ``make signoff`` from
  a clean checkout of ``a9f75d7`` gave the verdicts and DEFs of run 21.
- The TIME decode survivor stays unproven at the block's ports.
