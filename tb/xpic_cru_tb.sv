// xpic_cru testbench

`timescale 1ns / 1ps

module xpic_cru_tb;

  localparam int CLK_LINES = 32768;
  localparam int REG_LINES = 16384;
  localparam int REPORT_LIMIT = 12;
  localparam int PROGRESS_STEP = 2000;

  // run selection and clock period
  string test = "workload";
  string folder;
  real period_ns = 7.5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit running = 1'b0;

  // ports
  logic rst_n;
  logic main_valid;
  logic [11:0] main_i;
  logic [11:0] main_q;
  logic cross_valid;
  logic cross_frame;
  logic [11:0] cross_i;
  logic [11:0] cross_q;
  wire out_valid;
  wire out_lock;
  wire [11:0] out_i;
  wire [11:0] out_q;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic bist_en;
  logic [2:0] bist_sel;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [31:0] bist_din;
  wire [31:0] bist_dout;

  xpic_cru dut (
    .clk(clk),
    .rst_n(rst_n),
    .main_valid(main_valid),
    .main_i(main_i),
    .main_q(main_q),
    .cross_valid(cross_valid),
    .cross_frame(cross_frame),
    .cross_i(cross_i),
    .cross_q(cross_q),
    .out_valid(out_valid),
    .out_lock(out_lock),
    .out_i(out_i),
    .out_q(out_q),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout)
  );

  // vectors, one line per rising edge of each clock
  logic [183:0] clk_lines [CLK_LINES];
  logic [91:0] reg_lines [REG_LINES];
  logic [31:0] info [6];

  int clk_count;
  int reg_count;
  int clk_index;
  int reg_index;
  int mismatches;
  int tag_edge;
  int window_start;
  int window_length;
  int window_valid;
  int latency;
  bit failed;

  task automatic fail(input string text);
    $display("BENCH ERROR %s", text);
    failed = 1'b1;
  endtask

  task automatic report(input string domain, input int line, input string name, input logic [31:0] expected,
                        input logic [31:0] got);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH %s line %0d at %0t ps: %s expected %h got %h", domain, line, $time, name, expected, got);
  endtask

  // drive inputs of one line
  task automatic drive_clk(input int line);
    logic [183:0] v;
    v = clk_lines[line];
    rst_n = v[180];
    main_valid = v[176];
    main_i = v[175:164];
    main_q = v[163:152];
    cross_valid = v[148];
    cross_frame = v[144];
    cross_i = v[143:132];
    cross_q = v[131:120];
    bist_en = v[116];
    bist_sel = v[114:112];
    bist_men = v[110];
    bist_wen = v[109];
    bist_ren = v[108];
    bist_addr = v[107:100];
    bist_din = v[99:68];
    scan_in = line[7:0];
  endtask

  task automatic drive_reg(input int line);
    logic [91:0] v;
    v = reg_lines[line];
    reg_rst_n = v[88];
    reg_req = v[84];
    reg_write = v[80];
    reg_addr = v[79:72];
    reg_wdata = v[71:40];
  endtask

  // compare outputs registered at one edge
  task automatic compare_clk(input int line);
    logic [183:0] v;
    v = clk_lines[line];
    if (!v[0]) begin
      if (out_valid !== v[64]) report("clk", line, "out_valid", 32'(v[64]), 32'(out_valid));
      if (out_lock !== v[60]) report("clk", line, "out_lock", 32'(v[60]), 32'(out_lock));
      if (out_i !== v[59:48]) report("clk", line, "out_i", 32'(v[59:48]), 32'(out_i));
      if (out_q !== v[47:36]) report("clk", line, "out_q", 32'(v[47:36]), 32'(out_q));
      if (scan_out !== 8'h00) report("clk", line, "scan_out", 32'h0, 32'(scan_out));
    end
    if (!v[1] && bist_dout !== v[35:4]) report("clk", line, "bist_dout", v[35:4], bist_dout);
  endtask

  task automatic compare_reg(input int line);
    logic [91:0] v;
    v = reg_lines[line];
    if (!v[0]) begin
      if (reg_ack !== v[36]) report("reg", line, "reg_ack", 32'(v[36]), 32'(reg_ack));
      if (reg_rdata !== v[35:4]) report("reg", line, "reg_rdata", v[35:4], reg_rdata);
    end
  endtask

  // measure throughput and latency from the outputs
  task automatic measure(input int line);
    if (tag_edge == 0)
      return;
    if (line > tag_edge && latency < 0 && out_valid === 1'b1)
      latency = line - tag_edge;
    if (line >= window_start && line < window_start + window_length && out_valid === 1'b1)
      window_valid++;
  endtask

  task automatic finish_run();
    real rate;
    running = 1'b0;
    $display("FIGURE cycles %0d", clk_count);
    if (tag_edge != 0) begin
      rate = real'(window_valid) / real'(window_length);
      $display("FIGURE symbols_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", latency);
      if (rate < 1.0)
        fail($sformatf("throughput %0.4f symbols per cycle is below 1.0", rate));
      if (latency != 160)
        fail($sformatf("latency %0d cycles differs from 160", latency));
    end
    if (mismatches > 0)
      fail($sformatf("%0d mismatches against the vectors", mismatches));
    if (failed) begin
      $display("BENCH FAIL");
      $error("xpic_cru testbench failed in run %s", test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // load the run and start the clocks
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = {"tests/cases/", test};
    $display("run %s from %s, clk period %0.3f ns", test, folder, period_ns);
    info[0] = '0;
    $readmemh({folder, "/info.hex"}, info);
    clk_count = info[0];
    reg_count = info[1];
    tag_edge = info[3];
    window_start = info[4];
    window_length = info[5];
    latency = -1;
    if (clk_count <= 0 || clk_count > CLK_LINES || reg_count <= 0 || reg_count > REG_LINES) begin
      fail($sformatf("no usable vectors in %s", folder));
      $display("BENCH FAIL");
      $error("xpic_cru testbench could not load run %s", test);
      $finish;
    end
    if (info[2] != 32'(int'(period_ns * 1000.0))) begin
      fail($sformatf("vectors are for a %0d ps clock, the run asks for %0.3f ns", info[2], period_ns));
      $display("BENCH FAIL");
      $error("xpic_cru testbench clock period does not match run %s", test);
      $finish;
    end
    $readmemh({folder, "/clk.hex"}, clk_lines);
    $readmemh({folder, "/reg.hex"}, reg_lines);
    clk_index = 0;
    reg_index = 0;

    // Start with both resets high so that their assertion is an edge, which the asynchronous
    // clears of registers on closed clock gates need in simulation.
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
    drive_clk(0);
    drive_reg(0);
    running = 1'b1;
  end

  // Start clk with a rising edge at half a period and reg_clk at 5 ns, so that no two rising edges
  // of the two clocks come closer than 1.25 ns. The vectors assume exactly these edges.
  initial begin
    wait (running);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (running);
    #5.0;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  // compare, then drive, at each falling edge
  always @(negedge clk) begin
    if (running) begin
      compare_clk(clk_index);
      measure(clk_index);
      clk_index++;
      if (clk_index % PROGRESS_STEP == 0)
        $display("progress %s: %0d of %0d clk cycles, %0d mismatches", test, clk_index, clk_count, mismatches);
      if (clk_index == clk_count)
        finish_run();
      else
        drive_clk(clk_index);
    end
  end

  always @(negedge reg_clk) begin
    if (running && reg_index < reg_count) begin
      compare_reg(reg_index);
      reg_index++;
      if (reg_index < reg_count)
        drive_reg(reg_index);
    end
  end

  // watchdog
  initial begin
    wait (running);
    #((real'(clk_count) + 200.0) * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("xpic_cru testbench watchdog expired in run %s", test);
    $finish;
  end

endmodule
