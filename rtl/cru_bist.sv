// SRAM BIST collar

module cru_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,

  // BIST port
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout,

  // Mode to the units
  output logic        bist_active,
  output logic        bist_end,

  // Memory BIST pins
  output logic        mem_bist_en,
  output logic        align_a_men,
  output logic        align_b_men,
  output logic        table_men,
  output logic        hist_a_men,
  output logic        hist_b_men,
  output logic        sym_a_men,
  output logic        sym_b_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,

  // Read registers at the memory pins
  input  logic [31:0] align_a_rq,
  input  logic [31:0] align_b_rq,
  input  logic [31:0] table_rq,
  input  logic [31:0] hist_a_rq,
  input  logic [31:0] hist_b_rq,
  input  logic [31:0] sym_a_rq,
  input  logic [31:0] sym_b_rq
);

  logic        q1;
  logic        q2;
  logic        q3;
  logic        q4;
  logic [2:0]  sel_q;
  logic        men_q;
  logic        open;
  logic        read;
  logic        read_d1;
  logic        read_d2;
  logic [2:0]  sel_d1;
  logic [2:0]  sel_d2;
  logic [31:0] read_word;

  // Capture the port
  // These take the pins with no logic in front and have no reset. Nothing
  // reaches a memory from them until q2 and q3, which are reset, are high.
  always_ff @(posedge clk) begin
    q1 <= bist_en;
    sel_q <= bist_sel;
    men_q <= bist_men;
    mem_wen <= bist_wen;
    mem_ren <= bist_ren;
    mem_addr <= bist_addr;
    mem_din <= bist_din;
  end

  // Delay the enable
  // q2 drives every macro's BIST_EN pin, so it takes the synchronous reset.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      q2 <= 1'b0;
      q3 <= 1'b0;
    end else begin
      q2 <= q1;
      q3 <= q2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q4 <= 1'b0;
    end else begin
      q4 <= q3;
    end
  end

  assign bist_active = q1 | q2 | q3;
  assign bist_end = q4 & ~bist_active;
  assign mem_bist_en = q2;

  // Gate the port enables
  // Requiring q1 to q3 keeps every access out of the cycles next to a
  // change of BIST_EN, which the macros forbid.
  assign open = q1 & q2 & q3 & men_q;

  assign align_a_men = open & (sel_q == 3'd0);
  assign align_b_men = open & (sel_q == 3'd1);
  assign table_men = open & (sel_q == 3'd2);
  assign hist_a_men = open & (sel_q == 3'd3);
  assign hist_b_men = open & (sel_q == 3'd4);
  assign sym_a_men = open & (sel_q == 3'd5);
  assign sym_b_men = open & (sel_q == 3'd6);

  // Follow a read to its read register
  assign read = open & mem_ren & (sel_q != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      sel_d1 <= 3'd0;
      sel_d2 <= 3'd0;
    end else begin
      read_d1 <= read;
      read_d2 <= read_d1;
      sel_d1 <= sel_q;
      sel_d2 <= sel_d1;
    end
  end

  // Select the read register
  always_comb begin
    case (sel_d2)
      3'd0: read_word = align_a_rq;
      3'd1: read_word = align_b_rq;
      3'd2: read_word = table_rq;
      3'd3: read_word = hist_a_rq;
      3'd4: read_word = hist_b_rq;
      3'd5: read_word = sym_a_rq;
      default: read_word = sym_b_rq;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else if (read_d2) begin
      bist_dout <= read_word;
    end
  end

endmodule
