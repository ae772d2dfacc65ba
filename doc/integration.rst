=====================================
Chonburi-SCH Integration Notes
=====================================

1. Block
========

``chonburi_sch`` is a flat hard block with seven SRAM macros inside. It is
delivered as a GDS, a LEF abstract, Liberty timing views at the slow, typical
and fast corners, a gate-level netlist, SPEF and the SDC of both modes. The
views are built by ``make views`` from this repository. The ports, registers
and queue-manager rules are given in the slice interface document, and the
scheduling rules in the slice plan.

2. Placement at the Top
=======================

The block is placed in the chip's orientation ``N``. The pins lie on the
edges given in the table below, so that the block sits with its west edge
toward the neighbor that drives the pass-through bus.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``fab_in_data``
     - west, upper part
     - M4 and M6
   * - ``fab_out_data``
     - east, upper part
     - M4 and M6
   * - ``evt_*``
     - south, west half
     - M5
   * - ``dec_*``
     - south, east half
     - M5
   * - ``apb_*``, ``clk_*``, ``rst_*``, ``scan_*``
     - north
     - M5

Signals inside the block route on M1 to M7, and M8 and M9 carry the block's
power mesh. The top connects VDD and VSS on the M9 straps. The static drop
budget of 2.5% per rail is the block's own share, measured with feed points at
the chip's bump pitch, and the top's drop adds to it.

3. Clocks and Resets
====================

The three clocks are asynchronous to each other, and the block makes its own
crossings. The top drives each clock with a cell no stronger than
``BUFx4_ASAP7_75t_R``, as the timing views assume. Each reset is taken
asynchronously and synchronized inside the block, and must be held low for
the minimum time of the interface document.

4. Test
=======

Scan shift runs every clock at 100 MHz with ``scan_en`` and ``scan_mode`` high.
The block has 16 chains, each within one clock domain, from ``scan_in[i]`` to
``scan_out[i]``: 13 on ``clk_core``, 2 on ``clk_fabric`` and 1 on ``clk_apb``.
ASAP7 scan flip-flops have only an inverted output, so a chain can invert its
pattern. The flow's scan chain report (``make place``) lists each chain's
length, and ``make check-scan`` its polarity. Each ``scan_out`` is gated with
``scan_mode``, so it is 0 in the functional mode. Both test inputs must be
held low in the functional mode.
