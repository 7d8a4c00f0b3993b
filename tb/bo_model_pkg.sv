// Equalizer reference model

`timescale 1ns/1ps

package bo_model_pkg;

  localparam int PAIRS = 4;
  localparam int FFE_TAPS = 8;
  localparam int CANC_TAPS = 32;
  localparam int TAIL_FIRST = 2;
  localparam int TAIL_LAST = 17;
  localparam int DEPTH = 64;
  localparam int WINDOW = 32;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam int MONITOR_CLAMP = 255;
  localparam logic [2:0] MONITOR_LENGTH_RESET = 3'd4;

  localparam int FILTER_FFE = 0;
  localparam int FILTER_CANC = 1;
  localparam int FILTER_DFE1 = 2;
  localparam int FILTER_TAIL = 3;

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  function automatic int clamp(longint value, longint low, longint high);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  // One sign-error step with dithered rounding
  function automatic int update(int coef, int g, int u, int shift, logic [15:0] dither);
    int mask;
    int delta;
    mask = (1 << shift) - 1;
    delta = (g * u + (int'(dither) & mask)) >>> shift;
    return clamp(longint'(coef) - longint'(delta), -32768, 32767);
  endfunction

  class bo_model;

    // coefficients as used by the next window
    int f [PAIRS][FFE_TAPS];
    int c [PAIRS][PAIRS][CANC_TAPS];
    int b [PAIRS][PAIRS];
    int w [PAIRS][PAIRS][TAIL_LAST + 1];

    // histories, indexed by symbol number modulo DEPTH
    int x_hist [DEPTH][PAIRS];
    int s_hist [DEPTH][PAIRS];
    int v_hist [DEPTH][PAIRS];
    int g_hist [DEPTH][PAIRS];

    // coefficients after the update of each of the last four windows
    int f_after [4][PAIRS][FFE_TAPS];
    int c_after [4][PAIRS][PAIRS][CANC_TAPS];
    int b_after [4][PAIRS][PAIRS];
    int w_after [4][PAIRS][PAIRS][TAIL_LAST + 1];

    longint n;
    logic [15:0] lfsr;

    // results of the last symbol
    longint y [PAIRS];
    int code [PAIRS];
    int sample [PAIRS];
    int target [PAIRS];
    logic [39:0] rx_sample;
    logic [15:0] rx_decision;

    // error monitor
    int          mon_q [PAIRS];
    longint      mon_sum [PAIRS];
    int          mon_mse [PAIRS];
    int          mon_count;
    longint      mon_first;
    int          mon_length;
    bit          mon_ended;
    bit          mon_dropped;

    function new();
      reset();
    endfunction

    // Apply a datapath reset
    function void reset();
      n = 0;
      lfsr = LFSR_SEED;
      for (int r = 0; r < PAIRS; r++) begin
        for (int k = 0; k < FFE_TAPS; k++) f[r][k] = (k == 0) ? 4096 : 0;
        for (int p = 0; p < PAIRS; p++) begin
          b[r][p] = 0;
          for (int k = 0; k < CANC_TAPS; k++) c[r][p][k] = 0;
          for (int k = 0; k <= TAIL_LAST; k++) w[r][p][k] = 0;
        end
      end
      for (int m = 0; m < DEPTH; m++)
        for (int r = 0; r < PAIRS; r++) begin
          x_hist[m][r] = 0;
          s_hist[m][r] = 0;
          v_hist[m][r] = 0;
          g_hist[m][r] = 0;
        end
      for (int r = 0; r < PAIRS; r++) begin
        y[r] = 0;
        code[r] = 0;
        sample[r] = 0;
        target[r] = 0;
      end
      rx_sample = '0;
      rx_decision = '0;
      for (int r = 0; r < PAIRS; r++) begin
        mon_q[r] = 0;
        mon_sum[r] = 0;
        mon_mse[r] = 0;
      end
      mon_count = 0;
      mon_first = 0;
      mon_length = int'(MONITOR_LENGTH_RESET);
      mon_ended = 1'b0;
      mon_dropped = 1'b0;
    endfunction

    function longint period_symbols();
      return longint'(1) << (8 + mon_length);
    endfunction

    // Symbol that ends the running period, unless a MON_CTRL write restarts it
    function longint period_last();
      return mon_first + period_symbols() - 1;
    endfunction

    // COEF_DATA with COEF_SEL.MONITOR set: TAP 0 the pair's result, TAP 1 the count
    function int monitor_value(int pair, int tap);
      if (tap == 0) return mon_mse[pair];
      if (tap == 1) return mon_count;
      return 0;
    endfunction

    // Add symbol n to the monitor. A restart (a MON_CTRL write that applies
    // from this symbol) drops the unfinished period, and a period that
    // starts here takes its length from this symbol's LENGTH.
    function void monitor_symbol(logic [2:0] length, bit restart);
      longint error;
      mon_ended = 1'b0;
      mon_dropped = restart && n > mon_first;
      if (restart || n == mon_first) begin
        mon_first = n;
        mon_length = int'(length);
        for (int r = 0; r < PAIRS; r++) mon_sum[r] = 0;
      end
      for (int r = 0; r < PAIRS; r++) begin
        error = y[r] - 64'sd4096 * target[r];
        mon_q[r] = clamp(error >>> 7, -MONITOR_CLAMP, MONITOR_CLAMP);
        mon_sum[r] += longint'(mon_q[r]) * mon_q[r];
      end
      if (n == period_last()) begin
        for (int r = 0; r < PAIRS; r++) begin
          mon_mse[r] = int'(mon_sum[r] >> (8 + mon_length));
          mon_sum[r] = 0;
        end
        mon_count = (mon_count + 1) % 65536;
        mon_first = n + 1;
        mon_ended = 1'b1;
      end
    endfunction

    function int x_at(longint m, int r);
      return (m < 0) ? 0 : x_hist[int'(m % DEPTH)][r];
    endfunction

    function int s_at(longint m, int t);
      return (m < 0) ? 0 : s_hist[int'(m % DEPTH)][t];
    endfunction

    function int v_at(longint m, int p);
      return (m < 0) ? 0 : v_hist[int'(m % DEPTH)][p];
    endfunction

    // Run one symbol: adc holds the four signed samples, tx the four transmit
    // levels (0 for none); length and restart are MON_CTRL.LENGTH as shadowed
    // for this symbol and whether a MON_CTRL write applies from it
    function void symbol(int adc [PAIRS], int tx [PAIRS], logic [5:0] ctrl, logic [11:0] step,
                         logic [2:0] length = MONITOR_LENGTH_RESET, bit restart = 1'b0);
      int slot;
      longint acc;
      longint ffe;
      int mode;
      logic [15:0] dither [WINDOW];
      int g;
      int shift_ffe;
      int shift_canc;
      int shift_dfe;
      int after;

      slot = int'(n % DEPTH);
      for (int r = 0; r < PAIRS; r++) begin
        x_hist[slot][r] = adc[r];
        s_hist[slot][r] = tx[r];
      end

      // sum the four filters
      for (int r = 0; r < PAIRS; r++) begin
        acc = 0;
        for (int k = 0; k < FFE_TAPS; k++) acc += longint'(f[r][k]) * x_at(n - k, r);
        ffe = acc >>> 7;
        acc = ffe;
        for (int t = 0; t < PAIRS; t++)
          for (int k = 0; k < CANC_TAPS; k++) acc += longint'(c[r][t][k]) * s_at(n - k, t);
        for (int p = 0; p < PAIRS; p++) acc += longint'(b[r][p]) * v_at(n - 1, p);
        for (int p = 0; p < PAIRS; p++)
          for (int k = TAIL_FIRST; k <= TAIL_LAST; k++) acc += longint'(w[r][p][k]) * v_at(n - k, p);
        y[r] = acc;
      end

      // slice and pick the target
      mode = int'(ctrl[5:4]);
      for (int r = 0; r < PAIRS; r++) begin
        code[r] = clamp((y[r] >>> 13) + 8, 0, 15);
        sample[r] = clamp(y[r] >>> 7, -512, 511);
        case (mode)
          0: target[r] = 0;
          1: target[r] = (y[r] >= 0) ? 15 : -15;
          default: target[r] = 2 * code[r] - 15;
        endcase
        v_hist[slot][r] = target[r];
        g_hist[slot][r] = sign_of(y[r] - 64'sd4096 * target[r]);
        rx_sample[10*r +: 10] = sample[r][9:0];
        rx_decision[4*r +: 4] = code[r][3:0];
      end
      monitor_symbol(length, restart);

      // take the dither of the 32 window cycles
      for (int j = 0; j < WINDOW; j++) begin
        dither[j] = lfsr;
        lfsr = lfsr_next(lfsr);
      end

      // adapt with the error of two symbols earlier
      shift_ffe = int'(step[3:0]);
      shift_canc = int'(step[7:4]);
      shift_dfe = int'(step[11:8]);
      if (n >= 2 && !ctrl[3]) begin
        for (int r = 0; r < PAIRS; r++) begin
          g = g_hist[int'((n - 2) % DEPTH)][r];
          if (ctrl[0])
            for (int k = 0; k < FFE_TAPS; k++)
              f[r][k] = update(f[r][k], g, x_at(n - 2 - k, r), shift_ffe, dither[k]);
          if (ctrl[1])
            for (int t = 0; t < PAIRS; t++)
              for (int k = 0; k < CANC_TAPS; k++)
                c[r][t][k] = update(c[r][t][k], g, s_at(n - 2 - k, t), shift_canc, dither[8 * t + k / 4]);
          if (ctrl[2])
            for (int p = 0; p < PAIRS; p++) begin
              b[r][p] = update(b[r][p], g, v_at(n - 3, p), shift_dfe, dither[8 + p]);
              for (int k = TAIL_FIRST; k <= TAIL_LAST; k++)
                w[r][p][k] = update(w[r][p][k], g, v_at(n - 2 - k, p), shift_dfe, dither[8 * p + (k - 2) / 2]);
            end
        end
      end

      // keep the written-back values for readback
      after = int'(n % 4);
      f_after[after] = f;
      c_after[after] = c;
      b_after[after] = b;
      w_after[after] = w;
      n++;
    endfunction

    // Value of a COEF_SEL selection after the update of window m (one of the last four)
    function int coef_after(longint m, logic [10:0] sel);
      int pair;
      int filter;
      int source;
      int tap;
      int after;
      pair = int'(sel[1:0]);
      filter = int'(sel[3:2]);
      source = int'(sel[5:4]);
      tap = int'(sel[10:6]);
      after = int'(m % 4);
      case (filter)
        FILTER_FFE: return (tap < FFE_TAPS) ? f_after[after][pair][tap] : 0;
        FILTER_CANC: return c_after[after][pair][source][tap];
        FILTER_DFE1: return b_after[after][pair][source];
        default: return (tap >= TAIL_FIRST && tap <= TAIL_LAST) ? w_after[after][pair][source][tap] : 0;
      endcase
    endfunction

    // Current value of a selection, for reports
    function int coef_now(logic [10:0] sel);
      return coef_after(n - 1, sel);
    endfunction

  endclass

endpackage
