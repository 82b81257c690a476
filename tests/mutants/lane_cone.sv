// Lane cone of a mutant

module lane_cone
  import ceq_pkg::*;
#(
  parameter bit MUTANT = 1'b1,
  parameter bit EVERY_OUTPUT = 1'b0
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cycle,
  input  descriptor_t      descriptor_in,
  input  logic [3:0][31:0] bins_in,
  input  logic [1:0][27:0] coef_bus,
  input  logic [3:0][2:0]  axis_bits,
  input  logic [3:0][3:0]  slicer_shift
);

  // Original and mutated lane on the same inputs
  descriptor_t      original_descriptor;
  logic [3:0][31:0] original_x;
  logic [3:0][11:0] original_decision;
  logic [47:0]      original_cross;
  logic [27:0]      original_gram;
  logic             original_active;
  descriptor_t      mutant_descriptor;
  logic [3:0][31:0] mutant_x;
  logic [3:0][11:0] mutant_decision;
  logic [47:0]      mutant_cross;
  logic [27:0]      mutant_gram;
  logic             mutant_active;

  ceq_lane u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .descriptor_in     (descriptor_in),
    .bins_in           (bins_in),
    .coef_bus          (coef_bus),
    .axis_bits         (axis_bits),
    .slicer_shift      (slicer_shift),
    .vector_descriptor (original_descriptor),
    .vector_x          (original_x),
    .vector_decision   (original_decision),
    .cross_product     (original_cross),
    .gram_product      (original_gram),
    .active            (original_active)
  );

  ceq_lane_mutant #(.MUTANT(MUTANT)) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .descriptor_in     (descriptor_in),
    .bins_in           (bins_in),
    .coef_bus          (coef_bus),
    .axis_bits         (axis_bits),
    .slicer_shift      (slicer_shift),
    .vector_descriptor (mutant_descriptor),
    .vector_x          (mutant_x),
    .vector_decision   (mutant_decision),
    .cross_product     (mutant_cross),
    .gram_product      (mutant_gram),
    .active            (mutant_active)
  );

  // Track the reset and the round count
  // Each step of the proof is one edge of the lane's gated clock, so a stopped lane takes no steps.
  logic       reset_seen = 1'b0;
  logic [3:0] last_cycle;
  logic       busy;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    last_cycle <= cycle;
  end

  assign busy = u_original.equalize_descriptor.valid || u_original.middle_descriptor.valid || original_descriptor.valid;

  // Start in reset
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Take an edge outside reset only while the lane asks for its clock
  always_comb begin
    if (!EVERY_OUTPUT && rst_n) begin
      assume (original_active);
    end
  end

  // Advance the round count by one between edges while the lane holds a vector
  always_comb begin
    if (!EVERY_OUTPUT && rst_n && busy) begin
      assume (cycle == last_cycle + 4'd1);
    end
  end

  // Compare the descriptors, which decide the gate and qualify the data
  always_comb begin
    if (reset_seen) begin
      assert (u_mutant.equalize_descriptor == u_original.equalize_descriptor);
      assert (u_mutant.middle_descriptor == u_original.middle_descriptor);
      assert (mutant_descriptor == original_descriptor);
      assert (mutant_active == original_active);
    end
  end

  // Compare the data that the engine reads, which it reads only beside a valid descriptor
  always_comb begin
    if (reset_seen && (EVERY_OUTPUT || original_descriptor.valid)) begin
      assert (mutant_x == original_x);
      assert (mutant_decision == original_decision);
    end
  end

  // Compare the operands of the products registered at the next edge, while that edge keeps a valid descriptor
  // The products are the same logic of these operands in both lanes, which the merge of the two netlists checks, so
  // comparing the operands here keeps the multipliers out of the proof.
  logic next_valid;

  assign next_valid = (u_original.phase == 4'd7) ? u_original.middle_descriptor.valid : original_descriptor.valid;

  always_comb begin
    if (reset_seen && (EVERY_OUTPUT || next_valid)) begin
      assert (u_mutant.cross_real_digits == u_original.cross_real_digits);
      assert (u_mutant.cross_imag_digits == u_original.cross_imag_digits);
      assert (u_mutant.gram_first_level == u_original.gram_first_level);
      assert (u_mutant.gram_second_level == u_original.gram_second_level);
    end
  end

  // Compare the products themselves only where the lanes are the same logic throughout
  always_comb begin
    if (reset_seen && EVERY_OUTPUT) begin
      assert (mutant_cross == original_cross);
      assert (mutant_gram == original_gram);
    end
  end

  // Show that traffic reaches the outputs and that the mutation changes the lane's state
  always_comb begin
    if (reset_seen && !EVERY_OUTPUT) begin
      cover (original_descriptor.valid);
      cover (MUTANT && u_mutant.staged_decision != u_original.staged_decision);
    end
  end

endmodule
