.. ============================================================================
.. r10_final.rst
.. Runs 10 and 11: last RTL fixes and the VSS drop
.. ============================================================================

=====================================
Runs 10 and 11: Last Fixes and VSS
=====================================

1. Layouts
==========

Run 10 rebuilt the layout for the RTL of commit ``dcadedb``, which widens
the class and aggregate flags before they are read, and for M7 power straps
every 7 um in place of 10 um, against the VSS drop of run 9. Run 11 placed
the straps every 5 um. Both met timing in the flow and routed with no
router violation. The whole sign-off was run on each, all checks but
mutants, which ran on their own on the same RTL and bench.

2. Sign-off of run 10
=====================

Run 10 passed 25 checks and failed two.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1172 s
           fail synth/test=single_aggregate: fails from seed1, seed2, seed3, ones: BENCH FAIL [single_aggregate] t=10367710 core_cycle=9266: aggregate 2 STAGE4 reads 0x00e548e6, model 0x00000000
   OPEN  ir           1 of 2 items passed, 1043 s
           fail drop/VSS: 2.8801 % (at most 2.5), 20.2 mV at clkbuf_leaf_52_clk_fabric (299.376, 95.58)
   figures: setup_slack_ns=0.035051 hold_slack_ns=0.010695 ir_drop_pct=2.880 power_mw=62.41

The gate-level failure was the bench's: a new test read back the slope of an
aggregate that it had never configured, which is 0 in the RTL runs and
random in the netlist runs, whose memories start random. The test now
configures it, and ``--only gatesim`` then passed 24 of 24 on the run 10
netlists.

The denser straps took the VDD drop from 2.40% to 1.70%, but the VSS drop
rose from 2.61% to 2.88%. Both peaks lie under the east end of the bus band,
where the second bus stage and its clock leaves draw current, so the drop is
set by how far those cells sit from a VSS strap. At a 7 um pitch the VSS
straps stood further from the clock leaves than at 10 um.

3. Fix for run 11
=================

M7 straps every 5 um keep every rail within 2.5 um of a strap of its own net,
whichever cells lie where. The mesh on M8 and M9 was left as it was: a
wider mesh was tried first and refused by the grid generator, since M8
allows at most 2.0 um.

4. Results
==========

The figures of the two runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
     - Run 11
   * - M7 strap pitch
     - 10 um
     - 7 um
     - 5 um
   * - Setup slack, SS
     - +45.7 ps
     - +35.1 ps
     - +31.9 ps
   * - Hold slack, FF
     - +13.0 ps
     - +10.7 ps
     - +11.8 ps
   * - Drop on VDD
     - 2.40%
     - 1.70%
     - 1.35%
   * - Drop on VSS
     - 2.61%
     - 2.88%
     - 1.51%

Run 11 passed 25 checks, gatesim among them, and cleared both rails, but
its DRC failed one rule that run 9 had not broken. Its sign-off figures are
recorded in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1207 s
           fail pending/drop/VSS: nothing fails under the pending row chonburi_sch:ir:drop/VSS: remove the row
   FAIL  drc          3 of 4 items passed, 1231 s
           fail rule/M5.W.3: 20 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (161.00, 72.66) in chonburi_sch ... stock blocks have none
   SIGNOFF FAIL chonburi_sch (not signed off): 25 passed; failed: ir, drc; not run: mutants

The VSS row was then removed from the pending list. The M5 markers lie at one
place near the middle of the die. The denser straps put more M2 to M7 via
stacks there, whose M5 landings can merge into wide horizontal shapes. This
was not reworked before the end of the session, so the rule stands in the
pending list with its figure. The deck ran on 90 of the 448 windows, so other
windows were not judged.

The picture ``r11_route.png`` shows the routed layout of run 11 without the
power grid.
