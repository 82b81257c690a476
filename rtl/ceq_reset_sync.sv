// Reset synchronizer

module ceq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_stage;
  logic reset_registered;

  // Clear the first stage at once and release it at the next edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
    end
  end

  // The output is registered both ways. The logic behind it takes an asserting reset one edge after the port
  // outputs are forced low beside the pins, so no port can complete a handshake that the logic has not taken.
  always_ff @(posedge clk) begin
    reset_registered <= reset_stage;
  end

  assign reset_out_n = reset_registered;

endmodule
