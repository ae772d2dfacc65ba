.. ============================================================================
.. r12_signoff.rst
.. Runs 12 and 13: M5 via widths and clean sign-off runs
.. ============================================================================

=====================================
Runs 12 and 13: Via Widths, Sign-Off
=====================================

1. Cause
========

Run 11 failed one DRC rule, M5.W.3, with 20 markers near (161.0, 72.6). The
kit forbids an M5 shape whose width across the layer is an even multiple of
the 24 nm minimum width, up to 480 nm. Each marker was the M5 piece of a
power via stack from the M2 rail to an M7 strap, 336 nm wide and 54 nm tall.
The rail of that row begins at x = 160.812 um, at the halo of an SRAM, and
the VDD strap there spans 160.638 to 161.182 um, so only five of the seven via
cuts fit. The M5 piece spans its cuts, so its width is (n - 1) x pitch + 24
nm, which gives 336 nm for five cuts at the 78 nm pitch. The grid of run 11
held 25 such five-cut stacks, at four rail ends under straps. The deck ran
on 90 of the 448 windows and saw ten of them.

2. Fix
======

The cut pitch of the power vias from the rails and from the SRAM pins to M7
was raised from 78 to 80 nm. With that pitch no cut count gives an even
multiple of 24 nm, and the V6 cuts stand 48 nm apart, against the 45 nm that
the kit requires. The M5 pieces now measure 104, 264, 344, 424 and 504 nm.
The M7 strap pitch of run 11 (5 um) stays, and with it the IR drop figures.

3. Results
==========

``make signoff`` was run once from a clean checkout of commit ``a32e838``
with eight threads. It rebuilt the netlist, the layout and the views in under
6 minutes, then ran the sign-off command, which took 26 minutes, and the own
checks, 32 minutes in all. The final DEF matched, byte for byte, the one built
step by step in the working folder. The report's last lines were:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1227 s
   PASS  gatesim      24 of 24 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  routing      6 of 6 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  clocks       22 of 22 items passed, 1567 s
   figures: synth_cells=65618 cell_area_um2=12103 power_mw=62.687 setup_slack_ns=0.040499 hold_slack_ns=0.012508
   SIGNOFF PASS chonburi_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the last two runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Via cut pitch to M7
     - 78 nm
     - 80 nm
   * - Setup slack, SS
     - +31.9 ps
     - +40.5 ps
   * - Hold slack, FF
     - +11.8 ps
     - +12.5 ps
   * - Drop on VDD
     - 1.35%
     - 1.35%
   * - Drop on VSS
     - 1.51%
     - 1.71%
   * - M5.W.3 markers
     - 20
     - 0
   * - Power at the workload
     - 62.8 mW
     - 62.7 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Every own check of ``make signoff`` passed except the wire RC correlation,
which stays open with its figures in the pending list:

.. code-block:: text

   wire rc: 11818 nets over 20 um, 7294 (61.7%) with estimated capacitance within 10%, 0 without both values
   wire rc: signal nets: per-layer values fitted to the routed lengths bring 54.1% of 11284 long nets within 10% (ceiling, not judged; ...)
   wire rc: 200 worst paths, 17 with estimated arrival off by more than 5%, 0 not found again; worst 5.4% (1267.3 ps against 1202.0 ps to u_rt_select.stage1_key[1][2]$_DFF_P_/D)
   margins: PASS over 5 stages
   scan shift: chain 15  length    88  invert 0   1090 bits checked      0 wrong

4. Run 13
=========

The mutation run of run 12 left three survivors. One of them reloaded the
RESULT registers from the engine's copy of the last read, which has no reset,
and so differed only after a core reset. The ``apb`` run now checks that a
core reset clears STAGE and RESULT, and that STAGE values written after a read
survive idle cycles, write commands and TIME writes. ``make signoff`` was then
run again from a clean checkout of commit ``5e4e671``, which changes the
testbench and the documents only. It gave the same verdict and figures in 37
minutes, with the same final DEF.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1646 s
           note: survivor 23 (all): rtl/sch_decide.sv:254: bit 26 of 'reference - value' stuck at 1 in 'difference[29:0] != '0', ...
           note: survivor 109 (control): rtl/sch_cfg.sv:238: the case match for 'cmd_op <= CMD_TIME_WRITE;' stuck at 0, ...
   SIGNOFF PASS chonburi_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants were caught at 29 of 30 and 19 of 20. The two survivors cannot
change an output, for the reasons given in the specification's verification
section. This was judged by reading the RTL, since the tool's own proof did
not finish.

5. Not Checked
==============

The deck ran on 90 of the 448 windows in both runs. On the run 13 layout it
was run four more times with ``--only drc`` and seeds 2 to 5, each drawing
another 90 windows, and every draw passed. The draws may overlap, so not every
window was judged. The stack widths were derived from the via definitions
rather than from a check of every window.
The wire RC correlation stays open. The picture ``r12_route.png`` shows the
routed layout of both runs without the power grid.
