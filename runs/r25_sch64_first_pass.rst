.. ============================================================================
.. r25_sch64_first_pass.rst
.. Run 25: first layout pass of the derivative chonburi_sch64
.. ============================================================================

================================================
Run 25: First Layout Pass of ``chonburi_sch64``
================================================

1. What was run
===============

The derivative of 64 aggregates was synthesized and laid out by the
released flow with its own settings (``flow/chonburi_sch64``), in
``build/sch64/flow``, at eight threads a stage:

- Layout A, commit ``bc1bf67``: ``make sch64-finish`` and ``make
  sch64-views`` with the layer values and forecast factors of 1.0. The
  sign-off command was run on it, and stopped after 23 of its checks had
  reported, once ``make sch64-check-rc`` had shown the wire RC delay target
  missed.
- ``make sch64-layer-rc`` on layout A refitted the layer values and
  forecast factors (commit ``434b85b``).
- Layout B, commit ``434b85b``: the whole flow again from the floorplan with
  the refitted values, ``make sch64-views-commit``, ``signoff run
  signoff/chonburi_sch64.toml --record`` and every own check of the
  derivative.
- Four placements with the first bus stage fenced at the west end of the
  band (section 4), each from the synthesized netlist in a folder of its
  own. None was kept.

The synthesis is the same in all of them. Layout B is the derivative's
first pass, and its final DEF had the md5
``245fa532fe30fadf94484a5ddcdcbfbc``.

.. image:: r25_sch64_route.png
   :width: 600

The picture shows layout B after routing, without its power mesh (``make
sch64-picture PICTURE_STAGE=6_final``).

2. Synthesis and floorplan
==========================

Synthesis counted 76,413 cells, seven of them macros, and 18,240 registers,
against 65,625 and 15,412 for 1.0. The summaries of both selectors hold
8,960 registers, 2,240 more than at 48 aggregates, as design review D64-5
expects. The standard cells measure 11,155.4 um2, so the flow's rule gives
a core of 326.81 x 131.22 um and a die of 331.13 x 135.54 um, as the lines
below from the floorplan log show.

.. code-block:: text

   floorplan: cells 11155.4 um2, macros 10286.2 um2, core 326.81 x 131.22 um
   floorplan: bus pins from 102.83 um up
   scan swap: 18230 flops swapped, 10 synchronizer flops kept plain

The floorplan check passed (``make sch64-check-floorplan``, 89 of 89),
with chains of 1,306 and 1,307 flip-flops in the core, 576 for the fabric
and 88 for APB. The bump map was written by ``scripts/bump_sources.py``
from the power grid's DEF, which gives 1.0's committed map from 1.0's DEF.

3. Placed timing
================

The placed timing of both layouts is given in the table below, at the
slow corner with ideal clocks. Both are within 5% of the 1,111 ps period.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` WNS
     - ``clk_fabric`` WNS
     - Worst ``clk_core`` path
   * - A, 1.0 values
     - -21.2 ps
     - -51.6 ps
     - ``u_decide.time_value[3]`` to ``u_rt_select.g_aggregate[18].summary_q[78]``
   * - B, refitted values
     - +7.0 ps
     - +4.0 ps
     - ``u_decide.time_loaded`` to ``u_rt_select.g_aggregate[49].summary_q[74]``

The worst core paths write a rebuilt summary into the real-time selector.
They start at the decision unit's time registers, run about 840 ps through
the summary build, and end in a chain of four inverters that drives the
summary registers of all 64 aggregates. The real-time search itself, the
plan's known risk, does not appear among the worst paths, so no summary
register was placed by hand and the RTL was not changed.

The worst fabric paths of layout A run from ``fab_in_data[257]`` to
``u_fabric_pipe.first_stage[257]``, which stood at x = 320 um, 320 um from
its pin. The released regions add the first stage's input buffers and its
synchronous reset gates to the west stage box, but stop at those gates, so
the stage's registers are left to the placer, which spreads them along the
band (median x = 174 um, 109 of 576 in the west 40 um). The crossing is then
split between the 500 ps input budget and the register path. ``make
sch64-bus-crossing`` gives the register path from the clock edge to the
second stage's data pin, at placement:

.. code-block:: text

   1.0       bus crossing: 576 registers, clock to data pin median 272.9 ps, worst 647.9 ps, worst slack 169.8 ps
   layout B  bus crossing: 576 registers, clock to data pin median 325.5 ps, worst 722.4 ps, worst slack 120.3 ps

4. Fencing the first bus stage
==============================

Four placements put the first stage's registers in the west stage box
(``runs/r25_variants``). Each stayed outside the 5% of the period at
placement, because legalization moved repeaters of the crossing far from
where repair had put them. The last inverter before the second stage's
reset gate was moved from the east end of the band to its west end, 247 to
288 um, so that the one wire crossed the band twice.

.. list-table::
   :header-rows: 1

   * - Variant
     - Values
     - ``clk_fabric`` WNS, placed
     - After the tree
   * - Registers in the west box
     - 1.0
     - -645.8 ps
     - +93.8 ps (``clk_core`` +29.5 ps)
   * - And the repeaters behind them in the band
     - refitted
     - -241.0 ps
     - +194.4 ps (``clk_core`` +4.1 ps)
   * - And the second stage's reset gates in the east box
     - refitted
     - -211.7 ps (``clk_core`` -43.9 ps)
     - not run
   * - The second variant, with each joined cell moved into its box first
     - refitted
     - -242.2 ps (``clk_core`` -7.8 ps)
     - not run

The tree stage's repair recovered the fence in both variants that reached
it, so the cause lies in the legalization of the band's members and not in
the fence itself. Moving each joined cell into its box before legalization
left the largest move at 258.7 um, so the far moves do not come from where
repair left the cells, and their cause is not yet found. The released regions were kept for this pass, and the
fence stays an item of closure.

5. Layout stages
================

The stage figures of both layouts are given in the table below, from the
stage reports: setup at the slow corner and hold at the fast corner, the
worst over the three clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - A setup
     - A hold
     - B setup
     - B hold
   * - Clock trees
     - +16.4 ps
     - \-
     - +21.5 ps
     - \-
   * - Global route
     - +17.2 ps
     - +13.2 ps
     - +18.5 ps
     - +12.8 ps
   * - Detailed route
     - +27.8 ps
     - +11.7 ps
     - +32.2 ps
     - +8.6 ps
   * - Last repairs
     - +31.0 ps
     - +13.2 ps
     - +32.2 ps
     - +11.2 ps

Global routing ended with 27 tracks of overflow on 27 gcell edges in layout
A and 39 on 38 in layout B, each with free tracks, and detailed routing
with no violation. The last repairs touched 882 and 831 nets.

6. Wire RC correlation
======================

The two halves of the wire RC target on each layout are given in the table
below (``make sch64-check-rc``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Long nets within 10%
     - Worst 200 paths beyond 5%
   * - A, 1.0 values
     - 8,833 of 12,926 (68.3%)
     - 6, worst 10.0%
   * - B, refitted values
     - 8,739 of 13,489 (64.8%)
     - 1, worst 9.3%

Every path beyond 5% runs from ``fab_in_data`` to a first-stage register
far from its pin, and its estimate runs high, as this line of layout B
shows:

.. code-block:: text

   wire rc: 200 worst paths, 1 with estimated arrival off by more than 5%, 0 not found again; worst 9.3% (1076.9 ps against 985.6 ps to u_fabric_pipe.first_stage[243]$_DFF_P_/D)

The plan refits the inherited values when the delay target misses, which
took the misses from 6 to 1 and the capacitance share from 68.3% to 64.8%.
Both halves stay open in ``signoff/pending``. The remaining delay miss has
the cause of section 3, so the fence of section 4 is its likely fix.

7. Stage margins
================

The margins of the derivative were derived from layout B by the method of
the wire RC and margin records, section 2. ``make sch64-check-rc
RC_ESTIMATE=placement`` found the placement forecast of the worst 200 paths
never more hopeful than extraction (up to 44.5 ps more pessimistic), and
the global-route forecast was at most 2.6 ps more hopeful. From the tree
stage to the router's extraction the slack rose by 10.7 ps.

Sign-off's setup slack of +43.5 ps came out 11.3 ps above the last-repair
stage's +32.2 ps. The values of 1.0 therefore hold for the derivative and
were kept, with these derivations, in ``flow/chonburi_sch64/margins.tcl``.
``make sch64-check-margins`` passed over five stages, the highest floor
being that of the routed stages, 27.2 ps.

8. Sign-off command
===================

``signoff run signoff/chonburi_sch64.toml --record`` on layout B took
43 minutes at eight threads and gave the lines below. Its figures were
recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 749 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  mutants      2 of 2 items passed, 2317 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS chonburi_sch64: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures are given in the table below beside those of release 1.0
(run 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - ``chonburi_sch64``
   * - Setup slack, SS
     - +33.9 ps
     - +43.5 ps (``evt_valid`` to ``u_intake.occupancy[4]``)
   * - Hold slack, FF
     - +11.7 ps
     - +11.1 ps
   * - IR drop, VDD and VSS
     - 1.35%, 1.61%
     - 1.39%, 1.46%
   * - Power at the workload
     - 62.3 mW
     - 64.0 mW
   * - Port skew of the bus registers
     - 13.2 ps
     - 14.8 ps
   * - Die area
     - 41,498 um2
     - 44,881 um2
   * - Worst refresh wait (bench)
     - 78 (1.2)
     - 103, against 111
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The wire RC target is not part of the command's checks. Its two halves are
the project's own and stand in ``signoff/pending`` (section 6).

9. Own checks
=============

The project's own checks on layout B are given in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - Placement gate (``make sch64-gate``)
     - Pass
   * - Floorplan and scan targets (``make sch64-check-floorplan``)
     - Pass, 89 of 89
   * - Utilization and SLVT share (``make sch64-figures``)
     - 55.6% placed, SLVT 13.8%
   * - Scan shift (``make sch64-check-scan``)
     - Pass, 16 of 16 chains, 18,230 flip-flops
   * - Four-state reset and refresh pointer (``make sch64-check-xreset``)
     - Pass, pointer 63 after reset
   * - Bad inputs (``make sch64-check-xreset-bad``, ``sch64-check-scan-bad``)
     - Refused: pointer 63 against 47, chain 15 broken after 52 flip-flops
   * - Equivalence of the placed netlist (``make sch64-equiv``)
     - Equivalent, in 31 s
   * - Wire RC correlation (``make sch64-check-rc``)
     - Capacitance 64.8%, delay 1 of 200 beyond 5% (both open)
   * - Stage margins (``make sch64-check-margins``)
     - Pass over 5 stages
   * - Abstract pins and model port timing (``make sch64-check-views``)
     - Pass, 1,403 of 1,403

The reset check first failed on the derivative's netlist: ``dec_valid``
turned unknown about 240 ns after the core reset. Its second dropped event named class
255, which at 64 aggregates is in range, so the event read class rows that
no write had set. The check now reads ``PARAMS`` and sends that event as
kind 3 at 64 aggregates, and passes on 1.0, 1.2 and the derivative.

10. Not checked
===============

- The sign-off run of layout A was stopped before its last checks, and its
  coverage check had read a testbench copy that was being rebuilt, so it
  gives no verdict. Layout B's run is the one of record.
- The fence variants were judged at placement and after the tree only,
  and the cause of their far legalization moves was not found.
- The SRAM views are typical-only, so power and IR drop are estimates, as
  in 1.0.
