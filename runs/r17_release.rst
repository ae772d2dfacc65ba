.. ============================================================================
.. r17_release.rst
.. Run 17: release 1.0 from a clean checkout
.. ============================================================================

=====================================
Run 17: Release 1.0
=====================================

1. Run
======

``make signoff THREADS=8`` was run once from a clean checkout of commit
``67db5f3``, the release commit of 1.0, into an empty build folder. It
synthesized the frozen RTL, built the layout and the views, ran the sign-off
command with ``--record`` and then every own check, in 36 minutes 37 s.
The final DEF matched, byte for byte, that of run 16 built step by step in
the working folder, and the committed abstract and timing models matched the
built ones (``rebuilt``, 4 of 4).

The same final DEF came out of the rebuild after the layout flow was split
into a library and a block folder (commit ``21f2d4d``): every stage's DEF,
from the floorplan to the final one, was the same byte for byte as before the
move, on the layout of run 13.

2. Sign-Off Command
===================

The last lines of the sign-off command's report were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1372 s
   PASS  exceptions   3 of 3 items passed, 1849 s
   PASS  constrained  19 of 19 items passed, 1850 s
   PASS  clocks       22 of 22 items passed, 1850 s
   PASS  sdc          22 of 22 items passed, 1851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv
   figures: synth_cells=65618 die_area_um2=41498 cell_area_um2=11936 power_mw=62.282 setup_slack_ns=0.033908 hold_slack_ns=0.01171
   SIGNOFF PASS chonburi_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each kind in the functional mode is given in the table
below, from the ``slack`` check.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, SS
     - +33.9 ps
     - ``u_decide.u_curve_update.product_q[1]`` to ``u_decide.rows_w[667]``
   * - Output setup, SS
     - +190.3 ps
     - ``u_core_reset_sync.second_stage`` to ``evt_ready``
   * - Hold, FF
     - +11.7 ps
     - ``apb_pwdata[2]`` to ``u_apb.request_wdata[2]``
   * - Output hold, FF
     - +55.3 ps
     - ``u_fabric_pipe.out_data[498]`` to ``fab_out_data[498]``
   * - Setup, shift mode, SS
     - +194.6 ps
     - ``u_apb.request_addr[5]`` to ``u_cfg.response_rdata[14]``

The figures against run 13 are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
   * - Setup slack, SS
     - +40.5 ps
     - +33.9 ps
   * - Hold slack, FF
     - +12.5 ps
     - +11.7 ps
   * - IR drop, VDD and VSS
     - 1.35%, 1.71%
     - 1.35%, 1.61%
   * - Power at the workload
     - 62.7 mW
     - 62.3 mW
   * - Port skew of the bus registers
     - 17.0 ps
     - 10.3 ps
   * - Cell area
     - 12,103 um2
     - 11,936 um2
   * - Wire length
     - 892,716 um
     - 874,894 um
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

2.1 Notes of the checks
-----------------------

The sign-off command's notes in the make signoff run (chonburi_sch, verdict PASS) are listed below, 30 in 34 checks.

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

The table was written by ``scripts/signoff_notes.py`` from the run's
``report.json``. Four notes limit what the verdict claims, and the README
lists them among the open items: 125 of 48,231 compare points of the
``rtl`` check rest on random cycles, the shift mode was not searched for
crossings, one set of RC rules serves both corners, and glitch power is left
out.

3. Own Checks
=============

Lines from the own checks of the run are given below, in the order of the
run (placement gate, floorplan check, figures, scan shift, reset check, wire
RC, views, margins).

.. code-block:: text

   gate: PASS
   89 passed, 0 failed
   utilization_pct  55.2
   slvt_pct         14.2
   scan chains: 16 of 16 chains traced, 15402 flops
   scan shift: chain 15  length    88  invert 0   1090 bits checked      0 wrong
   xreset:     evt_ready   400 samples      0 unknown
   wire rc: 12003 nets over 20 um, 7842 (65.3%) with estimated capacitance within 10%, 0 without both values
   wire rc: 200 worst paths, 0 with estimated arrival off by more than 5%, 0 not found again; worst 4.5% (1267.4 ps against 1212.6 ps to u_rt_select.rt_agg[1]$_DFFE_PP_/D)
   wire rc: FAIL capacitance within 10% on 65.3% of long nets, 90% needed
   39 passed, 0 failed
   1403 passed, 0 failed
   margins: PASS over 5 stages
   signoff: failed steps:
     make --no-print-directory check-rc

Each of the 16 chains shifted its pattern with 0 wrong bits, and no control
output was unknown after reset.

Every own check passed but the wire RC capacitance target, which stands open
after three attempts (``runs/r14_wire_rc.rst``). The design is therefore not
signed off, and 1.0 is released with its open items.

The floorplan of the layout is shown in ``runs/r16_route.png``, which was
drawn from the same DEF.

4. Release Run
==============

``signoff run signoff/chonburi_sch.toml --release -j 8`` was run once on the
build of the run above, with its own output folder, in 24 minutes 16 s. It
gave the verdict below, with the same figures, and its ``record`` check found
the figures within 2% of the ``runs/signoff.csv`` that the first run wrote.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chonburi_sch: 30 passed; not applicable: frozen, antenna, levels, faults

Its output printed 25 notes. They are the texts of the table in section
2.1 less the five reasons of the checks that did not apply (frozen, antenna,
levels, faults and the recording note of record), compared line by line with
that table. Its ``report.json`` was not kept.

The release bars of the command judge its own checks. The project's own open
item, the wire RC capacitance target in ``signoff/pending``, lies outside
them, so this pass does not sign the design off.

5. Unchecked
============

The DRC deck ran on 90 of the die's 448 windows, so most of the layout was
not checked by it in this run. The SRAMs are black boxes with their LEF pins
only in DRC and LVS, and their power and timing rest on typical-only views,
so IR drop, power and paths that touch them are estimates. The shift mode's
paths were timed, but the chains were only traced by the own scan check, and
the scan mode of the models was not written. Hold on the wire estimates and
the resistance correlation were not measured.
