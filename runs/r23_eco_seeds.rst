.. ============================================================================
.. r23_eco_seeds.rst
.. Run 23: router seeds and net groups of releases 1.1 and 1.2
.. ============================================================================

===============================================
Run 23: Router Seeds and Net Groups of the ECOs
===============================================

1. Purpose
==========

Release 1.2 reads 65.59% of its long nets (over 20 um) with an estimated
capacitance within 10% of extraction, and release 1.1 reads 65.75%, the
floor that 1.2 was to keep (run 22). Each figure came from one route of
each ECO. This run routes both ECOs again with other router seeds, to learn
whether the gap is a draw of the router or holds for every route, and
splits the figures by the nets that each ECO reroutes. Neither released
layout is changed by this run. It also puts the second half of the TIME
decode survivor's proof to the engine alone (section 5).

2. What was run
===============

- Release 1.2: two checkouts of ``fab2294``, each with a copy of the run 21
  build, with ``runs/r23_variants/router_seed_1.2.patch`` applied (seed 1,
  and seed 2 with the 1 replaced by 2). The patch gives the ECO's detailed
  routes ``-or_seed``, and nothing else. Each ran ``make eco1-repair
  THREADS=3`` and ``make eco1-check-rc ECO1_FINAL=build/eco1/flow/6_eco``.
- Release 1.1: three checkouts of ``5dbeda9``, each with a copy of the 1.0
  build, with ``runs/r23_variants/router_seed_1.1.patch`` (seeds 1 and 2)
  and without it (seed 0). Each ran the same two targets. The seed 0 run
  gave 8,008 of 12,180 again, the figure of runs 19 and 22.
- On every ECO build, ``make eco1-check-nets`` and ``make eco1-rc-split``
  of commit ``fab2294`` were run with ``ECO1_FLOW`` and ``ECO1_CHECKS``
  pointing into it. The table of section 4 was then printed by
  ``scripts/eco_rc_groups.py``, with the rerouted nets of 1.1 seed 0 and of
  1.2 seed 0 as the two groupings, and the check folders of all seven
  layouts.
- Nothing was taken to fill, GDS or the sign-off command. Every figure is
  read on the ECO's last stage before fill (``6_eco``), where release 1.2
  reads what it reads on its final database.

3. Figures by seed
==================

The figure of each layout is given in the table below, with the worst
setup slack of ``clk_core`` at SS and the worst hold slack of the three
clocks at FF, both from the report of the layout's ``6_eco`` stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Long nets within 10%
     - Share
     - Rerouted nets
     - Setup (ps)
     - Hold (ps)
   * - 1.0 (run 17)
     - \-
     - 7,842 of 12,003
     - 65.33%
     - \-
     - +16.0
     - +12.5
   * - 1.1
     - 0
     - 8,008 of 12,180
     - 65.75%
     - 2,865
     - +17.5
     - +12.5
   * - 1.1
     - 1
     - 7,999 of 12,181
     - 65.67%
     - 2,831
     - +22.3
     - +12.5
   * - 1.1
     - 2
     - 8,005 of 12,180
     - 65.72%
     - 2,803
     - +10.1
     - +12.5
   * - 1.2
     - 0
     - 7,913 of 12,064
     - 65.59%
     - 560
     - +11.2
     - +12.4
   * - 1.2
     - 1
     - 7,909 of 12,063
     - 65.56%
     - 560
     - +16.1
     - +12.4
   * - 1.2
     - 2
     - 7,896 of 12,066
     - 65.44%
     - 560
     - +10.3
     - +12.4

The seeds move each release by up to 0.15 points, and the two ranges do not
meet: 1.1 reads 65.67% to 65.75%, and 1.2 reads 65.44% to 65.59%. The gap
is therefore not a draw of the router. Every 1.2 route passes
``make eco1-check-nets`` (no net rerouted without a pin change), and every
1.1 route fails it, with 1,577 to 1,643 such nets. Under every seed 1.2
has none of its 200 worst paths beyond 5% of extraction, and 1.1 has 5 or
6 of them.

4. Where the gap lies
=====================

``scripts/eco_rc_groups.py`` divides the nets into those that neither ECO
reroutes, those that only 1.1 reroutes, and those that both reroute (1.2
reroutes two long nets that 1.1 does not). The excess of a group is its
count within 10% less 65.75% of its long nets, so that the excesses of a
layout add up to its distance from 1.1's figure, in nets.

.. code-block:: text

   kept by both                 1.0   6929 of  10649   65.07%  excess  -72.4
                           1.1 seeds  6987, 6980, 6981 of 10641   excess  -9 to -17
                           1.2 seeds  6945, 6940, 6937 of 10641   excess -51 to -59
   rerouted by 1.1 only         1.0    893 of   1314   67.96%  excess  +29.1
                           1.1 seeds   965,  960,  967 of 1441    excess +13 to +20
                           1.2 seeds   909,  910,  907 of 1314    excess +43 to +46
   rerouted by both             1.0     19 of     38   50.00%  excess   -6.0
                           1.1 seeds    55,   58,   56 of 96      excess  -6 to  -8
                           1.2 seeds    58,   58,   51 of 107     excess -12 to -21
   all nets                     1.0   7842 of  12003   65.33%  excess  -49.6
                           1.1 seeds  8008, 7999, 8005            excess   0 to -10
                           1.2 seeds  7913, 7909, 7896            excess -19 to -37

The finding is this:

- The 10,641 long nets that neither ECO reroutes decide the gap. Their
  wires and guides are those of 1.0 in every layout, yet they gain 51 to 58
  nets within 10% against 1.0 in 1.1 and only 8 to 16 in 1.2. What changes
  for them is the routing next to them. In 1.1, 2,792 of them had their
  estimate moved by over 0.5% and 3,271 their extraction. In 1.2 only 497
  and 498 did. Both the estimate and the extraction rise on average (by 0.2%
  in 1.1), so that more nets enter the tolerance than leave it.
- The nets that only 1.1 reroutes read better in 1.2, where they keep their
  1.0 wires (+43 to +46 against +13 to +20). That recovers about 27 of the
  42 nets lost on the kept nets.
- The nets that both reroute are those whose pins the edit changed. They
  read worse in 1.2 (46.8% to 54.7%, against 57.3% to 59.8%), because 1.2
  routes them beside held wires (run 22, section 4).

So release 1.1 stands above 1.2 because it reroutes some 1,600 nets that
the change does not need, and the routing around the untouched nets then
moves about 40 more of them into the tolerance. Release 1.2 takes wires
only from nets whose pins changed, as its specification demands, and with
that rule its figure stays between 1.0's and 1.1's under every seed tried.
The floor of 1.1's figure cannot be kept by a layout that follows that
rule, short of a change to the estimate itself, which the 1.0 layout
scripts fix.

5. TIME decode survivor at the engine's ports
=============================================

The TIME decode survivor is proven equal at ``sch_cfg`` except for the
command index while the last command is a TIME write. The block-level
proofs of run 22 did not decide, so the second half was put to the engine
alone. ``make mutant-decide-proof`` proves the engine in a wrapper
(``tests/mutants/decide_index_check.sv``) against a copy that feeds it a
spare port in place of the index after a TIME write. The wrapper holds each
macro's address and write data at 0 while the macro does not take them, as
the block proof does, and holds the summary bus at 0 outside a rebuild or
promotion. Without the latter hold the proof is refused at ``build_agg`` in
frame 30, because the TIME write's aggregate is left on the bus while
``build_valid`` is low. That the search units read the bus only on a
rebuild, a promotion or a reset, and that what they load then stays unused,
is a reading of their RTL and is not proven.

.. list-table::
   :header-rows: 1

   * - Proof
     - Budget (s)
     - Verdict
     - Time (s)
   * - Class read copy, 1.0 (``make mutant-decide-proof-bad``)
     - 1,800
     - Not equivalent at ``agg_addr[2]`` in frame 22, as required
     - 57
   * - TIME write copy, 1.0
     - 1,800
     - Undecided
     - 1,665
   * - TIME write copy, 1.1
     - 1,800
     - Undecided
     - 1,671
   * - TIME write copy, 1.0
     - 3,300
     - Undecided
     - 2,889
   * - TIME write copy, 1.1
     - 3,000
     - Undecided
     - 2,747

Each undecided run ends with no relation found between the registers. The
engine loads the command index into its AUX operation in every slot,
whatever the operation, so ``aux_issue_class`` differs between the copies
after a TIME write, and a proof needs the relation that the register is
unread for such operations, which the checker does not find. The 1.1 runs
used the target's steps by hand in a folder of their own, so that they
could run beside 1.0's. The survivor stays unproven at the block's ports,
and ``make mutant-decide-proof`` stays out of ``make mutant-proofs`` and the
integration run.

6. Outcome
==========

- The gap of 1.2 below 1.1 holds under three router seeds of each release
  (0.08 to 0.31 points), and lies in the nets that neither ECO reroutes.
- The wire RC capacitance item stays open in ``signoff/pending`` with these
  figures. The released 1.2 layout (seed 0) is unchanged, since choosing a
  seed by this figure would choose a draw of the router.
- The seed runs were not taken to fill, GDS or sign-off, and their other
  checks were not run.
- The TIME decode survivor stays unproven at the block's ports. The
  engine-level proof ends undecided in both releases, and its refusal of a
  bad copy was shown.
