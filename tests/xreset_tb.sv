// ============================================================================
// xreset_tb.sv
// Known outputs after minimum resets from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_HALF   = 0.5555;
  localparam real FABRIC_HALF = 0.5;
  localparam real APB_HALF    = 5.0;
  localparam real RESET_AT    = 200.3;
  localparam real CORE_LOW    = 40.0;
  localparam real APB_LOW     = 40.0;
  localparam real FABRIC_LOW  = 4.0;
  localparam int  SHOWN       = 3;

  localparam string OUTPUTS [8] = '{"evt_ready", "dec_valid", "dec_data", "fab_out_data", "scan_out",
                                    "apb_pready", "apb_pslverr", "apb_prdata"};

  logic          clk_core = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          clk_apb = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_fabric_n = 1'b1;
  logic          rst_apb_n = 1'b1;
  logic          evt_valid = 1'b0;
  logic [31:0]   evt_data = '0;
  logic          dec_ready = 1'b1;
  logic [575:0]  fab_in_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [15:0]   scan_in = '0;

  wire           evt_ready;
  wire           dec_valid;
  wire  [31:0]   dec_data;
  wire  [575:0]  fab_out_data;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [15:0]   scan_out;

  int            cycles;
  bit            core_checked;
  bit            fabric_checked;
  bit            apb_checked;
  int            core_samples;
  int            fabric_samples;
  int            apb_samples;
  int            unknown [string];
  int            valid_count [string];
  int            failures;
  int            aggregates;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #0.2;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #FABRIC_HALF clk_fabric = ~clk_fabric;
  end

  initial begin
    #1.9;
    forever #APB_HALF clk_apb = ~clk_apb;
  end

  // --------------------------------------------------------------------------
  // Design, functional mode
  // --------------------------------------------------------------------------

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  function automatic void judge(string name, logic [575:0] value, bit valid);
    if (!valid) begin
      return;
    end
    int unknown_bits;
    string bits;

    valid_count[name]++;
    if ($isunknown(value)) begin
      unknown[name]++;
      if (unknown[name] <= SHOWN) begin
        unknown_bits = 0;
        bits = "";
        for (int index = 0; index < $bits(value); index++) begin
          if ($isunknown(value[index])) begin
            unknown_bits++;
            if (unknown_bits <= 8) begin
              bits = {bits, $sformatf(" %0d", index)};
            end
          end
        end
        $display("xreset: %s unknown at %0.3f ns, %0d bits:%s", name, $realtime, unknown_bits, bits);
      end
    end
  endfunction

  // Each output is sampled half a cycle after the edge that launches it
  always @(negedge clk_core) begin
    if (core_checked && core_samples < cycles) begin
      core_samples++;
      judge("evt_ready", evt_ready, 1'b1);
      judge("dec_valid", dec_valid, 1'b1);
      judge("dec_data", dec_data, dec_valid === 1'b1);
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_checked && fabric_samples < cycles) begin
      fabric_samples++;
      judge("fab_out_data", fab_out_data, 1'b1);
      judge("scan_out", scan_out, 1'b1);
    end
  end

  always @(negedge clk_apb) begin
    if (apb_checked && apb_samples < cycles) begin
      apb_samples++;
      judge("apb_pready", apb_pready, 1'b1);
      judge("apb_pslverr", apb_pslverr, 1'b1);
      judge("apb_prdata", apb_prdata, apb_pready === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  always @(posedge clk_fabric) begin
    fab_in_data <= {18{$urandom}};
  end

  logic [31:0]   read_data;

  task automatic apb_read(input logic [15:0] address);
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    for (int wait_count = 0; wait_count < 64; wait_count++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic send_event(input logic [31:0] word);
    @(posedge clk_core);
    evt_valid <= 1'b1;
    evt_data  <= word;
    for (int wait_count = 0; wait_count < 64; wait_count++) begin
      @(posedge clk_core);
      if (evt_ready === 1'b1) begin
        break;
      end
    end
    evt_valid <= 1'b0;
  endtask

  // The design runs unknown for a while before the resets, so that the
  // memories and registers hold what an unknown start leaves in them.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    foreach (OUTPUTS[index]) begin
      valid_count[OUTPUTS[index]] = 0;
      unknown[OUTPUTS[index]] = 0;
    end

    #RESET_AT;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    rst_apb_n    = 1'b0;
    fork
      begin
        #FABRIC_LOW;
        rst_fabric_n   = 1'b1;
        fabric_checked = 1'b1;
      end
      begin
        #CORE_LOW;
        rst_core_n   = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #APB_LOW;
        rst_apb_n   = 1'b1;
        apb_checked = 1'b1;
      end
    join

    // Reads of both domains and two events that the intake drops
    repeat (4) @(posedge clk_apb);
    apb_read(16'h0000);
    apb_read(16'h0004);
    apb_read(16'h0010);
    apb_read(16'h0014);
    aggregates = read_data[7:0];
    send_event({8'd0, 2'd3, 8'd5, 14'd64});

    // Class 255 is out of range below 64 aggregates. At 64 every class is
    // in range and its rows are still unknown, so only a kind 3 event is
    // dropped there.
    if (aggregates < 64) begin
      send_event({8'd0, 2'd0, 8'd255, 14'd64});
    end else begin
      send_event({8'd0, 2'd3, 8'd255, 14'd64});
    end
    apb_read(16'h001C);
    apb_read(16'h0100);

    wait (core_samples >= cycles && fabric_samples >= cycles && apb_samples >= cycles);

    failures = 0;
    foreach (valid_count[name]) begin
      $display("xreset: %13s %5d samples  %5d unknown", name, valid_count[name], unknown[name]);
      if (unknown[name] != 0) begin
        failures++;
      end
    end
    $display("xreset: PARAMS reads %0d aggregates", aggregates);
    if (aggregates != 48 && aggregates != 64) begin
      $error("xreset: PARAMS read no known aggregate count");
      failures++;
    end
    if (valid_count.size() != $size(OUTPUTS) || valid_count["evt_ready"] != cycles ||
        valid_count["apb_pready"] != cycles || valid_count["apb_prdata"] < 6) begin
      $error("xreset: outputs were not sampled as planned");
      failures++;
    end
    if (failures != 0) begin
      $error("xreset: %0d outputs unknown after reset", failures);
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
