// Symbol lane

module ceq_lane
  import ceq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cycle,
  input  descriptor_t      descriptor_in,
  input  logic [3:0][31:0] bins_in,
  input  logic [1:0][27:0] coef_bus,
  input  logic [3:0][2:0]  axis_bits,
  input  logic [3:0][3:0]  slicer_shift,
  output descriptor_t      vector_descriptor,
  output logic [3:0][31:0] vector_x,
  output logic [3:0][11:0] vector_decision,
  output logic [47:0]      cross_product,
  output logic [27:0]      gram_product,
  output logic             active
);

  // Level of a decision index, 2i - 63 as 7-bit two's complement
  function automatic logic [6:0] level(input logic [5:0] index);
    return {~index[5], index[4:0], 1'b1};
  endfunction

  // Radix-4 Booth digits {minus, double, single} of a decision level
  function automatic logic [3:0][2:0] level_digits(input logic [5:0] index);
    logic [8:0]      extended;
    logic [3:0][2:0] digits;
    extended = {~index[5], ~index[5], index[4:0], 1'b1, 1'b0};
    for (int k = 0; k < 4; k++) begin
      digits[k][0] = extended[2*k+1] ^ extended[2*k];
      digits[k][1] = (extended[2*k+2 -: 3] == 3'b100) || (extended[2*k+2 -: 3] == 3'b011);
      digits[k][2] = extended[2*k+2];
    end
    return digits;
  endfunction

  // Keep a local copy of the round cycle
  // The copy is right in every cycle after the first edge of a run, and a
  // run always starts at the end of cycle 15, so only the round end is
  // decoded from the sequencer's count. This keeps the shared count off the
  // lane's wide select paths.
  logic [3:0] phase;
  logic       round_end;
  logic       output_load;

  always_ff @(posedge clk) begin
    phase <= cycle + 4'd1;
  end

  assign round_end = (cycle == 4'd15);
  assign output_load = (phase == 4'd7);

  // Track the vector through equalize, slice and product rounds
  descriptor_t equalize_descriptor;
  descriptor_t middle_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalize_descriptor <= '0;
      middle_descriptor <= '0;
      vector_descriptor <= '0;
    end else begin
      if (round_end) begin
        equalize_descriptor <= descriptor_in;
        middle_descriptor <= equalize_descriptor;
      end
      if (output_load) begin
        vector_descriptor <= middle_descriptor;
      end
    end
  end

  assign active = (descriptor_in.valid && round_end) || equalize_descriptor.valid || middle_descriptor.valid || vector_descriptor.valid;

  // Keep the bins for the products
  // Antennas 2 and 3 are still in use for the previous vector's products
  // when the next bins arrive, so they pass through one more register.
  logic [3:0][31:0] equalize_bins;
  logic [3:2][31:0] middle_bins;
  logic [3:0][31:0] product_bins;

  always_ff @(posedge clk) begin
    if (round_end) begin
      equalize_bins <= bins_in;
      middle_bins <= equalize_bins[3:2];
      product_bins[1:0] <= equalize_bins[1:0];
    end
    if (output_load) begin
      product_bins[3:2] <= middle_bins;
    end
  end

  // Copy the broadcast coefficient as Booth digits, and pick its antenna's bin
  // The encoding and the triple of the bin are formed here, ahead of the
  // multipliers, to keep the first multiply stage to three adder levels.
  logic [31:0]     selected_bin;
  logic [4:0][4:0] real_digits_next;
  logic [4:0][4:0] imag_digits_next;
  logic [1:0][17:0] triple_next;
  logic [4:0][4:0] real_digits;
  logic [4:0][4:0] imag_digits;
  logic [1:0][15:0] single;
  logic [1:0][17:0] triple;
  logic [27:0]     selected_coefficient;

  assign selected_coefficient = coef_bus[equalize_descriptor.subcarrier[0]];
  assign selected_bin = equalize_bins[phase[1:0]];

  ceq_lane_booth u_booth_real (.coefficient(selected_coefficient[13:0]), .digits(real_digits_next));
  ceq_lane_booth u_booth_imag (.coefficient(selected_coefficient[27:14]), .digits(imag_digits_next));

  for (genvar part = 0; part < 2; part++) begin : multiple
    assign triple_next[part] = 18'($signed(selected_bin[16*part +: 16])) + {selected_bin[16*part+15], selected_bin[16*part +: 16], 1'b0};
  end

  always_ff @(posedge clk) begin
    real_digits <= real_digits_next;
    imag_digits <= imag_digits_next;
    single[0] <= selected_bin[15:0];
    single[1] <= selected_bin[31:16];
    triple <= triple_next;
  end

  // Form the four real products in carry-save form
  logic [3:0][30:0] product_sum;
  logic [3:0][30:0] product_carry;
  logic [3:0][30:0] partial_sum;
  logic [3:0][30:0] partial_carry;

  ceq_lane_product u_real_real (
    .digits(real_digits),
    .single(single[0]),
    .triple(triple[0]),
    .negate(1'b0),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  ceq_lane_product u_imag_imag (
    .digits(imag_digits),
    .single(single[1]),
    .triple(triple[1]),
    .negate(1'b1),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  ceq_lane_product u_real_imag (
    .digits(real_digits),
    .single(single[1]),
    .triple(triple[1]),
    .negate(1'b0),
    .sum(product_sum[2]),
    .carry(product_carry[2])
  );

  ceq_lane_product u_imag_real (
    .digits(imag_digits),
    .single(single[0]),
    .triple(triple[0]),
    .negate(1'b0),
    .sum(product_sum[3]),
    .carry(product_carry[3])
  );

  always_ff @(posedge clk) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  // Add the carry-save pairs into the complex product
  logic [30:0] real_sum;
  logic [30:0] real_carry;
  logic [30:0] real_sum_final;
  logic [30:0] real_carry_final;
  logic [30:0] imag_sum;
  logic [30:0] imag_carry;
  logic [30:0] imag_sum_final;
  logic [30:0] imag_carry_final;
  logic [30:0] complex_real;
  logic [30:0] complex_imag;

  ceq_lane_csa #(.WIDTH(31)) u_real_first (.a(partial_sum[0]), .b(partial_carry[0]), .c(partial_sum[1]), .sum(real_sum), .carry(real_carry));
  ceq_lane_csa #(.WIDTH(31)) u_real_second (.a(real_sum), .b(real_carry), .c(partial_carry[1]), .sum(real_sum_final), .carry(real_carry_final));
  ceq_lane_csa #(.WIDTH(31)) u_imag_first (.a(partial_sum[2]), .b(partial_carry[2]), .c(partial_sum[3]), .sum(imag_sum), .carry(imag_carry));
  ceq_lane_csa #(.WIDTH(31)) u_imag_second (.a(imag_sum), .b(imag_carry), .c(partial_carry[3]), .sum(imag_sum_final), .carry(imag_carry_final));

  always_ff @(posedge clk) begin
    complex_real <= real_sum_final + real_carry_final;
    complex_imag <= imag_sum_final + imag_carry_final;
  end

  // Accumulate the stream over its four antennas
  // The first antenna of a stream reaches this stage in cycles 3, 7, 11 and 15.
  logic        stream_start;
  logic [32:0] accumulator_real;
  logic [32:0] accumulator_imag;

  assign stream_start = (phase[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    accumulator_real <= (stream_start ? 33'd0 : accumulator_real) + 33'($signed(complex_real));
    accumulator_imag <= (stream_start ? 33'd0 : accumulator_imag) + 33'($signed(complex_imag));
  end

  // Round each finished stream, and note its slicer settings
  logic [1:0]       rounded_stream;
  logic [15:0]      rounded_real;
  logic [15:0]      rounded_imag;
  logic [3:0][31:0] staged_x;
  logic [31:0]      slice_x;
  logic [4:0]       slice_amount;
  logic [4:0]       slice_upper;

  assign rounded_stream = phase[3:2] - 2'd1;

  ceq_lane_round u_round_real (.sum(accumulator_real), .value(rounded_real));
  ceq_lane_round u_round_imag (.sum(accumulator_imag), .value(rounded_imag));

  always_ff @(posedge clk) begin
    if (stream_start) begin
      staged_x[rounded_stream] <= {rounded_imag, rounded_real};
      slice_x <= {rounded_imag, rounded_real};
      slice_amount <= {1'b0, slicer_shift[rounded_stream]} + 5'd1;
      case (axis_bits[rounded_stream])
        3'd0, 3'd1: slice_upper <= 5'd0;
        3'd2: slice_upper <= 5'd1;
        3'd3: slice_upper <= 5'd3;
        3'd4: slice_upper <= 5'd7;
        3'd5: slice_upper <= 5'd15;
        default: slice_upper <= 5'd31;
      endcase
    end
  end

  // Slice each stream one cycle after its rounding
  logic        slice_load;
  logic [1:0]  slice_stream;
  logic [5:0]  slice_real;
  logic [5:0]  slice_imag;
  logic [3:0][11:0] staged_decision;

  assign slice_load = (phase[1:0] == 2'd0);
  assign slice_stream = phase[3:2] - 2'd2;

  ceq_lane_slicer u_slice_real (
    .value(slice_x[15:0]),
    .amount(slice_amount),
    .upper(slice_upper),
    .index(slice_real)
  );

  ceq_lane_slicer u_slice_imag (
    .value(slice_x[31:16]),
    .amount(slice_amount),
    .upper(slice_upper),
    .index(slice_imag)
  );

  always_ff @(posedge clk) begin
    if (slice_load) begin
      staged_decision[slice_stream] <= {slice_imag, slice_real};
    end
  end

  // Present the finished vector for one round
  always_ff @(posedge clk) begin
    if (output_load) begin
      vector_x <= staged_x;
      vector_decision <= staged_decision;
    end
  end

  // Decode the operand selects of product j three cycles ahead of its output
  // Products 0 and 1 are selected before the vector reaches the output
  // registers, so they read the staged decisions.
  logic [3:0] select_index;
  logic [1:0] next_first;
  logic [1:0] next_second;
  logic [1:0] cross_antenna;
  logic [1:0] cross_stream;
  logic [1:0] gram_first;
  logic [1:0] gram_second;
  logic       use_staged;

  assign select_index = phase + 4'd11;

  always_comb begin
    case (select_index)
      4'd0: {next_first, next_second} = {2'd0, 2'd0};
      4'd1: {next_first, next_second} = {2'd0, 2'd1};
      4'd2: {next_first, next_second} = {2'd0, 2'd2};
      4'd3: {next_first, next_second} = {2'd0, 2'd3};
      4'd4: {next_first, next_second} = {2'd1, 2'd1};
      4'd5: {next_first, next_second} = {2'd1, 2'd2};
      4'd6: {next_first, next_second} = {2'd1, 2'd3};
      4'd7: {next_first, next_second} = {2'd2, 2'd2};
      4'd8: {next_first, next_second} = {2'd2, 2'd3};
      default: {next_first, next_second} = {2'd3, 2'd3};
    endcase
  end

  always_ff @(posedge clk) begin
    cross_antenna <= select_index[3:2];
    cross_stream <= select_index[1:0];
    gram_first <= next_first;
    gram_second <= next_second;
    use_staged <= (select_index[3:1] == 3'b000);
  end

  // Select the operands two cycles ahead of the output
  logic [3:0][11:0] decision_source;
  logic [31:0]      cross_bin;
  logic [3:0][2:0]  cross_real_digits;
  logic [3:0][2:0]  cross_imag_digits;
  logic [13:0]      gram_first_level;
  logic [13:0]      gram_second_level;

  assign decision_source = use_staged ? staged_decision : vector_decision;

  always_ff @(posedge clk) begin
    cross_bin <= product_bins[cross_antenna];
    cross_real_digits <= level_digits(decision_source[cross_stream][5:0]);
    cross_imag_digits <= level_digits(decision_source[cross_stream][11:6]);
    gram_first_level[6:0] <= level(decision_source[gram_first][5:0]);
    gram_first_level[13:7] <= level(decision_source[gram_first][11:6]);
    gram_second_level[6:0] <= level(decision_source[gram_second][5:0]);
    gram_second_level[13:7] <= level(decision_source[gram_second][11:6]);
  end

  // Multiply bin by conjugate decision, and decision by conjugate decision
  logic [23:0]        cross_real;
  logic [23:0]        cross_imag;
  logic signed [13:0] gram_real;
  logic signed [13:0] gram_imag;

  ceq_lane_dot u_cross_real (
    .first_bin(cross_bin[15:0]),
    .first_digits(cross_real_digits),
    .second_bin(cross_bin[31:16]),
    .second_digits(cross_imag_digits),
    .negate_second(1'b0),
    .value(cross_real)
  );

  ceq_lane_dot u_cross_imag (
    .first_bin(cross_bin[31:16]),
    .first_digits(cross_real_digits),
    .second_bin(cross_bin[15:0]),
    .second_digits(cross_imag_digits),
    .negate_second(1'b1),
    .value(cross_imag)
  );

  assign gram_real = $signed(gram_first_level[6:0]) * $signed(gram_second_level[6:0]) + $signed(gram_first_level[13:7]) * $signed(gram_second_level[13:7]);
  assign gram_imag = $signed(gram_first_level[13:7]) * $signed(gram_second_level[6:0]) - $signed(gram_first_level[6:0]) * $signed(gram_second_level[13:7]);

  always_ff @(posedge clk) begin
    cross_product <= {cross_imag, cross_real};
    gram_product <= {gram_imag, gram_real};
  end

endmodule
