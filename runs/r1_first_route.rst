.. ============================================================================
.. r1_first_route.rst
.. Run 1: first routed layout and its timing sign-off
.. ============================================================================

=====================
Run 1: First Route
=====================

1. Layout
=========

Run 1 took the placed design of commit a96b92c (48 aggregates) through the
clock trees of commit 62318f7 and the first routing scripts, with the stock
global-route adjustment of 0.25 on every layer. It reached a GDS with no
router violation and met setup and hold on the router's extraction.

The global router ended with overflow, as the lines below from the routing
log show.

.. code-block:: text

   M6              698791        346274           49.55%             2 /  0 / 2305
   Total          4917118       1548493           31.49%             6 /  3 / 2532
   [INFO GRT-9010] 2115 gcell edges exceed the adjusted capacity by 2532 tracks; all have free tracks.

The congestion report, written after the repairs on global routes, holds
2439 tracks of overflow. Summed in bins of 20 um across, 1243 of them lie in
the column from x = 140 to 160 um, over its whole height below the band. That column is the fourth 256x128 SRAM
(``u_leaf_ls_state``), which stands 6 um from ``u_et_dl``. Over an SRAM, M1
to M4 are obstructed, so M6 is the only horizontal layer left, and the
east-west nets between the event side and the decision side all cross
there.

2. Sign-off of timing
=====================

``signoff run --only slack,electrical,clocks`` on this layout gave the
result below.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 465 s
           fail slew/func/SS: 109 pins over; worst u_rt_select.g_aggregate[30].u_clock_gate.u_icg/SE 0.3948 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 466 s
   FAIL  clocks       20 of 22 items passed, 1637 s
           fail slew/func/TT: 96.982 ps (at most 60), u_rt_select.stage0_key[9][20]$_DFF_P_/CLK; 120 of 15412 pins over
   figures: period_ns=1.111 setup_slack_ns=0.034469 hold_slack_ns=0.013219

Slack passed in both modes at all three corners, and the port registers of
every clock lay within the limit of the mean. Sign-off's setup slack of
34.5 ps was 13.1 ps above the flow's 21.4 ps.

The 109 slow pins are the test enables of clock gates and scan flops. The
scan enable is held by case analysis in both modes, so the timer gives its
nets no slew and no repair saw them after the tree was built and the wires
were routed.

The 120 slow clock pins are the registers of five leaf nets, those on which
the SRAMs farther than 13 um from the leaf buffer had been hung
(``clknet_leaf_39_clk_core`` drives 24 registers and ``u_leaf_rt_curve``,
27.7 um away). The SRAM pin and its wire overloaded the leaf.

3. Fixes
========

The fixes below went into the following runs.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Run
   * - Overflow on M6 over the SRAM columns
     - Less capacity kept back on M6, M4 and M2
     - 2, 3
   * - Slew at the test enables
     - ``repair_design`` after global routing and in the last repairs with
       the case analysis of ``scan_en`` and ``scan_mode`` lifted
     - 3
   * - Clock slew of the leaves that carry an SRAM
     - A clock buffer for each SRAM beside the nearest leaf buffer, driven
       from the leaf buffer's own input net
     - 6

4. Not checked
==============

Only slack, electrical and clocks were run. The picture of this layout was
not kept, because the next run wrote over its database.
