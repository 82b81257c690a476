// Two bin by level products, summed

module ceq_lane_dot (
  input  logic [15:0]     first_bin,
  input  logic [3:0][2:0] first_digits,
  input  logic [15:0]     second_bin,
  input  logic [3:0][2:0] second_digits,
  input  logic            negate_second,
  output logic [23:0]     value
);

  localparam int WIDTH = 24;

  // Form the rows of both products from radix-4 digits {minus, double, single}
  // The +1 of a negative row sits in the empty low bits of the next row, and
  // the two last rows share one correction word.
  logic [1:0][WIDTH-1:0]      once;
  logic [1:0][3:0][2:0]       digits;
  logic [1:0][3:0]            minus;
  logic [1:0][3:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           correction;

  assign once[0] = WIDTH'($signed(first_bin));
  assign once[1] = WIDTH'($signed(second_bin));
  assign digits[0] = first_digits;
  assign digits[1] = second_digits;

  for (genvar p = 0; p < 2; p++) begin : product
    for (genvar k = 0; k < 4; k++) begin : row
      logic [WIDTH-1:0] magnitude;
      logic [WIDTH-1:0] shifted;

      if (p == 1) begin : negated
        assign minus[p][k] = digits[p][k][2] ^ negate_second;
      end else begin : plain
        assign minus[p][k] = digits[p][k][2];
      end

      assign magnitude = ({WIDTH{digits[p][k][0]}} & once[p]) | ({WIDTH{digits[p][k][1]}} & {once[p][WIDTH-2:0], 1'b0});
      assign shifted = (magnitude ^ {WIDTH{minus[p][k]}}) << (2 * k);

      if (k == 0) begin : first
        assign rows[p][k] = shifted;
      end else begin : later
        assign rows[p][k] = shifted | (WIDTH'(minus[p][k-1]) << (2 * k - 2));
      end
    end
  end

  assign correction = WIDTH'({minus[0][3] & minus[1][3], minus[0][3] ^ minus[1][3]}) << 6;

  // Compress nine rows to two
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;
  logic [WIDTH-1:0] sum_d;
  logic [WIDTH-1:0] carry_d;
  logic [WIDTH-1:0] sum_e;
  logic [WIDTH-1:0] carry_e;
  logic [WIDTH-1:0] sum_f;
  logic [WIDTH-1:0] carry_f;
  logic [WIDTH-1:0] sum_g;
  logic [WIDTH-1:0] carry_g;

  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_a (.a(rows[0][0]), .b(rows[0][1]), .c(rows[0][2]), .sum(sum_a), .carry(carry_a));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_b (.a(rows[0][3]), .b(rows[1][0]), .c(rows[1][1]), .sum(sum_b), .carry(carry_b));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_c (.a(rows[1][2]), .b(rows[1][3]), .c(correction), .sum(sum_c), .carry(carry_c));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level2_a (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_d), .carry(carry_d));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level2_b (.a(carry_b), .b(sum_c), .c(carry_c), .sum(sum_e), .carry(carry_e));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level3 (.a(sum_d), .b(carry_d), .c(sum_e), .sum(sum_f), .carry(carry_f));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level4 (.a(sum_f), .b(carry_f), .c(carry_e), .sum(sum_g), .carry(carry_g));

  assign value = sum_g + carry_g;

endmodule
