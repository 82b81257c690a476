// Reference model self-test

module ceq_model_test;
  import ceq_model_pkg::*;

  ceq_model model;
  int passed;
  int failed;
  int unsigned random_state;

  // stimulus of one group
  real channel_i[16][4][4];
  real channel_q[16][4][4];
  int preamble_i[16][4][4];
  int preamble_q[16][4][4];
  int level_i[16][64][4];
  int level_q[16][64][4];
  int sent_i[16][64][4];
  int sent_q[16][64][4];

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endfunction

  // Draw from a 32-bit xorshift, so that every simulator sees the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  function automatic int random_level(int bits);
    return 2 * int'(next_random() % (1 << bits)) - (1 << bits) + 1;
  endfunction

  // Invert a 4x4 complex matrix
  function automatic void invert(input real m_i[4][4], input real m_q[4][4],
                                 output real r_i[4][4], output real r_q[4][4]);
    real a_i[4][8];
    real a_q[4][8];
    real t_i;
    real t_q;
    real f_i;
    real f_q;
    real magnitude;
    int best;

    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 8; c++) begin
        a_i[r][c] = c < 4 ? m_i[r][c] : (c - 4 == r ? 1.0 : 0.0);
        a_q[r][c] = c < 4 ? m_q[r][c] : 0.0;
      end
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      best = c;
      for (int r = c + 1; r < 4; r++)
        if (a_i[r][c] ** 2 + a_q[r][c] ** 2 > a_i[best][c] ** 2 + a_q[best][c] ** 2)
          best = r;
      for (int j = 0; j < 8; j++) begin
        t_i = a_i[c][j];
        t_q = a_q[c][j];
        a_i[c][j] = a_i[best][j];
        a_q[c][j] = a_q[best][j];
        a_i[best][j] = t_i;
        a_q[best][j] = t_q;
      end
      magnitude = a_i[c][c] ** 2 + a_q[c][c] ** 2;
      f_i = a_i[c][c] / magnitude;
      f_q = -a_q[c][c] / magnitude;
      for (int j = 0; j < 8; j++) begin
        t_i = a_i[c][j] * f_i - a_q[c][j] * f_q;
        t_q = a_i[c][j] * f_q + a_q[c][j] * f_i;
        a_i[c][j] = t_i;
        a_q[c][j] = t_q;
      end
      for (int r = 0; r < 4; r++)
        if (r != c) begin
          f_i = a_i[r][c];
          f_q = a_q[r][c];
          for (int j = 0; j < 8; j++) begin
            a_i[r][j] -= f_i * a_i[c][j] - f_q * a_q[c][j];
            a_q[r][j] -= f_i * a_q[c][j] + f_q * a_i[c][j];
          end
        end
    end
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++) begin
        r_i[r][c] = a_i[r][c + 4];
        r_q[r][c] = a_q[r][c + 4];
      end
  endfunction

  // Least-squares estimate and next equalizer of subcarrier k from the decisions of one pass, in floating point
  function automatic void reference_solution(int pass, int k, int slicer_shift, output real h_i[4][4],
                                             output real h_q[4][4], output real w_i[4][4], output real w_q[4][4]);
    real g_i[4][4];
    real g_q[4][4];
    real r_i[4][4];
    real r_q[4][4];
    real inverse_i[4][4];
    real inverse_q[4][4];
    real n_i[4][4];
    real n_q[4][4];
    int d_i[64][4];
    int d_q[64][4];
    int n;

    foreach (model.vector_beats[v])
      if (int'(model.vector_beats[v].data[193:190]) == pass && int'(model.vector_beats[v].data[189:186]) == k) begin
        n = int'(model.vector_beats[v].data[185:180]);
        for (int s = 0; s < 4; s++) begin
          d_i[n][s] = 2 * int'(model.vector_beats[v].data[128 + 12 * s +: 6]) - 63;
          d_q[n][s] = 2 * int'(model.vector_beats[v].data[134 + 12 * s +: 6]) - 63;
        end
      end

    // G = sum d d^H and R = sum y d^H
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        g_i[s][t] = 0.0;
        g_q[s][t] = 0.0;
        r_i[s][t] = 0.0;
        r_q[s][t] = 0.0;
        for (int m = 0; m < model.symbols; m++) begin
          g_i[s][t] += real'(d_i[m][s] * d_i[m][t] + d_q[m][s] * d_q[m][t]);
          g_q[s][t] += real'(d_q[m][s] * d_i[m][t] - d_i[m][s] * d_q[m][t]);
          r_i[s][t] += real'(sent_i[k][m][s] * d_i[m][t] + sent_q[k][m][s] * d_q[m][t]);
          r_q[s][t] += real'(sent_q[k][m][s] * d_i[m][t] - sent_i[k][m][s] * d_q[m][t]);
        end
      end

    // H = R G^-1
    invert(g_i, g_q, inverse_i, inverse_q);
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++) begin
        h_i[a][s] = 0.0;
        h_q[a][s] = 0.0;
        for (int t = 0; t < 4; t++) begin
          h_i[a][s] += r_i[a][t] * inverse_i[t][s] - r_q[a][t] * inverse_q[t][s];
          h_q[a][s] += r_i[a][t] * inverse_q[t][s] + r_q[a][t] * inverse_i[t][s];
        end
      end

    // W = (H^H H)^-1 H^H, row s times 2^(12 + q)
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        n_i[s][t] = 0.0;
        n_q[s][t] = 0.0;
        for (int a = 0; a < 4; a++) begin
          n_i[s][t] += h_i[a][s] * h_i[a][t] + h_q[a][s] * h_q[a][t];
          n_q[s][t] += h_i[a][s] * h_q[a][t] - h_q[a][s] * h_i[a][t];
        end
      end
    invert(n_i, n_q, inverse_i, inverse_q);
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < 4; a++) begin
        w_i[s][a] = 0.0;
        w_q[s][a] = 0.0;
        for (int t = 0; t < 4; t++) begin
          w_i[s][a] += inverse_i[s][t] * h_i[a][t] + inverse_q[s][t] * h_q[a][t];
          w_q[s][a] += inverse_q[s][t] * h_i[a][t] - inverse_i[s][t] * h_q[a][t];
        end
        w_i[s][a] *= 2.0 ** (12 + slicer_shift);
        w_q[s][a] *= 2.0 ** (12 + slicer_shift);
      end
  endfunction

  function automatic int coefficient(real value);
    int rounded;
    rounded = $rtoi(value * 4096.0 + (value < 0.0 ? -0.5 : 0.5));
    return rounded > 8191 ? 8191 : (rounded < -8192 ? -8192 : rounded);
  endfunction

  function automatic int bin_value(real value);
    int rounded;
    rounded = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
    return rounded > 32767 ? 32767 : (rounded < -32768 ? -32768 : rounded);
  endfunction

  // Set the preamble equalizer to 2^shift H^-1 with a relative error
  function automatic void make_preamble(int shift, real error);
    real inverse_i[4][4];
    real inverse_q[4][4];
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      invert(channel_i[k], channel_q[k], inverse_i, inverse_q);
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 4; a++) begin
          preamble_i[k][s][a] = coefficient(inverse_i[s][a] * (2.0 ** shift) * (1.0 + error * gaussian()));
          preamble_q[k][s][a] = coefficient(inverse_q[s][a] * (2.0 ** shift) * (1.0 + error * gaussian()));
        end
    end
  endfunction

  function automatic void make_symbols(int bits);
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int n = 0; n < 64; n++)
        for (int s = 0; s < 4; s++) begin
          level_i[k][n][s] = random_level(bits);
          level_q[k][n][s] = random_level(bits);
        end
  endfunction

  // Send the preamble and the bins y = H d + noise, with s_bin_tlast on beat last_beat
  function automatic void send_group(int beats, int last_beat, real noise);
    logic [127:0] data;
    real sum_i;
    real sum_q;
    int k;
    int n;

    for (int beat = 0; beat < beats; beat++) begin
      data = '0;
      if (beat < 64) begin
        for (int a = 0; a < 4; a++) begin
          data[32 * a +: 14] = 14'(preamble_i[beat / 4][beat % 4][a]);
          data[32 * a + 16 +: 14] = 14'(preamble_q[beat / 4][beat % 4][a]);
        end
      end else begin
        n = ((beat - 64) / 16) % 64;
        k = (beat - 64) % 16;
        for (int a = 0; a < 4; a++) begin
          sum_i = noise * gaussian();
          sum_q = noise * gaussian();
          for (int s = 0; s < 4; s++) begin
            sum_i += channel_i[k][a][s] * level_i[k][n][s] - channel_q[k][a][s] * level_q[k][n][s];
            sum_q += channel_i[k][a][s] * level_q[k][n][s] + channel_q[k][a][s] * level_i[k][n][s];
          end
          sent_i[k][n][a] = bin_value(sum_i);
          sent_q[k][n][a] = bin_value(sum_q);
          data[32 * a +: 16] = 16'(sent_i[k][n][a]);
          data[32 * a + 16 +: 16] = 16'(sent_q[k][n][a]);
        end
      end
      model.add_beat(data, beat == last_beat);
    end
  endfunction

  // Random channels near the identity at 1024 bins per level, with a preamble equalizer off by the given error
  function automatic void random_channels(real error);
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = 1024.0 * ((a == s ? 1.0 : 0.0) + 0.2 * gaussian());
          channel_q[k][a][s] = 1024.0 * 0.2 * gaussian();
        end
    make_preamble(9, error);
  endfunction

  // Send the last group's preamble and bins again
  function automatic void send_again(int symbols);
    logic [127:0] data;
    for (int beat = 0; beat < 64 + 16 * symbols; beat++) begin
      data = '0;
      for (int a = 0; a < 4; a++)
        if (beat < 64) begin
          data[32 * a +: 14] = 14'(preamble_i[beat / 4][beat % 4][a]);
          data[32 * a + 16 +: 14] = 14'(preamble_q[beat / 4][beat % 4][a]);
        end else begin
          data[32 * a +: 16] = 16'(sent_i[(beat - 64) % 16][(beat - 64) / 16][a]);
          data[32 * a + 16 +: 16] = 16'(sent_q[(beat - 64) % 16][(beat - 64) / 16][a]);
        end
      model.add_beat(data, beat == 64 + 16 * symbols - 1);
    end
  endfunction

  function automatic void set_slicers(int pass_limit, int bits, int shift, int stop = 0);
    int axis_bits[4];
    int slicer_shift[4];
    foreach (axis_bits[s]) begin
      axis_bits[s] = bits;
      slicer_shift[s] = shift;
    end
    model.configure(pass_limit, axis_bits, slicer_shift, 0, stop);
  endfunction

  // Count the decisions of one pass that differ from the symbols sent
  function automatic int decision_errors(int pass);
    int errors;
    int k;
    int n;
    errors = 0;
    foreach (model.vector_beats[v])
      if (int'(model.vector_beats[v].data[193:190]) == pass) begin
        k = int'(model.vector_beats[v].data[189:186]);
        n = int'(model.vector_beats[v].data[185:180]);
        for (int s = 0; s < 4; s++)
          if (2 * int'(model.vector_beats[v].data[128 + 12 * s +: 6]) - 63 != level_i[k][n][s]
              || 2 * int'(model.vector_beats[v].data[134 + 12 * s +: 6]) - 63 != level_q[k][n][s])
            errors++;
      end
    return errors;
  endfunction

  // Fold every expected beat into one word, so that two builds can be compared
  function automatic logic [31:0] beat_hash();
    logic [31:0] hash;
    hash = 32'h811C_9DC5;
    foreach (model.vector_beats[v])
      for (int w = 0; w < 8; w++)
        hash = (hash ^ model.vector_beats[v].data[32 * w +: 32]) * 32'h0100_0193;
    foreach (model.estimate_beats[e])
      for (int w = 0; w < 8; w++)
        hash = (hash ^ model.estimate_beats[e].data[32 * w +: 32]) * 32'h0100_0193;
    foreach (model.status_beats[t])
      hash = (hash ^ model.status_beats[t].data[31:0] ^ 32'(model.status_beats[t].data[41:32])) * 32'h0100_0193;
    return hash;
  endfunction

  // Channel estimate of one subcarrier in the given pass, in bins per decision level
  function automatic void estimate(int pass, int k, output real h_i[4][4], output real h_q[4][4]);
    int h;
    int j;
    int exponent;
    foreach (model.estimate_beats[e])
      if (int'(model.estimate_beats[e].data[231:228]) == pass && int'(model.estimate_beats[e].data[227:224]) == k) begin
        h = int'(model.estimate_beats[e].data[232]);
        for (int a = 2 * h; a < 2 * h + 2; a++)
          for (int s = 0; s < 4; s++) begin
            j = 4 * (a - 2 * h) + s;
            exponent = int'($signed(model.estimate_beats[e].data[234 + 5 * s +: 5]));
            h_i[a][s] = real'(int'($signed(model.estimate_beats[e].data[28 * j +: 14]))) * 2.0 ** exponent;
            h_q[a][s] = real'(int'($signed(model.estimate_beats[e].data[28 * j + 14 +: 14]))) * 2.0 ** exponent;
          end
      end
  endfunction

  function automatic int coefficient_of(int k, int s, int a, bit quadrature);
    logic [127:0] word;
    word = model.equalizer_word(k, s);
    return int'($signed(word[28 * a + (quadrature ? 14 : 0) +: 14]));
  endfunction

  function automatic void report_passes();
    $display("  beat hash %h", beat_hash());
    $display("  passes %0d, change counts %0d %0d %0d %0d %0d %0d %0d %0d, singular %h",
             model.passes, model.changes[0], model.changes[1], model.changes[2], model.changes[3],
             model.changes[4], model.changes[5], model.changes[6], model.changes[7], model.singular);
  endfunction

  // Identity channel: pass 2 must repeat pass 1
  task automatic test_identity();
    real h_i[4][4];
    real h_q[4][4];
    real worst_diagonal;
    real worst_other;
    real difference;
    int worst_coefficient;
    int value;
    $display("identity channel, bins of 4096 d, slicer shift 12, 16-QAM");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = a == s ? 4096.0 : 0.0;
          channel_q[k][a][s] = 0.0;
        end
    make_preamble(12, 0.0);
    make_symbols(2);
    set_slicers(8, 2, 12);
    send_group(64 + 16 * 64, 64 + 16 * 64 - 1, 0.0);
    model.run_group();
    report_passes();
    check(decision_errors(1) == 0, "pass 1 decides every symbol sent");
    check(model.passes == 2 && model.changes[1] == 0, "pass 2 repeats pass 1 and the group ends after it");
    check(model.vector_beats.size() == 2 * 16 * 64, "two passes of 1024 vector beats");
    check(model.estimate_beats.size() == 2 * 32 && model.status_beats.size() == 2,
          "32 estimate beats and one status beat a pass");
    check(model.status_beats[1].last && !model.status_beats[0].last, "last set on the final status beat only");
    worst_diagonal = 0.0;
    worst_other = 0.0;
    worst_coefficient = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      estimate(2, k, h_i, h_q);
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          difference = $sqrt((h_i[a][s] - (a == s ? 4096.0 : 0.0)) ** 2 + h_q[a][s] ** 2);
          if (a == s)
            worst_diagonal = difference > worst_diagonal ? difference : worst_diagonal;
          else
            worst_other = difference > worst_other ? difference : worst_other;
          value = coefficient_of(k, s, a, 0) - (a == s ? 4096 : 0);
          value = value < 0 ? -value : value;
          worst_coefficient = value > worst_coefficient ? value : worst_coefficient;
          value = coefficient_of(k, s, a, 1);
          value = value < 0 ? -value : value;
          worst_coefficient = value > worst_coefficient ? value : worst_coefficient;
        end
    end
    $display("  estimate off 4096 I by %0.3f on the diagonal and %0.3f elsewhere, equalizer off 4096 I by %0d LSB",
             worst_diagonal, worst_other, worst_coefficient);
    check(worst_diagonal < 4.0 && worst_other < 4.0, "estimate within 0.1% of the identity channel");
    check(worst_coefficient <= 4, "next equalizer within 4 LSB of 4096 I");
  endtask

  // Worked example of the solver chapter: G = 128 I and R = 16 G at 4-QAM
  task automatic test_worked_example();
    logic [255:0] data;
    int walsh_i;
    int walsh_q;
    $display("worked example: 4-QAM, slicer shift 4, 16 bins per level, orthogonal symbols");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = a == s ? 16.0 : 0.0;
          channel_q[k][a][s] = 0.0;
        end
    make_preamble(4, 0.0);
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int n = 0; n < 64; n++)
        for (int s = 0; s < 4; s++) begin
          walsh_i = $countones(n & s) % 2;
          walsh_q = $countones(n & (s + 4)) % 2;
          level_i[k][n][s] = walsh_i != 0 ? -1 : 1;
          level_q[k][n][s] = walsh_q != 0 ? -1 : 1;
        end
    set_slicers(1, 1, 4);
    send_group(64 + 16 * 64, 64 + 16 * 64 - 1, 0.0);
    model.run_group();
    report_passes();
    data = model.estimate_beats[0].data;
    $display("  estimate H[0][0] mantissa %0d exponent %0d, equalizer diagonal %0d",
             $signed(data[13:0]), $signed(data[238:234]), coefficient_of(0, 0, 0, 0));
    check($signed(data[13:0]) == 8191 && $signed(data[238:234]) == -9, "estimate is 8191 times 2^-9");
    check(coefficient_of(0, 0, 0, 0) == 4095 && coefficient_of(0, 3, 3, 0) == 4095 && coefficient_of(0, 0, 1, 0) == 0,
          "equalizer diagonal is 4095");
  endtask

  // Random channel with noise: decisions must settle
  task automatic test_random_channel();
    $display("random channel, 16-QAM, noise 1/40 of a level step, preamble equalizer 8%% off");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = 1024.0 * ((a == s ? 1.0 : 0.0) + 0.2 * gaussian());
          channel_q[k][a][s] = 1024.0 * 0.2 * gaussian();
        end
    make_preamble(9, 0.08);
    make_symbols(2);
    set_slicers(8, 2, 9);
    send_group(64 + 16 * 64, 64 + 16 * 64 - 1, 1024.0 / 20.0);
    model.run_group();
    report_passes();
    $display("  decision errors: pass 1 %0d, final pass %0d of 4096",
             decision_errors(1), decision_errors(model.passes));
    check(decision_errors(1) > 0, "the preamble equalizer alone leaves errors");
    check(model.passes >= 2 && model.passes < 8 && model.changes[model.passes - 1] == 0,
          "decisions settle before the pass limit");
    check(decision_errors(model.passes) < decision_errors(1), "the final pass has fewer errors than pass 1");
  endtask

  // Solver against floating point: one pass on a random channel
  task automatic test_solver_accuracy();
    real reference_h_i[4][4];
    real reference_h_q[4][4];
    real reference_w_i[4][4];
    real reference_w_q[4][4];
    real h_i[4][4];
    real h_q[4][4];
    real h_error;
    real h_size;
    real w_error;
    real difference;
    $display("solver against floating point, random channel, 64-QAM, one pass");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = 512.0 * ((a == s ? 1.0 : 0.0) + 0.2 * gaussian());
          channel_q[k][a][s] = 512.0 * 0.2 * gaussian();
        end
    make_preamble(8, 0.0);
    make_symbols(3);
    set_slicers(1, 3, 8);
    send_group(64 + 16 * 64, 64 + 16 * 64 - 1, 512.0 / 20.0);
    model.run_group();
    report_passes();
    h_error = 0.0;
    h_size = 0.0;
    w_error = 0.0;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      reference_solution(1, k, 8, reference_h_i, reference_h_q, reference_w_i, reference_w_q);
      estimate(1, k, h_i, h_q);
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          difference = $sqrt((h_i[a][s] - reference_h_i[a][s]) ** 2 + (h_q[a][s] - reference_h_q[a][s]) ** 2);
          h_error = difference > h_error ? difference : h_error;
          difference = $sqrt(reference_h_i[a][s] ** 2 + reference_h_q[a][s] ** 2);
          h_size = difference > h_size ? difference : h_size;
          difference = $sqrt((real'(coefficient_of(k, s, a, 0)) - reference_w_i[s][a]) ** 2
                             + (real'(coefficient_of(k, s, a, 1)) - reference_w_q[s][a]) ** 2);
          w_error = difference > w_error ? difference : w_error;
        end
    end
    $display("  largest estimate error %0.2f bins per level against entries up to %0.1f, largest equalizer error %0.2f LSB",
             h_error, h_size, w_error);
    check(model.singular == 0, "no subcarrier singular");
    check(h_error < h_size / 1000.0, "estimate within 0.1% of the largest entry of the floating-point estimate");
    check(w_error < 8.0, "equalizer within 8 LSB of the floating-point equalizer");
  endtask

  // Three symbols: every subcarrier singular
  task automatic test_short_group();
    int kept;
    int zero;
    $display("group of 3 symbols");
    make_symbols(2);
    set_slicers(8, 2, 11);
    send_group(64 + 16 * 3, 64 + 16 * 3 - 1, 1536.0 / 20.0);
    model.run_group();
    report_passes();
    kept = 0;
    zero = 0;
    foreach (model.estimate_beats[e]) begin
      kept += int'(model.estimate_beats[e].data[233]);
      zero += int'(model.estimate_beats[e].data[223:0] == '0 && model.estimate_beats[e].data[253:234] == '0);
    end
    check(model.symbols == 3 && !model.malformed, "well-formed group of 3 symbols");
    check(model.singular == 16'hFFFF, "every subcarrier singular");
    check(model.status_beats[0].data[32:17] == 16'hFFFF, "status beat of pass 1 flags every subcarrier");
    check(kept == model.estimate_beats.size(), "every estimate beat carries the singular bit");
    check(zero == model.estimate_beats.size(), "every estimate mantissa and exponent is 0");
    check(model.passes == 2 && model.changes[1] == 0, "the kept equalizer repeats pass 1's decisions");
  endtask

  // Stream 1 sending j times the symbols of stream 0: G has rank 3
  task automatic test_dependent_streams();
    int kept;
    $display("32 symbols, stream 1 sending j times stream 0, identity channel, 16-QAM");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < 4; a++)
        for (int s = 0; s < 4; s++) begin
          channel_i[k][a][s] = a == s ? 4096.0 : 0.0;
          channel_q[k][a][s] = 0.0;
        end
    make_preamble(12, 0.0);
    make_symbols(2);
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int n = 0; n < 64; n++) begin
        level_i[k][n][1] = -level_q[k][n][0];
        level_q[k][n][1] = level_i[k][n][0];
      end
    set_slicers(8, 2, 12);
    send_group(64 + 16 * 32, 64 + 16 * 32 - 1, 0.0);
    model.run_group();
    report_passes();
    kept = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 4; a++)
          kept += int'(coefficient_of(k, s, a, 0) == (a == s ? 4096 : 0) && coefficient_of(k, s, a, 1) == 0);
    check(model.singular == 16'hFFFF, "the pivot test marks every subcarrier singular");
    check(kept == 256, "every subcarrier keeps its preamble equalizer");
    check(model.passes == 2 && model.changes[1] == 0, "pass 2 repeats pass 1");
  endtask

  // Equalizer rounding and saturation, and the slicer, on chosen values
  task automatic test_known_values();
    int coefficient_i[9] = '{2048, 2048, 2048, 2048, 2048, 8191, -8192, 4096, 0};
    int coefficient_q[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 4096};
    int bin_i[9] = '{1, 3, 5, -1, -3, 32767, 32767, 1025, 100};
    int bin_q[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 7};
    int expected_i[9] = '{0, 2, 2, 0, -2, 32767, -32768, 1025, -7};
    int expected_q[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 100};
    int axis_bits[4] = '{1, 2, 6, 3};
    int slicer_shift[4] = '{0, 1, 0, 14};
    logic [127:0] data;
    int x;
    int level;
    int rounded;
    int sliced;

    $display("equalizer rounding, saturation and slicing on chosen values, one symbol");
    for (int beat = 0; beat < 64; beat++) begin
      data = '0;
      if (beat / 4 < 9) begin
        data[32 * (beat % 4) +: 14] = 14'(coefficient_i[beat / 4]);
        data[32 * (beat % 4) + 16 +: 14] = 14'(coefficient_q[beat / 4]);
      end
      model.add_beat(data, 1'b0);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      data = '0;
      for (int a = 0; a < 4; a++)
        if (k < 9) begin
          data[32 * a +: 16] = 16'(bin_i[k]);
          data[32 * a + 16 +: 16] = 16'(bin_q[k]);
        end else begin
          data[32 * a +: 16] = 16'(int'(next_random() % 8192) - 4096);
          data[32 * a + 16 +: 16] = 16'(int'(next_random() % 8192) - 4096);
        end
      model.add_beat(data, k == 15);
    end
    model.configure(1, axis_bits, slicer_shift);
    model.run_group();

    rounded = 0;
    for (int k = 0; k < 9; k++)
      for (int s = 0; s < 4; s++)
        rounded += int'(int'($signed(model.vector_beats[k].data[32 * s +: 16])) == expected_i[k]
                       && int'($signed(model.vector_beats[k].data[32 * s + 16 +: 16])) == expected_q[k]);
    check(rounded == 36, "products round half to even and saturate to 16 bits");

    // slice every axis of every vector again from its equalized value
    sliced = 0;
    foreach (model.vector_beats[v])
      for (int s = 0; s < 4; s++)
        for (int q = 0; q < 2; q++) begin
          x = int'($signed(model.vector_beats[v].data[32 * s + 16 * q +: 16]));
          level = x >= 0 ? 2 * (x / (2 ** (slicer_shift[s] + 1))) + 1 : -2 * ((-x - 1) / (2 ** (slicer_shift[s] + 1))) - 1;
          level = level > 2 ** axis_bits[s] - 1 ? 2 ** axis_bits[s] - 1 : level;
          level = level < 1 - 2 ** axis_bits[s] ? 1 - 2 ** axis_bits[s] : level;
          sliced += int'(2 * int'(model.vector_beats[v].data[128 + 12 * s + 6 * q +: 6]) - 63 == level);
        end
    check(sliced == 16 * 4 * 2, "every axis slices to the nearest allowed odd level");
  endtask

  // Malformed groups
  task automatic test_malformed();
    $display("malformed groups");
    set_slicers(2, 2, 11);

    send_group(64 + 16 * 5 + 7 + 1, 64 + 16 * 5 + 7, 0.0);
    model.run_group();
    check(model.symbols == 5 && model.malformed && model.vector_beats.size() == 2 * 16 * 5,
          "tlast within symbol 5 cuts the group to 5 symbols");

    send_group(64 + 10, 64 + 9, 0.0);
    model.run_group();
    check(model.status_beats.size() == 1 && model.vector_beats.size() == 0 && model.estimate_beats.size() == 0,
          "tlast within the first symbol discards the group");
    check(model.status_beats[0].data == 256'b11 << 33 && model.status_beats[0].last,
          "the discarded group's status beat has pass 0, N 0, and is final and malformed");

    send_group(30, 29, 0.0);
    model.run_group();
    check(model.status_beats.size() == 1 && model.passes == 0, "tlast among the equalizer beats discards the group");

    send_group(64 + 16 * 64 + 40, 64 + 16 * 64 + 39, 0.0);
    model.run_group();
    check(model.symbols == 64 && model.malformed && model.vector_beats.size() == 2 * 16 * 64,
          "an over-long group ends at 64 symbols");
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] finished;
    $display("registers");
    check(model.read_register('h00) == 32'h0003_0004, "INFO reads LANES 4 and version 3");
    model.write_register('h01, 32'hFFFF_FFF0);
    check(model.read_register('h01) == 32'h0000_0000, "CONTROL keeps only its pass limit field");
    model.write_register('h04, 32'h0000_0F07);
    check(model.read_register('h04) == 32'h0000_0F07, "STREAM keeps bits per axis and slicer shift");
    finished = model.read_register('h08);
    model.write_register('h08, ~finished);
    check(model.read_register('h08) == finished, "STATUS ignores a write");
    model.write_register('h02, 32'hFFFF_FFFF);
    check(model.read_register('h02) == 32'h0000_1FFF, "THRESHOLD keeps bits 12:0");
    model.write_register('h02, 0);
    check(model.read_register('h03) == 0, "STOP reads 0 from reset");
    model.write_register('h01, 32'hFFFF_FFFF);
    model.write_register('h02, 32'hFFFF_FFFF);
    check(model.read_register('h03) == 0, "all ones written to CONTROL and THRESHOLD leave STOP at 0");
    model.write_register('h01, 32'h0000_0000);
    model.write_register('h02, 0);
    model.write_register('h03, 32'hFFFF_FFFF);
    check(model.read_register('h03) == 1, "STOP keeps bit 0 of all ones");
    model.write_register('h03, 32'hFFFF_FFFE);
    check(model.read_register('h03) == 0, "STOP ignores bits 31:1");
    model.write_register('h09, 32'hFFFF_FFFF);
    check(model.read_register('h09) == 0, "an unused address reads 0");

    // pass limit 0 acts as 1
    finished = model.read_register('h08) >> 28;
    send_group(64 + 16 * 8, 64 + 16 * 8 - 1, 0.0);
    model.run_group();
    check(model.passes == 1 && model.status_beats.size() == 1, "pass limit 0 runs one pass");
    check(model.read_register('h08) == {4'(finished + 1), model.singular, 1'b0, 7'd8, 4'd1},
          "STATUS shows passes, N, flags and groups finished");
    check(model.read_register('h10) == 32'd512 && model.read_register('h11) == 0, "CHANGES shows pass 1 only");
  endtask

  // A group of 4 symbols at 4-QAM whose pass 2 changes every decision, the same on every subcarrier. The preamble
  // equalizer and the bins are small integers found by a search, so that the solver's equalizer saturates.
  function automatic void send_rise_group();
    int w_i[4][4] = '{'{992, 3631, -2641, 2873}, '{49, 4098, -2783, 3595}, '{-2414, -549, -1282, 3467}, '{-3936, -2824, 63, -4024}};
    int w_q[4][4] = '{'{1590, -906, -379, 1899}, '{-3718, -2106, 3438, 1470}, '{3646, -805, -2978, 3653}, '{-3443, 3259, 410, 1046}};
    int y_i[4][4] = '{'{15, 22, 22, -25}, '{-33, -29, 11, 3}, '{33, -25, 3, 27}, '{-13, -7, 23, -4}};
    int y_q[4][4] = '{'{-34, -11, 29, 11}, '{-6, -24, -4, 17}, '{-8, 25, 12, 23}, '{13, 12, 2, 6}};
    logic [127:0] data;
    for (int beat = 0; beat < 64; beat++) begin
      data = '0;
      for (int a = 0; a < 4; a++) begin
        data[32 * a +: 14] = 14'(w_i[beat % 4][a]);
        data[32 * a + 16 +: 14] = 14'(w_q[beat % 4][a]);
      end
      model.add_beat(data, 1'b0);
    end
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 16; k++) begin
        data = '0;
        for (int a = 0; a < 4; a++) begin
          data[32 * a +: 16] = 16'(y_i[a][n]);
          data[32 * a + 16 +: 16] = 16'(y_q[a][n]);
        end
        model.add_beat(data, n == 3 && k == 15);
      end
  endfunction

  // First pass from 2 on whose count is at least that of the pass before, or 0
  function automatic int first_rise();
    for (int p = 2; p <= model.passes; p++)
      if (model.changes[p - 1] >= model.changes[p - 2])
        return p;
    return 0;
  endfunction

  // Beats of the first passes of a group, kept to compare two runs
  logic [255:0] kept_vectors[$];
  logic [255:0] kept_estimates[$];
  logic [255:0] kept_status[$];

  function automatic void keep_beats();
    kept_vectors.delete();
    kept_estimates.delete();
    kept_status.delete();
    foreach (model.vector_beats[v]) kept_vectors.push_back(model.vector_beats[v].data);
    foreach (model.estimate_beats[e]) kept_estimates.push_back(model.estimate_beats[e].data);
    foreach (model.status_beats[t]) kept_status.push_back(model.status_beats[t].data);
  endfunction

  // True when the beats of the last run are the kept ones up to the given pass, but for the final flag
  function automatic bit same_prefix(int passes);
    logic [255:0] expected;
    if (model.vector_beats.size() != passes * kept_vectors.size() / kept_status.size()) return 0;
    if (model.estimate_beats.size() != 32 * passes || model.status_beats.size() != passes) return 0;
    foreach (model.vector_beats[v])
      if (model.vector_beats[v].data != kept_vectors[v]) return 0;
    foreach (model.estimate_beats[e])
      if (model.estimate_beats[e].data != kept_estimates[e]) return 0;
    foreach (model.status_beats[t]) begin
      expected = kept_status[t];
      expected[33] = t == passes - 1;
      if (model.status_beats[t].data != expected || model.status_beats[t].last != (t == passes - 1)) return 0;
    end
    return 1;
  endfunction

  // No-progress stop: a group ends after the first pass from 2 on that changes at least as many decisions as the one before
  task automatic test_stop_rule();
    logic [31:0] hash;
    int rise;
    int off_passes;
    int tries;
    $display("no-progress stop");

    // pass 2 changes every decision
    model.configure(8, '{1, 1, 1, 1}, '{10, 10, 10, 10}, 0, 0);
    send_rise_group();
    model.run_group();
    report_passes();
    keep_beats();
    off_passes = model.passes;
    check(model.changes[0] == 256 && model.changes[1] == 256 && off_passes >= 3,
          "STOP at 0: pass 2 changes all 256 decisions and the group goes on");
    model.configure(8, '{1, 1, 1, 1}, '{10, 10, 10, 10}, 0, 1);
    send_rise_group();
    model.run_group();
    report_passes();
    check(model.passes == 2 && same_prefix(2), "STOP at 1: the group ends after pass 2, with the same beats up to it");

    // a later pass that changes as many or more than the one before
    rise = 0;
    tries = 0;
    /* verilator unroll_disable */
    while (rise == 0 && tries < 30) begin
      tries++;
      random_channels(0.08);
      make_symbols(2);
      set_slicers(8, 2, 9);
      send_group(64 + 16 * 64, 64 + 16 * 64 - 1, 1024.0 / 20.0);
      model.run_group();
      rise = first_rise();
      if (rise < 3 || rise >= model.passes) rise = 0;
    end
    report_passes();
    keep_beats();
    check(rise >= 3, $sformatf("a group found in %0d tries whose count rises at pass %0d with STOP at 0, %0d passes", tries, rise, model.passes));
    set_slicers(8, 2, 9, 1);
    send_again(64);
    model.run_group();
    report_passes();
    check(rise >= 3 && model.passes == rise && same_prefix(rise), "STOP at 1: the group ends at that pass, with the same beats up to it");

    // falling counts: STOP changes nothing
    rise = 1;
    tries = 0;
    /* verilator unroll_disable */
    while (rise != 0 && tries < 30) begin
      tries++;
      random_channels(0.15);
      make_symbols(3);
      set_slicers(8, 3, 8);
      send_group(64 + 16 * 16, 64 + 16 * 16 - 1, 1024.0 / 5.0);
      model.run_group();
      rise = first_rise();
      off_passes = model.passes;
      if (off_passes < 4) rise = 1;
    end
    hash = beat_hash();
    report_passes();
    check(rise == 0, $sformatf("a group found in %0d tries whose counts fall over %0d passes with STOP at 0", tries, off_passes));
    set_slicers(8, 3, 8, 1);
    send_again(16);
    model.run_group();
    check(beat_hash() == hash && model.passes == off_passes, "STOP at 1 gives the same beats on counts that fall");
    model.write_register('h03, 0);
  endtask

  initial begin
    random_state = 32'h1234_5678;
    model = new(4);
    test_worked_example();
    test_identity();
    test_solver_accuracy();
    test_random_channel();
    test_short_group();
    test_dependent_streams();
    test_known_values();
    test_malformed();
    test_registers();
    test_stop_rule();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
