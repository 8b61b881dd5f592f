// Loop and stream latency bench

`timescale 1ns / 1ps

module latency_tb;

  localparam real CLK_HALF = 3.75;
  localparam int WATCH_CYCLES = 300;
  localparam int TRACE_LENGTH = 1200;
  localparam int LAG_LIMIT = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // Shared inputs
  logic        rst_n = 1'b1;
  logic        main_valid = 1'b0;
  logic [11:0] main_i = '0;
  logic [11:0] main_q = '0;
  logic        cross_valid = 1'b0;
  logic        cross_frame = 1'b0;
  logic [11:0] cross_i = '0;
  logic [11:0] cross_q = '0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // The second copy differs from the first in one slot only
  bit          flip_main = 1'b0;
  bit          flip_cross = 1'b0;
  wire [11:0]  main_i_b = flip_main ? ~main_i : main_i;
  wire [11:0]  main_q_b = flip_main ? ~main_q : main_q;
  wire [11:0]  cross_i_b = flip_cross ? ~cross_i : cross_i;
  wire [11:0]  cross_q_b = flip_cross ? ~cross_q : cross_q;

  wire         out_valid;
  wire         out_lock;
  wire [11:0]  out_i;
  wire [11:0]  out_q;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         out_valid_b;
  wire         out_lock_b;
  wire [11:0]  out_i_b;
  wire [11:0]  out_q_b;
  wire         reg_ack_b;
  wire [31:0]  reg_rdata_b;
  wire [7:0]   scan_out_a;
  wire [7:0]   scan_out_b;
  wire [31:0]  bist_dout_a;
  wire [31:0]  bist_dout_b;

  xpic_cru dut_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .main_valid (main_valid),
    .main_i     (main_i),
    .main_q     (main_q),
    .cross_valid(cross_valid),
    .cross_frame(cross_frame),
    .cross_i    (cross_i),
    .cross_q    (cross_q),
    .out_valid  (out_valid),
    .out_lock   (out_lock),
    .out_i      (out_i),
    .out_q      (out_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out_a),
    .bist_en    (1'b0),
    .bist_sel   (3'd7),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'h00),
    .bist_din   (32'h0),
    .bist_dout  (bist_dout_a)
  );

  xpic_cru dut_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .main_valid (main_valid),
    .main_i     (main_i_b),
    .main_q     (main_q_b),
    .cross_valid(cross_valid),
    .cross_frame(cross_frame),
    .cross_i    (cross_i_b),
    .cross_q    (cross_q_b),
    .out_valid  (out_valid_b),
    .out_lock   (out_lock_b),
    .out_i      (out_i_b),
    .out_q      (out_q_b),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_b),
    .reg_rdata  (reg_rdata_b),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out_b),
    .bist_en    (1'b0),
    .bist_sel   (3'd7),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'h00),
    .bist_din   (32'h0),
    .bist_dout  (bist_dout_b)
  );

  `include "check_tasks.svh"
  `include "latency_probes.svh"

  int edges = 0;
  bit streaming = 1'b0;
  real valid_share = 1.0;
  int slot_count = 0;
  bit failed = 1'b0;

  // Differences between the two copies, as edges after the flipped slot's capture
  int flip_edge = -1;
  bit watching = 1'b0;
  int first_input;
  int first_z;
  int first_address;
  int first_tap;
  int first_output;
  int early_differences;

  // Valid traces of one copy for the stream latency
  bit tracing = 1'b0;
  int trace_start;
  bit in_trace [TRACE_LENGTH];
  bit out_trace [TRACE_LENGTH];

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #5.0;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk) edges++;

  // Drive both streams with the same valid pattern and a frame marker every 32 symbols
  // The symbols are random at the slicer grid's scale, within +-1024 (the outer
  // points stand at +-992), so that neither the taps nor the canceller output
  // reach their rails and a flipped symbol reaches the taps.
  always @(negedge clk) begin
    flip_main = 1'b0;
    flip_cross = 1'b0;
    if (streaming) begin
      main_valid = ($urandom % 1000) < int'(valid_share * 1000.0);
      cross_valid = main_valid;
      cross_frame = main_valid && (slot_count % 32 == 0);
      main_i = 12'($signed(11'($urandom)));
      main_q = 12'($signed(11'($urandom)));
      cross_i = 12'($signed(11'($urandom)));
      cross_q = 12'($signed(11'($urandom)));
      if (main_valid)
        slot_count++;
    end else begin
      main_valid = 1'b0;
      cross_valid = 1'b0;
      cross_frame = 1'b0;
    end
  end

  // Compare the copies between edges
  // A value seen after edge e was registered at e. The table address seen
  // after edge e is latched by the memory at e+1.
  always @(negedge clk) begin
    int since;
    #0.1;
    since = edges - flip_edge;
    if (watching) begin
      if (`PROBE_CANCELLER_INPUT(dut_a) !== `PROBE_CANCELLER_INPUT(dut_b) && first_input < 0)
        first_input = since;
      if (`PROBE_Z(dut_a) !== `PROBE_Z(dut_b) && first_z < 0)
        first_z = since;
      if (`PROBE_TABLE_READ(dut_a) === 1'b1 && `PROBE_TABLE_READ(dut_b) === 1'b1 &&
          `PROBE_TABLE_ADDRESS(dut_a) !== `PROBE_TABLE_ADDRESS(dut_b) && first_address < 0)
        first_address = since + 1;
      if (`PROBE_TAPS(dut_a) !== `PROBE_TAPS(dut_b) && first_tap < 0)
        first_tap = since;
      if ({out_valid, out_lock, out_i, out_q} !== {out_valid_b, out_lock_b, out_i_b, out_q_b} && first_output < 0)
        first_output = since;
      if (since < 0 && (`PROBE_Z(dut_a) !== `PROBE_Z(dut_b) || `PROBE_TAPS(dut_a) !== `PROBE_TAPS(dut_b)))
        early_differences++;
    end
    if (tracing && edges - trace_start < TRACE_LENGTH && edges >= trace_start) begin
      out_trace[edges - trace_start] = (out_valid === 1'b1);
    end
  end

  // Record the valid captured at each edge
  always @(posedge clk) begin
    if (tracing && edges - trace_start < TRACE_LENGTH && edges >= trace_start)
      in_trace[edges - trace_start] = (main_valid === 1'b1);
  end

  task automatic run_slots(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic fail(input string text);
    $display("LATENCY ERROR %s", text);
    failed = 1'b1;
  endtask

  // Reset the main domain of both copies and apply one set of settings
  // The table survives a main reset, so it is loaded once.
  task automatic restart(input int window, input logic [3:0] kp, input logic [3:0] mu);
    streaming = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    run_slots(6);
    @(negedge clk);
    rst_n = 1'b1;
    run_slots(6);
    reg_put(REG_STAGE_LOOP, {4'd0, mu, 3'd0, 5'd14, 3'd0, 1'b0, kp, 5'd0, 3'd4});
    reg_put(REG_STAGE_WIN, 32'(window));
    reg_put(REG_APPLY, 32'd1);
    wait_applied();
    reg_put(REG_CTRL, 32'd3);
  endtask

  // Flip one full-rate slot in the second copy and watch where it shows
  task automatic flip_slot(input string name, input bit on_main);
    valid_share = 1.0;
    streaming = 1'b1;
    run_slots(200);
    first_input = -1;
    first_z = -1;
    first_address = -1;
    first_tap = -1;
    first_output = -1;
    early_differences = 0;
    watching = 1'b1;
    run_slots(20);
    @(negedge clk);
    #0.5;
    flip_main = on_main;
    flip_cross = ~on_main;
    flip_edge = edges + 1;
    run_slots(WATCH_CYCLES);
    watching = 1'b0;
    streaming = 1'b0;
    $display("flip %s: first difference after edge n+%0d at the canceller input, n+%0d in z, n+%0d in the latched table address, n+%0d in the taps, n+%0d at the outputs",
             name, first_input, first_z, first_address, first_tap, first_output);
    if (early_differences > 0)
      fail($sformatf("flip %s: the copies differed before the flipped slot", name));
  endtask

  // Find the lag at which out_valid repeats the captured valid pattern
  task automatic stream_latency(input int window);
    int hits;
    int found;
    bit same;
    valid_share = 0.75;
    trace_start = edges + 2;
    tracing = 1'b1;
    streaming = 1'b1;
    run_slots(TRACE_LENGTH + 4);
    tracing = 1'b0;
    streaming = 1'b0;
    hits = 0;
    found = -1;
    for (int lag = 1; lag <= LAG_LIMIT; lag++) begin
      same = 1'b1;
      for (int edge_index = 16; edge_index + lag < TRACE_LENGTH; edge_index++) begin
        if (out_trace[edge_index + lag] != in_trace[edge_index])
          same = 1'b0;
      end
      if (same) begin
        hits++;
        found = lag;
      end
    end
    if (hits == 1)
      $display("MEASURE input_to_output_w%0d %0d", window, found);
    else
      fail($sformatf("window %0d: %0d lags repeat the valid pattern", window, hits));
  endtask

  initial begin
    int windows [3] = '{16, 64, 256};

    // Reset both domains and load the table
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    run_slots(6);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    run_slots(6);
    load_table();

    // Phase loop: a flipped main symbol reaches z, then the table address
    // A proportional shift of zero makes one symbol's error move the address.
    restart(64, 4'd0, 4'd2);
    flip_slot("main", 1'b1);
    if (first_z < 0 || first_address < 0)
      fail("phase loop: no difference reached z or the table address");
    else
      $display("MEASURE phase_loop %0d", first_address - first_z);

    // Tap update from the cross input: the aligned symbol, then the taps
    restart(64, 4'd6, 4'd2);
    flip_slot("cross", 1'b0);
    if (first_input < 0 || first_tap < 0)
      fail("tap update from cross: no difference reached the canceller input or the taps");
    else
      $display("MEASURE tap_update_cross %0d", first_tap - first_input);

    // Tap update from the main input, through the error
    restart(64, 4'd6, 4'd2);
    flip_slot("main", 1'b1);
    if (first_input < 0 || first_tap < 0)
      fail("tap update from main: no difference reached the canceller input or the taps");
    else
      $display("MEASURE tap_update_main %0d", first_tap - first_input);

    // Input to output at each window length
    foreach (windows[index]) begin
      restart(windows[index], 4'd6, 4'd8);
      stream_latency(windows[index]);
    end

    if (failed) begin
      $display("LATENCY BENCH FAIL");
      $error("latency bench failed");
    end else begin
      $display("LATENCY BENCH DONE");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("LATENCY BENCH FAIL: watchdog expired at %0t ps", $time);
    $error("latency bench watchdog");
    $finish;
  end

endmodule
