package solver_ref_pkg;

  // number formats of the solver, as the bit-accurate reference in the model folder has them
  localparam int MANT = 42;
  localparam int EXP_W = 12;
  localparam int EXP_ZERO = -2048;
  localparam int GUARD = 3;
  localparam int ADD_W = MANT + GUARD + 1;
  localparam int CVT_W = 80;
  localparam int Y_FRAC = 30;
  localparam int Y_W = 42;
  localparam int Y_SHIFT = Y_FRAC - 22;
  localparam int FIX_W = 36;
  localparam int DRIFT_SHIFT = 14;
  localparam int RECIP_SHIFT = 48;
  localparam int RESID_C_BITS = 25;

  typedef logic signed [159:0] wide_t;

  typedef struct packed {
    longint mant;
    int     exp;
  } float_t;

  // constants of the program: 2, the BeiDou drift coefficient scaled by 2^14 and 2^28, and unscaled
  localparam float_t F_TWO = '{64'sh10000000000, -39};
  localparam float_t F_K1 = '{64'sh1FB586FB586, -27};
  localparam float_t F_K2 = '{64'sh1F6BBB48301, -13};
  localparam float_t F_KA = '{64'sh1FB586FB586, -41};

  // limits of the accuracy test for a velocity, for the drift and for tr(diag(A) A^-1), and the
  // weights of its b_3 and truncation terms (solver chapter, section Accuracy bound)
  localparam float_t F_KVEL = '{64'sh12A6903AEF2, 6};
  localparam float_t F_KDRIFT = '{64'sh10EAAB74BAB, 18};
  localparam float_t F_KTRACE = '{64'sh15FD4AF6EE4, -13};
  localparam float_t F_KQ2 = '{64'sh1B97F931A64, -44};
  localparam float_t F_KQ3 = '{64'sh14C91F8408D, -13};

  function automatic wide_t sext(wide_t value, int width);
    return (value <<< (160 - width)) >>> (160 - width);
  endfunction

  function automatic wide_t saturate(wide_t value, int width);
    wide_t top;
    top = (wide_t'(1) <<< (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic float_t fnorm(wide_t value, int width, int exp0);
    float_t result;
    int count;
    bit sign;
    wide_t shifted;
    if (value == 0)
      return '{0, EXP_ZERO};
    sign = value < 0;
    count = 0;
    for (int b = width - 2; b >= 0; b--) begin
      if (value[b] == sign)
        count++;
      else
        break;
    end
    shifted = value <<< count;
    result.mant = longint'(shifted >>> (width - MANT));
    result.exp = exp0 + width - MANT - count;
    return result;
  endfunction

  function automatic int exp_wrap(int value);
    return int'(sext(wide_t'(value), EXP_W));
  endfunction

  function automatic float_t fmul(float_t a, float_t b);
    wide_t product;
    int top;
    int shift;
    if (a.mant == 0 || b.mant == 0)
      return '{0, EXP_ZERO};
    product = wide_t'(a.mant) * wide_t'(b.mant);
    top = int'(product[2 * MANT - 1 -: 3]);
    if (top == 0 || top == 7)
      shift = MANT - 2;
    else if (top == 1 || top == 6)
      shift = MANT - 1;
    else
      shift = MANT;
    return '{longint'(sext(product >>> shift, MANT)), exp_wrap(a.exp + b.exp + shift)};
  endfunction

  function automatic float_t fadd(float_t a, float_t b, bit subtract);
    int diff;
    int exp;
    wide_t a_aligned;
    wide_t b_aligned;
    wide_t total;
    float_t result;
    diff = a.exp - b.exp;
    if (diff >= 0) begin
      exp = a.exp;
      a_aligned = wide_t'(a.mant) <<< GUARD;
      b_aligned = (wide_t'(b.mant) <<< GUARD) >>> (diff < 63 ? diff : 63);
    end else begin
      exp = b.exp;
      b_aligned = wide_t'(b.mant) <<< GUARD;
      a_aligned = (wide_t'(a.mant) <<< GUARD) >>> (-diff < 63 ? -diff : 63);
    end
    total = subtract ? a_aligned - b_aligned : a_aligned + b_aligned;
    result = fnorm(total, ADD_W, exp - GUARD);
    result.exp = (result.mant != 0) ? exp_wrap(result.exp) : EXP_ZERO;
    return result;
  endfunction

  function automatic float_t fsub(float_t a, float_t b);
    return fadd(a, b, 1'b1);
  endfunction

  function automatic float_t fseed(float_t a);
    int index;
    longint value;
    index = int'((a.mant >>> (MANT - 10)) & 255);
    value = (2 * 524288 / (513 + 2 * index) + 1) / 2;
    return '{value <<< (MANT - 11), exp_wrap(-a.exp - (2 * MANT - 3))};
  endfunction

  function automatic float_t fcvt(wide_t value, int offset);
    float_t result;
    result = fnorm(value, CVT_W, offset);
    result.exp = (result.mant != 0) ? exp_wrap(result.exp) : EXP_ZERO;
    return result;
  endfunction

  function automatic wide_t ffix(float_t a, int shift);
    int amount;
    wide_t value;
    amount = a.exp + shift;
    if (amount > 15)
      amount = 15;
    if (amount < -63)
      amount = -63;
    value = (amount >= 0) ? wide_t'(a.mant) <<< amount : wide_t'(a.mant) >>> (-amount);
    return saturate(value, FIX_W);
  endfunction

  function automatic float_t recip(float_t d);
    float_t r0;
    float_t r1;
    r0 = fseed(d);
    r1 = fmul(r0, fsub(F_TWO, fmul(d, r0)));
    return fmul(r1, fsub(F_TWO, fmul(d, r1)));
  endfunction

  // integer sums of the normal equations, in the converter's select order
  typedef enum int {
    AHH00, AHH01, AHH02, AHH11, AHH12, AHH22,
    SWG0, SWG1, SWG2, SWB0, SWB1, SWB2,
    WG, WB, BH0, BH1, BH2, YG, YB, NUM_SUMS
  } sum_index_t;

  class solver_ref;
    int channels;
    wide_t sums [NUM_SUMS];

    // inputs of one epoch
    int hx [32];
    int hy [32];
    int hz [32];
    longint weight [32];
    longint pred [32];
    longint rate [32];
    wide_t delta [32];
    bit ok [32];
    bit system [32];
    longint samples_diff;
    longint samples_expected;
    longint pivot_floor;
    longint chi2_threshold;
    bit integrity;

    // outcome
    int code;
    int used;
    int excluded;
    int mask;
    longint chi2;
    bit fail;
    bit clipped;
    wide_t fixed [6];
    wide_t y [32];

    function new(int channels);
      this.channels = channels;
    endfunction

    function void accumulate(int k, int sign);
      wide_t wh [3];
      int h [3];
      h = '{hx[k], hy[k], hz[k]};
      for (int i = 0; i < 3; i++)
        wh[i] = wide_t'(weight[k]) * wide_t'(h[i]);
      sums[AHH00] += sign * wh[0] * h[0];
      sums[AHH01] += sign * wh[0] * h[1];
      sums[AHH02] += sign * wh[0] * h[2];
      sums[AHH11] += sign * wh[1] * h[1];
      sums[AHH12] += sign * wh[1] * h[2];
      sums[AHH22] += sign * wh[2] * h[2];
      for (int i = 0; i < 3; i++) begin
        sums[(system[k] ? SWB0 : SWG0) + i] += sign * wh[i];
        sums[BH0 + i] += sign * wh[i] * y[k];
      end
      sums[system[k] ? WB : WG] += sign * weight[k];
      sums[system[k] ? YB : YG] += sign * weight[k] * y[k];
    endfunction

    function wide_t recip_source();
      longint samples;
      samples = (samples_expected < 1024) ? 1024 : samples_expected;
      return (samples < 8192) ? wide_t'(samples) <<< 4 : wide_t'(samples);
    endfunction

    // the microprogram's operations in dataflow order; each result depends on its operands alone
    function void normal_solve();
      float_t a [4][4];
      float_t b [4];
      float_t l [4][4];
      float_t e [4][4];
      float_t d [4];
      float_t r [4];
      float_t z [4];
      float_t x [4];
      float_t floor_value;
      float_t acc;
      float_t rn;
      float_t n [4][4];
      float_t inverse [4];
      float_t diagonal [4];
      float_t trace;
      float_t sum_x;
      float_t part_g;
      float_t part_b;
      float_t parts;
      float_t rest;
      float_t x0_term;
      a[0][0] = fcvt(sums[AHH00], 0);
      a[1][0] = fcvt(sums[AHH01], 0);
      a[2][0] = fcvt(sums[AHH02], 0);
      a[1][1] = fcvt(sums[AHH11], 0);
      a[2][1] = fcvt(sums[AHH12], 0);
      a[2][2] = fcvt(sums[AHH22], 0);
      for (int i = 0; i < 3; i++)
        a[3][i] = fadd(fcvt(sums[SWG0 + i], DRIFT_SHIFT), fmul(fcvt(sums[SWB0 + i], 0), F_K1), 1'b0);
      a[3][3] = fadd(fcvt(sums[WG], 2 * DRIFT_SHIFT), fmul(fcvt(sums[WB], 0), F_K2), 1'b0);
      for (int i = 0; i < 3; i++)
        b[i] = fcvt(sums[BH0 + i], -Y_SHIFT);
      b[3] = fadd(fcvt(sums[YG], DRIFT_SHIFT - Y_SHIFT), fmul(fcvt(sums[YB], -Y_SHIFT), F_K1), 1'b0);
      floor_value = fcvt(wide_t'(pivot_floor < 1 ? 1 : pivot_floor), 0);

      fail = 0;
      for (int j = 0; j < 4; j++) begin
        acc = a[j][j];
        for (int k = 0; k < j; k++)
          acc = fsub(acc, fmul(l[j][k], e[j][k]));
        d[j] = acc;
        if (fsub(d[j], floor_value).mant < 0)
          fail = 1;
        r[j] = recip(d[j]);
        for (int i = j + 1; i < 4; i++) begin
          acc = a[i][j];
          for (int k = 0; k < j; k++)
            acc = fsub(acc, fmul(l[i][k], e[j][k]));
          e[i][j] = acc;
          l[i][j] = fmul(e[i][j], r[j]);
        end
      end

      for (int i = 0; i < 4; i++) begin
        acc = b[i];
        for (int k = 0; k < i; k++)
          acc = fsub(acc, fmul(l[i][k], z[k]));
        z[i] = acc;
      end
      for (int i = 3; i >= 0; i--) begin
        acc = fmul(z[i], r[i]);
        for (int k = 3; k > i; k--)
          acc = fsub(acc, fmul(l[k][i], x[k]));
        x[i] = acc;
      end

      // accuracy test, with n = -L^-1 below the diagonal
      n[1][0] = l[1][0];
      n[2][1] = l[2][1];
      n[3][2] = l[3][2];
      n[2][0] = fsub(l[2][0], fmul(l[2][1], l[1][0]));
      n[3][1] = fsub(l[3][1], fmul(l[3][2], l[2][1]));
      n[3][0] = fsub(fsub(l[3][0], fmul(l[3][1], l[1][0])), fmul(l[3][2], n[2][0]));
      for (int k = 0; k < 4; k++) begin
        acc = r[k];
        for (int i = k + 1; i < 4; i++)
          acc = fadd(acc, fmul(fmul(n[i][k], n[i][k]), r[i]), 1'b0);
        inverse[k] = acc;
      end
      diagonal[0] = fcvt(sums[AHH00], 0);
      diagonal[1] = fcvt(sums[AHH11], 0);
      diagonal[2] = fcvt(sums[AHH22], 0);
      diagonal[3] = fadd(fcvt(sums[WG], 2 * DRIFT_SHIFT), fcvt(sums[WB], 2 * DRIFT_SHIFT), 1'b0);
      trace = fmul(diagonal[3], inverse[3]);
      for (int k = 2; k >= 0; k--)
        trace = fadd(trace, fmul(diagonal[k], inverse[k]), 1'b0);
      if (fsub(F_KTRACE, trace).mant < 0)
        fail = 1;
      sum_x = fmul(fmul(diagonal[3], x[3]), x[3]);
      for (int k = 2; k >= 1; k--)
        sum_x = fadd(sum_x, fmul(fmul(diagonal[k], x[k]), x[k]), 1'b0);
      part_g = fcvt(sums[YG], DRIFT_SHIFT - Y_SHIFT);
      part_b = fcvt(sums[YB], -Y_SHIFT);
      parts = fadd(fmul(part_g, part_g), fmul(fmul(part_b, part_b), F_K2), 1'b0);
      rest = fadd(fmul(trace, sum_x),
                  fadd(fmul(fmul(inverse[3], parts), F_KQ2), fmul(diagonal[3], F_KQ3), 1'b0), 1'b0);
      x0_term = fmul(fmul(fmul(trace, diagonal[0]), x[0]), x[0]);
      for (int k = 0; k < 4; k++)
        if (fsub(fsub(k < 3 ? F_KVEL : F_KDRIFT, fmul(inverse[k], rest)), fmul(inverse[k], x0_term)).mant < 0)
          fail = 1;

      for (int i = 0; i < 3; i++)
        fixed[i] = ffix(x[i], 16);
      fixed[3] = ffix(x[3], 8);
      rn = recip(fcvt(recip_source(), 0));
      fixed[4] = ffix(rn, RECIP_SHIFT);
      fixed[5] = ffix(fmul(rn, F_KA), RECIP_SHIFT);
    endfunction

    function wide_t residual_value(int k);
      wide_t gsum;
      wide_t coefficient;
      wide_t r;
      wide_t square;
      coefficient = system[k] ? 33249392 : (wide_t'(1) <<< RESID_C_BITS);
      gsum = 8 * (wide_t'(hx[k]) * saturate(fixed[0], 32) + wide_t'(hy[k]) * saturate(fixed[1], 32)
                  + wide_t'(hz[k]) * saturate(fixed[2], 32)) + coefficient * saturate(fixed[3], 32);
      r = saturate((y[k] >>> (Y_FRAC - 24)) - (gsum >>> 17), 36);
      square = (r * r) >>> 32;
      if (square > (wide_t'(1) <<< 35) - 1)
        square = (wide_t'(1) <<< 35) - 1;
      return wide_t'(weight[k]) * square;
    endfunction

    // the epoch's outcome: code, channels used, the excluded channel, chi-square and fixed results
    function void run();
      wide_t full;
      int worst;
      wide_t worst_value;
      wide_t total;
      for (int i = 0; i < NUM_SUMS; i++)
        sums[i] = 0;
      mask = 0;
      used = 0;
      excluded = 8'hFF;
      chi2 = 0;
      code = 0;
      clipped = 0;
      for (int k = 0; k < channels; k++) begin
        full = delta[k] - (wide_t'(pred[k]) <<< 16) - wide_t'(samples_diff) * wide_t'(rate[k]);
        y[k] = saturate(full >>> (32 - Y_FRAC), Y_W);
        if (ok[k] && weight[k] != 0) begin
          mask |= 1 << k;
          used++;
          if (y[k] != (full >>> (32 - Y_FRAC)))
            clipped = 1;
          accumulate(k, 1);
        end
      end
      if (used < 4) begin
        code = 2;
        return;
      end
      normal_solve();
      if (fail || clipped) begin
        code = 3;
        return;
      end
      if (!integrity || used < 5)
        return;
      total = 0;
      worst = -1;
      worst_value = -1;
      for (int k = 0; k < channels; k++) begin
        wide_t value;
        if (!mask[k])
          continue;
        value = residual_value(k);
        total += value;
        if (total > 64'hFFFF_FFFF)
          total = 64'hFFFF_FFFF;
        if (value > worst_value) begin
          worst_value = value;
          worst = k;
        end
      end
      chi2 = longint'(total);
      if (chi2 <= chi2_threshold)
        return;
      if (used == 5) begin
        code = 4;
        return;
      end
      accumulate(worst, -1);
      mask &= ~(1 << worst);
      used--;
      excluded = worst;
      normal_solve();
      code = fail ? 3 : 1;
    endfunction

    function logic [31:0] velocity(int i);
      return 32'(saturate(fixed[i], 32));
    endfunction

    // aided rate from the filtered solution, the reciprocals of the last solve and the LOS words
    function logic [31:0] aid_rate(int h [3], longint nominal, bit beidou, longint filtered [4]);
      int prescale;
      wide_t scaled;
      wide_t drift;
      wide_t total;
      prescale = (samples_expected < 8192) ? 4 : 0;
      total = wide_t'(nominal) <<< 16;
      for (int i = 0; i < 3; i++) begin
        scaled = (wide_t'(filtered[i]) * fixed[4]) >>> (RECIP_SHIFT - 10 - prescale);
        total += wide_t'(h[i]) * scaled;
      end
      drift = (wide_t'(filtered[3]) * (beidou ? fixed[5] : fixed[4])) >>> (16 - prescale);
      total += drift & ((wide_t'(1) <<< 48) - 1);
      total = (total + (1 << 15)) >>> 16;
      return total[31:0];
    endfunction
  endclass

endpackage
