// Square-QAM slicer

module cru_slicer (
  input  logic [2:0]         qam,
  input  logic signed [11:0] x,
  output logic signed [11:0] d,
  output logic signed [11:0] e
);

  // Decide on the grid of spacing 2^s, s = 11 - qam
  // The clamp to the outer points never binds for a 12-bit input, so the
  // decision keeps the bits above s and sets bit s-1, and the error is the low
  // s bits with bit s-1 inverted.
  always_comb begin
    case (qam)
      3'd0: begin
        d = {x[11], 1'b1, 10'd0};
        e = {{2{~x[10]}}, x[9:0]};
      end
      3'd1: begin
        d = {x[11:10], 1'b1, 9'd0};
        e = {{3{~x[9]}}, x[8:0]};
      end
      3'd2: begin
        d = {x[11:9], 1'b1, 8'd0};
        e = {{4{~x[8]}}, x[7:0]};
      end
      3'd3: begin
        d = {x[11:8], 1'b1, 7'd0};
        e = {{5{~x[7]}}, x[6:0]};
      end
      default: begin
        d = {x[11:7], 1'b1, 6'd0};
        e = {{6{~x[6]}}, x[5:0]};
      end
    endcase
  end

endmodule
