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

endmodule
