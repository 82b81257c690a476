// Bin fetch

module ceq_bin_fetch
  import ceq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        cycle,
  input  descriptor_t [LANES-1:0]           descriptors,

  // Bin buffer read port, shared address for the four antennas
  output logic                              read_enable,
  output logic [7:0]                        read_address,
  input  logic [3:0][127:0]                 read_data,

  output logic [LANES-1:0][3:0][31:0]       lane_bins,
  output logic                              active
);

  // Read lane c's word in cycle c of the round
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t read_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_slot;

  assign read_slot = (cycle < 4'(LANES));

  always_comb begin
    read_descriptor = '0;
    for (int l = 0; l < LANES; l++) begin
      if (cycle == 4'(l)) begin
        read_descriptor = descriptors[l];
      end
    end
  end

  assign read_enable = read_slot && read_descriptor.valid;
  assign read_address = {read_descriptor.symbol, read_descriptor.subcarrier[3:2]};

  // Pick each lane's lane_bins out of the words in the next cycle
  logic       capture;
  logic [2:0] capture_lane;
  logic [1:0] capture_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      capture_lane <= cycle[2:0];
      capture_column <= read_descriptor.subcarrier[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        lane_bins[capture_lane][a] <= read_data[a][32*capture_column +: 32];
      end
    end
  end

  always_comb begin
    active = capture;
    for (int l = 0; l < LANES; l++) begin
      if (descriptors[l].valid) begin
        active = 1'b1;
      end
    end
  end

endmodule
