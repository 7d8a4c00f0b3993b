// Switched-domain datapath

module bo_eq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        eq_rst_n,
  input  logic        seq_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan is stitched after synthesis
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        adc_valid,
  input  logic [47:0] adc_sample,
  input  logic        pcs_tx_valid,
  input  logic [15:0] pcs_tx_symbol,

  input  logic [5:0]  ctrl,
  input  logic [11:0] step,
  input  logic [11:0] coef_sel,
  input  logic [2:0]  mon_length,
  input  logic        mon_toggle,
  output logic        toggle_after,
  input  logic        bist_run,

  output logic        rx_valid,
  output logic [39:0] rx_sample,
  output logic [15:0] rx_decision,
  output logic [15:0] coef_data,
  output logic        bist_done,
  output logic [13:0] bist_fail
);

  // Only four canceller lanes per pair are built. Other counts give an odd
  // number of lanes per pair, which needs a macro shared by two columns.
  if (LANES != 16) begin : g_lanes_check
    $fatal(1, "bo_eq: LANES must be 16, got %0d", LANES);
  end

  localparam int PAIRS = 4;

  // resets
  logic        dp_rst_n;
  logic        bist_rst_n;
  logic        dp_hold;

  // memory BIST
  logic        bist_en;
  logic        bist_rd_en;
  logic [7:0]  bist_rd_addr;
  logic        bist_wr_en;
  logic [7:0]  bist_wr_addr;
  logic [31:0] bist_wr_data;
  logic        bist_check;
  logic [31:0] bist_expect;
  logic        bist_clear;

  // window sequencer
  logic        start;
  logic        active;
  logic [4:0]  cycle;
  logic [5:0]  symbol;
  logic [5:0]  next_symbol;
  logic [11:0] coef_sel_shadow;
  logic [4:0]  cycle_1;
  logic        bus_active;
  logic [4:0]  bus_cycle;
  logic        bus_tap;
  logic        bus_zero;
  logic        bus_parity;
  logic [2:0]  bus_update;
  logic [11:0] bus_step;
  logic [1:0]  bus_target;
  logic [14:0] bus_dither;

  // transmit history
  logic        h0_rd_en;
  logic [7:0]  h0_rd_addr;
  logic [31:0] h0_rd_data;
  logic        h0_wr_en;
  logic [7:0]  h0_wr_addr;
  logic [31:0] h0_wr_data;
  logic        h1_rd_en;
  logic [7:0]  h1_rd_addr;
  logic [31:0] h1_rd_data;
  logic        h1_wr_en;
  logic [7:0]  h1_wr_addr;
  logic [31:0] h1_wr_data;
  logic [19:0] band_a_levels;
  logic [19:0] band_b_levels;

  // decision history
  logic [19:0] latest;
  logic        latest_valid;
  logic [19:0] dfe_levels;

  // readback
  logic [1:0]       key_a_enable;
  logic             key_b_enable;
  logic [1:0][4:0]  key_addr;
  logic [1:0]       key_half;
  logic [2:0]       key_tap;
  logic [1:0]       key_source;
  logic [1:0]       key_column;
  logic [PAIRS-1:0][15:0] column_coefficient;
  logic             key_monitor;

  // band A of each pair column: channel 0 canceller, channel 1 tail
  logic [PAIRS-1:0]             a_rd_en;
  logic [PAIRS-1:0][7:0]        a_rd_addr;
  logic [PAIRS-1:0]             a_wr_en;
  logic [PAIRS-1:0][7:0]        a_wr_addr;
  logic [PAIRS-1:0]             a_zero;
  logic [PAIRS-1:0][1:0][1:0]   a_sign;
  logic [PAIRS-1:0][1:0][3:0]   a_step;
  logic [PAIRS-1:0][1:0][3:0]   a_dither;
  logic [PAIRS-1:0][1:0]        a_dither_zero;
  logic [PAIRS-1:0][1:0]        a_dither_full;
  logic [PAIRS-1:0]             a_first;
  logic [PAIRS-1:0]             a_sum_valid;
  logic [PAIRS-1:0][15:0]       a_snoop;

  // band B of each pair column
  logic [PAIRS-1:0]             b_rd_en;
  logic [PAIRS-1:0][7:0]        b_rd_addr;
  logic [PAIRS-1:0]             b_wr_en;
  logic [PAIRS-1:0][7:0]        b_wr_addr;
  logic [PAIRS-1:0]             b_zero;
  logic [PAIRS-1:0][1:0]        b_sign;
  logic [PAIRS-1:0][3:0]        b_step;
  logic [PAIRS-1:0][3:0]        b_dither;
  logic [PAIRS-1:0]             b_dither_zero;
  logic [PAIRS-1:0]             b_dither_full;
  logic [PAIRS-1:0]             b_first;
  logic [PAIRS-1:0]             b_sum_valid;
  logic [PAIRS-1:0][15:0]       b_snoop;

  // lanes and their macros
  logic [PAIRS-1:0][1:0][31:0]  canc_rd_data;
  logic [PAIRS-1:0][1:0][31:0]  canc_wr_data;
  logic [PAIRS-1:0][31:0]       dfe_rd_data;
  logic [PAIRS-1:0][31:0]       dfe_wr_data;
  logic [PAIRS-1:0][3:0][24:0]  canc_sum;
  logic [PAIRS-1:0][1:0][24:0]  dfe_sum;
  logic [PAIRS-1:0][3:0]        canc_sum_carry;
  logic [PAIRS-1:0][1:0]        dfe_sum_carry;

  // FFE and combiners
  logic [PAIRS-1:0][23:0]       ffe_result;
  logic [PAIRS-1:0][15:0]       ffe_coefficient;
  logic [PAIRS-1:0][1:0][1:0]   error_sign;
  logic [PAIRS-1:0][4:0]        level;
  /* verilator lint_off UNUSEDSIGNAL */
  // the combiners run in lockstep, so pair 1, next to the hub, gives the valid
  logic [PAIRS-1:0]             comb_valid;
  logic [PAIRS-1:0]             level_parity;
  /* verilator lint_on UNUSEDSIGNAL */

  // error monitors
  logic                         slice_first;
  logic                         slice_last;
  logic [2:0]                   slice_length;
  logic [15:0]                  period_count;
  logic [PAIRS-1:0][28:0]       y;
  logic [PAIRS-1:0][15:0]       mse;
  /* verilator lint_off UNUSEDSIGNAL */
  // the monitors run in lockstep, so pair 1's times the period count
  logic [PAIRS-1:0]             result_load;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'd0;

  // Datapath reset: the pin, the wake sequencer and a BIST run. The BIST
  // engine and the macro wrappers keep their own reset, so eq_rst_n does not
  // stop a run. In test mode both come from the pin.
  bo_reset_sync u_rst_dp (
    .clk        (clk),
    .rst_n      (eq_rst_n & (test_mode | (seq_rst_n & ~dp_hold))),
    .test_mode  (test_mode),
    .rst_n_sync (dp_rst_n)
  );

  bo_reset_sync u_rst_bist (
    .clk        (clk),
    .rst_n      (test_mode ? eq_rst_n : seq_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (bist_rst_n)
  );

  bo_bist u_bist (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .bist_run     (bist_run),
    .bist_done    (bist_done),
    .dp_hold      (dp_hold),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  bo_win u_win (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .adc_valid       (adc_valid),
    .ctrl            (ctrl),
    .step            (step),
    .coef_sel        (coef_sel),
    .mon_length      (mon_length),
    .mon_toggle      (mon_toggle),
    .toggle_after    (toggle_after),
    .result_load     (result_load[1]),
    .start           (start),
    .active          (active),
    .cycle           (cycle),
    .symbol          (symbol),
    .next_symbol     (next_symbol),
    .coef_sel_shadow (coef_sel_shadow),
    .cycle_1         (cycle_1),
    .bus_active      (bus_active),
    .bus_cycle       (bus_cycle),
    .bus_tap         (bus_tap),
    .bus_zero        (bus_zero),
    .bus_parity      (bus_parity),
    .bus_update      (bus_update),
    .bus_step        (bus_step),
    .bus_target      (bus_target),
    .bus_dither      (bus_dither),
    .slice_first     (slice_first),
    .slice_last      (slice_last),
    .slice_length    (slice_length),
    .period_count    (period_count)
  );

  bo_txh u_txh (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .tx_valid      (pcs_tx_valid),
    .tx_symbol     (pcs_tx_symbol),
    .start         (start),
    .active        (active),
    .cycle         (cycle),
    .symbol        (symbol),
    .next_symbol   (next_symbol),
    .cycle_1       (cycle_1),
    .h0_rd_en      (h0_rd_en),
    .h0_rd_addr    (h0_rd_addr),
    .h0_rd_data    (h0_rd_data),
    .h0_wr_en      (h0_wr_en),
    .h0_wr_addr    (h0_wr_addr),
    .h0_wr_data    (h0_wr_data),
    .band_a_levels (band_a_levels),
    .h1_rd_en      (h1_rd_en),
    .h1_rd_addr    (h1_rd_addr),
    .h1_rd_data    (h1_rd_data),
    .h1_wr_en      (h1_wr_en),
    .h1_wr_addr    (h1_wr_addr),
    .h1_wr_data    (h1_wr_data),
    .band_b_levels (band_b_levels)
  );

  bo_dech u_dech (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .parity          (symbol[0]),
    .cycle_1         (cycle_1),
    .decision        (level),
    .decision_valid  (comb_valid[1]),
    .decision_parity (level_parity[1]),
    .latest          (latest),
    .latest_valid    (latest_valid),
    .levels          (dfe_levels)
  );

  bo_rdbk u_rdbk (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .coef_sel           (coef_sel_shadow),
    .key_a_enable       (key_a_enable),
    .key_b_enable       (key_b_enable),
    .key_addr           (key_addr),
    .key_half           (key_half),
    .key_tap            (key_tap),
    .key_source         (key_source),
    .key_column         (key_column),
    .key_monitor        (key_monitor),
    .column_coefficient (column_coefficient),
    .period_count       (period_count),
    .coef_data          (coef_data)
  );

  // take the valid from pair 1, next to the hub
  assign rx_valid = comb_valid[1];

  // transmit history H0, band A
  bo_sram_2p u_ram_h0 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (h0_rd_en),
    .rd_addr      (h0_rd_addr),
    .rd_data      (h0_rd_data),
    .wr_en        (h0_wr_en),
    .wr_addr      (h0_wr_addr),
    .wr_data      (h0_wr_data),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  // transmit history H1, band B
  bo_sram_2p u_ram_h1 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (h1_rd_en),
    .rd_addr      (h1_rd_addr),
    .rd_data      (h1_rd_data),
    .wr_en        (h1_wr_en),
    .wr_addr      (h1_wr_addr),
    .wr_data      (h1_wr_data),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  // pair 0
  bo_ffe u_ffe0 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .adc_sample  (adc_sample[11:0]),
    .start       (start),
    .bus_tap     (bus_tap),
    .bus_cycle   (bus_cycle[2:0]),
    .bus_parity  (bus_parity),
    .bus_update  (bus_update[0]),
    .bus_step    (bus_step[3:0]),
    .bus_dither  (bus_dither),
    .error_sign  (error_sign[0]),
    .key_tap     (key_tap),
    .coefficient (ffe_coefficient[0]),
    .result      (ffe_result[0])
  );

  bo_lane_ctrl #(.CHANNELS(2)) u_ctla0 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  ({bus_update[2], bus_update[1]}),
    .bus_step    ({bus_step[11:8], bus_step[7:4]}),
    .error_sign  (error_sign[0]),
    .key_enable  (key_a_enable),
    .key_addr    (key_addr),
    .key_half    (key_half),
    .snoop_data  ({dfe_wr_data[0], canc_wr_data[0][0]}),
    .snoop       (a_snoop[0]),
    .rd_en       (a_rd_en[0]),
    .rd_addr     (a_rd_addr[0]),
    .wr_en       (a_wr_en[0]),
    .wr_addr     (a_wr_addr[0]),
    .zero        (a_zero[0]),
    .sign        (a_sign[0]),
    .step        (a_step[0]),
    .dither      (a_dither[0]),
    .dither_zero (a_dither_zero[0]),
    .dither_full (a_dither_full[0]),
    .first       (a_first[0]),
    .sum_valid   (a_sum_valid[0])
  );

  bo_lane_ctrl #(.CHANNELS(1)) u_ctlb0 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  (bus_update[1]),
    .bus_step    (bus_step[7:4]),
    .error_sign  (error_sign[0]),
    .key_enable  (key_b_enable),
    .key_addr    (key_addr[0]),
    .key_half    (key_half[0]),
    .snoop_data  (canc_wr_data[0][1]),
    .snoop       (b_snoop[0]),
    .rd_en       (b_rd_en[0]),
    .rd_addr     (b_rd_addr[0]),
    .wr_en       (b_wr_en[0]),
    .wr_addr     (b_wr_addr[0]),
    .zero        (b_zero[0]),
    .sign        (b_sign[0]),
    .step        (b_step[0]),
    .dither      (b_dither[0]),
    .dither_zero (b_dither_zero[0]),
    .dither_full (b_dither_full[0]),
    .first       (b_first[0]),
    .sum_valid   (b_sum_valid[0])
  );

  // canceller lanes (0, 0) and (0, 1)
  bo_sram_2p u_ram_c00 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[0]),
    .rd_addr      (a_rd_addr[0]),
    .rd_data      (canc_rd_data[0][0]),
    .wr_en        (a_wr_en[0]),
    .wr_addr      (a_wr_addr[0]),
    .wr_data      (canc_wr_data[0][0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // canceller lanes (0, 2) and (0, 3)
  bo_sram_2p u_ram_c01 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (b_rd_en[0]),
    .rd_addr      (b_rd_addr[0]),
    .rd_data      (canc_rd_data[0][1]),
    .wr_en        (b_wr_en[0]),
    .wr_addr      (b_wr_addr[0]),
    .wr_data      (canc_wr_data[0][1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // DFE lanes (0, 0) and (0, 1)
  bo_sram_2p u_ram_d0 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[0]),
    .rd_addr      (a_rd_addr[0]),
    .rd_data      (dfe_rd_data[0]),
    .wr_en        (a_wr_en[0]),
    .wr_addr      (a_wr_addr[0]),
    .wr_data      (dfe_wr_data[0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  bo_lane u_canc00 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[14:10], band_a_levels[4:0]}),
    .rd_data     (canc_rd_data[0][0][15:0]),
    .zero        (a_zero[0]),
    .sign        (a_sign[0][0]),
    .step        (a_step[0][0]),
    .dither      (a_dither[0][0]),
    .dither_zero (a_dither_zero[0][0]),
    .dither_full (a_dither_full[0][0]),
    .first       (a_first[0]),
    .wr_data     (canc_wr_data[0][0][15:0]),
    .sum         (canc_sum[0][0]),
    .sum_carry   (canc_sum_carry[0][0])
  );

  bo_lane u_canc01 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[19:15], band_a_levels[9:5]}),
    .rd_data     (canc_rd_data[0][0][31:16]),
    .zero        (a_zero[0]),
    .sign        (a_sign[0][0]),
    .step        (a_step[0][0]),
    .dither      (a_dither[0][0]),
    .dither_zero (a_dither_zero[0][0]),
    .dither_full (a_dither_full[0][0]),
    .first       (a_first[0]),
    .wr_data     (canc_wr_data[0][0][31:16]),
    .sum         (canc_sum[0][1]),
    .sum_carry   (canc_sum_carry[0][1])
  );

  bo_lane u_canc02 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[14:10], band_b_levels[4:0]}),
    .rd_data     (canc_rd_data[0][1][15:0]),
    .zero        (b_zero[0]),
    .sign        (b_sign[0]),
    .step        (b_step[0]),
    .dither      (b_dither[0]),
    .dither_zero (b_dither_zero[0]),
    .dither_full (b_dither_full[0]),
    .first       (b_first[0]),
    .wr_data     (canc_wr_data[0][1][15:0]),
    .sum         (canc_sum[0][2]),
    .sum_carry   (canc_sum_carry[0][2])
  );

  bo_lane u_canc03 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[19:15], band_b_levels[9:5]}),
    .rd_data     (canc_rd_data[0][1][31:16]),
    .zero        (b_zero[0]),
    .sign        (b_sign[0]),
    .step        (b_step[0]),
    .dither      (b_dither[0]),
    .dither_zero (b_dither_zero[0]),
    .dither_full (b_dither_full[0]),
    .first       (b_first[0]),
    .wr_data     (canc_wr_data[0][1][31:16]),
    .sum         (canc_sum[0][3]),
    .sum_carry   (canc_sum_carry[0][3])
  );

  bo_lane u_dfe00 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[14:10], dfe_levels[4:0]}),
    .rd_data     (dfe_rd_data[0][15:0]),
    .zero        (a_zero[0]),
    .sign        (a_sign[0][1]),
    .step        (a_step[0][1]),
    .dither      (a_dither[0][1]),
    .dither_zero (a_dither_zero[0][1]),
    .dither_full (a_dither_full[0][1]),
    .first       (a_first[0]),
    .wr_data     (dfe_wr_data[0][15:0]),
    .sum         (dfe_sum[0][0]),
    .sum_carry   (dfe_sum_carry[0][0])
  );

  bo_lane u_dfe01 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[19:15], dfe_levels[9:5]}),
    .rd_data     (dfe_rd_data[0][31:16]),
    .zero        (a_zero[0]),
    .sign        (a_sign[0][1]),
    .step        (a_step[0][1]),
    .dither      (a_dither[0][1]),
    .dither_zero (a_dither_zero[0][1]),
    .dither_full (a_dither_full[0][1]),
    .first       (a_first[0]),
    .wr_data     (dfe_wr_data[0][31:16]),
    .sum         (dfe_sum[0][1]),
    .sum_carry   (dfe_sum_carry[0][1])
  );

  bo_comb u_comb0 (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .band_a_sum         ({dfe_sum[0], canc_sum[0][1], canc_sum[0][0]}),
    .band_a_carry       ({dfe_sum_carry[0], canc_sum_carry[0][1], canc_sum_carry[0][0]}),
    .band_a_valid       (a_sum_valid[0]),
    .band_b_sum         ({canc_sum[0][3], canc_sum[0][2]}),
    .band_b_carry       ({canc_sum_carry[0][3], canc_sum_carry[0][2]}),
    .band_b_valid       (b_sum_valid[0]),
    .ffe                (ffe_result[0]),
    .bus_active         (bus_active),
    .bus_cycle          (bus_cycle),
    .bus_parity         (bus_parity),
    .bus_update         (bus_update[2]),
    .bus_step           (bus_step[11:8]),
    .bus_target         (bus_target),
    .bus_dither         (bus_dither),
    .latest             (latest),
    .latest_valid       (latest_valid),
    .key_column         (key_column),
    .key_source         (key_source),
    .key_monitor        (key_monitor),
    .ffe_coefficient    (ffe_coefficient[0]),
    .snoop_a            (a_snoop[0]),
    .snoop_b            (b_snoop[0]),
    .mse                (mse[0]),
    .column_coefficient (column_coefficient[0]),
    .valid              (comb_valid[0]),
    .sample             (rx_sample[9:0]),
    .decision           (rx_decision[3:0]),
    .level              (level[0]),
    .level_parity       (level_parity[0]),
    .y                  (y[0]),
    .error_sign         (error_sign[0])
  );

  bo_mon u_mon0 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .y           (y[0]),
    .target      (level[0]),
    .valid       (comb_valid[0]),
    .first       (slice_first),
    .last        (slice_last),
    .length      (slice_length),
    .mse         (mse[0]),
    .result_load (result_load[0])
  );

  // pair 1
  bo_ffe u_ffe1 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .adc_sample  (adc_sample[23:12]),
    .start       (start),
    .bus_tap     (bus_tap),
    .bus_cycle   (bus_cycle[2:0]),
    .bus_parity  (bus_parity),
    .bus_update  (bus_update[0]),
    .bus_step    (bus_step[3:0]),
    .bus_dither  (bus_dither),
    .error_sign  (error_sign[1]),
    .key_tap     (key_tap),
    .coefficient (ffe_coefficient[1]),
    .result      (ffe_result[1])
  );

  bo_lane_ctrl #(.CHANNELS(2)) u_ctla1 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  ({bus_update[2], bus_update[1]}),
    .bus_step    ({bus_step[11:8], bus_step[7:4]}),
    .error_sign  (error_sign[1]),
    .key_enable  (key_a_enable),
    .key_addr    (key_addr),
    .key_half    (key_half),
    .snoop_data  ({dfe_wr_data[1], canc_wr_data[1][0]}),
    .snoop       (a_snoop[1]),
    .rd_en       (a_rd_en[1]),
    .rd_addr     (a_rd_addr[1]),
    .wr_en       (a_wr_en[1]),
    .wr_addr     (a_wr_addr[1]),
    .zero        (a_zero[1]),
    .sign        (a_sign[1]),
    .step        (a_step[1]),
    .dither      (a_dither[1]),
    .dither_zero (a_dither_zero[1]),
    .dither_full (a_dither_full[1]),
    .first       (a_first[1]),
    .sum_valid   (a_sum_valid[1])
  );

  bo_lane_ctrl #(.CHANNELS(1)) u_ctlb1 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  (bus_update[1]),
    .bus_step    (bus_step[7:4]),
    .error_sign  (error_sign[1]),
    .key_enable  (key_b_enable),
    .key_addr    (key_addr[0]),
    .key_half    (key_half[0]),
    .snoop_data  (canc_wr_data[1][1]),
    .snoop       (b_snoop[1]),
    .rd_en       (b_rd_en[1]),
    .rd_addr     (b_rd_addr[1]),
    .wr_en       (b_wr_en[1]),
    .wr_addr     (b_wr_addr[1]),
    .zero        (b_zero[1]),
    .sign        (b_sign[1]),
    .step        (b_step[1]),
    .dither      (b_dither[1]),
    .dither_zero (b_dither_zero[1]),
    .dither_full (b_dither_full[1]),
    .first       (b_first[1]),
    .sum_valid   (b_sum_valid[1])
  );

  // canceller lanes (1, 0) and (1, 1)
  bo_sram_2p u_ram_c10 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[1]),
    .rd_addr      (a_rd_addr[1]),
    .rd_data      (canc_rd_data[1][0]),
    .wr_en        (a_wr_en[1]),
    .wr_addr      (a_wr_addr[1]),
    .wr_data      (canc_wr_data[1][0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  // canceller lanes (1, 2) and (1, 3)
  bo_sram_2p u_ram_c11 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (b_rd_en[1]),
    .rd_addr      (b_rd_addr[1]),
    .rd_data      (canc_rd_data[1][1]),
    .wr_en        (b_wr_en[1]),
    .wr_addr      (b_wr_addr[1]),
    .wr_data      (canc_wr_data[1][1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  // DFE lanes (1, 0) and (1, 1)
  bo_sram_2p u_ram_d1 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[1]),
    .rd_addr      (a_rd_addr[1]),
    .rd_data      (dfe_rd_data[1]),
    .wr_en        (a_wr_en[1]),
    .wr_addr      (a_wr_addr[1]),
    .wr_data      (dfe_wr_data[1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  bo_lane u_canc10 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[14:10], band_a_levels[4:0]}),
    .rd_data     (canc_rd_data[1][0][15:0]),
    .zero        (a_zero[1]),
    .sign        (a_sign[1][0]),
    .step        (a_step[1][0]),
    .dither      (a_dither[1][0]),
    .dither_zero (a_dither_zero[1][0]),
    .dither_full (a_dither_full[1][0]),
    .first       (a_first[1]),
    .wr_data     (canc_wr_data[1][0][15:0]),
    .sum         (canc_sum[1][0]),
    .sum_carry   (canc_sum_carry[1][0])
  );

  bo_lane u_canc11 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[19:15], band_a_levels[9:5]}),
    .rd_data     (canc_rd_data[1][0][31:16]),
    .zero        (a_zero[1]),
    .sign        (a_sign[1][0]),
    .step        (a_step[1][0]),
    .dither      (a_dither[1][0]),
    .dither_zero (a_dither_zero[1][0]),
    .dither_full (a_dither_full[1][0]),
    .first       (a_first[1]),
    .wr_data     (canc_wr_data[1][0][31:16]),
    .sum         (canc_sum[1][1]),
    .sum_carry   (canc_sum_carry[1][1])
  );

  bo_lane u_canc12 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[14:10], band_b_levels[4:0]}),
    .rd_data     (canc_rd_data[1][1][15:0]),
    .zero        (b_zero[1]),
    .sign        (b_sign[1]),
    .step        (b_step[1]),
    .dither      (b_dither[1]),
    .dither_zero (b_dither_zero[1]),
    .dither_full (b_dither_full[1]),
    .first       (b_first[1]),
    .wr_data     (canc_wr_data[1][1][15:0]),
    .sum         (canc_sum[1][2]),
    .sum_carry   (canc_sum_carry[1][2])
  );

  bo_lane u_canc13 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[19:15], band_b_levels[9:5]}),
    .rd_data     (canc_rd_data[1][1][31:16]),
    .zero        (b_zero[1]),
    .sign        (b_sign[1]),
    .step        (b_step[1]),
    .dither      (b_dither[1]),
    .dither_zero (b_dither_zero[1]),
    .dither_full (b_dither_full[1]),
    .first       (b_first[1]),
    .wr_data     (canc_wr_data[1][1][31:16]),
    .sum         (canc_sum[1][3]),
    .sum_carry   (canc_sum_carry[1][3])
  );

  bo_lane u_dfe10 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[14:10], dfe_levels[4:0]}),
    .rd_data     (dfe_rd_data[1][15:0]),
    .zero        (a_zero[1]),
    .sign        (a_sign[1][1]),
    .step        (a_step[1][1]),
    .dither      (a_dither[1][1]),
    .dither_zero (a_dither_zero[1][1]),
    .dither_full (a_dither_full[1][1]),
    .first       (a_first[1]),
    .wr_data     (dfe_wr_data[1][15:0]),
    .sum         (dfe_sum[1][0]),
    .sum_carry   (dfe_sum_carry[1][0])
  );

  bo_lane u_dfe11 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[19:15], dfe_levels[9:5]}),
    .rd_data     (dfe_rd_data[1][31:16]),
    .zero        (a_zero[1]),
    .sign        (a_sign[1][1]),
    .step        (a_step[1][1]),
    .dither      (a_dither[1][1]),
    .dither_zero (a_dither_zero[1][1]),
    .dither_full (a_dither_full[1][1]),
    .first       (a_first[1]),
    .wr_data     (dfe_wr_data[1][31:16]),
    .sum         (dfe_sum[1][1]),
    .sum_carry   (dfe_sum_carry[1][1])
  );

  bo_comb u_comb1 (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .band_a_sum         ({dfe_sum[1], canc_sum[1][1], canc_sum[1][0]}),
    .band_a_carry       ({dfe_sum_carry[1], canc_sum_carry[1][1], canc_sum_carry[1][0]}),
    .band_a_valid       (a_sum_valid[1]),
    .band_b_sum         ({canc_sum[1][3], canc_sum[1][2]}),
    .band_b_carry       ({canc_sum_carry[1][3], canc_sum_carry[1][2]}),
    .band_b_valid       (b_sum_valid[1]),
    .ffe                (ffe_result[1]),
    .bus_active         (bus_active),
    .bus_cycle          (bus_cycle),
    .bus_parity         (bus_parity),
    .bus_update         (bus_update[2]),
    .bus_step           (bus_step[11:8]),
    .bus_target         (bus_target),
    .bus_dither         (bus_dither),
    .latest             (latest),
    .latest_valid       (latest_valid),
    .key_column         (key_column),
    .key_source         (key_source),
    .key_monitor        (key_monitor),
    .ffe_coefficient    (ffe_coefficient[1]),
    .snoop_a            (a_snoop[1]),
    .snoop_b            (b_snoop[1]),
    .mse                (mse[1]),
    .column_coefficient (column_coefficient[1]),
    .valid              (comb_valid[1]),
    .sample             (rx_sample[19:10]),
    .decision           (rx_decision[7:4]),
    .level              (level[1]),
    .level_parity       (level_parity[1]),
    .y                  (y[1]),
    .error_sign         (error_sign[1])
  );

  bo_mon u_mon1 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .y           (y[1]),
    .target      (level[1]),
    .valid       (comb_valid[1]),
    .first       (slice_first),
    .last        (slice_last),
    .length      (slice_length),
    .mse         (mse[1]),
    .result_load (result_load[1])
  );

  // pair 2
  bo_ffe u_ffe2 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .adc_sample  (adc_sample[35:24]),
    .start       (start),
    .bus_tap     (bus_tap),
    .bus_cycle   (bus_cycle[2:0]),
    .bus_parity  (bus_parity),
    .bus_update  (bus_update[0]),
    .bus_step    (bus_step[3:0]),
    .bus_dither  (bus_dither),
    .error_sign  (error_sign[2]),
    .key_tap     (key_tap),
    .coefficient (ffe_coefficient[2]),
    .result      (ffe_result[2])
  );

  bo_lane_ctrl #(.CHANNELS(2)) u_ctla2 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  ({bus_update[2], bus_update[1]}),
    .bus_step    ({bus_step[11:8], bus_step[7:4]}),
    .error_sign  (error_sign[2]),
    .key_enable  (key_a_enable),
    .key_addr    (key_addr),
    .key_half    (key_half),
    .snoop_data  ({dfe_wr_data[2], canc_wr_data[2][0]}),
    .snoop       (a_snoop[2]),
    .rd_en       (a_rd_en[2]),
    .rd_addr     (a_rd_addr[2]),
    .wr_en       (a_wr_en[2]),
    .wr_addr     (a_wr_addr[2]),
    .zero        (a_zero[2]),
    .sign        (a_sign[2]),
    .step        (a_step[2]),
    .dither      (a_dither[2]),
    .dither_zero (a_dither_zero[2]),
    .dither_full (a_dither_full[2]),
    .first       (a_first[2]),
    .sum_valid   (a_sum_valid[2])
  );

  bo_lane_ctrl #(.CHANNELS(1)) u_ctlb2 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  (bus_update[1]),
    .bus_step    (bus_step[7:4]),
    .error_sign  (error_sign[2]),
    .key_enable  (key_b_enable),
    .key_addr    (key_addr[0]),
    .key_half    (key_half[0]),
    .snoop_data  (canc_wr_data[2][1]),
    .snoop       (b_snoop[2]),
    .rd_en       (b_rd_en[2]),
    .rd_addr     (b_rd_addr[2]),
    .wr_en       (b_wr_en[2]),
    .wr_addr     (b_wr_addr[2]),
    .zero        (b_zero[2]),
    .sign        (b_sign[2]),
    .step        (b_step[2]),
    .dither      (b_dither[2]),
    .dither_zero (b_dither_zero[2]),
    .dither_full (b_dither_full[2]),
    .first       (b_first[2]),
    .sum_valid   (b_sum_valid[2])
  );

  // canceller lanes (2, 0) and (2, 1)
  bo_sram_2p u_ram_c20 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[2]),
    .rd_addr      (a_rd_addr[2]),
    .rd_data      (canc_rd_data[2][0]),
    .wr_en        (a_wr_en[2]),
    .wr_addr      (a_wr_addr[2]),
    .wr_data      (canc_wr_data[2][0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  // canceller lanes (2, 2) and (2, 3)
  bo_sram_2p u_ram_c21 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (b_rd_en[2]),
    .rd_addr      (b_rd_addr[2]),
    .rd_data      (canc_rd_data[2][1]),
    .wr_en        (b_wr_en[2]),
    .wr_addr      (b_wr_addr[2]),
    .wr_data      (canc_wr_data[2][1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  // DFE lanes (2, 0) and (2, 1)
  bo_sram_2p u_ram_d2 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[2]),
    .rd_addr      (a_rd_addr[2]),
    .rd_data      (dfe_rd_data[2]),
    .wr_en        (a_wr_en[2]),
    .wr_addr      (a_wr_addr[2]),
    .wr_data      (dfe_wr_data[2]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  bo_lane u_canc20 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[14:10], band_a_levels[4:0]}),
    .rd_data     (canc_rd_data[2][0][15:0]),
    .zero        (a_zero[2]),
    .sign        (a_sign[2][0]),
    .step        (a_step[2][0]),
    .dither      (a_dither[2][0]),
    .dither_zero (a_dither_zero[2][0]),
    .dither_full (a_dither_full[2][0]),
    .first       (a_first[2]),
    .wr_data     (canc_wr_data[2][0][15:0]),
    .sum         (canc_sum[2][0]),
    .sum_carry   (canc_sum_carry[2][0])
  );

  bo_lane u_canc21 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[19:15], band_a_levels[9:5]}),
    .rd_data     (canc_rd_data[2][0][31:16]),
    .zero        (a_zero[2]),
    .sign        (a_sign[2][0]),
    .step        (a_step[2][0]),
    .dither      (a_dither[2][0]),
    .dither_zero (a_dither_zero[2][0]),
    .dither_full (a_dither_full[2][0]),
    .first       (a_first[2]),
    .wr_data     (canc_wr_data[2][0][31:16]),
    .sum         (canc_sum[2][1]),
    .sum_carry   (canc_sum_carry[2][1])
  );

  bo_lane u_canc22 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[14:10], band_b_levels[4:0]}),
    .rd_data     (canc_rd_data[2][1][15:0]),
    .zero        (b_zero[2]),
    .sign        (b_sign[2]),
    .step        (b_step[2]),
    .dither      (b_dither[2]),
    .dither_zero (b_dither_zero[2]),
    .dither_full (b_dither_full[2]),
    .first       (b_first[2]),
    .wr_data     (canc_wr_data[2][1][15:0]),
    .sum         (canc_sum[2][2]),
    .sum_carry   (canc_sum_carry[2][2])
  );

  bo_lane u_canc23 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[19:15], band_b_levels[9:5]}),
    .rd_data     (canc_rd_data[2][1][31:16]),
    .zero        (b_zero[2]),
    .sign        (b_sign[2]),
    .step        (b_step[2]),
    .dither      (b_dither[2]),
    .dither_zero (b_dither_zero[2]),
    .dither_full (b_dither_full[2]),
    .first       (b_first[2]),
    .wr_data     (canc_wr_data[2][1][31:16]),
    .sum         (canc_sum[2][3]),
    .sum_carry   (canc_sum_carry[2][3])
  );

  bo_lane u_dfe20 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[14:10], dfe_levels[4:0]}),
    .rd_data     (dfe_rd_data[2][15:0]),
    .zero        (a_zero[2]),
    .sign        (a_sign[2][1]),
    .step        (a_step[2][1]),
    .dither      (a_dither[2][1]),
    .dither_zero (a_dither_zero[2][1]),
    .dither_full (a_dither_full[2][1]),
    .first       (a_first[2]),
    .wr_data     (dfe_wr_data[2][15:0]),
    .sum         (dfe_sum[2][0]),
    .sum_carry   (dfe_sum_carry[2][0])
  );

  bo_lane u_dfe21 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[19:15], dfe_levels[9:5]}),
    .rd_data     (dfe_rd_data[2][31:16]),
    .zero        (a_zero[2]),
    .sign        (a_sign[2][1]),
    .step        (a_step[2][1]),
    .dither      (a_dither[2][1]),
    .dither_zero (a_dither_zero[2][1]),
    .dither_full (a_dither_full[2][1]),
    .first       (a_first[2]),
    .wr_data     (dfe_wr_data[2][31:16]),
    .sum         (dfe_sum[2][1]),
    .sum_carry   (dfe_sum_carry[2][1])
  );

  bo_comb u_comb2 (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .band_a_sum         ({dfe_sum[2], canc_sum[2][1], canc_sum[2][0]}),
    .band_a_carry       ({dfe_sum_carry[2], canc_sum_carry[2][1], canc_sum_carry[2][0]}),
    .band_a_valid       (a_sum_valid[2]),
    .band_b_sum         ({canc_sum[2][3], canc_sum[2][2]}),
    .band_b_carry       ({canc_sum_carry[2][3], canc_sum_carry[2][2]}),
    .band_b_valid       (b_sum_valid[2]),
    .ffe                (ffe_result[2]),
    .bus_active         (bus_active),
    .bus_cycle          (bus_cycle),
    .bus_parity         (bus_parity),
    .bus_update         (bus_update[2]),
    .bus_step           (bus_step[11:8]),
    .bus_target         (bus_target),
    .bus_dither         (bus_dither),
    .latest             (latest),
    .latest_valid       (latest_valid),
    .key_column         (key_column),
    .key_source         (key_source),
    .key_monitor        (key_monitor),
    .ffe_coefficient    (ffe_coefficient[2]),
    .snoop_a            (a_snoop[2]),
    .snoop_b            (b_snoop[2]),
    .mse                (mse[2]),
    .column_coefficient (column_coefficient[2]),
    .valid              (comb_valid[2]),
    .sample             (rx_sample[29:20]),
    .decision           (rx_decision[11:8]),
    .level              (level[2]),
    .level_parity       (level_parity[2]),
    .y                  (y[2]),
    .error_sign         (error_sign[2])
  );

  bo_mon u_mon2 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .y           (y[2]),
    .target      (level[2]),
    .valid       (comb_valid[2]),
    .first       (slice_first),
    .last        (slice_last),
    .length      (slice_length),
    .mse         (mse[2]),
    .result_load (result_load[2])
  );

  // pair 3
  bo_ffe u_ffe3 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .adc_sample  (adc_sample[47:36]),
    .start       (start),
    .bus_tap     (bus_tap),
    .bus_cycle   (bus_cycle[2:0]),
    .bus_parity  (bus_parity),
    .bus_update  (bus_update[0]),
    .bus_step    (bus_step[3:0]),
    .bus_dither  (bus_dither),
    .error_sign  (error_sign[3]),
    .key_tap     (key_tap),
    .coefficient (ffe_coefficient[3]),
    .result      (ffe_result[3])
  );

  bo_lane_ctrl #(.CHANNELS(2)) u_ctla3 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  ({bus_update[2], bus_update[1]}),
    .bus_step    ({bus_step[11:8], bus_step[7:4]}),
    .error_sign  (error_sign[3]),
    .key_enable  (key_a_enable),
    .key_addr    (key_addr),
    .key_half    (key_half),
    .snoop_data  ({dfe_wr_data[3], canc_wr_data[3][0]}),
    .snoop       (a_snoop[3]),
    .rd_en       (a_rd_en[3]),
    .rd_addr     (a_rd_addr[3]),
    .wr_en       (a_wr_en[3]),
    .wr_addr     (a_wr_addr[3]),
    .zero        (a_zero[3]),
    .sign        (a_sign[3]),
    .step        (a_step[3]),
    .dither      (a_dither[3]),
    .dither_zero (a_dither_zero[3]),
    .dither_full (a_dither_full[3]),
    .first       (a_first[3]),
    .sum_valid   (a_sum_valid[3])
  );

  bo_lane_ctrl #(.CHANNELS(1)) u_ctlb3 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cycle       (cycle),
    .bus_active  (bus_active),
    .bus_cycle   (bus_cycle),
    .bus_zero    (bus_zero),
    .bus_parity  (bus_parity),
    .bus_dither  (bus_dither),
    .bus_update  (bus_update[1]),
    .bus_step    (bus_step[7:4]),
    .error_sign  (error_sign[3]),
    .key_enable  (key_b_enable),
    .key_addr    (key_addr[0]),
    .key_half    (key_half[0]),
    .snoop_data  (canc_wr_data[3][1]),
    .snoop       (b_snoop[3]),
    .rd_en       (b_rd_en[3]),
    .rd_addr     (b_rd_addr[3]),
    .wr_en       (b_wr_en[3]),
    .wr_addr     (b_wr_addr[3]),
    .zero        (b_zero[3]),
    .sign        (b_sign[3]),
    .step        (b_step[3]),
    .dither      (b_dither[3]),
    .dither_zero (b_dither_zero[3]),
    .dither_full (b_dither_full[3]),
    .first       (b_first[3]),
    .sum_valid   (b_sum_valid[3])
  );

  // canceller lanes (3, 0) and (3, 1)
  bo_sram_2p u_ram_c30 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[3]),
    .rd_addr      (a_rd_addr[3]),
    .rd_data      (canc_rd_data[3][0]),
    .wr_en        (a_wr_en[3]),
    .wr_addr      (a_wr_addr[3]),
    .wr_data      (canc_wr_data[3][0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  // canceller lanes (3, 2) and (3, 3)
  bo_sram_2p u_ram_c31 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (b_rd_en[3]),
    .rd_addr      (b_rd_addr[3]),
    .rd_data      (canc_rd_data[3][1]),
    .wr_en        (b_wr_en[3]),
    .wr_addr      (b_wr_addr[3]),
    .wr_data      (canc_wr_data[3][1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  // DFE lanes (3, 0) and (3, 1)
  bo_sram_2p u_ram_d3 (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .rd_en        (a_rd_en[3]),
    .rd_addr      (a_rd_addr[3]),
    .rd_data      (dfe_rd_data[3]),
    .wr_en        (a_wr_en[3]),
    .wr_addr      (a_wr_addr[3]),
    .wr_data      (dfe_wr_data[3]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

  bo_lane u_canc30 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[14:10], band_a_levels[4:0]}),
    .rd_data     (canc_rd_data[3][0][15:0]),
    .zero        (a_zero[3]),
    .sign        (a_sign[3][0]),
    .step        (a_step[3][0]),
    .dither      (a_dither[3][0]),
    .dither_zero (a_dither_zero[3][0]),
    .dither_full (a_dither_full[3][0]),
    .first       (a_first[3]),
    .wr_data     (canc_wr_data[3][0][15:0]),
    .sum         (canc_sum[3][0]),
    .sum_carry   (canc_sum_carry[3][0])
  );

  bo_lane u_canc31 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_a_levels[19:15], band_a_levels[9:5]}),
    .rd_data     (canc_rd_data[3][0][31:16]),
    .zero        (a_zero[3]),
    .sign        (a_sign[3][0]),
    .step        (a_step[3][0]),
    .dither      (a_dither[3][0]),
    .dither_zero (a_dither_zero[3][0]),
    .dither_full (a_dither_full[3][0]),
    .first       (a_first[3]),
    .wr_data     (canc_wr_data[3][0][31:16]),
    .sum         (canc_sum[3][1]),
    .sum_carry   (canc_sum_carry[3][1])
  );

  bo_lane u_canc32 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[14:10], band_b_levels[4:0]}),
    .rd_data     (canc_rd_data[3][1][15:0]),
    .zero        (b_zero[3]),
    .sign        (b_sign[3]),
    .step        (b_step[3]),
    .dither      (b_dither[3]),
    .dither_zero (b_dither_zero[3]),
    .dither_full (b_dither_full[3]),
    .first       (b_first[3]),
    .wr_data     (canc_wr_data[3][1][15:0]),
    .sum         (canc_sum[3][2]),
    .sum_carry   (canc_sum_carry[3][2])
  );

  bo_lane u_canc33 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({band_b_levels[19:15], band_b_levels[9:5]}),
    .rd_data     (canc_rd_data[3][1][31:16]),
    .zero        (b_zero[3]),
    .sign        (b_sign[3]),
    .step        (b_step[3]),
    .dither      (b_dither[3]),
    .dither_zero (b_dither_zero[3]),
    .dither_full (b_dither_full[3]),
    .first       (b_first[3]),
    .wr_data     (canc_wr_data[3][1][31:16]),
    .sum         (canc_sum[3][3]),
    .sum_carry   (canc_sum_carry[3][3])
  );

  bo_lane u_dfe30 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[14:10], dfe_levels[4:0]}),
    .rd_data     (dfe_rd_data[3][15:0]),
    .zero        (a_zero[3]),
    .sign        (a_sign[3][1]),
    .step        (a_step[3][1]),
    .dither      (a_dither[3][1]),
    .dither_zero (a_dither_zero[3][1]),
    .dither_full (a_dither_full[3][1]),
    .first       (a_first[3]),
    .wr_data     (dfe_wr_data[3][15:0]),
    .sum         (dfe_sum[3][0]),
    .sum_carry   (dfe_sum_carry[3][0])
  );

  bo_lane u_dfe31 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .level_bus   ({dfe_levels[19:15], dfe_levels[9:5]}),
    .rd_data     (dfe_rd_data[3][31:16]),
    .zero        (a_zero[3]),
    .sign        (a_sign[3][1]),
    .step        (a_step[3][1]),
    .dither      (a_dither[3][1]),
    .dither_zero (a_dither_zero[3][1]),
    .dither_full (a_dither_full[3][1]),
    .first       (a_first[3]),
    .wr_data     (dfe_wr_data[3][31:16]),
    .sum         (dfe_sum[3][1]),
    .sum_carry   (dfe_sum_carry[3][1])
  );

  bo_comb u_comb3 (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .band_a_sum         ({dfe_sum[3], canc_sum[3][1], canc_sum[3][0]}),
    .band_a_carry       ({dfe_sum_carry[3], canc_sum_carry[3][1], canc_sum_carry[3][0]}),
    .band_a_valid       (a_sum_valid[3]),
    .band_b_sum         ({canc_sum[3][3], canc_sum[3][2]}),
    .band_b_carry       ({canc_sum_carry[3][3], canc_sum_carry[3][2]}),
    .band_b_valid       (b_sum_valid[3]),
    .ffe                (ffe_result[3]),
    .bus_active         (bus_active),
    .bus_cycle          (bus_cycle),
    .bus_parity         (bus_parity),
    .bus_update         (bus_update[2]),
    .bus_step           (bus_step[11:8]),
    .bus_target         (bus_target),
    .bus_dither         (bus_dither),
    .latest             (latest),
    .latest_valid       (latest_valid),
    .key_column         (key_column),
    .key_source         (key_source),
    .key_monitor        (key_monitor),
    .ffe_coefficient    (ffe_coefficient[3]),
    .snoop_a            (a_snoop[3]),
    .snoop_b            (b_snoop[3]),
    .mse                (mse[3]),
    .column_coefficient (column_coefficient[3]),
    .valid              (comb_valid[3]),
    .sample             (rx_sample[39:30]),
    .decision           (rx_decision[15:12]),
    .level              (level[3]),
    .level_parity       (level_parity[3]),
    .y                  (y[3]),
    .error_sign         (error_sign[3])
  );

  bo_mon u_mon3 (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .y           (y[3]),
    .target      (level[3]),
    .valid       (comb_valid[3]),
    .first       (slice_first),
    .last        (slice_last),
    .length      (slice_length),
    .mse         (mse[3]),
    .result_load (result_load[3])
  );

endmodule
