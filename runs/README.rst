.. ============================================================================
.. README.rst
.. Layout runs of chonburi_sch from the clock tree on
.. ============================================================================

====
Runs
====

1. Flow
=======

The layout after placement is built by ``make finish`` in five stages, each
of which writes its database and DEF to ``build/flow``. Every stage reruns
when the checksum of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Database
     - Work
   * - Clock trees
     - ``make cts``
     - ``5_cts``
     - Trees, SRAM clock buffers, port budgets, setup and hold repair
   * - Routing
     - ``make route``
     - ``6_grt``, ``6_route``
     - Global route, repair, detailed route, extraction
   * - Last repairs
     - ``make eco``
     - ``6_eco``
     - Repair on extracted wires, incremental route
   * - Finish
     - ``make finish``
     - ``6_final``
     - Row fill, final DEF, netlist and GDS

Timing in the stage reports is read at the slow corner for setup and the
fast corner for hold, on the router's own extraction. Overflow counts the
gcell edges over the capacity left by the layer adjustments, and the DRC
count is the router's at the end of detailed routing.

2. Runs
=======

The runs that decided something are listed in the table below. A commit
followed by "+" ran with changes that were not yet committed, which the
record of the run describes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 62318f7+
     - GDS
     - +21.4
     - 0
     - +13.7
     - 2532
     - 0
     - 22603
     - `r1_first_route.rst <r1_first_route.rst>`_
   * - 2
     - 62318f7+
     - GDS
     - +39.7
     - 0
     - +13.6
     - 195
     - 0
     - 22586
     - `r3_routing_capacity.rst <r3_routing_capacity.rst>`_
   * - 3
     - d0871e7
     - GDS
     - +43.8
     - 0
     - +14.1
     - 5
     - 0
     - 22580
     - `r3_routing_capacity.rst <r3_routing_capacity.rst>`_
   * - 4
     - d0871e7+
     - GDS
     - +35.7
     - 0
     - +13.7
     - 5
     - 0
     - 22583
     - `r3_routing_capacity.rst <r3_routing_capacity.rst>`_
   * - 5
     - d0871e7+
     - route
     - +35.7
     - 0
     - +9.0
     - 5
     - 0
     - 22583
     - `r3_routing_capacity.rst <r3_routing_capacity.rst>`_
   * - 6
     - 3471e15
     - GDS
     - +36.8
     - 0
     - +14.2
     - 4
     - 0
     - 22507
     - `r6_sram_clocks.rst <r6_sram_clocks.rst>`_
   * - 7
     - 73b8eab
     - GDS
     - +18.2
     - 0
     - +13.1
     - 18
     - 0
     - 22570
     - `r8_ports_and_bumps.rst <r8_ports_and_bumps.rst>`_
   * - 8
     - f8b7082
     - GDS
     - +22.8
     - 0
     - +12.5
     - 8
     - 0
     - 22508
     - `r8_ports_and_bumps.rst <r8_ports_and_bumps.rst>`_
   * - 9
     - 1f66457
     - GDS
     - +38.6
     - 0
     - +13.2
     - 16
     - 0
     - 22547
     - `r8_ports_and_bumps.rst <r8_ports_and_bumps.rst>`_
   * - 10
     - dcadedb+
     - GDS
     - +23.9
     - 0
     - +11.3
     - \-
     - 0
     - \-
     - `r10_final.rst <r10_final.rst>`_
   * - 11
     - 59ab352
     - GDS
     - +22.2
     - 0
     - +12.5
     - 38
     - 0
     - 22604
     - `r10_final.rst <r10_final.rst>`_
   * - 12
     - a32e838
     - GDS
     - +24.8
     - 0
     - +13.0
     - 42
     - 0
     - 22541
     - `r12_signoff.rst <r12_signoff.rst>`_
   * - 13
     - 5e4e671
     - GDS
     - +24.8
     - 0
     - +13.0
     - 42
     - 0
     - 22541
     - `r12_signoff.rst <r12_signoff.rst>`_
   * - 14
     - 0e6a5ac
     - GDS
     - +28.8
     - 0
     - +11.3
     - 49
     - 0
     - 22445
     - `r14_wire_rc.rst <r14_wire_rc.rst>`_
   * - 15
     - a11a26a
     - GDS
     - +16.8
     - 0
     - +13.3
     - 38
     - 0
     - 22455
     - `r14_wire_rc.rst <r14_wire_rc.rst>`_
   * - 16
     - 465a0e4
     - GDS
     - +16.0
     - 0
     - +12.5
     - 41
     - 0
     - 22374
     - `r14_wire_rc.rst <r14_wire_rc.rst>`_
   * - 17
     - 67db5f3
     - GDS
     - +16.0
     - 0
     - +12.5
     - 41
     - 0
     - 22374
     - `r17_release.rst <r17_release.rst>`_
   * - 18
     - 6a96004
     - ECO
     - +17.5
     - 0
     - +12.5
     - \-
     - 0
     - 22439
     - `r18_eco.rst <r18_eco.rst>`_
   * - 19
     - 5dbeda9
     - GDS, ECO
     - +16.0, +17.5
     - 0
     - +12.5, +12.5
     - 41, \-
     - 0
     - 22374, 22439
     - `r19_release.rst <r19_release.rst>`_
   * - 20
     - 0308af1
     - ECO
     - +11.2
     - 0
     - +12.4
     - \-
     - 0
     - 22407
     - `r20_eco_relayout.rst <r20_eco_relayout.rst>`_
   * - 21
     - 0308af1
     - GDS, ECO
     - +16.0, +11.2
     - 0
     - +12.5, +12.4
     - 41, \-
     - 0
     - 22374, 22407
     - `r21_release.rst <r21_release.rst>`_
   * - 22
     - 2e97fb8+
     - ECO
     - +4.3 to +16.1
     - 0
     - +11.9 to +12.4
     - \-
     - 0
     - \-
     - `r22_eco_capacitance.rst <r22_eco_capacitance.rst>`_
   * - 23
     - fab2294+, 5dbeda9+
     - ECO
     - +10.1 to +22.3
     - 0
     - +12.4 to +12.5
     - \-
     - 0
     - \-
     - `r23_eco_seeds.rst <r23_eco_seeds.rst>`_
   * - 24
     - 252047e
     - Proofs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r24_taint_proofs.rst <r24_taint_proofs.rst>`_
   * - 25
     - 434b85b
     - GDS, ``chonburi_sch64``
     - +32.2
     - 0
     - +11.2
     - 39
     - 0
     - 24486
     - `r25_sch64_first_pass.rst <r25_sch64_first_pass.rst>`_
   * - 26
     - 9784ff5
     - GDS, ``chonburi_sch64``
     - +26.0
     - 0
     - +12.8
     - 40
     - 0
     - 24627
     - `r26_sch64_bus_stage.rst <r26_sch64_bus_stage.rst>`_
   * - 27
     - 8468692
     - Release, three levels
     - +43.2
     - 0
     - +12.1
     - \-
     - 0
     - \-
     - `r27_release.rst <r27_release.rst>`_
   * - 28
     - 2a8462c
     - GDS, 1.3
     - +17.3
     - 0
     - +10.5
     - 37
     - 0
     - 22598
     - `r28_repair_layouts.rst <r28_repair_layouts.rst>`_
   * - 28
     - 2a8462c
     - GDS, 2.1, ``chonburi_sch64``
     - -0.05
     - -0.05
     - +11.7
     - 23
     - 0
     - 24661
     - `r28_repair_layouts.rst <r28_repair_layouts.rst>`_
   * - 29
     - f0cdaac
     - Release, three levels
     - +13.1
     - 0
     - +10.4
     - \-
     - 0
     - \-
     - `r29_release.rst <r29_release.rst>`_
   * - 30
     - ec7205c
     - GDS, 2.1, ``chonburi_sch64``
     - +35.5
     - 0
     - +10.5
     - 23
     - 0
     - 24684
     - `r30_release.rst <r30_release.rst>`_
   * - 30
     - ec7205c
     - Release, three levels
     - +41.6
     - 0
     - +9.1
     - \-
     - 0
     - \-
     - `r30_release.rst <r30_release.rst>`_

WNS and hold are the worst over the three clocks after the last-repair
stage (run 5 after routing, where it stopped), and the area is that of the
routed cells without fill. A row of a release of three levels gives the
sign-off setup and hold slack of the derivative.
TNS stayed at 0 in every run but run 28's layout of 2.1, whose one failing
path read -0.05 ps, +13.1 ps at sign-off. The overflow of
runs 7 to 9 lies at single gcell edges on M2 and M3, each with free tracks
left, and the router ended every run with no violation.

Runs 18 to 22 give the ECO's figures after its repair step (``6_eco`` in
``build/eco1/flow``), and runs 19 and 21 the 1.0 figures first. The ECO routes only
the nets that it touched, so it has no overflow figure of its own. In run 18
its incremental global route reported 440 congested gcells, and in run 20
the detailed router ended each of its rounds beside the held wires with no
violation but the one it left in the first, which moved two cells.
Run 22 gives the range over four route variants that reached the repair
step; a fifth stopped in the route stage with five violations left.

Run 25 is the first layout of the derivative ``chonburi_sch64`` in
``build/sch64/flow``, with its refitted layer values (layout B of the
record). Run 26 is its layout with both bus stages fenced at the ends of
the band and 1.0's layer values, which is the layout of release 2.0. Run
27 is the release run of 2.0 from a clean checkout, which rebuilt the
final DEFs of 1.0, 1.2 and run 26; its figures are the derivative's
sign-off slack at SS and FF, not a stage report's.

Run 28 lays out release 1.3 in ``build/eco1/flow`` from its own synthesis,
the first 48-aggregate layout since 1.0 that is not an ECO, and release 2.1
in ``build/sch64/flow``, both with the flush and activation repair. Run 29
is the release run of 1.3 and 2.1 from a clean checkout, stopped before
the derivative's sign-off run, which ran in the working build; its figures
are those of 2.1 at sign-off.

The overflow and area of run 10 were not kept, since run 11 rebuilt the
stages in the same folder before they were read.
