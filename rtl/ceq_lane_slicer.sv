// Axis slicer

module ceq_lane_slicer (
  input  logic [15:0] value,
  input  logic [4:0]  amount,
  input  logic [4:0]  upper,
  output logic [5:0]  index
);

  // Divide by twice the grid step
  logic signed [15:0] step;

  assign step = $signed(value) >>> amount;

  // Limit to the stream's QAM order
  logic signed [15:0] high;
  logic signed [15:0] low;
  logic [5:0]         limited;

  assign high = $signed({11'd0, upper});
  assign low = ~high;

  always_comb begin
    if (step > high) begin
      limited = high[5:0];
    end else if (step < low) begin
      limited = low[5:0];
    end else begin
      limited = step[5:0];
    end
  end

  // Offset the level index by 32
  assign index = {~limited[5], limited[4:0]};

endmodule
