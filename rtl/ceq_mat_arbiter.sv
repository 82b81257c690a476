// Matrix store arbiter

module ceq_mat_arbiter (
  // Accumulator write-back
  input  logic         accum_req,
  input  logic         accum_clock,
  input  logic         accum_write,
  input  logic [7:0]   accum_addr,
  input  logic [127:0] accum_wdata,
  output logic         accum_grant,

  // Ingest
  input  logic         ingest_req,
  input  logic         ingest_write,
  input  logic [7:0]   ingest_addr,
  input  logic [127:0] ingest_wdata,
  output logic         ingest_grant,

  // Coefficient loads
  input  logic         coef_req,
  input  logic         coef_clock,
  input  logic         coef_write,
  input  logic [7:0]   coef_addr,
  input  logic [127:0] coef_wdata,
  output logic         coef_grant,

  // Solver
  input  logic         solver_req,
  input  logic         solver_clock,
  input  logic         solver_write,
  input  logic [7:0]   solver_addr,
  input  logic [127:0] solver_wdata,
  output logic         solver_grant,

  // Matrix store port
  output logic         mat_enable,
  output logic         mat_write,
  output logic [7:0]   mat_address,
  output logic [127:0] mat_write_data
);

  // Grant a unit only at an edge that its own clock sees
  logic accum_eligible;
  logic coef_eligible;
  logic solver_eligible;

  assign accum_eligible = accum_req && accum_clock;
  assign coef_eligible = coef_req && coef_clock;
  assign solver_eligible = solver_req && solver_clock;

  // Fixed priority
  assign accum_grant = accum_eligible;
  assign ingest_grant = ingest_req && !accum_eligible;
  assign coef_grant = coef_eligible && !accum_eligible && !ingest_req;
  assign solver_grant = solver_eligible && !accum_eligible && !ingest_req && !coef_eligible;

  assign mat_enable = accum_grant || ingest_grant || coef_grant || solver_grant;

  always_comb begin
    mat_write = 1'b0;
    mat_address = solver_addr;
    mat_write_data = solver_wdata;
    if (solver_grant) begin
      mat_write = solver_write;
    end
    if (coef_grant) begin
      mat_write = coef_write;
      mat_address = coef_addr;
      mat_write_data = coef_wdata;
    end
    if (ingest_grant) begin
      mat_write = ingest_write;
      mat_address = ingest_addr;
      mat_write_data = ingest_wdata;
    end
    if (accum_grant) begin
      mat_write = accum_write;
      mat_address = accum_addr;
      mat_write_data = accum_wdata;
    end
  end

endmodule
