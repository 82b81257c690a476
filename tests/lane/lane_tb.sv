// Lane, broadcast and accumulator testbench

`timescale 1ns / 1ps

module lane_tb;
  import ceq_pkg::*;

  typedef int lanes_t[LANES];

  // Free clock, reset and stall
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic [3:0] cycle = 4'd0;

  always #5 clk = ~clk;

  // Configuration and round inputs
  logic [3:0][2:0]        axis_bits;
  logic [3:0][3:0]        slicer_shift;
  descriptor_t [LANES-1:0] descriptor_in;
  logic [LANES-1:0][3:0][31:0] bins_in;

  // Inputs as the units see them, updated once a cycle after the bench
  // has decided them, so that every unit reads settled values
  logic                    rst_n_pin = 1'b0;
  logic                    stall_pin = 1'b0;
  logic [3:0]              cycle_pin = 4'd0;
  logic [3:0][2:0]         axis_bits_pin;
  logic [3:0][3:0]         slicer_shift_pin;
  descriptor_t [LANES-1:0] descriptor_pin;
  logic [LANES-1:0][3:0][31:0] bins_pin;
  logic                    load_valid_pin = 1'b0;
  logic [3:0]              load_subcarrier_pin = 4'd0;
  logic                    accum_grant_pin = 1'b0;
  logic                    bcast_grant_pin = 1'b0;

  task automatic drive_pins();
    rst_n_pin <= rst_n;
    stall_pin <= stall;
    cycle_pin <= cycle;
    axis_bits_pin <= axis_bits;
    slicer_shift_pin <= slicer_shift;
    descriptor_pin <= descriptor_in;
    bins_pin <= bins_in;
    load_valid_pin <= load_valid;
    load_subcarrier_pin <= load_subcarrier;
    accum_grant_pin <= accum_grant;
    bcast_grant_pin <= bcast_grant;
    #1;
  endtask

  // Units under test and their gated clocks
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_clk;
  descriptor_t [LANES-1:0] vector_descriptor;
  logic [LANES-1:0][3:0][31:0] vector_x;
  logic [LANES-1:0][3:0][11:0] vector_decision;
  logic [LANES-1:0][47:0] cross_product;
  logic [LANES-1:0][27:0] gram_product;

  logic [1:0][27:0] coef_bus;
  logic             bcast_active;
  logic             bcast_clk;
  logic             load_valid = 1'b0;
  logic [3:0]       load_subcarrier = 4'd0;
  logic             load_ready;
  logic [1:0]       set_valid;
  logic [1:0][3:0]  set_subcarrier;
  logic             bcast_req;
  logic             bcast_write;
  logic [7:0]       bcast_addr;
  logic [127:0]     bcast_wdata;
  logic             bcast_grant = 1'b0;
  logic [127:0]     mat_rdata = '0;

  logic             accum_active;
  logic             accum_clk;
  logic             accum_req;
  logic             accum_write;
  logic [7:0]       accum_addr;
  logic [127:0]     accum_wdata;
  logic             accum_grant = 1'b0;
  logic             writeback_done;
  logic [3:0]       writeback_subcarrier;

  // Model each unit gate: the enable before the rising edge decides it
  always @(clk) begin
    if (clk) begin
      for (int l = 0; l < LANES; l++) begin
        lane_clk[l] = (lane_active[l] && !stall_pin) || !rst_n_pin;
      end
      bcast_clk = (bcast_active && !stall_pin) || !rst_n_pin;
      accum_clk = (accum_active && !stall_pin) || !rst_n_pin;
    end else begin
      lane_clk = '0;
      bcast_clk = 1'b0;
      accum_clk = 1'b0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    ceq_lane u_lane (
      .clk(lane_clk[l]),
      .rst_n(rst_n_pin),
      .cycle(cycle_pin),
      .descriptor_in(descriptor_pin[l]),
      .bins_in(bins_pin[l]),
      .coef_bus(coef_bus),
      .axis_bits(axis_bits_pin),
      .slicer_shift(slicer_shift_pin),
      .vector_descriptor(vector_descriptor[l]),
      .vector_x(vector_x[l]),
      .vector_decision(vector_decision[l]),
      .cross_product(cross_product[l]),
      .gram_product(gram_product[l]),
      .active(lane_active[l])
    );
  end

  ceq_coef_bcast u_bcast (
    .clk(bcast_clk),
    .rst_n(rst_n_pin),
    .cycle(cycle_pin),
    .load_valid(load_valid_pin),
    .load_subcarrier(load_subcarrier_pin),
    .load_ready(load_ready),
    .set_valid(set_valid),
    .set_subcarrier(set_subcarrier),
    .mat_req(bcast_req),
    .mat_write(bcast_write),
    .mat_addr(bcast_addr),
    .mat_wdata(bcast_wdata),
    .mat_grant(bcast_grant_pin),
    .mat_rdata(mat_rdata),
    .coef_bus(coef_bus),
    .active(bcast_active)
  );

  ceq_accum u_accum (
    .clk(accum_clk),
    .rst_n(rst_n_pin),
    .cycle(cycle_pin),
    .lane_descriptor(vector_descriptor),
    .lane_cross(cross_product),
    .lane_gram(gram_product),
    .mat_req(accum_req),
    .mat_write(accum_write),
    .mat_addr(accum_addr),
    .mat_wdata(accum_wdata),
    .mat_grant(accum_grant_pin),
    .writeback_done(writeback_done),
    .writeback_subcarrier(writeback_subcarrier),
    .active(accum_active)
  );

  // Matrix store with its read data held until the next read
  logic [127:0] matrix [256];

  always @(posedge clk) begin
    if (accum_grant_pin) begin
      matrix[accum_addr] <= accum_wdata;
    end
    if (bcast_grant_pin) begin
      mat_rdata <= matrix[bcast_addr];
    end
  end

  // Run settings
  int    seed = 1;
  int    groups = 12;
  int    stall_percent = 10;
  int    grant_percent = 70;
  int    reset_percent = 0;
  string fault = "";
  bit    debug = 1'b0;
  int    errors = 0;

  // Group data
  int          symbols;
  int          passes;
  logic [27:0] coefficient [16][16];
  logic [31:0] bin [16][64][4];

  // Expected lane results by subcarrier and symbol
  logic [31:0] expect_x [16][64][4];
  logic [11:0] expect_decision [16][64][4];
  logic [47:0] expect_cross [16][64][16];
  logic [27:0] expect_gram [16][64][10];
  longint      sum_cross_real [16][16];
  longint      sum_cross_imag [16][16];
  longint      sum_gram_real [16][10];
  longint      sum_gram_imag [16][10];

  // Coverage of the arithmetic
  int count_vectors = 0;
  int count_products = 0;
  int count_sums = 0;
  int count_ties = 0;
  int count_saturated = 0;
  int count_clamped = 0;
  int count_stalls = 0;
  int count_idle_lane_cycles = 0;
  int count_resets = 0;

  // Gram pairs in product order
  int gram_s [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  int gram_t [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

  function automatic longint signed_field(logic [31:0] word, int width);
    longint value = longint'(word) & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1))) begin
      value = value - (64'sd1 <<< width);
    end
    return value;
  endfunction

  // x = saturate16(round_half_even(acc / 2^12))
  function automatic longint equalized(longint acc);
    longint quotient = acc >>> 12;
    longint remainder = acc - (quotient <<< 12);
    if (remainder == 2048) begin
      count_ties++;
    end
    if (fault == "half_up") begin
      if (remainder >= 2048) begin
        quotient++;
      end
    end else if (remainder > 2048 || (remainder == 2048 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 32767 || quotient < -32768) begin
      count_saturated++;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    if (quotient < -32768) begin
      quotient = -32768;
    end
    return quotient;
  endfunction

  // level = clamp(2 floor(x / 2^(q+1)) + 1), index = (level + 63) / 2
  function automatic longint decision_index(longint x, int bits, int shift);
    longint step = x >>> (shift + 1);
    longint level = 2 * step + 1;
    longint limit = (64'sd1 <<< bits) - 1;
    if (fault == "slice_nearest") begin
      step = (x + (64'sd1 <<< shift)) >>> (shift + 1);
      level = 2 * step + 1;
    end
    if (level > limit || level < -limit) begin
      count_clamped++;
    end
    if (level > limit) begin
      level = limit;
    end
    if (level < -limit) begin
      level = -limit;
    end
    return (level + 63) / 2;
  endfunction

  function automatic longint level_of(logic [5:0] index);
    return 2 * longint'(index) - 63;
  endfunction

  // Compute every expected value of the group from the specification
  task automatic compute_expected();
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < 16; e++) begin
        sum_cross_real[k][e] = 0;
        sum_cross_imag[k][e] = 0;
      end
      for (int e = 0; e < 10; e++) begin
        sum_gram_real[k][e] = 0;
        sum_gram_imag[k][e] = 0;
      end
      for (int n = 0; n < symbols; n++) begin
        longint d_real [4];
        longint d_imag [4];
        for (int s = 0; s < 4; s++) begin
          longint acc_real = 0;
          longint acc_imag = 0;
          longint x_real;
          longint x_imag;
          longint i_real;
          longint i_imag;
          for (int a = 0; a < 4; a++) begin
            longint w_real = signed_field(32'(coefficient[k][4*s+a][13:0]), 14);
            longint w_imag = signed_field(32'(coefficient[k][4*s+a][27:14]), 14);
            longint y_real = signed_field(bin[k][n][a], 16);
            longint y_imag = signed_field(bin[k][n][a] >> 16, 16);
            acc_real += w_real * y_real - w_imag * y_imag;
            acc_imag += w_real * y_imag + w_imag * y_real;
          end
          x_real = equalized(acc_real);
          x_imag = equalized(acc_imag);
          i_real = decision_index(x_real, int'(axis_bits[s]), int'(slicer_shift[s]));
          i_imag = decision_index(x_imag, int'(axis_bits[s]), int'(slicer_shift[s]));
          expect_x[k][n][s] = {16'(x_imag), 16'(x_real)};
          expect_decision[k][n][s] = {6'(i_imag), 6'(i_real)};
          d_real[s] = level_of(6'(i_real));
          d_imag[s] = level_of(6'(i_imag));
        end
        for (int j = 0; j < 16; j++) begin
          int a = j / 4;
          int s = j % 4;
          longint y_real = signed_field(bin[k][n][a], 16);
          longint y_imag = signed_field(bin[k][n][a] >> 16, 16);
          longint c_real = y_real * d_real[s] + y_imag * d_imag[s];
          longint c_imag = y_imag * d_real[s] - y_real * d_imag[s];
          if (fault == "no_conjugate") begin
            c_imag = y_imag * d_real[s] + y_real * d_imag[s];
          end
          expect_cross[k][n][j] = {24'(c_imag), 24'(c_real)};
          sum_cross_real[k][j] += c_real;
          sum_cross_imag[k][j] += c_imag;
        end
        for (int e = 0; e < 10; e++) begin
          int s = gram_s[e];
          int t = gram_t[e];
          longint g_real = d_real[s] * d_real[t] + d_imag[s] * d_imag[t];
          longint g_imag = d_imag[s] * d_real[t] - d_real[s] * d_imag[t];
          expect_gram[k][n][e] = {14'(g_imag), 14'(g_real)};
          sum_gram_real[k][e] += g_real;
          sum_gram_imag[k][e] += g_imag;
        end
      end
    end
    if (fault == "sum_offset") begin
      sum_cross_real[3][5] += 1;
    end
  endtask

  // Draw a group: size, coefficients, bins and slicer settings
  function automatic logic [13:0] draw_coefficient(int style);
    case (style)
      0: return 14'($urandom);
      1: return 14'($urandom_range(0, 2047) - 1024);
      2: return 14'(($urandom_range(0, 15) - 8) * 1024);
      default: return ($urandom_range(0, 1) == 1) ? 14'h2000 : 14'h1fff;
    endcase
  endfunction

  function automatic logic [15:0] draw_bin(int style);
    case (style)
      0: return 16'($urandom);
      1: return 16'($urandom_range(0, 4095) - 2048);
      default: return ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
    endcase
  endfunction

  task automatic draw_group(int group);
    int sizes [12] = '{64, 61, 1, 2, 3, LANES, LANES + 1, 5, 30, 17, 40, 64};
    int coefficient_style = $urandom_range(0, 3);
    int bin_style = $urandom_range(0, 2);
    symbols = (group < 12) ? sizes[group] : $urandom_range(1, 64);
    passes = $urandom_range(1, 2);
    for (int s = 0; s < 4; s++) begin
      axis_bits[s] = 3'($urandom_range(1, 6));
      slicer_shift[s] = 4'($urandom_range(0, 14));
    end
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        coefficient[k][c] = {draw_coefficient(coefficient_style), draw_coefficient(coefficient_style)};
      end
      for (int r = 0; r < 4; r++) begin
        matrix[16*k+r] = {16'($urandom), coefficient[k][4*r+3], coefficient[k][4*r+2], coefficient[k][4*r+1], coefficient[k][4*r]};
      end
      for (int n = 0; n < symbols; n++) begin
        for (int a = 0; a < 4; a++) begin
          bin[k][n][a] = {draw_bin(bin_style), draw_bin(bin_style)};
        end
      end
    end
    compute_expected();
    $display("group %0d: %0d symbols, %0d passes, coefficient style %0d, bin style %0d, bits %p, shifts %p",
             group, symbols, passes, coefficient_style, bin_style, axis_bits, slicer_shift);
  endtask

  // Round plan: vectors in processing order, LANES a round; a subcarrier
  // shorter than LANES ends its round
  lanes_t rounds[$];

  function automatic int vector_code(int pass, int k, int n);
    return (pass << 12) | (k << 6) | n;
  endfunction

  task automatic plan_rounds();
    lanes_t round;
    int used;
    rounds.delete();
    for (int pass = 1; pass <= passes; pass++) begin
      used = 0;
      for (int l = 0; l < LANES; l++) begin
        round[l] = -1;
      end
      for (int k = 0; k < 16; k++) begin
        for (int n = 0; n < symbols; n++) begin
          round[used] = vector_code(pass, k, n);
          used++;
          if (used == LANES || (symbols < LANES && n == symbols - 1)) begin
            rounds.push_back(round);
            used = 0;
            for (int l = 0; l < LANES; l++) begin
              round[l] = -1;
            end
          end
        end
      end
      if (used != 0) begin
        rounds.push_back(round);
      end
    end
  endtask

  function automatic int code_pass(int code);
    return code >> 12;
  endfunction

  function automatic int code_subcarrier(int code);
    return (code >> 6) & 15;
  endfunction

  function automatic int code_symbol(int code);
    return code & 63;
  endfunction

  function automatic descriptor_t descriptor_of(int code);
    descriptor_t d;
    d.valid = 1'b1;
    d.pass = 4'(code_pass(code));
    d.subcarrier = 4'(code_subcarrier(code));
    d.symbol = 6'(code_symbol(code));
    d.last = (code_symbol(code) == symbols - 1);
    return d;
  endfunction

  // Round sequencer state
  lanes_t history [3];
  int     bank_owner [2];
  int     candidate;
  int     written_words;
  int     finished_subcarriers;

  function automatic lanes_t idle_round();
    lanes_t round;
    for (int l = 0; l < LANES; l++) begin
      round[l] = -1;
    end
    return round;
  endfunction

  function automatic bit round_uses_set(lanes_t round, int set, int k);
    for (int l = 0; l < LANES; l++) begin
      if (round[l] >= 0 && code_subcarrier(round[l]) % 2 == set && code_subcarrier(round[l]) != k) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit round_ready(lanes_t round);
    for (int l = 0; l < LANES; l++) begin
      if (round[l] >= 0) begin
        int k = code_subcarrier(round[l]);
        int owner = (code_pass(round[l]) << 4) | k;
        if (!set_valid[k%2] || set_subcarrier[k%2] != 4'(k)) begin
          return 1'b0;
        end
        if (bank_owner[k%2] >= 0 && bank_owner[k%2] != owner) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
    end
  endtask

  // Check the lanes' slot-P outputs against the vectors of their window
  task automatic check_lanes();
    lanes_t window = (cycle >= 4'd8) ? history[1] : history[2];
    int j = (int'(cycle) + 8) % 16;
    for (int l = 0; l < LANES; l++) begin
      int code = window[l];
      if (code < 0) begin
        if (vector_descriptor[l].valid) begin
          fail($sformatf("lane %0d shows a valid vector in an idle window", l));
        end
        count_idle_lane_cycles++;
      end else begin
        int k = code_subcarrier(code);
        int n = code_symbol(code);
        if (vector_descriptor[l] != descriptor_of(code)) begin
          fail($sformatf("lane %0d descriptor %h, expected %h", l, vector_descriptor[l], descriptor_of(code)));
        end
        for (int s = 0; s < 4; s++) begin
          if (vector_x[l][s] != expect_x[k][n][s]) begin
            fail($sformatf("lane %0d k %0d n %0d stream %0d x %h, expected %h", l, k, n, s, vector_x[l][s], expect_x[k][n][s]));
          end
          if (vector_decision[l][s] != expect_decision[k][n][s]) begin
            fail($sformatf("lane %0d k %0d n %0d stream %0d decision %h, expected %h", l, k, n, s, vector_decision[l][s], expect_decision[k][n][s]));
          end
        end
        if (cross_product[l] != expect_cross[k][n][j]) begin
          fail($sformatf("lane %0d k %0d n %0d cross %0d %h, expected %h", l, k, n, j, cross_product[l], expect_cross[k][n][j]));
        end
        if (j < 10 && gram_product[l] != expect_gram[k][n][j]) begin
          fail($sformatf("lane %0d k %0d n %0d gram %0d %h, expected %h", l, k, n, j, gram_product[l], expect_gram[k][n][j]));
        end
        if (!stall) begin
          count_products++;
          if (j == 15) begin
            count_vectors++;
          end
        end
      end
    end
  endtask

  // Check a finished bank against the exact sums
  task automatic check_writeback(int owner);
    int k = owner & 15;
    if (writeback_subcarrier != 4'(k)) begin
      fail($sformatf("write-back of subcarrier %0d, expected %0d", writeback_subcarrier, k));
      return;
    end
    for (int j = 0; j < 16; j++) begin
      logic [127:0] word = matrix[16*k + 4 + j/2];
      logic [59:0] field = word[60*(j%2) +: 60];
      if (field != {30'(sum_cross_imag[k][j]), 30'(sum_cross_real[k][j])}) begin
        fail($sformatf("k %0d cross sum %0d is %h, expected %h", k, j, field, {30'(sum_cross_imag[k][j]), 30'(sum_cross_real[k][j])}));
      end
    end
    for (int e = 0; e < 10; e++) begin
      logic [127:0] word = matrix[16*k + 12 + e/3];
      logic [39:0] field = word[40*(e%3) +: 40];
      if (field != {20'(sum_gram_imag[k][e]), 20'(sum_gram_real[k][e])}) begin
        fail($sformatf("k %0d Gram sum %0d is %h, expected %h", k, e, field, {20'(sum_gram_imag[k][e]), 20'(sum_gram_real[k][e])}));
      end
    end
    for (int w = 4; w < 16; w++) begin
      logic [127:0] word = matrix[16*k + w];
      if (word[127:120] != 8'd0 || (w == 15 && word[127:40] != '0)) begin
        fail($sformatf("k %0d word %0d has unused bits set: %h", k, w, word));
      end
    end
    count_sums++;
  endtask

  // Drive one round plan through the units, cycle by cycle
  task automatic run_group(int group, output bit aborted);
    int reset_at = -1;
    int cycles = 0;
    int drained = 0;
    candidate = 0;
    written_words = 0;
    finished_subcarriers = 0;
    aborted = 1'b0;
    if ($urandom_range(0, 99) < reset_percent) begin
      reset_at = $urandom_range(20, 16 * rounds.size());
    end

    while (drained < 64) begin
      bit unstalled;
      bit load_taken;
      @(negedge clk);
      cycles++;

      // Reset in the middle of the group
      if (cycles == reset_at) begin
        $display("  reset at cycle %0d of the group", cycles);
        count_resets++;
        rst_n = 1'b0;
        stall = 1'b0;
        load_valid = 1'b0;
        accum_grant = 1'b0;
        bcast_grant = 1'b0;
        drive_pins();
        repeat (3) @(negedge clk);
        cycle = 4'd0;
        history[0] = idle_round();
        history[1] = idle_round();
        history[2] = idle_round();
        bank_owner[0] = -1;
        bank_owner[1] = -1;
        rst_n = 1'b1;
        drive_pins();
        aborted = 1'b1;
        return;
      end

      // Draw this cycle's stall and grants
      stall = ($urandom_range(0, 99) < stall_percent);
      unstalled = !stall;
      if (stall) begin
        count_stalls++;
      end
      accum_grant = accum_req && unstalled && ($urandom_range(0, 99) < grant_percent);
      bcast_grant = bcast_req && unstalled && !accum_grant && ($urandom_range(0, 99) < grant_percent);
      if (accum_grant) begin
        if (!accum_write || accum_addr[3:0] < 4'd4) begin
          fail($sformatf("accumulator access to word %h", accum_addr));
        end
        written_words++;
      end
      if (bcast_req && bcast_write) begin
        fail("broadcast requests a write");
      end

      // Outputs of the previous edge
      check_lanes();
      if (writeback_done && unstalled) begin
        int b = int'(writeback_subcarrier) % 2;
        check_writeback(bank_owner[b]);
        bank_owner[b] = -1;
        finished_subcarriers++;
      end

      // Load the coefficient sets the next round needs
      if (candidate < rounds.size()) begin
        lanes_t next = rounds[candidate];
        if (!load_valid) begin
          for (int l = 0; l < LANES; l++) begin
            if (next[l] >= 0 && !load_valid) begin
              int k = code_subcarrier(next[l]);
              bit missing = (set_subcarrier[k%2] != 4'(k)) || (!set_valid[k%2] && load_ready);
              if (missing && !round_uses_set(history[0], k % 2, k)) begin
                load_valid = 1'b1;
                load_subcarrier = 4'(k);
              end
            end
          end
        end
      end
      if (load_valid && round_uses_set(history[0], int'(load_subcarrier) % 2, int'(load_subcarrier))) begin
        load_valid = 1'b0;
      end

      // Offer the next round in cycle 15 if its sets and banks are ready
      for (int l = 0; l < LANES; l++) begin
        descriptor_in[l] = descriptor_t'(16'($urandom));
        bins_in[l] = {$urandom, $urandom, $urandom, $urandom};
      end
      if (cycle == 4'd15) begin
        lanes_t offered = idle_round();
        if (candidate < rounds.size() && round_ready(rounds[candidate])) begin
          offered = rounds[candidate];
        end
        for (int l = 0; l < LANES; l++) begin
          if (offered[l] >= 0) begin
            int k = code_subcarrier(offered[l]);
            int n = code_symbol(offered[l]);
            descriptor_in[l] = descriptor_of(offered[l]);
            for (int a = 0; a < 4; a++) begin
              bins_in[l][a] = bin[k][n][a];
            end
          end else begin
            descriptor_in[l].valid = 1'b0;
          end
        end
        if (unstalled) begin
          if (offered[0] >= 0) begin
            for (int l = 0; l < LANES; l++) begin
              if (offered[l] >= 0) begin
                bank_owner[code_subcarrier(offered[l]) % 2] = (code_pass(offered[l]) << 4) | code_subcarrier(offered[l]);
              end
            end
            candidate++;
          end
          history[2] = history[1];
          history[1] = history[0];
          history[0] = offered;
        end
      end

      if (debug && cycles < 200) begin
        $display("  cycle %0d stall %0d load %0d/%0d %0d sets %b %h candidate %0d",
                 cycle, stall, load_valid, load_ready, load_subcarrier, set_valid, set_subcarrier, candidate);
      end

      // Let the edge happen, then account for the load it took
      drive_pins();
      load_taken = load_valid && load_ready && unstalled;
      @(posedge clk);
      if (load_taken) begin
        load_valid = 1'b0;
      end
      if (unstalled) begin
        cycle = cycle + 4'd1;
      end

      if (candidate >= rounds.size() && finished_subcarriers == 16 * passes) begin
        drained++;
      end
      if (cycles > 40 * 16 * (rounds.size() + 16)) begin
        fail("group does not finish");
        return;
      end
    end

    if (written_words != 12 * 16 * passes) begin
      fail($sformatf("%0d words written back, expected %0d", written_words, 12 * 16 * passes));
    end
    if (lane_active != '0 || accum_active) begin
      fail("lanes or accumulator still active after the group");
    end
    $display("  done in %0d cycles, %0d rounds", cycles, rounds.size());
  endtask

  initial begin
    bit aborted;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("reset=%d", reset_percent));
    void'($value$plusargs("fault=%s", fault));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    $display("lane bench: LANES %0d, seed %0d, %0d groups, stall %0d%%, grant %0d%%, reset %0d%%, fault '%s'",
             LANES, seed, groups, stall_percent, grant_percent, reset_percent, fault);

    for (int l = 0; l < LANES; l++) begin
      descriptor_in[l] = '0;
      bins_in[l] = '0;
    end
    history[0] = idle_round();
    history[1] = idle_round();
    history[2] = idle_round();
    bank_owner[0] = -1;
    bank_owner[1] = -1;
    axis_bits = '0;
    slicer_shift = '0;
    drive_pins();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    drive_pins();

    for (int group = 0; group < groups; group++) begin
      draw_group(group);
      plan_rounds();
      run_group(group, aborted);
      if (errors > 20) begin
        break;
      end
    end

    $display("checked %0d vectors, %0d product cycles, %0d subcarrier sums", count_vectors, count_products, count_sums);
    $display("covered %0d ties, %0d saturations, %0d clamped levels, %0d stalled cycles, %0d idle lane windows, %0d resets",
             count_ties, count_saturated, count_clamped, count_stalls, count_idle_lane_cycles, count_resets);
    if (errors == 0 && count_vectors > 0 && count_sums > 0) begin
      $display("LANE BENCH PASS");
    end else begin
      $display("LANE BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
