// Testbench stimulus and expectations

package ceq_tb_pkg;

  import ceq_pkg::*;
  import ceq_model_pkg::*;

  typedef ceq_model::beat_t beat_t;

  // Configuration of one group, as the core applies it
  typedef struct {
    int pass_limit;
    int change_threshold;
    int axis_bits[4];
    int slicer_shift[4];
    int stop;
  } group_config_t;

  // Raw register images of a configuration
  function automatic logic [31:0] control_image(int pass_limit);
    return 32'(pass_limit & 15);
  endfunction

  function automatic logic [31:0] threshold_image(int change_threshold);
    return 32'(change_threshold & 8191);
  endfunction

  function automatic logic [31:0] stream_image(int axis_bits, int slicer_shift);
    return 32'((axis_bits & 7) | ((slicer_shift & 15) << 8));
  endfunction

  function automatic logic [31:0] stop_image(int stop);
    return 32'(stop & 1);
  endfunction

  // Decode raw register values the way the interface defines them
  function automatic group_config_t decode_config(logic [31:0] control, logic [31:0] threshold, logic [31:0] stream[4],
                                                  logic [31:0] stop = '0);
    group_config_t result;
    int value;
    value = int'(control[3:0]);
    result.pass_limit = (value == 0) ? 1 : (value > 8 ? 8 : value);
    result.change_threshold = int'(threshold[12:0]);
    result.stop = int'(stop[0]);
    for (int s = 0; s < 4; s++) begin
      value = int'(stream[s][2:0]);
      result.axis_bits[s] = (value == 0) ? 1 : (value == 7 ? 6 : value);
      value = int'(stream[s][11:8]);
      result.slicer_shift[s] = (value == 15) ? 14 : value;
    end
    return result;
  endfunction

  function automatic bit same_config(group_config_t a, group_config_t b);
    if (a.pass_limit != b.pass_limit || a.change_threshold != b.change_threshold || a.stop != b.stop) return 0;
    for (int s = 0; s < 4; s++) begin
      if (a.axis_bits[s] != b.axis_bits[s] || a.slicer_shift[s] != b.slicer_shift[s]) return 0;
    end
    return 1;
  endfunction

  function automatic string config_text(group_config_t c);
    return $sformatf("limit %0d, threshold %0d, STOP %0d, bits %0d/%0d/%0d/%0d, shift %0d/%0d/%0d/%0d", c.pass_limit,
                     c.change_threshold, c.stop, c.axis_bits[0], c.axis_bits[1], c.axis_bits[2], c.axis_bits[3],
                     c.slicer_shift[0], c.slicer_shift[1], c.slicer_shift[2], c.slicer_shift[3]);
  endfunction

  // Pseudo-random source of the bench, so that a seed repeats a run in any simulator
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // Box-Muller, one value a call
    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-12) u1 = 1.0e-12;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // 4x4 complex matrix in reals
  class complex_matrix;
    real re[4][4];
    real im[4][4];

    function new();
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          re[r][c] = (r == c) ? 1.0 : 0.0;
          im[r][c] = 0.0;
        end
      end
    endfunction

    function complex_matrix multiply(complex_matrix other);
      complex_matrix result = new();
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          real sum_re;
          real sum_im;
          sum_re = 0.0;
          sum_im = 0.0;
          for (int i = 0; i < 4; i++) begin
            sum_re += re[r][i] * other.re[i][c] - im[r][i] * other.im[i][c];
            sum_im += re[r][i] * other.im[i][c] + im[r][i] * other.re[i][c];
          end
          result.re[r][c] = sum_re;
          result.im[r][c] = sum_im;
        end
      end
      return result;
    endfunction

    // Gauss-Jordan with partial pivoting; returns null when nearly singular
    function complex_matrix inverse();
      real a_re[4][8];
      real a_im[4][8];
      complex_matrix result;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          a_re[r][c] = re[r][c];
          a_im[r][c] = im[r][c];
          a_re[r][c + 4] = (r == c) ? 1.0 : 0.0;
          a_im[r][c + 4] = 0.0;
        end
      end
      for (int col = 0; col < 4; col++) begin
        int pivot;
        real best;
        real p_re;
        real p_im;
        real norm;
        pivot = col;
        best = 0.0;
        for (int r = col; r < 4; r++) begin
          real magnitude;
          magnitude = a_re[r][col] * a_re[r][col] + a_im[r][col] * a_im[r][col];
          if (magnitude > best) begin
            best = magnitude;
            pivot = r;
          end
        end
        if (best < 1.0e-6) return null;
        for (int c = 0; c < 8; c++) begin
          real t_re;
          real t_im;
          t_re = a_re[col][c];
          t_im = a_im[col][c];
          a_re[col][c] = a_re[pivot][c];
          a_im[col][c] = a_im[pivot][c];
          a_re[pivot][c] = t_re;
          a_im[pivot][c] = t_im;
        end
        norm = a_re[col][col] * a_re[col][col] + a_im[col][col] * a_im[col][col];
        p_re = a_re[col][col] / norm;
        p_im = -a_im[col][col] / norm;
        for (int c = 0; c < 8; c++) begin
          real t_re;
          t_re = a_re[col][c] * p_re - a_im[col][c] * p_im;
          a_im[col][c] = a_re[col][c] * p_im + a_im[col][c] * p_re;
          a_re[col][c] = t_re;
        end
        for (int r = 0; r < 4; r++) begin
          if (r != col) begin
            real f_re;
            real f_im;
            f_re = a_re[r][col];
            f_im = a_im[r][col];
            for (int c = 0; c < 8; c++) begin
              a_re[r][c] -= f_re * a_re[col][c] - f_im * a_im[col][c];
              a_im[r][c] -= f_re * a_im[col][c] + f_im * a_re[col][c];
            end
          end
        end
      end
      result = new();
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          result.re[r][c] = a_re[r][c + 4];
          result.im[r][c] = a_im[r][c + 4];
        end
      end
      return result;
    endfunction
  endclass

  // Kinds of channel a group is built from
  typedef enum int {
    CHANNEL_RANDOM,
    CHANNEL_IDENTITY,
    CHANNEL_SAME_SYMBOL,
    CHANNEL_OVERDRIVEN
  } channel_kind_t;

  // Shape of a group to build
  class group_shape;
    int symbols = 64;
    int axis_bits[4] = '{2, 2, 2, 2};
    int slicer_shift[4] = '{8, 8, 8, 8};
    channel_kind_t channel = CHANNEL_RANDOM;
    real noise_steps = 0.0;
    real preamble_error = 0.0;
    real spread = 0.15;
  endclass

  // One group as sent on the bin stream
  class group_stimulus;
    string label = "";
    int id = 0;
    int symbols = 0;
    logic [127:0] data[$];
    bit last[$];
    int expect_passes = -1;
    bit expect_all_singular = 0;
    bit expect_malformed = 0;
    bit expect_discarded = 0;
    int expect_symbols = -1;

    function int beats();
      return data.size();
    endfunction

    // Equalizer coefficient as sent (bits 13:0 and 29:16)
    function void coefficient(int subcarrier, int row, int antenna, output int w_re, output int w_im);
      logic [31:0] field;
      field = data[4 * subcarrier + row][32 * antenna +: 32];
      w_re = int'(signed'(field[13:0]));
      w_im = int'(signed'(field[29:16]));
    endfunction

    function void bin(int symbol, int subcarrier, int antenna, output int y_re, output int y_im);
      logic [31:0] field;
      field = data[64 + 16 * symbol + subcarrier][32 * antenna +: 32];
      y_re = int'(signed'(field[15:0]));
      y_im = int'(signed'(field[31:16]));
    endfunction

    // The same beats under another label, to send a group again
    function group_stimulus copy(string new_label);
      group_stimulus result;
      result = new();
      result.label = new_label;
      result.symbols = symbols;
      foreach (data[i]) result.data.push_back(data[i]);
      foreach (last[i]) result.last.push_back(last[i]);
      result.expect_symbols = expect_symbols;
      return result;
    endfunction
  endclass

  // Largest slicer shift whose grid keeps the bins inside 16 bits
  function automatic int largest_shift(int axis_bits);
    int level;
    int shift;
    level = (1 << axis_bits) - 1;
    shift = 0;
    while (shift < 14 && ((1 << (shift + 1)) * level) <= 4000) shift++;
    return shift;
  endfunction

  function automatic int round_real(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Builds groups from random channels
  class group_builder;
    tb_random random;

    function new(tb_random source);
      random = source;
    endfunction

    // Random odd level of a stream with the given bits per axis
    function int random_level(int axis_bits);
      int level;
      level = (1 << axis_bits) - 1;
      return 2 * random.range(0, level) - level;
    endfunction

    function complex_matrix random_channel(real spread);
      complex_matrix channel;
      real gain;
      channel = new();
      gain = 0.8 + 0.4 * random.uniform();
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          channel.re[r][c] = gain * ((r == c ? 1.0 : 0.0) + spread * random.gauss());
          channel.im[r][c] = gain * spread * random.gauss();
        end
      end
      return channel;
    endfunction

    // Preamble equalizer in the 14-bit coefficient format, or 0 when out of range
    function bit quantize_equalizer(complex_matrix w, output int w_re[4][4], output int w_im[4][4]);
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          w_re[r][c] = round_real(w.re[r][c] * 4096.0);
          w_im[r][c] = round_real(w.im[r][c] * 4096.0);
          if (w_re[r][c] < -8192 || w_re[r][c] > 8191) return 0;
          if (w_im[r][c] < -8192 || w_im[r][c] > 8191) return 0;
        end
      end
      return 1;
    endfunction

    function group_stimulus build(group_shape shape, string label);
      group_stimulus group;
      int w_re[16][4][4];
      int w_im[16][4][4];
      real h_re[16][4][4];
      real h_im[16][4][4];
      int max_level;
      int min_shift;
      real noise_sigma;

      group = new();
      group.label = label;
      group.symbols = shape.symbols;
      max_level = 1;
      min_shift = 14;
      for (int s = 0; s < 4; s++) begin
        if ((1 << shape.axis_bits[s]) - 1 > max_level) max_level = (1 << shape.axis_bits[s]) - 1;
        if (shape.slicer_shift[s] < min_shift) min_shift = shape.slicer_shift[s];
      end
      noise_sigma = shape.noise_steps * real'(1 << min_shift);

      // Choose each subcarrier's channel and preamble equalizer
      for (int k = 0; k < 16; k++) begin
        bit found;
        found = 0;
        for (int attempt = 0; attempt < 50 && !found; attempt++) begin
          complex_matrix channel;
          complex_matrix estimate;
          complex_matrix error;
          complex_matrix inverse;
          if (shape.channel == CHANNEL_IDENTITY) begin
            channel = new();
          end else begin
            channel = random_channel(shape.spread);
          end
          error = new();
          if (shape.preamble_error > 0.0) begin
            for (int r = 0; r < 4; r++) begin
              for (int c = 0; c < 4; c++) begin
                error.re[r][c] += shape.preamble_error / real'(max_level) * random.gauss();
                error.im[r][c] += shape.preamble_error / real'(max_level) * random.gauss();
              end
            end
          end
          estimate = channel.multiply(error);
          inverse = estimate.inverse();
          if (inverse != null) begin
            int q_re[4][4];
            int q_im[4][4];
            if (quantize_equalizer(inverse, q_re, q_im)) begin
              found = 1;
              w_re[k] = q_re;
              w_im[k] = q_im;
              h_re[k] = channel.re;
              h_im[k] = channel.im;
            end
          end
        end
        if (!found) $fatal(1, "no usable channel found for subcarrier %0d", k);
      end

      // Equalizer beats, row r of subcarrier k in beat 4k+r
      for (int k = 0; k < 16; k++) begin
        for (int r = 0; r < 4; r++) begin
          logic [127:0] beat;
          beat = '0;
          for (int a = 0; a < 4; a++) begin
            beat[32 * a +: 14] = 14'(w_re[k][r][a]);
            beat[32 * a + 16 +: 14] = 14'(w_im[k][r][a]);
          end
          group.data.push_back(beat);
          group.last.push_back(1'b0);
        end
      end

      // Full-scale bins through a gain near 2, so that equalized values saturate
      if (shape.channel == CHANNEL_OVERDRIVEN) begin
        for (int i = 0; i < 64; i++) begin
          for (int a = 0; a < 4; a++) begin
            group.data[i][32 * a +: 14] = 14'((i % 4 == a) ? 8191 - random.range(0, 200) : random.range(-300, 300));
            group.data[i][32 * a + 16 +: 14] = 14'(random.range(-300, 300));
          end
        end
        for (int i = 0; i < 16 * shape.symbols; i++) begin
          group.data.push_back({random.next(), random.next()});
          group.last.push_back(1'b0);
        end
        group.last[group.last.size() - 1] = 1'b1;
        group.expect_symbols = shape.symbols;
        return group;
      end

      // Bin beats, symbol n of subcarrier k in beat 64+16n+k
      for (int n = 0; n < shape.symbols; n++) begin
        int shared_re[4];
        int shared_im[4];
        for (int s = 0; s < 4; s++) begin
          shared_re[s] = random_level(shape.axis_bits[s]);
          shared_im[s] = random_level(shape.axis_bits[s]);
        end
        for (int k = 0; k < 16; k++) begin
          logic [127:0] beat;
          int d_re[4];
          int d_im[4];
          for (int s = 0; s < 4; s++) begin
            if (shape.channel == CHANNEL_SAME_SYMBOL) begin
              d_re[s] = shared_re[0];
              d_im[s] = shared_im[0];
            end else begin
              d_re[s] = random_level(shape.axis_bits[s]);
              d_im[s] = random_level(shape.axis_bits[s]);
            end
          end
          beat = '0;
          for (int a = 0; a < 4; a++) begin
            real y_re;
            real y_im;
            y_re = noise_sigma * random.gauss();
            y_im = noise_sigma * random.gauss();
            for (int s = 0; s < 4; s++) begin
              real scale;
              scale = real'(1 << shape.slicer_shift[s]);
              y_re += scale * (h_re[k][a][s] * d_re[s] - h_im[k][a][s] * d_im[s]);
              y_im += scale * (h_re[k][a][s] * d_im[s] + h_im[k][a][s] * d_re[s]);
            end
            beat[32 * a +: 16] = 16'(clip(round_real(y_re), -32768, 32767));
            beat[32 * a + 16 +: 16] = 16'(clip(round_real(y_im), -32768, 32767));
          end
          group.data.push_back(beat);
          group.last.push_back(1'b0);
        end
      end
      group.last[group.last.size() - 1] = 1'b1;
      group.expect_symbols = shape.symbols;
      return group;
    endfunction
  endclass

  // Field access of result beats
  function automatic int vector_pass(logic [255:0] data);
    return int'(data[193:190]);
  endfunction

  function automatic int vector_subcarrier(logic [255:0] data);
    return int'(data[189:186]);
  endfunction

  function automatic int vector_symbol(logic [255:0] data);
    return int'(data[185:180]);
  endfunction

  function automatic int estimate_pass(logic [255:0] data);
    return int'(data[231:228]);
  endfunction

  function automatic int estimate_subcarrier(logic [255:0] data);
    return int'(data[227:224]);
  endfunction

  function automatic int status_pass(logic [255:0] data);
    return int'(data[3:0]);
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      BEAT_VECTOR: return "vector";
      BEAT_ESTIMATE: return "estimate";
      BEAT_STATUS: return "status";
      default: return "unknown kind";
    endcase
  endfunction

  function automatic string complex_text(int re, int im);
    return $sformatf("%0d%s%0dj", re, im < 0 ? "-" : "+", im < 0 ? -im : im);
  endfunction

  // Decoded fields, one name and value a line
  function automatic void decode_fields(logic [1:0] kind, logic [255:0] data, bit last,
                                        ref string names[$], ref string values[$]);
    names.delete();
    values.delete();
    names.push_back("kind");
    values.push_back(kind_name(kind));
    names.push_back("tlast");
    values.push_back($sformatf("%0d", last));
    case (kind)
      BEAT_VECTOR: begin
        for (int s = 0; s < 4; s++) begin
          names.push_back($sformatf("x[%0d]", s));
          values.push_back(complex_text(int'(signed'(data[32 * s +: 16])), int'(signed'(data[32 * s + 16 +: 16]))));
        end
        for (int s = 0; s < 4; s++) begin
          int level_i;
          int level_q;
          level_i = 2 * int'(data[128 + 12 * s +: 6]) - 63;
          level_q = 2 * int'(data[128 + 12 * s + 6 +: 6]) - 63;
          names.push_back($sformatf("d[%0d]", s));
          values.push_back(complex_text(level_i, level_q));
        end
        names.push_back("changed");
        values.push_back($sformatf("%4b", data[179:176]));
        names.push_back("symbol");
        values.push_back($sformatf("%0d", data[185:180]));
        names.push_back("subcarrier");
        values.push_back($sformatf("%0d", data[189:186]));
        names.push_back("pass");
        values.push_back($sformatf("%0d", data[193:190]));
        names.push_back("bits 255:194");
        values.push_back($sformatf("%h", data[255:194]));
      end
      BEAT_ESTIMATE: begin
        for (int j = 0; j < 8; j++) begin
          names.push_back($sformatf("H[a%0d][s%0d]", 2 * int'(data[232]) + j / 4, j % 4));
          values.push_back(complex_text(int'(signed'(data[28 * j +: 14])), int'(signed'(data[28 * j + 14 +: 14]))));
        end
        names.push_back("subcarrier");
        values.push_back($sformatf("%0d", data[227:224]));
        names.push_back("pass");
        values.push_back($sformatf("%0d", data[231:228]));
        names.push_back("half");
        values.push_back($sformatf("%0d", data[232]));
        names.push_back("singular");
        values.push_back($sformatf("%0d", data[233]));
        for (int s = 0; s < 4; s++) begin
          names.push_back($sformatf("exponent[%0d]", s));
          values.push_back($sformatf("%0d", signed'(data[234 + 5 * s +: 5])));
        end
        names.push_back("bits 255:254");
        values.push_back($sformatf("%h", data[255:254]));
      end
      BEAT_STATUS: begin
        names.push_back("pass");
        values.push_back($sformatf("%0d", data[3:0]));
        names.push_back("changes");
        values.push_back($sformatf("%0d", data[16:4]));
        names.push_back("singular");
        values.push_back($sformatf("%4h", data[32:17]));
        names.push_back("final");
        values.push_back($sformatf("%0d", data[33]));
        names.push_back("malformed");
        values.push_back($sformatf("%0d", data[34]));
        names.push_back("symbols");
        values.push_back($sformatf("%0d", data[41:35]));
        names.push_back("bits 255:42");
        values.push_back($sformatf("%h", data[255:42]));
      end
      default: begin
        names.push_back("data");
        values.push_back($sformatf("%h", data));
      end
    endcase
  endfunction

  // Side-by-side listing of an expected and an actual beat, differing fields marked
  function automatic string compare_text(beat_t expected, logic [1:0] kind, logic [255:0] data, bit last);
    string expected_names[$];
    string expected_values[$];
    string actual_names[$];
    string actual_values[$];
    string text;
    decode_fields(expected.kind, expected.data, expected.last, expected_names, expected_values);
    decode_fields(kind, data, last, actual_names, actual_values);
    text = $sformatf("    %-14s %-24s %-24s\n", "field", "expected", "actual");
    if (expected.kind == kind) begin
      foreach (expected_names[i]) begin
        text = {text, $sformatf("  %s %-14s %-24s %-24s\n", expected_values[i] == actual_values[i] ? " " : "*",
                                expected_names[i], expected_values[i], actual_values[i])};
      end
    end else begin
      foreach (expected_names[i]) begin
        text = {text, $sformatf("    %-14s %-24s\n", expected_names[i], expected_values[i])};
      end
      foreach (actual_names[i]) begin
        text = {text, $sformatf("    %-14s %-24s %-24s\n", actual_names[i], "", actual_values[i])};
      end
    end
    return text;
  endfunction

  function automatic string beat_text(logic [1:0] kind, logic [255:0] data, bit last);
    string names[$];
    string values[$];
    string text;
    decode_fields(kind, data, last, names, values);
    text = "";
    foreach (names[i]) text = {text, $sformatf("    %-14s %s\n", names[i], values[i])};
    return text;
  endfunction

  // Expected outcome of a group under one configuration
  class expected_set;
    group_config_t config_used;
    beat_t vector_beats[$];
    beat_t estimate_beats[$];
    beat_t status_beats[$];
    int passes = 0;
    int symbols = 0;
    bit malformed = 0;
    logic [15:0] singular = '0;
    int changes[8] = '{default: 0};
    int estimate_end[10] = '{default: 0};
    int estimate_needed[10][16];
    bit alive = 1;

    // Register images after this group
    function logic [31:0] status_image(int groups);
      logic [31:0] value;
      value = '0;
      value[3:0] = 4'(passes);
      value[10:4] = 7'(symbols);
      value[11] = malformed;
      value[27:12] = singular;
      value[31:28] = 4'(groups);
      return value;
    endfunction

    // Positions the interleaving rules refer to
    function void index_estimates();
      for (int p = 0; p < 10; p++) begin
        estimate_end[p] = 0;
        for (int k = 0; k < 16; k++) estimate_needed[p][k] = 0;
      end
      foreach (estimate_beats[i]) begin
        int p;
        int k;
        p = estimate_pass(estimate_beats[i].data);
        k = estimate_subcarrier(estimate_beats[i].data);
        if (p < 10) begin
          estimate_end[p] = i + 1;
          estimate_needed[p][k] = i + 1;
        end
      end
    endfunction
  endclass

  function automatic expected_set run_model(ceq_model model, group_stimulus group, group_config_t config_used);
    expected_set result;
    result = new();
    result.config_used = config_used;
    model.configure(config_used.pass_limit, config_used.axis_bits, config_used.slicer_shift, config_used.change_threshold,
                    config_used.stop);
    foreach (group.data[i]) model.add_beat(group.data[i], group.last[i]);
    model.run_group();
    foreach (model.vector_beats[i]) result.vector_beats.push_back(model.vector_beats[i]);
    foreach (model.estimate_beats[i]) result.estimate_beats.push_back(model.estimate_beats[i]);
    foreach (model.status_beats[i]) result.status_beats.push_back(model.status_beats[i]);
    result.passes = model.passes;
    result.symbols = model.symbols;
    result.malformed = model.malformed;
    result.singular = model.singular;
    for (int p = 0; p < 8; p++) result.changes[p] = model.changes[p];
    result.index_estimates();
    return result;
  endfunction

  // Ring view of a group's outcome
  class status_entry;
    logic [31:0] status = '0;
    logic [31:0] changes[8] = '{default: '0};
    bit required = 0;
    bit groups_valid = 0;
    longint settle_cycle = 0;
  endclass

  // A group on its way through the engine, with every outcome still allowed
  class group_expectation;
    group_stimulus stimulus;
    expected_set alternatives[$];
    int vector_count = 0;
    int estimate_count = 0;
    int status_count = 0;
    bit started = 0;
    bit finished = 0;
    bit first_vector_seen = 0;
    longint first_beat_cycle = 0;
    int chosen_alternative = 0;
    longint first_vector_cycle = 0;
    longint first_vector_unstalled = 0;
    longint last_vector_cycle = 0;
    longint last_vector_unstalled = 0;
    logic [11:0] decisions[16][64][4];
    int changes_of_pass[10] = '{default: 0};
    status_entry status = null;
    int status_changes[10] = '{default: -1};

    function expected_set first_alive();
      foreach (alternatives[i]) if (alternatives[i].alive) return alternatives[i];
      return null;
    endfunction

    function int matched_beats();
      return vector_count + estimate_count + status_count;
    endfunction
  endclass

endpackage
