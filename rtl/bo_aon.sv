// Always-on domain

module bo_aon (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        eq_clk,
  input  logic        test_mode,

  input  logic        scan_en,
  // Scan is stitched after synthesis, so these stay open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  // Every write is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        pwr_on_req,
  input  logic        pwr_good,
  output logic        pwr_switch_en,
  output logic        pwr_on_ack,

  output logic        eq_clk_gated,
  output logic        seq_rst_n,
  output logic [5:0]  ctrl,
  output logic [11:0] step,
  output logic [11:0] coef_sel,
  output logic [2:0]  mon_length,
  output logic        mon_toggle,
  input  logic        toggle_after,
  output logic        bist_run,

  input  logic        eq_rx_valid,
  input  logic [39:0] eq_rx_sample,
  input  logic [15:0] eq_rx_decision,
  input  logic [15:0] eq_coef_data,
  input  logic        eq_bist_done,
  input  logic [13:0] eq_bist_fail,
  input  logic [15:0] eq_scan_out,

  output logic        pcs_rx_valid,
  output logic [39:0] pcs_rx_sample,
  output logic [15:0] pcs_rx_decision,
  output logic [15:0] eq_scan_out_clamped
);

  logic        cfg_rst_n_sync;
  logic        reg_write;
  logic [9:0]  reg_write_word;
  logic [31:0] reg_write_data;
  logic [9:0]  reg_read_word;
  logic [31:0] reg_read_data;
  logic [2:0]  seq_state;
  logic        seq_error_set;
  logic        seq_switch_en;
  logic        seq_clock_en;
  logic        seq_clamp_open;
  logic        pwr_error;
  logic [15:0] pwr_settle;
  logic [15:0] pwr_timeout;
  logic        clamp_open;
  logic [15:0] coef_data;
  logic        bist_done;
  logic [13:0] bist_fail;
  logic        toggle_after_n;

  // synchronize the register reset
  bo_reset_sync u_rst_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  // register port
  bo_axi_lite u_axi (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n_sync),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .reg_write      (reg_write),
    .reg_write_word (reg_write_word),
    .reg_write_data (reg_write_data),
    .reg_read_word  (reg_read_word),
    .reg_read_data  (reg_read_data)
  );

  bo_regs u_regs (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n_sync),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_write_word (reg_write_word),
    .reg_write_data (reg_write_data),
    .reg_read_word  (reg_read_word),
    .reg_read_data  (reg_read_data),
    .seq_state      (seq_state),
    .seq_error_set  (seq_error_set),
    .pwr_error      (pwr_error),
    .pwr_settle     (pwr_settle),
    .pwr_timeout    (pwr_timeout),
    .ctrl           (ctrl),
    .step           (step),
    .coef_sel       (coef_sel),
    .mon_length     (mon_length),
    .mon_toggle     (mon_toggle),
    .toggle_after_n (toggle_after_n),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .coef_data      (coef_data)
  );

  // power sequencing
  bo_wake_seq u_seq (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n_sync),
    .pwr_on_req  (pwr_on_req),
    .pwr_good    (pwr_good),
    .pwr_error   (pwr_error),
    .pwr_settle  (pwr_settle),
    .pwr_timeout (pwr_timeout),
    .state       (seq_state),
    .error_set   (seq_error_set),
    .switch_en   (seq_switch_en),
    .clock_en    (seq_clock_en),
    .dp_rst_n    (seq_rst_n),
    .clamp_open  (seq_clamp_open),
    .pwr_on_ack  (pwr_on_ack)
  );

  // test mode keeps the supply on and the domain open
  assign pwr_switch_en = seq_switch_en | test_mode;
  assign clamp_open    = seq_clamp_open | test_mode;

  bo_clock_gate u_clkgate (
    .clk         (eq_clk),
    .enable      (seq_clock_en),
    .test_enable (test_mode),
    .gated_clk   (eq_clk_gated)
  );

  // clamp every signal that leaves the switched domain
  bo_clamp #(
    .W (57)
  ) u_clamp_rx (
    .d    ({eq_rx_valid, eq_rx_sample, eq_rx_decision}),
    .open (clamp_open),
    .q    ({pcs_rx_valid, pcs_rx_sample, pcs_rx_decision})
  );

  bo_clamp #(
    .W (31)
  ) u_clamp_rdbk (
    .d    ({eq_coef_data, eq_bist_done, eq_bist_fail}),
    .open (clamp_open),
    .q    ({coef_data, bist_done, bist_fail})
  );

  bo_clamp #(
    .W (16)
  ) u_clamp_scan (
    .d    (eq_scan_out),
    .open (clamp_open),
    .q    (eq_scan_out_clamped)
  );

  // The shadow's value after each edge, for the next MON_CTRL write. Its
  // clamp opens with the release of the datapath reset, not with the output
  // clamps: until then the shadow is held at its reset value of 0, and from
  // then on a write reads its real value, also before pwr_on_ack.
  bo_clamp_n u_clamp_toggle (
    .d    (toggle_after),
    .open (seq_rst_n),
    .q_n  (toggle_after_n)
  );

  assign scan_out = 2'b00;

endmodule
