.. ============================================================================
.. r6_sram_clocks.rst
.. Run 6: SRAM clock buffers and the first full sign-off
.. ============================================================================

=====================================
Run 6: SRAM Clocks and Full Sign-off
=====================================

1. Cause
========

The SRAM clock pins are taken off ``clk_core`` before the tree is built, so
that the tree builder does not give them a macro tree of their own. In run
1 each was then joined to the leaf net whose buffer stood nearest its pin.
Five of the seven leaf buffers stood 13.8 to 27.7 um away, and their 24
registers saw up to 97 ps of clock slew at typical against the limit of
60 ps (``r1_first_route.rst``).

2. Fix
======

Each SRAM now takes the input net of the nearest leaf buffer and gets a
buffer of the same cell at its pin, so that it stays one buffer below the
same branch as the registers of that leaf. Leaf inverters are passed over,
because their input carries the other phase. The log of the tree stage
names each choice, for example:

.. code-block:: text

   cts: u_leaf_rt_curve.u_ram clock from clknet_4_0__f_clk_core beside clkbuf_leaf_39_clk_core, 27.7 um away

The spread of the port registers of ``clk_core`` around the mean also fell,
since those near the SRAMs no longer sit on slow leaves. The figures below
are the flow's own after the tree, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 6
   * - Port registers of ``clk_core``, largest gap to the mean
     - 30.3 ps
     - 11.7 ps
   * - Hold buffers after the tree
     - 4949
     - 4009
   * - Worst clock slew at a register, sign-off, typical
     - 96.98 ps
     - 45.8 ps

3. Sign-off
===========

The full sign-off of run 6 (commit 3471e15) ran with a copy of the design
description outside the repository, since none was committed yet, and with
the bench's uncommitted workload run. Every layout and timing check passed,
as the lines below show.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 63 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 579 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  routing      6 of 6 items passed, 683 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  clocks       22 of 22 items passed, 2077 s
   figures: ... setup_slack_ns=0.047836 hold_slack_ns=0.013357 ...

Sign-off read setup at +47.8 ps, 11 ps above the flow's +36.8 ps, and hold
at +13.4 ps against the flow's +14.2 ps. The electrical check also passed,
so the repair of the scan enable nets from run 3 holds on sign-off's
parasitics.

The workload run of the bench failed on the RTL, so bench, coverage,
mutants, gatesim, power, ir and the goals could not pass:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 56 s
           fail run/test=workload: BENCH FAIL [workload] t=97710 core_cycle=31: apb_prdata 0x53434801 outside the cycle that completes a read
   ERROR power        0 of 1 items passed, 380 s
   ERROR ir           0 of 1 items passed, 380 s
   FAIL  structure    5 of 6 items passed, 46 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": evt_data[24], evt_data[25], evt_data[26], evt_data[27], evt_data[28] and 3 more

4. Not checked
==============

Power and IR drop were not measured, so the bump feed points in the
sign-off configuration are untried. The DRC deck ran on 90 of the die's 448
windows. The picture ``r6_route.png`` shows the routed layout.
