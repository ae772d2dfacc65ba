// ============================================================================
// chonburi_sch_tests.svh
// Directed and random runs of the slice testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Shared pieces
  // --------------------------------------------------------------------------

  int figure_interval;
  int figure_latency;

  // Background APB load: reads and writes of class and aggregate tables
  bit apb_load_active;
  int apb_load_commands;
  int apb_load_longest;

  task automatic apb_load(input int first_class, input int last_class, input bit change_curves);
    apb_load_commands = 0;
    command_longest   = 0;
    while (apb_load_active) begin
      int index;
      int choice;
      index  = random_range(first_class, last_class);
      choice = random_range(0, 9);
      if (choice < 4) begin
        audit(0, index);
      end else if (choice < 6 && change_curves) begin
        int slope;
        slope = slope_of(0.1 + real'(random_range(1, 40)) * 0.1);
        configure_leaf(index, slope_of(4.0), slope_of(0.5 + real'(index % 5) * 0.3), 1000 * (index % 3),
                       factor_of(slope_of(4.0), slope_of(0.5 + real'(index % 5) * 0.3)), slope, 1,
                       random_range(0, 1));
      end else if (choice < 7) begin
        audit(1, index / 4);
      end else if (choice < 8 && change_curves) begin
        configure_aggregate(index / 4, slope_of(0.5 + real'(random_range(1, 20)) * 0.25));
      end else if (choice < 9) begin
        status_check(ADDR_DEC_COUNT, 1);
      end else begin
        status_check(ADDR_EVT_COUNT, 2);
      end
      apb_load_commands++;
    end
    apb_load_longest = command_longest;
  endtask

  task automatic configure_mixed(input int first_class, input int last_class);
    for (int a = first_class / 4; a <= last_class / 4; a++) begin
      configure_aggregate(a, slope_of(1.0 + real'(a % 8) * 0.5));
    end
    for (int c = first_class; c <= last_class; c++) begin
      int slope1;
      int slope2;
      slope1 = slope_of(4.0);
      slope2 = slope_of(0.5 + real'(c % 5) * 0.3);
      configure_leaf(c, slope1, slope2, 1000 * (c % 3), factor_of(slope1, slope2),
                     slope_of(0.2 + real'(c % 7) * 0.4), 1, (c % 2) == 0);
    end
  endtask

  task automatic print_interval_figure();
    $display("FIGURE decision_interval_cycles %0d", figure_interval);
    if (figure_interval > 8 || figure_interval == 0) begin
      fail($sformatf("largest decision interval %0d cycles, bound 8", figure_interval));
    end
  endtask

  task automatic audit_range(input int first_class, input int last_class, input bit with_stage = 0);
    for (int c = first_class; c <= last_class; c++) begin
      audit(0, c, 0, with_stage);
    end
    for (int a = first_class / 4; a <= last_class / 4; a++) begin
      audit(1, a, 0, with_stage);
    end
  endtask

  // RESULT and STAGE registers still hold the last read command
  task automatic results_expect(input bit with_stage);
    logic [31:0] value;
    for (int number = 0; number < 10; number++) begin
      apb_read(ADDR_RESULT0 + 16'(4 * number), value);
      if (value !== primary().result[number]) begin
        fail($sformatf("RESULT%0d reads 0x%08h after a later command, model 0x%08h", number, value,
                       primary().result[number]));
      end
    end
    for (int number = 0; number < 6 && with_stage; number++) begin
      apb_read(ADDR_STAGE0 + 16'(4 * number), value);
      if (value !== primary().stage_result[number]) begin
        fail($sformatf("STAGE%0d reads 0x%08h after a later command, model 0x%08h", number, value,
                       primary().stage_result[number]));
      end
    end
  endtask

  // STAGE registers still hold the values written over APB
  task automatic stage_expect(input logic [31:0] written[6], input string after);
    logic [31:0] value;
    for (int number = 0; number < 6; number++) begin
      apb_read(ADDR_STAGE0 + 16'(4 * number), value);
      if (value !== (written[number] & stage_mask(number))) begin
        fail($sformatf("STAGE%0d reads 0x%08h after %s, written 0x%08h", number, value, after,
                       written[number] & stage_mask(number)));
      end
    end
  endtask

  // STAGE and RESULT registers read 0 after a core reset
  task automatic cleared_expect(input string after);
    logic [31:0] value;
    for (int number = 0; number < 6; number++) begin
      apb_read(ADDR_STAGE0 + 16'(4 * number), value);
      if (value !== '0) begin
        fail($sformatf("STAGE%0d reads 0x%08h after %s, expected 0", number, value, after));
      end
    end
    for (int number = 0; number < 10; number++) begin
      apb_read(ADDR_RESULT0 + 16'(4 * number), value);
      if (value !== '0) begin
        fail($sformatf("RESULT%0d reads 0x%08h after %s, expected 0", number, value, after));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // workload: many classes, both criteria, APB commands under load
  // --------------------------------------------------------------------------

  task automatic test_workload();
    watchdog_ns = 60000.0;
    bring_up();
    configure_mixed(0, 31);
    for (int c = 0; c < 32; c++) begin
      qm_target[c]     = 3 + c % 4;
      qm_min_length[c] = 64;
      qm_max_length[c] = 1500;
    end
    core_cycles(200);

    // Full rate with table commands running
    measure_start();
    apb_load_active = 1;
    fork
      apb_load(0, 31, 1);
      begin
        core_cycles(6000);
        apb_load_active = 0;
      end
    join
    measure_stop();
    figure_interval = gap_max;
    $display("bench: %0d table and status commands under load, longest %0d APB cycles", apb_load_commands, apb_load_longest);
    if (apb_load_longest > 16) begin
      fail($sformatf("a command under load took %0d APB cycles, bound 16", apb_load_longest));
    end

    // Stalls and flushes
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    repeat (12) begin
      core_cycles(300);
      qm_flush(random_range(0, 31));
    end
    stop_traffic();
    drain();
    audit_range(0, 31);
    $display("bench: %0d real-time and %0d link-sharing decisions", primary().rt_decisions, primary().ls_decisions);
    print_interval_figure();
  endtask

  // --------------------------------------------------------------------------
  // single_class and single_aggregate: full rate at 96-byte packets
  // --------------------------------------------------------------------------

  task automatic full_rate(input int first_class, input int last_class);
    for (int c = first_class; c <= last_class; c++) begin
      qm_target[c]     = 4;
      qm_min_length[c] = 96;
      qm_max_length[c] = 96;
    end
    core_cycles(100);
    measure_start();
    core_cycles(3000);
    measure_stop();
    figure_interval = gap_max;
    stop_traffic();
    drain();
    audit_range(first_class, last_class);
    print_interval_figure();
  endtask

  task automatic test_single_class();
    watchdog_ns = 20000.0;
    bring_up();
    configure_aggregate(1, slope_of(2.0));
    configure_leaf(5, slope_of(8.0), slope_of(3.0), 3000, factor_of(slope_of(8.0), slope_of(3.0)), slope_of(1.0));
    full_rate(5, 5);
  endtask

  task automatic test_single_aggregate();
    watchdog_ns = 40000.0;
    bring_up();
    configure_mixed(12, 15);
    full_rate(12, 15);
    upper_aggregate_flags();
  endtask

  // Aggregate 18 holds a late virtual time while the state of aggregate 2 has
  // never been written since reset, so each must read its own state-valid
  // flag. Aggregate 2 still gets its slope, since memories start random.
  task automatic upper_aggregate_flags();
    configure_aggregate(2, slope_of(2.0));
    configure_aggregate(18, slope_of(0.25));
    configure_aggregate(5, slope_of(2.0));
    configure_leaf(72, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 1, 0);
    configure_leaf(20, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 1, 0);
    repeat (8) begin
      qm_enqueue(72, 1500);
    end
    drain();
    audit(1, 18);

    // Aggregate 5 found by the search when 18 wakes
    ready_mode = READY_LOW;
    repeat (4) begin
      qm_enqueue(20, 200);
    end
    core_cycles(100);
    qm_enqueue(72, 300);
    core_cycles(60);
    audit(1, 18);
    audit(1, 5);
    audit(1, 2);
    ready_mode = READY_HIGH;
    drain();
    audit(1, 18);

    // Aggregate 2 wakes with 18 valid
    configure_leaf(8, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 1, 0);
    ready_mode = READY_LOW;
    repeat (3) begin
      qm_enqueue(72, 800);
    end
    core_cycles(100);
    qm_enqueue(8, 400);
    core_cycles(60);
    audit(1, 2);
    audit(1, 18);
    ready_mode = READY_HIGH;
    drain();
    audit_range(8, 8);
    audit_range(20, 20);
    audit_range(72, 72);
  endtask

  // --------------------------------------------------------------------------
  // latency: an enqueue to an idle class at every interval phase
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int classes[2];
    watchdog_ns = 20000.0;
    bring_up();
    configure_aggregate(10, slope_of(2.0));
    configure_leaf(40, slope_of(2.0), slope_of(2.0), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(41, slope_of(2.0), slope_of(2.0), 0, 0, slope_of(1.0), 1, 0);
    classes[0]     = 40;
    classes[1]     = 41;
    figure_latency = 0;
    foreach (classes[n]) begin
      for (int phase = 0; phase < 8; phase++) begin
        int accept;
        int expected;
        int taken_before;
        core_cycles(30);
        accept       = ((core_cycle + 16) / 8) * 8 + phase;
        taken_before = taken_words.size();
        qm_queue[classes[n]].push_back(96);
        send_raw(word_of(KIND_ENQUEUE, classes[n], 96), accept);
        wait_cycle(accept + 30);
        if (accepted_cycles.size() < 2 || accepted_cycles[accepted_cycles.size() - 2] != accept) begin
          fail($sformatf("latency enqueue not accepted on edge %0d", accept));
        end
        if (taken_words.size() <= taken_before) begin
          fail($sformatf("no decision for the enqueue at phase %0d", phase));
        end else begin
          int latency;
          latency  = taken_cycles[taken_before] - accept;
          expected = (phase == 0) ? 14 : (phase == 1) ? 13 : 22 - phase;
          $display("bench: class %0d, enqueue at phase %0d, decision after %0d cycles", classes[n], phase, latency);
          if (latency != expected) begin
            fail($sformatf("latency %0d at phase %0d, expected %0d", latency, phase, expected));
          end
          if (latency > figure_latency) begin
            figure_latency = latency;
          end
        end
      end
    end
    $display("FIGURE event_latency_cycles %0d", figure_latency);
    if (figure_latency > 20) begin
      fail($sformatf("event latency %0d cycles, bound 20", figure_latency));
    end
  endtask

  // --------------------------------------------------------------------------
  // apb: registers, table commands and errors
  // --------------------------------------------------------------------------

  // STAGE values written after a read of class 31 or aggregate 7 must stay as
  // written over idle cycles, write commands and TIME writes, and must be the
  // values that the write command stores. The RESULT registers keep the read.
  task automatic staging_kept();
    logic [31:0] stage[6];
    logic [31:0] loaded[6];
    int          slope1;
    int          slope2;

    // Class read, then a new value in every STAGE word
    audit(0, 31);
    loaded = primary().stage_result;
    slope1 = slope_of(2.5);
    slope2 = slope_of(0.6);
    set_stage(stage, slope1, slope2, 1500, factor_of(slope1, slope2), slope_of(0.9), 1, !loaded[5][1]);
    for (int number = 0; number < 6; number++) begin
      if ((stage[number] & stage_mask(number)) === loaded[number]) begin
        fail($sformatf("STAGE%0d value 0x%08h equals the class read, so its loss cannot be seen", number,
                       stage[number]));
      end
      apb_write(ADDR_STAGE0 + 16'(4 * number), stage[number]);
      stage_shadow[number] = stage[number] & stage_mask(number);
    end
    stage_known = 1;
    core_cycles(120);
    stage_expect(stage, "120 idle cycles");
    results_expect(0);

    // Class write from the kept STAGE words, then TIME
    leaf_write(31, stage);
    stage_expect(stage, "a class write");
    results_expect(0);
    time_write(primary().now + 32'h0000_8000);
    core_cycles(60);
    stage_expect(stage, "a TIME write");
    results_expect(0);
    audit(0, 31);

    // Aggregate read loads STAGE4 alone
    audit(1, 7);
    stage[4] = slope_of(1.75);
    if (stage[4] === primary().stage_result[4]) begin
      fail("aggregate 7 already has the slope that STAGE4 is to hold");
    end
    apb_write(ADDR_STAGE0 + 16'd16, stage[4]);
    stage_shadow[4] = stage[4];
    stage_known     = 1;
    core_cycles(150);
    stage_expect(stage, "an aggregate read and 150 idle cycles");
    results_expect(0);

    // Aggregate write from the kept STAGE4, then TIME
    configure_aggregate(7, stage[4]);
    stage_expect(stage, "an aggregate write");
    results_expect(0);
    time_write(primary().now + 32'h0000_8000);
    core_cycles(60);
    stage_expect(stage, "a TIME write");
    results_expect(0);
    audit(1, 7);

    // Class write with STAGE4 set after the aggregate read
    stage[4] = slope_of(1.1);
    apb_write(ADDR_STAGE0 + 16'd16, stage[4]);
    stage_shadow[4] = stage[4];
    stage_known     = 1;
    core_cycles(80);
    stage_expect(stage, "an aggregate read and 80 idle cycles");
    leaf_write(31, stage);
    stage_expect(stage, "a class write");
    results_expect(0);
    audit(0, 31);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] stage[6];
    watchdog_ns = 100000.0;
    bring_up();

    // Constant and status registers
    apb_expect(ADDR_ID, SLICE_ID);
    apb_expect(ADDR_STATUS, 32'd0);
    apb_expect(ADDR_PARAMS, {16'd0, 8'd16, 8'(aggregates)});

    // Errors: read-only, unmapped
    apb_write(ADDR_ID, 32'h1234_5678, 1);
    apb_write(ADDR_STATUS, 32'h1, 1);
    apb_write(ADDR_PARAMS, 32'h1, 1);
    apb_write(ADDR_EVT_COUNT, 32'h1, 1);
    apb_write(ADDR_DEC_COUNT, 32'h1, 1);
    apb_write(ADDR_RESULT0 + 16'd12, 32'h1, 1);
    apb_read(16'h0008, value, 1);
    apb_read(16'h0024, value, 1);
    apb_read(16'h0078, value, 1);
    apb_read(16'h4000, value, 1);
    apb_write(16'h0078, 32'h1, 1);
    apb_write(16'h0002, 32'h1, 1);
    apb_expect(ADDR_ID, SLICE_ID);

    // STAGE registers keep only their defined bits
    for (int number = 0; number < 6; number++) begin
      apb_write(ADDR_STAGE0 + 16'(4 * number), 32'hFFFF_FFFF);
      apb_expect(ADDR_STAGE0 + 16'(4 * number), stage_mask(number));
      stage_shadow[number] = stage_mask(number);
    end
    stage_known = 1;

    // Class and aggregate commands with read-back
    for (int n = 0; n < 6; n++) begin
      int index;
      index = (n == 0) ? 0 : (n == 1) ? 4 * aggregates - 1 : random_range(0, 4 * aggregates - 1);
      set_stage(stage, random_range(1, 16777215), random_range(1, 16777215), random_range(0, 16777215),
                random_range(0, 16777215), random_range(0, 16777215), random_range(0, 1), random_range(0, 1));
      leaf_write(index, stage);
      apb_expect(ADDR_LEAF_CMD, 32'h100 | 32'(index));
      configure_aggregate(index / 4, random_range(0, 16777215));
      apb_expect(ADDR_AGG_CMD, 32'h100 | 32'(index / 4));
      audit(0, index);
      apb_expect(ADDR_LEAF_CMD, 32'(index));
      audit(1, index / 4);
      apb_expect(ADDR_AGG_CMD, 32'(index / 4));
    end

    // Results kept over other commands
    configure_mixed(28, 31);
    qm_enqueue(29, 700);
    qm_enqueue(30, 300);
    drain();
    audit(1, 7);
    results_expect(0);
    audit(0, 29);
    results_expect(1);
    time_write(primary().now + 32'h0002_0000);
    status_check(ADDR_TIME);
    results_expect(1);
    core_cycles(16);
    status_check(ADDR_TIME);
    configure_aggregate(7, slope_of(3.0));
    results_expect(0);
    audit(1, 7);
    time_write(32'h0123_4000);
    status_check(ADDR_TIME);
    results_expect(0);
    audit(0, 29);
    time_write(32'h0123_8107);
    status_check(ADDR_TIME);
    results_expect(1);
    audit(1, 7);
    time_write(32'h0124_011D);
    status_check(ADDR_TIME);
    results_expect(0);
    audit(0, 30);
    time_write(32'h0125_0007);
    status_check(ADDR_TIME);
    results_expect(1);
    qm_enqueue(29, 700);
    qm_enqueue(30, 300);
    time_write(32'h0126_001D);
    drain();
    status_check(ADDR_TIME);
    results_expect(1);
    configure_leaf(30, slope_of(2.0), slope_of(1.0), 500, factor_of(slope_of(2.0), slope_of(1.0)), slope_of(1.5), 1, 1);
    results_expect(0);
    audit_range(28, 31);
    staging_kept();

    // Unused command bits are ignored
    begin
      command_t    command;
      logic [31:0] unused;
      bit          error;
      command.kind  = COMMAND_LEAF_READ;
      command.index = 7;
      command.value = '0;
      for (int number = 0; number < 6; number++) begin
        command.stage[number] = '0;
      end
      offered = command;
      offer   = 1;
      apb_transfer(1, ADDR_LEAF_CMD, 32'hFFFF_FE07, unused, error);
      if (error) begin
        fail("class read with unused bits set ended with pslverr");
      end
      apb_expect(ADDR_LEAF_CMD, 32'h0000_0007);
      stage_known = 0;
    end

    // Out-of-range commands exist only below 64 aggregates
    if (aggregates < MAX_AGGREGATES) begin
      leaf_write(4 * aggregates, stage, 1);
      apb_expect(ADDR_LEAF_CMD, 32'h0000_0007);
      configure_aggregate(aggregates, 5, 1);
    end else begin
      $display("bench: %0d aggregates, so no class or aggregate index is out of range", aggregates);
    end

    // Traffic, counters and TIME
    configure_mixed(16, 23);
    for (int c = 16; c <= 23; c++) begin
      qm_target[c]     = 3;
      qm_min_length[c] = 64;
      qm_max_length[c] = 600;
    end
    repeat (20) begin
      core_cycles(random_range(20, 200));
      status_check(ADDR_EVT_COUNT, 2);
      status_check(ADDR_DEC_COUNT, 1);
      status_check(ADDR_TIME);
      send_raw(word_of(KIND_RESERVED, random_range(0, 255), 77));
      status_check(ADDR_EVT_DROPPED, 2);
      audit(0, random_range(16, 23));
    end
    stop_traffic();
    drain();
    time_write(32'h1234_5000);
    core_cycles(40);
    status_check(ADDR_TIME);
    time_write(32'hFFFF_FF00);
    status_check(ADDR_TIME);
    core_cycles(40);
    status_check(ADDR_TIME);
    audit_range(16, 23);
    apb_expect(ADDR_STATUS, 32'd0);

    // Core reset after a class read clears STAGE and RESULT
    audit(0, 17);
    if (primary().result[7] == '0) begin
      fail("class 17 has no decisions, so a RESULT word left over a reset cannot be seen");
    end
    pulse_resets(1, 0, 0, 40.0);
    wait_core_running();
    repeat (4) begin
      @(posedge clk_apb);
    end
    apb_expect(ADDR_STATUS, 32'd0);
    cleared_expect("a core reset");
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  // Pulse one or more resets, released away from clock edges
  // Each edge of a reset pin is placed on a falling edge of the clocks that
  // it reaches, so the phase of interval 0 does not depend on event order.
  task automatic pulse_resets(input bit core, input bit apb, input bit fabric, input real low_ns);
    if (core) begin
      @(negedge clk_core);
    end else if (apb) begin
      @(negedge clk_apb);
    end else begin
      @(negedge clk_fabric);
    end
    if (core) rst_core_n = 1'b0;
    if (apb) rst_apb_n = 1'b0;
    if (fabric) rst_fabric_n = 1'b0;
    #(low_ns);
    if (core) begin
      @(negedge clk_core);
    end else if (apb) begin
      @(negedge clk_apb);
    end else begin
      @(negedge clk_fabric);
    end
    if (core) rst_core_n = 1'b1;
    if (apb) rst_apb_n = 1'b1;
    if (fabric) rst_fabric_n = 1'b1;
    if (core || apb) begin
      stage_known = 0;
    end
  endtask

  // Access in the first APB cycle after a release, then two distinct registers
  task automatic first_access_after_reset();
    logic [31:0] value;
    bit          error;
    apb_transfer(0, ADDR_PARAMS, 0, value, error);
    if (!error && value !== {16'd0, 8'd16, 8'(aggregates)}) begin
      fail($sformatf("PARAMS read right after a reset gives 0x%08h", value));
    end
    if (error && value !== '0) begin
      fail("an access ended with pslverr has apb_prdata not 0");
    end
  endtask

  task automatic wait_core_running();
    int limit;
    limit = 0;
    while (!core_running) begin
      @(posedge clk_core);
      limit++;
      if (limit > 200) begin
        fail("core did not leave reset");
        $finish;
      end
    end
    core_cycles(4);
  endtask

  task automatic registers_after_reset();
    apb_expect(ADDR_PARAMS, {16'd0, 8'd16, 8'(aggregates)});
    apb_expect(ADDR_ID, SLICE_ID);
    apb_expect(ADDR_PARAMS, {16'd0, 8'd16, 8'(aggregates)});
  endtask

  task automatic restart_traffic(input int first_class, input int last_class);
    for (int c = first_class; c <= last_class; c++) begin
      qm_target[c]     = 3;
      qm_min_length[c] = 64;
      qm_max_length[c] = 1000;
    end
  endtask

  task automatic test_resets();
    logic [31:0] stage[6];
    watchdog_ns = 80000.0;
    bring_up();
    configure_mixed(0, 7);
    restart_traffic(0, 7);
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    core_cycles(400);

    // Core reset alone, minimum length, access right after
    pulse_resets(1, 0, 0, 40.0);
    @(posedge clk_apb);
    first_access_after_reset();
    wait_core_running();
    registers_after_reset();
    audit_range(0, 7);
    restart_traffic(0, 7);
    core_cycles(400);

    // Core register access during a core reset ends at once with an error
    fork
      pulse_resets(1, 0, 0, 300.0);
      begin
        logic [31:0] value;
        bit          error;
        #150.0;
        apb_expect(ADDR_STATUS, 32'd1);
        apb_transfer(0, ADDR_PARAMS, 0, value, error);
        if (!error || value !== '0 || apb_last_wait != 1) begin
          fail($sformatf("PARAMS read during a core reset: pslverr %b, data 0x%08h, %0d cycles", error, value, apb_last_wait));
        end
      end
    join
    wait_core_running();
    registers_after_reset();
    restart_traffic(0, 7);
    core_cycles(200);

    // APB reset alone with an access in flight, scheduling goes on
    apb_error_allowed = 1;
    fork
      audit(0, 3);
      begin
        @(posedge clk_apb);
        @(posedge clk_apb);
        pulse_resets(0, 1, 0, 40.0);
      end
    join
    apb_error_allowed = 0;
    @(posedge clk_apb);
    first_access_after_reset();
    registers_after_reset();
    stage_known = 0;
    core_cycles(300);

    // Fabric reset alone, minimum length
    pulse_resets(0, 0, 1, 4.0);
    core_cycles(200);

    // All three together at the minimum length
    pulse_resets(1, 1, 1, 40.0);
    @(posedge clk_apb);
    first_access_after_reset();
    wait_core_running();
    registers_after_reset();
    stage_known = 0;
    audit_range(0, 7);
    restart_traffic(0, 7);
    core_cycles(300);

    // Either reset in each cycle of a class write crossing to the core
    for (int side = 0; side < 2; side++) begin
      for (int offset = 0; offset < 9; offset++) begin
        int index;
        index = random_range(0, 7);
        set_stage(stage, random_range(100, 20000), random_range(100, 20000), random_range(0, 3000), 0,
                  random_range(100, 20000), 1, random_range(0, 1));
        apb_error_allowed = 1;
        fork
          leaf_write(index, stage);
          begin
            int count;
            count = 0;
            while (!(apb_psel && !apb_penable && apb_paddr == ADDR_LEAF_CMD)) begin
              @(posedge clk_apb);
            end
            repeat (offset) @(posedge clk_apb);
            #1.0;
            pulse_resets(side == 0, side == 1, 0, 40.0);
          end
        join
        apb_error_allowed = 0;
        @(posedge clk_apb);
        first_access_after_reset();
        wait_core_running();
        core_cycles(20);
        stage_known = 0;

        // New STAGE values must not reach the class by a repeated command
        for (int number = 0; number < 6; number++) begin
          apb_write(ADDR_STAGE0 + 16'(4 * number), 32'h5A5A5A);
        end
        core_cycles(40);
        audit(0, index);
        restart_traffic(0, 7);
        core_cycles(100);
      end
    end

    // Core reset close to a clk_core edge while decisions write back
    stop_traffic();
    drain();
    for (int c = 0; c < 8; c++) begin
      qm_target[c]     = 4;
      qm_min_length[c] = 64;
      qm_max_length[c] = 200;
    end
    ready_mode = READY_HIGH;
    for (int phase = 0; phase < 8; phase++) begin
      core_cycles(200);
      while (core_cycle % 8 != (phase + 7) % 8) begin
        @(posedge clk_core);
      end
      #(core_period - 0.02);
      rst_core_n = 1'b0;
      #40.0;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      stage_known = 0;
      wait_core_running();
      restart_traffic(0, 7);
    end
    stop_traffic();
    drain();
    stage_known = 0;
    audit_range(0, 7);

    // Slope copies after the resets: one packet a class, then the virtual times
    for (int c = 0; c < 8; c++) begin
      qm_enqueue(c, 1000);
    end
    drain();
    audit_range(0, 7);
  endtask

  // --------------------------------------------------------------------------
  // hazards: every operation kind on shared aggregate rows
  // --------------------------------------------------------------------------

  task automatic test_hazards();
    watchdog_ns = 60000.0;
    bring_up();
    for (int a = 0; a < 4; a++) begin
      configure_aggregate(a, slope_of(1.0 + real'(a)));
    end
    for (int c = 0; c < 16; c++) begin
      int slope2;
      slope2 = slope_of(0.3 + real'(c % 4) * 0.2);
      configure_leaf(c, slope_of(3.0), slope2, 500 * (c % 3), factor_of(slope_of(3.0), slope2),
                     slope_of(0.3 + real'(c % 6) * 0.3), 1, (c % 4) != 3);
      qm_target[c]     = 2 + c % 4;
      qm_min_length[c] = 64;
      qm_max_length[c] = 700;
    end
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    apb_load_active = 1;
    fork
      apb_load(0, 15, 1);
      begin
        repeat (40) begin
          core_cycles(random_range(50, 400));
          qm_flush(random_range(0, 15));
        end
        apb_load_active = 0;
      end
    join
    stop_traffic();
    drain();
    audit_range(0, 15);

    // Slope copies: one link-sharing packet a class, then the virtual times
    for (int c = 0; c < 16; c++) begin
      qm_enqueue(c, random_range(64, 1500));
    end
    drain();
    audit_range(0, 15);
  endtask

  // --------------------------------------------------------------------------
  // wrap: time base across the wrap points, stalls and a leading vt
  // --------------------------------------------------------------------------

  // TIME load with no event or decision in flight, so no group of the
  // interval that executes it rebuilds a summary from its events
  task automatic quiet_time_step(input logic [31:0] value, input bit absolute = 0);
    qm_hold_enqueues = 1;
    while (pending_words.size() != 0 || evt_valid || primary().fifo.size() != 0) begin
      @(posedge clk_core);
    end
    core_cycles(16);
    time_write(absolute ? value : primary().now + value);
    qm_hold_enqueues = 0;
  endtask

  task automatic sweep_all();
    core_cycles(8 * 4 * aggregates + 40);
  endtask

  task automatic enqueue_and_expect(input int index, input int limit_cycles);
    int taken_count;
    int start;
    taken_count = taken_words.size();
    qm_enqueue(index, 500);
    start = core_cycle;
    while (taken_words.size() == taken_count || taken_words[taken_words.size() - 1][21:14] != 8'(index)) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles + 8) begin
        fail($sformatf("class %0d not decided within %0d cycles of its enqueue", index, limit_cycles));
        return;
      end
    end
  endtask

  task automatic test_wrap();
    int          lead_max;
    logic [31:0] step;
    watchdog_ns = 120000.0;
    bring_up();
    step = 32'h3FC0_0000;

    // Idle classes across both wrap points
    configure_aggregate(0, slope_of(2.0));
    configure_aggregate(20, slope_of(2.0));
    configure_aggregate(40, slope_of(2.0));
    configure_leaf(0, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(81, slope_of(4.0), slope_of(1.0), 2000, factor_of(slope_of(4.0), slope_of(1.0)), slope_of(1.0), 1, 1);
    configure_leaf(162, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(0.5), 1, 0);
    enqueue_and_expect(0, 20);
    enqueue_and_expect(81, 20);
    enqueue_and_expect(162, 20);
    drain();
    for (int jump = 0; jump < 5; jump++) begin
      quiet_time_step(step);
      sweep_all();
      $display("bench: time base at 0x%08h", primary().now);
      if (jump % 2 == 1) begin
        enqueue_and_expect(81, 20);
      end
      enqueue_and_expect(162, 20);
      drain();
      audit(0, 0);
      audit(0, 81);
    end
    enqueue_and_expect(0, 20);
    enqueue_and_expect(81, 20);
    drain();

    // Lags just over the sweep bound with bit 26 clear
    quiet_time_step(32'h4A00_0000);
    sweep_all();
    audit(0, 0);
    audit(0, 81);
    audit(0, 162);
    enqueue_and_expect(81, 20);
    drain();

    // Time base loaded across a wrap point during a dec_ready stall
    configure_aggregate(2, slope_of(2.0));
    configure_leaf(8, slope_of(1.0), slope_of(0.5), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(9, slope_of(1.0), slope_of(0.5), 0, 0, slope_of(2.0), 1, 0);
    qm_enqueue(8, 300);
    qm_enqueue(8, 400);
    qm_enqueue(8, 500);
    qm_enqueue(9, 300);
    qm_enqueue(9, 400);
    ready_mode = READY_LOW;
    core_cycles(100);
    quiet_time_step(step);
    sweep_all();
    quiet_time_step(step);
    sweep_all();
    ready_mode = READY_HIGH;
    drain();
    audit_range(8, 11);

    // Leading virtual time: fast real-time curve, slow link-sharing curve
    configure_leaf(8, slope_of(12.0), slope_of(12.0), 0, 0, 16777215, 1, 1);
    configure_leaf(9, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.389), 1, 0);
    configure_leaf(10, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.389), 1, 0);
    qm_target[8]      = 3;
    qm_min_length[8]  = 16383;
    qm_max_length[8]  = 16383;
    qm_target[9]      = 3;
    qm_min_length[9]  = 1500;
    qm_max_length[9]  = 1500;
    ready_mode        = READY_LINK;
    lead_max          = 0;
    for (int round = 0; round < 10; round++) begin
      int first;
      first = taken_words.size();
      core_cycles(2000);
      for (int n = first; n < taken_words.size() && round > 0; n++) begin
        if (taken_words[n][22] && taken_words[n][21:14] != 8'd9) begin
          fail($sformatf("link-sharing decision for class %0d while class 9 is backlogged", taken_words[n][21:14]));
        end
      end
      audit(0, 9);
      begin
        logic [31:0] vt_b;
        logic [31:0] lead;
        vt_b = primary().result[2];
        audit(0, 8);
        lead = primary().result[2] - vt_b;
        if (!lead[31] && int'(lead) > lead_max) begin
          lead_max = int'(lead);
        end
        if (!lead[31] && lead > 32'h6000_0000) begin
          fail($sformatf("virtual time lead 0x%08h over the sweep bound", lead));
        end
      end
    end
    $display("bench: largest virtual time lead 0x%08h units (bound 0x60000000)", lead_max);

    // The idle sibling is decided within two decisions after those buffered
    begin
      int first;
      int link_sharing;
      bit found;
      first = taken_words.size() + primary().buffer.size();
      qm_enqueue(10, 64);
      found        = 0;
      link_sharing = 0;
      while (!found && link_sharing < 3) begin
        @(posedge clk_core);
        while (taken_words.size() > first) begin
          if (taken_words[first][21:14] == 8'd10) begin
            found = 1;
          end else if (taken_words[first][22]) begin
            link_sharing++;
          end
          first++;
        end
      end
      if (!found || link_sharing > 1) begin
        fail("the idle sibling was not decided within two link-sharing decisions of its enqueue");
      end
    end
    stop_traffic();
    drain(200000);
    audit_range(8, 11);
    competition_at_half_range();
    activation_at_half_range();
  endtask

  // Real-time classes in aggregates 13 and 23 wait for their eligible times
  // while link-sharing classes of aggregates 30 and 31 take the other slots.
  task automatic competition_at_half_range();
    configure_aggregate(13, slope_of(1.0));
    configure_aggregate(23, slope_of(1.5));
    configure_aggregate(30, slope_of(0.125));
    configure_aggregate(31, slope_of(0.1));
    configure_leaf(54, slope_of(0.5), slope_of(0.5), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(55, slope_of(0.25), slope_of(0.25), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(94, slope_of(0.4), slope_of(0.4), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(95, slope_of(0.2), slope_of(0.2), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(120, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 1, 0);
    configure_leaf(124, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(0.7), 1, 0);
    quiet_time_step(32'h7FFF_C000, 1);
    foreach (qm_target[c]) begin
      if (c == 54 || c == 55 || c == 94 || c == 95 || c == 120 || c == 124) begin
        qm_target[c]     = 3;
        qm_min_length[c] = 96;
        qm_max_length[c] = (c >= 120) ? 1500 : 96;
      end
    end
    ready_mode = READY_HIGH;
    core_cycles(3000);
    $display("bench: time base at 0x%08h, %0d real-time and %0d link-sharing decisions", primary().now,
             primary().rt_decisions, primary().ls_decisions);
    stop_traffic();
    drain();
    audit_range(52, 55);
    audit_range(92, 95);
    audit(1, 30);
    audit(1, 31);
  endtask

  // Stored eligible time just under 2^31 units ahead of the time base
  task automatic activation_at_half_range();
    logic [31:0] stored;
    int          start;
    stored = primary().leaf[54].eligible;
    quiet_time_step(stored + 32'h7FFF_FC00, 1);

    // The enqueue waits until the time base is 2^31 units past the stored
    // time, so that its activation falls within the next eight intervals.
    start = core_cycle;
    while (primary().now - stored < 32'h8000_0000 && core_cycle - start < 200) begin
      @(posedge clk_core);
    end
    enqueue_and_expect(54, 20);
    $display("bench: eligible time 0x%08h, time base 0x%08h after its activation", stored, primary().now);
    drain();
    audit(0, 54);
    if (primary().result[0] !== stored) begin
      fail($sformatf("eligible time 0x%08h after activation, stored 0x%08h is later than now", primary().result[0], stored));
    end
  endtask

  // --------------------------------------------------------------------------
  // activation: old curve kept, new curve taken, intersection, partial burst
  // --------------------------------------------------------------------------

  task automatic enqueue_at(input int index, input int length, input int edge_number);
    qm_queue[index].push_back(length);
    send_raw(word_of(KIND_ENQUEUE, index, length), edge_number);
    wait_cycle(edge_number + 1);
    if (accepted_cycles[accepted_cycles.size() - 1] != edge_number) begin
      fail($sformatf("enqueue of class %0d accepted on edge %0d, wanted %0d", index,
                     accepted_cycles[accepted_cycles.size() - 1], edge_number));
    end
  endtask

  task automatic test_activation();
    int          start;
    logic [31:0] t;
    int          first;
    watchdog_ns = 40000.0;
    bring_up();
    configure_aggregate(2, slope_of(2.0));
    configure_aggregate(3, slope_of(2.0));
    configure_leaf(8, 4096, 16384, 4000, 5461, slope_of(1.0), 1, 1);
    configure_leaf(12, 16384, 16384, 0, 0, slope_of(1.0), 1, 1);
    core_cycles(20);

    // First packet of 2032 bytes leaves 1968 bytes of the first segment
    start = ((core_cycle + 16) / 8) * 8;
    enqueue_at(8, 2032, start);
    drain();
    audit(0, 8);
    if (primary().result[5] != 32'd1968) begin
      fail($sformatf("first-segment bytes %0d after the first decision, expected 1968", primary().result[5]));
    end

    // Eligible time 1500 cycles in the past, competitor due 1000 cycles ahead
    t     = 32'(start / 8) * 128 + 32'd8128 + 32'd24000;
    first = taken_words.size();
    if (primary().leaf[8].eligible != t - 32'd24000) begin
      fail("eligible time of the first decision is not as planned");
    end
    qm_queue[8].push_back(1500);
    send_raw(word_of(KIND_ENQUEUE, 8, 1500), start + 8 * 251);
    qm_queue[12].push_back(1000);
    send_raw(word_of(KIND_ENQUEUE, 12, 1000), start + 8 * 251 + 1);
    wait_cycle(start + 8 * 251 + 2);
    if (accepted_cycles[accepted_cycles.size() - 2] != start + 8 * 251 || accepted_cycles[accepted_cycles.size() - 1] != start + 8 * 251 + 1) begin
      fail("activation enqueues not accepted on the planned edges");
    end
    if (primary().leaf[8].deadline - t != 32'd6000 || primary().leaf[8].bytes_left != 24'd3967) begin
      fail($sformatf("activation gives d = now + %0d units and %0d bytes left, expected 6000 and 3967",
                     primary().leaf[8].deadline - t, primary().leaf[8].bytes_left));
    end
    if (primary().leaf[12].deadline - t != 32'd16000) begin
      fail("competitor deadline is not now + 1000 cycles");
    end
    $display("bench: activation deadline now + %0d cycles, competitor now + %0d cycles",
             (primary().leaf[8].deadline - t) / 16, (primary().leaf[12].deadline - t) / 16);
    drain();
    if (taken_words[first][21:14] != 8'd8 || taken_words[first + 1][21:14] != 8'd12) begin
      fail("the partly used first segment did not give class 8 the earlier deadline");
    end

    // Old curve kept: return while the eligible time is still ahead
    if (!earlier(primary().now + 32'd256, primary().leaf[8].eligible)) begin
      fail("eligible time not ahead for the old-curve case");
    end
    enqueue_at(8, 1000, ((core_cycle + 16) / 8) * 8);
    drain();
    audit(0, 8);

    // Curves intersecting: burst used up, eligible time just passed
    configure_leaf(8, 4096, 16384, 1000, 5461, slope_of(1.0), 1, 1);
    enqueue_at(8, 1000, ((core_cycle + 16) / 8) * 8);
    drain();
    wait_cycle(((primary().leaf[8].eligible - primary().now) / 16) + core_cycle + 4);
    enqueue_at(8, 1000, ((core_cycle + 16) / 8) * 8);
    core_cycles(2);
    audit(0, 8);
    drain();

    // New curve taken after a long idle time: the bytes left saturate at x
    quiet_time_step(32'h0200_0000);
    core_cycles(16);
    enqueue_at(8, 1500, ((core_cycle + 16) / 8) * 8);
    if (primary().leaf[8].bytes_left != 24'd1000) begin
      fail($sformatf("bytes left %0d after a long idle time, expected x = 1000", primary().leaf[8].bytes_left));
    end
    drain();
    audit(0, 8);
    audit(0, 12);
    promotion_behind_best();
  endtask

  // With the decision buffer full, class 4a + 1 of aggregates 13 and 23
  // reaches its eligible time behind an eligible sibling of earlier deadline.
  // The promotion must keep the sibling as the best entry.
  task automatic promotion_behind_best();
    configure_aggregate(13, slope_of(1.0));
    configure_aggregate(23, slope_of(1.0));
    configure_leaf(52, slope_of(0.2), slope_of(0.2), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(53, slope_of(0.25), slope_of(0.25), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(92, slope_of(0.2), slope_of(0.2), 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(93, slope_of(0.25), slope_of(0.25), 0, 0, slope_of(1.0), 1, 1);

    // First packets fill the buffer and move e a packet time ahead
    ready_mode = READY_LOW;
    qm_enqueue(53, 96);
    qm_enqueue(93, 96);
    core_cycles(40);

    // Eligible siblings, then the waiting classes again
    qm_enqueue(52, 96);
    qm_enqueue(92, 96);
    core_cycles(16);
    qm_enqueue(53, 96);
    qm_enqueue(93, 96);
    core_cycles(500);
    drain();
    audit_range(52, 53);
    audit_range(92, 93);
  endtask

  // --------------------------------------------------------------------------
  // memstart: every class from unknown memory, decided once each
  // --------------------------------------------------------------------------

  task automatic every_class_once(input int reset_at);
    for (int c = 0; c < 4 * aggregates; c++) begin
      int taken_count;
      int accept;
      taken_count = taken_words.size();
      qm_enqueue(c, 64 + c);
      while (accepted_words.size() == 0 || accepted_words[accepted_words.size() - 1] !== word_of(KIND_ENQUEUE, c, 64 + c) || pending_words.size() != 0) begin
        @(posedge clk_core);
      end
      accept = accepted_cycles[accepted_cycles.size() - 1];
      if (c == reset_at) begin
        core_cycles(3);
        pulse_resets(1, 0, 0, 40.0);
        wait_core_running();
        return;
      end
      while (taken_words.size() == taken_count && core_cycle < accept + 21) begin
        @(posedge clk_core);
      end
      if (taken_words.size() != taken_count + 1 || taken_words[taken_count][21:14] != 8'(c)) begin
        fail($sformatf("class %0d not decided once within 20 cycles", c));
      end else if (taken_cycles[taken_count] - accept > 20) begin
        fail($sformatf("class %0d decided after %0d cycles", c, taken_cycles[taken_count] - accept));
      end
      core_cycles(3);
    end
  endtask

  task automatic test_memstart();
    logic [31:0] stage[6];
    watchdog_ns = 120000.0;
    bring_up();
    for (int a = 0; a < aggregates; a++) begin
      configure_aggregate(a, slope_of(2.0));
    end
    for (int c = 0; c < 4 * aggregates; c++) begin
      configure_leaf(c, slope_of(2.0), slope_of(2.0), 0, 0, slope_of(1.0), 1, (c % 3) != 0);
    end
    every_class_once(4 * aggregates / 2);
    every_class_once(-1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // eligibility: classes that become eligible together
  // --------------------------------------------------------------------------

  task automatic test_eligibility();
    int first;
    int order_a;
    int order_b;
    watchdog_ns = 80000.0;
    bring_up();

    // Filler holds the link-sharing criterion at aggregate 0
    configure_aggregate(0, 0);
    configure_leaf(0, slope_of(1.0), slope_of(1.0), 0, 0, 0, 1, 0);
    configure_aggregate(3, slope_of(2.0));
    configure_aggregate(7, slope_of(2.0));
    configure_leaf(12, 1024, 1024, 0, 0, slope_of(1.0), 1, 1);
    configure_leaf(28, 1024, 1024, 0, 0, slope_of(1.0), 1, 1);
    qm_target[0]     = 4;
    qm_min_length[0] = 96;
    qm_max_length[0] = 96;
    core_cycles(200);

    // A: aggregate 3, deadline 500 after its eligible time; B: aggregate 7, 400
    qm_hold_enqueues = 1;
    ready_mode       = READY_LOW;
    core_cycles(40);
    begin
      int start;
      start = ((core_cycle + 16) / 8) * 8 + 6;
      qm_enqueue(12, 500, start);
      qm_enqueue(12, 500, start);
      qm_enqueue(28, 400, start);
      qm_enqueue(28, 400, start);
      wait_cycle(start + 4);
      if (accepted_cycles[accepted_cycles.size() - 4] != start || accepted_cycles[accepted_cycles.size() - 1] != start + 3) begin
        fail("A and B enqueues not accepted on four consecutive edges");
      end
    end
    ready_mode       = READY_HIGH;
    qm_hold_enqueues = 0;
    first = taken_words.size();
    core_cycles(200);
    order_a = -1;
    order_b = -1;
    for (int n = first; n < taken_words.size(); n++) begin
      if (taken_words[n][21:14] == 8'd12) order_a = n;
      if (taken_words[n][21:14] == 8'd28) order_b = n;
    end
    if (order_a < 0 || order_b < 0 || order_b > order_a) begin
      fail("class B (aggregate 7, deadline 400) was not decided before class A (aggregate 3, deadline 500)");
    end

    // P and Q of every aggregate become eligible in one interval
    for (int a = 1; a < aggregates; a++) begin
      configure_aggregate(a, slope_of(2.0));
    end
    for (int a = 0; a < aggregates; a++) begin
      configure_leaf(4 * a + 1, 65536, 65536, 0, 0, slope_of(1.0), 1, 1);
      configure_leaf(4 * a + 2, 65536 + 64 * a, 65536 + 64 * a, 0, 0, slope_of(1.0), 1, 1);
    end
    // Decisions wait until every P and Q packet is in, so the filler keeps its backlog
    qm_hold_enqueues = 1;
    wait (pending_words.size() == 0 && !evt_valid);
    ready_mode = READY_LOW;
    for (int a = 0; a < aggregates; a++) begin
      qm_enqueue(4 * a + 1, 1000);
      qm_enqueue(4 * a + 1, 1000);
      qm_enqueue(4 * a + 2, 1000);
      qm_enqueue(4 * a + 2, 1000);
    end
    wait (pending_words.size() == 0 && !evt_valid);
    core_cycles(40);
    qm_hold_enqueues = 0;
    ready_mode       = READY_HIGH;
    core_cycles(8 * (3 * aggregates + 20));

    // Jump past every eligible time with no event or decision in flight
    ready_mode       = READY_LOW;
    qm_hold_enqueues = 1;
    core_cycles(60);
    begin
      logic [31:0] latest;
      latest = primary().now;
      for (int c = 0; c < 4 * aggregates; c++) begin
        if (primary().is_selectable(c) && primary().rt_enable_copy[c] &&
            earlier(latest, primary().leaf[c].eligible)) begin
          latest = primary().leaf[c].eligible;
        end
      end
      quiet_time_step(latest - primary().now + 32'd256);
    end
    qm_hold_enqueues = 1;
    ready_mode       = READY_HIGH;
    core_cycles(40);
    qm_hold_enqueues = 0;
    core_cycles(8 * (2 * aggregates + 40));
    stop_traffic();
    drain();
    $display("refresh_wait_intervals %0d (largest, bound 86), refresh_slots %0d, summaries flagged at once %0d",
             primary().refresh_wait_max, primary().refresh_slots_max, primary().refresh_peak);
    if (primary().refresh_wait_max > 86 || primary().refresh_slots_max > primary().refresh_peak) begin
      fail("refresh wait over the bound of one interval for each refresh ahead");
    end
    if (primary().refresh_peak < aggregates / 2) begin
      fail($sformatf("only %0d summaries waited for a refresh together", primary().refresh_peak));
    end
    audit_range(0, 7);
  endtask

  // --------------------------------------------------------------------------
  // events: every event kind in every class state
  // --------------------------------------------------------------------------

  task automatic test_events();
    int first;
    watchdog_ns = 80000.0;
    bring_up();
    configure_mixed(16, 31);
    configure_leaf(20, slope_of(1.0), slope_of(1.0), 0, 0, slope_of(1.0), 0, 1);
    core_cycles(20);

    // Reserved kind, disabled class, head events with none outstanding
    send_raw(word_of(KIND_RESERVED, 17, 100));
    send_raw(word_of(KIND_ENQUEUE, 20, 100));
    send_raw(word_of(KIND_HEAD, 21, 0));
    send_raw(word_of(KIND_FLUSH, 22, 0));
    core_cycles(40);
    qm_generation[22] = !qm_generation[22];
    status_check(ADDR_EVT_DROPPED, 2);
    audit(0, 20);
    audit(0, 21);
    audit(0, 22);
    qm_enqueue(21, 300);
    core_cycles(2);
    send_raw(word_of(KIND_HEAD, 21, 0));
    drain();
    send_raw(word_of(KIND_HEAD, 21, 0));
    core_cycles(40);
    audit(0, 21);

    // Flush with decisions outstanding in the buffer
    ready_mode = READY_LOW;
    for (int n = 0; n < 4; n++) begin
      qm_enqueue(22, 200 + n);
    end
    core_cycles(100);
    qm_flush(22);
    core_cycles(40);
    first = discarded;
    ready_mode = READY_HIGH;
    drain();
    if (discarded - first != 2) begin
      fail($sformatf("%0d decisions with the old generation, expected 2", discarded - first));
    end
    audit(0, 22);

    // Repeated length: A and B wait, C and D enqueued, head of A reports C
    ready_mode = READY_LOW;
    qm_enqueue(24, 100);
    qm_enqueue(24, 200);
    core_cycles(60);
    qm_enqueue(24, 1500);
    qm_enqueue(24, 64);
    core_cycles(60);
    first      = taken_words.size();
    ready_mode = READY_HIGH;
    drain();
    if (taken_words.size() != first + 4 || taken_words[first + 2][13:0] != 14'd1500 || taken_words[first + 3][13:0] != 14'd64) begin
      fail("decisions after a repeated length are not C = 1500 and D = 64");
    end

    // Length supplied by a late head event
    qm_heads = 0;
    qm_enqueue(25, 300);
    qm_enqueue(25, 310);
    core_cycles(60);
    qm_enqueue(25, 320);
    core_cycles(60);
    audit(0, 25);
    send_raw(word_of(KIND_HEAD, 25, 320));
    send_raw(word_of(KIND_HEAD, 25, 0));
    qm_heads = 1;
    core_cycles(60);
    drain();
    audit(0, 25);

    // Backlog at its limit
    ready_mode = READY_LOW;
    for (int n = 0; n < 1023; n++) begin
      qm_enqueue(26, 64 + n % 100);
      if (n % 16 == 15) begin
        wait (pending_words.size() < 8);
      end
    end
    send_raw(word_of(KIND_ENQUEUE, 26, 99));
    wait (pending_words.size() == 0 && !evt_valid);
    core_cycles(40);
    audit(0, 26);
    qm_flush(26);
    core_cycles(40);
    ready_mode = READY_HIGH;
    drain();
    audit(0, 26);

    // Random mix over the class states
    for (int c = 16; c < 32; c++) begin
      if (c != 20) begin
        qm_target[c]     = random_range(1, 4);
        qm_min_length[c] = 64;
        qm_max_length[c] = 2000;
      end
    end
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    repeat (60) begin
      int pick;
      core_cycles(random_range(10, 80));
      pick = random_range(16, 31);
      case (random_range(0, 4))
        0: if (pick != 20) qm_flush(pick);
        1: send_raw(word_of(KIND_HEAD, 20, random_range(0, 3000)));
        2: send_raw(word_of(KIND_RESERVED, pick, 5));
        3: send_raw(word_of(KIND_ENQUEUE, 20, 64));
        default: ready_percent = random_range(20, 100);
      endcase
    end
    stop_traffic();
    drain();
    status_check(ADDR_EVT_COUNT, 2);
    status_check(ADDR_EVT_DROPPED, 2);
    audit_range(16, 31);
  endtask

