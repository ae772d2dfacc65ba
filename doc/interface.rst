=====================================
Chonburi-SCH Slice Interface
=====================================

1. Overview
===========

The slice exchanges events and decisions with the port's queue manager on
``clk_core``, is configured over APB3 on ``clk_apb``, and carries a neighbor's
576-bit egress bus from its west edge to its east edge on ``clk_fabric``.
Everything that is visible at the ports and registers is given here. The
scheduling rules behind the decisions are given in the slice plan, sections 5
to 10. Releases 1.0 and 1.1 differ at the ports and registers only in the
``ID`` register (section 7) and the real-time service bound (section 5.4).
Release 1.3 differs from 1.2 in ``ID``, in the decisions that it withholds
and the events that it holds back around a flush (section 4), and in the
times of a class before its first activation (section 3).

The derivative ``chonburi_sch64`` is the function of the latest release of
48 aggregates built with 64 aggregates (256 classes): release 2.0 that of
1.2, release 2.1 that of 1.3. It has the ports, function and ``ID`` of its
counterpart, and differs from it only in ``PARAMS`` (section 7), the service
bound (section 5.5) and the indices that are out of range (sections 3 and
7).

2. Ports
========

The ports are listed in the table below. Every port of a clocked interface is
sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - \-
     - Scheduler clock, 900 MHz (1111 ps)
   * - ``clk_fabric``
     - in
     - 1
     - \-
     - Pass-through bus clock, 1.0 GHz
   * - ``clk_apb``
     - in
     - 1
     - \-
     - APB clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``evt_valid``
     - in
     - 1
     - ``clk_core``
     - Event valid
   * - ``evt_ready``
     - out
     - 1
     - ``clk_core``
     - Event ready
   * - ``evt_data``
     - in
     - 32
     - ``clk_core``
     - Event word (section 3)
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - Decision valid
   * - ``dec_ready``
     - in
     - 1
     - ``clk_core``
     - Decision ready
   * - ``dec_data``
     - out
     - 32
     - ``clk_core``
     - Decision word (section 4)
   * - ``fab_in_data``
     - in
     - 576
     - ``clk_fabric``
     - Pass-through bus input, west edge
   * - ``fab_out_data``
     - out
     - 576
     - ``clk_fabric``
     - Pass-through bus output, east edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - APB3 byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - APB3 write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - APB3 read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - \-
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - \-
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs, held low in the RTL

The events and decisions use valid/ready handshakes. A transfer takes place on
a rising edge of ``clk_core`` at which both valid and ready are high. A valid
that has been raised stays high, with its data unchanged, until the transfer.
``evt_ready`` and ``dec_valid`` are low while the core domain is in reset.

3. Event word
=============

The fields of an event word are given in the table below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``length``
     - Packet length in bytes (0 to 16383, taken as given)
   * - 21:14
     - ``class``
     - Leaf class, ``4 * aggregate + leaf``
   * - 23:22
     - ``kind``
     - 0 enqueue, 1 head, 2 flush, 3 reserved
   * - 31:24
     - \-
     - Ignored

An event of kind 3, or with a class of ``4 * NUM_AGGREGATES`` or above, is
accepted, counted in ``EVT_DROPPED`` and has no other effect. With 64
aggregates every value of the 8-bit class field names a class, so only
events of kind 3 are dropped.

The queue manager must use the events as follows, for each class.

* **Enqueue** is sent when a packet joins the class queue. Its length field
  carries the packet's length.
* **Head** is sent once for each decision of the class that the queue manager
  takes with the current generation (section 4), after it has removed the
  decided packet. Its length field carries the length of the packet that now
  stands behind the new head of the queue, or 0 when there is none.
* **Flush** is sent when the queue manager empties the class queue. The queue
  manager toggles its own copy of the class generation bit when it sends the
  flush.

The scheduler keeps, for each class, the queue occupancy ``q`` (enqueues minus
head events) and the undecided backlog ``u`` (enqueues minus decisions). Each
packet's length is supplied exactly once: by its enqueue when the packet
joins at queue position 0 or 1 (``q`` below 2), and otherwise by the head
event that moves it to position 1. The outcome of each event in each state of
the class is given in the table below.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Outcome
   * - Enqueue
     - Class disabled, or ``q`` = 1023
     - Rejected, per-class rejected count incremented, no other change
   * - Enqueue
     - Otherwise
     - ``q`` and ``u`` incremented. The length is recorded when ``q`` was
       below 2. A class whose ``u`` was 0 is activated (plan, section 8.4).
   * - Head
     - ``q`` not above ``u`` (no decision outstanding)
     - Ignored, per-class ignored count incremented
   * - Head
     - Otherwise
     - ``q`` decremented. The length is recorded when ``q`` was 3 or more,
       and ignored otherwise.
   * - Flush
     - Any
     - ``q``, ``u`` and the recorded lengths cleared, generation bit toggled.
       The class curves, times and counters are kept.

A class is backlogged while ``u`` is above 0. It is selectable when it is
backlogged and the length of its oldest undecided packet has been recorded.
A class whose oldest undecided packet has no recorded length waits for the
head event that records it.

The first event of a class after a core reset, whatever its outcome, makes
the class state valid, so that ``q``, ``u``, the recorded lengths, the
generation bit and the counters read back as the table leaves them. The
eligible time, deadline and virtual time of the class and its first-segment
bytes left are set only by its first activation after the reset, which
starts the class with no service history (plan, section 8.4). Until then they
read as 0. A rejected enqueue, an ignored head event or a flush therefore
leaves them unset in a class that has not yet been activated.

4. Decision word
================

The fields of a decision word are given in the table below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``length``
     - Length of the decided packet, the oldest undecided packet of the class
   * - 21:14
     - ``class``
     - Decided leaf class
   * - 22
     - ``criterion``
     - 0 real time, 1 link sharing
   * - 23
     - ``generation``
     - The class generation bit when the decision was made
   * - 31:24
     - \-
     - Always 0

Decisions leave through a two-entry buffer. The eight ``clk_core`` cycles of
a decision interval are named D0 to D7. An interval starts a decision only
when the buffer holds at most one entry in D0, after any transfer on the edge
that starts D0.

A decision whose generation differs from the queue manager's copy for that
class was made before a flush took effect. The queue manager discards it and
sends no head event for it. The scheduler clears its own generation bits on a
core reset, so the queue manager clears its copies at the same time. A
decision taken on the same edge as a flush of its class is taken before the
flush, and is compared with the copy from before the toggle.

A one-bit generation tells a decision made before a flush from a current one
only while at most one flush of the class lies between the decision and its
transfer, and none is waiting when it is made. The slice keeps to that in
two ways:

* It makes no decision of a class while a flush of that class waits in the
  event FIFO at the start of D3 or stands in the interval's event operations.
  The interval then makes no decision.
* A flush accepted while a decision of its class waits in the decision
  buffer, or is being made from the edge that ends D3 to the edge on which it
  enters the buffer, makes that decision stale, unless the decision is
  taken on the same edge. From the next cycle ``evt_ready`` stays low until
  every stale decision has been taken. Stale decisions are delivered
  unchanged.

A decision made before a flush therefore always reaches the queue manager
with a generation that differs from its copy. The event port can wait for a
decision to be taken, so the queue manager must never hold ``dec_ready`` low
while it waits for ``evt_ready``.

5. Timing at the ports
======================

5.1 Throughput and turnaround
-----------------------------

The slice makes at most one decision per interval of eight ``clk_core``
cycles. One class alone, or any set of classes, sustains one decision per
interval when ``dec_ready`` stays high and the queue manager presents the head
event for each decision within two ``clk_core`` cycles of taking it. The
event port accepts an event in every cycle while its 16-entry FIFO has room
and no stale decision waits to be taken (section 4), and the slice serves at
least two events per interval sustained.

5.2 Latency
-----------

The event-to-decision latency is counted in ``clk_core`` cycles from the edge
on which an enqueue to an idle, enabled class is accepted to the edge on which
its decision is taken, with ``dec_ready`` high and no other traffic. It is at
most 20 cycles at every interval phase (plan, section 9.2).

5.3 Budgets and electrical assumptions
--------------------------------------

The port budgets are given in the table below. Each is the share of the clock
period that the slice leaves to the logic outside, counted from the mean clock
arrival at the slice's registers. They apply in the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``evt_*``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``dec_*``
     - ``clk_core``
     - 445 ps
     - 445 ps
   * - ``fab_*``
     - ``clk_fabric``
     - 500 ps
     - 550 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4 ns
     - 4 ns

Every input, clocks included, is taken as driven by a ``BUFx4_ASAP7_75t_R``
cell, and every output as loaded with 4 fF. The pass-through bus has a fixed
latency of two ``clk_fabric`` cycles: ``fab_out_data`` shows on the second
rising edge the value that ``fab_in_data`` had at the first.

5.4 Real-time service bound
---------------------------

The real-time service of a class can start later than an exact
least-deadline scheduler would start it. This is a known functional
limitation of the slice (design review, R2-2). It was accepted because
keeping every class's times in registers would add about 16,000 flip-flops.
Release 1.1 narrows the bound under sustained traffic by changing the order
of refreshes alone.

Each aggregate's summary records one class that is not yet eligible, the one
with the least eligible time, and promotes it in time (plan, section 9.3).
Any further class of the aggregate that becomes eligible is hidden until the
summary is rebuilt from the memories. The rebuild comes from a refresh, from
any event, decision or table command on the aggregate, or from the sweep. A
refresh is requested when a summary promotes while classes are pending. A
rebuilt summary is searched in the interval after the rebuild. Refreshes take
the AUX slots that are left after the sweep, which takes every fourth
interval, and after each write to ``TIME``, ``LEAF_CMD`` or ``AGG_CMD``
that names an index in range, which takes one slot.

Release 1.0 serves refreshes lowest-numbered aggregate first. A refreshed
summary can be flagged again when its new next entry promotes while classes
are still pending, and it is then served ahead of the higher-numbered
aggregates once more. Under sustained real-time load the refresh alone
therefore does not bound the wait in 1.0. The sweep does, because it rebuilds
every summary once in ``4 * NUM_AGGREGATES`` intervals whatever the traffic.

Release 1.1 serves refreshes in rotating order, starting after the aggregate
of the last refresh (plan, section 10.4). A flagged aggregate is then
refreshed before any other is refreshed twice, so with
``N = NUM_AGGREGATES`` it is refreshed in the N-th refresh slot after it was
flagged at the latest. Of any ``W`` intervals the sweep takes at most
``ceil(W / 4)``, and with ``C(W)`` commands executing in them the wait is at
most the smallest ``W`` for which::

    W - ceil(W / 4) - C(W) >= N

With no commands this is ``ceil(4N / 3)`` intervals, 64 at 48 aggregates,
because the sweep takes 16 of any 64 intervals and the other 48 carry a
refresh.

The command rate is limited by the APB crossing, which carries one access at
a time. The loop from one command to the next is given in the table below.
It is counted from the ``clk_core`` edge at the end of D7 of the interval
``c`` in which a command executes, on which the core toggles its
acknowledge. The APB master is taken to start the next command's setup phase
in the cycle after the previous transfer completes, the densest that APB3
allows. At 100 MHz one ``clk_apb`` cycle is 9 ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Edges
     - Earliest time after the acknowledge
   * - Acknowledge through the two synchronizer stages
     - ``clk_apb``
     - 2
     - above 10 ns
   * - ``apb_pready`` registered
     - ``clk_apb``
     - 1
     - above 20 ns
   * - Transfer completes
     - ``clk_apb``
     - 1
     - above 30 ns
   * - Setup phase of the next command, request toggled
     - ``clk_apb``
     - 1
     - above 40 ns (36 cycles)
   * - Request through the two synchronizer stages, command started
     - ``clk_core``
     - 3
     - 39 cycles
   * - AUX slot of interval ``c + 6`` samples the command at the end of D2
     - ``clk_core``
     - \-
     - 42 cycles

D2 of interval ``c + 5`` begins 34 cycles after the acknowledge, before the
earliest start at 39 cycles, so the next command executes in interval
``c + 6`` at the earliest. It executes in ``c + 7`` when the first APB edge
comes about 4.4 ns or more after the acknowledge, and one interval later again
when its slot carries the sweep. Commands are therefore at least six
intervals apart. With ``C(W) = ceil(W / 6)`` the smallest ``W`` at 48
aggregates is 83. Of 83 intervals the sweep takes 21 and commands take 14,
which leaves 48 for refreshes, while 82 intervals leave 47.

The delay in acting on a class's eligibility is given in the table below by
release, counted from the interval whose search an exact scheduler would
give the class to. The figures are for 48 aggregates and ``clk_core`` at
900 MHz, where an interval is 8 cycles of 1.111 ns, that is 8.889 ns or 128
time units. Every figure in the table is derived by reading the rules and
the RTL and was not simulated.

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0 intervals
     - 1.0 time
     - 1.1 intervals
     - 1.1 time
   * - The class is its summary's next entry
     - 0
     - 0
     - 0
     - 0
   * - Hidden, with the refresh slot free
     - 1
     - 8.9 ns
     - 1
     - 8.9 ns
   * - Hidden, with every summary flagged in one interval, none flagged
       again during the wait and no commands
     - 64
     - 569 ns
     - 64
     - 569 ns
   * - Hidden, under any events and decisions, with no commands
     - 191
     - 1.70 us
     - 64
     - 569 ns
   * - Hidden, under any traffic, with commands at the densest rate of APB3
       at 100 MHz
     - 191
     - 1.70 us
     - 83
     - 738 ns

The third row is ``ceil(4 * NUM_AGGREGATES / 3)`` intervals, the case of the
design review, in which the last of the flagged aggregates waits for a
refresh of every other one. It does not improve in 1.1, because it is set by
one refresh in each of three intervals of four. The 1.0 figures of the last
two rows are ``4 * NUM_AGGREGATES - 1`` intervals, the sweep's bound, which
holds in both releases at any command rate. Each write to ``TIME``,
``LEAF_CMD`` or ``AGG_CMD`` that executes during a wait takes one refresh
slot, so in 1.1 the bound under commands depends on their rate, and the last
row gives the most that the crossing allows. The bound under commands holds
for ``TIME`` writes within the limit of section 7.

In HFSC, the real-time criterion meets every class's real-time service curve
when the real-time curves together stay within the link rate, and each packet
is late against its deadline by at most the link time of one packet already
being sent. A delay of eligibility leaves the order of the deadlines
unchanged, so in the slice the same bound holds with every deadline moved
later by the delay. The guarantee that the slice gives is therefore each
class's real-time service curve shifted later by the delay of the table. In
release 1.0 the shift is 8,192 time units (569 ns, or 7.1 kB of link time at
100 Gb/s) after one burst of promotions, and 24,448 time units (1.70 us, or
21.2 kB) for any traffic. In releases 1.1 and 1.2 it is 8,192 time units (569 ns)
with no commands, and 10,624 time units (738 ns, or 9.2 kB) for any traffic
with APB3 at 100 MHz. A queue manager that sizes its buffers or latency
budgets from the real-time curves must add this shift, and the ``ID``
register (section 7) tells which release applies.

The shift is derived from the rules and the RTL. The ``eligibility`` run of
the testbench, which flags all 48 summaries in one interval, printed a
longest refresh wait of 55 intervals on release 1.0
(``refresh_wait_intervals``, sign-off bench of run 11). In release 1.1 that
run adds two starvation phases, in which the waiting class has the earliest
deadline of every backlogged class, and the wait is taken from the interval
of that class's first decision. In the first, a class read lands on its
aggregate's turn. In the second, aggregates 1 to 47 are flagged in one
interval with the waiting class already eligible, and class reads run back
to back, each set up on the ``clk_apb`` edge that completes the one before.
The second gives the bench's figure. The waits are given in the table below
(run 18 for the first, ``make eco1-after`` and ``make eco1-before`` for the
second).

.. list-table::
   :header-rows: 1

   * - ``eligibility`` phase
     - 1.0 RTL
     - 1.1 RTL
     - 1.1 bound
   * - Class read on the waiting aggregate's turn
     - 110
     - 64 (569 ns)
     - 83
   * - Every other aggregate flagged at once, back-to-back class reads
     - 116
     - 78 (693 ns)
     - 83

The second phase stays 5 intervals under the bound for two reasons. The
bench's sink classes take every decision at aggregate 0, so that aggregate
is never flagged, and 46 refreshes come ahead of the waiting aggregate where
the bound counts 47. By the loop table above, the next command executes six
intervals later only when the first ``clk_apb`` edge after the acknowledge
comes within about 4.4 ns. At a clock ratio of 9 to 1 that phase moves by
two or three core cycles from one command to the next, so the loop settles
to six, seven, seven and seven intervals, besides the interval lost when a
command meets the sweep. Of the 78 intervals the sweep took 20 and the
refreshes 47, which leaves 11 for the reads, where the bound assumes 14 in
83. The bound of 83 is therefore not reached at these clock rates, and it
stays the figure of the guarantee.

5.5 Bound by aggregate count
----------------------------

The bound of section 5.4 depends on the number of aggregates ``N``, which
``PARAMS`` reads in bits 7:0. In the rotating order of releases 1.1 and
1.2 and the derivative, the wait under any traffic, with commands at the
densest rate of APB3 at 100 MHz and ``TIME`` writes within the limit of
section 7, is the smallest ``W`` for which::

    W - ceil(W / 4) - ceil(W / 6) >= N

With no commands it is ``ceil(4N / 3)`` intervals. At 64 aggregates the
first is 111 intervals, because the sweep takes 28 of them and commands 19,
which leaves 64 for refreshes, while 110 intervals leave 63. The second is
86 intervals, of which the sweep takes 22. The sweep rebuilds every summary
once in ``4N`` intervals at any command rate.

The figures of the rotating order at both aggregate counts are given in the
table below, with an interval of 8.889 ns or 128 time units and link time
at 100 Gb/s. Like those of section 5.4, they are derived from the rules and
the RTL and were not simulated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - 48 aggregates
     - 64 aggregates
   * - Classes
     - ``4N``
     - 192
     - 256
   * - ``PARAMS``
     - FIFO depth in bits 15:8, ``N`` in bits 7:0
     - 0x0000_1030
     - 0x0000_1040
   * - Wait under any traffic, commands at the densest rate
     - smallest ``W`` above
     - 83 intervals (738 ns)
     - 111 intervals (987 ns)
   * - Wait with no commands, and with every summary flagged in one interval
     - ``ceil(4N / 3)``
     - 64 intervals (569 ns)
     - 86 intervals (764 ns)
   * - Sweep period
     - ``4N`` intervals
     - 192 intervals (1.71 us)
     - 256 intervals (2.28 us)
   * - Shift of the real-time curve, any traffic
     - ``128 W`` time units
     - 10,624 time units (738 ns, 9.2 kB)
     - 14,208 time units (987 ns, 12.3 kB)
   * - Shift of the real-time curve, no commands
     - ``128 ceil(4N / 3)`` time units
     - 8,192 time units (569 ns, 7.1 kB)
     - 11,008 time units (764 ns, 9.6 kB)

Each release of the derivative reads the same ``ID`` as its counterpart of
48 aggregates, so ``ID`` alone does not tell which bound applies. A queue manager must read both ``ID`` and
``PARAMS`` and take the bound for the ``N`` that ``PARAMS`` reads. One that
is sized from ``ID`` alone takes the 738 ns of 48 aggregates and falls short
by 249 ns at 64.

The sign-off of the derivative holds the wait of the ``eligibility`` run's
second starvation phase to 111 intervals. On the derivative's RTL that run
measured 103 intervals, with 88 for the first phase and 68 with no
commands against 86.

6. Resets
=========

Each reset is asserted and released asynchronously at its pin and passes
through a two-stage synchronizer, on both edges, into every domain that it
clears. The minimum lengths are given in the table below. They cover the
synchronizers of every domain that the reset reaches and the clearing of the
APB crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 40 ns
     - Core state, event FIFO, decision buffer, summaries, status counters,
       time base and the runtime state of every class and aggregate. The
       ``STAGE0`` to ``STAGE5``, ``RESULT0`` to ``RESULT9``, ``LEAF_CMD``
       and ``AGG_CMD`` registers read 0 afterwards. Class and aggregate
       curves in the memories are kept. The APB side of the crossing is
       cleared too.
   * - ``rst_apb_n``
     - 40 ns
     - APB slave and both sides of the APB crossing. Scheduling goes on.
   * - ``rst_fabric_n``
     - 4 ns
     - Both bus stages. ``fab_out_data`` is 0 until new data arrives.

The clocks may run below their rated frequencies. The minimum lengths are for
the rated clocks, and at a lower rate a reset must also last four cycles of
the slowest clock that it reaches.

The core enters reset on the second rising edge of ``clk_core`` after
``rst_core_n`` falls, and leaves it on the second rising edge after
``rst_core_n`` rises. That edge starts interval 0. An event accepted in the
two cycles before the core enters reset is discarded with the rest of the
core state. The first event can be accepted on the edge after the core leaves
reset. ``rst_core_n`` must not change within 100 ps of a rising edge of
``clk_core`` when the interval phase matters to a test.

While the core domain is in reset, as seen through the synchronizer in the
APB domain, every APB access to a core register completes at once with
``apb_pslverr`` high and ``apb_prdata`` 0. An access that is in flight when
either reset asserts, as seen in the APB domain two rising edges of
``clk_apb`` after the pin falls, completes with ``apb_pslverr`` high, or not
at all if ``rst_apb_n`` asserts, and its write executes at most once. Every
access that completes without error executes exactly once. While
``rst_apb_n`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
held at 0. The APB domain leaves reset on the second rising edge of
``clk_apb`` after ``rst_apb_n`` rises, and an access set up before that edge
is answered after it, with wait states.

7. APB registers
================

The registers are 32 bits wide and word aligned. Addresses are byte addresses
on ``apb_paddr``. Registers in the APB domain answer with no wait state.
Registers in the core domain hold ``apb_pready`` low until the core has
completed the access. ``apb_prdata`` is 0 except in the cycle that completes a
read. The register map is given in the table below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - APB
     - Constant 0x5343_4801 in release 1.0, 0x5343_4802 in releases 1.1, 1.2
       and 2.0, 0x5343_4803 in releases 1.3 and 2.1
   * - 0x0004
     - ``STATUS``
     - RO
     - APB
     - Bit 0: core domain in reset
   * - 0x0010
     - ``TIME``
     - RW
     - core
     - Read: time of the current interval. Write: time of the next
       interval (plan, section 5.2). While any class state is valid, the
       ``TIME`` writes must keep the time base within 2^28 of the time that
       it would have without them, modulo 2^32.
   * - 0x0014
     - ``PARAMS``
     - RO
     - core
     - Bits 7:0 ``NUM_AGGREGATES``, bits 15:8 event FIFO depth (16).
       0x0000_1030 in releases 1.0 to 1.2, 0x0000_1040 in the derivative.
   * - 0x0018
     - ``EVT_COUNT``
     - RO
     - core
     - Events accepted, dropped ones included, wrapping
   * - 0x001C
     - ``EVT_DROPPED``
     - RO
     - core
     - Events dropped at intake (kind 3 or class out of range), wrapping
   * - 0x0020
     - ``DEC_COUNT``
     - RO
     - core
     - Decisions made, wrapping
   * - 0x0030
     - ``STAGE0``
     - RW
     - core
     - Bits 23:0 real-time inverse slope of the first segment
   * - 0x0034
     - ``STAGE1``
     - RW
     - core
     - Bits 23:0 real-time inverse slope of the second segment
   * - 0x0038
     - ``STAGE2``
     - RW
     - core
     - Bits 23:0 first-segment length in bytes
   * - 0x003C
     - ``STAGE3``
     - RW
     - core
     - Bits 23:0 intersection factor
   * - 0x0040
     - ``STAGE4``
     - RW
     - core
     - Bits 23:0 link-sharing inverse slope (class or aggregate)
   * - 0x0044
     - ``STAGE5``
     - RW
     - core
     - Bit 0 class enable, bit 1 real-time enable
   * - 0x0048
     - ``LEAF_CMD``
     - RW
     - core
     - Write: bits 7:0 class, bit 8 write (1) or read (0). Read: the last
       value written.
   * - 0x004C
     - ``AGG_CMD``
     - RW
     - core
     - Write: bits 5:0 aggregate, bit 8 write (1) or read (0). Read: the
       last value written.
   * - 0x0050 to 0x0074
     - ``RESULT0`` to ``RESULT9``
     - RO
     - core
     - Results of the last read command

Unused bits read as 0 and are ignored on write. An access to an address not in
the table, a write to a read-only register, or a command naming a class or
aggregate out of range completes with ``apb_pslverr`` high and has no effect.

In the derivative every 8-bit class index of ``LEAF_CMD`` and every 6-bit
aggregate index of ``AGG_CMD`` is in range, and the parameter removes both
range checks from the RTL. A ``LEAF_CMD`` or ``AGG_CMD`` write therefore
never completes with an error because of its index. The errors for an
unmapped address, a write to a read-only register and an access during a
reset (section 6) are those of 1.2.

A ``LEAF_CMD`` write completes when the command has executed. A class write
copies ``STAGE0`` to ``STAGE5`` into the class configuration: both curves, the
enable bit, and the copies of the link-sharing slope and real-time enable that
the decision loop uses. A class read loads ``STAGE0`` to ``STAGE5`` with the
class configuration and the results below. An ``AGG_CMD`` write sets the
aggregate's link-sharing inverse slope from ``STAGE4``. An aggregate read loads
``STAGE4`` with it and the results below.

.. list-table::
   :header-rows: 1

   * - Result
     - Class read
     - Aggregate read
   * - ``RESULT0``
     - Eligible time
     - Aggregate virtual time
   * - ``RESULT1``
     - Deadline
     - Bit 0 state valid
   * - ``RESULT2``
     - Virtual time
     - 0
   * - ``RESULT3``
     - Bits 9:0 ``q``, bits 19:10 ``u``, bit 20 generation, bit 21 state
       valid, bit 22 selectable
     - 0
   * - ``RESULT4``
     - Bits 13:0 head length, bits 27:14 next length
     - 0
   * - ``RESULT5``
     - Bits 23:0 first-segment bytes left
     - 0
   * - ``RESULT6``
     - Real-time bytes served, wrapping
     - 0
   * - ``RESULT7``
     - Decisions of the class, wrapping
     - 0
   * - ``RESULT8``
     - Bytes decided for the class, wrapping
     - 0
   * - ``RESULT9``
     - Bits 15:0 rejected enqueues, bits 31:16 ignored head events
       (each saturating)
     - 0

Runtime values of a class or aggregate whose state is not valid read as 0.
The APB core-domain accesses are served in the order in which they are issued.
A table command reads the state as it stood at the start of the interval in
which it executes, and a write takes effect for updates computed after that
interval.

8. Requests that meet
=====================

The outcome where requests meet on one class, one aggregate row or one
register is given in the table below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two events on one class
     - Applied in the order of acceptance.
   * - Events on one class and a decision of that class in one interval
     - The decision is chosen from the state at the start of the interval. The
       events' updates of ``q``, ``u`` and the recorded lengths apply before
       the decision's update, so a length that the events record becomes the
       new head. A flush in the interval's event operations, or waiting in
       the event FIFO at the start of D3, suppresses the decision, and the
       interval makes none.
   * - Events and a decision on classes of one aggregate in one interval
     - Each writes only its own fields over the newest copy of the shared
       rows. No update is lost.
   * - Flush with decisions of the class in the decision buffer
     - The buffered decisions are delivered unchanged with the old
       generation bit, and ``evt_ready`` stays low until they are taken
       (section 4).
   * - A class write and events or decisions of that class
     - The order is free. The write executes exactly once, in one interval,
       and updates computed after that interval use the new curve. Both slope
       copies always hold the same value after the command completes.
   * - A ``TIME`` write and traffic
     - The new time applies from the interval after the one in which the
       write executes. Which interval that is, relative to events in flight,
       is free. Summaries built before the write keep the classes that they
       list as eligible until they are rebuilt.
   * - APB read of a status register and traffic
     - Returns the value when the core executes the access. The order is
       free.
