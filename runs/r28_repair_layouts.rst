.. ============================================================================
.. r28_repair_layouts.rst
.. Run 28: the flush and activation repair laid out at both sizes
.. ============================================================================

===========================================================
Run 28: Flush and Activation Repair Laid Out at Both Sizes
===========================================================

1. What was run
===============

The repair of design review R13-1 and R13-2 (``fix/rtl.patch``, with
``fix/model.patch`` and ``fix/tb.patch``) was applied after the patches of
1.2, and at 64 aggregates before those of the derivative. Both sizes were
then synthesized and laid out from the floorplan, and the bus band was
judged on the last database before fill of every level (R13-3):

- The testbench's twelve runs in Verilator, as the sign-off bench builds
  them, at both sizes. All passed, in 19.8 s at 48 and 20.3 s at 64
  aggregates together, on a loaded machine.
- ``make eco1-fix-before`` and ``make eco1-fix-after``, the events and
  activation runs of the new bench in the simulator on the sources of 1.2
  (with the 1.2 ``ID``) and of 1.3 (section 2).
- ``make eco1-finish`` at eight threads in ``build/eco1/flow``, the first
  layout of a 48-aggregate release from its own synthesis since 1.0, with
  ``flow/chonburi_sch48``. ``make sch64-finish`` at four and again at eight
  threads in ``build/sch64/flow``. Both gave the same final DEF.
- ``make check-band``, ``eco1-check-band`` and ``sch64-check-band``, and the
  same script on every stage's DEF (section 3).
- ``signoff run`` of both configurations, first ``--only timing`` and then
  whole, without ``--record``, and ``make eco1-check-rc``,
  ``sch64-check-rc``, both ``-check-floorplan`` and ``-figures`` targets and
  both ``-views-commit`` targets (sections 4 and 5).

.. image:: r28_sch48_route.png
   :width: 600

.. image:: r28_sch64_route.png
   :width: 600

The pictures show the final layouts of 1.3 and 2.1 after routing, without
the power mesh (``make eco1-picture`` and ``make sch64-picture`` with
``PICTURE_STAGE=6_final``).

2. Faults and fix
=================

A decision carries a one-bit class generation, and the queue manager
discards one whose bit differs from its copy. Two flushes between a
decision's making and its transfer bring the copy back, which happened in
the stalled decision buffer and while flushes waited in the event FIFO. The
intake now flags each flush in its FIFO, the interval's decision is withheld
while the winner has one waiting, and a flush accepted while a decision of
its class is buffered or on its way in marks it stale and holds
``evt_ready`` low until it has been taken. An operation that made a class
valid without activating it stored its times as 0, which the first
activation took for a history. A history bit in ``u_leaf_rt_state`` now
keeps them unset until then.

On the sources of 1.2 the new tests fail with their own messages (``make
eco1-fix-before``):

.. code-block:: text

   BENCH FAIL [events] ... stale decision taken as current: 0x006a4064 of class 169 was made before a flush of the class and matches the generation copy
   BENCH FAIL [activation] ... activation after a rejected enqueue: class 150 has eligible time 0x00000000, class 154 activated with it 0x9b00eb00
   BENCH FAIL [activation] ... activation after a rejected enqueue: first decision of class 150 is 0x006583e8 by link sharing, expected real time

Run with ``+keep_going`` on those sources, the second input of the
two-flush case failed in 27 of its 32 cases, with decisions 0x00630064 to
0x00630066. On the sources of 1.3 both runs pass (``make eco1-fix-after``).

3. Bus band
===========

The band was judged by ``scripts/band_check.py`` on each stage's DEF. Its
figures for the cells between the stage boxes are given in the table below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Bus repeaters
     - North pin buffers
     - Logic gates
     - Core net buffers
   * - 1.0
     - ``4_place``
     - 959
     - 101
     - 0
     - 0
   * - 1.0
     - ``5_cts`` to ``6_eco``
     - 683
     - 117
     - 103
     - 1
   * - 1.3
     - ``6_eco``
     - 2,208
     - 116
     - 0
     - 0
   * - 2.0 (run 26)
     - ``6_eco``
     - 2,249
     - 116
     - 0
     - 0
   * - 2.1
     - ``6_eco``
     - 2,144
     - 115
     - 0
     - 0

In 1.0, setup repair in the clock tree stage rebuilt 103 of the second
stage's reset gates as new cells in the band's group, and legalization put
most of them in the band's lowest rows. The inverter of the stage reset
came with them. Releases 1.1 and 1.2 keep 1.0's cells. The fences of 1.3
and 2.1 keep the reset gates in the east box. No ``clk_fabric`` buffer
stands in the band of any layout. In the outline of 1.0 and 1.3 the band
reaches 4.68 um into ``u_agg``, which the plan allows, since the bus
crosses macros on M6.

4. Layouts
==========

The two new layouts against those of 1.2 and 2.0 are given in the table
below. Slack and power are the sign-off command's, and 1.2 and 2.0 are
taken from ``runs/signoff.csv`` (run 27).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - 2.0
     - 2.1
   * - Synthesized cells
     - 65,916
     - 65,287
     - 76,406
     - 77,065
   * - Die area (um2)
     - 41,498
     - 41,498
     - 44,881
     - 44,881
   * - Setup slack, SS (ps)
     - +34.0
     - +28.2
     - +43.2
     - +13.1
   * - Hold slack, FF (ps)
     - +11.7
     - +11.7
     - +12.1
     - +10.4
   * - Wire length (um)
     - 879,912
     - 847,200
     - 915,537
     - 912,370
   * - Power (mW)
     - 62.3
     - 61.5
     - 62.8
     - 62.9
   * - Wire RC capacitance within 10%
     - 65.6%
     - 59.9%
     - 61.2%
     - 60.1%

The stage reports of the new layouts, worst slack of ``clk_core`` and
``clk_fabric`` in ps, were these:

.. code-block:: text

   1.3  place +0.8 / +237.2   cts -4.2 / +214.1   route +17.3 / +220.6   eco +17.3 / +219.1, hold +10.5
   2.1  place -8.6 / +218.4   cts +30.7 / +136.7  route -0.0 / +158.9    eco -0.0 / +160.7, hold +11.7

Both routes ended with no violation. The last-repair stage of 2.1 left one
path of the real-time search at -0.05 ps on the router's extraction, inside
an aggregate's summary update, which sign-off times at +13.1 ps. The final
DEFs have the md5 sums ``ff25b4328d62e3b02b0edc9e2846c868`` (1.3) and
``19c7e4b3bc3417d39b1e4a2905c7a9b2`` (2.1).

5. Checks
=========

The whole sign-off runs of both configurations passed every check but
``record``, which compares the figures with those recorded for 1.2 and 2.0:
the wire length of 1.3 is 3.7% below 1.2's, and the setup slack of 2.1 is
30.1 ps below 2.0's. The release run (run 29) records the new figures.

.. code-block:: text

   SIGNOFF FAIL chonburi_sch_eco1 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL chonburi_sch64 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The mutants check caught its share at both levels (``mutants`` 2 of 2
items). The floorplan checks passed 93 of 93 at both levels with the stage
boxes, and the views checks 1,403 of 1,403. The wire RC delay target was
met at both (0 of 200 paths beyond 5%, worst 5.0% in 1.3 and 3.0% in 2.1),
and the capacitance target was missed at both, as in every release.

Not run in this record: the scan, reset, equivalence and margin checks of
the new layouts, which run 29 runs. The bench's queue manager identifies
packets by their lengths, so its stale-decision check is exact in the
directed cases only, and the model's port comparison guards the random
traffic. A decision redone in an interval that also executes a class,
aggregate or ``TIME`` write was not exercised.
