// Bing-Olivine receive equalizer

module bing_olivine (
  input  logic        eq_clk,
  input  logic        eq_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        adc_valid,
  input  logic [47:0] adc_sample,
  input  logic        pcs_tx_valid,
  input  logic [15:0] pcs_tx_symbol,
  output logic        pcs_rx_valid,
  output logic [39:0] pcs_rx_sample,
  output logic [15:0] pcs_rx_decision,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // domain boundary
  logic        eq_clk_gated;
  logic        seq_rst_n;
  logic [5:0]  ctrl;
  logic [11:0] step;
  logic [11:0] coef_sel;
  logic [2:0]  mon_length;
  logic        mon_toggle;
  logic        toggle_after;
  logic        bist_run;
  logic        eq_rx_valid;
  logic [39:0] eq_rx_sample;
  logic [15:0] eq_rx_decision;
  logic [15:0] eq_coef_data;
  logic        eq_bist_done;
  logic [13:0] eq_bist_fail;
  logic [15:0] eq_scan_out;

  // always-on domain
  bo_aon u_aon (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .eq_clk          (eq_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:16]),
    .scan_out        (scan_out[17:16]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .pwr_on_req      (pwr_on_req),
    .pwr_good        (pwr_good),
    .pwr_switch_en   (pwr_switch_en),
    .pwr_on_ack      (pwr_on_ack),
    .eq_clk_gated    (eq_clk_gated),
    .seq_rst_n       (seq_rst_n),
    .ctrl            (ctrl),
    .step            (step),
    .coef_sel        (coef_sel),
    .mon_length      (mon_length),
    .mon_toggle      (mon_toggle),
    .toggle_after    (toggle_after),
    .bist_run        (bist_run),
    .eq_rx_valid     (eq_rx_valid),
    .eq_rx_sample    (eq_rx_sample),
    .eq_rx_decision  (eq_rx_decision),
    .eq_coef_data    (eq_coef_data),
    .eq_bist_done    (eq_bist_done),
    .eq_bist_fail    (eq_bist_fail),
    .eq_scan_out     (eq_scan_out),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_rx_sample   (pcs_rx_sample),
    .pcs_rx_decision (pcs_rx_decision),
    .eq_scan_out_clamped (scan_out[15:0])
  );

  // switched domain
  bo_eq u_eq (
    .clk            (eq_clk_gated),
    .eq_rst_n       (eq_rst_n),
    .seq_rst_n      (seq_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (eq_scan_out),
    .adc_valid      (adc_valid),
    .adc_sample     (adc_sample),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_symbol  (pcs_tx_symbol),
    .ctrl           (ctrl),
    .step           (step),
    .coef_sel       (coef_sel),
    .mon_length     (mon_length),
    .mon_toggle     (mon_toggle),
    .toggle_after   (toggle_after),
    .bist_run       (bist_run),
    .rx_valid       (eq_rx_valid),
    .rx_sample      (eq_rx_sample),
    .rx_decision    (eq_rx_decision),
    .coef_data      (eq_coef_data),
    .bist_done      (eq_bist_done),
    .bist_fail      (eq_bist_fail)
  );

endmodule
