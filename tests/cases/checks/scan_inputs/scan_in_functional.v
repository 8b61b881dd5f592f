// Scan input that also feeds a functional pin

module scan_in_functional (clk, rst_n, scan_en, scan_in, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  input data_in;
  output data_out;
  wire scan_net;
  wire enable_net;
  wire first_q;
  wire mixed;

  sg13g2_buf_2 scan_buffer (.A(scan_in[0]), .X(scan_net));
  sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable_net));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(data_in), .SCD(scan_net), .SCE(enable_net), .Q(first_q));
  sg13g2_nand2_1 leak (.A(scan_net), .B(first_q), .Y(mixed));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(mixed), .SCD(scan_in[1]), .SCE(enable_net), .Q(data_out));
endmodule
