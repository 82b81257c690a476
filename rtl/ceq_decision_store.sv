// Decision store

module ceq_decision_store
  import ceq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        cycle,
  input  logic                              running,

  // Round in slot F, and the lanes' vectors in slot P
  input  descriptor_t [LANES-1:0]           fetch_descriptors,
  input  descriptor_t [LANES-1:0]           lane_descriptor,
  input  logic [LANES-1:0][3:0][11:0]       lane_decision,

  // Decision buffer ports
  output logic [1:0]                        buffer_enable,
  output logic [1:0]                        buffer_write,
  output logic [1:0][7:0]                   buffer_address,
  output logic [1:0][127:0]                 buffer_write_data,
  input  logic [1:0][127:0]                 buffer_read_data,

  // Comparison results
  output logic [LANES-1:0][3:0]             change_flags,
  output logic [3:0]                        compare_pass,
  output logic [12:0]                       compare_changes,
  output logic                              pass_done,
  output logic [3:0]                        pass_done_pass,
  output logic [12:0]                       pass_done_changes,

  output logic                              active
);

  localparam int HALF = 48;

  // Vector number u = 64k + n of each lane
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [9:0] vector_number(descriptor_t descriptor);
    return {descriptor.subcarrier, descriptor.symbol};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Capture the round that leaves slot F
  descriptor_t [LANES-1:0] equalize_descriptors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalize_descriptors <= '0;
    end else if (cycle == 4'd15) begin
      equalize_descriptors <= fetch_descriptors;
    end
  end

  // Read lane c's pair word in cycle 9 + c of slot E
  descriptor_t read_descriptor;
  logic [9:0]  read_vector;
  logic        read_enable;

  always_comb begin
    read_descriptor = '0;
    for (int l = 0; l < LANES; l++) begin
      if (cycle == 4'(9 + l)) begin
        read_descriptor = equalize_descriptors[l];
      end
    end
  end

  assign read_vector = vector_number(read_descriptor);
  assign read_enable = read_descriptor.valid;

  logic       capture;
  logic [2:0] capture_lane;
  logic       capture_buffer;
  logic       capture_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      capture_lane <= 3'(cycle - 4'd9);
      capture_buffer <= read_vector[1];
      capture_half <= read_vector[0];
    end
  end

  // Keep each lane's stored decision, and the partner of the round's last vector
  logic [LANES-1:0][HALF-1:0] stored_own;
  logic [HALF-1:0]            read_partner;
  logic [HALF-1:0]            stored_partner;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]               capture_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capture_word = buffer_read_data[capture_buffer];

  // The reads land after cycle 8, when the previous round's flags have been registered.
  always_ff @(posedge clk) begin
    if (capture) begin
      stored_own[capture_lane] <= capture_half ? capture_word[64 +: HALF] : capture_word[0 +: HALF];
      read_partner <= capture_half ? capture_word[0 +: HALF] : capture_word[64 +: HALF];
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 4'd7) begin
      stored_partner <= read_partner;
    end
  end

  // Compare in the first cycle of slot P and hold the flags for the rest
  logic [LANES-1:0][3:0] compared_flags;
  logic [LANES-1:0][3:0] held_flags;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        compared_flags[l][s] = (lane_decision[l][s] != stored_own[l][12*s +: 12]) || (lane_descriptor[l].pass == 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 4'd8) begin
      held_flags <= compared_flags;
    end
  end

  assign change_flags = (cycle == 4'd8) ? compared_flags : held_flags;

  // Count changes in the first cycle of slot P
  logic [4:0]  round_changes;
  logic        round_valid;
  logic        round_ends_pass;
  logic [3:0]  round_pass;
  logic        new_pass;
  logic [12:0] changes_next;

  always_comb begin
    round_changes = '0;
    round_valid = 1'b0;
    round_ends_pass = 1'b0;
    round_pass = lane_descriptor[0].pass;
    for (int l = 0; l < LANES; l++) begin
      if (lane_descriptor[l].valid) begin
        round_valid = 1'b1;
        round_changes = round_changes + 5'(compared_flags[l][0]) + 5'(compared_flags[l][1]) + 5'(compared_flags[l][2]) + 5'(compared_flags[l][3]);
        if (lane_descriptor[l].last && lane_descriptor[l].subcarrier == 4'd15) begin
          round_ends_pass = 1'b1;
        end
      end
    end
  end

  assign new_pass = (round_pass != compare_pass);
  assign changes_next = (new_pass ? 13'd0 : compare_changes) + 13'(round_changes);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      compare_pass <= '0;
      compare_changes <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (cycle == 4'd8 && round_valid) begin
        compare_pass <= round_pass;
        compare_changes <= changes_next;
        pass_done <= round_ends_pass;
      end
    end
  end

  assign pass_done_pass = compare_pass;
  assign pass_done_changes = compare_changes;

  // Write lane c's pair word in cycle c of the second half of slot P
  // The other half of the pair takes the neighbour's new decision when the neighbour is in this round or the round
  // before, because the buffer may not hold it yet. Otherwise it keeps the value read in slot E, which matters only
  // for the round's last vector, whose neighbour comes in the next round.
  logic [9:0]      previous_vector;
  logic            previous_valid;
  logic [HALF-1:0] previous_decision;

  // Select the lane written in this cycle and its neighbour in the pair
  descriptor_t     write_descriptor;
  descriptor_t     neighbour_descriptor;
  logic [HALF-1:0] write_own;
  logic [HALF-1:0] neighbour_decision;
  logic [HALF-1:0] write_partner;
  logic [9:0]      write_vector;
  logic [9:0]      partner_vector;
  logic            write_enable;
  logic [127:0]    write_word;

  always_comb begin
    write_descriptor = '0;
    write_own = '0;
    for (int l = 0; l < LANES; l++) begin
      if (cycle == 4'(l)) begin
        write_descriptor = lane_descriptor[l];
        write_own = lane_decision[l];
      end
    end
  end

  // An odd vector pairs with the lane before, an even one with the lane after
  always_comb begin
    neighbour_descriptor = '0;
    neighbour_decision = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_vector[0] ? (cycle == 4'(l + 1)) : (cycle + 4'd1 == 4'(l))) begin
        neighbour_descriptor = lane_descriptor[l];
        neighbour_decision = lane_decision[l];
      end
    end
  end

  assign partner_vector = write_vector ^ 10'd1;

  always_comb begin
    write_partner = stored_partner;
    if (previous_valid && previous_vector == partner_vector) begin
      write_partner = previous_decision;
    end
    if (neighbour_descriptor.valid && vector_number(neighbour_descriptor) == partner_vector) begin
      write_partner = neighbour_decision;
    end
  end

  assign write_vector = vector_number(write_descriptor);
  assign write_enable = write_descriptor.valid;

  always_comb begin
    write_word = '0;
    if (write_vector[0]) begin
      write_word[64 +: HALF] = write_own;
      write_word[0 +: HALF] = write_partner;
    end else begin
      write_word[0 +: HALF] = write_own;
      write_word[64 +: HALF] = write_partner;
    end
  end

  // Remember the last vector of the round for the next round's shared word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (cycle == 4'd7) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_descriptor[l].valid) begin
          previous_valid <= 1'b1;
          previous_vector <= vector_number(lane_descriptor[l]);
          previous_decision <= lane_decision[l];
        end
      end
    end
  end

  // Drive the two buffers
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_enable[b] = 1'b0;
      buffer_write[b] = 1'b0;
      buffer_address[b] = read_vector[9:2];
      buffer_write_data[b] = write_word;
      if (write_enable && write_vector[1] == b[0]) begin
        buffer_enable[b] = 1'b1;
        buffer_write[b] = 1'b1;
        buffer_address[b] = write_vector[9:2];
      end
      if (read_enable && read_vector[1] == b[0]) begin
        buffer_enable[b] = 1'b1;
      end
    end
  end

  assign active = running || capture || pass_done || (compare_pass != 4'd0);

endmodule
