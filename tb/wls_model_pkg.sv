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
    real min_relative_pivot;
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
      min_relative_pivot = 0.0;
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

      min_relative_pivot = 1.0;
      for (int i = 0; i < 4; i++) begin
        real sum;
        sum = normal[i][i];
        for (int m = 0; m < i; m++)
          sum -= l[i][m] * l[i][m] * d[m];
        d[i] = sum;
        pivot[i] = sum;
        if (normal[i][i] <= 0.0)
          min_relative_pivot = 0.0;
        else if (sum / normal[i][i] < min_relative_pivot)
          min_relative_pivot = sum / normal[i][i];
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

    // bound of the chi-square change for solution errors within the given box
    function real box_bound(real velocity_error, real drift_error);
      real e [4];
      real sum;
      e[0] = velocity_error;
      e[1] = velocity_error;
      e[2] = velocity_error;
      e[3] = drift_error;
      sum = 0.0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          sum += ((normal[i][j] < 0.0) ? -normal[i][j] : normal[i][j]) * e[i] * e[j];
      return sum;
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
