.. ============================================================================
.. r8_ports_and_bumps.rst
.. Runs 7 to 9: scan output buffers and the bump map
.. ============================================================================

=====================================
Runs 7 to 9: Scan Outputs and Bumps
=====================================

1. Layouts
==========

Run 7 rebuilt the layout for the gated scan outputs of commit 89c2abb, and
run 8 for the aggregate table fix of commit f8b7082, the first with the
committed bench and design description. Both met timing in the flow. Run 7
was stopped at the start of its sign-off, because the RTL changed under it.

2. Sign-off of run 8
====================

The full sign-off of run 8 (commit f8b7082) passed bench, coverage,
gatesim, equiv, power, slack, clocks, routing, drc and lvs, and failed the
four checks below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 573 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   FAIL  ir           1 of 2 items passed, 1796 s
           fail drop/VDD: 2.9676 % (at most 2.5), 20.8 mV at clkbuf_leaf_49_clk_fabric (314.496, 95.85)
   FAIL  mutants      1 of 2 items passed, 2276 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  structure    5 of 6 items passed, 68 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": evt_data[24], ...
   figures: ... power_mw=62.157 period_ns=1.111 setup_slack_ns=0.041262 hold_slack_ns=0.011906 ...

The scan output gates are made by the chain stitching after the port
buffers of placement, so each of them drove its port directly. The VDD
drop peaked at the east edge, because the VDD bump columns stood at 37 to
277 um and left 42 um of the die east of the last one, where the second bus
stage and its clock leaves draw current. VSS, with columns at both edges,
passed. Mutants and structure judge the RTL and the bench, not the layout.

3. Fixes
========

The clock tree stage now puts a buffer at the pin of every output whose
driver is not a buffer, and joins it to the bus band's region where the
north pins lie. The bump rows were staggered by one M9 strap, so that both
rails have bumps within 22 um of the west and east edges.

4. Sign-off of run 9
====================

Run 9 (commit 2b42faa) is the layout of both fixes.
Its full sign-off passed 25 checks, electrical among them, and failed the
three below.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1586 s
           fail drop/VSS: 2.6147 % (at most 2.5), 18.3 mV at clkbuf_3_3__f_clk_fabric (300.132, 95.58)
   FAIL  mutants      1 of 2 items passed, 2151 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  structure    5 of 6 items passed, 50 s
   figures: ... power_mw=62.225 period_ns=1.111 setup_slack_ns=0.045666 hold_slack_ns=0.012967 ...

The results of both runs are compared in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Ports without a buffer
     - 16
     - 0
   * - Drop on VDD
     - 2.97 %
     - under 2.5 %
   * - Drop on VSS
     - under 2.5 %
     - 2.61 %
   * - Setup slack, sign-off
     - +41.3 ps
     - +45.7 ps
   * - Hold slack, sign-off
     - +11.9 ps
     - +13.0 ps
   * - Power
     - 62.16 mW
     - 62.23 mW

VDD now passes, and the VSS drop peaks 7 um west of the east edge's VSS
bump column, under the bus band, where the fabric clock's trunk and the
second bus stage draw their current. With bumps 14 um away, the drop there
is taken mostly in the rails and the via stacks below the M8 and M9 mesh,
so a denser grid at the band's east end is the likely fix, not more bumps.
That was not tried. Run 9 is recorded in ``runs/signoff.csv``.

5. Not checked
==============

No run was made after the structure entry for the ignored event bits
(commit 878a5e0), and the VSS fix is untried. The picture ``r9_route.png``
shows run 9 after detailed routing.
