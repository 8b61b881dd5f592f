// Scan shift bench for the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real SHIFT_HALF = 20.0;

  // Both clocks at the shift period, in phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire         out_valid;
  wire         out_lock;
  wire [11:0]  out_i;
  wire [11:0]  out_q;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [31:0]  bist_dout;

  xpic_cru dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .main_valid (1'b0),
    .main_i     (12'h000),
    .main_q     (12'h000),
    .cross_valid(1'b0),
    .cross_frame(1'b0),
    .cross_i    (12'h000),
    .cross_q    (12'h000),
    .out_valid  (out_valid),
    .out_lock   (out_lock),
    .out_i      (out_i),
    .out_q      (out_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_sel   (3'd7),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'h00),
    .bist_din   (32'h0),
    .bist_dout  (bist_dout)
  );

  // Chain lengths from the chain list, written by the check script
  `include "scan_lengths.svh"

  int length [CHAINS];
  int cycles;
  int edges = 0;
  logic pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  bit failed = 1'b0;

  always #(SHIFT_HALF) clk = ~clk;
  always #(SHIFT_HALF) reg_clk = ~reg_clk;

  always @(posedge clk) edges++;

  // Drive the next bit of each chain's pattern between edges
  // The bit driven after edge e is captured at edge e+1 and kept as pattern[e].
  always @(negedge clk) begin
    #1.0;
    if (edges > 0 && edges <= cycles)
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][edges - 1] = scan_out[chain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
      if (edges < cycles)
        pattern[chain][edges] = scan_in[chain];
    end
  end

  // Find the shift count after which the pattern leaves the chain
  function automatic int measured_length(input int chain, input int longest);
    int found;
    int hits;
    bit same;
    found = -1;
    hits = 0;
    for (int delay = 1; delay <= longest; delay++) begin
      same = 1'b1;
      for (int index = delay; index < cycles; index++)
        if (sampled[chain][index] !== pattern[chain][index - delay + 1])
          same = 1'b0;
      if (same) begin
        hits++;
        found = delay;
      end
    end
    return hits == 1 ? found : -hits - 1;
  endfunction

  initial begin
    int longest;
    int result;
    longest = 0;
    length = SCAN_LENGTHS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9e37_79b9);
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR the longest chain, %0d flip-flops, exceeds the bench", longest);
      $error("scan bench too small");
      $finish;
    end
    $display("shift: %0d cycles of 40 ns with scan_en and test_mode high", cycles);

    // Shift and sample
    repeat (cycles + 1) @(posedge clk);
    #25.0;

    // Compare each chain with its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = measured_length(chain, longest + 64);
      if (result > 0)
        $display("MEASURE chain %0d length %0d", chain, result);
      else if (result == -1)
        $display("SCAN ERROR chain %0d: the pattern never leaves scan_out[%0d]", chain, chain);
      else
        $display("SCAN ERROR chain %0d: %0d shift counts match the pattern", chain, -result - 1);
      if (result <= 0)
        failed = 1'b1;
    end
    $display(failed ? "SCAN BENCH FAIL" : "SCAN BENCH DONE");
    if (failed)
      $error("scan bench failed");
    $finish;
  end

endmodule
