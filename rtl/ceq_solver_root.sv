// Pivot square root and reciprocal

module ceq_solver_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] pivot,
  input  logic [17:0] diagonal,
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [16:0] reciprocal,
  output logic [3:0]  exponent
);

  localparam int STEPS = 3;
  localparam int ITERATIONS = 18;

  typedef enum logic [1:0] {
    IDLE,
    ROOT,
    DIVIDE
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [35:0] radicand;
  logic signed [19:0] remainder;
  logic [17:0] root;
  logic [16:0] divisor;
  logic signed [18:0] partial;
  logic [17:0] quotient;

  // Test the pivot against its own diagonal
  logic signed [17:0] pivot_signed;
  logic               pivot_fails;

  assign pivot_signed = $signed(pivot);
  assign pivot_fails = (pivot_signed <= 18'sd0) || ($signed({pivot, 8'd0}) <= $signed({{8{diagonal[17]}}, diagonal}));

  // Run three square-root iterations a cycle. Both recurrences run one
  // iteration more than the result needs, on a doubled operand, and drop the
  // extra bit, which is exact because floor(floor(2y) / 2) = floor(y). Every
  // cycle then holds a whole group of three and needs no guard.
  logic signed [19:0] remainder_step [STEPS+1];
  logic [17:0]        root_step [STEPS+1];

  always_comb begin
    remainder_step[0] = remainder;
    root_step[0] = root;
    for (int i = 0; i < STEPS; i++) begin
      logic signed [21:0] shifted;
      shifted = {remainder_step[i], radicand[35-2*i -: 2]};
      // The remainder stays within 20 bits, so its bit 19 is the sign
      if (remainder_step[i] >= 0) begin
        remainder_step[i+1] = 20'(shifted - $signed({2'b00, root_step[i], 2'b01}));
      end else begin
        remainder_step[i+1] = 20'(shifted + $signed({2'b00, root_step[i], 2'b11}));
      end
      root_step[i+1] = {root_step[i][16:0], ~remainder_step[i+1][19]};
    end
  end

  // Normalize the root for the division
  logic [16:0] root_final;
  logic [3:0]  leading;
  logic [16:0] root_normalized;

  always_comb begin
    root_final = root_step[STEPS][17:1];
    leading = 4'd0;
    for (int i = 8; i < 17; i++) begin
      if (root_final[i]) begin
        leading = 4'(16 - i);
      end
    end
    root_normalized = root_final << leading;
  end

  // Run three division iterations a cycle on the dividend 2^34 - 2
  logic signed [18:0] partial_step [STEPS+1];
  logic [17:0]        quotient_step [STEPS+1];

  always_comb begin
    partial_step[0] = partial;
    quotient_step[0] = quotient;
    for (int i = 0; i < STEPS; i++) begin
      logic signed [18:0] doubled;
      doubled = {partial_step[i][17:0], (count + 5'(i)) != 5'(ITERATIONS - 1)};
      if (partial_step[i] >= 0) begin
        partial_step[i+1] = doubled - $signed({2'b00, divisor});
      end else begin
        partial_step[i+1] = doubled + $signed({2'b00, divisor});
      end
      quotient_step[i+1] = {quotient_step[i][16:0], ~partial_step[i+1][18]};
    end
  end

  // Step the unit
  logic last_step;

  assign last_step = count + 5'(STEPS) >= 5'(ITERATIONS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && !pivot_fails) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (last_step) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (last_step) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Report in the last division cycle, so the reciprocal is taken at its edge
  assign failed = state == IDLE && start && pivot_fails;
  assign done = failed || (state == DIVIDE && last_step);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        count <= 5'd0;
        radicand <= {pivot[16:0], 19'd0};
        remainder <= 20'sd0;
        root <= 18'd0;
      end
      ROOT: begin
        count <= last_step ? 5'd0 : count + 5'(STEPS);
        radicand <= radicand << (2 * STEPS);
        remainder <= remainder_step[STEPS];
        root <= root_step[STEPS];
        if (last_step) begin
          divisor <= root_normalized;
          exponent <= leading;
          partial <= 19'sd65535;
          quotient <= 18'd0;
        end
      end
      DIVIDE: begin
        count <= count + 5'(STEPS);
        partial <= partial_step[STEPS];
        quotient <= quotient_step[STEPS];
      end
      default: begin
      end
    endcase
  end

  assign reciprocal = quotient_step[STEPS][17:1];
  assign busy = state != IDLE;

endmodule
