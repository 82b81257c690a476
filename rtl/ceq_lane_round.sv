// Equalizer output rounding

module ceq_lane_round (
  input  logic [32:0] sum,
  output logic [15:0] value
);

  // Form both candidates, truncated and raised by one
  // The round-half-even decision needs an 11-bit sticky OR, so it selects
  // between the candidates at the end rather than feeding the incrementer.
  logic [21:0] truncated;
  logic [21:0] raised;
  logic        increment;

  assign truncated = {sum[32], sum[32:12]};
  assign raised = truncated + 22'd1;
  assign increment = sum[11] & ((|sum[10:0]) | sum[12]);

  // Saturate each candidate to 16 bits
  logic [15:0] truncated_value;
  logic [15:0] raised_value;

  always_comb begin
    if (!truncated[21] && (|truncated[20:15])) begin
      truncated_value = 16'h7fff;
    end else if (truncated[21] && !(&truncated[20:15])) begin
      truncated_value = 16'h8000;
    end else begin
      truncated_value = truncated[15:0];
    end
  end

  always_comb begin
    if (!raised[21] && (|raised[20:15])) begin
      raised_value = 16'h7fff;
    end else if (raised[21] && !(&raised[20:15])) begin
      raised_value = 16'h8000;
    end else begin
      raised_value = raised[15:0];
    end
  end

  assign value = increment ? raised_value : truncated_value;

endmodule
