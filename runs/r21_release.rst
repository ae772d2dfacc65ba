.. ============================================================================
.. r21_release.rst
.. Run 21: releases 1.0 and 1.2 from a clean checkout
.. ============================================================================

=====================================
Run 21: Releases 1.0 and 1.2
=====================================

1. Run
======

``make signoff THREADS=8`` was run once from a clean checkout of commit
``0308af1``, the release commit of 1.2, into an empty build folder, in 70
minutes 22 s. It synthesized the released RTL and built the 1.0 layout and
views, then applied the ECO's patches to a copy of the sources, synthesized
it and built the ECO on the 1.0 final database with its views. It then ran
the sign-off command on both configurations with ``--record`` and every own
check on both databases.

The final DEF of 1.0 had the md5 ``ea4e1b0f28b502a5e4a749e1810cc9b5``, the
same as runs 17 and 19, so the released layout is rebuilt unchanged. The
final DEF of 1.2 had the md5 ``2d846a41f33a3d3489c382257ed3e1cc``, the same
as the build of run 20. The committed abstracts and timing models of both
releases matched the built ones (``rebuilt``, 4 of 4 each).

2. Sign-Off Command
===================

The verdicts of the two configurations were:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/chonburi_sch_eco1.toml --release`` on the same build
then gave:

.. code-block:: text

   SIGNOFF PASS chonburi_sch_eco1: 31 passed; not applicable: antenna, levels, faults

The main figures of both configurations are given in the table below, from
the reports of the two runs, and were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
   * - Setup slack, SS
     - +33.9 ps (``product_q[1]`` to ``rows_w[667]``)
     - +34.0 ps (the same path)
   * - Hold slack, FF
     - +11.7 ps (``apb_pwdata[2]`` to ``u_apb.request_wdata[2]``)
     - +11.7 ps (the same path)
   * - IR drop, VDD and VSS
     - 1.35%, 1.61%
     - 1.35%, 1.61%
   * - Power at the workload
     - 62.3 mW
     - 62.3 mW
   * - Cell area
     - 11,936 um2
     - 11,969 um2
   * - Synthesized cells
     - 65,618
     - 65,916
   * - Wire length
     - 874,894 um
     - 879,912 um
   * - Refresh wait, worst case of the any-traffic bound
     - \-
     - 78 intervals (goal: at most 83)
   * - Line and branch coverage
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Frozen against the 1.0 final DEF
     - \-
     - 441 cells added, 83 removed, 3 resized, 1 moved, 643 nets rerouted

The ``frozen`` check of 1.2 found no change to the ports, pins, pin order,
outline, placement or clock tree beyond the names that its table lists: the
83 removed cells, the six pointer registers and the two resized clock leaf
buffers, one of which moved to fit. Its count of rerouted nets, 643, is
taken on the wiring of the DEFs by the command's own rule, and is higher
than the 560 of ``make eco1-check-nets``, which counts the nets present in
both DEFs whose wiring differs. The ECO's worst setup path is the one that
limits 1.0, and the new search holds +11.2 ps at the ECO's last stage.

2.1 Notes of the checks
-----------------------

The sign-off command's notes in run 21 (chonburi_sch, verdict PASS) are listed below, 30 in 34 checks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Check
     - Status
     - Note
   * - coverage
     - pass
     - 7 points in constant functions, or in code that constants switch off, are not counted
   * - mutants
     - pass
     - survivor 23 (all): rtl/sch_decide.sv:254: bit 26 of 'reference - value' stuck at 1 in 'difference[29:0] != '0', in the logic of u_decide.rows_w_next (Yosys's $reduce_bool, pin A, bit 26 of 30)
   * - mutants
     - pass
     - survivor 109 (control): rtl/sch_cfg.sv:238: the case match for 'cmd_op <= CMD_TIME_WRITE;' stuck at 0, in the logic of u_cfg.cmd_index
   * - equiv
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - equiv
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - rtl
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - not a full proof: 125 of 48231 compare points rest on 20000 random cycles (u_decide.rows_w[512], u_decide.rows_w[513], u_decide.rows_w[514] and 122 more)
   * - structure
     - pass
     - unread inputs that are listed: 8
   * - crossings
     - pass
     - mode shift only shifts scan chains, and was not searched
   * - crossings
     - pass
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   * - crossings
     - pass
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - routing
     - pass
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - activity comes from a run without cell delays, so glitch power is left out
   * - power
     - pass
     - the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   * - ir
     - pass
     - static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources
   * - drc
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - drc
     - pass
     - the deck ran on 90 of the die's 448 windows; --seed draws others
   * - drc
     - pass
     - 166283 markers lie in 17 rules that stock blocks break too, and are not judged
   * - lvs
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - lvs
     - pass
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   * - corners
     - pass
     - one set of RC rules serves the slow and the fast corner
   * - slack
     - pass
     - paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   * - electrical
     - pass
     - neither Liberty nor the SDC limits fanout
   * - constrained
     - pass
     - timed by set_max_delay alone, with no port budget: rst_apb_n, rst_core_n, rst_fabric_n
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 15 figures were written to runs/signoff.csv, not compared

The sign-off command's notes in run 21 (chonburi_sch_eco1, verdict PASS) are listed below, 31 in 34 checks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Check
     - Status
     - Note
   * - coverage
     - pass
     - 7 points in constant functions, or in code that constants switch off, are not counted
   * - mutants
     - pass
     - survivor 23 (all): build/eco1/src/rtl/sch_decide.sv:255: bit 26 of 'reference - value' stuck at 1 in 'difference[29:0] != '0', in the logic of u_decide.rows_w_next (Yosys's $reduce_bool, pin A, bit 26 of 30)
   * - mutants
     - pass
     - survivor 110 (control): build/eco1/src/rtl/sch_cfg.sv:238: the case match for 'cmd_op <= CMD_TIME_WRITE;' stuck at 0, in the logic of u_cfg.cmd_index
   * - equiv
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - equiv
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - rtl
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - not a full proof: 127 of 48249 compare points rest on 20000 random cycles (u_decide.rows_w[512], u_decide.rows_w[513], u_decide.rows_w[514] and 124 more)
   * - structure
     - pass
     - unread inputs that are listed: 8
   * - crossings
     - pass
     - mode shift only shifts scan chains, and was not searched
   * - crossings
     - pass
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   * - crossings
     - pass
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - frozen
     - pass
     - placement: frozen.except allows 84 changes
   * - frozen
     - pass
     - clock_tree: frozen.except allows 8 changes
   * - routing
     - pass
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - activity comes from a run without cell delays, so glitch power is left out
   * - power
     - pass
     - the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   * - ir
     - pass
     - static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources
   * - drc
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - drc
     - pass
     - the deck ran on 90 of the die's 448 windows; --seed draws others
   * - drc
     - pass
     - 166806 markers lie in 17 rules that stock blocks break too, and are not judged
   * - lvs
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - lvs
     - pass
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   * - corners
     - pass
     - one set of RC rules serves the slow and the fast corner
   * - slack
     - pass
     - paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   * - electrical
     - pass
     - neither Liberty nor the SDC limits fanout
   * - constrained
     - pass
     - timed by set_max_delay alone, with no port budget: rst_apb_n, rst_core_n, rst_fabric_n
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 16 figures were written to runs/signoff.csv, not compared

The sign-off command's notes in the release run of run 21 (chonburi_sch_eco1, verdict PASS) are listed below, 30 in 34 checks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Check
     - Status
     - Note
   * - coverage
     - pass
     - 7 points in constant functions, or in code that constants switch off, are not counted
   * - mutants
     - pass
     - survivor 23 (all): build/eco1/src/rtl/sch_decide.sv:255: bit 26 of 'reference - value' stuck at 1 in 'difference[29:0] != '0', in the logic of u_decide.rows_w_next (Yosys's $reduce_bool, pin A, bit 26 of 30)
   * - mutants
     - pass
     - survivor 110 (control): build/eco1/src/rtl/sch_cfg.sv:238: the case match for 'cmd_op <= CMD_TIME_WRITE;' stuck at 0, in the logic of u_cfg.cmd_index
   * - equiv
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - equiv
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - compared only with scan_en = 0, scan_mode = 0
   * - rtl
     - pass
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   * - rtl
     - pass
     - not a full proof: 127 of 48249 compare points rest on 20000 random cycles (u_decide.rows_w[512], u_decide.rows_w[513], u_decide.rows_w[514] and 124 more)
   * - structure
     - pass
     - unread inputs that are listed: 8
   * - crossings
     - pass
     - mode shift only shifts scan chains, and was not searched
   * - crossings
     - pass
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   * - crossings
     - pass
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - frozen
     - pass
     - placement: frozen.except allows 84 changes
   * - frozen
     - pass
     - clock_tree: frozen.except allows 8 changes
   * - routing
     - pass
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - activity comes from a run without cell delays, so glitch power is left out
   * - power
     - pass
     - the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   * - ir
     - pass
     - static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources
   * - drc
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - drc
     - pass
     - the deck ran on 90 of the die's 448 windows; --seed draws others
   * - drc
     - pass
     - 166806 markers lie in 17 rules that stock blocks break too, and are not judged
   * - lvs
     - pass
     - black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   * - lvs
     - pass
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   * - corners
     - pass
     - one set of RC rules serves the slow and the fast corner
   * - slack
     - pass
     - paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   * - electrical
     - pass
     - neither Liberty nor the SDC limits fanout
   * - constrained
     - pass
     - timed by set_max_delay alone, with no port budget: rst_apb_n, rst_core_n, rst_fabric_n
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - n/a
     - no [[fault]] is listed for this run

Its ``record`` check found all 18 figures within their tolerance of those
recorded by the ``make signoff`` run.

3. Own Checks
=============

Every own check passed on both databases but the wire RC correlation, whose
capacitance target is missed in both (``signoff/pending``). The outcomes are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.2
   * - ``make gate``
     - Pass
     - Not run
   * - ``make eco1-check-nets``
     - \-
     - Pass: 560 nets rerouted, 559 with pins changed by the edit and 1 by
       the repair, none without a change
   * - Floorplan and scan targets
     - Pass
     - Pass, 89 items (103 released cells in the bus band, as 1.0 left them)
   * - Utilization and SLVT share
     - Pass, 55.2% placed, SLVT 14.2%
     - Pass, 56.6% routed, SLVT 13.0%
   * - Scan shift
     - Pass, 16 chains
     - Pass, 16 chains, 15,408 flops
   * - Four-state reset
     - Pass
     - Pass, refresh pointer at 47 in all 400 samples
   * - Equivalence against the patched RTL
     - \-
     - Equivalent
   * - Wire RC
     - Delay met (worst 4.5%), capacitance 65.3% (missed)
     - Delay met (worst 4.4%), capacitance 65.6% of 12,064 nets (missed)
   * - Views
     - Pass
     - Pass, 39 pins and 1,403 port timing items
   * - Stage margins
     - Pass over 5 stages
     - Pass: 34.0 ps against the floor of 11.0 ps

4. Unchecked
============

The DRC deck judged 90 of 448 windows. SRAM power and timing are estimates
from typical-only views. The placement gate was not run on the ECO
database. The release run's ``record`` check compared the figures with
those that the ``make signoff`` run had just recorded, on the same build.
