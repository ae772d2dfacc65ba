.. ============================================================================
.. r14_wire_rc.rst
.. Runs 14 to 16: wire RC correlation, cause and three fixes
.. ============================================================================

=============================================
Runs 14 to 16: Wire RC Correlation
=============================================

1. Starting Point
=================

On the layout of run 13 the wire RC check (``make check-rc``) brought 61.7% of
the 11,818 nets over 20 um within 10% of OpenRCX extraction, against the 90%
that the specification asks, and 17 of the 200 worst setup paths had an
estimated arrival more than 5% from the extracted one (worst 5.4%, all
pessimistic). The layout stages themselves read the kit's layer values, and
only the check read the fitted ones.

2. Cause
========

``make rc-split`` was run on the layout of run 13. It splits the ratio of
estimated to extracted capacitance of the long nets by class and takes the
spread of its logarithm apart by cause. The lines below are from its output.

.. code-block:: text

   By type                     nets  median  within
     signal                   10862   0.987   64.2%
     bus (fab_)                 422   1.002   47.6%
     clock, with rule            19   1.218    5.3%
     clock, default rule        515   1.185   22.7%
   By coupling share of extracted capacitance
     under 0.27                2955   1.088   48.6%
     over 0.50                 2955   0.945   63.6%
   Global-route length over routed length, percentiles 5 25 50 75 95: 0.882 1.007 1.101 1.201 1.339
     share of length on another layer than routed: median 0.31
   Spread of the log ratio by cause (share of its variance)
     length      4%   layers      5%   vias and pins   13%
     track use  12%   left       65%
     left against coupling share -0.46; length against track use +0.53

Length, pin count and region move the median by a few percent only. Coupling
to neighbours is a median 39% of a long net's extracted capacitance, and the
extracted capacitance per routed um follows the track use around the net
(correlation 0.54). The part of the spread that no class explains (65%)
follows the coupling share too. The global route runs 10% longer than the
detailed route at the median, and longer where the tracks are crowded, so its
extra length stands in for part of the coupling. That is why layer values
fitted to the routed lengths reached only 54.1%, below the estimate's own
61.7%: that figure was no bound, and the check no longer calls it one.

The clock nets read 19% high at the median. Only 20 of them carry the tree's
non-default rule (double spacing), and the estimate ignores that rule, since
it wrote the same values with and without it. The leaf nets without the rule
read high too, because their coupling share is 7% against 40% on signal
nets. Timed again with each clock net scaled to its extracted value, the 17
path misses of run 13 all went (worst 2.9%), so the clock estimate was the
cause of the delay miss.

3. Attempts
===========

Each attempt was built from the floorplan, routed, extracted and checked.

1. Run 14 (commit ``0e6a5ac``): every stage reads the fitted layer values of
   ``flow/chonburi_sch/layer_rc.tcl``, in place of the kit's values.
2. Run 15 (commit ``a11a26a``): every stage forecasts its estimates from the
   sign-off extraction rules, the router's own estimate model, which sees the
   clock nets' lower coupling. The one path miss left (10.2%) was the input
   path of ``fab_in_data[25]``, whose port buffer net was forecast at
   27.6 fF against 18.1 fF extracted.
3. Run 16 (commit ``465a0e4``): the same forecast, with the capacitance
   tables of each layer scaled by a factor fitted to the extraction of the
   run 15 layout (``make layer-rc`` writes
   ``flow/chonburi_sch/estimate_scale.tcl``). The factors are M2 0.930,
   M3 1.155, M4 1.066, M5 1.093, M6 1.056 and M7 0.999.

The results on each routed layout are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 15
     - Run 16
   * - Long nets within 10%
     - 61.7%
     - 63.3%
     - 62.8%
     - 65.3%
   * - Signal nets within 10% (median ratio)
     - 63.6% (0.988)
     - 64.9% (0.987)
     - 61.9% (0.950)
     - 65.7% (1.002)
   * - Clock nets within 10% (median ratio)
     - 22.1% (1.186)
     - 32.9% (1.157)
     - 79.2% (0.990)
     - 58.9% (1.043)
   * - Ratio, percentiles 5 and 95
     - 0.849, 1.273
     - 0.850, 1.258
     - 0.800, 1.154
     - 0.839, 1.234
   * - Worst 200 paths beyond 5% (worst)
     - 17 (5.4%)
     - 5 (5.6%)
     - 1 (10.2%)
     - 0 (4.5%)
   * - Setup WNS after the ECO stage
     - +24.8 ps
     - +28.8 ps
     - +16.8 ps
     - +16.0 ps

The histograms of the ratio on the layouts of run 13 and run 16 (``make
check-rc``, one mark for each 1.7% of the nets) are given below.

.. code-block:: text

   Run 13
   under 0.70           11
   0.70 to 0.75         37
   0.75 to 0.80        122  #
   0.80 to 0.85        446  ##
   0.85 to 0.90       1228  ######
   0.90 to 0.95       2080  ###########
   0.95 to 1.00       2274  ############
   1.00 to 1.05       1723  #########
   1.05 to 1.10       1217  ######
   1.10 to 1.15        844  ####
   1.15 to 1.20        623  ###
   1.20 to 1.25        458  ##
   1.25 to 1.30        336  ##
   1.30 and over       419  ##

.. code-block:: text

   Run 16
   under 0.70           56
   0.70 to 0.75         78
   0.75 to 0.80        171  #
   0.80 to 0.85        422  ##
   0.85 to 0.90        968  #####
   0.90 to 0.95       1802  #########
   0.95 to 1.00       2333  ############
   1.00 to 1.05       2168  ###########
   1.05 to 1.10       1539  ########
   1.10 to 1.15       1044  #####
   1.15 to 1.20        597  ###
   1.20 to 1.25        323  ##
   1.25 to 1.30        218  #
   1.30 and over       284  #

4. Outcome
==========

Run 16 is kept. The delay target is met: no path of the 200 worst is more
than 5% off, and the worst is 4.5% (1267.4 ps against 1212.6 ps to
``u_rt_select.rt_agg[1]``). The capacitance target is missed after three
attempts, at 65.3% of 12,003 nets, and it stays open in ``signoff/pending``.
The cause that the data shows is the coupling to neighbours, which varies
from net to net with the routing around each wire and which neither a value
a layer nor a factor a layer can follow. No estimate before detailed routing
sees the neighbours. The router's crowding factors, which could follow track
use, were tried on the layout of run 14 and changed no global-route estimate.

The stage margins were derived again on run 16 (``flow/chonburi_sch/margins.tcl``).
The placement forecast of the 200 worst paths was never more hopeful than
extraction, and the global-route forecast was at most 4.0 ps more hopeful.

Not measured: the resistance correlation, which no target asks for, and
hold paths. The clock net rule stays, since the estimate's blindness to it
did not cause the miss.
