.. ============================================================================
.. r26_sch64_bus_stage.rst
.. Run 26: the derivative's first bus stage at the west end of the band
.. ============================================================================

=============================================================
Run 26: First Bus Stage of ``chonburi_sch64`` at the West End
=============================================================

1. What was run
===============

The derivative was laid out again from its floorplan with the first bus
stage fenced at the west end of the band, at eight threads a stage in
``build/sch64/flow``:

- ``make sch64-place-probe`` with run 25's first fence
  (``runs/r26_variants/regions_r25_stage_one_registers.tcl``) repeated
  that fence's placement step by step and tabled each cell's group and
  place after every step (section 2).
- The fix went into the derivative's own region script
  (``flow/chonburi_sch64/regions.tcl``, section 3). The released script,
  which 1.0 and 1.2 use, is unchanged.
- ``make sch64-finish`` from the floorplan was run twice, once with run
  25's refitted layer values and forecast factors and once with those of
  1.0, and ``make sch64-check-rc`` was run on both (section 5). The 1.0
  values were kept, which reran the floorplan, since the forecast rules
  change with the factors. The layout of commit ``9784ff5`` is the
  derivative's final layout, and its final DEF has the md5
  ``0ec908fd12e4ca38d601e41602d32e0d``. The same DEF came out at seven and
  at eight threads.
- ``make bus-crossing`` and ``make bus-crossing-routed`` on the kept 1.0
  build, whose final DEF has the release's md5, for the places of 1.0's
  bus stages (section 4).
- ``make sch64-views`` and ``make sch64-views-commit``, ``signoff run
  signoff/chonburi_sch64.toml`` and every own check of the derivative were
  run on that layout (sections 6 to 8).

.. image:: r26_sch64_route.png
   :width: 600

The picture shows the final layout after routing, without its power mesh
(``make sch64-picture PICTURE_STAGE=6_final``).

2. Cause of the far legalization moves
======================================

Run 25 fenced the first stage's registers in the west stage box four times,
and each time legalization moved cells of the crossing up to 288 um. The
probe repeats the place stage of ``flow/lib/place.tcl`` from the power
grid's database and tables every cell after each of its steps: regions,
scan stitching, timing-driven placement, ``repair_design``,
``repair_timing``, the last join of the region groups, and legalization.
``scripts/legal_moves.py`` then lists the cells that legalization moved
more than 50 um. With run 25's first fence and 1.0's values it gave these
lines (``make sch64-place-probe PROBE_NAME=r25_registers
PROBE_REGIONS=runs/r26_variants/regions_r25_stage_one_registers.tcl``):

.. code-block:: text

   probe: clk_fabric   WNS -645.8 ps  TNS -3137.2 ps  failing 13
   legal moves: largest move 286.2 um; 29 cells moved more than 50 um
   legal moves: 29 made by step 3_timing_placement
   legal moves: 29 with groups by step absent > absent > bus_west > bus_west > bus_west > bus_west > bus_west
   legal moves: 29 moved more than 50 um by step 5_repair_timing before legalization
   legal moves: rebuffer5113 INVx1_ASAP7_75t_R x by step 3:4.8 4:4.8 5:308.1 6:308.1 7:22.0; driven by net5115 from rebuffer5115 (-); drives net5113 with loads {'-': 1}
   legal moves: rebuffer4983 INVx2_ASAP7_75t_R x by step 3:5.4 4:5.4 5:285.9 6:285.9 7:21.9; driven by net17023 from load_slew17023 (-); drives net4983 with loads {'-': 1}
   new cells: step 3_timing_placement: 1178 in group -, source in group bus_west
   new cells: step 3_timing_placement: 118 in group bus_west, source in group bus_west
   new cells: step 4_repair_design: 342 in group -, source in group bus_west
   new cells: step 5_repair_timing: 169 in group -, source in group bus_west
   new cells: step 5_repair_timing: 16 in group bus_west, source in group bus_west

The probe reproduced run 25's first fence exactly (-645.8 ps). The data
show the following:

- Every cell moved more than 50 um is an inverter or buffer that the
  timing-driven placement made (its ``rebuffer`` cells). Each was in the
  ``bus_west`` group from the step that made it on, and stood in the west
  box after that step (x of 4.3 um to 22.0 um).
- Setup repair then took each of them along the crossing, 77 um to
  308 um east, resized but under the same name and still in
  ``bus_west``. Legalization must keep a group's cells inside its
  exclusive region, so it moved them back to the box's east edge
  (x = 21.7 um to 22.0 um). The net each one drives goes east to an
  ungrouped cell, so the wire crossed the band twice.
- The hypothesis that cells made on a net driven by a grouped cell join
  that group holds only in part. Every new cell that joined ``bus_west``
  had a west-box register as the cell ahead of it through buffers and
  inverters, but of the cells with such a source only 118 of 1,296 made
  by timing-driven placement, none of 342 made by ``repair_design`` and 16
  of 185 made by setup repair joined the group. Which of them join was
  not traced further. The far moves do not come from where repair
  inserted cells, but from setup repair moving grouped cells that an
  earlier step had made.
- The released script's last join adds cells to a group only when they
  are in none, so it could not correct a cell that had the wrong group.
  Run 25's fourth variant moved the joined cells into their boxes before
  legalization, but these cells were not joined by the script, which is
  why it still moved one 258.7 um.

3. Fix
======

The derivative's region script now sources the released one, which draws
the regions and joins the released members, and adds:

- the first stage's 576 registers, found behind the reset gates that the
  released search stops at, to the west box;
- the second stage's 576 reset gates to the east box;
- every buffer and inverter from the first stage's registers to the next
  other cells, which are the crossing's repeaters, to the band.

Before legalization it first takes out of each group every cell that does
not belong to that group's members, and then joins the members as before.
The place stage's log shows the counts:

.. code-block:: text

   place: 0 cells leave a part of the bus band that they do not belong to
   place: 576 cells join the west part of the bus band
   place: 576 cells join the east part of the bus band
   place: 194 cells leave a part of the bus band that they do not belong to
   place: 2361 cells join the band part of the bus band

With the fix the probe gives no move over 50 um (``make sch64-place-probe
PROBE_NAME=fix``):

.. code-block:: text

   probe: clk_core     WNS 13.5 ps  TNS 0.0 ps  failing 0
   probe: clk_fabric   WNS 196.4 ps  TNS 0.0 ps  failing 0
   probe: clk_apb      WNS 879.8 ps  TNS 0.0 ps  failing 0
   legal moves: largest move 31.9 um; 0 cells moved more than 50 um

The floorplan check now takes the stage boxes as a target of the
derivative (``--stage-boxes``). On the final layout it passes 93 of 93,
with every register of both stages in its box. On run 25's first layout it
fails, with none of the 576 first-stage registers in the box. ``make
check-floorplan-stages-bad`` sees a test layout refused for one register
in the band and one at the wrong end.

.. code-block:: text

   stages: 576 of 576 first-stage registers in the west stage box
   stages: 576 of 576 second-stage registers in the east stage box
   chains: 1306 1307 1307 1307 1307 1307 1307 1307 1307 1307 1307 1307 1307 576 576 88
   93 passed, 0 failed

4. Before and after
===================

The table below compares run 25's two layouts with the final layout. All
three come from the same synthesis. Layout A used 1.0's layer values and
layout B the refit, both with the released regions. The positions, bus
crossing and port path figures were measured by ``make
sch64-bus-crossing`` at placement with ideal clocks, and by ``make
sch64-bus-crossing-routed`` on the last-repair stage's database with its
extraction and clock trees. Layout A's figures come from its kept build,
and layout B's from run 25's record where it has them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25, layout A
     - Run 25, layout B
     - Run 26
   * - First-stage registers: median x, in the west box, within 40 um of
       the west edge
     - 174.0 um, 0, 109 of 576
     - 174 um, \-, 109 of 576
     - 14.5 um, 576, 576 of 576
   * - Second-stage registers in the east box
     - 576 of 576
     - \-
     - 576 of 576
   * - Bus crossing at placement: median, worst, worst slack
     - 296.3, 721.0, 103.3 ps
     - 325.5, 722.4, 120.3 ps
     - 426.1, 604.5, 210.2 ps
   * - Bus crossing routed: median, worst, worst slack
     - 286.9, 626.9, 177.9 ps
     - \-
     - 433.8, 595.2, 193.2 ps
   * - ``fab_in_data`` to first stage at placement: fastest, slowest
     - 62.8, 449.7 ps
     - \-
     - 57.0, 75.0 ps
   * - ``fab_in_data`` to first stage routed: fastest, slowest
     - 79.3, 335.8 ps
     - \-
     - 95.4, 140.0 ps
   * - Second stage to ``fab_out_data`` routed: fastest, slowest
     - 62.1, 89.9 ps
     - \-
     - 51.0, 90.8 ps
   * - Placed WNS, ``clk_core`` and ``clk_fabric``
     - -21.2, -51.6 ps
     - +7.0, +4.0 ps
     - +13.5, +196.4 ps
   * - Last-repair stage WNS, ``clk_core`` and ``clk_fabric``
     - +31.0 ps (worst clock)
     - +32.2, +67.6 ps
     - +26.0, +193.2 ps
   * - Wire RC capacitance within 10%
     - 68.3% of 12,926
     - 64.8% of 13,489
     - 61.2% of 11,905
   * - Wire RC worst 200 paths beyond 5%
     - 6, worst 10.0%
     - 1, worst 9.3%
     - 0, worst 3.8%
   * - Port skew of the ``clk_fabric`` port registers, sign-off at SS
     - \-
     - 7.1 ps
     - 3.4 ps
   * - Port skew, worst clock and corner (sign-off figure)
     - \-
     - 14.8 ps
     - 16.1 ps (``clk_core`` at FF)
   * - Largest legalization move at placement
     - \-
     - \-
     - 31.9 um

Release 1.0's layout, which 1.2 keeps, gives the figures below on the
same measures. Its first-stage registers are spread as in layout A.

.. code-block:: text

   at placement
   bus crossing: 576 registers, clock to data pin median 272.9 ps, worst 647.9 ps, worst slack 169.8 ps
   bus stage: first stage 576 registers, x median 156.7 um, 120 within 40 um of the west edge, 94 of the east edge
   bus ports: in, 576 paths, delay min 60.1 ps, max 384.1 ps, spread 324.0 ps
   routed
   bus crossing: 576 registers, clock to data pin median 281.4 ps, worst 661.6 ps, worst slack 164.5 ps
   bus ports: in, 576 paths, delay min 74.4 ps, max 309.6 ps, spread 235.2 ps
   bus ports: out, 576 paths, delay min 61.4 ps, max 98.7 ps, spread 37.3 ps

With both stages at the ends of the band, the whole crossing lies between
the registers, so its median rose by about 100 ps, while its worst fell by
118 ps and its worst slack rose to 210.2 ps at placement. The input paths
from the pins to the first stage are short and even: their slowest fell
from 449.7 ps to 75.0 ps at placement, and the fabric inputs of the timing
model take 166.5 ps at SS against 362.7 ps in release 1.2 (section 8).

5. Layer values
===============

Run 25 refitted the layer values and forecast factors only because the
delay target missed with those of 1.0. With the fence in, both sets were
run through the whole flow from the floorplan and checked by ``make
sch64-check-rc``:

.. list-table::
   :header-rows: 1

   * - Values
     - Placed WNS, ``clk_core`` and ``clk_fabric``
     - Long nets within 10%
     - Worst 200 paths beyond 5%
   * - Run 25's refit
     - -43.9, +224.1 ps
     - 60.3%
     - 0 (worst 4.4%)
   * - Release 1.0
     - +13.5, +196.4 ps
     - 61.2% (7,281 of 11,905)
     - 0 (worst 3.8%)

1.0's values meet the delay target and give the higher capacitance share,
so they were kept (``flow/chonburi_sch64/layer_rc.tcl`` and
``estimate_scale.tcl``, as at commit ``bc1bf67``). The refitted values stay
in commit ``434b85b``. The refit's placed ``clk_core`` WNS of -43.9 ps,
within 5% of the period, is a path of the curve update
(``u_decide.u_curve_update.operand_q[206]``), which the clock tree stage
repaired (+9.5 ps).

The capacitance share fell from 68.3% in layout A to 61.2%. ``make
rc-band-split`` divides each layout's long nets by the group of the cell
that drives them, as the place probe's table after legalization gives it
(``make sch64-place-probe`` with the layout's own region script, then the
check's estimates). Layout A's figures come from a probe with the released
script on its floorplan, which reproduced its placed WNS of -21.2 ps and
-51.6 ps, and from ``make check-rc`` on its kept final database, which
reproduced 68.3% and its 6 delay misses.

.. list-table::
   :header-rows: 1

   * - Long nets
     - Layout A
     - Run 26
   * - Driven by cells of the band's groups
     - 803 of 1,445 (55.6%)
     - 1,041 of 2,614 (39.8%), median estimate 0.934 of extraction
   * - Other signal nets of the place stage
     - 6,346 of 8,851 (71.7%)
     - 4,687 of 6,913 (67.8%)
   * - Signal nets made by later stages
     - 1,192 of 1,784 (66.8%)
     - 1,038 of 1,512 (68.7%)
   * - Clock nets
     - 492 of 846 (58.2%)
     - 515 of 866 (59.5%)

The fence puts the crossing's wires side by side along the whole band, so
the band holds nearly twice as many long nets, and their estimates run 7%
under extraction, which points at coupling between the parallel wires. The
other signal nets of the place stage read 3.9 points less than in layout
A, which these figures do not explain. The cause stays that of 1.0,
coupling to neighbours that no estimate before detailed routing sees.
The item stays in
``signoff/pending`` with this figure, and no further attempt was made.

6. Layout stages
================

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_core``
     - ``clk_fabric``
     - ``clk_apb``
     - Hold (worst clock)
   * - Placement
     - +13.5 ps
     - +196.4 ps
     - +879.8 ps
     - \-
   * - Clock trees
     - +25.7 ps
     - +198.2 ps
     - +813.2 ps
     - \-
   * - Global route
     - +21.5 ps
     - +196.0 ps
     - +814.1 ps
     - +12.8 ps
   * - Detailed route
     - +26.1 ps
     - +193.1 ps
     - +813.8 ps
     - +7.6 ps
   * - Last repairs
     - +26.0 ps
     - +193.2 ps
     - +813.8 ps
     - +12.8 ps

Setup is read at the slow corner and hold at the fast corner. Global
routing ended with 40 tracks of overflow on 40 gcell edges, all with free
tracks (39 on 38 in layout B), and detailed routing with no violation.
The last repairs touched 849 nets. The clock tree report gives a largest
gap of 3.0 ps at SS among the 1,152 fabric port registers, against 8.1 ps
in layout A. The routed cells take 24,627 um2 with the macros (57%).

7. Sign-off command
===================

``signoff run signoff/chonburi_sch64.toml`` on the final layout took 47
minutes at eight threads, beside other runs, and gave the lines below
(``build/signoff/r26_sch64``, without ``--record``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 861 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  clocks       22 of 22 items passed, 2796 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 9.1554e+05, recorded as 9.8131e+05 (within 1.96e+04)
   SIGNOFF FAIL chonburi_sch64 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check passed but ``record``, which compares the figures with those
that run 25 recorded in ``runs/signoff.csv``. The wire length fell by 6.7%,
more than the check's 2%. The layout changed on purpose, and the figures
are recorded again by the release run (run 27), so this verdict is not
that of a release. The goals check read the outline goal: ``die_area_um2``
44,881 against at most 44,900, the same outline as run 25. The
``rebuilt`` check of this run read the views of run 25, because the views
of this layout were written while it ran, so its pass says nothing of
them. Its main figures are given in the table below beside run 25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25, layout B
     - Run 26
   * - Setup slack, SS
     - +43.5 ps
     - +43.2 ps (``u_decide.u_curve_update.refill_q[0]`` to ``u_decide.rows_w[849]``)
   * - Hold slack, FF
     - +11.1 ps
     - +12.1 ps (``u_rt_select.stage0_key[14][1]`` to ``stage0_key[14][9]``, scan input)
   * - IR drop, VDD and VSS
     - 1.39%, 1.46%
     - 1.34%, 1.60%
   * - Power at the workload
     - 64.0 mW
     - 62.8 mW
   * - Wire length
     - 981,308 um
     - 915,537 um
   * - Cell area, utilization
     - \-
     - 14,183 um2, 57.4%
   * - Die area
     - 44,881 um2
     - 44,881 um2 (goal at most 44,900)
   * - Worst refresh wait (bench)
     - 103, against 111
     - 103, against 111
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

8. Own checks
=============

The project's own checks on the final layout are given in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - Placement gate (``make sch64-gate``)
     - Pass
   * - Floorplan, scan and stage box targets (``make sch64-check-floorplan``)
     - Pass, 93 of 93
   * - Utilization and SLVT share (``make sch64-figures``)
     - 55.5% placed, SLVT 12.2%
   * - Scan shift (``make sch64-check-scan``)
     - Pass, 16 of 16 chains, 18,230 flip-flops
   * - Four-state reset and refresh pointer (``make sch64-check-xreset``)
     - Pass, pointer 63 after reset
   * - Equivalence of the placed netlist (``make sch64-equiv``)
     - Equivalent, in about 30 s
   * - Wire RC correlation (``make sch64-check-rc``)
     - Delay met, 0 of 200 beyond 5% (worst 3.8%); capacitance 61.2% (open)
   * - Stage margins (``make sch64-check-margins``)
     - Pass over 5 stages, against the sign-off slack of this run
   * - Abstract pins and model port timing (``make sch64-check-views``)
     - Pass, 1,403 of 1,403

The views were written by ``make sch64-views-commit``, which replaced the
three Liberty models in ``views/chonburi_sch64/`` and the port timing table
of the integration notes (section 9.3). The abstract did not change, since
the outline and pins did not. The fabric inputs now take 166.5 ps at SS
against 362.7 ps in release 1.2, and the fabric outputs 216.3 ps against
228.8 ps.

9. Not checked
==============

- Which repair cells join a region group was not traced to its rule; the
  fix does not depend on it, since every member is decided again before
  legalization.
- The other signal nets of the place stage read 3.9 points less within
  10% than in run 25's layout A, for a reason these figures do not give.
- The ``rebuilt`` check of this run compared run 25's views, and the
  ``record`` check failed on the changed wire length, so this run is not
  the derivative's sign-off. The release run (run 27) is.
- The DRC deck judged 96 of the die's 476 windows.
- The SRAM views are typical-only, so power and IR drop are estimates.
