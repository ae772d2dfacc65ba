.. ============================================================================
.. r3_routing_capacity.rst
.. Runs 2 to 5: routing capacity over the SRAM columns
.. ============================================================================

==============================
Runs 2 to 5: Routing Capacity
==============================

1. Cause
========

In run 1 the global router ended with 2532 tracks over the adjusted
capacity, 2305 of them on M6 and most of those over the fourth SRAM column
(``r1_first_route.rst``). Over an SRAM, M6 is the only horizontal layer,
and it carries no cell pins there, so the quarter of its tracks that the
stock adjustment keeps back for pin access is not needed. The same
adjustment on M2 and M4 left little spare where the rows end under the
band.

2. Fix
======

Run 2 kept back 0.20 on M2, 0.15 on M4 and 0.05 on M6. Run 3 took M6 to 0
and also repaired the slew of the scan enable and scan mode nets with their
case analysis lifted. Runs 4 and 5 tried to clear the last few tracks: run
4 with 0.15 on M2 and 0.10 on M4, and run 5 with 100 rounds of congestion
repair in place of the router's early end. Neither moved the remaining
tracks, so both were set back to the settings of run 3.

The global-route figures of the runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - M2 / M4 / M6
     - Overflow M2
     - Overflow M4
     - Overflow M6
     - Total
     - Router violations
   * - 1
     - 0.25 / 0.25 / 0.25
     - 119
     - 88
     - 2305
     - 2532
     - 0
   * - 2
     - 0.20 / 0.15 / 0.05
     - 10
     - 5
     - 180
     - 195
     - 0
   * - 3
     - 0.20 / 0.15 / 0
     - 3
     - 1
     - 0
     - 5
     - 0
   * - 4
     - 0.15 / 0.10 / 0
     - 3
     - 1
     - 0
     - 5
     - 0
   * - 5
     - as run 4, 100 rounds
     - 3
     - 1
     - 0
     - 5
     - 0

The four tracks left after the repairs of run 3 lie at single gcell edges
where the SRAM tops meet the rows under the band, and the router reports
free tracks on each.

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   comment: capacity:21 usage:22 congestion:1
   bbox = (153.9000, 88.3500) - (154.4700, 88.9200) on Layer -

Setup after the last repairs rose from +21.4 ps (run 1) to +39.7 ps (run 2)
and +43.8 ps (run 3), since fewer nets detour around the SRAM column. Run 4
came out at +35.7 ps with the same overflow, which is within the spread of
the repairs. Detailed routing ended with no violation in every run.

The picture ``r3_route.png`` shows run 3 after detailed routing, with M6
over every SRAM but the westmost, which no net crosses.

3. Not checked
==============

No sign-off was run on runs 2 to 5. The slew of the test enables after the
fix was judged only by the flow's repair, which found 22 nets over the
limit at global route and none on the extracted wires.
