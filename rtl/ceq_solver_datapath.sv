// Solver complex multiply pipeline

module ceq_solver_datapath #(
  parameter bit GRAM = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [1:0]  issue_kind,
  input  logic [1:0]  issue_mode,
  input  logic [4:0]  issue_destination,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_diagonal,
  input  logic [4:0]  issue_shift,
  input  logic [35:0] issue_multiplicand,
  input  logic [35:0] issue_multiplier,
  output logic [4:0]  addend_index,
  input  logic [35:0] addend,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  gram_shift,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        writeback_valid,
  output logic [4:0]  writeback_destination,
  output logic [35:0] writeback_value,
  output logic        writeback_final,
  output logic        pipeline_busy,
  output logic        diagonal_valid,
  output logic [1:0]  diagonal_index,
  output logic [39:0] diagonal_value
);

  localparam logic [1:0] KIND_MSUB = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_GRAM = 2'd2;

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CONJ_FIRST = 2'd1;
  localparam logic [1:0] MODE_CONJ_SECOND = 2'd2;

  function automatic logic [17:0] saturate18(input logic signed [40:0] value);
    if (value > 41'sd131071) begin
      return 18'h1ffff;
    end else if (value < -41'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  // Stage 0: the operands
  logic        s0_valid;
  logic [1:0]  s0_kind;
  logic [1:0]  s0_mode;
  logic [4:0]  s0_destination;
  logic        s0_first;
  logic        s0_last;
  logic        s0_diagonal;
  logic [4:0]  s0_shift;
  logic [35:0] s0_multiplicand;
  logic [35:0] s0_multiplier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
    end
  end

  // Load the stages every cycle, so that the issue signal drives only the valid bits
  always_ff @(posedge clk) begin
    s0_kind <= issue_kind;
    s0_mode <= issue_mode;
    s0_destination <= issue_destination;
    s0_first <= issue_first;
    s0_last <= issue_last;
    s0_diagonal <= issue_diagonal;
    s0_shift <= issue_shift;
    s0_multiplicand <= issue_multiplicand;
    s0_multiplier <= issue_multiplier;
  end

  // Stage 1: the four real products
  logic              s1_valid;
  logic [1:0]        s1_kind;
  logic [1:0]        s1_mode;
  logic [4:0]        s1_destination;
  logic              s1_first;
  logic              s1_last;
  logic              s1_diagonal;
  logic [4:0]        s1_shift;
  logic signed [35:0] s1_ii;
  logic signed [35:0] s1_qq;
  logic signed [35:0] s1_iq;
  logic signed [35:0] s1_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_mode <= s0_mode;
    s1_destination <= s0_destination;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_diagonal <= s0_diagonal;
    s1_shift <= s0_shift;
    s1_ii <= $signed(s0_multiplicand[17:0]) * $signed(s0_multiplier[17:0]);
    s1_qq <= $signed(s0_multiplicand[35:18]) * $signed(s0_multiplier[35:18]);
    s1_iq <= $signed(s0_multiplicand[17:0]) * $signed(s0_multiplier[35:18]);
    s1_qi <= $signed(s0_multiplicand[35:18]) * $signed(s0_multiplier[17:0]);
  end

  // Stage 2: combine into the complex product
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;

  always_comb begin
    case (s1_mode)
      MODE_CONJ_FIRST: begin
        sum_i = 37'(s1_ii) + 37'(s1_qq);
        sum_q = 37'(s1_iq) - 37'(s1_qi);
      end
      MODE_CONJ_SECOND: begin
        sum_i = 37'(s1_ii) + 37'(s1_qq);
        sum_q = 37'(s1_qi) - 37'(s1_iq);
      end
      default: begin
        sum_i = 37'(s1_ii) - 37'(s1_qq);
        sum_q = 37'(s1_iq) + 37'(s1_qi);
      end
    endcase
  end

  logic              s2_valid;
  logic [1:0]        s2_kind;
  logic [4:0]        s2_destination;
  logic              s2_first;
  logic              s2_last;
  logic              s2_diagonal;
  logic [4:0]        s2_shift;
  logic signed [36:0] s2_product_i;
  logic signed [36:0] s2_product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_destination <= s1_destination;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_diagonal <= s1_diagonal;
    s2_shift <= s1_shift;
    s2_product_i <= sum_i;
    s2_product_q <= sum_q;
  end

  // Stage 3: subtract, scale or accumulate
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;
  logic signed [39:0] accumulated_i;
  logic signed [39:0] accumulated_q;
  logic signed [40:0] difference_i;
  logic signed [40:0] difference_q;
  logic signed [40:0] scaled_i;
  logic signed [40:0] scaled_q;
  logic [35:0]        result;
  logic               gram_writeback;
  logic [4:0]         gram_destination;
  logic [35:0]        gram_result;

  assign accumulated_i = GRAM ? (s2_first ? 40'sd0 : accumulator_i) + 40'(s2_product_i) : 40'sd0;
  assign accumulated_q = GRAM ? (s2_first ? 40'sd0 : accumulator_q) + 40'(s2_product_q) : 40'sd0;
  // Read the addend only now, since its entry stays locked from issue to write-back
  assign addend_index = s2_destination;
  assign difference_i = 41'($signed(addend[17:0])) - 41'(s2_product_i >>> 17);
  assign difference_q = 41'($signed(addend[35:18])) - 41'(s2_product_q >>> 17);
  assign scaled_i = 41'(s2_product_i >>> s2_shift);
  assign scaled_q = 41'(s2_product_q >>> s2_shift);

  always_comb begin
    if (gram_writeback) begin
      result = gram_result;
    end else if (s2_kind == KIND_MSUB) begin
      result = {saturate18(difference_q), saturate18(difference_i)};
    end else begin
      result = {saturate18(scaled_q), saturate18(scaled_i)};
    end
  end

  // Write a finished Gram sum back a cycle later, normalized into a register.
  // The engine issues nothing else in the cycle after a sum's last product,
  // so the two write-backs never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_writeback <= 1'b0;
    end else begin
      gram_writeback <= GRAM && s2_valid && s2_kind == KIND_GRAM && s2_last && !s2_diagonal;
    end
  end

  if (GRAM) begin : gram_result_stage
    logic signed [40:0] normalized_i;
    logic signed [40:0] normalized_q;

    assign normalized_i = 41'(accumulated_i >>> gram_shift);
    assign normalized_q = 41'(accumulated_q >>> gram_shift);

    always_ff @(posedge clk) begin
      gram_destination <= s2_destination;
      gram_result <= {saturate18(normalized_q), saturate18(normalized_i)};
    end
  end else begin : no_gram_result_stage
    assign gram_destination = '0;
    assign gram_result = '0;
  end

  always_ff @(posedge clk) begin
    if (GRAM && s2_valid && s2_kind == KIND_GRAM) begin
      accumulator_i <= accumulated_i;
      accumulator_q <= accumulated_q;
    end
  end

  assign writeback_valid = gram_writeback || (s2_valid && s2_kind != KIND_GRAM);
  assign writeback_destination = gram_writeback ? gram_destination : s2_destination;
  assign writeback_value = result;
  assign writeback_final = s2_diagonal && !gram_writeback;
  assign pipeline_busy = s0_valid || s1_valid || s2_valid || gram_writeback;
  assign diagonal_valid = s2_valid && s2_kind == KIND_GRAM && s2_last && s2_diagonal;
  assign diagonal_index = s2_destination[1:0];
  assign diagonal_value = accumulated_i;

endmodule
