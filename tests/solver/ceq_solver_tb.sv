// Solver unit testbench

module ceq_solver_tb;

  // Clocks and the solver's own gated clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b0;
  logic solver_clk;
  logic stall;
  logic active;

  always #1 clk = ~clk;

  always @(negedge clk) begin
    gate_enable <= (active || !rst_n) && !stall;
  end

  assign solver_clk = clk & gate_enable;

  // Device under test
  logic             job_valid = 1'b0;
  logic             job_ready;
  logic [3:0]       job_subcarrier = '0;
  logic [3:0]       job_pass = '0;
  logic [6:0]       job_symbols = '0;
  logic [3:0][3:0]  job_shift = '0;
  logic [3:0][2:0]  job_bits = '0;
  logic             mat_req;
  logic             mat_write;
  logic [7:0]       mat_addr;
  logic [127:0]     mat_wdata;
  logic             mat_grant;
  logic [127:0]     mat_rdata;
  logic             scratch_read_enable;
  logic [5:0]       scratch_read_address;
  logic [63:0]      scratch_read_data;
  logic             scratch_write_enable;
  logic [5:0]       scratch_write_address;
  logic [63:0]      scratch_write_data;
  logic             est_valid;
  logic             est_ready;
  logic [255:0]     est_data;
  logic             done_valid;
  logic [3:0]       done_subcarrier;
  logic             done_singular;

  ceq_solver dut (
    .clk                   (solver_clk),
    .rst_n                 (rst_n),
    .active                (active),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_subcarrier        (job_subcarrier),
    .job_pass              (job_pass),
    .job_symbols           (job_symbols),
    .job_shift             (job_shift),
    .job_bits              (job_bits),
    .mat_req               (mat_req),
    .mat_write             (mat_write),
    .mat_addr              (mat_addr),
    .mat_wdata             (mat_wdata),
    .mat_grant             (mat_grant),
    .mat_rdata             (mat_rdata),
    .scratch_read_enable   (scratch_read_enable),
    .scratch_read_address  (scratch_read_address),
    .scratch_read_data     (scratch_read_data),
    .scratch_write_enable  (scratch_write_enable),
    .scratch_write_address (scratch_write_address),
    .scratch_write_data    (scratch_write_data),
    .est_valid             (est_valid),
    .est_ready             (est_ready),
    .est_data              (est_data),
    .done_valid            (done_valid),
    .done_subcarrier       (done_subcarrier),
    .done_singular         (done_singular)
  );

  int failures = 0;

  // Random behaviour of the neighbours
  int grant_percent = 100;
  int ready_percent = 100;
  int stall_percent = 0;
  logic grant_draw;
  logic ready_draw;
  logic stall_draw;

  always @(posedge clk) begin
    grant_draw <= ($urandom % 100) < grant_percent;
    ready_draw <= ($urandom % 100) < ready_percent;
  end

  always @(negedge clk) begin
    stall_draw = ($urandom % 100) < stall_percent;
  end

  assign mat_grant = grant_draw;
  assign est_ready = ready_draw;
  assign stall = stall_draw;

  // Matrix store, valid read data only in the cycle after a granted read
  logic [127:0] store [256];
  logic [127:0] store_read;
  logic         store_read_valid = 1'b0;

  always @(posedge clk) begin
    if (gate_enable) begin
      store_read_valid <= 1'b0;
      if (mat_req && mat_grant) begin
        if (mat_write) begin
          store[mat_addr] <= mat_wdata;
        end else begin
          store_read <= store[mat_addr];
          store_read_valid <= 1'b1;
        end
      end
    end
  end

  assign mat_rdata = store_read_valid ? store_read : {4{32'hdeadbeef}};

  // Scratch, read data valid in the cycle after the read
  logic [63:0] scratch [64];
  logic [63:0] scratch_read;
  logic        scratch_read_valid = 1'b0;

  always @(posedge clk) begin
    if (gate_enable) begin
      scratch_read_valid <= scratch_read_enable;
      if (scratch_read_enable) begin
        scratch_read <= scratch[scratch_read_address];
      end
      if (scratch_write_enable) begin
        scratch[scratch_write_address] <= scratch_write_data;
      end
    end
  end

  assign scratch_read_data = scratch_read_valid ? scratch_read : 64'hbad0bad0bad0bad0;

  // Arithmetic of the solver, written from its description
  function automatic longint shift_floor(longint value, int amount);
    if (amount >= 0) begin
      return value >>> amount;
    end
    return value <<< (-amount);
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_even(longint value, int amount);
    longint quotient;
    longint remainder;
    longint half;
    if (amount <= 0) begin
      if (value == 0) return 0;
      if (-amount > 30) return value > 0 ? (longint'(1) <<< 40) : -(longint'(1) <<< 40);
      return value <<< (-amount);
    end
    if (amount > 50) return 0;
    quotient = value >>> amount;
    remainder = value - (quotient <<< amount);
    half = longint'(1) <<< (amount - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length = length + 1;
      value = value >>> 1;
    end
    return length;
  endfunction

  function automatic int upper_entry(int s, int t);
    int table_index [4] = '{0, 4, 7, 9};
    return table_index[s] + t - s;
  endfunction

  typedef longint matrix_t [16];
  typedef longint upper_t [10];

  // Subtract a truncated product from c, saturating
  function automatic void multiply_subtract(inout longint c_i, inout longint c_q, input longint p_i, input longint p_q);
    c_i = saturate(c_i - (p_i >>> 17), 18);
    c_q = saturate(c_q - (p_q >>> 17), 18);
  endfunction

  function automatic bit factor(input upper_t a_i, input upper_t a_q, output upper_t u_i, output upper_t u_q,
                                output longint rho [4], output int exponent [4]);
    upper_t work_i;
    upper_t work_q;
    work_i = a_i;
    work_q = a_q;
    for (int t = 0; t < 4; t++) begin
      longint d;
      longint root;
      longint normalized;
      d = work_i[upper_entry(t, t)];
      if (d <= 0 || (d <<< 8) <= a_i[upper_entry(t, t)]) return 1'b0;
      root = longint'($floor($sqrt(real'(d <<< 17))));
      while (root * root > (d <<< 17)) root = root - 1;
      while ((root + 1) * (root + 1) <= (d <<< 17)) root = root + 1;
      exponent[t] = 17 - bit_length(root);
      normalized = root <<< exponent[t];
      rho[t] = ((longint'(1) <<< 33) - 1) / normalized;
      for (int u = t + 1; u < 4; u++) begin
        work_i[upper_entry(t, u)] = saturate((work_i[upper_entry(t, u)] * rho[t]) >>> (16 - exponent[t]), 18);
        work_q[upper_entry(t, u)] = saturate((work_q[upper_entry(t, u)] * rho[t]) >>> (16 - exponent[t]), 18);
      end
      for (int s = t + 1; s < 4; s++) begin
        for (int u = s; u < 4; u++) begin
          longint x_i;
          longint x_q;
          longint y_i;
          longint y_q;
          longint c_i;
          longint c_q;
          x_i = work_i[upper_entry(t, s)];
          x_q = work_q[upper_entry(t, s)];
          y_i = work_i[upper_entry(t, u)];
          y_q = work_q[upper_entry(t, u)];
          c_i = work_i[upper_entry(s, u)];
          c_q = work_q[upper_entry(s, u)];
          multiply_subtract(c_i, c_q, x_i * y_i + x_q * y_q, x_i * y_q - x_q * y_i);
          work_i[upper_entry(s, u)] = c_i;
          work_q[upper_entry(s, u)] = c_q;
        end
      end
    end
    u_i = work_i;
    u_q = work_q;
    return 1'b1;
  endfunction

  function automatic void substitute(input upper_t u_i, input upper_t u_q, input longint rho [4], input int exponent [4],
                                input matrix_t b_i, input matrix_t b_q, input int fraction,
                                output matrix_t x_i, output matrix_t x_q);
    for (int a = 0; a < 4; a++) begin
      longint y_i [4];
      longint y_q [4];
      longint r_i [4];
      longint r_q [4];
      for (int t = 0; t < 4; t++) begin
        longint c_i;
        longint c_q;
        c_i = b_i[4*a + t] >>> (17 - fraction);
        c_q = b_q[4*a + t] >>> (17 - fraction);
        for (int k = 0; k < t; k++) begin
          longint p_i;
          longint p_q;
          p_i = y_i[k] * u_i[upper_entry(k, t)] - y_q[k] * u_q[upper_entry(k, t)];
          p_q = y_i[k] * u_q[upper_entry(k, t)] + y_q[k] * u_i[upper_entry(k, t)];
          multiply_subtract(c_i, c_q, p_i, p_q);
        end
        y_i[t] = saturate((c_i * rho[t]) >>> (16 - exponent[t]), 18);
        y_q[t] = saturate((c_q * rho[t]) >>> (16 - exponent[t]), 18);
      end
      for (int t = 3; t >= 0; t--) begin
        longint c_i;
        longint c_q;
        c_i = y_i[t];
        c_q = y_q[t];
        for (int k = t + 1; k < 4; k++) begin
          longint p_i;
          longint p_q;
          p_i = r_i[k] * u_i[upper_entry(t, k)] + r_q[k] * u_q[upper_entry(t, k)];
          p_q = r_q[k] * u_i[upper_entry(t, k)] - r_i[k] * u_q[upper_entry(t, k)];
          multiply_subtract(c_i, c_q, p_i, p_q);
        end
        r_i[t] = saturate((c_i * rho[t]) >>> (16 - exponent[t]), 18);
        r_q[t] = saturate((c_q * rho[t]) >>> (16 - exponent[t]), 18);
      end
      for (int t = 0; t < 4; t++) begin
        x_i[4*a + t] = r_i[t];
        x_q[4*a + t] = r_q[t];
      end
    end
  endfunction

  // One job and what it must produce
  typedef struct {
    int          subcarrier;
    int          pass;
    int          symbols;
    int          shift [4];
    int          bits [4];
    longint      cross_i [16];
    longint      cross_q [16];
    longint      gram_i [10];
    longint      gram_q [10];
    bit          singular;
    int          cause;
    bit          write_equalizer;
    logic [127:0] equalizer [4];
    logic [255:0] beat [2];
  } job_t;

  function automatic void model(ref job_t job);
    int     headroom [4];
    upper_t g_i;
    upper_t g_q;
    matrix_t r_i;
    matrix_t r_q;
    longint gram_max;
    longint cross_max;
    int     gram_shift;
    int     cross_shift;
    upper_t u_i;
    upper_t u_q;
    longint rho [4];
    int     exponent [4];
    matrix_t h_i;
    matrix_t h_q;
    matrix_t hn_i;
    matrix_t hn_q;
    int     column_shift [4];
    int     estimate_exponent [4];
    int     clamped [4];
    longint mantissa_i [16];
    longint mantissa_q [16];
    upper_t n_i;
    upper_t n_q;
    longint n_max;
    int     n_shift;
    matrix_t w_i;
    matrix_t w_q;
    bit     estimate_valid;

    job.singular = 1'b1;
    job.cause = 1;
    job.write_equalizer = 1'b0;
    estimate_valid = 1'b0;
    for (int j = 0; j < 16; j++) begin
      mantissa_i[j] = 0;
      mantissa_q[j] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      clamped[s] = 0;
      headroom[s] = 6 - job.bits[s];
    end

    // Load and normalize
    gram_max = 0;
    for (int s = 0; s < 4; s++) begin
      longint diagonal;
      diagonal = job.gram_i[upper_entry(s, s)] <<< (2 * headroom[s]);
      if (s == 0 || diagonal > gram_max) gram_max = diagonal;
    end
    cross_max = 0;
    for (int j = 0; j < 16; j++) begin
      longint value_i;
      longint value_q;
      value_i = job.cross_i[j] <<< headroom[j % 4];
      value_q = job.cross_q[j] <<< headroom[j % 4];
      if (value_i < 0) value_i = -value_i;
      if (value_q < 0) value_q = -value_q;
      if (value_i > cross_max) cross_max = value_i;
      if (value_q > cross_max) cross_max = value_q;
    end

    if (job.symbols >= 4 && gram_max > 0) begin
      gram_shift = bit_length(gram_max) - 17;
      cross_shift = bit_length(cross_max) - 17;
      for (int s = 0; s < 4; s++) begin
        for (int t = s; t < 4; t++) begin
          g_i[upper_entry(s, t)] = saturate(shift_floor(job.gram_i[upper_entry(s, t)] <<< (headroom[s] + headroom[t]), gram_shift), 18);
          g_q[upper_entry(s, t)] = (s == t) ? 0 : saturate(shift_floor(job.gram_q[upper_entry(s, t)] <<< (headroom[s] + headroom[t]), gram_shift), 18);
        end
      end
      for (int j = 0; j < 16; j++) begin
        r_i[j] = shift_floor(job.cross_i[j] <<< headroom[j % 4], cross_shift);
        r_q[j] = shift_floor(job.cross_q[j] <<< headroom[j % 4], cross_shift);
      end

      // Channel estimate
      job.cause = 2;
      if (factor(g_i, g_q, u_i, u_q, rho, exponent)) begin
        job.cause = 3;
        estimate_valid = 1'b1;
        substitute(u_i, u_q, rho, exponent, r_i, r_q, 14, h_i, h_q);
        for (int s = 0; s < 4; s++) begin
          longint column_max;
          column_max = 0;
          for (int a = 0; a < 4; a++) begin
            longint m_i;
            longint m_q;
            m_i = h_i[4*a + s] < 0 ? -h_i[4*a + s] : h_i[4*a + s];
            m_q = h_q[4*a + s] < 0 ? -h_q[4*a + s] : h_q[4*a + s];
            if (m_i > column_max) column_max = m_i;
            if (m_q > column_max) column_max = m_q;
          end
          column_shift[s] = bit_length(column_max) - 17;
          for (int a = 0; a < 4; a++) begin
            hn_i[4*a + s] = shift_floor(h_i[4*a + s], column_shift[s]);
            hn_q[4*a + s] = shift_floor(h_q[4*a + s], column_shift[s]);
          end
          estimate_exponent[s] = cross_shift - gram_shift + column_shift[s] - job.bits[s] - 4;
          clamped[s] = estimate_exponent[s] < -16 ? -16 : (estimate_exponent[s] > 15 ? 15 : estimate_exponent[s]);
          for (int a = 0; a < 4; a++) begin
            mantissa_i[4*a + s] = saturate(round_even(hn_i[4*a + s], 4 + clamped[s] - estimate_exponent[s]), 14);
            mantissa_q[4*a + s] = saturate(round_even(hn_q[4*a + s], 4 + clamped[s] - estimate_exponent[s]), 14);
          end
        end

        // Equalizer
        n_max = 0;
        for (int s = 0; s < 4; s++) begin
          for (int t = s; t < 4; t++) begin
            longint sum_i;
            longint sum_q;
            sum_i = 0;
            sum_q = 0;
            for (int a = 0; a < 4; a++) begin
              sum_i = sum_i + hn_i[4*a + s] * hn_i[4*a + t] + hn_q[4*a + s] * hn_q[4*a + t];
              sum_q = sum_q + hn_i[4*a + s] * hn_q[4*a + t] - hn_q[4*a + s] * hn_i[4*a + t];
            end
            n_i[upper_entry(s, t)] = sum_i;
            n_q[upper_entry(s, t)] = sum_q;
            if (s == t && sum_i > n_max) n_max = sum_i;
          end
        end
        if (n_max > 0) begin
          job.cause = 4;
          n_shift = bit_length(n_max) - 17;
          for (int e = 0; e < 10; e++) begin
            n_i[e] = shift_floor(n_i[e], n_shift);
            n_q[e] = shift_floor(n_q[e], n_shift);
          end
          if (factor(n_i, n_q, u_i, u_q, rho, exponent)) begin
            substitute(u_i, u_q, rho, exponent, hn_i, hn_q, 12, w_i, w_q);
            job.singular = 1'b0;
            job.cause = 0;
            job.write_equalizer = 1'b1;
            for (int s = 0; s < 4; s++) begin
              int scale;
              scale = 8 - n_shift - cross_shift + gram_shift - column_shift[s] + job.bits[s] + job.shift[s];
              job.equalizer[s] = '0;
              for (int a = 0; a < 4; a++) begin
                job.equalizer[s][28*a +: 14] = 14'(saturate(round_even(w_i[4*a + s], -scale), 14));
                job.equalizer[s][28*a+14 +: 14] = 14'(saturate(round_even(-w_q[4*a + s], -scale), 14));
              end
            end
          end
        end
      end
    end

    // Estimate beats
    for (int half = 0; half < 2; half++) begin
      job.beat[half] = '0;
      for (int j = 0; j < 8; j++) begin
        job.beat[half][28*j +: 14] = estimate_valid ? 14'(mantissa_i[8*half + j]) : 14'd0;
        job.beat[half][28*j+14 +: 14] = estimate_valid ? 14'(mantissa_q[8*half + j]) : 14'd0;
      end
      job.beat[half][227:224] = 4'(job.subcarrier);
      job.beat[half][231:228] = 4'(job.pass);
      job.beat[half][232] = 1'(half);
      job.beat[half][233] = job.singular;
      for (int s = 0; s < 4; s++) begin
        job.beat[half][234 + 5*s +: 5] = estimate_valid ? 5'(clamped[s]) : 5'd0;
      end
    end
  endfunction

  // Random decisions and channel, exact sums
  function automatic real uniform();
    return real'($urandom % 1000001) / 1000000.0 * 2.0 - 1.0;
  endfunction

  function automatic void make_job(ref job_t job, input int index, input int kind);
    int  levels [64][4][2];
    int  received [64][4][2];
    real gain_i [4][4];
    real gain_q [4][4];
    job.subcarrier = index % 16;
    job.pass = (index / 16) % 8 + 1;
    case (kind)
      1: job.symbols = 1 + $urandom % 3;
      2: job.symbols = 4 + $urandom % 60;
      default: job.symbols = 64;
    endcase
    for (int s = 0; s < 4; s++) begin
      int q;
      job.bits[s] = 1 + $urandom % 6;
      q = 13 - job.bits[s] + int'($urandom % 3) - 1;
      job.shift[s] = q < 0 ? 0 : (q > 14 ? 14 : q);
    end
    for (int n = 0; n < job.symbols; n++) begin
      for (int s = 0; s < 4; s++) begin
        for (int part = 0; part < 2; part++) begin
          levels[n][s][part] = 2 * int'($urandom % (1 << job.bits[s])) - ((1 << job.bits[s]) - 1);
        end
      end
      if (kind == 3) begin
        levels[n][2][0] = levels[n][1][0];
        levels[n][2][1] = levels[n][1][1];
      end
    end
    for (int s = 0; s < 4; s++) begin
      real amplitude;
      amplitude = real'(1 << (8 + $urandom % 5)) * 1.7 / real'(1 << job.bits[s]);
      if ($urandom % 4 == 0) amplitude = amplitude / 8.0;
      for (int a = 0; a < 4; a++) begin
        gain_i[a][s] = amplitude * ((a == s ? 1.0 : 0.0) + 0.4 * uniform());
        gain_q[a][s] = amplitude * 0.4 * uniform();
        if (kind == 4) begin
          gain_i[a][s] = 0.0;
          gain_q[a][s] = 0.0;
        end
      end
    end
    if (kind == 5) begin
      for (int a = 0; a < 4; a++) begin
        gain_i[a][3] = gain_i[a][0];
        gain_q[a][3] = gain_q[a][0];
      end
    end
    for (int n = 0; n < job.symbols; n++) begin
      for (int a = 0; a < 4; a++) begin
        real sum_i;
        real sum_q;
        sum_i = (kind >= 4) ? 0.0 : 2.0 * uniform();
        sum_q = (kind >= 4) ? 0.0 : 2.0 * uniform();
        for (int s = 0; s < 4; s++) begin
          sum_i = sum_i + gain_i[a][s] * levels[n][s][0] - gain_q[a][s] * levels[n][s][1];
          sum_q = sum_q + gain_i[a][s] * levels[n][s][1] + gain_q[a][s] * levels[n][s][0];
        end
        received[n][a][0] = int'(saturate(longint'($rtoi(sum_i + (sum_i >= 0 ? 0.5 : -0.5))), 16));
        received[n][a][1] = int'(saturate(longint'($rtoi(sum_q + (sum_q >= 0 ? 0.5 : -0.5))), 16));
      end
    end
    for (int j = 0; j < 16; j++) begin
      job.cross_i[j] = 0;
      job.cross_q[j] = 0;
    end
    for (int e = 0; e < 10; e++) begin
      job.gram_i[e] = 0;
      job.gram_q[e] = 0;
    end
    for (int n = 0; n < job.symbols; n++) begin
      for (int a = 0; a < 4; a++) begin
        for (int s = 0; s < 4; s++) begin
          job.cross_i[4*a + s] += longint'(received[n][a][0] * levels[n][s][0] + received[n][a][1] * levels[n][s][1]);
          job.cross_q[4*a + s] += longint'(received[n][a][1] * levels[n][s][0] - received[n][a][0] * levels[n][s][1]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int t = s; t < 4; t++) begin
          job.gram_i[upper_entry(s, t)] += longint'(levels[n][s][0] * levels[n][t][0] + levels[n][s][1] * levels[n][t][1]);
          job.gram_q[upper_entry(s, t)] += longint'(levels[n][s][1] * levels[n][t][0] - levels[n][s][0] * levels[n][t][1]);
        end
      end
    end
    model(job);
  endfunction

  // Put the sums of a job into its subcarrier's words
  function automatic void write_sums(input job_t job);
    int base;
    base = 16 * job.subcarrier;
    for (int w = 4; w < 16; w++) begin
      store[base + w] = '0;
    end
    for (int j = 0; j < 16; j++) begin
      store[base + 4 + j / 2][60*(j%2) +: 30] = 30'(job.cross_i[j]);
      store[base + 4 + j / 2][60*(j%2)+30 +: 30] = 30'(job.cross_q[j]);
    end
    for (int e = 0; e < 10; e++) begin
      store[base + 12 + e / 3][40*(e%3) +: 20] = 20'(job.gram_i[e]);
      store[base + 12 + e / 3][40*(e%3)+20 +: 20] = 20'(job.gram_q[e]);
    end
  endfunction

  // Check the model on the worked example before trusting it
  task automatic check_example();
    job_t job;
    job.subcarrier = 0;
    job.pass = 1;
    job.symbols = 64;
    for (int s = 0; s < 4; s++) begin
      job.bits[s] = 1;
      job.shift[s] = 4;
    end
    for (int j = 0; j < 16; j++) begin
      job.cross_i[j] = (j % 5 == 0) ? 2048 : 0;
      job.cross_q[j] = 0;
    end
    for (int e = 0; e < 10; e++) begin
      job.gram_i[e] = (e == 0 || e == 4 || e == 7 || e == 9) ? 128 : 0;
      job.gram_q[e] = 0;
    end
    model(job);
    if (job.singular || job.equalizer[0][13:0] != 14'd4095 || job.beat[0][13:0] != 14'd8191 || job.beat[0][238:234] != 5'h17) begin
      $display("ERROR: worked example: singular %0d, coefficient %0d, mantissa %0d, exponent %0d",
             job.singular, job.equalizer[0][13:0], job.beat[0][13:0], $signed(job.beat[0][238:234]));
      failures++;
    end else begin
      $display("worked example matches: coefficient 4095, mantissa 8191, exponent -9");
    end
  endtask

  // Root unit alone, over the whole range of pivots
  logic        root_start = 1'b0;
  logic [17:0] root_pivot = '0;
  logic        root_busy;
  logic        root_done;
  logic        root_failed;
  logic [16:0] root_reciprocal;
  logic [3:0]  root_exponent;

  ceq_solver_root root_alone (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (root_start),
    .pivot      (root_pivot),
    .diagonal   (18'd0),
    .busy       (root_busy),
    .done       (root_done),
    .failed     (root_failed),
    .reciprocal (root_reciprocal),
    .exponent   (root_exponent)
  );

  task automatic check_root(input int count);
    int errors;
    errors = 0;
    for (int i = 0; i < count; i++) begin
      longint d;
      longint root;
      longint normalized;
      longint expected;
      int     shift;
      case (i)
        0: d = 1;
        1: d = 2;
        2: d = 131071;
        3: d = 65536;
        4: d = 65535;
        default: d = 1 + longint'($urandom % 131071);
      endcase
      root = longint'($floor($sqrt(real'(d <<< 17))));
      while (root * root > (d <<< 17)) root = root - 1;
      while ((root + 1) * (root + 1) <= (d <<< 17)) root = root + 1;
      shift = 17 - bit_length(root);
      normalized = root <<< shift;
      expected = ((longint'(1) <<< 33) - 1) / normalized;
      @(posedge clk);
      root_pivot <= 18'(d);
      root_start <= 1'b1;
      @(posedge clk);
      root_start <= 1'b0;
      while (!root_done) @(posedge clk);
      if (root_failed || longint'(root_reciprocal) != expected || int'(root_exponent) != shift) begin
        errors++;
        if (errors < 5) $display("ERROR: root of pivot %0d: reciprocal %0d exponent %0d, expected %0d and %0d", d, root_reciprocal, root_exponent, expected, shift);
      end
    end
    failures += errors;
    $display("root unit: %0d pivots, %0d errors", count, errors);
  endtask

  // Offer jobs in order, each after its subcarrier's previous job is done
  localparam int MAX_JOBS = 400;
  job_t   jobs [MAX_JOBS];
  int     job_count;
  int     offered;
  int     accepted;
  int     completed;
  int     beats_seen;
  longint cycle = 0;
  longint accept_cycle [MAX_JOBS];
  longint done_cycle [MAX_JOBS];
  logic [127:0] kept [16][4];
  bit     checking = 1'b0;
  string  case_file = "tests/cases/solver/directed.txt";
  int     case_count;

  always @(posedge clk) begin
    if (gate_enable) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (checking && gate_enable) begin
      if (est_valid && est_ready) begin
        int index;
        int half;
        index = beats_seen / 2;
        half = beats_seen % 2;
        if (est_data !== jobs[index].beat[half]) begin
          $display("ERROR: job %0d subcarrier %0d beat %0d: got %h, expected %h", index, jobs[index].subcarrier, half, est_data, jobs[index].beat[half]);
          failures++;
        end
        beats_seen = beats_seen + 1;
      end
      if (done_valid) begin
        int k;
        k = jobs[completed].subcarrier;
        done_cycle[completed] = cycle;
        if (done_subcarrier != 4'(k) || done_singular != jobs[completed].singular) begin
          $display("ERROR: job %0d: done for subcarrier %0d singular %0d, expected %0d and %0d", completed, done_subcarrier, done_singular, k, jobs[completed].singular);
          failures++;
        end
        if (beats_seen != 2 * (completed + 1)) begin
          $display("ERROR: job %0d: done after %0d beats", completed, beats_seen);
          failures++;
        end
        for (int r = 0; r < 4; r++) begin
          logic [127:0] expected;
          expected = jobs[completed].write_equalizer ? jobs[completed].equalizer[r] : kept[k][r];
          if (store[16*k + r] !== expected) begin
            $display("ERROR: job %0d subcarrier %0d row %0d: got %h, expected %h", completed, k, r, store[16*k + r], expected);
            failures++;
          end
          kept[k][r] = store[16*k + r];
        end
        completed = completed + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      bit free;
      free = !job_valid;
      if (job_valid && gate_enable && job_ready) begin
        accept_cycle[accepted] = cycle;
        accepted = accepted + 1;
        free = 1'b1;
      end
      if (free) begin
        if (offered < job_count && (offered < 16 || completed > offered - 16)) begin
          write_sums(jobs[offered]);
          job_subcarrier <= 4'(jobs[offered].subcarrier);
          job_pass <= 4'(jobs[offered].pass);
          job_symbols <= 7'(jobs[offered].symbols);
          for (int s = 0; s < 4; s++) begin
            job_shift[s] <= 4'(jobs[offered].shift[s]);
            job_bits[s] <= 3'(jobs[offered].bits[s]);
          end
          job_valid <= 1'b1;
          offered = offered + 1;
        end else begin
          job_valid <= 1'b0;
        end
      end
    end
  end

  // Read recorded cases, each a job line followed by its 10 Gram and 16 cross sums
  task automatic load_cases(input string file_name, output int count);
    int    file;
    string word;
    count = 0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", file_name);
      failures++;
      return;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "job") begin
        job_t job;
        int   fields [9];
        int   index;
        int   value_i;
        int   value_q;
        void'($fscanf(file, "%d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
          fields[5], fields[6], fields[7], fields[8]));
        job.symbols = fields[0];
        for (int s = 0; s < 4; s++) begin
          job.bits[s] = fields[1 + s];
          job.shift[s] = fields[5 + s];
        end
        for (int e = 0; e < 10; e++) begin
          void'($fscanf(file, "%s %d %d %d", word, index, value_i, value_q));
          job.gram_i[index] = longint'(value_i);
          job.gram_q[index] = longint'(value_q);
        end
        for (int j = 0; j < 16; j++) begin
          void'($fscanf(file, "%s %d %d %d", word, index, value_i, value_q));
          job.cross_i[index] = longint'(value_i);
          job.cross_q[index] = longint'(value_q);
        end
        job.subcarrier = count % 16;
        job.pass = 1;
        model(job);
        jobs[count] = job;
        count++;
      end else begin
        void'($fgets(word, file));
      end
    end
    $fclose(file);
  endtask

  // Run one sequence of jobs and report its timing
  task automatic run(input string name, input int count, input int mix, input int grant, input int ready, input int stall_chance);
    int     singular_count;
    int     causes [5];
    longint latency_sum;
    longint latency_max;
    longint start_cycle;
    for (int i = 0; i < count && mix >= 0; i++) begin
      int kind;
      int draw;
      draw = $urandom % 100;
      kind = 0;
      if (mix != 0) begin
        if (draw < 6) kind = 1;
        else if (draw < 30) kind = 2;
        else if (draw < 36) kind = 3;
        else if (draw < 40) kind = 4;
        else if (draw < 46) kind = 5;
      end
      make_job(jobs[i], i, kind);
    end
    job_count = count;
    offered = 0;
    accepted = 0;
    completed = 0;
    beats_seen = 0;
    grant_percent = grant;
    ready_percent = ready;
    stall_percent = stall_chance;
    start_cycle = cycle;
    checking = 1'b1;
    while (completed < count && cycle - start_cycle < 2000 * longint'(count)) begin
      @(posedge clk);
    end
    checking = 1'b0;
    if (completed < count) begin
      $display("ERROR: %s: only %0d of %0d jobs done", name, completed, count);
      failures++;
    end
    singular_count = 0;
    causes = '{0, 0, 0, 0, 0};
    latency_sum = 0;
    latency_max = 0;
    for (int i = 0; i < completed; i++) begin
      singular_count += int'(jobs[i].singular);
      causes[jobs[i].cause]++;
      latency_sum += done_cycle[i] - accept_cycle[i];
      if (done_cycle[i] - accept_cycle[i] > latency_max) latency_max = done_cycle[i] - accept_cycle[i];
    end
    $display("%s: %0d jobs, %0d singular (%0d at loading, %0d in the first factorization, %0d with a zero estimate, %0d in the second factorization), %0d failures so far",
             name, completed, singular_count, causes[1], causes[2], causes[3], causes[4], failures);
    if (name == "timing" && completed == count) begin
      longint interval;
      interval = (accept_cycle[count-1] - accept_cycle[16]) / longint'(count - 17);
      $display("FIGURE solver_initiation_interval %0d", interval);
      $display("FIGURE solver_latency %0d", done_cycle[0] - accept_cycle[0]);
      $display("latency with the pipeline full: at most %0d cycles", latency_max);
    end
  endtask

  initial begin
    for (int w = 0; w < 256; w++) begin
      store[w] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int k = 0; k < 16; k++) begin
      for (int r = 0; r < 4; r++) begin
        kept[k][r] = store[16*k + r];
      end
    end
    check_example();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    check_root(2000);
    load_cases(case_file, case_count);
    run("directed", case_count, -1, 100, 100, 0);
    run("timing", 64, 0, 100, 100, 0);
    run("mixed", 160, 1, 100, 100, 0);
    run("random neighbours", 160, 1, 60, 50, 20);
    if (failures == 0) begin
      $display("PASS solver bench");
    end else begin
      $fatal(1, "FAIL solver bench, %0d failures", failures);
    end
    $finish;
  end

endmodule
