// Ancona-CEQ reference model

// verilator lint_off UNUSEDSIGNAL
// verilator lint_off DECLFILENAME

// Keep the arithmetic in package functions, which are inlined. In a class
// method, Verilator 5.046 loses the updates made in a loop that also calls
// a class method, so the class calls none of its methods inside a loop.
package ceq_model_arithmetic_pkg;

  // Divide by 2^shift, rounding half to even. The shift floors negative values.
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0)
      return value <<< -shift;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int slice(int x, int bits, int shift);
    int level;
    int limit;
    level = 2 * (x >>> (shift + 1)) + 1;
    limit = (1 << bits) - 1;
    if (level > limit)
      level = limit;
    if (level < -limit)
      level = -limit;
    return (level + 63) / 2;
  endfunction

  // Solver arithmetic

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  // Shift right with floor for n >= 0, left and exact for n < 0
  function automatic longint shift(longint value, int n);
    return n >= 0 ? value >>> n : value <<< -n;
  endfunction

  // Round half to even by 2^n, shift left for n <= 0, then limit to 14 bits.
  // A left shift of a nonzero value by more than 40 saturates in any case,
  // so it is not formed.
  function automatic longint round_saturate14(longint value, int n);
    if (n <= -40 && value != 0)
      return value > 0 ? 8191 : -8192;
    return saturate(round_half_even(value, n), 14);
  endfunction

  function automatic longint multiply_subtract(longint c, longint product);
    return saturate(c - (product >>> 17), 18);
  endfunction

  function automatic longint scale_by_pivot(longint c, longint reciprocal, int normalization);
    return saturate((c * reciprocal) >>> (16 - normalization), 18);
  endfunction

  function automatic longint floor_sqrt(longint radicand);
    longint root;
    longint trial;
    root = 0;
    for (int b = 17; b >= 0; b--) begin
      trial = root | (longint'(1) <<< b);
      if (trial * trial <= radicand)
        root = trial;
    end
    return root;
  endfunction

  // Factor the Hermitian A (upper entries) as U^H U. Returns 1 when a pivot fails.
  function automatic bit factorize(input longint a_i[4][4], input longint a_q[4][4],
                                   output longint u_i[4][4], output longint u_q[4][4],
                                   output longint reciprocal[4], output int normalization[4]);
    longint w_i[4][4];
    longint w_q[4][4];
    longint pivot;
    longint root;
    longint product_i;
    longint product_q;

    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        w_i[s][t] = a_i[s][t];
        w_q[s][t] = s == t ? 0 : a_q[s][t];
        u_i[s][t] = 0;
        u_q[s][t] = 0;
      end
    for (int t = 0; t < 4; t++) begin
      reciprocal[t] = 0;
      normalization[t] = 0;
    end

    for (int t = 0; t < 4; t++) begin

      // test the pivot against its own diagonal entry
      pivot = w_i[t][t];
      if (pivot <= 0 || (pivot <<< 8) <= a_i[t][t])
        return 1'b1;

      // take the root and its normalized reciprocal
      root = floor_sqrt(pivot <<< 17);
      normalization[t] = 17 - bit_length(root);
      reciprocal[t] = ((longint'(1) <<< 33) - 1) / (root <<< normalization[t]);

      // form row t of U
      for (int u = t + 1; u < 4; u++) begin
        u_i[t][u] = scale_by_pivot(w_i[t][u], reciprocal[t], normalization[t]);
        u_q[t][u] = scale_by_pivot(w_q[t][u], reciprocal[t], normalization[t]);
      end

      // update the remaining entries
      for (int s = t + 1; s < 4; s++)
        for (int u = s; u < 4; u++) begin
          product_i = u_i[t][s] * u_i[t][u] + u_q[t][s] * u_q[t][u];
          product_q = u_i[t][s] * u_q[t][u] - u_q[t][s] * u_i[t][u];
          w_i[s][u] = multiply_subtract(w_i[s][u], product_i);
          w_q[s][u] = multiply_subtract(w_q[s][u], product_q);
        end
    end
    return 1'b0;
  endfunction

  // Solve X A = B row by row, forward through U^H and back through U
  function automatic void substitute(input longint b_i[4][4], input longint b_q[4][4], input int fraction,
                                     input longint u_i[4][4], input longint u_q[4][4],
                                     input longint reciprocal[4], input int normalization[4],
                                     output longint x_i[4][4], output longint x_q[4][4]);
    longint y_i[4];
    longint y_q[4];
    longint v_i[4];
    longint v_q[4];
    longint c_i;
    longint c_q;

    for (int a = 0; a < 4; a++) begin
      for (int t = 0; t < 4; t++) begin
        c_i = shift(b_i[a][t], 17 - fraction);
        c_q = shift(b_q[a][t], 17 - fraction);
        for (int k = 0; k < t; k++) begin
          c_i = multiply_subtract(c_i, y_i[k] * u_i[k][t] - y_q[k] * u_q[k][t]);
          c_q = multiply_subtract(c_q, y_i[k] * u_q[k][t] + y_q[k] * u_i[k][t]);
        end
        y_i[t] = scale_by_pivot(c_i, reciprocal[t], normalization[t]);
        y_q[t] = scale_by_pivot(c_q, reciprocal[t], normalization[t]);
      end
      for (int t = 3; t >= 0; t--) begin
        c_i = y_i[t];
        c_q = y_q[t];
        for (int k = t + 1; k < 4; k++) begin
          c_i = multiply_subtract(c_i, v_i[k] * u_i[t][k] + v_q[k] * u_q[t][k]);
          c_q = multiply_subtract(c_q, v_q[k] * u_i[t][k] - v_i[k] * u_q[t][k]);
        end
        v_i[t] = scale_by_pivot(c_i, reciprocal[t], normalization[t]);
        v_q[t] = scale_by_pivot(c_q, reciprocal[t], normalization[t]);
      end
      for (int t = 0; t < 4; t++) begin
        x_i[a][t] = v_i[t];
        x_q[a][t] = v_q[t];
      end
    end
  endfunction

  // Solve one subcarrier from its exact sums. Returns 1 for a singular
  // subcarrier, whose equalizer outputs are then not to be used.
  function automatic bit solve_subcarrier(input longint cross_i[4][4], input longint cross_q[4][4],
                                          input longint gram_i[4][4], input longint gram_q[4][4],
                                          input int symbols, input int axis_bits[4], input int slicer_shift[4],
                                          output int estimate_i[4][4], output int estimate_q[4][4],
                                          output int estimate_exponent[4],
                                          output int coef_i[4][4], output int coef_q[4][4]);
    int up[4];
    longint g_i[4][4];
    longint g_q[4][4];
    longint r_i[4][4];
    longint r_q[4][4];
    longint u_i[4][4];
    longint u_q[4][4];
    longint reciprocal[4];
    int normalization[4];
    longint h_i[4][4];
    longint h_q[4][4];
    longint hn_i[4][4];
    longint hn_q[4][4];
    longint n_i[4][4];
    longint n_q[4][4];
    longint xw_i[4][4];
    longint xw_q[4][4];
    longint maximum;
    longint value;
    int shift_g;
    int shift_r;
    int shift_h[4];
    int shift_n;
    int exponent;
    int limited;
    int f;

    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++) begin
        estimate_i[a][s] = 0;
        estimate_q[a][s] = 0;
        coef_i[s][a] = 0;
        coef_q[s][a] = 0;
      end
    for (int s = 0; s < 4; s++) begin
      estimate_exponent[s] = 0;
      up[s] = 6 - axis_bits[s];
    end

    // scale the streams and normalize G
    maximum = 0;
    for (int s = 0; s < 4; s++)
      if ((gram_i[s][s] <<< (2 * up[s])) > maximum)
        maximum = gram_i[s][s] <<< (2 * up[s]);
    if (symbols < 4 || maximum <= 0)
      return 1'b1;
    shift_g = bit_length(maximum) - 17;
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        g_i[s][t] = 0;
        g_q[s][t] = 0;
        if (t >= s) begin
          g_i[s][t] = saturate(shift(gram_i[s][t] <<< (up[s] + up[t]), shift_g), 18);
          g_q[s][t] = s == t ? 0 : saturate(shift(gram_q[s][t] <<< (up[s] + up[t]), shift_g), 18);
        end
      end

    // scale and normalize R
    maximum = 0;
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++) begin
        value = cross_i[a][s] <<< up[s];
        if (value < 0)
          value = -value;
        if (value > maximum)
          maximum = value;
        value = cross_q[a][s] <<< up[s];
        if (value < 0)
          value = -value;
        if (value > maximum)
          maximum = value;
      end
    shift_r = bit_length(maximum) - 17;
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++) begin
        r_i[a][s] = shift(cross_i[a][s] <<< up[s], shift_r);
        r_q[a][s] = shift(cross_q[a][s] <<< up[s], shift_r);
      end

    // estimate H
    if (factorize(g_i, g_q, u_i, u_q, reciprocal, normalization))
      return 1'b1;
    substitute(r_i, r_q, 14, u_i, u_q, reciprocal, normalization, h_i, h_q);

    // normalize each stream of H and round its mantissas
    for (int s = 0; s < 4; s++) begin
      maximum = 0;
      for (int a = 0; a < 4; a++) begin
        value = h_i[a][s] < 0 ? -h_i[a][s] : h_i[a][s];
        if (value > maximum)
          maximum = value;
        value = h_q[a][s] < 0 ? -h_q[a][s] : h_q[a][s];
        if (value > maximum)
          maximum = value;
      end
      shift_h[s] = bit_length(maximum) - 17;
      exponent = shift_r - shift_g + shift_h[s] - axis_bits[s] - 4;
      limited = exponent < -16 ? -16 : (exponent > 15 ? 15 : exponent);
      estimate_exponent[s] = limited;
      for (int a = 0; a < 4; a++) begin
        hn_i[a][s] = shift(h_i[a][s], shift_h[s]);
        hn_q[a][s] = shift(h_q[a][s], shift_h[s]);
        estimate_i[a][s] = int'(round_saturate14(hn_i[a][s], 4 + limited - exponent));
        estimate_q[a][s] = int'(round_saturate14(hn_q[a][s], 4 + limited - exponent));
      end
    end

    // form and normalize N = H^H H
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        n_i[s][t] = 0;
        n_q[s][t] = 0;
        if (t >= s)
          for (int a = 0; a < 4; a++) begin
            n_i[s][t] += hn_i[a][s] * hn_i[a][t] + hn_q[a][s] * hn_q[a][t];
            n_q[s][t] += hn_i[a][s] * hn_q[a][t] - hn_q[a][s] * hn_i[a][t];
          end
      end
    maximum = 0;
    for (int s = 0; s < 4; s++)
      if (n_i[s][s] > maximum)
        maximum = n_i[s][s];
    if (maximum == 0)
      return 1'b1;
    shift_n = bit_length(maximum) - 17;
    for (int s = 0; s < 4; s++)
      for (int t = s; t < 4; t++) begin
        n_i[s][t] = shift(n_i[s][t], shift_n);
        n_q[s][t] = shift(n_q[s][t], shift_n);
      end

    // solve for W^H and round W to the coefficient format
    if (factorize(n_i, n_q, u_i, u_q, reciprocal, normalization))
      return 1'b1;
    substitute(hn_i, hn_q, 12, u_i, u_q, reciprocal, normalization, xw_i, xw_q);
    for (int s = 0; s < 4; s++) begin
      f = 8 - shift_n - shift_r + shift_g - shift_h[s] + axis_bits[s] + slicer_shift[s];
      for (int a = 0; a < 4; a++) begin
        coef_i[s][a] = int'(round_saturate14(xw_i[a][s], -f));
        coef_q[s][a] = int'(round_saturate14(-xw_q[a][s], -f));
      end
    end
    return 1'b0;
  endfunction

  // Result beat fields

  function automatic logic [255:0] vector_data(int pass, int k, int n, int x_i[4], int x_q[4],
                                               int index_i[4], int index_q[4], logic [3:0] changed);
    logic [255:0] data;
    data = '0;
    for (int s = 0; s < 4; s++) begin
      data[32 * s +: 16] = 16'(x_i[s]);
      data[32 * s + 16 +: 16] = 16'(x_q[s]);
      data[128 + 12 * s +: 6] = 6'(index_i[s]);
      data[128 + 12 * s + 6 +: 6] = 6'(index_q[s]);
    end
    data[179:176] = changed;
    data[185:180] = 6'(n);
    data[189:186] = 4'(k);
    data[193:190] = 4'(pass);
    return data;
  endfunction

  function automatic logic [255:0] estimate_data(int pass, int k, int half, bit flag, int estimate_i[4][4],
                                                 int estimate_q[4][4], int estimate_exponent[4]);
    logic [255:0] data;
    data = '0;
    for (int a = 2 * half; a < 2 * half + 2; a++)
      for (int s = 0; s < 4; s++) begin
        data[28 * (4 * (a - 2 * half) + s) +: 14] = 14'(estimate_i[a][s]);
        data[28 * (4 * (a - 2 * half) + s) + 14 +: 14] = 14'(estimate_q[a][s]);
      end
    data[227:224] = 4'(k);
    data[231:228] = 4'(pass);
    data[232] = 1'(half);
    data[233] = flag;
    for (int s = 0; s < 4; s++)
      data[234 + 5 * s +: 5] = 5'(estimate_exponent[s]);
    return data;
  endfunction

  function automatic logic [255:0] status_data(int pass, int count, logic [15:0] flags, bit final_pass,
                                               bit malformed, int symbols);
    logic [255:0] data;
    data = '0;
    data[3:0] = 4'(pass);
    data[16:4] = 13'(count);
    data[32:17] = flags;
    data[33] = final_pass;
    data[34] = malformed;
    data[41:35] = 7'(symbols);
    return data;
  endfunction

endpackage

package ceq_model_pkg;
  import ceq_model_arithmetic_pkg::*;

  class ceq_model;

    typedef struct {
      logic [1:0] kind;
      logic [255:0] data;
      bit last;
    } beat_t;

    localparam int SUBCARRIERS = 16;
    localparam int MAX_SYMBOLS = 64;
    localparam int EQUALIZER_BEATS = 64;
    localparam int GROUP_BEATS = EQUALIZER_BEATS + SUBCARRIERS * MAX_SYMBOLS;

    // expected beats of the last group
    beat_t vector_beats[$];
    beat_t estimate_beats[$];
    beat_t status_beats[$];

    // outcome of the last group
    int passes;
    int symbols;
    bit malformed;
    logic [15:0] singular;
    int changes[8];

    // ring registers
    protected int lane_count;
    protected logic [31:0] control_value;
    protected logic [31:0] threshold_value;
    protected logic [31:0] stop_value;
    protected logic [31:0] stream_value[4];
    protected logic [31:0] status_value;
    protected logic [31:0] changes_value[8];
    protected int groups_finished;

    // group being received
    protected int beat_count;
    protected int last_beat;
    protected int bin_i[MAX_SYMBOLS][SUBCARRIERS][4];
    protected int bin_q[MAX_SYMBOLS][SUBCARRIERS][4];

    // equalizers, [k][s][a] in the 14-bit coefficient format
    protected int coef_i[SUBCARRIERS][4][4];
    protected int coef_q[SUBCARRIERS][4][4];
    protected int next_coef_i[SUBCARRIERS][4][4];
    protected int next_coef_q[SUBCARRIERS][4][4];

    // decisions of the previous pass, [k][n][s] as indexes
    protected int decision_i[SUBCARRIERS][MAX_SYMBOLS][4];
    protected int decision_q[SUBCARRIERS][MAX_SYMBOLS][4];

    // configuration copy of the group
    protected int group_pass_limit;
    protected int group_change_threshold;
    protected bit group_stop;
    protected int group_axis_bits[4];
    protected int group_slicer_shift[4];

    function new(int lanes);
      lane_count = lanes;
      control_value = 32'h0000_0008;
      threshold_value = '0;
      stop_value = '0;
      foreach (stream_value[s]) stream_value[s] = 32'h0000_0001;
      status_value = '0;
      foreach (changes_value[p]) changes_value[p] = '0;
      groups_finished = 0;
      beat_count = 0;
      last_beat = -1;
      passes = 0;
      symbols = 0;
      malformed = 0;
      singular = '0;
      foreach (changes[p]) changes[p] = 0;
    endfunction

    // Registers

    function void configure(int pass_limit, int axis_bits[4], int slicer_shift[4], int change_threshold = 0,
                            int stop = 0);
      write_register('h01, 32'(pass_limit));
      write_register('h02, 32'(change_threshold));
      write_register('h03, 32'(stop));
      write_register('h04, (32'(slicer_shift[0]) << 8) | 32'(axis_bits[0]));
      write_register('h05, (32'(slicer_shift[1]) << 8) | 32'(axis_bits[1]));
      write_register('h06, (32'(slicer_shift[2]) << 8) | 32'(axis_bits[2]));
      write_register('h07, (32'(slicer_shift[3]) << 8) | 32'(axis_bits[3]));
    endfunction

    // Fields keep the value written, and only their use is normalized (a pass
    // limit of 0 reads back as 0 and acts as 1). Bits outside the fields read 0.
    function void write_register(int address, logic [31:0] value);
      if (address == 'h01)
        control_value = value & 32'h0000_000F;
      else if (address == 'h02)
        threshold_value = value & 32'h0000_1FFF;
      else if (address == 'h03)
        stop_value = value & 32'h0000_0001;
      else if (address >= 'h04 && address <= 'h07)
        stream_value[address - 'h04] = value & 32'h0000_0F07;
    endfunction

    function logic [31:0] read_register(int address);
      if (address == 'h00)
        return 32'h0003_0000 | 32'(lane_count & 'hFF);
      if (address == 'h01)
        return control_value;
      if (address == 'h02)
        return threshold_value;
      if (address == 'h03)
        return stop_value;
      if (address >= 'h04 && address <= 'h07)
        return stream_value[address - 'h04];
      if (address == 'h08)
        return status_value;
      if (address >= 'h10 && address <= 'h17)
        return changes_value[address - 'h10];
      return '0;
    endfunction

    // Word r of subcarrier k in the matrix store, the equalizer that a next pass would use
    function logic [127:0] equalizer_word(int k, int r);
      logic [127:0] word;
      word = '0;
      for (int a = 0; a < 4; a++) begin
        word[28 * a +: 14] = 14'(coef_i[k][r][a]);
        word[28 * a + 14 +: 14] = 14'(coef_q[k][r][a]);
      end
      return word;
    endfunction

    // Bin stream

    function void add_beat(logic [127:0] data, bit last);
      int index;
      int symbol;
      int subcarrier;

      if (last_beat >= 0) begin
        $warning("ceq_model: beat after s_bin_tlast ignored, call run_group first");
        return;
      end
      index = beat_count;
      beat_count++;
      if (last)
        last_beat = index;

      // store equalizer rows
      if (index < EQUALIZER_BEATS) begin
        for (int a = 0; a < 4; a++) begin
          coef_i[index / 4][index % 4][a] = int'($signed(data[32 * a +: 14]));
          coef_q[index / 4][index % 4][a] = int'($signed(data[32 * a + 16 +: 14]));
        end
        return;
      end

      // store bins, dropping the beats after an over-long group
      if (index < GROUP_BEATS) begin
        symbol = (index - EQUALIZER_BEATS) / SUBCARRIERS;
        subcarrier = (index - EQUALIZER_BEATS) % SUBCARRIERS;
        for (int a = 0; a < 4; a++) begin
          bin_i[symbol][subcarrier][a] = int'($signed(data[32 * a +: 16]));
          bin_q[symbol][subcarrier][a] = int'($signed(data[32 * a + 16 +: 16]));
        end
      end
    endfunction

    // Group

    function void run_group();
      int last_index;
      int value;
      beat_t beat;
      int count;
      logic [15:0] flags;
      bit final_pass;
      bit flag;
      int x_i[4];
      int x_q[4];
      int index_i[4];
      int index_q[4];
      int level_i[4];
      int level_q[4];
      logic [3:0] changed;
      longint acc_i;
      longint acc_q;
      longint cross_i[4][4];
      longint cross_q[4][4];
      longint gram_i[4][4];
      longint gram_q[4][4];
      int estimate_i[4][4];
      int estimate_q[4][4];
      int estimate_exponent[4];
      int solved_i[4][4];
      int solved_q[4][4];

      vector_beats.delete();
      estimate_beats.delete();
      status_beats.delete();
      passes = 0;
      symbols = 0;
      malformed = 1'b0;
      singular = '0;
      foreach (changes[p]) changes[p] = 0;

      // copy the configuration
      value = int'(control_value[3:0]);
      group_pass_limit = value == 0 ? 1 : (value > 8 ? 8 : value);
      group_change_threshold = int'(threshold_value[12:0]);
      group_stop = stop_value[0];
      for (int s = 0; s < 4; s++) begin
        value = int'(stream_value[s][2:0]);
        group_axis_bits[s] = value == 0 ? 1 : (value == 7 ? 6 : value);
        value = int'(stream_value[s][11:8]);
        group_slicer_shift[s] = value == 15 ? 14 : value;
      end

      // A group handed over without s_bin_tlast ends at its own last beat,
      // unless it has reached the over-long limit.
      last_index = last_beat;
      if (last_index < 0) begin
        if (beat_count < GROUP_BEATS && beat_count > 0)
          $warning("ceq_model: group of %0d beats without s_bin_tlast", beat_count);
        last_index = beat_count - 1;
      end
      beat_count = 0;
      last_beat = -1;

      // classify the group
      if (last_index >= GROUP_BEATS) begin
        symbols = MAX_SYMBOLS;
        malformed = 1'b1;
      end else if (last_index < EQUALIZER_BEATS + SUBCARRIERS - 1) begin
        malformed = 1'b1;
      end else begin
        symbols = (last_index + 1 - EQUALIZER_BEATS) / SUBCARRIERS;
        malformed = (last_index + 1 - EQUALIZER_BEATS) % SUBCARRIERS != 0;
      end

      // discard a group without a whole symbol
      if (symbols == 0) begin
        beat.kind = 2'd2;
        beat.data = status_data(0, 0, '0, 1'b1, malformed, 0);
        beat.last = 1'b1;
        status_beats.push_back(beat);
        finish_group();
        return;
      end

      for (int pass = 1; pass <= group_pass_limit; pass++) begin
        count = 0;
        flags = '0;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          for (int a = 0; a < 4; a++)
            for (int s = 0; s < 4; s++) begin
              cross_i[a][s] = 0;
              cross_q[a][s] = 0;
              gram_i[a][s] = 0;
              gram_q[a][s] = 0;
            end

          for (int n = 0; n < symbols; n++) begin

            // equalize and slice each stream
            for (int s = 0; s < 4; s++) begin
              acc_i = 0;
              acc_q = 0;
              for (int a = 0; a < 4; a++) begin
                acc_i += longint'(coef_i[k][s][a]) * bin_i[n][k][a] - longint'(coef_q[k][s][a]) * bin_q[n][k][a];
                acc_q += longint'(coef_i[k][s][a]) * bin_q[n][k][a] + longint'(coef_q[k][s][a]) * bin_i[n][k][a];
              end
              x_i[s] = int'(saturate(round_half_even(acc_i, 12), 16));
              x_q[s] = int'(saturate(round_half_even(acc_q, 12), 16));
              index_i[s] = slice(x_i[s], group_axis_bits[s], group_slicer_shift[s]);
              index_q[s] = slice(x_q[s], group_axis_bits[s], group_slicer_shift[s]);
              level_i[s] = 2 * index_i[s] - 63;
              level_q[s] = 2 * index_q[s] - 63;
            end

            // compare with the previous pass
            for (int s = 0; s < 4; s++) begin
              changed[s] = pass == 1 || index_i[s] != decision_i[k][n][s] || index_q[s] != decision_q[k][n][s];
              if (changed[s])
                count++;
              decision_i[k][n][s] = index_i[s];
              decision_q[k][n][s] = index_q[s];
            end
            beat.kind = 2'd0;
            beat.data = vector_data(pass, k, n, x_i, x_q, index_i, index_q, changed);
            beat.last = 1'b0;
            vector_beats.push_back(beat);

            // accumulate cross and Gram sums
            for (int a = 0; a < 4; a++)
              for (int s = 0; s < 4; s++) begin
                cross_i[a][s] += bin_i[n][k][a] * level_i[s] + bin_q[n][k][a] * level_q[s];
                cross_q[a][s] += bin_q[n][k][a] * level_i[s] - bin_i[n][k][a] * level_q[s];
              end
            for (int s = 0; s < 4; s++)
              for (int t = s; t < 4; t++) begin
                gram_i[s][t] += level_i[s] * level_i[t] + level_q[s] * level_q[t];
                gram_q[s][t] += level_q[s] * level_i[t] - level_i[s] * level_q[t];
              end
          end

          // solve, keeping the equalizer of a singular subcarrier
          flag = solve_subcarrier(cross_i, cross_q, gram_i, gram_q, symbols, group_axis_bits, group_slicer_shift,
                                  estimate_i, estimate_q, estimate_exponent, solved_i, solved_q);
          for (int s = 0; s < 4; s++)
            for (int a = 0; a < 4; a++) begin
              next_coef_i[k][s][a] = flag ? coef_i[k][s][a] : solved_i[s][a];
              next_coef_q[k][s][a] = flag ? coef_q[k][s][a] : solved_q[s][a];
            end
          flags[k] = flag;
          for (int half = 0; half < 2; half++) begin
            beat.kind = 2'd1;
            beat.data = estimate_data(pass, k, half, flag, estimate_i, estimate_q, estimate_exponent);
            beat.last = 1'b0;
            estimate_beats.push_back(beat);
          end
        end

        // report the pass and apply the stop rules
        coef_i = next_coef_i;
        coef_q = next_coef_q;
        final_pass = pass == group_pass_limit || (pass >= 2 && count <= group_change_threshold)
                     || (group_stop && pass >= 2 && count >= changes[pass - 2]);
        beat.kind = 2'd2;
        beat.data = status_data(pass, count, flags, final_pass, malformed, symbols);
        beat.last = final_pass;
        status_beats.push_back(beat);
        changes[pass - 1] = count;
        passes = pass;
        singular = flags;
        if (final_pass)
          break;
      end
      finish_group();
    endfunction

    // A discarded group counts as finished, since its status beat ends it
    // like any other group, and it reports 0 passes and N of 0.
    protected function void finish_group();
      groups_finished = (groups_finished + 1) % 16;
      status_value = '0;
      status_value[3:0] = 4'(passes);
      status_value[10:4] = 7'(symbols);
      status_value[11] = malformed;
      status_value[27:12] = singular;
      status_value[31:28] = 4'(groups_finished);
      for (int p = 0; p < 8; p++)
        changes_value[p] = 32'(changes[p]);
    endfunction

  endclass

endpackage
// verilator lint_on DECLFILENAME
// verilator lint_on UNUSEDSIGNAL
