// ============================================================================
// sch_model_check.sv
// Directed self-test of the reference model
// ============================================================================

module sch_model_check;

  import sch_model::*;

  slice_model  model;
  logic [31:0] taken_words[$];
  int          taken_cycles[$];
  int          failures;

  function automatic logic [31:0] event_word(logic [1:0] kind, int index, int length);
    return {8'd0, kind, 8'(index), 14'(length)};
  endfunction

  function automatic void check(string name, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      $display("MODEL FAIL %s: got %0d (0x%08h), expected %0d (0x%08h)", name, actual, actual, expected, expected);
      failures++;
    end else begin
      $display("model ok   %s = %0d", name, actual);
    end
  endfunction

  // Advance to the edge numbered target, taking decisions when ready is set
  function automatic void run_to(int target, bit ready, bit accepted = 0, logic [31:0] word = '0);
    if (model.cycle >= target) begin
      $display("MODEL FAIL check sequence: edge %0d already passed", target);
      failures++;
    end
    while (model.cycle < target) begin
      bit         taken;
      bit         last;
      last  = model.cycle + 1 == target;
      taken = ready && model.dec_valid();
      if (taken) begin
        taken_words.push_back(model.dec_data());
        taken_cycles.push_back(model.cycle + 1);
      end
      model.clock_edge(taken, last && accepted, word);
    end
  endfunction

  function automatic void configure(int index, int im1, int im2, int x, int f, int is, bit rt);
    logic [31:0] stage[6];
    stage[0] = im1;
    stage[1] = im2;
    stage[2] = x;
    stage[3] = f;
    stage[4] = is;
    stage[5] = {30'd0, rt, 1'b1};
    model.configure_leaf(index, stage);
  endfunction

  // --------------------------------------------------------------------------
  // Activation with a partly used first segment
  // --------------------------------------------------------------------------

  task automatic activation_cases();
    logic [31:0] start_time;
    model = new();
    for (int a = 0; a < 64; a++) begin
      model.configure_aggregate(a, 32'd64);
    end
    configure(8, 4096, 16384, 4000, 5461, 1024, 1);
    model.start();

    // First packet of 2032 bytes, then its head event
    run_to(1, 1, 1, event_word(KIND_ENQUEUE, 8, 2032));
    check("first deadline", model.leaf[8].deadline, 32'd8128);
    run_to(20, 1);
    check("first decision", taken_words[0], {8'd0, 1'b0, 1'b0, 8'd8, 14'd2032});
    check("first decision edge", taken_cycles[0], 14);
    run_to(21, 1, 1, event_word(KIND_HEAD, 8, 0));
    run_to(40, 1);
    check("eligible after decision", model.leaf[8].eligible, 32'd8128);
    check("bytes left after decision", model.leaf[8].bytes_left, 32'd1968);
    check("class idle", model.leaf[8].backlog, 0);

    // Eligible time 1500 cycles in the past at interval 251
    run_to(8 * 251, 1, 1, event_word(KIND_ENQUEUE, 8, 1500));
    run_to(8 * 251 + 1, 1);
    start_time = 32'd251 * 128;
    check("activation eligible", model.leaf[8].eligible, start_time);
    check("activation bytes left", model.leaf[8].bytes_left, 32'd3967);
    check("activation deadline - now (units)", model.leaf[8].deadline - start_time, 32'd6000);
    run_to(8 * 252 + 7, 1, 1, event_word(KIND_HEAD, 8, 0));
    check("activated decision edge", taken_cycles[1], 8 * 252 + 6);

    // Old curve kept: re-enqueue while the eligible time is ahead
    run_to(8 * 253, 1);
    begin
      logic [31:0] old_eligible;
      logic [23:0] old_bytes;
      logic [31:0] t;
      old_eligible = model.leaf[8].eligible;
      old_bytes    = model.leaf[8].bytes_left;
      check("eligible ahead", 32'(earlier(32'd253 * 128, old_eligible)), 1);
      run_to(8 * 254, 1, 1, event_word(KIND_ENQUEUE, 8, 1000));
      run_to(8 * 254 + 1, 1);
      t = 32'd254 * 128;
      check("kept eligible", model.leaf[8].eligible, old_eligible);
      check("kept bytes", model.leaf[8].bytes_left, 32'(old_bytes));
      check("kept deadline", model.leaf[8].deadline,
            later_of(t + 32'd4000, old_eligible + 32'((1000 * 4096) >> 10)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Head event that repeats a length already supplied
  // --------------------------------------------------------------------------

  task automatic repeated_length_case();
    int c;
    model = new();
    for (int a = 0; a < 64; a++) begin
      model.configure_aggregate(a, 32'd64);
    end
    configure(20, 4096, 4096, 0, 0, 1024, 0);
    model.start();
    taken_words.delete();
    taken_cycles.delete();

    run_to(9, 0, 1, event_word(KIND_ENQUEUE, 20, 100));
    run_to(10, 0, 1, event_word(KIND_ENQUEUE, 20, 200));
    run_to(60, 0);
    check("two decisions buffered", model.buffer.size(), 2);
    check("backlog after two decisions", model.leaf[20].backlog, 0);
    run_to(61, 0, 1, event_word(KIND_ENQUEUE, 20, 1500));
    run_to(62, 0, 1, event_word(KIND_ENQUEUE, 20, 64));
    run_to(80, 0);
    check("C waits for its length", model.buffer.size(), 2);

    // Queue manager takes A and reports C behind the new head B
    run_to(81, 1);
    check("A taken", taken_words[0][13:0], 100);
    run_to(83, 0, 1, event_word(KIND_HEAD, 20, 1500));
    run_to(120, 1);
    check("B taken", taken_words[1][13:0], 200);
    check("C decided with 1500", taken_words[2][13:0], 1500);
    c = model.cycle;
    run_to(c + 1, 1, 1, event_word(KIND_HEAD, 20, 64));
    run_to(c + 40, 1);
    check("D decided with 64", taken_words[3][13:0], 64);
    check("decision count", taken_words.size(), 4);
  endtask

  // --------------------------------------------------------------------------
  // Latency at every interval phase
  // --------------------------------------------------------------------------

  task automatic latency_cases();
    int expected;
    model = new();
    for (int a = 0; a < 64; a++) begin
      model.configure_aggregate(a, 32'd64);
    end
    configure(30, 4096, 4096, 0, 0, 1024, 1);
    model.start();
    for (int phase = 0; phase < 8; phase++) begin
      int accept;
      accept = 8 * (10 + 10 * phase) + phase;
      taken_words.delete();
      taken_cycles.delete();
      run_to(accept, 1, 1, event_word(KIND_ENQUEUE, 30, 96));
      run_to(accept + 30, 1);
      expected = (phase == 0) ? 14 : (phase == 1) ? 13 : 22 - phase;
      check($sformatf("latency at phase %0d", phase), taken_cycles[0] - accept, expected);
      run_to(accept + 31, 1, 1, event_word(KIND_HEAD, 30, 0));
    end
  endtask

  initial begin
    failures = 0;
    activation_cases();
    repeated_length_case();
    latency_cases();
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
