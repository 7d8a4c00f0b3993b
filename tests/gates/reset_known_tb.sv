// Control outputs known after reset

`timescale 1ns/1ps

module reset_known_tb;

  localparam real PERIOD = 7.352;
  localparam int RAMP = 12;
  localparam int CONTROLS = 26;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_PWR_SETTLE = 12'h010;
  localparam logic [11:0] ADDR_MON_CTRL   = 12'h038;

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
      cfg_clk = ~cfg_clk;
      #(PERIOD / 2.0);
      eq_clk = 1'b0;
    end
  end

  int     errors = 0;
  longint cycle = 0;

  always @(posedge eq_clk) cycle++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("%t ERROR at eq_clk edge %0d: %s", $time, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%t edge %0d: %s", $time, cycle, text);
  endfunction

  // the control outputs, watched at every change once the reset has ended
  wire [CONTROLS-1:0] controls = {pcs_rx_valid, pwr_switch_en, pwr_on_ack, s_axi_awready, s_axi_wready,
                                  s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out};

  function automatic string control_name(int index);
    if (index < 18) return $sformatf("scan_out[%0d]", index);
    case (index)
      18: return "s_axi_rvalid";
      19: return "s_axi_arready";
      20: return "s_axi_bvalid";
      21: return "s_axi_wready";
      22: return "s_axi_awready";
      23: return "pwr_on_ack";
      24: return "pwr_switch_en";
      default: return "pcs_rx_valid";
    endcase
  endfunction

  bit     armed = 1'b0;
  longint reset_edge = -1;
  longint known_edge [CONTROLS];
  int     unknown_events = 0;

  always @(controls) begin
    if (armed) begin
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          unknown_events++;
          fail({control_name(i), " unknown"});
        end
    end
  end

  // first edge at which each control is known after the reset starts
  always @(posedge eq_clk) begin
    if (reset_edge >= 0)
      for (int i = 0; i < CONTROLS; i++)
        if (known_edge[i] < 0 && !$isunknown(controls[i])) known_edge[i] = cycle;
  end

  // load switch
  int switch_count = 0;

  always @(negedge eq_clk) begin
    if (cfg_clk) begin
      if (pwr_switch_en !== 1'b1) switch_count = 0;
      else if (switch_count < 1000000) switch_count++;
      pwr_good = pwr_switch_en === 1'b1 && switch_count >= RAMP;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge eq_clk);
  endtask

  task automatic cfg_step();
    do @(negedge eq_clk); while (cfg_clk !== 1'b1);
  endtask

  // the falling edge just before a rising edge of cfg_clk
  task automatic before_cfg_edge();
    do @(negedge eq_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit taken;
    bit done;
    cfg_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    done = 1'b0;
    for (int guard = 0; !done; guard++) begin
      before_cfg_edge();
      taken = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      done = s_axi_bvalid === 1'b1;
      cfg_step();
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (guard > 64) begin
        fail($sformatf("write to %h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit taken;
    bit done;
    cfg_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    data = 'x;
    done = 1'b0;
    for (int guard = 0; !done; guard++) begin
      before_cfg_edge();
      taken = s_axi_arvalid && s_axi_arready === 1'b1;
      done = s_axi_rvalid === 1'b1;
      if (done) data = s_axi_rdata;
      cfg_step();
      if (taken) s_axi_arvalid = 1'b0;
      if (guard > 64) begin
        fail($sformatf("read of %h got no response", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int valids;
    $timeformat(-9, 1, " ns", 12);
    foreach (known_edge[i]) known_edge[i] = -1;

    // every input known, resets inactive, the design starting from X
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
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    pwr_on_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(7);
    note($sformatf("running from X: %0d of %0d control outputs unknown", $countbits(controls, 'x, 'z), CONTROLS));

    // Both resets at their minimum length: eq_rst_n over two eq_clk edges,
    // cfg_rst_n over two cfg_clk edges.
    cfg_step();
    reset_edge = cycle;
    eq_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(2);
    eq_rst_n = 1'b1;
    wait_cycles(2);
    cfg_rst_n = 1'b1;
    armed = 1'b1;
    note("resets released, control outputs watched from here");
    if ($isunknown(controls)) fail("control outputs unknown at the end of the reset");
    for (int i = 0; i < CONTROLS; i++)
      if (known_edge[i] < 0) fail({control_name(i), " not known within the reset"});

    // register port, power-up, symbols and power-down
    wait_cycles(8);
    axi_read(ADDR_ID, data);
    note($sformatf("ID reads %h", data));
    if (data !== 32'h424F0140) fail($sformatf("ID reads %h, expected 424f0140", data));
    axi_read(ADDR_MON_CTRL, data);
    note($sformatf("MON_CTRL reads %h", data));
    if (data !== 32'h00000004) fail($sformatf("MON_CTRL reads %h, expected the reset value 00000004", data));
    axi_write(ADDR_PWR_SETTLE, 32'd4);
    axi_write(ADDR_CTRL, 32'h27);
    note("power-up");
    cfg_step();
    pwr_on_req = 1'b1;
    for (int guard = 0; pwr_on_ack !== 1'b1 && guard < 400; guard++) @(negedge eq_clk);
    if (pwr_on_ack !== 1'b1) fail("pwr_on_ack did not rise");
    note("wake sequencer On, sending symbols");
    valids = 0;
    for (int symbol = 0; symbol < 24; symbol++) begin
      @(negedge eq_clk);
      pcs_tx_valid = 1'b1;
      pcs_tx_symbol = 16'(symbol * 16'h1357);
      adc_valid = 1'b1;
      adc_sample = {4{12'(symbol * 97 - 800)}};
      @(negedge eq_clk);
      pcs_tx_valid = 1'b0;
      adc_valid = 1'b0;
      repeat (31) begin
        @(negedge eq_clk);
        if (pcs_rx_valid === 1'b1) valids++;
      end
    end
    wait_cycles(48);
    note($sformatf("%0d pcs_rx_valid pulses", valids));
    if (valids < 20) fail($sformatf("only %0d pcs_rx_valid pulses for 24 symbols", valids));
    note("power-down");
    cfg_step();
    pwr_on_req = 1'b0;
    wait_cycles(40);
    if (pwr_switch_en !== 1'b0 || pwr_on_ack !== 1'b0) fail("the power-down did not end in Off");

    // verdict
    for (int i = 0; i < CONTROLS; i++)
      if (known_edge[i] >= 0 && known_edge[i] - reset_edge > 2)
        note($sformatf("%s known %0d edges after the reset started", control_name(i), known_edge[i] - reset_edge));
    note($sformatf("%0d unknown events on the control outputs after the reset", unknown_events));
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
