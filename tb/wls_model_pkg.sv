package wls_model_pkg;

  localparam int MAX_CHANNELS = 32;

  // weighted least squares on the integer inputs of one epoch, in cycles and m/s
  class wls_model;
    int channels;
    real gx [MAX_CHANNELS];
    real gy [MAX_CHANNELS];
    real gz [MAX_CHANNELS];
    real ga [MAX_CHANNELS];
    real y [MAX_CHANNELS];
    real w [MAX_CHANNELS];
    bit used [MAX_CHANNELS];

    real x [4];
    real pivot [4];
    real min_raw_pivot;
    real residual [MAX_CHANNELS];
    real weighted_square [MAX_CHANNELS];
    real chi2;
    real normal [4][4];
    int used_count;

    function new(int channels);
      this.channels = channels;
      for (int k = 0; k < MAX_CHANNELS; k++) begin
        gx[k] = 0.0;
        gy[k] = 0.0;
        gz[k] = 0.0;
        ga[k] = 0.0;
        y[k] = 0.0;
        w[k] = 0.0;
        used[k] = 0;
        residual[k] = 0.0;
        weighted_square[k] = 0.0;
      end
      for (int i = 0; i < 4; i++) begin
        x[i] = 0.0;
        pivot[i] = 0.0;
        for (int j = 0; j < 4; j++)
          normal[i][j] = 0.0;
      end
      min_raw_pivot = 0.0;
      chi2 = 0.0;
      used_count = 0;
    endfunction

    function real row(int k, int i);
      case (i)
        0: return gx[k];
        1: return gy[k];
        2: return gz[k];
        default: return ga[k];
      endcase
    endfunction

    // pivots in the units of PIVOT_FLOOR: integer h words, and 16,384 for a drift coefficient of 1
    function real raw_scale(int i);
      return (i < 3) ? 4194304.0 : 16384.0;
    endfunction

    // LDL of the normal matrix, then forward and back substitution
    function void compute();
      real b [4];
      real l [4][4];
      real d [4];
      real z [4];
      used_count = 0;
      for (int i = 0; i < 4; i++) begin
        b[i] = 0.0;
        for (int j = 0; j < 4; j++)
          normal[i][j] = 0.0;
      end
      for (int k = 0; k < channels; k++) begin
        if (!used[k])
          continue;
        used_count++;
        for (int i = 0; i < 4; i++) begin
          b[i] += w[k] * row(k, i) * y[k];
          for (int j = 0; j < 4; j++)
            normal[i][j] += w[k] * row(k, i) * row(k, j);
        end
      end

      for (int i = 0; i < 4; i++) begin
        real sum;
        sum = normal[i][i];
        for (int m = 0; m < i; m++)
          sum -= l[i][m] * l[i][m] * d[m];
        d[i] = sum;
        pivot[i] = sum;
        if (i == 0 || raw_scale(i) * raw_scale(i) * sum < min_raw_pivot)
          min_raw_pivot = raw_scale(i) * raw_scale(i) * sum;
        l[i][i] = 1.0;
        for (int j = i + 1; j < 4; j++) begin
          real s;
          s = normal[j][i];
          for (int m = 0; m < i; m++)
            s -= l[j][m] * l[i][m] * d[m];
          l[j][i] = (d[i] != 0.0) ? s / d[i] : 0.0;
        end
      end

      for (int i = 0; i < 4; i++) begin
        z[i] = b[i];
        for (int m = 0; m < i; m++)
          z[i] -= l[i][m] * z[m];
      end
      for (int i = 0; i < 4; i++)
        z[i] = (d[i] != 0.0) ? z[i] / d[i] : 0.0;
      for (int i = 3; i >= 0; i--) begin
        x[i] = z[i];
        for (int m = i + 1; m < 4; m++)
          x[i] -= l[m][i] * x[m];
      end
    endfunction

    // standard deviation of each unknown for one cycle of delta noise on every used channel
    function void spread(output real sigma [4]);
      real inverse [4][4];
      real work [4][8];
      real weighted [4][4];
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          work[i][j] = normal[i][j];
          work[i][j + 4] = (i == j) ? 1.0 : 0.0;
          weighted[i][j] = 0.0;
        end

      // gauss-jordan, the normal matrix being positive definite
      for (int i = 0; i < 4; i++) begin
        real scale;
        scale = (work[i][i] != 0.0) ? 1.0 / work[i][i] : 0.0;
        for (int j = 0; j < 8; j++)
          work[i][j] *= scale;
        for (int r = 0; r < 4; r++) begin
          real factor;
          if (r == i)
            continue;
          factor = work[r][i];
          for (int j = 0; j < 8; j++)
            work[r][j] -= factor * work[i][j];
        end
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          inverse[i][j] = work[i][j + 4];

      for (int k = 0; k < channels; k++) begin
        if (!used[k])
          continue;
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++)
            weighted[i][j] += w[k] * w[k] * row(k, i) * row(k, j);
      end
      for (int i = 0; i < 4; i++) begin
        real variance;
        variance = 0.0;
        for (int m = 0; m < 4; m++)
          for (int n = 0; n < 4; n++)
            variance += inverse[i][m] * weighted[m][n] * inverse[n][i];
        sigma[i] = $sqrt(variance);
      end
    endfunction

    function void residuals();
      chi2 = 0.0;
      for (int k = 0; k < channels; k++) begin
        residual[k] = y[k] - (gx[k] * x[0] + gy[k] * x[1] + gz[k] * x[2] + ga[k] * x[3]);
        weighted_square[k] = w[k] * residual[k] * residual[k];
        if (used[k])
          chi2 += weighted_square[k];
      end
    endfunction

    // largest weighted square among the used channels, lowest index on a tie
    function int worst(output real margin);
      int best;
      real top;
      real second;
      best = -1;
      top = -1.0;
      second = -1.0;
      for (int k = 0; k < channels; k++) begin
        if (!used[k])
          continue;
        if (weighted_square[k] > top) begin
          second = top;
          top = weighted_square[k];
          best = k;
        end else if (weighted_square[k] > second) begin
          second = weighted_square[k];
        end
      end
      margin = (top > 0.0) ? (top - second) / top : 0.0;
      return best;
    endfunction

    // range of the chi-square, 16 fraction bits, for a solution anywhere in the given box: each
    // squared residual is truncated to 16 fraction bits before it is weighted
    function void chi2_range(real velocity_error, real drift_error, output real low, output real high);
      low = 0.0;
      high = 0.0;
      for (int k = 0; k < channels; k++) begin
        real spread;
        real r;
        real r_low;
        real r_high;
        if (!used[k])
          continue;
        spread = (abs(gx[k]) + abs(gy[k]) + abs(gz[k])) * velocity_error + abs(ga[k]) * drift_error + 1.0 / 65536.0;
        r = abs(residual[k]);
        r_low = (r > spread) ? r - spread : 0.0;
        r_high = r + spread;
        low += w[k] * $floor(r_low * r_low * 65536.0);
        high += w[k] * $floor(r_high * r_high * 65536.0);
      end
    endfunction

    function real abs(real value);
      return (value < 0.0) ? -value : value;
    endfunction

    function int mask();
      int value;
      value = 0;
      for (int k = 0; k < channels; k++)
        if (used[k])
          value |= 1 << k;
      return value;
    endfunction
  endclass

endpackage
