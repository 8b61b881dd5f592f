// Register port tasks for the check benches

// Register addresses
localparam logic [7:0] REG_CTRL = 8'h01;
localparam logic [7:0] REG_OFFSET = 8'h02;
localparam logic [7:0] REG_STAGE_LOOP = 8'h03;
localparam logic [7:0] REG_STAGE_WIN = 8'h04;
localparam logic [7:0] REG_STAGE_LOCK = 8'h05;
localparam logic [7:0] REG_APPLY = 8'h06;
localparam logic [7:0] REG_STATUS = 8'h07;
localparam logic [7:0] REG_TABLE_ADDR = 8'h08;
localparam logic [7:0] REG_TABLE_DATA = 8'h09;
localparam logic [7:0] REG_FREQ = 8'h0A;
localparam logic [7:0] REG_PHASE = 8'h0B;
localparam logic [7:0] REG_LOCK_AVG = 8'h0C;
localparam logic [7:0] REG_TAP = 8'h10;

localparam int HANDSHAKE_LIMIT = 64;

// Run one four-phase access, driving on the falling edge of reg_clk
task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  int waited;
  @(negedge reg_clk);
  reg_req = 1'b1;
  reg_write = write;
  reg_addr = addr;
  reg_wdata = wdata;
  waited = 0;
  while (reg_ack !== 1'b1) begin
    @(negedge reg_clk);
    waited++;
    if (waited > HANDSHAKE_LIMIT) begin
      $display("no acknowledge for address %h after %0d reg_clk cycles", addr, waited);
      $error("register handshake stalled");
      $finish;
    end
  end
  rdata = reg_rdata;
  reg_req = 1'b0;
  waited = 0;
  while (reg_ack !== 1'b0) begin
    @(negedge reg_clk);
    waited++;
    if (waited > HANDSHAKE_LIMIT) begin
      $display("acknowledge for address %h stays high", addr);
      $error("register handshake stalled");
      $finish;
    end
  end
endtask

task automatic reg_put(input logic [7:0] addr, input logic [31:0] wdata);
  logic [31:0] unused;
  reg_access(1'b1, addr, wdata, unused);
endtask

task automatic reg_get(input logic [7:0] addr, output logic [31:0] rdata);
  reg_access(1'b0, addr, 32'd0, rdata);
endtask

// Load the quarter-wave table, {sin, cos} in Q1.14 rounded half away from zero
task automatic load_table();
  real angle;
  int cos_value;
  int sin_value;
  reg_put(REG_TABLE_ADDR, 32'd0);
  for (int index = 0; index < 256; index++) begin
    angle = 2.0 * 3.14159265358979323846 * index / 1024.0;
    cos_value = $rtoi($cos(angle) * 16384.0 + 0.5);
    sin_value = $rtoi($sin(angle) * 16384.0 + 0.5);
    reg_put(REG_TABLE_DATA, {sin_value[15:0], cos_value[15:0]});
    if (index % 64 == 63)
      $display("table: %0d of 256 words written at %0t", index + 1, $time);
  end
endtask

// Wait until the staged set has left the outputs
task automatic wait_applied();
  logic [31:0] value;
  int polls;
  polls = 0;
  do begin
    reg_get(REG_APPLY, value);
    polls++;
    if (polls > 200) begin
      $display("APPLY still reads %h after %0d polls", value, polls);
      $error("staged settings never took effect");
      $finish;
    end
  end while (value[0] !== 1'b0);
endtask
