// Window sequencer

module bo_win (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        adc_valid,
  input  logic [5:0]  ctrl,
  input  logic [11:0] step,
  input  logic [11:0] coef_sel,
  input  logic [2:0]  mon_length,
  input  logic        mon_toggle,

  // the value that the toggle's shadow holds after this edge, for the
  // register file
  output logic        toggle_after,

  // pair 1's monitor, which loads its result in this cycle
  input  logic        result_load,

  // hub registers, valid in window cycle j
  output logic        start,
  output logic        active,
  output logic [4:0]  cycle,
  output logic [5:0]  symbol,
  output logic [5:0]  next_symbol,
  output logic [11:0] coef_sel_shadow,

  // one cycle behind
  output logic [4:0]  cycle_1,

  // two cycles behind, broadcast to the column-end registers
  output logic        bus_active,
  output logic [4:0]  bus_cycle,
  // FFE taps, window cycles 0 to 7
  output logic        bus_tap,
  output logic        bus_zero,
  output logic        bus_parity,
  output logic [2:0]  bus_update,
  output logic [11:0] bus_step,
  output logic [1:0]  bus_target,
  output logic [14:0] bus_dither,

  // error monitor period of the symbol at the slicers, held from the last
  // cycle of its window to the last cycle of the next
  output logic        slice_first,
  output logic        slice_last,
  output logic [2:0]  slice_length,
  output logic [15:0] period_count
);

  logic        accept;
  logic        window_open;
  logic        active_1;
  logic        started;
  logic [5:0]  ctrl_shadow;
  logic [11:0] step_shadow;
  logic        zero_window;
  logic [15:0] lfsr;
  logic [2:0]  update;

  logic [2:0]  length_shadow;
  logic        toggle_shadow;
  logic [2:0]  length_previous;
  logic        toggle_previous;
  logic        restart;
  logic        period_start;
  logic [14:0] period_mask;
  logic [14:0] position_next;
  logic [14:0] period_position;
  logic        period_first;
  logic        period_last;

  logic        stage_zero;
  logic        stage_parity;
  logic [2:0]  stage_update;
  logic [11:0] stage_step;
  logic [1:0]  stage_target;
  logic [14:0] stage_dither;

  logic        shadow_enable;
  logic        shadow_clk;
  logic        position_clk;
  logic        count_clk;
  logic        lfsr_clk;

  // accept a symbol at least 32 cycles after the last one
  assign accept = adc_valid & window_open;

  assign next_symbol = symbol + 6'd1;

  // window cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start  <= 1'b0;
      active <= 1'b0;
      cycle  <= 5'd0;
    end else begin
      start <= accept;
      if (accept) begin
        active <= 1'b1;
        cycle  <= 5'd0;
      end else if (active) begin
        active <= (cycle != 5'd31);
        cycle  <= cycle + 5'd1;
      end
    end
  end

  // Register the test of the window counter, so that the shadow gate's
  // enable is adc_valid and one register. window_open is high exactly when
  // active is low or cycle is 31.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b1;
    end else if (accept) begin
      window_open <= 1'b0;
    end else if (active) begin
      window_open <= cycle[4:1] == 4'b1111;
    end else begin
      window_open <= 1'b1;
    end
  end

  assign shadow_enable = accept | !rst_n;

  bo_clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // symbol index, so that the first window after reset is symbol 0
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      symbol      <= 6'd63;
      zero_window <= 1'b0;
    end else begin
      started     <= 1'b1;
      symbol      <= next_symbol;
      zero_window <= ~started;
    end
  end

  // register shadows, taken at the edge that samples adc_valid
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shadow     <= 6'd0;
      step_shadow     <= 12'd0;
      coef_sel_shadow <= 12'd0;
      length_shadow   <= 3'd0;
      toggle_shadow   <= 1'b0;
      length_previous <= 3'd0;
      toggle_previous <= 1'b0;
    end else begin
      ctrl_shadow     <= ctrl;
      step_shadow     <= step;
      coef_sel_shadow <= coef_sel;
      length_shadow   <= mon_length;
      toggle_shadow   <= mon_toggle;
      length_previous <= length_shadow;
      toggle_previous <= toggle_shadow;
    end
  end

  // The register file sets the toggle on every MON_CTRL write to the inverse
  // of the shadow's value after the same edge, so that every write restarts
  // the period, however many come before one symbol. The shadow is clocked
  // through its gate, so no register holds that value: it is the toggle
  // where the gate opens at this edge and the shadow where it does not.
  // A change of LENGTH restarts the period too, and symbol 0 starts one
  // whatever the toggle.
  assign toggle_after  = shadow_enable ? mon_toggle : toggle_shadow;
  assign restart       = zero_window | (toggle_shadow != toggle_previous) | (length_shadow != length_previous);
  assign period_start  = restart | period_last;
  assign period_mask   = {~(7'h7f << length_shadow), 8'hff};
  assign position_next = period_start ? 15'd0 : period_position + 15'd1;

  bo_clock_gate u_cg_position (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // Place the symbol in its monitor period in the cycle after the shadows
  // are taken, because MON_CTRL comes from the register file at the west
  // edge with no time left for logic.
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_position <= 15'd0;
      period_first    <= 1'b0;
      period_last     <= 1'b0;
    end else begin
      period_position <= position_next;
      period_first    <= period_start;
      period_last     <= position_next == period_mask;
    end
  end

  // The combiners give a symbol's valid 39 cycles after its acceptance and
  // the monitors load its result 5 cycles later, all within this hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_first  <= 1'b0;
      slice_last   <= 1'b0;
      slice_length <= 3'd0;
    end else if (active && cycle == 5'd31) begin
      slice_first  <= period_first;
      slice_last   <= period_last;
      slice_length <= length_shadow;
    end
  end

  bo_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (result_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // count completed periods in the cycle that the results load
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 16'd0;
    end else begin
      period_count <= period_count + 16'd1;
    end
  end

  bo_clock_gate u_cg_lfsr (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  // dither LFSR, advancing in window cycles only
  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
  end

  // Update enables ADAPT_FFE, ADAPT_CANC and ADAPT_DFE, off under FREEZE.
  // Windows 0 and 1 need no gate here: their error signs g = sgn(e[-2]) and
  // sgn(e[-1]) come from the reset error slots and are zero.
  assign update = ctrl_shadow[2:0] & {3{~ctrl_shadow[3]}};

  // delay the window state by two cycles for the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_1     <= 1'b0;
      cycle_1      <= 5'd0;
      stage_zero   <= 1'b0;
      stage_parity <= 1'b0;
      stage_update <= 3'd0;
      stage_step   <= 12'd0;
      stage_target <= 2'd0;
      stage_dither <= 15'd0;
      bus_active   <= 1'b0;
      bus_cycle    <= 5'd0;
      bus_tap      <= 1'b0;
      bus_zero     <= 1'b0;
      bus_parity   <= 1'b0;
      bus_update   <= 3'd0;
      bus_step     <= 12'd0;
      bus_target   <= 2'd0;
      bus_dither   <= 15'd0;
    end else begin
      active_1     <= active;
      cycle_1      <= cycle;
      stage_zero   <= zero_window;
      stage_parity <= symbol[0];
      stage_update <= update;
      stage_step   <= step_shadow;
      stage_target <= ctrl_shadow[5:4];
      stage_dither <= lfsr[14:0];
      bus_active   <= active_1;
      bus_cycle    <= cycle_1;
      bus_tap      <= active_1 && cycle_1[4:3] == 2'd0;
      bus_zero     <= stage_zero;
      bus_parity   <= stage_parity;
      bus_update   <= stage_update;
      bus_step     <= stage_step;
      bus_target   <= stage_target;
      bus_dither   <= stage_dither;
    end
  end

endmodule
