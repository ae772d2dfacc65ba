=====================================
Chonburi-SCH Design Review Record
=====================================

1. Scope
========

The slice plan was reviewed against the requirements alone, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown by a failing case. The plan
was then fixed, and the table names the testbench run (``+test=NAME``) or the
flow run that covers each case. A second review of the plan, with the same
method, gave the cases of section 3. The plan of release 1.1, the refresh
order ECO, was reviewed the same way, and its cases are given in section 4.
The cases of the derivative of 64 aggregates are given in section 5. The
cases of the flush and activation repair of releases 1.3 and 2.1 are given
in section 6.

2. First Review
===============

The findings of the first review are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two classes of one aggregate enqueue in one interval. Without a write
       mask, the second read-modify-write of the shared row restores the
       first class's old times. A configuration change split over two
       intervals overwrites a decision's virtual-time update the same way.
     - high
     - Fixed slot map of four operations per interval. Every operation
       reads the state at the start of its group and writes only its own
       fields over the newest copy of each row. A class command reads and
       writes in one operation.
     - ``hazards``, ``workload``
   * - DR-2
     - One class alone at 96-byte packets is decided, then waits for its head
       event before it is selectable again, which halves the rate.
     - high
     - Each class records its head and next lengths. The decision update
       moves the next length to the head and sets the new deadline in the
       same operation, taking a length that an event of the same interval
       records. The queue manager's turnaround for full rate is two cycles.
     - ``single_class``, ``single_aggregate``
   * - DR-3
     - A class idle for 0.2 s returns with a wrapped eligible time and is not
       eligible for 98 ms. A slow-rate class served alone runs its virtual
       time past an idle sibling, which is then starved.
     - high
     - A sweep bounds every stored time to 2^30 units from its reference,
       visiting every aggregate once per 1,536 cycles at 48 aggregates. The decided byte rate
       of the link is the operating limit. The time base is loadable.
     - ``wrap``
   * - DR-4
     - Four virtual times, slopes and head lengths need 280 bits in a
       256-bit row.
     - high
     - The lengths moved to ``u_agg``. Every row type is checked against its
       macro width at elaboration.
     - elaboration of every run
   * - DR-5
     - On activation, a conservative curve gives a 1,500-byte packet a
       deadline of now + 1,500 cycles where HFSC gives now + 375.
     - medium
     - The deadline curve becomes the exact minimum of the old and new
       curves, computed as the greater of their inverses, with a stored
       intersection factor for the bytes left. No divider is needed.
     - ``activation``
   * - DR-6
     - After power-up, a random backlog count leaves a class waiting for a
       head event that never comes.
     - high
     - 320 state-valid flip-flops, cleared by the core reset, mark runtime
       fields as initial until first written. Curves survive a core reset.
     - ``memstart``, ``resets``
   * - DR-7
     - A reset of the APB side alone drops the request toggle, and the core
       executes a command that nobody issued. A core reset alone repeats the
       last write.
     - high
     - Both sides of the crossing are reset by both resets, each through a
       synchronizer. A synchronized core-in-reset status ends accesses at
       once with an error.
     - ``resets``
   * - DR-8
     - Three compare levels per cycle take 1,202 ps in LVT at the slow corner.
     - high
     - Two levels per cycle over D0 to D2.
     - placed timing at SS and the SLVT share (runs records)
   * - DR-9
     - Class B (aggregate 7, deadline 400) and class A (aggregate 3, deadline
       500) become eligible together, and a late refresh lets A win.
     - high
     - Each summary holds its next class to become eligible and promotes it
       in registers. The model follows the same rule.
     - ``eligibility``, ``workload``
   * - DR-10
     - An event decoded in D2 reaches the decision after 21 cycles.
     - medium
     - Event operations read in D0 and D1 and write by D5, so the summary is
       searched in the next interval. The latency is 20 cycles at most.
     - ``latency``

3. Second Review
================

The cases of the second review are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With decisions A and B waiting in the decision buffer, enqueues C
       (1,500 bytes) and D (64 bytes) record both lengths. The head event for
       A reports C again, and D is later decided as 1,500 bytes.
     - high
     - Occupancy counts enqueues minus head events, and backlog enqueues
       minus decisions. A length is recorded only for a packet that joins at
       queue position 0 or 1, or that a head event moves to position 1.
       Decisions carry a generation bit, so decisions made before a flush are
       recognized.
     - ``events``
   * - R2-2
     - When the summaries of every aggregate promote in one interval, the
       last hidden eligible class waits for every refresh ahead of it, up to
       64 intervals at 48 aggregates.
     - medium
     - Not fixed in release 1.0. Keeping every class's times in registers
       would add about 16,000 flip-flops and 450 comparators. The plan
       states the rule and its worst case, and the model follows it.
       Release 1.1 serves refreshes in rotating order (section 4), which
       bounds the wait under any traffic to 64 intervals with no commands
       and 83 at the densest command rate, against 191 in 1.0. Still open:
       the burst case stays at 64 intervals, the 1.1 bound under commands
       depends on their rate, and release 1.0 keeps its order and its bound.
       The interface document, section 5.4, gives the bounds of both
       releases, read from the RTL.
     - ``eligibility`` (prints the wait), and its starvation phase in 1.1
   * - R2-3
     - A class with a fast real-time and a slow link-sharing curve runs its
       virtual time 2^31 units ahead of a sibling, and the compare inverts.
     - high
     - The sweep also bounds leading virtual times to 2^30 units ahead of
       the aggregate's least active one, and aggregate virtual times ahead
       of the least found by the search.
     - ``wrap``
   * - R2-4
     - A reset that asserts asynchronously close to a clock edge reaches some
       registers of a row write and not others, and a curve row is corrupted.
     - high
     - Both edges of every reset pass the two-stage synchronizer, and the
       synchronized reset is timed as an ordinary path. Each operation writes
       all its rows in one cycle.
     - ``resets``, setup timing of the reset paths
   * - R2-5
     - Two events, a decision, a follow-up, a refresh, a sweep and
       configuration need more than the eight accesses per interval of a
       single-port macro.
     - high
     - The link-sharing class is known from the summary, so the decision
       sets its deadline without a follow-up. Events of one class are paired
       into one operation. Refresh, sweep and configuration share one slot,
       with the sweep in every fourth interval.
     - ``workload`` (APB commands under load)

4. Refresh Order ECO Review
===========================

The cases of the review of the refresh order ECO are given in the table
below. Each test named there belongs to the testbench of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Aggregates 0 to 46 are flagged again within three intervals of each
       refresh, and 47 waits. A pointer loaded on every D6 rebuild is pulled
       back by each sweep, so 47 is refreshed in interval 179. A pointer
       loaded from the D2 request whenever one stands moves to aggregate 10
       when a ``LEAF_CMD`` takes the slot, so 10 stays flagged and waits 47
       more refreshes.
     - high
     - ``sch_decide`` raises ``refresh_taken`` in D3 when the AUX operation
       issued is a refresh, because ``sch_rt_select`` cannot tell a refresh
       from the other AUX rebuilds. The pointer loads ``refresh_agg`` on it,
       while the request register still holds the issued aggregate.
       ``sch_decide`` and the top level join the patch and the cells that
       the layout ECO may change.
     - ``eligibility``, starvation phase, with APB commands landing on the
       waiting aggregate's turn
   * - ECO-2
     - Pointer 3, aggregates 5 and 10 flagged, 4 flagged one interval later,
       and a ``LEAF_CMD`` read that may execute in interval 1 or 2. The two
       reference model copies end with pointers 10 and 4 and never merge.
       Every later command that may execute in two intervals doubles them,
       so six such commands pass the bench's limit of 48.
     - medium
     - The copies compare the pointer when they merge, and the count of
       copies that the ``apb`` run prints is measured again against 48.
     - ``apb``, pointer case after its starvation phase, also run with a
       model copy that merges without the pointer
   * - ECO-3
     - The hidden class of aggregate 47 has a later deadline than the
       classes decided meanwhile, so a late refresh changes no decision. A
       faulty slice passes, and the wait figure is the model's own count,
       which meets the goal.
     - medium
     - The waiting class has the earliest deadline of every backlogged
       class, and the figure is taken from the interval of its first
       decision at the slice's outputs.
     - ``eligibility``, starvation phase, also run on the 1.0 RTL, where it
       must print a wait above the bound
   * - ECO-4
     - Every register reads the same in both releases, so a driver cannot
       tell which service bound applies.
     - low
     - ``ID`` reads 0x5343_4802 in release 1.1.
     - ``apb`` (reads ``ID``)

The runs were made with the ECO's testbench. In run 18 the starvation phase
printed a wait of 64 intervals on release 1.1 against the bound of 83, and
110 intervals on the 1.0 RTL, where the testbench fails it
(``make eco1-before``). Two RTL copies whose pointer also moves on table
commands, or in every AUX slot, fail the phase (``make eco1-bench-bad``). The
``apb`` run read ``ID`` as 0x5343_4802 on 1.1. A second starvation phase
flags every aggregate but the sink's in one interval and sends class reads
back to back, at the densest rate of the APB crossing. Its wait is the
bench's figure, 78 intervals on 1.1 and 116 on the 1.0 RTL, against the
bound of 83 (``make eco1-after``, ``make eco1-before``).

The ``apb`` run builds the case of ECO-2 after its starvation phase. The
class read is set up so that the slice executes it in the first interval of
its window, and the copy of that interval ends with the pointer at 10, while
every later copy ends at 4. The ``apb`` run printed the results below
(``make eco1-after`` and ``make eco1-before``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 sources
     - 1.1 sources
   * - Copies held before the hidden classes are decided
     - 1
     - 2
   * - Hidden class decided first
     - 29 (aggregate 7)
     - 49 (aggregate 12)
   * - Reference copies held at once, of 48
     - 40
     - 40

A model copy without the pointer in its merge comparison keeps the copy
with the pointer at 4, and the ``apb`` run fails it at the first hidden
decision, where the slice gives class 49 and that copy class 29
(``make eco1-bench-bad``). The case adds two copies for one class read, and
the most held at once stays at 40, reached in an earlier step of the run.

5. Derivative Review
====================

The findings below concern the derivative ``chonburi_sch64``, release 1.2
built with 64 aggregates. They were found by working cases through the
requirements, the plans and the released sources, and are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D64-1
     - The ECO testbench's starvation phases fail at 64 aggregates. The
       burst phase's first packets of 7,664 bytes give 239.5 intervals of
       service, and its settle loop waits for all ``2 + 4(N - 2)`` first
       packets, 250 at 64, at one decision an interval. The loop ends
       about ten intervals after the burst, when refreshes and decisions
       have already cleared the flags of aggregates 1 to about 8. Too few
       aggregates are flagged, and the ``eligibility`` run fails. The
       aimed phase's wait also reads short, and aggregates 61 and 62 have
       a remainder of 1,008 bytes that gives the second packet a deadline
       only 31 intervals out.
     - high
     - The derivative's testbench patch derives the phases from ``N``.
       First packets give at least ``4N + 24`` intervals of service
       (8,960 bytes at 64), with a first segment to match and the offsets
       moved by the same amount. Second packets are longer than the
       largest remainder, and the bench checks that the settle loop ends
       before the burst.
     - ``eligibility`` on the derivative's RTL, which prints its wait
       against the bound of 111 intervals
   * - D64-2
     - Release 1.2 and the derivative read the same ``ID``, so ``ID``
       alone no longer tells which service bound applies. A queue manager
       sized from ``ID`` is short by 249 ns at 64 aggregates.
     - medium
     - The interface document gives the bound as a function of the
       aggregate count that ``PARAMS`` reads, and the queue manager reads
       both registers.
     - ``apb`` on the derivative, which reads ``PARAMS`` at 64, and the
       64-aggregate column of the interface document, section 5.5
   * - D64-3
     - Two checks of the flow are fixed to the 48-aggregate build. The
       four-state reset check expects the refresh pointer at 47, where the
       derivative loads 63, and both the four-state and the scan shift
       testbenches instantiate ``chonburi_sch``.
     - medium
     - The Makefile passes the top name and the pointer's reset value to
       both checks.
     - ``make sch64-check-xreset`` and ``make sch64-check-scan`` on the
       derivative's netlist, and ``make sch64-check-xreset-bad``, which
       must fail on a wrong reset value
   * - D64-4
     - The wire RC capacitance target has no planned response. The
       derivative inherits the layer values and forecast factors of 1.0,
       with which 1.0 reached 65.3% against 90% after three attempts.
     - medium
     - The item stands in the derivative's pending list from the start,
       with the 1.0 figure and its cause, until the derivative's own
       figure replaces it. Both halves of the correlation are reported.
     - ``make sch64-check-rc`` on the derivative's routed database
   * - D64-5
     - Three budget figures are wrong. The summaries hold 140 flip-flops
       per aggregate, so 16 more add 2,240, where about 2,800 is the
       growth of the whole block. The bus crossing's 390 ps was derived on
       the planning outline of 294 um and scales to about 440 ps at
       332 um. A cell ceiling of twice 77,300 would loosen the released
       limit of 100,000 cells, while the estimate of 50,000 cells in the
       requirements is for the planned 64 aggregates.
     - low
     - The figures are corrected, and the derivative keeps the ceiling
       of 100,000 cells.
     - Synthesis and placed timing records of the derivative
   * - R25-1
     - The plan puts stage one of the bus at the west end of the band and
       stage two at the east end (slice plan, section 14). The released
       region script fences the first stage's input buffers and reset
       gates but not its 576 registers, which the placer spreads along the
       band: in the derivative's first layout their median x was 174 um
       and none stood in the west stage box. The input paths then carry up
       to 320 um of wire, up to 450 ps at placement, and the one wire RC
       delay miss of that layout is one of them. Fencing the registers
       failed four times at placement, at -211.7 ps to -645.8 ps on
       ``clk_fabric``.
     - high
     - The derivative's region script adds the first stage's registers to
       the west box, the second stage's reset gates to the east box and
       the repeaters of the crossing to the band, and before legalization
       takes out of each group every cell that does not belong to it. The
       far moves came from repeaters that timing-driven placement made in
       the west box's group and that setup repair then took along the
       crossing, which legalization pulled back into the box.
     - ``make sch64-check-floorplan`` (stage boxes, refused on a bad layout
       by ``make check-floorplan-stages-bad``), ``make sch64-bus-crossing``
       and ``make sch64-place-probe`` with run 25's first fence, on the
       layout of run 26

The tests of the five rows were run on the derivative in run 25, and their
outcomes are these. The ``eligibility`` run passes with a worst refresh
wait of 103 intervals against 111, and fails, as it must, with the burst
phase sized for 48. The ``apb`` run reads ``PARAMS`` as 0x0000_1040 and
passes. ``make sch64-check-xreset`` and ``make sch64-check-scan`` pass on
the derivative's final netlist, and ``make sch64-check-xreset-bad`` sees
the pointer check fail with the reset value of 48 aggregates. The reset
check also had to send its dropped event as kind 3, since at 64 aggregates
class 255 is in range and reads rows that are still unknown. ``make
sch64-check-rc`` reads 64.8% for capacitance and finds 1 of the 200 worst
paths beyond 5%, and both stand in the pending list. The synthesis figures
of D64-5 are given in the table below, each count with the seven macros.
The derivative has 2,822 more registers than 1.2 and 2,828 more than 1.0,
and its bus crossing at placement is given in the plan, section 17.4.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
   * - Release 1.0
     - 65,625
     - 15,412
   * - Release 1.2
     - 65,923
     - 15,418
   * - ``chonburi_sch64``, first synthesis
     - 76,413
     - 18,240

R25-1 was found on the derivative's first layout (run 25) and fixed in run
26. With run 25's first fence, ``make sch64-place-probe`` finds 29 cells
moved more than 50 um by legalization, up to 286.2 um, and a placed
``clk_fabric`` WNS of -645.8 ps. With the fix the largest move is 31.9 um,
all 576 first-stage registers stand in the west box and all 576
second-stage registers in the east box, the placed WNS is +13.5 ps
(``clk_core``) and +196.4 ps (``clk_fabric``), and the wire RC delay
target is met (0 of 200 paths beyond 5%). Releases 1.0 to 1.2 keep the
released script and their layouts.

6. Flush and Activation Review
==============================

The findings below were shown by failing cases at the ports of 1.2 and of
the derivative, and on the layouts of every level. They are given in the
table below, and the fixes are those of releases 1.3 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - A decision made before two flushes of its class is taken as
       current. With ``dec_ready`` low, a decision of class 169 (100 bytes,
       generation 0) waits in the buffer while the queue manager sends a
       flush, an enqueue, a second flush and an enqueue of 300 bytes. Its
       copy is back at 0, so it takes 0x006A4064 for the 300-byte packet.
       With ``dec_ready`` high, flushes that wait in the event FIFO behind
       other events let the slice go on deciding the class with the old
       generation, and 0x00630066 is taken after both flushes were sent.
       A one-bit generation cannot tell one flush from two.
     - high
     - The slice makes no decision of a class while a flush of it waits in
       the event FIFO at the start of D3. A flush accepted while a decision
       of its class is buffered or on its way in marks that decision stale,
       and ``evt_ready`` stays low until every stale decision has been
       taken, so at most one flush lies between a decision and its
       transfer (interface, section 4).
     - ``+test=events`` (both inputs, input B at 16 offsets), refused on
       the sources of 1.2 by ``make eco1-fix-before``
   * - R13-2
     - A class first written by an operation that does not activate it is
       not eligible when activated. A rejected enqueue made the class state
       valid and stored ``e``, ``d``, ``b`` and ``vt`` as 0, and the next
       activation took the zeros for a history at time 0. With ``TIME`` at
       0x9B00_0000, ``e`` stayed 0, later than now in modulo order, and the
       first decision of class 150 was 0x006583E8 by link sharing, while a
       class with the same curve got a real-time decision.
     - high
     - A history bit in ``u_leaf_rt_state``, set by the first activation,
       keeps ``e``, ``d``, ``b`` and ``vt`` at 0 until then, so that
       activation takes the branch of a class with no history (plan,
       sections 6 and 8.4).
     - ``+test=activation``, refused on the sources of 1.2 by ``make
       eco1-fix-before``
   * - R13-3
     - The bus band rule (plan, section 14) was judged only on the placed
       database, and the check of 1.1 and 1.2 passed every cell that stood
       where 1.0 had placed it. Setup repair in 1.0's clock tree stage
       rebuilt 103 of the second stage's reset gates into the band's group,
       and legalization put them in the band's lowest rows, with one
       inverter of the stage reset.
     - medium
     - ``make check-band`` judges the last database before fill of every
       level and passes no cell for where an earlier layout put it. Bus
       repeaters, ``clk_fabric`` buffers and the buffers of the north pins
       are traced through the nets. Releases 1.3 and 2.1 fence both bus
       stages at the ends of the band, which keeps the reset gates in the
       east box.
     - ``make check-band``, ``eco1-check-band`` and ``sch64-check-band``,
       refused on a bad layout by ``make check-band-bad``
