.. ============================================================================
.. r30_release.rst
.. Run 30: the derivative's stage margins, and release of 1.3 and 2.1
.. ============================================================================

====================================================================
Run 30: The Derivative's Stage Margins, and Release of 1.3 and 2.1
====================================================================

1. Cause of the Stage Margin Miss
=================================

In the layout of 2.1 of run 28 the clock tree stage reported +30.7 ps on
``clk_core`` and sign-off +13.1 ps, below that stage's floor of +20.7 ps.
The worst sign-off path runs from ``g_aggregate[42].summary_q[71]`` of
``u_rt_select`` through a chain of 15 OR-AND gates (OA211, OA332 and OA222)
of the real-time search to ``summary_q[100]`` of the same aggregate. It
was timed on ``5_cts.odb`` in a session of the router with the placement
estimate (a script under ``/tmp``, not kept):

- The clock arrivals of both registers, through the aggregate's clock gate
  and its leaf buffers, were within 2 ps of sign-off's, so the tree was not
  the cause.
- The same path read +95.4 ps at the tree stage. All 15 gates were LVT
  cells of 35 to 41 ps each there. At the global-route stage and at
  sign-off the first ten were RVT cells of 48 to 54 ps each and the last
  five SLVT cells of 31 to 33 ps.

The route stage's log gives the step. The setup repair after global
routing found no violation against its 5 ps margin (worst +26.1 ps) and
then, in its finishing pass, resized 3,584 cells, most of them on paths
that met, for area and leakage (209 up, 1,071 down and 2,304 to another
threshold voltage), until the worst slack was +9.2 ps. The tree stage's
figure was not a hopeful forecast: the repair after it spent the slack
above its own margin, which lies below the tree stage's floor.

2. Mend
=======

The derivative's setup margin of that repair
(``flow/chonburi_sch64/settings/route.tcl``) is now 26 ps: the tree
stage's +30.7 ps less its 10 ps margin, plus the 5 ps that the global-route
stage's own margin allows after it (commit ``ec7205c``). The clock tree
stage and all before it are unchanged, and so are 1.0's and 1.3's
settings. ``make sch64-finish sch64-views THREADS=8`` in the working build
laid 2.1 out again from ``5_cts.odb`` in 3 minutes 34 seconds.

The stage reports, worst slack of ``clk_core`` in ps, were these:

.. code-block:: text

   run 28  cts +30.7   grt +9.1    route -0.0   eco -0.0   sign-off +13.1
   run 30  cts +30.7   grt +32.6   route +35.5  eco +35.5  sign-off +41.6

In run 30 the repair resized 8,347 cells (2,165 up, 1,245 down, 4,937 to
another threshold voltage), removed 522 buffers and inserted 392. The
detailed route and the last-repair stage's reroute ended with no
violation, and 23 gcell edges were over the adjusted capacity at the first
global route, each with free tracks. The final DEF of 2.1 has the md5 sum
``adeb6492b8b3fb8ec5398521f3468bbf``. The first mend was the last: no
second or third attempt was needed.

.. image:: r30_sch64_route.png
   :width: 600

The picture shows the final layout of 2.1 after routing, without the power
mesh (``make sch64-picture PICTURE_STAGE=6_final``).

Before the release run, ``make sch64-views-commit`` wrote the derivative's
models and port timing table again (1,403 of 1,403 ports, the abstract
unchanged), and two sign-off runs without ``--record`` were made on the
working build: ``--only timing,parasitics`` (setup +41.6 ps, hold +9.1 ps),
and a whole run, which passed 29 checks and failed ``record`` only, since
the recorded setup slack was that of run 28's layout.

3. Release Run
==============

``make signoff THREADS=8`` was run once from a clean checkout of commit
``ec7205c``, with ``build/`` a link to an empty folder under
``/var/cache``. It synthesized and laid out all three levels, built their
views, and ran the sign-off command with ``--record`` and every own check
at all three levels. It ran for 2 hours 33 minutes and ended with exit
status 2, because four own-check steps failed, each a listed miss
(section 4).

The final DEFs of the clean checkout had these md5 sums:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF md5
     - Same as
   * - 1.0, ``chonburi_sch``
     - ``ea4e1b0f28b502a5e4a749e1810cc9b5``
     - the released 1.0 (runs 17 to 29)
   * - 1.3, ``chonburi_sch_eco1``
     - ``ff25b4328d62e3b02b0edc9e2846c868``
     - runs 28 and 29
   * - 2.1, ``chonburi_sch64``
     - ``adeb6492b8b3fb8ec5398521f3468bbf``
     - the working build of section 2

The verdicts were these:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch64: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the figures of each level to ``runs/signoff.csv`` and
compared none.

4. Own Checks
=============

The outcome of each own check is given in the table below. The run ended
with these failed steps, each a listed miss (``signoff/pending``):

.. code-block:: text

   signoff: failed steps:
     make --no-print-directory check-band
     make --no-print-directory check-rc
     make --no-print-directory eco1-check-rc
     make --no-print-directory sch64-check-rc

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.3
     - 2.1
   * - Placement gate
     - Pass
     - Pass
     - Pass
   * - Floorplan, scan and stage box targets
     - Pass, 89 of 89
     - Pass, 93 of 93
     - Pass, 93 of 93
   * - Bus band on the last database before fill
     - Fail: 103 logic gates and 1 core net buffer (``signoff/pending``)
     - Pass, 2,997 cells
     - Pass, 2,979 cells
   * - Utilization and SLVT share
     - Pass: 55.2% placed, SLVT 14.2%
     - Pass: 55.5%, SLVT 15.6%
     - Pass: 55.7%, SLVT 10.7%
   * - Scan shift through every chain
     - Pass, 16 chains, 15,402 flops
     - Pass, 16 chains, 15,432 flops
     - Pass, 16 chains, 18,254 flops
   * - Four-state reset check
     - Pass
     - Pass, refresh pointer at 47
     - Pass, refresh pointer at 63
   * - Equivalence of the placed netlist against the patched RTL
     - \-
     - Equivalent
     - Equivalent
   * - Wire RC correlation
     - Delay met (0 of 200 beyond 5%, worst 4.5%). Capacitance missed: 65.3%
     - Delay met (0 of 200, worst 5.0%). Capacitance missed: 59.9%
     - Delay met (0 of 200, worst 3.4%). Capacitance missed: 59.8% of 11,617
   * - Stage margins
     - Pass over 5 stages (33.9 ps)
     - Pass over 5 stages (28.2 ps)
     - Pass over 5 stages (41.6 ps, highest floor 30.5 ps)
   * - Abstract pins and model port timing
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403

The sign-off figures of the three levels are given in the table below. Those
of 1.0 and 1.3 equal run 29's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.3
     - 2.1
   * - Setup slack, SS (ps)
     - +33.9
     - +28.2
     - +41.6
   * - Hold slack, FF (ps)
     - +11.7
     - +11.7
     - +9.1
   * - Static IR drop, worst rail
     - 1.61%
     - 1.33%
     - 1.38%
   * - Power (mW)
     - 62.3
     - 61.5
     - 62.9
   * - Port skew (ps)
     - 13.2
     - 9.4
     - 18.8
   * - Wire length (um)
     - 874,894
     - 847,198
     - 912,743
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Refresh wait, bench (intervals)
     - \-
     - 78 (bound 83)
     - 103 (bound 111)

The worst setup path of 2.1 at sign-off (``timing/func/SS/setup.rpt`` of
the derivative's run, trimmed):

.. code-block:: text

   Startpoint: u_agg.u_ram (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_decide.control_p2[25]$_DFF_P_
   Fanout       Cap      Slew     Delay      Time   Description
       1   25.1970    0.0847    0.0692    0.2845 ^ clkbuf_sram22809/Y (BUFx4_ASAP7_75t_L)
                      0.0638    0.0032    0.2877 ^ u_agg.u_ram/clk (fakeram7_64x256)
       2    5.2888    0.0091    0.2398    0.5275 v u_agg.u_ram/rd_out[247] (fakeram7_64x256)
       ...
                      0.0105    0.0001    1.2438 ^ u_decide.control_p2[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.2438   data arrival time
                      0.0385    0.0009    1.3343 ^ u_decide.control_p2[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0333    1.3010   clock uncertainty
                                0.0091    1.3101   clock reconvergence pessimism
                               -0.0247    1.2854   library setup time
                                          0.0416   slack (MET)

The path of run 28's worst slack, from ``g_aggregate[42].summary_q[71]``, is
not among the report's 5 worst paths of ``clk_core``. The SRAM's read
time is an estimate, since its timing view is typical only (a note of the
sign-off run).

5. Failed and Unchecked
=======================

- The wire RC capacitance target is missed at every level, as in every
  release (``signoff/pending``).
- The bus band rule is missed in 1.0's layout, which is rebuilt unchanged
  (``signoff/pending``).
- The one mutant that survives at 1.3 and 2.1 is the sweep bound's, proven
  harmless by ``make mutant-proofs``. DRC judges sampled windows, and the
  SRAM views are typical only, as in the earlier releases.
- At 2.1 the hold slack at FF is +9.1 ps, 1.3 ps less than on run 28's
  layout, and the port skew of the bus registers 18.8 ps against 14.9 ps,
  within its 30 ps limit. Power is 62.9 mW, as on run 28's layout; its
  leakage part was not compared.
