// Four-pair cable channel

`timescale 1ns/1ps

package bo_channel_pkg;

  import bo_model_pkg::PAIRS;

  localparam int THROUGH_TAPS = 20;
  localparam int ECHO_TAPS = 24;
  localparam int NEXT_TAPS = 8;
  localparam int FEXT_TAPS = 6;
  localparam int FIGURES = THROUGH_TAPS + ECHO_TAPS + NEXT_TAPS + FEXT_TAPS + PAIRS * PAIRS + 1;
  localparam int SPAN = 32;

  // Small generator of its own, so that the stimulus does not depend on $urandom
  class bo_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Integer spread evenly over low to high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // Sum of four uniform draws, scaled to a standard deviation of sd / 16
    function int noise(int sd);
      int sum;
      sum = 0;
      for (int i = 0; i < 4; i++) sum += int'(next() & 32'hFFFF) - 32768;
      return int'((longint'(sum) * sd) / 37837);
    endfunction
  endclass

  class bo_channel;
    int through [THROUGH_TAPS];
    int echo [ECHO_TAPS];
    int near_crosstalk [NEXT_TAPS];
    int far_crosstalk [FEXT_TAPS];
    int coupling [PAIRS][PAIRS];
    int noise_sd;

    // levels sent, newest first
    int far_hist [SPAN][PAIRS];
    int tx_hist [SPAN][PAIRS];
    bo_random noise_source;
    int clipped;

    function new(string path, int seed);
      logic [15:0] figures [FIGURES];
      int i;
      foreach (figures[j]) figures[j] = 16'h8000;
      $readmemh(path, figures);
      if (figures[FIGURES - 1] === 16'h8000) begin
        $display("BENCH FAIL channel file %s is missing or short", path);
        $finish;
      end
      i = 0;
      for (int k = 0; k < THROUGH_TAPS; k++) through[k] = int'($signed(figures[i++]));
      for (int k = 0; k < ECHO_TAPS; k++) echo[k] = int'($signed(figures[i++]));
      for (int k = 0; k < NEXT_TAPS; k++) near_crosstalk[k] = int'($signed(figures[i++]));
      for (int k = 0; k < FEXT_TAPS; k++) far_crosstalk[k] = int'($signed(figures[i++]));
      for (int r = 0; r < PAIRS; r++)
        for (int t = 0; t < PAIRS; t++) coupling[r][t] = int'($signed(figures[i++]));
      noise_sd = int'($signed(figures[i++]));
      noise_source = new(seed);
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < SPAN; k++)
        for (int r = 0; r < PAIRS; r++) begin
          far_hist[k][r] = 0;
          tx_hist[k][r] = 0;
        end
      clipped = 0;
    endfunction

    // Advance one symbol: far_end holds the far-end levels, tx the local transmit levels
    function void step(int far_end [PAIRS], int tx [PAIRS], output int adc [PAIRS]);
      longint sum;
      longint part;
      int value;
      for (int k = SPAN - 1; k > 0; k--) begin
        far_hist[k] = far_hist[k - 1];
        tx_hist[k] = tx_hist[k - 1];
      end
      far_hist[0] = far_end;
      tx_hist[0] = tx;
      for (int r = 0; r < PAIRS; r++) begin
        sum = 0;
        for (int k = 0; k < THROUGH_TAPS; k++) sum += 256 * through[k] * far_hist[k][r];
        for (int k = 0; k < ECHO_TAPS; k++) sum += 256 * echo[k] * tx_hist[k][r];
        for (int t = 0; t < PAIRS; t++) begin
          if (t == r) continue;
          part = 0;
          for (int k = 0; k < NEXT_TAPS; k++) part += near_crosstalk[k] * tx_hist[k][t];
          for (int k = 0; k < FEXT_TAPS; k++) part += far_crosstalk[k] * far_hist[k][t];
          sum += part * coupling[r][t];
        end
        sum += 256 * noise_source.noise(noise_sd);
        value = int'((sum + 2048) >>> 12);
        if (value > 2047 || value < -2048) clipped++;
        adc[r] = (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
      end
    endfunction
  endclass

endpackage
