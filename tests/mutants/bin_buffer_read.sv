// Read register of a bin buffer

// The macro's words are left out: a read returns the addressed word, which the harness gives as a free input.
module bin_buffer_read (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [127:0] addressed_word,
  output logic [127:0] read_data
);

  logic macro_clk;

  ceq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    if (enable && !write) begin
      read_data <= addressed_word;
    end
  end

endmodule
