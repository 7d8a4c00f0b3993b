// Gate-level power cycle

`timescale 1ns/1ps

module power_cycle_tb;

  import bo_model_pkg::*;
  import bo_channel_pkg::*;

  localparam real PERIOD = 7.352;
  localparam int LATENCY = 40;
  localparam int RAMP = 12;
  localparam int DECAY = 2;
  localparam int RETRAIN_SYMBOLS = 1000;
  localparam longint WATCHDOG = 200000;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STEP        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_PWR_SETTLE  = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_COEF_SEL    = 12'h030;
  localparam logic [11:0] ADDR_COEF_DATA   = 12'h034;
  localparam logic [11:0] ADDR_MON_CTRL    = 12'h038;

  // design ports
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

  bit rail_on = 1'b0;

  power_rail rail (.up(rail_on));

  // cfg_clk rises on every second rising edge of eq_clk
  initial begin
    forever begin
      #(PERIOD / 2.0);
      eq_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD / 2.0);
      eq_clk = 1'b0;
    end
  end

  // reporting
  int     errors = 0;
  longint cycle = 0;
  bit     armed = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("%t ERROR at eq_clk edge %0d: %s", $time, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%t edge %0d: %s", $time, cycle, text);
  endfunction

  // Outputs are taken three quarters into each eq_clk cycle, after the
  // inputs driven at the falling edge, as a register at the next edge sees them.
  logic        cap_valid;
  logic [39:0] cap_sample;
  logic [15:0] cap_decision;
  logic        cap_awready;
  logic        cap_wready;
  logic        cap_bvalid;
  logic        cap_arready;
  logic        cap_rvalid;
  logic [31:0] cap_rdata;
  logic        cap_ack;
  logic        cap_switch;
  logic [17:0] cap_scan;

  always @(negedge eq_clk) begin
    #(PERIOD / 4.0);
    cap_valid = pcs_rx_valid;
    cap_sample = pcs_rx_sample;
    cap_decision = pcs_rx_decision;
    cap_awready = s_axi_awready;
    cap_wready = s_axi_wready;
    cap_bvalid = s_axi_bvalid;
    cap_arready = s_axi_arready;
    cap_rvalid = s_axi_rvalid;
    cap_rdata = s_axi_rdata;
    cap_ack = pwr_on_ack;
    cap_switch = pwr_switch_en;
    cap_scan = scan_out;
    bo_sram_fault_pkg::checks_on = armed && pwr_on_ack === 1'b1;
  end

  // no output and no always-on register may ever be unknown once reset
  wire [117:0] outputs = {pcs_rx_valid, pcs_rx_sample, pcs_rx_decision, s_axi_awready, s_axi_wready,
                          s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                          pwr_switch_en, pwr_on_ack, scan_out};
  longint unknown_outputs = 0;
  longint unknown_registers = 0;

  always @(outputs) begin
    if (armed && $isunknown(outputs)) begin
      unknown_outputs++;
      fail($sformatf("output unknown: pcs_rx_valid %b sample %h decision %h, AXI %b%b%b%b%b%b rdata %h rresp %b, pwr %b%b, scan_out %b",
                     pcs_rx_valid, pcs_rx_sample, pcs_rx_decision, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, pwr_switch_en,
                     pwr_on_ack, scan_out));
    end
  end

  always @(rail.visible) begin
    if (armed && $isunknown(rail.visible)) begin
      unknown_registers++;
      for (int i = 0; i < rail.WATCHED; i++)
        if ($isunknown(rail.visible[i])) fail({"always-on register unknown: ", rail.watched_name(i)});
    end
  end

  // Load switch and rail. VDD_EQ comes up RAMP cfg_clk cycles after
  // pwr_switch_en and pwr_good follows one cycle later; the rail decays
  // DECAY cycles after the switch opens.
  int switch_count = 0;
  int decay_count = 0;
  int rail_downs = 0;
  int rail_ups = 0;

  initial #(PERIOD / 8.0) rail.contents_lost();

  // Every switched net and register must be unknown once the rail is off.
  task automatic rail_off();
    int nets;
    int registers;
    rail_on = 1'b0;
    rail.contents_lost();
    #(PERIOD / 8.0);
    rail.count_unknown(nets, registers);
    note($sformatf("VDD_EQ off: X driven on %0d nets where the domain begins; %0d of %0d switched nets and %0d of %0d register outputs unknown, %0d macros cleared",
                   rail.DRIVEN_NETS, nets, rail.SWITCHED_NETS, registers, rail.REGISTERS, rail.MACROS));
    if (nets != rail.SWITCHED_NETS || registers != rail.REGISTERS)
      fail($sformatf("%0d switched nets and %0d register outputs stayed known with the rail off",
                     rail.SWITCHED_NETS - nets, rail.REGISTERS - registers));
  endtask

  always @(negedge eq_clk) begin
    if (cfg_clk) begin
      if (pwr_switch_en !== 1'b1) begin
        switch_count = 0;
        pwr_good = 1'b0;
        if (rail_on && ++decay_count >= DECAY) begin
          rail_off();
          rail_downs++;
        end
      end
      else begin
        decay_count = 0;
        if (switch_count < 1000000) switch_count++;
        if (!rail_on && switch_count >= RAMP) begin
          rail_on = 1'b1;
          rail_ups++;
          note("VDD_EQ up");
        end
        pwr_good = rail_on && switch_count > RAMP;
      end
    end
  end

  // reference model
  bo_model model = new();

  typedef struct {
    longint      due;
    longint      index;
    logic [39:0] sample;
    logic [15:0] decision;
    bit          optional;
  } expected_t;

  expected_t   pending [$];
  bit          model_on = 1'b0;
  int          session = 0;
  logic [5:0]  reg_ctrl = 6'h07;
  logic [11:0] reg_step = 12'hAAC;
  logic [2:0]  reg_mon_length = MONITOR_LENGTH_RESET;
  logic [2:0]  mon_length_shadow = MONITOR_LENGTH_RESET;
  int          mon_writes = 0;
  int          periods_ended = 0;
  int          periods_read = 0;
  longint      monitor_reads [3];
  bit          staged_valid = 1'b0;
  logic [15:0] staged_codes;
  longint      last_accept = -1000;
  longint      accepted = 0;
  logic [39:0] held_sample = '0;
  logic [15:0] held_decision = '0;
  longint      checked [3];
  longint      mismatched [3];

  function automatic void expect_cut();
    foreach (pending[i]) pending[i].optional = 1'b1;
  endfunction

  function automatic void accept_symbol();
    int adc [PAIRS];
    int tx [PAIRS];
    expected_t item;
    for (int r = 0; r < PAIRS; r++) begin
      adc[r] = int'($signed(adc_sample[12*r +: 12]));
      tx[r] = staged_valid ? 2 * int'(staged_codes[4*r +: 4]) - 15 : 0;
    end
    item.index = model.n;

    // An odd number of MON_CTRL writes since the last symbol, or a new
    // LENGTH, restarts the monitor period.
    model.symbol(adc, tx, reg_ctrl, reg_step, reg_mon_length,
                 mon_writes % 2 == 1 || (mon_writes > 0 && reg_mon_length != mon_length_shadow));
    mon_writes = 0;
    mon_length_shadow = reg_mon_length;
    if (model.mon_ended) periods_ended++;
    item.due = cycle + LATENCY;
    item.sample = model.rx_sample;
    item.decision = model.rx_decision;
    item.optional = 1'b0;
    pending.push_back(item);
    last_accept = cycle;
    accepted++;
  endfunction

  // Compare the outputs taken before this edge
  function automatic void check_outputs();
    while (pending.size() > 0 && pending[0].due < cycle) begin
      if (!pending[0].optional) fail($sformatf("pcs_rx_valid of symbol %0d missing", pending[0].index));
      void'(pending.pop_front());
    end
    if (cap_ack !== 1'b1) begin
      if (cap_valid !== 1'b0 || cap_sample !== '0 || cap_decision !== '0 || cap_scan[15:0] !== '0)
        fail("outputs not held at zero with the clamps closed");
      held_sample = '0;
      held_decision = '0;
      return;
    end
    if (cap_valid) begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        checked[session]++;
        if (cap_sample !== pending[0].sample || cap_decision !== pending[0].decision) begin
          mismatched[session]++;
          fail($sformatf("symbol %0d: sample %h decision %h, model %h %h", pending[0].index, cap_sample,
                         cap_decision, pending[0].sample, pending[0].decision));
        end
        void'(pending.pop_front());
      end
      else if (model_on) begin
        fail("pcs_rx_valid with no symbol due");
      end
      held_sample = cap_sample;
      held_decision = cap_decision;
    end
    else begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        if (!pending[0].optional) fail($sformatf("pcs_rx_valid of symbol %0d missing", pending[0].index));
        void'(pending.pop_front());
      end
      if (cap_sample !== held_sample || cap_decision !== held_decision)
        fail($sformatf("outputs changed without pcs_rx_valid: %h %h", cap_sample, cap_decision));
      held_sample = cap_sample;
      held_decision = cap_decision;
    end
  endfunction

  always @(posedge eq_clk) begin
    cycle++;
    if (model_on && cap_ack === 1'b1) begin
      if (pcs_tx_valid) begin
        staged_codes = pcs_tx_symbol;
        staged_valid = 1'b1;
      end
      if (adc_valid && cycle - last_accept >= 32) accept_symbol();
    end
    if (armed) check_outputs();
    if (cycle > WATCHDOG) begin
      $display("result: FAIL, watchdog after %0d eq_clk cycles", cycle);
      $finish;
    end
  end

  // symbol source over the cable model
  bo_channel   channel;
  bo_random    stimulus;
  bit          source_on = 1'b0;
  int          source_phase = 0;
  longint      next_adc = -1;
  longint      next_tx = -1;
  logic [15:0] next_codes;
  logic [47:0] next_sample;

  function automatic void plan_symbol(longint at, longint after);
    int far [PAIRS];
    int levels [PAIRS];
    int adc [PAIRS];
    int lead;
    for (int r = 0; r < PAIRS; r++) begin
      int code;
      code = stimulus.range(0, 15);
      next_codes[4*r +: 4] = code[3:0];
      levels[r] = 2 * code - 15;
      case (source_phase)
        0: far[r] = 0;
        1: far[r] = stimulus.range(0, 1) ? 15 : -15;
        default: far[r] = 2 * stimulus.range(0, 15) - 15;
      endcase
    end
    channel.step(far, levels, adc);
    for (int r = 0; r < PAIRS; r++) next_sample[12*r +: 12] = adc[r][11:0];
    next_adc = at;
    lead = stimulus.range(0, 31);
    next_tx = (at - lead > after) ? at - lead : after + 1;
  endfunction

  always @(negedge eq_clk) begin
    longint edge_next;
    adc_valid = 1'b0;
    pcs_tx_valid = 1'b0;
    edge_next = cycle + 1;
    if (source_on) begin
      if (edge_next == next_tx) begin
        pcs_tx_valid = 1'b1;
        pcs_tx_symbol = next_codes;
      end
      if (edge_next == next_adc) begin
        adc_valid = 1'b1;
        adc_sample = next_sample;
        plan_symbol(edge_next + stimulus.range(32, 36), edge_next);
      end
    end
  end

  task automatic source_start(int phase);
    @(negedge eq_clk);
    source_phase = phase;
    plan_symbol(cycle + 12, cycle);
    source_on = 1'b1;
  endtask

  task automatic source_stop();
    @(negedge eq_clk);
    source_on = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge eq_clk);
  endtask

  task automatic wait_symbols(longint count);
    longint target;
    longint guard;
    target = accepted + count;
    guard = 0;
    while (accepted < target) begin
      @(negedge eq_clk);
      if (++guard > 64 * count + 1000) begin
        fail($sformatf("symbols stopped: %0d of %0d accepted", count - (target - accepted), count));
        return;
      end
    end
  endtask

  // AXI4-Lite master, stepping on cfg_clk
  task automatic cfg_step();
    do @(negedge eq_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int guard;
    bit done;
    cfg_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    done = 1'b0;
    guard = 0;
    while (!done) begin
      cfg_step();
      if (s_axi_awvalid && cap_awready) s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && cap_wready) s_axi_wvalid = 1'b0;
      if (cap_bvalid) done = 1'b1;
      if (++guard > 64) begin
        fail($sformatf("write to %h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    if (address == ADDR_CTRL) reg_ctrl = data[5:0];
    if (address == ADDR_STEP) reg_step = data[11:0];
    if (address == ADDR_MON_CTRL) begin
      reg_mon_length = data[2:0];
      mon_writes++;
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int guard;
    cfg_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    data = 'x;
    guard = 0;
    forever begin
      cfg_step();
      if (s_axi_arvalid && cap_arready) s_axi_arvalid = 1'b0;
      if (cap_rvalid) begin
        data = cap_rdata;
        return;
      end
      if (++guard > 64) begin
        fail($sformatf("read of %h got no response", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  task automatic wait_ack(bit level, int limit, string what);
    int guard;
    guard = 0;
    while (cap_ack !== level) begin
      @(negedge eq_clk);
      if (++guard > limit) begin
        fail($sformatf("pwr_on_ack not %0d %s", level, what));
        return;
      end
    end
  endtask

  // Read the monitor of every pair and the period count, each selected
  // three windows ahead, and compare them with the model. The reads start
  // eight symbols after a period end, so that no other period ends meanwhile.
  task automatic read_monitor();
    logic [31:0] data;
    int expected;
    for (int tap = 0; tap < 2; tap++)
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (tap == 1 && pair > 0) break;
        axi_write(ADDR_COEF_SEL, 32'h800 | (tap << 6) | pair);
        wait_symbols(4);
        axi_read(ADDR_COEF_DATA, data);
        expected = model.monitor_value(pair, tap);
        monitor_reads[session]++;
        if (data !== 32'(expected))
          fail($sformatf("monitor pair %0d TAP %0d reads %h after symbol %0d, model %0d", pair, tap, data,
                         model.n - 1, expected));
      end
    note($sformatf("monitor after symbol %0d: MSE %0d %0d %0d %0d, count %0d, compared", model.n - 1,
                   model.mon_mse[0], model.mon_mse[1], model.mon_mse[2], model.mon_mse[3], model.mon_count));
  endtask

  // Wait for symbols and read the monitor after every period end
  task automatic wait_reading(longint count);
    longint target;
    target = accepted + count;
    while (accepted < target) begin
      wait_symbols(1);
      if (periods_ended > periods_read && model.n >= model.mon_first + 8) begin
        periods_read = periods_ended;
        read_monitor();
      end
    end
  endtask

  // Let the symbols in flight come out, set the filters, and send more
  task automatic train(string name, int phase, logic [5:0] ctrl, logic [11:0] step, int symbols);
    source_stop();
    wait_cycles(LATENCY + 8);
    axi_write(ADDR_CTRL, 32'(ctrl));
    axi_write(ADDR_STEP, 32'(step));
    note($sformatf("%s: CTRL %h, STEP %h, %0d symbols", name, ctrl, step, symbols));
    source_start(phase);
    for (int done = 0; done < symbols; done += 250) begin
      wait_reading((symbols - done < 250) ? symbols - done : 250);
      note($sformatf("%0d symbols since the reset, %0d outputs matched, %0d mismatched", model.n,
                     checked[session] - mismatched[session], mismatched[session]));
    end
  endtask

  task automatic power_up();
    cfg_step();
    pwr_on_req = 1'b1;
    wait_ack(1'b1, 2000, "after pwr_on_req");
    note("wake sequencer On");
    wait_cycles(8);
    model.reset();
    periods_ended = 0;
    periods_read = 0;
    staged_valid = 1'b0;
    last_accept = -1000;
    held_sample = '0;
    held_decision = '0;
    model_on = 1'b1;
  endtask

  task automatic power_down();
    note("pwr_on_req low in mid-traffic");
    model_on = 1'b0;
    expect_cut();
    cfg_step();
    pwr_on_req = 1'b0;
    wait_ack(1'b0, 16, "after pwr_on_req fell");
    while (cap_switch !== 1'b0) @(negedge eq_clk);
    note("clamps closed and pwr_switch_en low");
    while (rail_on) @(negedge eq_clk);
  endtask

  initial begin
    logic [31:0] data;
    $timeformat(-9, 1, " ns", 12);
    begin
      string path;
      if (!$value$plusargs("channel=%s", path)) path = "tests/cases/channel_1km.hex";
      channel = new(path, 1);
    end
    stimulus = new(11);
    checked = '{0, 0, 0};
    mismatched = '{0, 0, 0};
    monitor_reads = '{0, 0, 0};

    // X start, both resets at their minimum length
    eq_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    adc_sample = '0;
    pcs_tx_symbol = '0;
    pwr_on_req = 1'b0;
    pwr_good = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(4);
    eq_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    armed = 1'b1;
    note("resets released, outputs and always-on registers watched from here");

    // first power-up and training, with monitor periods of 256 symbols
    axi_write(ADDR_PWR_SETTLE, 32'd4);
    axi_write(ADDR_MON_CTRL, 32'd0);
    session = 1;
    power_up();
    train("first training, far end silent", 0, 6'h02, 12'h000, 100);
    train("first training, two-level", 1, 6'h17, 12'h114, 150);
    train("first training, PAM-16", 2, 6'h27, 12'h224, 100);

    // power-down with symbols still arriving
    power_down();

    // always-on side works while VDD_EQ is off
    note("registers in use with VDD_EQ off");
    expect_read(ADDR_ID, 32'h424F0140, "ID");
    expect_read(ADDR_STATUS, 32'h00000000, "STATUS");
    expect_read(ADDR_COEF_DATA, 32'h00000000, "COEF_DATA");
    expect_read(ADDR_MON_CTRL, 32'h00000000, "MON_CTRL");
    axi_write(ADDR_COEF_SEL, 32'h00000840);
    expect_read(ADDR_COEF_DATA, 32'h00000000, "COEF_DATA of the period count");
    expect_read(ADDR_BIST_STATUS, 32'h00000000, "BIST_STATUS");
    axi_write(ADDR_CTRL, 32'h02);
    axi_write(ADDR_STEP, 32'h000);
    expect_read(ADDR_CTRL, 32'h02, "CTRL");
    wait_cycles(400);
    source_stop();
    wait_cycles(LATENCY);

    // power-up, sequencer reset and retraining
    note("pwr_on_req high");
    session = 2;
    power_up();
    expect_read(ADDR_STATUS, 32'h0000000D, "STATUS after power-up");
    train("retraining, far end silent", 0, 6'h02, 12'h000, 150);
    train("retraining, two-level", 1, 6'h17, 12'h114, 350);
    train("retraining, PAM-16", 2, 6'h27, 12'h224, RETRAIN_SYMBOLS - 500);
    source_stop();
    wait_cycles(LATENCY + 8);

    // verdict
    note($sformatf("before the power cycle %0d symbols compared, %0d mismatched", checked[1], mismatched[1]));
    note($sformatf("after the power cycle %0d symbols compared, %0d mismatched", checked[2], mismatched[2]));
    note($sformatf("monitor values compared: %0d before the power cycle, %0d after", monitor_reads[1], monitor_reads[2]));
    note($sformatf("rail off %0d times, up %0d times; unknown outputs %0d, unknown always-on registers %0d",
                   rail_downs, rail_ups, unknown_outputs, unknown_registers));
    if (bo_sram_fault_pkg::violations > 0)
      fail($sformatf("%0d macro datasheet violations while On", bo_sram_fault_pkg::violations));
    if (checked[2] < RETRAIN_SYMBOLS)
      fail($sformatf("only %0d of %0d symbols after the reset compared", checked[2], RETRAIN_SYMBOLS));
    if (rail_downs < 1 || rail_ups < 2) fail("the rail did not go through a power cycle");
    if (monitor_reads[1] < 5 || monitor_reads[2] < 15)
      fail("fewer than one monitor period compared before the power cycle or three after");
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
