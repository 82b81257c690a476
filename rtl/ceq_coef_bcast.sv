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

  // Loader state
  logic       busy;
  logic       requesting;
  logic [1:0] request_row;
  logic       response_pending;
  logic [1:0] response_row;
  logic       target_set;
  logic [3:0] target_subcarrier;
  logic       load_taken;
  logic       request_granted;
  logic       last_response;

  assign load_ready = !busy;
  assign load_taken = load_valid && load_ready;
  assign request_granted = requesting && mat_grant;
  assign last_response = response_pending && (response_row == 2'd3);

  // Read the four rows of the subcarrier in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      requesting <= 1'b0;
      request_row <= 2'd0;
      response_pending <= 1'b0;
      response_row <= 2'd0;
      target_set <= 1'b0;
      target_subcarrier <= 4'd0;
    end else begin
      if (load_taken) begin
        busy <= 1'b1;
        requesting <= 1'b1;
        request_row <= 2'd0;
        target_set <= load_subcarrier[0];
        target_subcarrier <= load_subcarrier;
      end else if (last_response) begin
        busy <= 1'b0;
      end

      if (request_granted) begin
        request_row <= request_row + 2'd1;
        if (request_row == 2'd3) begin
          requesting <= 1'b0;
        end
      end

      response_pending <= request_granted;
      response_row <= request_row;
    end
  end

  assign mat_req = requesting;
  assign mat_write = 1'b0;
  assign mat_addr = {target_subcarrier, 2'd0, request_row};
  assign mat_wdata = '0;

  // Mark each set while it is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 2'b00;
      set_subcarrier <= '0;
    end else begin
      if (load_taken) begin
        set_valid[load_subcarrier[0]] <= 1'b0;
        set_subcarrier[load_subcarrier[0]] <= load_subcarrier;
      end else if (last_response) begin
        set_valid[target_set] <= 1'b1;
      end
    end
  end

  // Store each row as it returns
  logic [1:0][15:0][27:0] coefficients;

  always_ff @(posedge clk) begin
    if (response_pending) begin
      for (int a = 0; a < 4; a++) begin
        coefficients[target_set][{response_row, 2'(a)}] <= mat_rdata[28*a +: 28];
      end
    end
  end

  // Broadcast coefficient c of both sets in cycle c
  // A local copy of the round cycle drives the wide select. It is right from
  // the second edge of a run, well before a set becomes valid.
  logic [3:0] phase;
  logic [3:0] next_index;

  always_ff @(posedge clk) begin
    phase <= cycle + 4'd1;
  end

  assign next_index = phase + 4'd1;

  always_ff @(posedge clk) begin
    coef_bus[0] <= coefficients[0][next_index];
    coef_bus[1] <= coefficients[1][next_index];
  end

  // Run while a set can be in use or a load is in progress
  assign active = load_valid || busy || (|set_valid);

endmodule
