// Axis slicer

module ceq_lane_slicer (
  input  logic [15:0] value,
  input  logic [2:0]  axis_bits,
  input  logic [3:0]  slicer_shift,
  output logic [5:0]  index
);

  // Divide by twice the grid step
  logic [4:0]         amount;
  logic signed [15:0] step;

  assign amount = {1'b0, slicer_shift} + 5'd1;
  assign step = $signed(value) >>> amount;

  // Limit to the stream's QAM order
  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic [5:0]         limited;

  always_comb begin
    case (axis_bits)
      3'd0, 3'd1: upper = 16'sd0;
      3'd2: upper = 16'sd1;
      3'd3: upper = 16'sd3;
      3'd4: upper = 16'sd7;
      3'd5: upper = 16'sd15;
      default: upper = 16'sd31;
    endcase
  end

  assign lower = ~upper;

  always_comb begin
    if (step > upper) begin
      limited = upper[5:0];
    end else if (step < lower) begin
      limited = lower[5:0];
    end else begin
      limited = step[5:0];
    end
  end

  // Offset the level index by 32
  assign index = {~limited[5], limited[4:0]};

endmodule
