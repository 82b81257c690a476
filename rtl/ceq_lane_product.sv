// Booth product in carry-save form

module ceq_lane_product (
  input  logic [13:0] coefficient,
  input  logic [15:0] bin,
  input  logic        negate,
  output logic [30:0] sum,
  output logic [30:0] carry
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 7;

  // Form the multiples of the bin
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;

  assign single = WIDTH'($signed(bin));
  assign double = {single[WIDTH-2:0], 1'b0};

  // Select one partial product per radix-4 digit of the coefficient
  // A negative row is the inverted multiple, and its +1 goes into a
  // correction row at the row's own weight, so no two corrections collide.
  logic [14:0]                coefficient_extended;
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           correction;

  assign coefficient_extended = {coefficient, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0]       group;
    logic             pick_single;
    logic             pick_double;
    logic             minus;
    logic [WIDTH-1:0] magnitude;

    assign group = coefficient_extended[2*i+2:2*i];
    assign pick_single = group[1] ^ group[0];
    assign pick_double = (group == 3'b100) || (group == 3'b011);
    assign minus = group[2] ^ negate;
    assign magnitude = pick_single ? single : (pick_double ? double : '0);
    assign rows[i] = (magnitude ^ {WIDTH{minus}}) << (2 * i);
    assign correction[2*i] = minus;
    assign correction[2*i+1] = 1'b0;
  end

  assign correction[WIDTH-1:2*DIGITS] = '0;
  assign rows[DIGITS] = correction;

  // Compress eight rows to two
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

  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum_a), .carry(carry_a));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum_b), .carry(carry_b));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level2_a (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level2_b (.a(carry_b), .b(rows[6]), .c(rows[7]), .sum(sum_d), .carry(carry_d));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level3 (.a(sum_c), .b(carry_c), .c(sum_d), .sum(sum_e), .carry(carry_e));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level4 (.a(sum_e), .b(carry_e), .c(carry_d), .sum(sum), .carry(carry));

endmodule
