--- a/tb/chonburi_sch_tb.sv
+++ b/tb/chonburi_sch_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [15:0] ADDR_AGG_CMD     = 16'h004C;
   localparam logic [15:0] ADDR_RESULT0     = 16'h0050;
 
-  localparam logic [31:0] SLICE_ID = 32'h5343_4801;
+  localparam logic [31:0] SLICE_ID = 32'h5343_4802;
 
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
@@ -191,6 +191,18 @@
 
   // One world per possible execution interval of the APB command in flight
   slice_model worlds[$];
+  int         worlds_peak;
+
+  // Intervals in which a command may take the refresh of turn_aggregate
+  int         turn_aggregate;
+  int         turn_intervals[$];
+  int         turn_hits;
+
+  initial begin
+    worlds_peak    = 1;
+    turn_aggregate = -1;
+    turn_hits      = 0;
+  end
 
   function automatic void worlds_merge();
     slice_model kept[$];
@@ -207,6 +219,9 @@
       end
     end
     worlds = kept;
+    if (worlds.size() > worlds_peak) begin
+      worlds_peak = worlds.size();
+    end
     if (worlds.size() > 48) begin
       fail($sformatf("%0d reference worlds left open", worlds.size()));
     end
@@ -267,6 +282,7 @@
   int          qm_max_length[MAX_CLASSES];
   int          qm_next_class;
   bit          qm_heads;
+  bit          qm_headless[MAX_CLASSES];
   bit          qm_hold_enqueues;
   logic [31:0] pending_words[$];
   int          pending_not_before[$];
@@ -304,6 +320,7 @@
     dec_ready        = 1'b0;
     foreach (qm_generation[c]) begin
       qm_generation[c] = 0;
+      qm_headless[c]   = 0;
       qm_target[c]     = 0;
       qm_min_length[c] = 96;
       qm_max_length[c] = 96;
@@ -368,7 +385,7 @@
     if (expected != int'(word[13:0])) begin
       fail($sformatf("decision for class %0d has length %0d, queue head is %0d", index, word[13:0], expected));
     end
-    if (qm_heads) begin
+    if (qm_heads && !qm_headless[index]) begin
       push_ordered(word_of(KIND_HEAD, index, (qm_queue[index].size() >= 2) ? qm_queue[index][1] : 0));
     end
   endfunction
@@ -483,6 +500,10 @@
         worlds[i].clock_edge(taken, accepted, evt_data);
         grown.push_back(worlds[i]);
         if (worlds[i].forked != null) begin
+          if (turn_aggregate >= 0 && !worlds[i].summary[turn_aggregate].refresh &&
+              worlds[i].forked.summary[turn_aggregate].refresh) begin
+            turn_intervals.push_back(worlds[i].forked.command_interval);
+          end
           grown.push_back(worlds[i].forked);
           worlds[i].forked = null;
         end
@@ -682,6 +703,11 @@
   int       command_longest;
   int       apb_last_wait;
 
+  // Back to back, a request made on the edge that completes a transfer
+  // starts its setup phase on that edge, with psel held high
+  bit       apb_back_to_back;
+  realtime  apb_completed;
+
   // One server process drives every transfer, so the transfer body is
   // elaborated once however many tasks ask for one.
   int          request_count;
@@ -714,10 +740,14 @@
     apb_error_allowed = 0;
     command_longest   = 0;
     apb_last_wait     = 0;
+    apb_back_to_back  = 0;
+    apb_completed     = -1.0;
     forever begin
       int waited;
       wait (request_count != served_count);
-      @(posedge clk_apb);
+      if (!(apb_back_to_back && $realtime == apb_completed)) begin
+        @(posedge clk_apb);
+      end
       apb_aborted = 0;
       apb_psel    <= 1'b1;
       apb_penable <= 1'b0;
@@ -763,6 +793,7 @@
       if (request_command) begin
         command_complete(response_error);
       end
+      apb_completed = $realtime;
       served_count++;
     end
   end
@@ -781,6 +812,13 @@
     end
     worlds = kept;
     worlds_merge();
+    foreach (turn_intervals[n]) begin
+      if (!error && turn_intervals[n] == worlds[0].command_interval) begin
+        turn_hits++;
+        break;
+      end
+    end
+    turn_intervals.delete();
   endfunction
 
   task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
--- a/tb/chonburi_sch_tests.svh
+++ b/tb/chonburi_sch_tests.svh
@@ -124,6 +124,467 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Refresh starvation
+  // --------------------------------------------------------------------------
+
+  localparam int REFRESH_WAIT_BOUND = 83;
+  localparam int FILLER_CLASS       = 0;
+  localparam int SINK_CLASS         = 1;
+  localparam int SINK_CLASSES       = 2;
+
+  bit stream_active;
+  bit stream_running;
+  int stream_commands;
+
+  // Class reads back to back until stream_active falls
+  task automatic read_stream();
+    stream_running   = 1;
+    apb_back_to_back = 1;
+    while (stream_active) begin
+      quiet_read(3);
+      stream_commands++;
+    end
+    apb_back_to_back = 0;
+    stream_running   = 0;
+  endtask
+
+  bit refresh_watch_active;
+  bit refresh_flags[MAX_AGGREGATES];
+  int refresh_last;
+
+  // Last aggregate that the refresh slot served. Only refreshes and sweeps
+  // rebuild aggregates 1 and up here, so a flag that clears outside a sweep
+  // interval marks the refresh.
+  task automatic refresh_watch();
+    int seen;
+    seen         = primary().interval;
+    refresh_last = -1;
+    foreach (refresh_flags[a]) begin
+      refresh_flags[a] = primary().summary[a].refresh;
+    end
+    while (refresh_watch_active) begin
+      @(negedge clk_core);
+      if (primary().interval != seen) begin
+        seen = primary().interval;
+        for (int a = 1; a < aggregates; a++) begin
+          if (refresh_flags[a] && !primary().summary[a].refresh && (seen - 1) % 4 != 0) begin
+            refresh_last = a;
+          end
+          refresh_flags[a] = primary().summary[a].refresh;
+        end
+      end
+    end
+  endtask
+
+  // Flagged aggregates that the rotating search serves before the last one
+  function automatic int flagged_ahead();
+    int count;
+    count = 0;
+    for (int a = refresh_last + 1; a < aggregates - 1; a++) begin
+      if (primary().summary[a].refresh) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Class read with no RESULT access, of a class whose state does not change
+  task automatic quiet_read(input int index);
+    command_t    command;
+    logic [31:0] unused;
+    bit          error;
+    command.kind  = COMMAND_LEAF_READ;
+    command.index = index;
+    command.value = '0;
+    for (int number = 0; number < 6; number++) begin
+      command.stage[number] = '0;
+    end
+    offered = command;
+    offer   = 1;
+    apb_transfer(1, ADDR_LEAF_CMD, 32'(index), unused, error);
+    if (error) begin
+      fail($sformatf("class %0d read ended with pslverr", index));
+    end
+    stage_known = 0;
+  endtask
+
+  function automatic int intervals_until(logic [31:0] moment);
+    logic [31:0] ahead;
+    ahead = moment - primary().now;
+    return ahead[31] ? 0 : int'((ahead + 32'd127) / 32'd128);
+  endfunction
+
+  // Aggregates 1 to N - 2 hold four real-time classes whose second packets
+  // become eligible in four waves, so that a refreshed summary is flagged
+  // again. The last aggregate is flagged in the first wave while its class
+  // W (4N - 3) is hidden with the earliest deadline of every backlogged
+  // class. Two sink classes at aggregate 0 take every decision meanwhile.
+  // The wait runs from the interval whose search could first give W its
+  // decision to the interval of that decision on dec_data.
+  //
+  // With burst set, the first wave flags aggregates 1 to N - 1 in one
+  // interval, with W already eligible, and class reads run back to back
+  // from that interval on in place of the aimed reads.
+  task automatic refresh_starvation(input int aim_ahead, input bit burst, output int wait_intervals);
+    logic [31:0] stage[6];
+    int          commands;
+    int          last;
+    int          waiting;
+    int          start;
+    int          decided;
+    int          taken_before;
+    int          first_wave;
+
+    last           = aggregates - 1;
+    waiting        = 4 * last + 1;
+    wait_intervals = -1;
+
+    // Core reset: every class idle and one reference world
+    stop_traffic();
+    drain();
+    pulse_resets(1, 0, 0, 40.0);
+    wait_core_running();
+
+    // The APB side sees the core leave reset two of its edges later, and an
+    // access in between ends with pslverr. The aimed phase keeps its timing.
+    if (burst) begin
+      repeat (4) begin
+        @(posedge clk_apb);
+      end
+    end
+
+    // Filler and sink at aggregate 0
+    configure_aggregate(0, 0);
+    configure_leaf(FILLER_CLASS, slope_of(1.0), slope_of(1.0), 0, 0, 0, 1, 0);
+    for (int c = SINK_CLASS; c < SINK_CLASS + SINK_CLASSES; c++) begin
+      configure_leaf(c, 4096, 4096, 0, 0, slope_of(1.0), 1, 1);
+    end
+    for (int a = 1; a < aggregates; a++) begin
+      configure_aggregate(a, slope_of(2.0));
+    end
+
+    // First packet 240 intervals of service at 4 units per byte, second
+    // packet at the slowest slope. W's first packet is 64 units longer, so
+    // that its eligible time falls midway between two interval starts, and
+    // its second packet takes 16 units. In the burst W's first packet is
+    // 4 units longer than the others, all of which end 64 units short of an
+    // interval start.
+    set_stage(stage, 4096, 16777215, 7680, 0, slope_of(1.0), 1, 1);
+    for (int c = 4; c < 4 * aggregates; c++) begin
+      if (c != waiting) begin
+        leaf_write(c, stage);
+      end
+    end
+    set_stage(stage, 4096, 1024, burst ? 7668 : 7696, 0, slope_of(1.0), 1, 1);
+    leaf_write(waiting, stage);
+
+    // W's interval comes about 253 intervals after the first enqueue and
+    // shortly after a sweep of the last aggregate, so that no sweep finds W
+    // within the wait. The burst comes 242 intervals after the first
+    // enqueue, one interval after the sweep of aggregate 0, so that every
+    // later sweep visits an aggregate already refreshed.
+    qm_min_length[FILLER_CLASS] = 96;
+    qm_max_length[FILLER_CLASS] = 96;
+    if (burst) begin
+      qm_target[FILLER_CLASS] = 0;
+      while ((core_cycle / 8 + 242) % (4 * aggregates) != 1) begin
+        core_cycles(8);
+      end
+    end else begin
+      qm_target[FILLER_CLASS] = 32;
+      ready_mode              = READY_LOW;
+      core_cycles(400);
+      ready_mode              = READY_HIGH;
+      qm_target[FILLER_CLASS] = 4;
+      while ((core_cycle / 8 + 253) % (4 * aggregates) != (4 * last + 20) % (4 * aggregates)) begin
+        core_cycles(8);
+      end
+    end
+
+    // Classes start in rounds over the aggregates, so each aggregate's four
+    // eligible times are spread over the rounds. Their queues never pass two
+    // packets, so they send no head events, which would split the pairs of
+    // enqueues that the event slots take together.
+    for (int c = 4; c < 4 * aggregates; c++) begin
+      qm_headless[c] = 1;
+    end
+
+    // Burst order: the last aggregate and W first, then the first wave. The
+    // event slots start two classes in every interval, from the interval
+    // after the first events, so each first packet of the wave is shortened
+    // by the service of its delay. The filler is idle until the events are
+    // in, because a head event of its own would split a pair.
+    if (burst) begin
+      while (qm_queue[FILLER_CLASS].size() != 0 || pending_words.size() != 0 || evt_valid ||
+             primary().fifo.size() != 0) begin
+        core_cycles(8);
+      end
+      while (core_cycle % 8 != 1) begin
+        @(posedge clk_core);
+      end
+      qm_enqueue(4 * last, 7664);
+      qm_enqueue(4 * last, 1000);
+      qm_enqueue(waiting, 7668);
+      qm_enqueue(waiting, 16);
+    end
+    for (int round = 0; round < 4; round++) begin
+      for (int a = 1; a < last; a++) begin
+        qm_enqueue(4 * a + round, (burst && round == 0) ? 7664 - 32 * ((a + 1) / 2) : 7680);
+        qm_enqueue(4 * a + round, 1000);
+        if (!burst && round == 0 && a == last / 4) begin
+          qm_enqueue(4 * last, 7680);
+          qm_enqueue(4 * last, 1000);
+          qm_enqueue(waiting, 7696);
+          qm_enqueue(waiting, 16);
+        end
+      end
+    end
+    if (burst) begin
+      while (pending_words.size() != 0 || evt_valid || primary().fifo.size() != 0) begin
+        @(posedge clk_core);
+      end
+      qm_target[FILLER_CLASS] = 4;
+    end
+
+    // Every first packet decided in real time
+    begin
+      bit settled;
+      settled = 0;
+      while (!settled) begin
+        core_cycles(8);
+        settled = 1;
+        for (int c = 4; c <= waiting; c++) begin
+          if ((c / 4 < last || c == 4 * last || c == waiting) && primary().leaf[c].backlog != 1) begin
+            settled = 0;
+          end
+        end
+      end
+    end
+
+    start      = primary().interval + intervals_until(primary().leaf[waiting].eligible);
+    first_wave = start;
+    for (int a = 1; a < last; a++) begin
+      if (primary().interval + intervals_until(primary().leaf[4 * a].eligible) < first_wave) begin
+        first_wave = primary().interval + intervals_until(primary().leaf[4 * a].eligible);
+      end
+    end
+
+    // Sink on before the first wave. Its two classes take 64-byte packets
+    // at 256 units each and are decided in turn, so the earliest deadline
+    // among them stays at the time base even when a head event comes late.
+    while (primary().interval < first_wave - 8) begin
+      @(posedge clk_core);
+    end
+    for (int c = SINK_CLASS; c < SINK_CLASS + SINK_CLASSES; c++) begin
+      qm_target[c]     = 3;
+      qm_min_length[c] = 64;
+      qm_max_length[c] = 64;
+    end
+    refresh_watch_active = 1;
+    fork
+      refresh_watch();
+    join_none
+
+    // Interval that first finds W eligible in a flagged summary, then W's
+    // decision. Class reads run through the wait, and one is sent when
+    // aim_ahead refreshes come before the last aggregate's turn, so that it
+    // lands in the slot of that turn. The burst's stream starts with the
+    // burst.
+    start           = -1;
+    decided         = -1;
+    taken_before    = taken_words.size();
+    turn_aggregate  = last;
+    turn_hits       = 0;
+    commands        = 0;
+    stream_commands = 0;
+    while (decided < 0 && primary().interval < first_wave + 4 * aggregates + 40) begin
+      if (burst) begin
+        if (!stream_active && primary().interval >= first_wave) begin
+          stream_active = 1;
+          fork
+            read_stream();
+          join_none
+        end
+        @(negedge clk_core);
+      end else if (start >= 0 && (flagged_ahead() == aim_ahead || flagged_ahead() > aim_ahead + 4)) begin
+        quiet_read(3);
+        commands++;
+      end else begin
+        @(negedge clk_core);
+      end
+      if (start < 0 && primary().summary[last].refresh && !earlier(primary().now, primary().leaf[waiting].eligible)) begin
+        start = primary().interval;
+        if (burst && flagged_ahead() != last - 1) begin
+          fail($sformatf("%0d of aggregates 1 to %0d flagged at the burst", flagged_ahead(), last - 1));
+        end
+        for (int c = 0; c < 4 * aggregates; c++) begin
+          if (c != waiting && primary().is_active(c) && primary().rt_enable_copy[c] &&
+              !earlier(primary().leaf[waiting].deadline, primary().leaf[c].deadline)) begin
+            fail($sformatf("class %0d has deadline 0x%08h, not later than 0x%08h of the waiting class %0d", c,
+                           primary().leaf[c].deadline, primary().leaf[waiting].deadline, waiting));
+          end
+        end
+      end
+      for (int n = taken_before; n < taken_words.size(); n++) begin
+        if (int'(taken_words[n][21:14]) == waiting && decided < 0) begin
+          decided = (taken_cycles[n] - 6) / 8;
+        end
+      end
+    end
+    stream_active = 0;
+    wait (!stream_running);
+    commands += stream_commands;
+    refresh_watch_active = 0;
+    turn_aggregate       = -1;
+    $display("bench: %0d class reads during the wait, %0d in the refresh slot of aggregate %0d", commands, turn_hits, last);
+    if (turn_hits == 0) begin
+      fail($sformatf("no class read took the refresh slot of aggregate %0d", last));
+    end
+    if (start < 0 || decided < 0) begin
+      fail($sformatf("waiting class %0d flagged in interval %0d, decided in %0d", waiting, start, decided));
+    end else begin
+      wait_intervals = decided - start;
+    end
+    $display("bench: class %0d eligible and flagged in interval %0d, decided in %0d", waiting, start, decided);
+
+    stop_traffic();
+    drain();
+    foreach (qm_headless[c]) begin
+      qm_headless[c] = 0;
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Copies that differ in the refresh pointer alone
+  // --------------------------------------------------------------------------
+
+  // Interval k = POINTER_INTERVAL (mod 4N) is the first that a class read
+  // set up 2 to 10 cycles before D1 of k - 1 can execute in. With the
+  // pointer at 3, aggregates 5 and 10 are flagged for k and 4 for k + 1.
+  // The copy whose read executes in k refreshes 4, 5, 10 and ends at 10.
+  // Every other copy refreshes 5, 10, 4 and ends at 4, which no port shows.
+  // Aggregates 7 and 12 are then flagged together with a hidden class of
+  // the earliest deadline each, so the next decisions tell the pointers
+  // apart: 12 comes first from 10, and 7 from 4 or in release 1.0.
+  localparam int POINTER_INTERVAL = 114;
+
+  task automatic pointer_copies();
+    int          order[12];
+    int          flag_at[12];
+    int          length[12];
+    int          target;
+    int          first;
+    int          expected;
+    int          copies;
+    int          taken_before;
+    logic [31:0] stage[6];
+
+    // Classes in start order, with the interval of their aggregate's flag
+    // counted from f + 1 (below). The second classes of 3, 4, 5 and 10 stay
+    // pending through the case. The hidden classes 29 and 49 become eligible
+    // 16 units after 28 and 48 and serve 16 bytes in 16 units.
+    order   = '{28, 29, 48, 49, 12, 13, 20, 21, 40, 41, 16, 17};
+    flag_at = '{236, 236, 236, 236, 224, 0, 227, 0, 227, 0, 228, 0};
+    foreach (order[i]) begin
+      length[i] = (flag_at[i] == 0) ? 7680 : 32 * (flag_at[i] - i / 2) - 16;
+      if (order[i] == 29 || order[i] == 49) begin
+        length[i] += 4;
+        set_stage(stage, 4096, 1024, length[i], 0, slope_of(1.0), 1, 1);
+        leaf_write(order[i], stage);
+      end
+    end
+
+    stop_traffic();
+    drain();
+    pulse_resets(1, 0, 0, 40.0);
+    wait_core_running();
+    repeat (4) begin
+      @(posedge clk_apb);
+    end
+
+    // Events in from D1 of interval f. The event slots start two classes in
+    // every interval from f + 1, and a first packet of 32 * n - 16 bytes
+    // flags its aggregate n intervals after its class starts.
+    while (core_cycle % 8 != 1) begin
+      @(posedge clk_core);
+    end
+    while ((core_cycle / 8 + 228) % (4 * aggregates) != POINTER_INTERVAL) begin
+      core_cycles(8);
+    end
+    target = core_cycle / 8 + 228;
+    for (int c = 4; c < 4 * aggregates; c++) begin
+      qm_headless[c] = 1;
+    end
+    foreach (order[i]) begin
+      qm_enqueue(order[i], length[i]);
+      qm_enqueue(order[i], (order[i] == 29 || order[i] == 49) ? 16 : 1000);
+    end
+    while (pending_words.size() != 0 || evt_valid || primary().fifo.size() != 0) begin
+      @(posedge clk_core);
+    end
+    qm_target[FILLER_CLASS] = 4;
+    core_cycles(8 * 40);
+    foreach (order[i]) begin
+      if (primary().leaf[order[i]].backlog != 1) begin
+        fail($sformatf("class %0d first packet not decided", order[i]));
+      end
+    end
+    while (primary().interval < target - 12) begin
+      @(posedge clk_core);
+    end
+    for (int c = SINK_CLASS; c < SINK_CLASS + SINK_CLASSES; c++) begin
+      qm_target[c]     = 3;
+      qm_min_length[c] = 64;
+      qm_max_length[c] = 64;
+    end
+
+    // Read set up on the APB edge after this one, 2 to 10 cycles before D1
+    // of target - 1
+    while (!(core_cycle + 9 >= 8 * target - 17 && core_cycle + 9 < 8 * target - 9)) begin
+      @(posedge clk_apb);
+      if (core_cycle > 8 * target) begin
+        fail("no APB edge in the setup window of the class read");
+        break;
+      end
+    end
+    for (int a = 3; a <= 12; a++) begin
+      if (primary().summary[a].refresh) begin
+        fail($sformatf("aggregate %0d flagged at the class read", a));
+      end
+    end
+    taken_before = taken_words.size();
+    quiet_read(3);
+    while (primary().interval < target + 9) begin
+      @(posedge clk_core);
+    end
+    copies = worlds.size();
+    first  = -1;
+    while (first < 0 && primary().interval < target + 20) begin
+      @(posedge clk_core);
+      for (int n = taken_before; n < taken_words.size(); n++) begin
+        if (first < 0 && (taken_words[n][21:14] == 8'd29 || taken_words[n][21:14] == 8'd49)) begin
+          first = int'(taken_words[n][21:14]);
+        end
+      end
+    end
+    // In 1.1 the read took interval target, and only its copy is left
+    expected = (SLICE_ID == 32'h5343_4802) ? 49 : 29;
+    $display("bench: %0d copies before the hidden classes, class %0d decided first", copies, first);
+    if (first != expected) begin
+      fail($sformatf("class %0d decided first of 29 and 49, expected %0d", first, expected));
+    end
+    if (SLICE_ID == 32'h5343_4802 && (copies != 2 || primary().command_interval != target)) begin
+      fail($sformatf("%0d copies, read left in interval %0d, expected 2 and %0d", copies, primary().command_interval,
+                     target));
+    end
+    stop_traffic();
+    drain();
+    foreach (qm_headless[c]) begin
+      qm_headless[c] = 0;
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // workload: many classes, both criteria, APB commands under load
   // --------------------------------------------------------------------------
 
@@ -385,7 +846,7 @@
   task automatic test_apb();
     logic [31:0] value;
     logic [31:0] stage[6];
-    watchdog_ns = 100000.0;
+    watchdog_ns = 160000.0;
     bring_up();
 
     // Constant and status registers
@@ -533,6 +994,16 @@
     audit_range(16, 23);
     apb_expect(ADDR_STATUS, 32'd0);
 
+    // Class reads of uncertain interval while refreshes are pending, where
+    // reference worlds can differ in the refresh order alone
+    begin
+      int wait_intervals;
+      refresh_starvation(2, 0, wait_intervals);
+      $display("bench: refresh wait of %0d intervals under class reads", wait_intervals);
+    end
+    pointer_copies();
+    $display("bench: reference worlds at most %0d of 48", worlds_peak);
+
     // Core reset after a class read clears STAGE and RESULT
     audit(0, 17);
     if (primary().result[7] == '0) begin
@@ -1211,7 +1682,7 @@
     int first;
     int order_a;
     int order_b;
-    watchdog_ns = 80000.0;
+    watchdog_ns = 130000.0;
     bring_up();
 
     // Filler holds the link-sharing criterion at aggregate 0
@@ -1311,6 +1782,27 @@
       fail($sformatf("only %0d summaries waited for a refresh together", primary().refresh_peak));
     end
     audit_range(0, 7);
+
+    // Summaries flagged again and again ahead of the last aggregate
+    begin
+      int wait_intervals;
+      refresh_starvation(2, 0, wait_intervals);
+      $display("bench: refresh wait of %0d intervals with a class read on the last turn", wait_intervals);
+      if (wait_intervals > REFRESH_WAIT_BOUND) begin
+        fail($sformatf("refresh wait of %0d intervals, bound %0d", wait_intervals, REFRESH_WAIT_BOUND));
+      end
+    end
+
+    // Every other aggregate flagged at once, class reads back to back
+    begin
+      int wait_intervals;
+      refresh_starvation(0, 1, wait_intervals);
+      $display("FIGURE refresh_wait_intervals %0d", wait_intervals);
+      if (wait_intervals > REFRESH_WAIT_BOUND) begin
+        fail($sformatf("refresh wait of %0d intervals under back-to-back reads, bound %0d", wait_intervals,
+                       REFRESH_WAIT_BOUND));
+      end
+    end
   endtask
 
   // --------------------------------------------------------------------------
