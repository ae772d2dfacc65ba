=========================================
Chonburi-SCH Wire RC and Margin Records
=========================================

These records hold the wire estimates and the stage margins of the block in
the form that the next block on the flow reuses. The method and the scripts
are the flow's; the values and figures are this block's.

1. Wire RC Correlation
======================

1.1 Method
----------

Every layout stage estimates its wires before detailed routing in
``read_constraints`` (``flow/lib/common.tcl``). It reads the kit's layer
values and then the block's fitted ones (``flow/chonburi_sch/layer_rc.tcl``).
Where the router can forecast wires from extraction rules, the estimate hook
of the tools folder then takes the sign-off OpenRCX rules, with the
capacitance tables of each layer scaled by the block's factors
(``flow/chonburi_sch/estimate_scale.tcl``), and every later estimate is a
forecast from those rules. The scaled rules are written at build time to
``build/flow/tech/estimate.rules`` by ``scripts/wire_rc.py rules``, and the
kit's rules file is never changed.

``make layer-rc`` fits both files to the routed layout
(``build/flow/6_final.odb``). It extracts the layout, estimates it once with
one layer at a unit value and the rest at zero for each layer, and forecasts
it once from the kit's rules and once with each layer's tables doubled. The
difference that each doubled layer makes is that layer's share of each net.
The values and factors are then chosen to bring the most nets over 20 um
within 10% of extraction, from a least-squares start on the relative error
(``scripts/wire_rc.py fit``). Both files are generated, say so, and are
overwritten by the target.

``make check-rc`` judges the final database against the specification's
targets: estimated capacitance within 10% of extraction for nine nets in ten
over 20 um, and estimated arrival within 5% of extracted on the worst 200
setup paths. ``make check-rc-bad`` shows it failing with doubled values and
factors. ``make rc-split`` splits the ratio by net class and by cause, and
times the worst paths again on changed estimates.

1.2 Values of this block
------------------------

The factors were fitted on the layout of run 15 and used from run 16 on.
They are given in the table below, with the layer values fitted on the same
layout.

.. list-table::
   :header-rows: 1

   * - Layer
     - Forecast factor
     - Fitted capacitance (fF/um)
     - Fitted resistance (ohm/um)
   * - M2
     - 0.930
     - 0.1717
     - 21.7
   * - M3
     - 1.155
     - 0.1734
     - 24.6
   * - M4
     - 1.066
     - 0.1834
     - 21.3
   * - M5
     - 1.093
     - 0.1775
     - 19.4
   * - M6
     - 1.056
     - 0.1734
     - 16.1
   * - M7
     - 0.999
     - 0.1721
     - 17.8

M1 keeps the kit's values, because no global route uses it, and vias, M8 and
M9 keep the kit's values (M8 and M9 with the resistance of the extraction
rules).

1.3 Figures
-----------

The figures of the check on this block are given in the table below, each
from the run that it names (``runs/r14_wire_rc.rst``).

.. list-table::
   :header-rows: 1

   * - Estimate
     - Run
     - Long nets within 10%
     - Worst 200 paths beyond 5%
   * - Kit's layer values in the stages, fitted values in the check
     - 13
     - 61.7%
     - 17 (worst 5.4%)
   * - Fitted layer values in every stage
     - 14
     - 63.3%
     - 5 (worst 5.6%)
   * - Forecast from the kit's rules
     - 15
     - 62.8%
     - 1 (worst 10.2%)
   * - Forecast with the fitted factors
     - 16
     - 65.3%
     - 0 (worst 4.5%)

The delay target is met. The capacitance target is not: the block is short
of it by 25 points after three attempts, and the item stands open.

1.4 What the values leave out
-----------------------------

- Coupling to neighbours, a median 39% of a long net's extracted
  capacitance, which varies from net to net with the routing around it. It
  is the largest part of the spread, and no value or factor a layer can
  follow it.
- The clock tree's non-default rule (double spacing on 20 root nets), which
  the estimate does not see. The forecast sees the lower coupling of clock
  nets from the rules, which the layer values do not.
- The difference between global and detailed routes, which the fit takes in
  on average only: the global route is 10% longer at the median and puts 31%
  of a net's length on another layer than the router does.
- Resistance, which is fitted but not judged, and the fast corner, since the
  kit has one rules file.

1.5 A new block
---------------

A new block starts with layer values and factors of 1.0 from the kit, so
that its first layout forecasts from the kit's rules. Once it has a routed
database, ``make layer-rc`` fits its own files, the layout is built again
from the floorplan (every stage reads the files), and ``make check-rc``
judges the new layout. The values of this block should not be carried over:
they follow its routing density and layer use.

2. Stage Margins
================

Each stage carries a setup margin (``flow/chonburi_sch/margins.tcl``). The
final extracted setup slack, as sign-off reports it, may fall below a
stage's worst slack by no more than that stage's margin.
``make check-margins`` compares the stage reports with the sign-off report,
and ``make check-margins-bad`` shows it failing on reports that lose 16 ps
after routing.

The margins, the way each was derived and the slack of each stage on the
layout of run 16 are given in the table below. Slack is the worst over the
three clocks at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Derivation
     - Stage slack, run 16
   * - ``4_place``
     - 30 ps
     - Ideal clocks, which the tree may skew by its bound of 30 ps. The
       placement forecast of the worst 200 paths was never more hopeful
       than extraction.
     - -15.6 ps
   * - ``5_cts``
     - 10 ps
     - Wire that global routing adds to the worst paths: the slack fell
       6.4 ps from this stage to the router's extraction.
     - +22.4 ps
   * - ``6_grt``
     - 5 ps
     - The global-route forecast of the worst 200 paths was at most 4.0 ps
       more hopeful than extraction.
     - +15.0 ps
   * - ``6_route``
     - 5 ps
     - Extracted, so only later repairs and sign-off's own extraction
       remain, whose slack came out 15.7 ps above the ECO stage's on runs
       12 and 13.
     - +16.0 ps
   * - ``6_eco``
     - 5 ps
     - As ``6_route``.
     - +16.0 ps

The sign-off setup slack of the release run (run 17, the same layout) was
+33.9 ps, which clears every stage's floor: the highest floor is that of
``5_cts``, 22.4 - 10 = 12.4 ps (``make check-margins``, pass over 5 stages).

A new block derives its margins again with ``make check-rc
RC_ESTIMATE=placement`` and ``make check-rc``, which time the worst paths on
each estimate and on extraction, since the margins move with its estimates.

The derivative ``chonburi_sch64`` did so on its first layout (run 25). The
placement forecast of its 200 worst paths was never more hopeful than
extraction, the global-route forecast at most 2.6 ps more hopeful, the
slack rose 10.7 ps from the tree stage to the router's extraction, and
sign-off came out 11.3 ps above the last-repair stage. The margins of 1.0
therefore stand for it (``flow/chonburi_sch64/margins.tcl``), and its
sign-off slack of +43.5 ps clears every floor, the highest being 27.2 ps.
It started from the layer values and forecast factors of 1.0 and refitted
them once on that layout, since its wire RC delay target missed (section 1
and run 25).

Its layout with the bus stages fenced (run 26) was derived again. The
placement forecast of the 200 worst paths was never more hopeful than
extraction (up to 51.0 ps more pessimistic), the global-route forecast at
most 4.3 ps more hopeful, the slack rose 0.4 ps from the tree stage to the
router's extraction, and sign-off came out 17.2 ps above the last-repair
stage. The margins of 1.0 stand, and the sign-off slack of +43.2 ps clears
every floor, the highest being 21.1 ps (``6_route``). On that layout the
values of 1.0 meet the wire RC delay target (0 of 200 paths beyond 5%) and
bring 61.2% of the long nets within 10%, against 60.3% with the refit, so
the derivative went back to them.

The setup repair after global routing resizes the cells of paths that met,
for area and leakage, until their slack comes down to that repair's own
margin, so that margin must keep the highest floor of the earlier stages
in hand: the tree stage's slack less its margin, plus the 5 ps of
``6_grt``. On release 2.1 of the derivative the tree stage reads +30.7 ps,
so its floor is +20.7 ps, and the repair's margin in
``flow/chonburi_sch64/settings/route.tcl`` is 26 ps. With it the stages
read +32.6 ps (``6_grt``) and +35.5 ps (``6_route`` and ``6_eco``), and
sign-off +41.6 ps, which clears every floor, the highest being 30.5 ps
(run 30). 1.0 and 1.3 keep 5 ps there: their tree stages read +22.4 ps
and -4.2 ps, and their sign-off slacks of +33.9 ps and +28.2 ps clear
every floor.
