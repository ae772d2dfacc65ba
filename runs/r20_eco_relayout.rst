.. ============================================================================
.. r20_eco_relayout.rst
.. Run 20: trace of 1.1 and the ECO laid out again
.. ============================================================================

=====================================
Run 20: ECO Laid Out Again
=====================================

1. Change
=========

Release 1.2 is the refresh order ECO of release 1.1 with the same RTL patch,
model patch, cones and ``ID`` (0x5343_4802), laid out again on the routed
1.0 database so that the released cells and wires stay as they are. The
layout of 1.1 had five of the 200 worst paths estimated more than 5% away
from extraction, against none in 1.0, and rerouted 2,945 nets by the
sign-off command's count where the edit changed the pins of 1,188.

The trace below was made on the 1.1 layout rebuilt from commit ``5dbeda9``
(final DEF md5 ``02d2b18e...``, as in run 19) with the trace targets of this
commit, ``make eco1-check-rc``, ``make eco1-check-nets`` and ``make
eco1-trace``. The new layout was developed in the same build folder at
commits ``9970258`` to ``0308af1`` and is the layout that run 21 rebuilt
from a clean checkout of ``0308af1``.

2. Trace of 1.1
===============

Every net of the five paths was timed on the estimate and on extraction, in
1.0 and in 1.1, with its routed and global-routed length per layer (``make
eco1-trace``, paths listed in ``flow/chonburi_sch_eco1/trace_paths.txt``).
Each path of 1.1 holds one or two released nets that the edit's repair had
split with a buffer. Its wire now runs a fraction of a micron to the buffer,
but its global route guides are still those of the whole 1.0 net, and the
estimate is taken along the guides. The two bus paths show it most, as
below (capacitance in fF, delay in ps, lengths in um on M2 to M7).

.. code-block:: text

   release: fab_in_data[200] to u_fabric_pipe.first_stage[200]$_DFF_P_/D, arrival 1032.9 estimated, 984.0 extracted, +5.0%
   eco:     fab_in_data[200] to u_fabric_pipe.first_stage[200]$_DFF_P_/D, arrival 1111.5 estimated, 990.1 extracted, +12.3%
     net                change   cap est  cap ext  dly est  dly ext  routed M2..M7                  guided M2..M7
     _036094_  (1.0)                16.85    13.92    26.69    15.53   1.8  7.7 78.8 0.0 0.0 0.0       84.4 10.8  0.0 0.0  0.0 0.0
     _036094_  (1.1)    edit        17.38     0.09     1.17     0.19   0.2  0.1  0.0 0.0 0.0 0.0       84.4 10.8  0.0 0.0  0.0 0.0
     net17242  (1.1)    edit        17.56     0.02     0.45     0.09   0.1  0.0  0.0 0.0 0.0 0.0        1.1  1.1 27.9 18.2 61.0 2.3

   eco:     fab_in_data[147] to u_fabric_pipe.first_stage[147]$_DFF_P_/D, arrival 1102.0 estimated, 987.8 extracted, +11.6%
     net13695  (1.1)    edit        24.93     0.15     1.60     0.22   0.2  0.4  0.0 0.0 0.0 0.0        1.1  1.1 27.4 7.4 83.8 4.6
     net20044  (1.1)    edit        17.77     0.02     0.45     0.09   0.1  0.0  0.0 0.0 0.0 0.0        4.6  1.7 16.0 1.1 62.1 0.0

The three ``time_loaded`` paths hold ``_059832_``, ``_059916_`` and
``net17589`` in the same state (17.1, 19.2 and 9.3 fF estimated against 0.07,
0.07 and 0.03 fF extracted). None of these nets is near the ECO's cones.
They were buffered by the edit's ``repair_design``, which ran over every net
of the design on placement estimates at the tree stage's margins with only
the released cells locked, so it split long released nets that the later
stages of 1.0 had left legal. The new nets of the split got guides from the
incremental global route, but the released halves kept theirs, because an
incremental route opened on a loaded database sees no change on them.

``make eco1-check-nets`` on the 1.1 stage DEFs gave the rerouted nets by
cause. Of the 2,865 nets whose wiring differs from 1.0 in its final DEF,
1,188 had pins changed by the edit, 34 by the repair, and 1,643 had no pin
change at all. Of those, 630 lost their wires in the edit step, although
their pins in its database equal those of 1.0, and that step was not traced
further. The router reworked the wires of 1,052 nets that kept theirs in the
route step and of 324 in the repair step. The sign-off command's
``frozen`` check counted 2,945.

3. Fix
======

The finding gives three faults of the 1.1 steps, each fixed in the 1.2
steps (``flow/README.rst`` section 2.1).

- The repairs work on the ECO's own cells and nets and on the released nets
  whose pins the edit changed (118 in 1.2). Every other released cell and
  net is held by dont-touch, which the repair commands honour. A released
  net that gains loads is first offered a resize of its driver, with only
  the ECO's cells free besides, and then buffers.
- A net whose pins change loses its guides with its wires, and every
  touched net is routed again by a global and detailed route in which all
  other nets are held as fixed special wiring. Their own wires are detached
  meanwhile and their guides restored after the global route, which clears
  them. New and resized cells are placed only where each pin reaches a free
  M2 and M3 track beside the held wires, outside the bus band. Where the
  router leaves a violation, the ECO cells beside it move and their nets are
  routed again.
- The repair on extracted wires is routed, extracted and timed again until
  its slack holds. After the first route beside held wires the new search
  read -127.7 ps, against -7.8 ps on placement estimates, and two rounds
  brought it to +11.2 ps.

The pointer registers now take the clock leaf of the nearest register once
they are legalized, which spread them over two leaves. A leaf that gains
registers is held to the 55 ps slew of the tree by the smallest larger
size of its buffer. A first layout without that rule failed the sign-off
command's clock slew limit at 68.2 ps on the rerouted leaf (73.6 um, against
25.2 um in 1.0).

4. Results
==========

The figures of 1.2 come from run 21, the clean-checkout ``make signoff`` of
``0308af1``, and agree with this build. Those of 1.1 come from run 19 and
from the trace above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Cells added
     - 813: 439 cone cells, 6 registers, 368 repair buffers
     - 441: 422 cone cells, 6 registers, 13 repair cells
   * - Cells removed
     - 83
     - 83
   * - Released cells resized
     - 0
     - 3: the driver ``_089379_`` (INVx1 to INVx3) and the clock leaf
       buffers ``clkbuf_leaf_109_clk_core`` and ``clkbuf_leaf_112_clk_core``
   * - Buffers on released nets
     - 368
     - 0
   * - Nets rerouted (``make eco1-check-nets``)
     - 2,865: 1,188 pins changed by the edit, 34 by the repair, 1,643 none
     - 560: 559 pins changed by the edit, 1 by the repair, none without
   * - Nets rerouted (sign-off ``frozen``)
     - 2,945
     - 643
   * - Setup at SS
     - +37.1 ps
     - +34.0 ps, on the 1.0 path that limits both (the new search +11.2 ps
       at the ECO's last stage)
   * - Hold at FF
     - +11.7 ps
     - +11.7 ps
   * - Power at the workload
     - 62.4 mW
     - 62.3 mW
   * - Wire RC capacitance within 10%
     - 65.7% of 12,180 long nets
     - 65.6% of 12,064 long nets (below 1.1)
   * - Wire RC delay beyond 5%
     - 5 of 200 (worst 12.3%)
     - 0 of 200 (worst 4.4%)

All 13 repair cells stand on the ECO's own nets. They are the cells that
the timing repair built inside the cones by cloning and restructuring, and
no buffer stands on a released net. The resize pass resized one released
driver, and the other 117 released nets with new pins needed neither a
resize nor a buffer at the repair margins.

The five paths of 1.1 hold only unchanged nets in 1.2 and read as in 1.0,
for example ``fab_in_data[200]`` at +4.9% (1032.9 ps estimated against 984.2
ps extracted) and ``time_loaded`` to ``g_aggregate[39].summary_q[101]`` at
+1.9%.

The wire RC capacitance figure fell short of 1.1's by 0.1 points (13 nets).
The nets that kept their wires read 65.7% in both releases. The 109 long nets
that 1.2 rerouted read 54.1%, with the estimate below extraction (median
0.93), where 1.1's 1,537 long rerouted nets read 66.4%. These nets run
beside the held wires in the densest part of the core, and their detours
and coupling there are not in the estimate. No fix was found, so the figure
stays below 1.1's and the row stays in ``signoff/pending``.

The ECO region is shown below with the added cells highlighted (``make
eco1-picture``).

.. image:: r20_eco_region.png
   :width: 600

5. Unchecked
============

The pin access rule is this project's model of the router's needs, not the
router's own test. The router was left to find its own way and moved two
cells in the first round. The DRC deck judged 90 of 448 windows. The 1.1
trace figures come from a rebuild of ``5dbeda9`` with this commit's scripts,
not from run 19's build. The placement gate was not run on the ECO
database.
