// Equalizer output rounding

module ceq_lane_round (
  input  logic [32:0] sum,
  output logic [15:0] value
);

  // Round half to even at bit 12
  logic [21:0] truncated;
  logic        increment;
  logic [21:0] rounded;

  assign truncated = {sum[32], sum[32:12]};
  assign increment = sum[11] & ((|sum[10:0]) | sum[12]);
  assign rounded = truncated + 22'(increment);

  // Saturate to 16 bits
  logic above;
  logic below;

  assign above = !rounded[21] && (|rounded[20:15]);
  assign below = rounded[21] && !(&rounded[20:15]);

  always_comb begin
    if (above) begin
      value = 16'h7fff;
    end else if (below) begin
      value = 16'h8000;
    end else begin
      value = rounded[15:0];
    end
  end

endmodule
