.. ============================================================================
.. r18_eco.rst
.. Run 18: refresh order ECO on the routed 1.0 layout
.. ============================================================================

=====================================
Run 18: Refresh Order ECO
=====================================

1. Change
=========

Release 1.1 serves the flagged real-time summaries in rotating order from a
6-bit pointer, ``u_rt_select.refresh_pointer``, which loads the refreshed
aggregate on the refresh-taken strobe of ``sch_decide`` (slice plan, section
10.4). ``ID`` reads 0x5343_4802. The change is held as patches in ``eco/``
and laid out on the routed final database of 1.0 by the ECO's own stages,
so the released sources and layout scripts stay as they were and
``make signoff`` still rebuilds 1.0.

The ECO was built at commit ``6a96004`` in one build folder and again after
it was merged (``fbcc61d``) in another, with the same final DEF (md5
``02d2b18ef6952238e18c28e31a34b069``). From the 1.0 final database, the
whole ECO to the GDS took 4 minutes 40 s on 8 threads.

2. Netlist Change
=================

The patched sources are synthesized flat with the 1.0 script. Registers keep
their names in both netlists, so ``make eco1-cones`` simulates all 17,608
register and port endpoints of the released and the patched netlist with the
same 4,096 random patterns and lists those whose next state differs. Only
the eight registers named in the ECO's settings differ
(``u_rt_select.refresh_agg[5:0]`` and ``u_apb.rdata_reg[1:0]``), besides the
six new pointer registers. This is a screen and not a proof. The
equivalence checker's proof of the final netlist against the patched RTL
settles it (``make eco1-equiv``: equivalent), and ``make eco1-cones-bad``
shows the screen refusing a list without ``rdata_reg[1]``.

The fan-in cones of the 14 registers, 439 cells, are copied from the patched
netlist into the database up to register outputs, ports and macro outputs.
The 83 cells of the old cones that no longer drive a load are removed. New
cells are named with the prefix ``eco1_``, and the pointer registers keep
their RTL names.

3. Layout Steps
===============

Each step saves its database in ``build/eco1/flow``. The timing of each step
is given in the table below, at the slow corner for setup and the fast corner
for hold, from the stage reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - ``clk_core`` setup
     - Hold
     - Work
   * - Cones copied
     - (report only)
     - -408.2 ps
     - 14.4 ps
     - Placement estimate, new cells at the mean place of their neighbours
   * - Edit
     - ``6_eco1_edit``
     - +19.2 ps
     - 7.6 ps
     - New cells legalized alone, pointer flops scan-stitched, repair of the new
       cells on the placement estimate
   * - Route
     - ``6_eco1_route``
     - -25.8 ps
     - 6.8 ps
     - Incremental global and detailed route of the touched nets, extracted
   * - Repair
     - ``6_eco``
     - +17.5 ps
     - 14.1 ps
     - Repair at the 1.0 ECO margins (0 ps setup, 5 ps hold) in both modes,
       incremental route
   * - Finish
     - ``6_final``
     - \-
     - \-
     - Row fill, final DEF, netlist and GDS by the 1.0 finish step

The worst path after the copy ran from ``refresh_pointer[3]`` to
``refresh_agg[0]`` through 24 gates of the unsized cone, and repair of the
new cells alone brought it within the cycle. Every released cell was kept
locked in the repairs. An attempt that let them change resized 10,274 of
them for the same slack and was not kept.

The six pointer flops are clocked from the leaf net of the nearby
``u_rt_select.rt_leaf`` registers and stitched at the end of chain 5, whose
old last flop ``u_rt_select.g_aggregate[27].summary_q[60]`` was nearest.

4. Results
==========

The ECO's figures are given in the table below. The cell and net counts are
those of the sign-off command's ``frozen`` check against the 1.0 final DEF,
and the timing is the sign-off command's at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cells added
     - \-
     - 813 (439 cone cells, 6 pointer flops, 368 repair buffers)
   * - Cells removed
     - \-
     - 83
   * - Cells resized
     - \-
     - 0
   * - Cells moved
     - \-
     - 0
   * - Nets rerouted
     - \-
     - 2,945
   * - Setup, SS
     - +33.9 ps (``u_decide.u_curve_update.product_q[1]`` to ``u_decide.rows_w[667]``)
     - +37.1 ps (``u_decide.u_curve_update.product_q[1]`` to ``u_decide.rows_w[659]``)
   * - Setup of the new search, SS
     - \-
     - +46.7 ps (``refresh_pointer[4]`` to ``refresh_agg[0]``)
   * - Hold, FF
     - +11.7 ps (``apb_pwdata[2]`` to ``u_apb.request_wdata[2]``)
     - +11.7 ps (the same path)
   * - Hold of the new cells, FF
     - \-
     - +18.4 ps (``refresh_pointer[1]`` to ``refresh_pointer[3]``, scan input)
   * - Power at the workload
     - 62.3 mW
     - 62.4 mW
   * - Refresh wait of the starvation phase
     - 110 intervals (``make eco1-before``, the bench fails against 83)
     - 64 intervals (bench, ``eligibility`` run)
   * - Reference worlds at once in the ``apb`` run
     - 40 of 48
     - 40 of 48

The 813 added cells are well above the plan's expectation of a few hundred.
Most of the 368 repair buffers shield released nets from the loads of the
new cones, because the released cells were not allowed to change. The 2,945
rerouted nets are more than the 1,188 nets whose pins changed, because the
repair before routing also took the wires off nets whose pins it left alone.
No multicycle path was taken on the new search.

The ECO region is shown below with the added cells highlighted, between the
link-sharing curve and state SRAMs (``make eco1-picture``).

.. image:: r18_eco_region.png
   :width: 600

5. Unchecked
============

The starvation phase does not build the case of the review finding ECO-2, in
which two reference copies differ only in the pointer, so the pointer
comparison of the copies was exercised but not shown to be needed. The worlds
count of 40 comes from the part of the ``apb`` run that 1.0 already had. The
team's simulator fails the released ``apb`` run with 50 reference worlds
where Verilator passes it, so ``make eco1-before`` and ``make eco1-after``
run the ``apb`` run in Verilator (``tools/README.rst``). Five of the 200
worst paths of 1.1 miss the wire RC delay target (``signoff/pending``), and
were not traced to the rerouted wires.
