.. ============================================================================
.. r19_release.rst
.. Run 19: releases 1.0 and 1.1 from a clean checkout
.. ============================================================================

=====================================
Run 19: Releases 1.0 and 1.1
=====================================

1. Run
======

``make signoff THREADS=8`` was run once from a clean checkout of commit
``5dbeda9``, the release commit of 1.1, into an empty build folder, in 75
minutes 34 s. It synthesized the released RTL and built the 1.0 layout and
views, then applied the ECO's patches to a copy of the sources, synthesized
it and built the ECO on the 1.0 final database with its views. It then ran
the sign-off command on both configurations with ``--record`` and every own
check on both databases.

The final DEF of 1.0 had the md5 ``ea4e1b0f28b502a5e4a749e1810cc9b5``, the
same as run 17, so the released layout is rebuilt unchanged. The final DEF
of 1.1 had the md5 ``02d2b18ef6952238e18c28e31a34b069``, the same as the two
builds of run 18. The committed abstracts and timing models of both
releases matched the built ones (``rebuilt``, 4 of 4 each).

2. Sign-Off Command
===================

The verdicts of the two configurations were:

.. code-block:: text

   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chonburi_sch_eco1: 30 passed; not applicable: antenna, levels, faults, record

The main figures of both are given in the table below, from the reports of
the two runs, and were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, SS
     - +33.9 ps (``product_q[1]`` to ``rows_w[667]``)
     - +37.1 ps (``product_q[1]`` to ``rows_w[659]``)
   * - Hold slack, FF
     - +11.7 ps (``apb_pwdata[2]`` to ``u_apb.request_wdata[2]``)
     - +11.7 ps (the same path)
   * - IR drop, VDD and VSS
     - 1.35%, 1.61%
     - 1.35%, 1.61%
   * - Power at the workload
     - 62.3 mW
     - 62.4 mW
   * - Cell area
     - 11,936 um2
     - 12,001 um2
   * - Synthesized cells
     - 65,618
     - 65,916
   * - Wire length
     - 874,894 um
     - 881,244 um
   * - Refresh wait, starvation phase
     - \-
     - 64 intervals (goal: at most 83)
   * - Line and branch coverage
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Frozen against the 1.0 final DEF
     - \-
     - 813 cells added, 83 removed, 0 resized, 0 moved, 2,945 nets rerouted

The ``frozen`` check of 1.1 found no change to the ports, pins, pin order,
outline, placement or clock tree beyond the 83 removed cells and the six
pointer registers that its table lists, and no listed name without a
change. The ECO's worst setup path is the one that limits 1.0, and the new
search is not among the worst.

2.1 Notes of the checks
-----------------------

The sign-off command's notes in run 19 (chonburi_sch, verdict PASS) are listed below, 30 in 34 checks.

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

The sign-off command's notes in run 19 (chonburi_sch_eco1, verdict PASS) are listed below, 31 in 34 checks.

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
     - not a full proof: 128 of 48249 compare points rest on 20000 random cycles (u_decide.rows_w[512], u_decide.rows_w[513], u_decide.rows_w[514] and 125 more)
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
     - placement: frozen.except allows 83 changes
   * - frozen
     - pass
     - clock_tree: frozen.except allows 6 changes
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
     - 167726 markers lie in 17 rules that stock blocks break too, and are not judged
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

The two tables were written by ``scripts/signoff_notes.py`` from the runs'
``report.json``. They differ in the DRC markers of stock rules, the frozen
table, the mutants' source paths, the count of recorded figures and the
random compare points of the ``rtl`` check. Four notes limit what the
verdicts claim, and the README lists them among the open items: 125 of
48,231 compare points of 1.0, and 128 of 48,249 of 1.1, in the ``rtl``
check rest on random cycles, the shift mode was not searched for
crossings, one set of RC rules serves both corners, and glitch power is left
out.

3. Own Checks
=============

Every own check on both databases passed but the wire RC correlation, as
the last lines of ``make signoff`` below show.

.. code-block:: text

   signoff: failed steps:
     make --no-print-directory check-rc
     make --no-print-directory eco1-check-rc

The outcome of each own check is given in the table below.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.1
   * - Placement gate
     - Pass
     - (not run on the ECO, which keeps the 1.0 placement)
   * - Floorplan and scan targets
     - Pass, 89 of 89
     - Pass, 89 of 89, on the database before fill, with the 103 cells
       that 1.0's repairs left in the bus band judged as 1.0's
   * - Utilization and SLVT share
     - 55.2% placed, SLVT 14.2%
     - 56.7% routed, SLVT 13.2%
   * - Scan shift
     - Pass, 16 chains, 15,402 flops
     - Pass, 16 chains, 15,408 flops, chain 5 at 1,096
   * - Four-state reset check
     - Pass
     - Pass, and the refresh pointer at 47 with 0 unknown samples of 400
   * - Equivalence of the final netlist against the patched RTL
     - (the placed netlist, in ``make ci``)
     - Equivalent
   * - Wire RC, capacitance within 10%
     - 65.3% of 12,003 nets (open)
     - 65.7% of 12,180 nets (open)
   * - Wire RC, worst 200 paths within 5%
     - 0 beyond (worst 4.5%)
     - 5 beyond (worst 12.3%, open)
   * - Abstract pins and model port timing
     - Pass, 39 and 1,403
     - Pass, 39 and 1,403
   * - Stage margins
     - Pass over 5 stages
     - Pass: 37.1 ps against the floor of 11.0 ps of 1.0's last stage

The ECO's five paths beyond the delay target end at registers that the ECO
did not change. Three start at ``u_decide.time_loaded`` and two at
``fab_in_data`` (the worst, 1111.5 ps estimated against 990.1 ps extracted
to ``u_fabric_pipe.first_stage[200]``), and in every one the estimate is
later than extraction. They were not traced further. Neither
release is signed off, because the wire RC capacitance target is missed in
both.

4. Release Run
==============

``signoff run signoff/chonburi_sch_eco1.toml --release -j 8`` was run once
on the build of the run above, with its own output folder, in 28 minutes
38 s. It gave the verdict below, with the same figures, and its ``record``
check found the figures within 2% of the ``runs/signoff.csv`` that the first
run wrote.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chonburi_sch_eco1: 31 passed; not applicable: antenna, levels, faults

The sign-off command's notes in the release run of run 19 (chonburi_sch_eco1, verdict PASS) are listed below, 30 in 34 checks.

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
     - not a full proof: 128 of 48249 compare points rest on 20000 random cycles (u_decide.rows_w[512], u_decide.rows_w[513], u_decide.rows_w[514] and 125 more)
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
     - placement: frozen.except allows 83 changes
   * - frozen
     - pass
     - clock_tree: frozen.except allows 6 changes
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
     - 167726 markers lie in 17 rules that stock blocks break too, and are not judged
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

The release bars of the command judge its own checks. The project's own open
items, the wire RC targets in ``signoff/pending``, lie outside them, so this
pass does not sign release 1.1 off.

5. Unchecked
============

The DRC deck ran on 90 of the die's 448 windows in each configuration, so
most of the layout, and possibly the ECO region, was not checked by it. The
SRAMs are black boxes with their LEF pins only in DRC and LVS, and their
power and timing rest on typical-only views. The placement gate was not run
on the ECO's database. The shift mode's paths were timed, but the chains
were only traced by the own scan check.
