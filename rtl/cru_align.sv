// Cross stream alignment buffer

module cru_align (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               srst_n,
  input  logic               bist_active,
  input  logic               bist_end,
  input  logic               offset_wr,
  input  logic [7:0]         offset,
  input  logic               x_vld0,
  input  logic               x_frm0,
  input  logic signed [11:0] x_i0,
  input  logic signed [11:0] x_q0,
  input  logic               m_vld0,
  input  logic               bist_en,
  input  logic               bist_a_men,
  input  logic               bist_a_wen,
  input  logic               bist_a_ren,
  input  logic               bist_b_men,
  input  logic               bist_b_wen,
  input  logic               bist_b_ren,
  input  logic [7:0]         bist_addr,
  input  logic [31:0]        bist_din,
  output logic [31:0]        align_a_rq,
  output logic [31:0]        align_b_rq,
  output logic               a_vld6,
  output logic               a_frm6,
  output logic signed [11:0] a_i6,
  output logic signed [11:0] a_q6
);

  logic        write;
  logic        restart;
  logic [8:0]  write_count;
  logic [7:0]  fill;
  logic [8:0]  target1;
  logic [8:0]  target2;
  logic [8:0]  target3;
  logic [8:0]  target4;
  logic        pending1;
  logic        pending2;
  logic        pending3;
  logic        pending4;
  logic        read;
  logic [8:0]  distance;
  logic        in_window;
  logic        repeated;
  logic [8:0]  last_target;
  logic        last_valid;
  logic [8:0]  live;
  logic        take;
  logic        found;
  (* keep *) logic [1:0] aligned_c;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Write strobe and restart
  assign write = x_vld0 & ~bist_active;
  assign restart = bist_end | offset_wr;

  // Count writes, which numbers the cross symbols
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_count <= '0;
    end else if (write) begin
      write_count <= write_count + 9'd1;
    end
  end

  // Count writes since the last restart, up to 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (restart) begin
      fill <= '0;
    end else if (write && fill != 8'd255) begin
      fill <= fill + 8'd1;
    end
  end

  // Compute the target sequence number and carry it
  always_ff @(posedge clk) begin
    target1 <= write_count + 9'd3 - {1'b0, offset};
    target2 <= target1;
    target3 <= target2;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      target4 <= '0;
    end else begin
      target4 <= target3;
    end
  end

  // Drop main symbols that see a restart before their read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending1 <= 1'b0;
      pending2 <= 1'b0;
      pending3 <= 1'b0;
    end else begin
      pending1 <= m_vld0 & ~bist_active & ~restart;
      pending2 <= pending1 & ~bist_active & ~restart;
      pending3 <= pending2 & ~bist_active & ~restart;
    end
  end

  // A restart at this edge clears the fill count, which already rejects the slot
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending4 <= 1'b0;
    end else begin
      pending4 <= pending3 & ~bist_active;
    end
  end

  // Accept an entry written since the restart and not yet overwritten, unless a restart comes with the read
  assign read = pending4 & ~bist_active;
  assign distance = write_count - target4;
  assign in_window = (distance != 9'd0) && (distance <= {1'b0, fill});

  // Refuse an entry that an earlier main symbol took. While the cross stream
  // stops, every main symbol gets the same target, and only the first may use
  // it. A repeat also retires every entry written before that main symbol was
  // captured, so that main symbols after the stop never pair with words from
  // before it.
  assign repeated = last_valid & (last_target == target4);
  assign take = read & in_window & ~repeated & (distance <= live) & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      aligned_c <= 2'b00;
    end else begin
      found <= take;
      aligned_c <= {2{found & ~bist_active}};
    end
  end

  // Remember the last target taken since the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_target <= '0;
    end else if (restart) begin
      last_valid <= 1'b0;
    end else if (take) begin
      last_valid <= 1'b1;
      last_target <= target4;
    end
  end

  // Count the entries written since the repeating symbol's capture, up to 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 9'd256;
    end else if (restart) begin
      live <= 9'd256;
    end else if (read && repeated) begin
      live <= distance - {1'b0, offset} + 9'd3 + {8'd0, write};
    end else if (write && live != 9'd256) begin
      live <= live + 9'd1;
    end
  end

  // Buffer
  cru_sram_2p u_mem (
    .clk        (clk),
    .a_men      (write),
    .a_wen      (write),
    .a_ren      (1'b0),
    .a_addr     (write_count[7:0]),
    .a_din      ({7'b0, x_frm0, x_q0, x_i0}),
    .b_men      (read),
    .b_wen      (1'b0),
    .b_ren      (read),
    .b_addr     (target4[7:0]),
    .b_din      (32'b0),
    .a_dout     (a_dout),
    .b_dout     (b_dout),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_ren (bist_a_ren),
    .bist_b_men (bist_b_men),
    .bist_b_wen (bist_b_wen),
    .bist_b_ren (bist_b_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  // Register both read ports at the pin edge
  always_ff @(posedge clk) begin
    align_a_rq <= a_dout;
    align_b_rq <= b_dout;
  end

  // Zero the aligned cross when it is not valid
  // The valid is held twice, one copy for each part, for fanout.
  assign a_vld6 = aligned_c[0];
  assign a_frm6 = aligned_c[0] & align_b_rq[24];
  assign a_i6 = align_b_rq[11:0] & {12{aligned_c[0]}};
  assign a_q6 = align_b_rq[23:12] & {12{aligned_c[1]}};

endmodule
