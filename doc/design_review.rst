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
method, gave the cases of section 3.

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
     - Not fixed. Keeping every class's times in registers would add about
       16,000 flip-flops and 450 comparators. The plan states the rule and
       its worst case, and the model follows it. The interface document,
       section 5.4, gives the resulting real-time service bound, which also
       covers summaries that are flagged again during the wait.
     - ``eligibility`` (prints the wait)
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
