// Checks of the cone proofs' assumptions

// Counts each lane edge outside reset, and flags one at which the lane did not ask for its clock, or at which the
// round count did not advance by one while the lane held a vector.
module lane_environment_check
  import ceq_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  cycle,
  input logic [3:0]  phase,
  input logic        active,
  input descriptor_t equalize_descriptor,
  input descriptor_t middle_descriptor,
  input descriptor_t vector_descriptor
);

  int edges = 0;
  int busy_edges = 0;
  int violations = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      edges <= edges + 1;
      if (active !== 1'b1) begin
        $display("ENVIRONMENT VIOLATION %m at %0t: a lane edge while the lane is not active", $time);
        violations <= violations + 1;
      end
      if (equalize_descriptor.valid || middle_descriptor.valid || vector_descriptor.valid) begin
        busy_edges <= busy_edges + 1;
        if (cycle !== phase) begin
          $display("ENVIRONMENT VIOLATION %m at %0t: round count %0d where the lane expects %0d", $time, cycle, phase);
          violations <= violations + 1;
        end
      end
    end
  end

  final begin
    $display("ENVIRONMENT %m: %0d lane edges, %0d with a vector, %0d violations", edges, busy_edges, violations);
  end

endmodule

// Counts the core edges after the first reset, and flags one at which a bin buffer is written while the fetch reads.
module fetch_environment_check (
  input logic core_gclk,
  input logic rst_n,
  input logic bin_write,
  input logic fetch_read
);

  logic reset_seen = 1'b0;
  int edges = 0;
  int reads = 0;
  int violations = 0;

  always @(posedge core_gclk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      edges <= edges + 1;
      if (fetch_read === 1'b1) begin
        reads <= reads + 1;
      end
      if (bin_write === 1'b1 && fetch_read === 1'b1) begin
        $display("ENVIRONMENT VIOLATION %m at %0t: a bin write at a fetch read", $time);
        violations <= violations + 1;
      end
    end
  end

  final begin
    $display("ENVIRONMENT %m: %0d core edges, %0d fetch reads, %0d violations", edges, reads, violations);
  end

endmodule

bind ceq_lane lane_environment_check u_lane_environment_check (.*);
bind ceq_engine fetch_environment_check u_fetch_environment_check (.*);
