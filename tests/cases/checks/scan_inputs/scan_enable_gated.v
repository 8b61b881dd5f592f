// Scan enable gated by logic ahead of a scan input's flip-flop

module scan_enable_gated (clk, rst_n, scan_en, test_mode, scan_in, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  input data_in;
  output data_out;
  wire enable_net;

  sg13g2_or2_1 enable_gate (.A(scan_en), .B(test_mode), .X(enable_net));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(data_in), .SCD(scan_in[0]), .SCE(enable_net), .Q(data_out));
endmodule
