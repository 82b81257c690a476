// Coefficient broadcast

module ceq_coef_bcast
  import ceq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cycle,
  input  logic             load_valid,
  input  logic [3:0]       load_subcarrier,
  output logic             load_ready,
  output logic [1:0]       set_valid,
  output logic [1:0][3:0]  set_subcarrier,
  output logic             mat_req,
  output logic             mat_write,
  output logic [7:0]       mat_addr,
  output logic [127:0]     mat_wdata,
  input  logic             mat_grant,
  input  logic [127:0]     mat_rdata,
  output logic [1:0][27:0] coef_bus,
  output logic             active
);

endmodule
