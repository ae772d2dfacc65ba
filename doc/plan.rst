=====================================
Chonburi-SCH Scheduler Slice Plan
=====================================

1. Design
=========

Chonburi-SCH is one scheduler slice of the service-edge router QoS chip. The
chip carries 16 slices, one for each 100 GbE port. A slice schedules 256 leaf
classes, grouped as 64 aggregates of four, by hierarchical fair service
curves. The real-time criterion serves the eligible class with the least
deadline. When no class is eligible, the link-sharing criterion serves the
aggregate with the least virtual time, and within it the class with the least
virtual time.

The slice makes at most one decision every eight ``clk_core`` cycles, which is
112.5 million decisions per second at 900 MHz. That covers 100 GbE with
packets of 96 bytes and more (96 bytes plus 20 bytes of preamble and gap take
9.28 ns at 100 Gb/s, against 8.89 ns per decision). The rate holds for one
backlogged class alone as well as for many.

The slice is one flat level, ``chonburi_sch``, on ASAP7 with seven
single-port SRAM macros, at 65,618 standard cells in release 1.0 (section
15.1). A neighbor's 576-bit egress bus crosses the block from west to east
through two register stages on its own clock. The ports, registers and the rules that the
queue manager follows are given in the slice interface document. This plan
fixes the scheduling rules, the timing of every memory access, the floorplan
and the clocking.

The RTL is frozen at commit ``dcadedb``. A later change of the RTL needs a
reason from a report, a review or a failing test.

The number of aggregates is the parameter ``NUM_AGGREGATES``. The plan was 64,
and 48 to 64 are accepted at the same decision rate. The value was set from
the cell count of the first synthesis, to come nearest the first estimate of
about 50,000 cells. That synthesis counted 77,005 cells (18,234 registers) at
64 aggregates and 65,919 cells (15,412 registers) at 48, so the slice is built
with 48 aggregates and 192 classes, the bottom of the range. The estimate was
low, and the planned size is now the measured one of section 15.1. The
memories hold 64 aggregates, so values above 64 would need deeper macros, and
rows 48 to 63 are unused.

Release 1.0 is built from the frozen RTL. Release 1.1, the refresh order
ECO, changes the order in which refresh flags are served (section 10.4), for
the service bound of design review R2-2, and gives the ID register a new
value so that software can tell which bound applies. The ECO touches
``sch_rt_select``, ``sch_decide``, the top level and the package, and it is
kept as patches that the build applies to a copy of the released sources.
The two releases are compared in the table below. Every statement of this
plan applies to both unless it names a release.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID`` register
     - Refresh order
     - Sources
   * - 1.0
     - 0x5343_4801
     - Lowest-numbered flagged aggregate first
     - Frozen RTL
   * - 1.1
     - 0x5343_4802
     - Rotating, from the aggregate after the last refresh
     - Frozen RTL with the refresh order ECO

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Their SDC names equal their port
names, and their targets are given in the table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Scan shift period
   * - ``clk_core``
     - 1111 ps
     - 33.3 ps
     - 8 ps
     - 10 ns
   * - ``clk_fabric``
     - 1000 ps
     - 30 ps
     - 8 ps
     - 10 ns
   * - ``clk_apb``
     - 10 ns
     - 300 ps
     - 8 ps
     - 10 ns

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner as well, with 5% on-chip variation and 10% on the SRAM macros, whose
views are typical only.

2.2 Resets
----------

Each domain has an active-low reset pin. A reset passes through a two-stage
synchronizer on both edges, so it asserts and releases on a clock edge of the
domain, and functional registers use it as an ordinary synchronous input.
This keeps a reset that falls close to a clock edge from reaching some
registers of a memory write and not others. The synchronized reset is timed
as a normal path. The minimum reset lengths and what each reset clears are
given in the interface document, section 6. Section 12 gives the reasoning.

2.3 Modes
---------

The functional mode ``func`` runs the three clocks at their targets with
``scan_en`` and ``scan_mode`` at 0. The scan shift mode ``shift`` runs every
clock at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. In scan mode the
synchronized resets are held inactive, so that every scan flip-flop is
controlled from the chains.

3. Units
========

Each unit is one module in its own file, and the units are listed in the
table below. Memories, clock gates and synchronizers are instantiated only
through wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``chonburi_sch``
     - Top level: units, the seven memory wrappers and the reset synchronizers
   * - ``sch_intake``
     - Event FIFO (16 entries), decode and drop of malformed events, issue of
       event operations
   * - ``sch_decide``
     - Interval sequencer, row pipeline with forwarding and merge, decision
       choice, decision buffer, sweep and refresh scheduling
   * - ``sch_curve_update``
     - Arithmetic of activation, deadline and virtual-time updates
   * - ``sch_rt_select``
     - 64 real-time summaries, promotion, refresh flags and least-deadline
       search
   * - ``sch_ls_select``
     - 64 link-sharing summaries and least-virtual-time search
   * - ``sch_summary_build``
     - Summary of one aggregate from its rows
   * - ``sch_apb``
     - APB3 slave, APB-domain registers and the APB side of the crossing
   * - ``sch_cfg``
     - Core side of the crossing, core registers and table commands
   * - ``sch_fabric_pipe``
     - Two register stages of the 576-bit bus
   * - ``sch_sram_256x128``, ``sch_sram_64x256``
     - SRAM wrappers
   * - ``sch_clock_gate``, ``sch_sync``, ``sch_reset_sync``
     - Clock gate, bit synchronizer and reset synchronizer wrappers

4. Number Formats
=================

The number formats are given in the table below. Every time is compared
modulo 2^32: ``a`` is earlier than ``b`` when ``(a - b) mod 2^32`` is 2^31 or
more, and ``a`` is not later than ``b`` when ``(b - a) mod 2^32`` is below
2^31. "Least" and "greatest" below use this order.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Time, eligible time ``e``, deadline ``d``, virtual time ``vt``
     - 32-bit unsigned, modulo 2^32
     - 1/16 ``clk_core`` cycle
   * - Inverse slopes ``im1``, ``im2``, ``is`` (real time and link sharing)
     - 24-bit unsigned, 10.14 fixed point
     - ``clk_core`` cycles per byte
   * - First-segment length ``x``, bytes left ``b``
     - 24-bit unsigned
     - bytes
   * - Intersection factor ``f``
     - 24-bit unsigned, 12.12 fixed point
     - bytes per ``clk_core`` cycle
   * - Packet length ``L``
     - 14-bit unsigned
     - bytes
   * - Counts ``q``, ``u``
     - 10-bit unsigned
     - packets

An inverse slope of 10.14 format covers rates from one byte per 1024 cycles
(about 7 Mb/s) to far beyond the link. A curve is configured by its inverse
slopes, its first-segment length and ``f = m1 * m2 / (m1 - m2)``, where
``m1 = 1 / im1`` and ``m2 = 1 / im2`` are the forward slopes in bytes per
cycle. ``f`` saturates at its largest value when the segments are nearly
equal. A linear curve has ``x = 0``.

The arithmetic below is exact integer arithmetic, with each product truncated
on its own. The service time of ``L`` bytes at inverse slope ``im`` is
``T(L, im) = (L * im) >> 10`` time units. The time to serve ``L`` bytes from
a point with ``b`` first-segment bytes left is::

    a          = min(L, b)
    seg(L, b)  = T(a, im1) + T(L - a, im2)

5. Intervals and Slots
======================

5.1 Slot map
------------

The core runs a fixed interval of eight cycles, D0 to D7, and every memory
access has a fixed slot in it. An interval carries up to four operations, each
of which reads its rows once and writes them once. All seven macros share the
slot map, which is given in the table below. A read slot names the cycle in
which the address is presented; the data is used in the next cycle. A write
slot names the cycle in which the write data is presented.

.. list-table::
   :header-rows: 1

   * - Operation
     - Read
     - Write
     - Rows
   * - EVT1, first event operation
     - D0
     - D4
     - The class's rows in all seven macros
   * - EVT2, second event operation
     - D1
     - D5
     - The class's rows in all seven macros
   * - AUX, sweep, configuration or refresh
     - D2
     - D6
     - The aggregate's rows, and for a class command the class's rows
   * - DEC, decision update
     - D3
     - D7
     - The winner's rows in all seven macros

Each macro is read in D0 to D3 and written in D4 to D7, so each is booked
exactly once per cycle at most. The searches run in D0 to D2, two tree levels
per cycle, and the decision is registered into the decision buffer at the end
of D4.

5.2 Time base
-------------

The time ``now`` is a 32-bit register. It is 0 in interval 0 and increases by
128 units (eight cycles) from one interval to the next. ``now(k)`` denotes its
value in interval ``k``. A ``TIME`` write that executes in interval ``k``
sets ``now(k + 1)`` to the written value. The time base can so be moved next
to the wrap point in a short test.

While any class state is valid, the ``TIME`` writes must keep the time base
within 2^28 of the time that it would have without them, modulo 2^32. Without
writes, an eligible time or deadline leads ``now`` by at most about 2^29, and
the sweep holds its lag to 2^30 plus one sweep period (section 10.2). Writes
within the limit move ``now`` against these times by at most 2^29 either way,
so each stays within 2^31 of ``now`` and the compares of section 4 stay
valid.

5.3 Operation group
-------------------

The operations of interval ``k`` form group ``k``. Every operation of group
``k`` reads the state ``S(k)`` that stands after every write of group
``k - 1``. The group's writes then apply in the order EVT1, EVT2, AUX, DEC,
and each operation writes only its own fields over the newest copy of each row,
so no update is lost. The rules below keep the fields of the operations of a
group apart:

* EVT1 and EVT2 never act on the same class.
* AUX leaves alone every class that EVT1, EVT2 or DEC of its group acts on,
  and the aggregate fields of their aggregates. A configuration write changes
  only configuration fields.
* DEC may act on the class of EVT1 or EVT2. Its values of ``q``, ``u`` and the
  recorded lengths are then taken after those operations. A flush in EVT1 or
  EVT2 of the decided class suppresses the decision.

The searches of interval ``k`` read the summaries built from ``S(k)``. The
model steps one interval at a time with these rules, so its decisions equal the
slice's exactly.

6. Memories
===========

All seven macros are the kit's single-port fakeram views, with no write mask,
a 218 ps clock-to-output and a typical-only Liberty view. Figures that depend
on them are estimates. The instances are given in the table below, and their
rows in the tables that follow. Bits not listed are written as 0. Every
packed row type is checked against its macro width at elaboration.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Rows x bits
     - Row index
   * - ``u_leaf_rt_curve``
     - ``fakeram_256x128``
     - 256 x 128
     - class
   * - ``u_leaf_ls_curve``
     - ``fakeram_256x128``
     - 256 x 128
     - class
   * - ``u_leaf_rt_state``
     - ``fakeram_256x128``
     - 256 x 128
     - class
   * - ``u_leaf_ls_state``
     - ``fakeram_256x128``
     - 256 x 128
     - class
   * - ``u_et_dl``
     - ``fakeram7_64x256``
     - 64 x 256
     - aggregate
   * - ``u_leaf_vt``
     - ``fakeram7_64x256``
     - 64 x 256
     - aggregate
   * - ``u_agg``
     - ``fakeram7_64x256``
     - 64 x 256
     - aggregate

The class rows are given in the table below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
     - Kind
   * - ``u_leaf_rt_curve``
     - 23:0, 47:24, 71:48, 95:72
     - ``im1``, ``im2``, ``x``, ``f``
     - configuration
   * - ``u_leaf_ls_curve``
     - 23:0, 24, 25
     - ``is``, enable, real-time enable
     - configuration
   * - ``u_leaf_rt_state``
     - 23:0, 55:24, 56
     - bytes left ``b``, real-time bytes served, history
     - runtime
   * - ``u_leaf_ls_state``
     - 31:0, 63:32, 79:64, 95:80
     - decisions, bytes decided, rejected enqueues, ignored head events
     - runtime

The aggregate rows hold four classes each, class ``i`` of aggregate ``a``
being class ``4a + i``. They are given in the table below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
     - Kind
   * - ``u_et_dl``
     - 64i + 31 : 64i
     - ``e`` of class ``i``
     - runtime
   * - ``u_et_dl``
     - 64i + 63 : 64i + 32
     - ``d`` of class ``i``
     - runtime
   * - ``u_leaf_vt``
     - 56i + 31 : 56i
     - ``vt`` of class ``i``
     - runtime
   * - ``u_leaf_vt``
     - 56i + 55 : 56i + 32
     - copy of ``is`` of class ``i``
     - configuration
   * - ``u_agg``
     - 23:0
     - aggregate ``is``
     - configuration
   * - ``u_agg``
     - 55:24
     - aggregate ``vt``
     - runtime
   * - ``u_agg``
     - 56 + 49i + 13 : 56 + 49i
     - head length of class ``i``
     - runtime
   * - ``u_agg``
     - 56 + 49i + 27 : 56 + 49i + 14
     - next length of class ``i``
     - runtime
   * - ``u_agg``
     - 56 + 49i + 37 : 56 + 49i + 28
     - ``q`` of class ``i``
     - runtime
   * - ``u_agg``
     - 56 + 49i + 47 : 56 + 49i + 38
     - ``u`` of class ``i``
     - runtime
   * - ``u_agg``
     - 56 + 49i + 48
     - generation of class ``i``
     - runtime
   * - ``u_agg``
     - 252 + i
     - copy of the real-time enable of class ``i``
     - configuration

Runtime fields are marked valid by 256 class and 64 aggregate state-valid
flip-flops, cleared by the core reset. A runtime field read while its flag is
clear is taken as 0, and the first operation that writes the class or
aggregate sets the flag and writes every runtime field of it. Curves therefore
survive a core reset, no memory sweep is needed, and power-up contents never
reach a decision.

A class's ``e``, ``d``, ``vt`` and ``b`` belong to its service history, which
starts at its first activation. The history bit of ``u_leaf_rt_state`` is set
by that activation and kept by every later write. While it is clear these
four fields are read as 0 and written as 0, so an operation that makes the
state valid without activating the class (a rejected enqueue, an ignored head
event or a flush) leaves no times that a later activation could take for a
history. The counters of ``u_leaf_ls_state`` wrap, except the
rejected and ignored counts, which saturate.

7. Class State
==============

Each class has the occupancy ``q``, the backlog ``u``, a head and a next
length and a generation bit, as the interface document defines them. The
number of recorded lengths of undecided packets is derived, not stored::

    n = max(0, min(q, 2) - (q - u))

The head length is valid when ``n`` is 1 or more, and the next length when
``n`` is 2. A length is recorded at position ``n`` (head when ``n`` is 0, next
when it is 1). A decision moves the next length to the head.

Two flags of each class are kept in flip-flops and updated by every operation
that writes the class: active (``u`` above 0) and selectable (``u`` above 0
and ``n`` 1 or more). They are cleared by the core reset.

8. Event Operations
===================

8.1 Intake and issue
--------------------

An event is accepted into a 16-entry FIFO. ``evt_ready`` is high while the
FIFO holds fewer than 16 entries, no stale decision waits in the decision
buffer (section 9.2) and the core is out of reset. An event that is
dropped (interface, section 3) is counted and not stored. An event accepted on
a rising edge can be issued in the cycle that follows that edge.

EVT1 is issued in D0. It takes the oldest event in the FIFO, and also the
second oldest when that is present in D0 and names the same class. EVT2 is
issued in D1. It takes the oldest remaining event if it names a class other
than EVT1's, and also the one after it when that is present in D1 and names
the same class. Otherwise EVT2 stays idle and the event waits. Events are so
always served in the order of acceptance, and at least two are served in each
interval in which the FIFO holds two or more at the start of D0.

8.2 Bookkeeping
---------------

An operation applies its one or two events to the class state in order, as the
interface document, section 3, gives, starting from ``S(k)``. It then updates
the curve state: by activation (section 8.4) if the class was inactive in
``S(k)`` or the operation holds a flush, and is backlogged after the events;
otherwise by a new deadline (section 8.5) if the class was not selectable in
``S(k)`` and is selectable after the events. The active and selectable flags
are then set from the final state.

8.3 Aggregate least virtual times
---------------------------------

Two least virtual times are used on activation and by the sweep, both taken
from ``S(k)`` and the interval's own search:

* ``vmin_a``, the least ``vt`` among the other active classes of the
  aggregate, for a class, or among all its active classes, for the sweep.
  It is absent when there are none.
* ``vmin_k``, the virtual time of the aggregate found by the link-sharing
  search of interval ``k`` (section 9.2). It is absent when the search found
  none.

8.4 Activation
--------------

Activation makes the deadline curve the exact minimum of the old curve and a
new curve anchored at ``(now(k), c)``, as in the HFSC runtime update, where
``c`` is the real-time service so far. A minimum of service curves is a
maximum of their inverses, so the new deadline needs no divider. With ``h``
the head length, ``e0``, ``d0`` and ``b0`` the stored values, and ``t`` the
time ``now(k)``::

    if the class has no history (section 6):
        e = t
        b = x
        d = t + seg(h, x)
    else if e0 is later than t:
        e = e0
        b = b0
        d = the greater of t + seg(h, x) and e0 + seg(h, b0)
    else:
        dt = min(t - e0, 2^24 - 1)
        e  = t
        b  = min(x, b0 + ((dt * f) >> 16))
        d  = the greater of t + seg(h, x) and e0 + seg(h, b0)

The deadline uses the old ``b0`` in the second term, because that term is the
old curve's own inverse. When no length is recorded yet, ``e`` and ``b`` are
set and ``d`` waits for section 8.5. The segments use the class's ``seg`` with
``b0`` for the old curve and ``x`` for the new one.

The virtual time is raised to at least ``vmin_a``::

    vt = vmin_a    if the class has no history, or vmin_a is later than vt
    vt = 0         if the class has no history and vmin_a is absent
    vt unchanged   otherwise

If no class of the aggregate was active in ``S(k)``, the aggregate is
activated too: its ``vt`` is raised to ``vmin_k`` by the same rule, and its
state-valid flag is set.

8.5 New deadline
----------------

A class that becomes selectable without activation, because a head event or
an enqueue records its head length, gets ``d = e + seg(h, b)`` from its stored
``e`` and ``b``.

9. Decisions
============

9.1 Summaries
-------------

Each aggregate has a real-time summary and a link-sharing summary in
registers. A summary is rebuilt from the newest copy of the aggregate's rows
whenever an operation writes them, and is then used from the next interval's
search. With ``t`` the time of that next interval, a class is a candidate when
it is selectable and real-time enabled, and eligible when it is a candidate
and ``e`` is not later than ``t``. The real-time summary holds:

* the best entry: the least ``d`` among the eligible classes, with the class
  index,
* the next entry: the least ``e`` among the candidates that are not eligible,
  with its ``d`` and class index,
* the pending count: the other candidates that are not eligible,
* the refresh flag, cleared by the rebuild.

The link-sharing summary holds the aggregate ``vt``, whether any class of the
aggregate is selectable, and the index of the selectable class with the least
``vt``. Ties go to the lower class index. The comparisons over four classes
run as a tree: classes 0 and 1, classes 2 and 3, and then the two winners.

9.2 Search and choice
---------------------

The real-time search finds the least best-entry deadline over the
``NUM_AGGREGATES`` summaries, and the link-sharing search the least aggregate ``vt`` over the
aggregates with a selectable class. Both are binary trees over the aggregate
index, pairing entries ``2j`` and ``2j + 1`` at each level, with ties going to
the lower index. They take two levels per cycle in D0 to D2, and their results
are registered at the end of D2.

The interval makes a decision when the decision buffer holds at most one entry
in D0, after any transfer on the edge that starts D0, and either search found
an entry. A real-time result wins over a link-sharing one. The winner is the
real-time summary's best class, or the link-sharing summary's least-``vt``
class. A flush of the winner in EVT1 or EVT2 of the same interval, or in the
event FIFO at the start of D3, suppresses the decision. A flag for each FIFO
entry marks the flushes, and their classes are compared with the winner. DEC
reads the winner's rows in D3 and registers the decision at the end of D4.

A flush accepted while a decision of its class waits in the decision buffer
marks that entry stale, unless the entry is taken on the same edge. A flush
accepted on the edge that ends D3 or D4 of an interval whose decision is of
its class marks the decision as it enters the buffer. While any mark is set,
``evt_ready`` is low, and a mark leaves with its entry. A stale decision thus
meets at most one flush of its class before the queue manager takes it, and
its one-bit generation differs from the queue manager's copy (interface,
section 4).

An enqueue to an idle class is issued as EVT1 when it is accepted on the
edge that starts D0, as EVT2 when it is accepted on the edge that starts D1,
and otherwise as EVT1 of the next interval. Its summary is written by D5 and searched in the next
interval, whose decision is registered at the end of its D4 and taken on the
edge after. The latency is so 14 cycles for an event accepted on the edge
that starts D0, 13 for the edge that starts D1, and 22 minus its phase for
the edges that start D2 to D7, which is 20 cycles at most.

9.3 Promotion and refresh
-------------------------

At the end of D7, each summary that DEC does not rebuild promotes its next
entry when the entry's ``e`` is not later than ``now(k + 1)``. The promoted
entry replaces the best entry when there is none, or when its ``d`` is earlier;
a tie keeps the best entry. The next entry is then empty, and if the pending
count is above 0 the refresh flag is set. A refresh rebuilds the summary from
the rows, so one refresh finds every class that has become eligible.

The refresh slot keeps up on average but not at every instant. When many
aggregates promote in one interval, the last of them waits for every refresh
ahead of it. Three intervals in four offer a refresh, so with no
configuration pending a hidden eligible class is found within
``ceil(4 * NUM_AGGREGATES / 3)`` intervals (64 at 48 aggregates), sooner when
another operation rebuilds its aggregate.

A refreshed summary whose new next entry promotes while classes are still
pending is flagged again. Release 1.0 serves the lowest-numbered flagged
aggregate first (section 10.1), so such a summary is served ahead of every
higher-numbered aggregate once more. In 1.0 the figure above therefore holds
only while no summary is flagged a second time during the wait, and for any
traffic the bound is the sweep, which rebuilds every summary once in
``4 * NUM_AGGREGATES`` intervals. Release 1.1 serves the flags in rotating
order (section 10.4), so a summary that is flagged again waits behind every
other flagged one, and the figure above holds for any traffic while no
configuration is pending. The model follows the rule of each release. The
interface document, section 5.4, gives the resulting service bound of both
releases, with and without configuration traffic.

9.4 Decision update
-------------------

With ``w`` the winner, ``h`` its head length, and its values from ``S(k)``
except ``q``, ``u`` and the recorded lengths, which are taken after EVT1 and
EVT2 of the group::

    real time:    e' = d,  b' = b - min(h, b),  real-time bytes += h
    link sharing: e' = e,  b' = b
    both:         vt' = vt + T(h, is)
                  aggregate vt' = aggregate vt + T(h, aggregate is)
                  u' = u - 1, head' = next, next' = 0
                  d' = e' + seg(next, b')    if n was 2, else d unchanged
                  decisions += 1, bytes decided += h

The ``vt`` update uses the class's slope copy in ``u_leaf_vt``. Real-time
service also advances the virtual times, as in HFSC.

10. Background Operations
=========================

10.1 AUX slot
-------------

The AUX slot of interval ``k`` is the sweep when ``k`` is a multiple of four.
Otherwise it serves a pending table command or ``TIME`` write from the APB
crossing, and failing that a refresh of an aggregate whose refresh flag is
set. Release 1.0 refreshes the lowest-numbered such aggregate, and release
1.1 the first one after the aggregate of the last refresh (section 10.4). The
interval counter ``k`` restarts with the core reset. A table command waits at
most two intervals for its slot.

10.2 Sweep
----------

The sweep visits aggregate ``(k / 4) mod NUM_AGGREGATES``, so every aggregate
once in ``4 * NUM_AGGREGATES`` intervals, 1,536 cycles at 48 and 2,048 at 64.
It bounds every
stored time to 2^30 units from its reference, so that the modulo compares
stay valid for classes that are idle or stalled for any length of time. With
``D = 2^30`` and ``t = now(k)``, for each class of the aggregate whose state is
valid and that no other operation of the group acts on::

    e  = t - D        if t - e is above D
    d  = t - D        if t - d is above D
    vt = vmin_a - D   if vmin_a - vt is above D
    vt = vmin_a + D   if vt - vmin_a is above D

where differences are taken modulo 2^32 as signed values and the ``vt`` rules
apply only when ``vmin_a`` is present (taken over all active classes of the
aggregate). The aggregate ``vt`` is bounded to ``vmin_k`` in the same way
when its state is valid, ``vmin_k`` is present and no other operation of the
group acts on the aggregate.

The lead bound covers virtual times that run ahead. A class with a small
link-sharing rate that is served alone at the link rate advances its virtual
time by up to 2^18 units a cycle, so the decided byte rate of the link, 100
Gb/s, is the operating limit under which 2^30 units of lead hold every compare.

10.3 Configuration
------------------

A class write writes both curve rows, the slope copy in ``u_leaf_vt`` and the
real-time enable copy in ``u_agg``. An aggregate write writes the aggregate
slope in ``u_agg``. A read loads the results from ``S(k)``. A ``TIME`` write
sets ``now(k + 1)``. Configuration never writes runtime fields.

10.4 Refresh order
------------------

Release 1.1 serves the refresh flags in rotating order. The refresh pointer
holds the aggregate of the last refresh, and the refresh search takes the
lowest-numbered flagged aggregate above the pointer. When there is none, the
search wraps to the lowest-numbered flagged aggregate, which is the
pointed-at one itself when no other is flagged. The pointer moves forward
only to a flagged aggregate, so it never passes one that stays flagged. Every
flagged aggregate is therefore refreshed before any other aggregate is
refreshed twice, and at most ``NUM_AGGREGATES - 1`` refreshes come ahead of
it.

The pointer moves only when the AUX slot issues a refresh. ``sch_decide``
raises ``refresh_taken`` in D3 when the AUX operation issued at the end of D2
is a refresh, and the pointer loads ``refresh_agg`` at the end of D3. The
request register still holds the issued aggregate at that point, because the
flags change only at the ends of D4 to D7 and the pointer at the end of D3.
In 1.1 the request is so the same from D1 to D4 and follows the moved pointer
from D5, where 1.0 holds it to D5. The request is read only in D2, by the
slot, and in D3, by the pointer load, so the shorter window is harmless.

A sweep, a table command or a ``TIME`` write in the slot leaves the pointer
where it is. So does a rebuild of the pointed-at aggregate by any other
operation, because ``sch_rt_select`` sees every rebuild alike on its build
bus and cannot tell a refresh from the others. The core reset sets the
pointer to ``NUM_AGGREGATES - 1``, so the first search after reset starts at
aggregate 0, as in 1.0. Promotion, the refresh flag and its clearing by any
rebuild are the same in both releases.

The pointer register is given in the table below.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset value
     - Clock
     - Load
     - Scan
   * - ``u_rt_select.refresh_pointer``
     - 6 bits
     - ``NUM_AGGREGATES - 1`` (47), synchronous, core reset
     - ``clk_core``, not gated
     - ``refresh_agg`` while ``refresh_taken`` is high
     - Scan flip-flops (section 13)

The strobe is a new port between two units, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by
     - Read by
     - High
   * - ``refresh_taken``
     - ``sch_decide``
     - ``sch_rt_select``
     - In D3 of an interval whose AUX operation is a refresh

11. Throughput
==============

A class stays selectable after its decision when its next length is recorded.
For one class alone, the head event of the decision of interval ``j`` must be
served in group ``j + 1``, so that the decision of interval ``j + 2`` finds a
recorded length. The decision of interval ``j`` is taken on the edge that
starts D6 of ``j``. A head event accepted within two cycles after it is still
taken by EVT1 of ``j + 1``, together with an enqueue of the same class ahead
of it. This is the queue manager's turnaround for full rate.

Each interval serves at least two events, one enqueue and one head event per
decision. The decision buffer has two entries, and a decision is started only
when it has room, so a stall of ``dec_ready`` only pauses the slice.

12. Reset Behaviour
===================

The core enters reset on the second ``clk_core`` edge after ``rst_core_n``
falls. All of its registers are cleared on the next edge, including the
operation pipeline, so a memory write either completed before that edge or
does not happen. Each operation writes all its rows in one cycle, so no row is
left half updated. Curves are never runtime state, so they survive.

The APB crossing registers on both sides are reset by both resets, each
brought into its side through a synchronizer, so a reset of either side alone
leaves no stray toggle. A core-in-reset status, synchronized into the APB
domain, ends accesses at once with ``apb_pslverr``.

The minimum lengths of the interface document cover two synchronizer stages
and one clearing edge in every domain that a reset reaches, plus margin:
``rst_core_n`` and ``rst_apb_n`` reach the APB domain, whose 10 ns clock needs
30 ns, and ``rst_fabric_n`` reaches only the 1 ns fabric clock.

13. Scan and Clock Gating
=========================

Scan shift runs all three clocks at 100 MHz on 16 chains. Each chain stays
within one clock domain, so no lockup latch is needed. The planned split is
13 core chains, 2 fabric chains of 576 flip-flops and 1 APB chain, fixed from
the flip-flop counts of the first synthesis so that the longest chain is
within 25% of the total divided by 16. Reset synchronizer flip-flops are the
only non-scan registers, and no chain ends on a synchronizer's first stage.

In releases 1.1 and 1.2 the six flip-flops of the refresh pointer are stitched at the
end of the core chain whose end lies nearest them, which the integration
notes name in section 6. The core chains of 1.0 hold 1,089 or 1,090 flops
there, so that chain grows to at most 1,096. The limit of 25% over the new
mean of 963 flops is 1,204.

The summary registers of each aggregate sit behind a clock gate, enabled when
the summary is rebuilt or promotes. Clock gates take ``scan_en`` on their test
enable.

14. Floorplan and Clocking
==========================

The floorplan follows the data flow from west to east. The event side is in
the west half. Its four 256x128 macros (16.7 x 84 um) stand in two facing
pairs, pins inward, with the curve-update logic in the channel of each pair.
The decision side is in the east half. Its three 64x256 macros (33.3 x 46.8
um) face the selectors and the decision pipeline, which lie between them.
Event pins are on the south edge under the intake, and decision pins on the
south edge under the decision pipeline. APB, clocks, resets and scan are on
the north edge, with the APB logic under its pins.

The 576-bit bus runs in a band along the north edge, on M4 and M6, so that it
takes no horizontal tracks from the decision loop. Its pins are spread on M4
and M6 at two-track spacing or more over the upper part of the west and east
edges. Where the band crosses a macro it uses M6 alone. Stage one stands at
the west end of the band and stage two at the east end, and only bus
repeaters, fabric clock buffers and north-edge pin buffers are placed in the
band.

In releases 1.0 to 1.2 this holds for the stages' buffers and reset gates
but not for the first stage's registers. The released region script fences
the first stage's input buffers and reset gates in the west stage box and
the second stage with its output buffers in the east box, and its search
stops at each stage's reset gate, so the 576 first-stage registers are
placed freely. The placer keeps them out of the band's regions and spreads
them along its south edge. In the 1.0 layout, which 1.2 keeps, their
median x is 156.7 um, none stands in the west box, 120 stand within 40 um
of the west edge and 94 within 40 um of the east edge, and the input paths
from ``fab_in_data`` take up to 384.1 ps at placement and 309.6 ps routed
(``make bus-crossing`` and ``make bus-crossing-routed`` on the 1.0 build,
run 26). The derivative's first layout, which used the released script,
was alike (run 25, section 3): median x 174 um, 109 and 101 registers
within 40 um of the west and east edges, and input paths of up to 450 ps
at placement. The derivative now fences the registers too (section
17.6), so that in it the plan's statement holds for both stages, and
release 1.3 does the same with the derivative's region script.

The north-edge pin buffers are the buffers and inverters in a row behind a
north input pin or ahead of a north output pin, and for a clock pin only
its own buffer, since the tree behind it belongs to no pin. ``make
check-band`` judges the rule on the last database before fill, tracing
every buffer in the band through the nets. In releases 1.0 to 1.2 the band
also holds 103 of the second stage's reset gates and the inverter of the
stage reset, which setup repair in 1.0's clock tree stage rebuilt into the
band's group, so the rule is missed there. The band of 1.3, 2.0 and 2.1
holds only bus repeaters, north-edge pin buffers and tap cells (run 28).

Signals route on M1 to M7. The power grid uses M1 and M2 rails, stacked vias
and a mesh on M8 and M9, with intermediate straps only where the drop requires
them. IR drop is judged with feed points at the chip's bump pitch, and each
SRAM is taken as 3 mW.

The clock trees use buffers and inverters of drive 2 or higher. The SRAM
clock pins are hung on the register tree of ``clk_core``, so that the macros
and their registers see one insertion delay.

15. Sizes and Margins
=====================

15.1 Cells by unit
------------------

The slice is planned at 65,618 standard cells, 15,412 of them registers, and
seven macros. That is the synthesized netlist at 48 aggregates (run 13,
``synth_cells`` in ``runs/signoff.csv``), and it stays within the sign-off
limit of 100,000 cells. A rebuild of the synthesis from the frozen RTL with
the report by module added gives the same netlist byte for byte. These are
the cells of release 1.0, and section 15.5 gives the budget of 1.1. Two of the
units, the real-time selector and the decision unit, hold three quarters of
the cells. The two selectors and the decision unit together hold 85% of the
registers. Of these, 6,720 are the summaries of the 48 aggregates in the two
selectors, and 2,664 are the three row stages of the decision unit's
pipeline, as the register record names them.

The unit table is generated by ``make unit-table``
(``scripts/unit_table.py``) from the reports of synthesis and the register
record.

.. include:: plan_units.rst

15.2 Outline
------------

The outline is a rectangle at 2.5:1, long side east-west, at 50% starting
utilization, taken as standard cells plus macros over the core area. The
macros measure 4 x 16.72 x 84.0 + 3 x 33.25 x 46.8 = 10,286 um2. With
standard-cell area ``A`` from synthesis, the core area is
``2 * (A + 10,286)`` and its height ``sqrt(area / 2.5)``. The flow computes
both from the synthesized netlist. The planning estimate of 7,000 um2 gave a
core of about 294 x 118 um. The netlist has 9,500.9 um2 of standard cells,
so the core is 314.55 x 125.82 um (floorplan log of run 13), which holds the
84 um macros under a bus band of about 30 um.

15.3 Pin and band budget
------------------------

576 bus pins on one edge at two-track spacing need both M4 and M6: 288 pins a
layer at a pitch of 0.096 um (M4) or 0.128 um (M6) take under 40 um of edge on
each layer. The crossing takes about 390 ps of the 1000 ps fabric cycle,
and the bus registers at the ports must see their clock within 30 ps of the
fabric clock's mean across 294 um.

15.4 Loop timing
----------------

One 32-bit compare-and-select level takes about 335 ps in LVT at the slow
corner. Two levels per cycle use about 85% of the period, so the search needs
no SLVT cells, and SLVT stays below its 32% share.

15.5 Release 1.1 budgets
------------------------

The rotating search of release 1.1 runs from the registered refresh flags
and the pointer to the request register in one ``clk_core`` cycle of 1111 ps.
The 1.0 search has the same endpoints, and no multicycle path is taken on
either. The 1.1 search masks the flags above the pointer, encodes both the
masked and the whole flag vector, and selects between the two. This double-width priority
encode, or a 48-bit rotate in its place, is about 17 gate levels. The load of
the pointer from the request register and the strobe from the AUX operation
kind are short register-to-register paths, held to the same hold check as
every other.

The six flip-flops with their load selection, the mask, the second encoder,
the select and the strobe are expected to add cells in the low hundreds. The
layout of 1.1 is an ECO of the 1.0 layout. The outline, the pins, the macros,
the power grid and every cell outside the changed cones stay where 1.0
placed them. Setup at the slow corner and hold at the fast corner must stay
at or above 0 with the uncertainties, on-chip variation and derates of
section 2.1. The stage margins are not derived again, so the final WNS of the
ECO is judged against the final stage of 1.0, whose setup slack was 16.0 ps
at its 5 ps margin, so the ECO must reach 11.0 ps at sign-off.

The ECO of run 18 (release 1.1) added 813 cells and removed 83. The copied
cones took 439 cells and the pointer six flops, as expected, but repair
added 368 buffers, most of them to shield released nets from the new loads,
because the released cells were held at their sizes and places. Release 1.2
lays the same change out again with every released wire kept. Only the
ECO's cells and the released nets whose pins it changes are repaired, a
released net that gains loads is offered a resize of its driver before a
buffer, and only nets whose pins change are routed again. Its ECO (runs 20
and 21) added 441 cells, removed 83, resized three released cells and
rerouted 560 nets, and put no buffer on a released net. No multicycle path
was taken in either release.

16. Verification
================

The testbench is self-checking and compares every decision with an
interval-stepped reference model of sections 5 to 10. Its runs, the
design-review cases that each covers and the figures it prints are listed in
the design review document. Figures named ``decision_interval_cycles`` and
``event_latency_cycles`` are printed by every backlogged and every latency run,
and are bounded at 8 and 20.

Where the interface leaves the interval of an APB command free, the
testbench keeps one reference model for each interval in which the command
can take effect, merges equal ones, and fails beyond 48. The ``apb`` run
reaches 20 in its step that checks results over other commands, and reached
50 when that step was moved about 0.6 us later, so a change to that run must
keep an eye on the count that the bench prints.

In release 1.1 the model holds the refresh pointer, and two copies are equal
only when their pointers are equal as well. Copies whose pointers differ can
stay apart for the rest of a run, so the ``apb`` run's count must be measured
again for 1.1 against the same limit of 48. The ``apb`` run also reads
``ID``, and builds a case in which two copies differ in the pointer alone
and the next two hidden classes are decided in the order of the slice's
pointer. It holds two copies on the 1.1 sources and one on the 1.0 sources,
and at most 40 copies at once on both. The ``eligibility`` run of 1.1 adds
two starvation phases, in which one class holds the earliest deadline of
every backlogged class while its aggregate waits for a refresh and APB
commands take refresh slots. In the first, a class read lands on its
aggregate's turn. In the second, every other aggregate but the sink's is
flagged in one interval and class reads run back to back. Each phase counts
its wait from the interval of that class's first decision at the outputs,
and fails it above the bound of the interface document, section 5.4. The
second phase prints ``refresh_wait_intervals``, which the sign-off of 1.1
holds to that bound. Both phases must fail on the 1.0 RTL. The first printed
64 intervals on 1.1 and 110 on the 1.0 RTL, and the second 78 and 116,
against the bound of 83.

The sign-off mutation run draws 30 faults over the whole RTL and 20 in its
control logic, and the testbench catches 29 of the 30 and 19 of the 20 (run
13). The two survivors are given in the table below with the reason why
neither can change an output and how far that reason is proven. Each proof
compares a mutant copy, made from the released sources by a sed file of
``tests/cases`` at build time, with the released sources of 1.0 and of 1.1
(``make mutant-proofs``), and ``make mutant-proofs-bad`` shows the same
proofs refusing a copy that does change a value. The TIME decode was also
compared at the block's ports in 1.0 (``make mutant-block-proof``). Compared
at the real macro pins, the mutant's index shows on an address pin of a
disabled class-row macro, so that proof holds each macro's address and write
data at 0 while the macro does not take them. It ended undecided within its
budget of 900 s, and a second run with 7,000 s had no verdict after 3,360 s
(run 22). A proof in two halves was tried as well: with the equality at
``sch_cfg``, the block's ports are equal if the engine ignores the index
while the last command is a TIME write, whatever its value, which ``make
mutant-index-proof`` asks of the released RTL by a copy whose engine reads a
spare port in that state. It ended undecided after 3,663 s (run 22). The
same question put to the engine alone (``make mutant-decide-proof``, with
the macro pins held at 0 while unused and the summary bus held at 0 outside
a rebuild or promotion) ended undecided after 1,653 s and 2,874 s of search
in 1.0 and 1,656 s and 2,735 s in 1.1, while a copy that reads the spare
port on a class read is refused within a minute (``make
mutant-decide-proof-bad``, run 23). The engine loads the index into its AUX
operation in every slot, so the two copies differ in that register after a
TIME write, and the checker finds no relation that would show the register
unread.

Run 24 asked the same question of a gate-level taint model with open tools
(Yosys and ABC, ``scripts/taint_proof.sh``): the spare port is tainted in
every cycle, every gate and every two-input multiplexer passes a taint on
where the clean values let it change the output, every register starts
from any value, and the model checker must show that no port of the
wrapper is ever tainted. The model over-approximates, so a proof holds for
the design. ``make mutant-decide-taint`` proved it for the engine of 1.0
(4,981 s) and ended undecided for 1.1 after its budget of 5,400 s. ``make
mutant-select-taint`` proved that each search unit's valid results depend
on the summary bus only through rebuilds, whatever it loads in a reset or a
promotion: the
least-virtual-time search in both releases, the real-time search in 1.1,
while the real-time search of 1.0 was undecided after 5,400 s. The engine's
bus does carry the TIME write's aggregate in a reset cycle, and the
searches hold a stale result while its valid bit is low, so these parts
join only if the engine ignores results that are not valid, which was not
shown. ``make mutant-core-taint`` asks the question of the engine and both
searches together, with the bus and results inside, and ended undecided
in both releases after 7,200 s. Each of the three has a copy that must be
refused, and is (``make
mutant-decide-taint-bad``, ``mutant-select-taint-bad``,
``mutant-core-taint-bad``). So at the block's ports the TIME decode still
rests on the reading below, now proven in part.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Fault
     - Change
     - Why no output changes
     - Proof
   * - Sweep bound (``sch_decide``, ``beyond_bound``)
     - Bit 26 of the difference is held at 1 in the test that the low 30
       bits are not zero.
     - The change matters only when the difference is exactly 2^30. The
       bound then returns the reference minus (or plus) 2^30, which is the
       value itself.
     - Proven in both releases. ``bound_lag`` and ``bound_both``, cut from
       the engine's source with the bit held at 1 in each call on
       ``reference - value``, equal the released functions for all inputs.
       The same bit held at 0 is refused.
   * - TIME command decode (``sch_cfg``, command index)
     - A TIME write loads the command index from its data, as an aggregate
       command would.
     - A TIME command reads and writes no memory row, so the index reaches
       only address pins whose enables are low. Every class or aggregate
       command loads the index again.
     - Not proven at the block's ports. Proven in both releases for
       ``sch_cfg`` after reset, where every other output is equal and the
       index is equal whenever the last command was not a TIME write. A
       TIME write decoded as an aggregate command is refused. That the
       engine ignores the index after a TIME write is proven by the taint
       model for the engine of 1.0 alone, and undecided for 1.1; together with
       the searches it is undecided in both (run 24).

17. Derivative of 64 Aggregates
===============================

17.1 Sources
------------

The derivative ``chonburi_sch64`` is the planned configuration of 64
aggregates of four classes, 256 leaf classes, which uses every row of the
seven macros. Release 2.0 is release 1.2 and release 2.1 is release 1.3,
each with two changes, made by ``sch64/rtl.patch`` after the patches of its
counterpart on a copy of the released sources: the top module and its file
are renamed ``chonburi_sch64``, and ``NUM_AGGREGATES`` defaults to 64. No
other RTL line changes. The model takes the patches of its counterpart
alone, since it reads the aggregate count from ``PARAMS``. The testbench
takes the testbench patches of its counterpart and then
``sch64/tb.patch``, which renames the top and derives the bounds and the
starvation phases from the aggregate count that ``PARAMS`` reads. At 64
aggregates every class and aggregate index is in range, so the parameter
removes the range checks of ``sch_cfg`` and the intake drops only events of
kind 3.

The layout runs the floorplan, region, clock and last-repair scripts of
1.0 unchanged, with the derivative's own settings in
``flow/chonburi_sch64``, whose values are those of 1.0. Its build is in
``build/sch64`` and its targets carry the prefix ``sch64-``.

17.2 Size
---------

The synthesized sizes of 1.0 and the derivative are given in the table
below. Cells are standard cells without the seven macros, and the area is
that of the standard cells from the floorplan log.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (48 aggregates)
     - ``chonburi_sch64``
     - Growth
   * - Cells
     - 65,618
     - 76,406
     - 16.4%
   * - Registers
     - 15,412
     - 18,240
     - 2,828
   * - Summary registers of both selectors
     - 6,720
     - 8,960
     - 2,240
   * - Standard-cell area ``A``
     - 9,500.9 um2
     - 11,155.4 um2
     - 17.4%

The summaries hold 140 registers for each aggregate, so the 16 new
aggregates add 2,240 of the 2,828 new registers. The derivative stays
within the cell limit of 100,000, which the requirements' estimate of about
50,000 cells at 64 aggregates does not change.

17.3 Outline and floorplan
--------------------------

By the rule of section 15.2 the core area is ``2 * (11,155.4 + 10,286)``
um2, which gives a core of 326.81 x 131.22 um and, with the margin of
2.16 um, a die of 331.13 x 135.54 um (44,881 um2, 8.2% above the 41,498 um2
of 1.0). The flow derives the outline from the synthesized netlist and
places the macros, pin groups and band by the same queries as in 1.0, so
no position is taken from the 1.0 layout. The bus pins fill the north part
of the west and east edges from 102.83 um up (97.45 um in 1.0). The bumps
keep the pitch and pattern of 1.0, 22 for each rail over the wider die.

The scan swap leaves 18,230 scan flip-flops and ten synchronizer stages.
Stitching gives 16 chains: 13 core chains of 1,306 or 1,307, two fabric
chains of 576 and one APB chain of 88. Their mean is 1,139 and the longest
is 14.7% above it.

17.4 Loop timing
----------------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
3% uncertainty and ideal clocks, is within 5% of the period, as the figures
below show. The worst ``clk_core`` paths are the summary write of the
real-time selector: from the decision unit's time and phase registers
(``time_value``, ``time_loaded``, ``phase``) through the summary build to
the summary registers of the 64 aggregates. The real-time search
itself does not show among them. The worst ``clk_fabric`` paths run from
``fab_in_data`` to first-stage bus registers that are placed far from
their pins. The released regions hold the stage's input buffers and reset
gates at the west end of the band, but not the registers behind the gates,
so the placer spreads them along the band and divides the crossing
between the input path and the register path.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_core`` WNS
     - ``clk_fabric`` WNS
     - Hold
   * - Placement, 1.0 layer values
     - -21.2 ps
     - -51.6 ps
     - \-
   * - Placement, refitted layer values
     - +7.0 ps
     - +4.0 ps
     - \-
   * - Clock trees
     - +21.5 ps
     - +67.5 ps
     - \-
   * - Routing
     - +32.2 ps
     - +68.6 ps
     - +8.6 ps
   * - Last repairs
     - +32.2 ps
     - +67.6 ps
     - +11.2 ps

The bus crossing from the first to the second stage (``make
sch64-bus-crossing``) takes a median of 325.5 ps and at most 722.4 ps from
the clock edge to the data pin at placement, against 272.9 ps and 647.9 ps
in 1.0. The worst exceeds the 440 ps that the planning figure of 390 ps
scales to over 332 um, because those registers stand near the west end
while their second stage is at the east end.

17.5 First pass
---------------

The first pass (run 25) refitted the layer values and forecast factors
once, because the wire RC delay target missed with those of 1.0. Its final
layout signs off with setup +43.5 ps at the slow corner and hold +11.1 ps
at the fast corner, 64.0 mW and an IR drop of 1.46% at most. The stage
margins of 1.0 hold on it and are kept. Both halves of the wire RC target
stay open: the capacitance figure for the cause of 1.0, and one bus input
path beyond 5% for the cause of section 17.4. Holding the first-stage
registers in the west stage box is the planned fix of the latter, and
needs a legalization that keeps the crossing's repeaters in place.

17.6 Bus stages at the ends of the band
---------------------------------------

The derivative's region script (``flow/chonburi_sch64/regions.tcl``) runs
the released one and then adds the first stage's 576 registers to the west
stage box, the second stage's 576 reset gates to the east stage box and
the repeaters from the first stage onward to the band. Before
legalization it also takes out of each region group every cell that does
not belong to it. Timing-driven placement makes some of the crossing's
repeaters in the west box's group, and setup repair then takes them along
the crossing; without that step, legalization pulled them back into the
west box across the band, by up to 288 um (run 26, section 2).

In the derivative, both stages now stand where section 14 puts them: all
576 first-stage registers in the west box (median x 14.5 um) and all 576
second-stage registers in the east box, which ``make
sch64-check-floorplan`` requires. The whole crossing then lies between the
registers. At placement it takes a median of 426.1 ps and at most
604.5 ps, with 210.2 ps of slack, and the input paths from
``fab_in_data`` take 57.0 ps to 75.0 ps. Placed timing is +13.5 ps on
``clk_core`` and +196.4 ps on ``clk_fabric``. With 1.0's layer values,
which the derivative keeps, the wire RC delay target is met (0 of 200
paths beyond 5%), and the capacitance share is 61.2% (run 26). Releases
1.0 to 1.2 keep the released script and their layouts, with the first
stage's registers placed freely (section 14).
