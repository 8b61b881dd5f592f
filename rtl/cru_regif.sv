// Register port interface

module cru_regif (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_s2,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_lvl,
  input  logic [31:0] rd_hold
);

  typedef enum logic [1:0] {
    IDLE,
    REQ,
    ACK
  } state_t;

  state_t state;
  logic   req_lvl;
  logic   ack_s2;
  logic   hold_en;
  logic   hold_clk;

  // Hold the request words
  // The clock gate opens only while idle and out of reset, so the words are
  // taken straight from the pins and stay fixed until the handshake ends.
  assign hold_en = (state == IDLE) & reg_rst_n;

  cru_clock_gate u_hold_gate (
    .clk     (reg_clk),
    .en      (hold_en),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Handshake on reg_clk
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      req_lvl <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= REQ;
            req_lvl <= 1'b1;
          end
        end
        REQ: begin
          if (ack_s2) begin
            state <= ACK;
            req_lvl <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= rd_hold;
          end
        end
        ACK: begin
          if (!ack_s2 && !reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
          end
        end
        default: begin
          state <= IDLE;
          req_lvl <= 1'b0;
          reg_ack <= 1'b0;
          reg_rdata <= '0;
        end
      endcase
    end
  end

  // Carry the request level to clk
  cru_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_lvl),
    .q     (req_s2)
  );

  // Carry the acknowledge level to reg_clk
  cru_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_lvl),
    .q     (ack_s2)
  );

endmodule
