// Radix-8 Booth digits of a coefficient

module ceq_lane_booth (
  input  logic [13:0]      coefficient,
  output logic [4:0][4:0]  digits
);

  // Each digit is one-hot over the multiples 1, 2, 3 and 4, with its sign in bit 4
  logic [15:0] extended;

  assign extended = {coefficient[13], coefficient, 1'b0};

  for (genvar i = 0; i < 5; i++) begin : digit
    logic [3:0] group;

    assign group = extended[3*i+3:3*i];

    always_comb begin
      case (group)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: digits[i][3:0] = 4'b0001;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: digits[i][3:0] = 4'b0010;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: digits[i][3:0] = 4'b0100;
        4'b0111, 4'b1000: digits[i][3:0] = 4'b1000;
        default: digits[i][3:0] = 4'b0000;
      endcase
    end

    assign digits[i][4] = group[3];
  end

endmodule
