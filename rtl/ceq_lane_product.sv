// Booth product in carry-save form

module ceq_lane_product (
  input  logic [4:0][4:0] digits,
  input  logic [15:0]     single,
  input  logic [17:0]     triple,
  input  logic            negate,
  output logic [30:0]     sum,
  output logic [30:0]     carry
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 5;

  // Form the multiples of the bin
  logic [WIDTH-1:0] once;
  logic [WIDTH-1:0] twice;
  logic [WIDTH-1:0] thrice;
  logic [WIDTH-1:0] four_times;

  assign once = WIDTH'($signed(single));
  assign twice = {once[WIDTH-2:0], 1'b0};
  assign thrice = WIDTH'($signed(triple));
  assign four_times = {once[WIDTH-3:0], 2'b00};

  // Select one partial product per digit
  // A negative row is the inverted multiple, and its +1 goes into a
  // correction row at the row's own weight, so no two corrections collide.
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           correction;

  for (genvar i = 0; i < DIGITS; i++) begin : row
    logic             minus;
    logic [WIDTH-1:0] magnitude;

    assign minus = digits[i][4] ^ negate;
    assign magnitude = ({WIDTH{digits[i][0]}} & once) | ({WIDTH{digits[i][1]}} & twice) | ({WIDTH{digits[i][2]}} & thrice) | ({WIDTH{digits[i][3]}} & four_times);
    assign rows[i] = (magnitude ^ {WIDTH{minus}}) << (3 * i);
    assign correction[3*i] = minus;
    assign correction[3*i+1] = 1'b0;
    assign correction[3*i+2] = 1'b0;
  end

  assign correction[WIDTH-1:3*DIGITS] = '0;
  assign rows[DIGITS] = correction;

  // Compress six rows to two
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;

  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum_a), .carry(carry_a));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level1_b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum_b), .carry(carry_b));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level2 (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
  ceq_lane_csa #(.WIDTH(WIDTH)) u_level3 (.a(sum_c), .b(carry_c), .c(carry_b), .sum(sum), .carry(carry));

endmodule
