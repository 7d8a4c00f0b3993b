// Gate-level scan shift

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  // both clocks at the 25 MHz shift rate, in phase
  localparam real PERIOD = 40.0;
  localparam int EXTRA = 32;

  logic        eq_clk = 1'b0;
  logic        eq_rst_n;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
  logic        adc_valid;
  logic [47:0] adc_sample;
  logic        pcs_tx_valid;
  logic [15:0] pcs_tx_symbol;
  logic        pcs_rx_valid;
  logic [39:0] pcs_rx_sample;
  logic [15:0] pcs_rx_decision;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        pwr_on_req;
  logic        pwr_good;
  logic        pwr_switch_en;
  logic        pwr_on_ack;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  bing_olivine dut (.*);

  initial begin
    forever begin
      #(PERIOD / 2.0);
      eq_clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2.0);
      eq_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%t ERROR: %s", $time, text);
  endfunction

  // Each chain gets its own pseudo-random pattern, so that a chain that
  // crosses into another shows the other's bits.
  function automatic bit pattern(int chain, int index);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9) ^ (32'(index) * 32'h85EB_CA6B);
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return state[7];
  endfunction

  int longest;
  int shifts;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    $timeformat(-9, 1, " ns", 12);
    longest = 0;
    foreach (CHAIN_LENGTH[c]) if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
    shifts = 2 * longest + EXTRA;
    $display("%0d chains, the longest of %0d flops; %0d shifts", CHAINS, longest, shifts);

    // shift mode from an X start, resets held inactive
    test_mode = 1'b1;
    scan_en = 1'b1;
    eq_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    adc_valid = 1'b0;
    adc_sample = '0;
    pcs_tx_valid = 1'b0;
    pcs_tx_symbol = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    pwr_on_req = 1'b0;
    pwr_good = 1'b0;
    scan_in = '0;
    foreach (checked[c]) begin
      checked[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end

    // Take scan_out at each falling edge, then drive the next scan_in bit.
    // Bit k leaves chain c after CHAIN_LENGTH[c] rising edges.
    for (int k = 0; k < shifts; k++) begin
      @(negedge eq_clk);
      foreach (CHAIN_PORT[c]) begin
        int length;
        length = CHAIN_LENGTH[c];
        if (length > 0 && k >= length) begin
          logic expected;
          expected = pattern(c, k - length) ^ CHAIN_INVERTED[c];
          checked[c]++;
          if (scan_out[CHAIN_PORT[c]] !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = k - length;
          end
        end
      end
      foreach (CHAIN_PORT[c]) scan_in[CHAIN_PORT[c]] = pattern(c, k);
      if (k > 0 && k % 256 == 0) $display("%t %0d of %0d shifts", $time, k, shifts);
    end

    // per-chain verdict
    foreach (CHAIN_PORT[c]) begin
      if (CHAIN_LENGTH[c] == 0) begin
        fail($sformatf("chain %0d: no length, not shifted", CHAIN_PORT[c]));
      end
      else if (wrong[c] > 0) begin
        fail($sformatf("chain %0d (%0d flops): %0d of %0d bits wrong, the first at pattern bit %0d",
                       CHAIN_PORT[c], CHAIN_LENGTH[c], wrong[c], checked[c], first_wrong[c]));
      end
      else begin
        $display("chain %0d: %0d flops, %0d bits arrived intact and in order", CHAIN_PORT[c], CHAIN_LENGTH[c],
                 checked[c]);
      end
    end
    if (errors == 0) begin
      $display("result: PASS");
    end
    else begin
      $display("result: FAIL, %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
