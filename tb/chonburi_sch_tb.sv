// ============================================================================
// chonburi_sch_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module chonburi_sch_tb;

  import sch_model::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_TIME        = 16'h0010;
  localparam logic [15:0] ADDR_PARAMS      = 16'h0014;
  localparam logic [15:0] ADDR_EVT_COUNT   = 16'h0018;
  localparam logic [15:0] ADDR_EVT_DROPPED = 16'h001C;
  localparam logic [15:0] ADDR_DEC_COUNT   = 16'h0020;
  localparam logic [15:0] ADDR_STAGE0      = 16'h0030;
  localparam logic [15:0] ADDR_LEAF_CMD    = 16'h0048;
  localparam logic [15:0] ADDR_AGG_CMD     = 16'h004C;
  localparam logic [15:0] ADDR_RESULT0     = 16'h0050;

  localparam logic [31:0] SLICE_ID = 32'h5343_4801;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LINK   = 3;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk_core;
  logic          clk_fabric;
  logic          clk_apb;
  logic          rst_core_n;
  logic          rst_fabric_n;
  logic          rst_apb_n;
  logic          evt_valid;
  logic          evt_ready;
  logic [31:0]   evt_data;
  logic          dec_valid;
  logic          dec_ready;
  logic [31:0]   dec_data;
  logic [575:0]  fab_in_data;
  logic [575:0]  fab_out_data;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [15:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  chonburi_sch dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_apb_n    (rst_apb_n),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .fab_in_data  (fab_in_data),
    .fab_out_data (fab_out_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options and clocks
  // --------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   core_period;
  int    errors;
  int    aggregates;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    errors     = 0;
    aggregates = MAX_AGGREGATES;
  end

  initial begin
    clk_core = 1'b0;
    #0.37;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.13;
    forever begin
      #0.5;
      clk_fabric = ~clk_fabric;
    end
  end

  initial begin
    clk_apb = 1'b0;
    #2.71;
    forever begin
      #5.0;
      clk_apb = ~clk_apb;
    end
  end

  // --------------------------------------------------------------------------
  // Failure reporting and watchdog
  // --------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL [%s] t=%0t core_cycle=%0d: %s", test_name, $realtime, core_cycle, message);
    errors++;
    if (errors >= 5 && !$test$plusargs("keep_going")) begin
      $finish;
    end
  endfunction

  real watchdog_ns;

  initial begin
    watchdog_ns = 4.0e6;
    forever begin
      #1000.0;
      if ($test$plusargs("progress")) begin
        $display("bench: %0t ns, core cycle %0d, %0d worlds, %0d decisions", $realtime, core_cycle, worlds.size(), taken_words.size());
        $fflush();
      end
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference worlds
  // --------------------------------------------------------------------------

  // One world per possible execution interval of the APB command in flight
  slice_model worlds[$];

  function automatic void worlds_merge();
    slice_model kept[$];
    foreach (worlds[i]) begin
      bit duplicate;
      duplicate = 0;
      foreach (kept[j]) begin
        if (!duplicate && kept[j].same_as(worlds[i])) begin
          duplicate = 1;
        end
      end
      if (!duplicate) begin
        kept.push_back(worlds[i]);
      end
    end
    worlds = kept;
    if (worlds.size() > 48) begin
      fail($sformatf("%0d reference worlds left open", worlds.size()));
    end
  endfunction

  function automatic void dump_aggregate(slice_model world, int aggregate);
    $display("  aggregate %0d: valid %b vt 0x%08h slope %0d, now 0x%08h", aggregate, world.agg_valid[aggregate],
             world.agg_vt[aggregate], world.agg_slope[aggregate], world.now);
    $display("  summary best %b d 0x%08h leaf %0d, next %b e 0x%08h d 0x%08h leaf %0d, pending %0d refresh %b, ls %b vt 0x%08h leaf %0d",
             world.summary[aggregate].best_valid, world.summary[aggregate].best_deadline, world.summary[aggregate].best_leaf,
             world.summary[aggregate].next_valid, world.summary[aggregate].next_eligible, world.summary[aggregate].next_deadline,
             world.summary[aggregate].next_leaf, world.summary[aggregate].pending, world.summary[aggregate].refresh,
             world.summary[aggregate].ls_valid, world.summary[aggregate].ls_vt, world.summary[aggregate].ls_leaf);
    for (int i = 0; i < 4; i++) begin
      int c;
      c = 4 * aggregate + i;
      $display("  class %0d: valid %b q %0d u %0d head %0d next %0d gen %b e 0x%08h d 0x%08h b %0d vt 0x%08h rt %b/%b is %0d/%0d",
               c, world.leaf[c].valid, world.leaf[c].occupancy, world.leaf[c].backlog, world.leaf[c].head_length,
               world.leaf[c].next_length, world.leaf[c].generation, world.leaf[c].eligible, world.leaf[c].deadline,
               world.leaf[c].bytes_left, world.leaf[c].vt, world.rt_enable[c], world.rt_enable_copy[c],
               world.ls_slope[c], world.ls_slope_copy[c]);
    end
  endfunction

  function automatic slice_model primary();
    return worlds[0];
  endfunction

  // --------------------------------------------------------------------------
  // Core edge bookkeeping
  // --------------------------------------------------------------------------

  int          core_edges;
  int          core_cycle;
  bit          core_running;
  bit          core_started;
  bit          sync_first;
  bit          sync_second;
  int          reset_edge;
  int          release_edge;
  logic [31:0] taken_words[$];
  int          taken_cycles[$];
  logic [31:0] accepted_words[$];
  int          accepted_cycles[$];
  int          discarded;

  // Decision gap while classes are backlogged and dec_ready stays high
  bit          gap_measure;
  int          gap_max;
  int          gap_last;
  bit          gap_ready_low;

  // Queue manager
  int          qm_queue[MAX_CLASSES][$];
  bit          qm_generation[MAX_CLASSES];
  int          qm_target[MAX_CLASSES];
  int          qm_min_length[MAX_CLASSES];
  int          qm_max_length[MAX_CLASSES];
  int          qm_next_class;
  bit          qm_heads;
  bit          qm_hold_enqueues;
  logic [31:0] pending_words[$];
  int          pending_not_before[$];
  int          ready_mode;
  int          ready_percent;
  int          link_free_cycle;

  int trace_class;

  initial begin
    if (!$value$plusargs("trace_class=%d", trace_class)) begin
      trace_class = -1;
    end
    core_edges       = 0;
    core_cycle       = 0;
    core_running     = 0;
    core_started     = 0;
    sync_first       = 0;
    sync_second      = 0;
    reset_edge       = -10;
    release_edge     = -10;
    discarded        = 0;
    gap_measure      = 0;
    gap_max          = 0;
    gap_last         = -1;
    gap_ready_low    = 0;
    qm_next_class    = 0;
    qm_heads         = 1;
    qm_hold_enqueues = 0;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    link_free_cycle  = 0;
    evt_valid        = 1'b0;
    evt_data         = '0;
    dec_ready        = 1'b0;
    foreach (qm_generation[c]) begin
      qm_generation[c] = 0;
      qm_target[c]     = 0;
      qm_min_length[c] = 96;
      qm_max_length[c] = 96;
    end
  end

  function automatic void qm_clear();
    foreach (qm_generation[c]) begin
      qm_queue[c].delete();
      qm_generation[c] = 0;
    end
    pending_words.delete();
    pending_not_before.delete();
  endfunction

  // Head events keep their order and pass queued enqueues
  function automatic void push_ordered(logic [31:0] word);
    int position;
    position = 0;
    foreach (pending_words[j]) begin
      if (pending_words[j][23:22] != KIND_ENQUEUE) begin
        position = j + 1;
      end
    end
    pending_words.insert(position, word);
    pending_not_before.insert(position, 0);
  endfunction

  function automatic logic [31:0] word_of(logic [1:0] kind, int index, int length);
    return {8'd0, kind, 8'(index), 14'(length)};
  endfunction

  function automatic void send_raw(logic [31:0] word, int not_before = 0);
    pending_words.push_back(word);
    pending_not_before.push_back(not_before);
  endfunction

  function automatic void qm_enqueue(int index, int length, int not_before = 0);
    qm_queue[index].push_back(length);
    send_raw(word_of(KIND_ENQUEUE, index, length), not_before);
  endfunction

  function automatic void qm_flush(int index);
    qm_queue[index].delete();
    qm_generation[index] = !qm_generation[index];
    send_raw(word_of(KIND_FLUSH, index, 0));
  endfunction

  function automatic void qm_take(logic [31:0] word);
    int index;
    int expected;
    index = word[21:14];
    if (word[23] != qm_generation[index]) begin
      discarded++;
      return;
    end
    if (qm_queue[index].size() == 0) begin
      fail($sformatf("decision 0x%08h for class %0d with an empty queue", word, index));
      return;
    end
    expected = qm_queue[index].pop_front();
    if (expected != int'(word[13:0])) begin
      fail($sformatf("decision for class %0d has length %0d, queue head is %0d", index, word[13:0], expected));
    end
    if (qm_heads) begin
      push_ordered(word_of(KIND_HEAD, index, (qm_queue[index].size() >= 2) ? qm_queue[index][1] : 0));
    end
  endfunction

  function automatic void qm_refill();
    if (qm_hold_enqueues || pending_words.size() >= 2) begin
      return;
    end
    for (int step = 0; step < MAX_CLASSES; step++) begin
      int index;
      index = (qm_next_class + step) % MAX_CLASSES;
      if (qm_target[index] > 0 && qm_queue[index].size() < qm_target[index]) begin
        qm_enqueue(index, random_range(qm_min_length[index], qm_max_length[index]));
        qm_next_class = (index + 1) % MAX_CLASSES;
        return;
      end
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return random_range(0, 99) < ready_percent;
      default:      return core_cycle + 1 >= link_free_cycle;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Core clock: compare, step the model, drive the next cycle
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit          seen_ready;
    bit          seen_valid;
    logic [31:0] seen_data;
    bit          accepted;
    bit          taken;
    bit          old_second;

    seen_ready = evt_ready;
    seen_valid = dec_valid;
    seen_data  = dec_data;
    accepted   = evt_valid && seen_ready;
    taken      = seen_valid && dec_ready;

    core_edges++;
    old_second  = sync_second;
    sync_second = sync_first;
    sync_first  = rst_core_n;
    if (old_second && !sync_second) begin
      reset_edge = core_edges;
    end

    if (core_running) begin
      automatic slice_model grown[$];
      automatic slice_model kept[$];

      // Outputs of the cycle that ends here
      foreach (worlds[i]) begin
        if (worlds[i].evt_ready() === seen_ready && worlds[i].dec_valid() === seen_valid &&
            (!seen_valid || worlds[i].dec_data() === seen_data)) begin
          kept.push_back(worlds[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("ports differ from the model: evt_ready %b (model %b), dec_valid %b (model %b), dec_data 0x%08h (model 0x%08h), interval %0d phase %0d",
                       seen_ready, worlds[0].evt_ready(), seen_valid, worlds[0].dec_valid(), seen_data,
                       worlds[0].dec_data(), core_cycle / 8, core_cycle % 8));
        foreach (worlds[i]) begin
          $display("world %0d of %0d, command waiting %b done %b at interval %0d", i, worlds.size(),
                   worlds[i].command_waiting, worlds[i].command_done, worlds[i].command_interval);
          dump_aggregate(worlds[i], int'(seen_data[21:14]) / 4);
          if (worlds[i].dec_data()[21:14] / 4 != seen_data[21:14] / 4) begin
            dump_aggregate(worlds[i], int'(worlds[i].dec_data()[21:14]) / 4);
          end
        end
        $finish;
      end
      worlds = kept;

      if (taken) begin
        taken_words.push_back(seen_data);
        taken_cycles.push_back(core_cycle + 1);
        qm_take(seen_data);
        if (ready_mode == READY_LINK) begin
          link_free_cycle = core_cycle + 1 + int'($ceil(real'(seen_data[13:0] + 20) * 0.072));
        end
        if (gap_measure && gap_last >= 0 && !gap_ready_low) begin
          if (core_cycle + 1 - gap_last > gap_max) begin
            gap_max = core_cycle + 1 - gap_last;
          end
        end
        gap_last      = core_cycle + 1;
        gap_ready_low = 0;
      end
      if (!dec_ready) begin
        gap_ready_low = 1;
      end
      if (trace_class >= 0 && accepted && int'(evt_data[21:14]) == trace_class) begin
        $display("trace %0d: event kind %0d length %0d accepted on edge %0d", trace_class, evt_data[23:22], evt_data[13:0], core_cycle + 1);
      end
      if (trace_class >= 0 && taken && int'(seen_data[21:14]) == trace_class) begin
        $display("trace %0d: decision 0x%08h taken on edge %0d", trace_class, seen_data, core_cycle + 1);
      end
      if (accepted) begin
        accepted_words.push_back(evt_data);
        accepted_cycles.push_back(core_cycle + 1);
      end

      foreach (worlds[i]) begin
        worlds[i].clock_edge(taken, accepted, evt_data);
        grown.push_back(worlds[i]);
        if (worlds[i].forked != null) begin
          grown.push_back(worlds[i].forked);
          worlds[i].forked = null;
        end
      end
      worlds = grown;
      if (worlds.size() > 1 && worlds[0].cycle % 8 == 1) begin
        worlds_merge();
      end
      core_cycle++;

      // Synchronous clear on the edge after the core enters reset
      if (reset_edge == core_edges) begin
        core_running = 0;
      end
    end else if (core_started && core_edges == reset_edge + 1) begin
      // Cycle between entering reset and the clearing edge
      if (taken) begin
        if (worlds[0].dec_valid() && seen_data !== worlds[0].dec_data()) begin
          fail($sformatf("decision 0x%08h taken on the clearing edge, model 0x%08h", seen_data, worlds[0].dec_data()));
        end
      end
    end else if (core_started && core_edges > reset_edge + 1) begin
      if (seen_ready !== 1'b0 || seen_valid !== 1'b0) begin
        fail($sformatf("evt_ready %b or dec_valid %b high while the core is in reset", seen_ready, seen_valid));
      end
    end else if (!core_started && core_edges > 5) begin
      if (seen_ready !== 1'b0 || seen_valid !== 1'b0) begin
        fail($sformatf("evt_ready %b or dec_valid %b high in the power-up reset", seen_ready, seen_valid));
      end
    end

    if (core_edges == reset_edge + 1) begin
      foreach (worlds[i]) begin
        worlds[i].reset_core();
        worlds[i].command_waiting = 0;
      end
      worlds_merge();
      qm_clear();
      core_running = 0;
    end

    // The release edge starts interval 0
    if (!old_second && sync_second) begin
      release_edge = core_edges;
      core_running = 1;
      core_started = 1;
      core_cycle   = 0;
      foreach (worlds[i]) begin
        worlds[i].start();
      end
    end

    // Next cycle's inputs: a presented event stays until it is accepted
    if (core_running) begin
      if (!(evt_valid && !accepted)) begin
        if (pending_words.size() == 0) begin
          qm_refill();
        end
        if (pending_words.size() > 0 && pending_not_before[0] <= core_cycle + 1) begin
          evt_valid <= 1'b1;
          evt_data  <= pending_words.pop_front();
          void'(pending_not_before.pop_front());
        end else begin
          evt_valid <= 1'b0;
        end
      end else begin
        qm_refill();
      end
      dec_ready <= next_ready();
    end else begin
      evt_valid <= 1'b0;
      dec_ready <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through bus: fixed latency of two fabric cycles
  // --------------------------------------------------------------------------

  logic [575:0] fabric_history[$];
  int           fabric_edges;
  int           fabric_sync;
  int           fabric_clear;
  int           fabric_checked;

  initial begin
    fab_in_data    = '0;
    fabric_edges   = 0;
    fabric_sync    = 0;
    fabric_clear   = 0;
    fabric_checked = 0;
  end

  always @(posedge clk_fabric) begin
    logic [575:0] next_data;
    logic [575:0] sample;
    sample = fab_out_data;
    fabric_edges++;
    fabric_history.push_back(fab_in_data);
    if (fabric_history.size() > 3) begin
      void'(fabric_history.pop_front());
    end

    // Synchronizer of rst_fabric_n as seen by the pipeline
    fabric_sync = (fabric_sync << 1 | int'(rst_fabric_n)) & 3;
    if ((fabric_sync & 2) == 0) begin
      fabric_clear = fabric_edges;
    end

    if (fabric_edges > fabric_clear + 3 && fabric_history.size() == 3) begin
      if (sample !== fabric_history[0]) begin
        fail($sformatf("fab_out_data differs from fab_in_data two fabric cycles earlier (word 0: 0x%08h, expected 0x%08h)",
                       sample[31:0], fabric_history[0][31:0]));
      end
      fabric_checked++;
    end else if (fabric_edges > fabric_clear + 1 && fabric_edges <= fabric_clear + 3 && fabric_clear > 2) begin
      if (sample !== '0 && sample !== fabric_history[0]) begin
        fail("fab_out_data neither 0 nor the delayed input after a fabric reset");
      end
    end

    for (int w = 0; w < 18; w++) begin
      next_data[32*w +: 32] = random_word();
    end
    fab_in_data <= next_data;
  end

  // --------------------------------------------------------------------------
  // APB3 driver and monitor
  // --------------------------------------------------------------------------

  logic [31:0] stage_shadow[6];
  bit          stage_known;
  int          apb_longest;
  int          apb_edges;

  initial begin
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    stage_known    = 0;
    apb_longest    = 0;
    apb_edges      = 0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
  end

  int apb_reset_fall;

  initial begin
    apb_reset_fall = 0;
  end

  always @(negedge rst_apb_n) begin
    apb_reset_fall = apb_edges;
  end

  always @(posedge clk_apb) begin
    apb_edges++;
  end

  // Outputs are judged mid-cycle, clear of the edge that launches them
  always @(negedge clk_apb) begin
    if (!rst_apb_n) begin
      if (apb_edges > apb_reset_fall + 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
        fail("APB outputs not 0 while rst_apb_n is low");
      end
    end else if (apb_edges > 6) begin
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== '0) begin
        fail($sformatf("apb_prdata 0x%08h outside the cycle that completes a read", apb_prdata));
      end
    end
  end


  // Counter snapshots of every world, for reads whose execution time is free
  function automatic logic [31:0] world_status(slice_model world, logic [15:0] address);
    case (address)
      ADDR_TIME:        return world.now;
      ADDR_EVT_COUNT:   return world.evt_count;
      ADDR_EVT_DROPPED: return world.evt_dropped;
      default:          return world.dec_count;
    endcase
  endfunction

  function automatic bit is_status(logic [15:0] address);
    return address == ADDR_TIME || address == ADDR_EVT_COUNT || address == ADDR_EVT_DROPPED || address == ADDR_DEC_COUNT;
  endfunction

  command_t offered;
  bit       offer;
  bit       apb_aborted;
  bit       apb_error_allowed;
  int       command_longest;
  int       apb_last_wait;

  // One server process drives every transfer, so the transfer body is
  // elaborated once however many tasks ask for one.
  int          request_count;
  int          served_count;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit          request_command;
  logic [31:0] response_data;
  bit          response_error;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_command = offer;
    offer           = 0;
    request_count++;
    wait (served_count == request_count);
    read_data = response_data;
    error     = response_error;
  endtask

  initial begin
    request_count     = 0;
    served_count      = 0;
    offer             = 0;
    apb_aborted       = 0;
    apb_error_allowed = 0;
    command_longest   = 0;
    apb_last_wait     = 0;
    forever begin
      int waited;
      wait (request_count != served_count);
      @(posedge clk_apb);
      apb_aborted = 0;
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= request_write;
      apb_paddr   <= request_address;
      apb_pwdata  <= request_data;
      if (request_command) begin
        foreach (worlds[i]) begin
          worlds[i].command         = offered;
          worlds[i].command_waiting = 1;
          worlds[i].command_done    = 0;
        end
      end
      if (is_status(request_address)) begin
        foreach (worlds[i]) begin
          worlds[i].status_mark = world_status(worlds[i], request_address);
        end
      end
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_apb);
        waited++;
        if (!rst_apb_n) begin
          apb_aborted = 1;
        end else if (waited > 400) begin
          fail($sformatf("APB access to 0x%04h not completed after 400 cycles", request_address));
          $finish;
        end
      end while (apb_pready !== 1'b1 && !apb_aborted);
      response_data  = apb_prdata;
      response_error = apb_pslverr || apb_aborted;
      apb_last_wait  = waited;
      if (waited > apb_longest) begin
        apb_longest = waited;
      end
      if (request_command && waited > command_longest) begin
        command_longest = waited;
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      if (request_command) begin
        command_complete(response_error);
      end
      served_count++;
    end
  end

  function automatic void command_complete(bit error);
    slice_model kept[$];
    foreach (worlds[i]) begin
      if (error || worlds[i].command_done) begin
        kept.push_back(worlds[i]);
      end
      worlds[i].command_waiting = 0;
    end
    if (kept.size() == 0) begin
      fail("a completed command did not execute in any interval of its transfer");
      $finish;
    end
    worlds = kept;
    worlds_merge();
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1, address, data, unused, error);
    if (error !== expect_error && !apb_error_allowed) begin
      fail($sformatf("write of 0x%08h to 0x%04h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_transfer(0, address, 0, data, error);
    if (error !== expect_error && !apb_error_allowed) begin
      fail($sformatf("read of 0x%04h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Status read checked against the model between setup and completion
  task automatic status_check_body(input logic [15:0] address, input int slack);
    logic [31:0] data;
    slice_model  kept[$];
    apb_read(address, data);
    foreach (worlds[i]) begin
      logic [31:0] high;
      logic [31:0] low;
      high = world_status(worlds[i], address);
      low  = worlds[i].status_mark - 32'(slack);
      if ((data - low) <= (high - low) && (address != ADDR_TIME || (data - low) % 128 == 0)) begin
        kept.push_back(worlds[i]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("register 0x%04h reads 0x%08h, model gives 0x%08h to 0x%08h", address, data,
                     worlds[0].status_mark - 32'(slack), world_status(worlds[0], address)));
    end else begin
      worlds = kept;
    end
  endtask

  // --------------------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------------------

  function automatic logic [31:0] stage_mask(int number);
    return (number == 5) ? 32'h3 : 32'h00FF_FFFF;
  endfunction

  task automatic leaf_write_body(input int index, input logic [31:0] stage[6], input bit expect_error);
    command_t    command;
    logic [31:0] unused;
    bit          error;
    for (int number = 0; number < 6; number++) begin
      if (!stage_known || stage_shadow[number] !== (stage[number] & stage_mask(number))) begin
        apb_write(ADDR_STAGE0 + 16'(4 * number), stage[number]);
        stage_shadow[number] = stage[number] & stage_mask(number);
      end
    end
    stage_known   = 1;
    command.kind  = expect_error ? COMMAND_VOID : COMMAND_LEAF_WRITE;
    command.index = index;
    command.value = '0;
    for (int number = 0; number < 6; number++) begin
      command.stage[number] = stage_shadow[number];
    end
    offered = command;
    offer   = 1;
    apb_transfer(1, ADDR_LEAF_CMD, 32'h100 | 32'(index & 255), unused, error);
    if (error !== expect_error && !apb_error_allowed) begin
      fail($sformatf("class %0d write: pslverr %b, expected %b", index, error, expect_error));
    end

    // A read of the class settles when the new curve took effect
    if (worlds.size() > 1 && !error) begin
      audit_body(0, index, 0, 0);
    end
  endtask

  function automatic void set_stage(ref logic [31:0] stage[6], input int slope1, input int slope2,
                                    input int first_length, input int factor, input int ls_slope,
                                    input bit enable, input bit rt_enable);
    stage[0] = slope1;
    stage[1] = slope2;
    stage[2] = first_length;
    stage[3] = factor;
    stage[4] = ls_slope;
    stage[5] = {30'd0, rt_enable, enable};
  endfunction

  task automatic configure_leaf(input int index, input int slope1, input int slope2, input int first_length,
                                input int factor, input int ls_slope, input bit enable = 1, input bit rt_enable = 1);
    logic [31:0] stage[6];
    set_stage(stage, slope1, slope2, first_length, factor, ls_slope, enable, rt_enable);
    leaf_write(index, stage);
  endtask

  task automatic aggregate_write_body(input int index, input int slope, input bit expect_error);
    command_t    command;
    logic [31:0] unused;
    bit          error;
    if (!stage_known || stage_shadow[4] !== (32'(slope) & 32'h00FF_FFFF)) begin
      apb_write(ADDR_STAGE0 + 16'd16, slope);
      stage_shadow[4] = 32'(slope) & 32'h00FF_FFFF;
    end
    command.kind  = expect_error ? COMMAND_VOID : COMMAND_AGG_WRITE;
    command.index = index;
    command.value = '0;
    for (int number = 0; number < 6; number++) begin
      command.stage[number] = stage_shadow[number];
    end
    offered = command;
    offer   = 1;
    apb_transfer(1, ADDR_AGG_CMD, 32'h100 | 32'(index & 63), unused, error);
    if (error !== expect_error && !apb_error_allowed) begin
      fail($sformatf("aggregate %0d write: pslverr %b, expected %b", index, error, expect_error));
    end
    if (worlds.size() > 1 && !error) begin
      audit_body(1, index, 0, 0);
    end
  endtask

  // Read command, then the STAGE and RESULT registers against each world
  task automatic audit_body(input bit aggregate_read, input int index, input bit expect_error, input bit with_stage);
    command_t    command;
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] stage_seen[6];
    logic [31:0] result_seen[10];
    bit          error;
    slice_model  kept[$];

    command.kind  = expect_error ? COMMAND_VOID : (aggregate_read ? COMMAND_AGG_READ : COMMAND_LEAF_READ);
    command.index = index;
    command.value = '0;
    for (int number = 0; number < 6; number++) begin
      command.stage[number] = '0;
    end
    offered = command;
    offer   = 1;
    apb_transfer(1, aggregate_read ? ADDR_AGG_CMD : ADDR_LEAF_CMD, 32'(index), unused, error);
    if (error !== expect_error && !apb_error_allowed) begin
      fail($sformatf("%s %0d read: pslverr %b, expected %b", aggregate_read ? "aggregate" : "class", index, error, expect_error));
    end
    if (error) begin
      return;
    end
    for (int number = 0; number < 6; number++) begin
      if ((with_stage && (!aggregate_read || number == 4))) begin
        apb_read(ADDR_STAGE0 + 16'(4 * number), stage_seen[number]);
      end else begin
        stage_seen[number] = worlds[0].stage_result[number];
      end
    end
    stage_known = 0;
    for (int number = 0; number < 10; number++) begin
      if (!aggregate_read || number < 2) begin
        apb_read(ADDR_RESULT0 + 16'(4 * number), result_seen[number]);
      end else begin
        result_seen[number] = '0;
      end
    end
    foreach (worlds[i]) begin
      bit match;
      match = 1;
      for (int number = 0; number < 10; number++) begin
        if (result_seen[number] !== worlds[i].result[number]) begin
          match = 0;
        end
      end
      if (with_stage) begin
        for (int number = 0; number < 6; number++) begin
          if ((!aggregate_read || number == 4) && stage_seen[number] !== worlds[i].stage_result[number]) begin
            match = 0;
          end
        end
      end
      if (match) begin
        kept.push_back(worlds[i]);
      end
    end
    if (kept.size() == 0) begin
      for (int number = 0; number < 10; number++) begin
        if (result_seen[number] !== worlds[0].result[number]) begin
          fail($sformatf("%s %0d RESULT%0d reads 0x%08h, model 0x%08h", aggregate_read ? "aggregate" : "class",
                         index, number, result_seen[number], worlds[0].result[number]));
        end
      end
      for (int number = 0; number < 6; number++) begin
        if (with_stage && (!aggregate_read || number == 4) && stage_seen[number] !== worlds[0].stage_result[number]) begin
          fail($sformatf("%s %0d STAGE%0d reads 0x%08h, model 0x%08h", aggregate_read ? "aggregate" : "class",
                         index, number, stage_seen[number], worlds[0].stage_result[number]));
        end
      end
    end else begin
      worlds = kept;
    end
  endtask

  task automatic time_write_body(input logic [31:0] value);
    command_t    command;
    logic [31:0] unused;
    bit          error;
    command.kind  = COMMAND_TIME_WRITE;
    command.index = 0;
    command.value = value;
    for (int number = 0; number < 6; number++) begin
      command.stage[number] = '0;
    end
    offered = command;
    offer   = 1;
    apb_transfer(1, ADDR_TIME, value, unused, error);
    if (error) begin
      fail("TIME write completed with pslverr");
    end
    if (worlds.size() > 1) begin
      status_check_body(ADDR_TIME, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Operation server
  // --------------------------------------------------------------------------

  // Table commands and checks run in one process, so their bodies are
  // elaborated once and not at every call site of every run.
  localparam int OP_LEAF_WRITE      = 0;
  localparam int OP_AGGREGATE_WRITE = 1;
  localparam int OP_AUDIT           = 2;
  localparam int OP_TIME_WRITE      = 3;
  localparam int OP_STATUS_CHECK    = 4;

  int          op_requested;
  int          op_served;
  int          op_code;
  int          op_index;
  bit          op_flag;
  bit          op_expect_error;
  logic [31:0] op_value;
  logic [31:0] op_stage[6];

  task automatic request_op(input int code);
    op_code = code;
    op_requested++;
    wait (op_served == op_requested);
  endtask

  task automatic leaf_write(input int index, input logic [31:0] stage[6], input bit expect_error = 0);
    op_index        = index;
    op_stage        = stage;
    op_expect_error = expect_error;
    request_op(OP_LEAF_WRITE);
  endtask

  task automatic configure_aggregate(input int index, input int slope, input bit expect_error = 0);
    op_index        = index;
    op_value        = 32'(slope);
    op_expect_error = expect_error;
    request_op(OP_AGGREGATE_WRITE);
  endtask

  task automatic audit(input bit aggregate_read, input int index, input bit expect_error = 0, input bit with_stage = 1);
    op_index        = index;
    op_flag         = aggregate_read;
    op_expect_error = expect_error;
    op_value        = 32'(with_stage);
    request_op(OP_AUDIT);
  endtask

  task automatic time_write(input logic [31:0] value);
    op_value = value;
    request_op(OP_TIME_WRITE);
  endtask

  task automatic status_check(input logic [15:0] address, input int slack = 0);
    op_value = 32'(address);
    op_index = slack;
    request_op(OP_STATUS_CHECK);
  endtask

  initial begin
    op_requested = 0;
    op_served    = 0;
    forever begin
      wait (op_requested != op_served);
      case (op_code)
        OP_LEAF_WRITE:      leaf_write_body(op_index, op_stage, op_expect_error);
        OP_AGGREGATE_WRITE: aggregate_write_body(op_index, int'(op_value), op_expect_error);
        OP_AUDIT:           audit_body(op_flag, op_index, op_expect_error, op_value[0]);
        OP_TIME_WRITE:      time_write_body(op_value);
        default:            status_check_body(op_value[15:0], op_index);
      endcase
      op_served++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  // Wait for the edge just before the core edge numbered target
  task automatic wait_cycle(input int target);
    while (core_cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  function automatic bit queues_empty();
    foreach (qm_queue[c]) begin
      if (qm_queue[c].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic stop_traffic();
    foreach (qm_target[c]) begin
      qm_target[c] = 0;
    end
  endtask

  // Every queued packet decided and taken, and every event accepted
  task automatic drain(input int limit = 20000);
    int start;
    start      = core_cycle;
    ready_mode = READY_HIGH;
    while (!(queues_empty() && pending_words.size() == 0 && !evt_valid && primary().buffer.size() == 0 &&
             primary().fifo.size() == 0)) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail("traffic did not drain");
        $finish;
      end
    end
    core_cycles(24);
  endtask

  task automatic reset_all(input real low_ns = 60.0);
    rst_core_n   = 1'b0;
    rst_apb_n    = 1'b0;
    rst_fabric_n = 1'b0;
    #(low_ns);
    rst_fabric_n = 1'b1;
    rst_apb_n    = 1'b1;
    rst_core_n   = 1'b1;
    wait (core_running);
    core_cycles(4);
  endtask

  task automatic bring_up();
    logic [31:0] params;
    slice_model  first;
    first = new(MAX_AGGREGATES);
    if (trace_class >= 0) begin
      first.trace_aggregate = trace_class / 4;
    end
    worlds.delete();
    worlds.push_back(first);
    reset_all(60.0);
    apb_expect(ADDR_ID, SLICE_ID);
    apb_read(ADDR_PARAMS, params);
    aggregates = int'(params[7:0]);
    if (params[15:8] != 8'd16 || aggregates < 48 || aggregates > 64) begin
      fail($sformatf("PARAMS reads 0x%08h", params));
    end
    foreach (worlds[i]) begin
      worlds[i].aggregates = aggregates;
      worlds[i].classes    = 4 * aggregates;
    end
    $display("bench: %s seed %0d, %0d aggregates, clk_core period %0.3f ns", test_name, seed, aggregates, core_period);
  endtask

  task automatic measure_start();
    gap_measure   = 1;
    gap_last      = -1;
    gap_ready_low = 0;
  endtask

  task automatic measure_stop();
    gap_measure = 0;
  endtask

  // Slope in 10.14 cycles per byte for a rate in bytes per cycle
  function automatic int slope_of(real bytes_per_cycle);
    real value;
    value = 16384.0 / bytes_per_cycle;
    return (value > 16777215.0) ? 16777215 : int'(value);
  endfunction

  // Intersection factor in 12.12 bytes per cycle from two inverse slopes
  function automatic int factor_of(int slope1, int slope2);
    real m1;
    real m2;
    real value;
    m1 = 16384.0 / real'(slope1);
    m2 = 16384.0 / real'(slope2);
    if (m1 <= m2 * 1.0001) begin
      return 16777215;
    end
    value = m1 * m2 / (m1 - m2) * 4096.0;
    return (value > 16777215.0) ? 16777215 : int'(value);
  endfunction

  `include "chonburi_sch_tests.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n   = 1'b0;
    rst_apb_n    = 1'b0;
    rst_fabric_n = 1'b0;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    #1;
    case (test_name)
      "workload":         test_workload();
      "single_class":     test_single_class();
      "single_aggregate": test_single_aggregate();
      "latency":          test_latency();
      "apb":              test_apb();
      "resets":           test_resets();
      "hazards":          test_hazards();
      "wrap":             test_wrap();
      "activation":       test_activation();
      "memstart":         test_memstart();
      "eligibility":      test_eligibility();
      "events":           test_events();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    if (fabric_checked < 100) begin
      fail("pass-through bus checked in fewer than 100 cycles");
    end
    $display("bench: %0d decisions taken, %0d discarded by generation, %0d events accepted, longest APB access %0d cycles",
             taken_words.size(), discarded, accepted_words.size(), apb_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
