// Register ring node

module ceq_ring_node
  import ceq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_reset_raw_n,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output config_t               live_config,
  output logic                  live_stop,
  input  logic                  status_update,
  input  status_t               status
);

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_STOP = 8'h03;
  localparam logic [7:0] ADDRESS_STREAM = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_CHANGES = 8'h10;
  localparam logic [7:0] MAP_VERSION = 8'h03;
  localparam logic [31:0] INFO_VALUE = {8'h00, MAP_VERSION, 8'h00, 8'(LANES)};

  // Frame fields
  logic       frame_response;
  logic       frame_write;
  logic [3:0] frame_hops;
  logic [7:0] frame_address;
  logic [3:0] write_pass_limit;
  logic [12:0] write_change_threshold;
  logic [2:0] write_axis_bits;
  logic [3:0] write_slicer_shift;

  assign frame_response = ring_in_data[47];
  assign frame_write = ring_in_data[46];
  assign frame_hops = ring_in_data[45:42];
  assign frame_address = ring_in_data[39:32];
  assign write_pass_limit = ring_in_data[3:0];
  assign write_change_threshold = ring_in_data[12:0];
  assign write_axis_bits = ring_in_data[2:0];
  assign write_slicer_shift = ring_in_data[11:8];

  // Decide whether this node serves the frame
  logic serve;
  logic register_write;

  assign serve = ring_in_valid && !frame_response && (frame_hops == 4'd0);
  assign register_write = serve && frame_write;

  // Registers
  logic [3:0]       pass_limit;
  logic [12:0]      change_threshold;
  logic [3:0][2:0]  axis_bits;
  logic [3:0][3:0]  slicer_shift;
  logic [31:0]      status_word;
  logic [7:0][12:0] changes;

  logic [3:0]       pass_limit_next;
  logic [12:0]      change_threshold_next;
  logic [3:0][2:0]  axis_bits_next;
  logic [3:0][3:0]  slicer_shift_next;
  logic [31:0]      status_word_next;
  logic [7:0][12:0] changes_next;

  // STOP (register map version 3) is kept apart from the other registers, so that none of their names or bits moves
  logic             stop;
  logic             stop_next;

  assign stop_next = (register_write && frame_address == ADDRESS_STOP) ? ring_in_data[0] : stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= stop_next;
    end
  end

  // Apply ring writes and status updates
  always_comb begin
    pass_limit_next = pass_limit;
    change_threshold_next = change_threshold;
    axis_bits_next = axis_bits;
    slicer_shift_next = slicer_shift;
    status_word_next = status_word;
    changes_next = changes;

    if (register_write && frame_address == ADDRESS_CONTROL) begin
      pass_limit_next = write_pass_limit;
    end

    if (register_write && frame_address == ADDRESS_THRESHOLD) begin
      change_threshold_next = write_change_threshold;
    end

    for (int s = 0; s < STREAMS; s++) begin
      if (register_write && frame_address == ADDRESS_STREAM + 8'(s)) begin
        axis_bits_next[s] = write_axis_bits;
        slicer_shift_next[s] = write_slicer_shift;
      end
    end

    if (status_update) begin
      status_word_next = {status_word[31:28] + 4'd1, status.singular, status.malformed, status.symbols, status.passes};
      changes_next = status.changes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_limit <= 4'd8;
      change_threshold <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        axis_bits[s] <= 3'd1;
        slicer_shift[s] <= 4'd0;
      end
      status_word <= '0;
      changes <= '0;
    end else begin
      pass_limit <= pass_limit_next;
      change_threshold <= change_threshold_next;
      axis_bits <= axis_bits_next;
      slicer_shift <= slicer_shift_next;
      status_word <= status_word_next;
      changes <= changes_next;
    end
  end

  // Read configuration after this edge's write, and status as held before it.
  // Core-domain status then reaches only the status registers, behind their handshake.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (frame_address == ADDRESS_INFO) begin
      read_value = INFO_VALUE;
    end
    if (frame_address == ADDRESS_CONTROL) begin
      read_value[3:0] = pass_limit_next;
    end
    if (frame_address == ADDRESS_THRESHOLD) begin
      read_value[12:0] = change_threshold_next;
    end
    if (frame_address == ADDRESS_STOP) begin
      read_value[0] = stop_next;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (frame_address == ADDRESS_STREAM + 8'(s)) begin
        read_value[2:0] = axis_bits_next[s];
        read_value[11:8] = slicer_shift_next[s];
      end
    end
    if (frame_address == ADDRESS_STATUS) begin
      read_value = status_word;
    end
    for (int p = 0; p < MAX_PASSES; p++) begin
      if (frame_address == ADDRESS_CHANGES + 8'(p)) begin
        read_value[12:0] = changes[p];
      end
    end
  end

  // Serve, count down or pass the frame
  logic [RING_WIDTH-1:0] frame_next;

  always_comb begin
    frame_next = ring_in_data;
    if (serve) begin
      frame_next[47] = 1'b1;
      frame_next[31:0] = read_value;
    end else if (!frame_response && frame_hops != 4'd0) begin
      frame_next[45:42] = frame_hops - 4'd1;
    end
  end

  logic ring_out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= frame_next;
  end

  // Drop the valid at once when the ring reset asserts
  assign ring_out_valid = ring_out_valid_q && ring_reset_raw_n;

  // Live configuration, unnormalized
  assign live_config.change_threshold = change_threshold;
  assign live_config.pass_limit = pass_limit;
  assign live_config.axis_bits = axis_bits;
  assign live_config.slicer_shift = slicer_shift;
  assign live_stop = stop;

endmodule
