// Product accumulator

module ceq_accum
  import ceq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  cycle,
  input  descriptor_t [LANES-1:0]     lane_descriptor,
  input  logic [LANES-1:0][47:0]      lane_cross,
  input  logic [LANES-1:0][27:0]      lane_gram,
  output logic                        mat_req,
  output logic                        mat_write,
  output logic [7:0]                  mat_addr,
  output logic [127:0]                mat_wdata,
  input  logic                        mat_grant,
  output logic                        writeback_done,
  output logic [3:0]                  writeback_subcarrier,
  output logic                        active
);

endmodule
