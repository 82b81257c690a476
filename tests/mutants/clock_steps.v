// Clock step monitor

// Marks the first step of the proof, and every step at which clk kept its value, for the harness's assumptions.
module clock_steps (
  input  clk,
  output first,
  output toggles
);

  reg past_clk;
  reg started = 1'b0;

  always @($global_clock) begin
    past_clk <= clk;
    started <= 1'b1;
  end

  assign first = !started;
  assign toggles = !started || (clk != past_clk);

endmodule
