// Bing-Olivine top-level testbench

`timescale 1ns/1ps

module bo_tb;

  import bo_model_pkg::*;
  import bo_channel_pkg::*;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STEP        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_PWR_SETTLE  = 12'h010;
  localparam logic [11:0] ADDR_PWR_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h028;
  localparam logic [11:0] ADDR_COEF_SEL    = 12'h030;
  localparam logic [11:0] ADDR_COEF_DATA   = 12'h034;
  localparam logic [11:0] ADDR_MON_CTRL    = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h424F0140;

  localparam int LATENCY = 40;
  localparam int MONITOR_DELAY = 64;
  localparam int STATE_ON = 5;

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

  // clocks: cfg_clk rises on every second rising edge of eq_clk
  real period_ns = 7.352;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.352;
    forever begin
      #(period_ns / 2.0);
      eq_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      eq_clk = 1'b0;
    end
  end

  // Outputs are taken three quarters into each eq_clk cycle, after every
  // input driven at the falling edge has settled, so that the monitor sees
  // exactly what a register at the next rising edge would sample.
  logic        cap_valid = 1'b0;
  logic [39:0] cap_sample = '0;
  logic [15:0] cap_decision = '0;
  logic        cap_awready = 1'b0;
  logic        cap_wready = 1'b0;
  logic        cap_bvalid = 1'b0;
  logic [1:0]  cap_bresp = '0;
  logic        cap_arready = 1'b0;
  logic        cap_rvalid = 1'b0;
  logic [31:0] cap_rdata = '0;
  logic [1:0]  cap_rresp = '0;
  logic        cap_ack = 1'b0;
  logic        cap_switch = 1'b0;
  logic [17:0] cap_scan = '0;

  // The macro checks run only while the sequencer is On: a power-down cuts a
  // BIST run without regard to the datasheet's rules, and that is harmless
  // because the macros lose their supply.
  bit checks_armed = 1'b0;

  always @(negedge eq_clk) begin
    #(period_ns / 4.0);
    cap_valid = pcs_rx_valid;
    cap_sample = pcs_rx_sample;
    cap_decision = pcs_rx_decision;
    cap_awready = s_axi_awready;
    cap_wready = s_axi_wready;
    cap_bvalid = s_axi_bvalid;
    cap_bresp = s_axi_bresp;
    cap_arready = s_axi_arready;
    cap_rvalid = s_axi_rvalid;
    cap_rdata = s_axi_rdata;
    cap_rresp = s_axi_rresp;
    cap_ack = pwr_on_ack;
    cap_switch = pwr_switch_en;
    cap_scan = scan_out;
    bo_sram_fault_pkg::checks_on = checks_armed && pwr_on_ack;
    bo_sram_fault_pkg::supply_off = checks_armed && !pwr_switch_en;
  end

  bit trace = 1'b0;

  // reporting
  string test;
  int seed = 1;
  longint watchdog_cycles = 400000;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%t ERROR at eq_clk edge %0d: %s", $time, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s: %s", $time, test, text);
  endfunction

  // load switch: pwr_good follows pwr_switch_en after a ramp
  int  switch_ramp = 12;
  bit  switch_dead = 1'b0;
  bit  switch_fault = 1'b0;
  int  switch_count = 0;

  always @(negedge eq_clk) begin
    if (cfg_clk) begin
      if (!pwr_switch_en) switch_count = 0;
      else if (switch_count < 1000000) switch_count++;
      pwr_good = pwr_switch_en && !switch_dead && !switch_fault && switch_count >= switch_ramp;
    end
  end

  // reference model state
  bo_model model = new();

  typedef struct {
    longint      due;
    longint      index;
    logic [39:0] sample;
    logic [15:0] decision;
    int          far_end [PAIRS];
    bit          optional;
  } expected_t;

  expected_t pending [$];

  // register values as the datapath must see them
  logic [5:0]  reg_ctrl;
  logic [11:0] reg_step;
  logic [11:0] reg_coef_sel;
  logic [2:0]  reg_mon_length;
  int          mon_writes;
  int          mon_writes_applied;
  bit          aw_have;
  bit          w_have;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  int          written_slot = -1;
  longint      write_edge = -1;
  longint      last_cfg_edge = -1;

  // datapath acceptance
  int          release_count = 0;
  bit          early_release = 1'b0;
  longint      release_edge = -1;
  bit          bist_hold = 1'b0;
  bit          bist_hold_seen = 1'b0;
  bit          model_clear = 1'b0;
  longint      last_accept = -1000;
  longint      accepted = 0;
  bit          staged_valid = 1'b0;
  logic [15:0] staged_codes;
  logic [39:0] held_sample = '0;
  logic [15:0] held_decision = '0;
  bit          held_loose = 1'b0;

  // edges of the power handshake
  bit          good_last = 1'b0;
  bit          ack_last = 1'b0;
  bit          switch_last = 1'b0;
  longint      good_rise_edge = -1;
  longint      ack_rise_edge = -1;
  longint      ack_fall_edge = -1;
  longint      switch_rise_edge = -1;
  longint      switch_fall_edge = -1;
  bit          clamp_check_off = 1'b0;
  bit          first_read_pending = 1'b0;
  logic [11:0] first_read_address;
  bit          wake_read_seen [8];

  // figures
  longint      valid_first = -1;
  longint      valid_last = -1;
  longint      valid_count = 0;
  longint      outputs_checked = 0;

  // error statistics on the outputs against the far-end levels
  bit          stats_on = 1'b0;
  real         stats_square [PAIRS];
  longint      stats_wrong;
  longint      stats_count;

  // write offsets within a window, per shadowed register
  bit          offset_seen [3][32];

  // edges that accepted the last symbols
  longint      accept_edges [$];

  // far-end levels of the pulse on adc_valid, for the statistics
  int          adc_far [PAIRS];

  function automatic void registers_reset();
    reg_ctrl = 6'h07;
    reg_step = 12'hAAC;
    reg_coef_sel = 12'h000;
    reg_mon_length = MONITOR_LENGTH_RESET;
    mon_writes = 0;
    aw_have = 1'b0;
    w_have = 1'b0;
  endfunction

  // Monitor results that COEF_DATA may show. An entry can be read from
  // first_edge to last_edge, and a result replaces the one before at most
  // MONITOR_DELAY cycles after the edge that accepts its period's last symbol.
  typedef struct {
    longint first_edge;
    longint last_edge;
    int     mse [PAIRS];
    int     count;
    longint last_symbol;
  } monitor_entry_t;

  monitor_entry_t monitor_history [$];
  int          periods_ended = 0;
  int          periods_compared = 0;
  longint      period_end_edge = -1;
  bit          monitor_follow = 1'b0;

  // Squared errors of the last symbols, to tell whether two periods that
  // start one symbol apart give different results
  localparam int SQUARES = 4096;
  longint      mon_squares [SQUARES][PAIRS];

  function automatic void monitor_push(longint first_edge, longint previous_last, longint last_symbol);
    monitor_entry_t entry;
    if (monitor_history.size() > 0) monitor_history[$].last_edge = previous_last;
    entry.first_edge = first_edge;
    entry.last_edge = 64'h7FFFFFFFFFFFFFFF;
    for (int r = 0; r < PAIRS; r++) entry.mse[r] = model.mon_mse[r];
    entry.count = model.mon_count;
    entry.last_symbol = last_symbol;
    monitor_history.push_back(entry);
    if (monitor_history.size() > 32) void'(monitor_history.pop_front());
  endfunction

  // Record the result of the period that the symbol of this edge ends
  function automatic void monitor_result();
    monitor_push(cycle + 1, cycle + MONITOR_DELAY, model.n - 1);
    periods_ended++;
    period_end_edge = cycle;
    if (trace)
      note($sformatf("period ends with symbol %0d: MSE %0d %0d %0d %0d, count %0d", model.n - 1, model.mon_mse[0],
                     model.mon_mse[1], model.mon_mse[2], model.mon_mse[3], model.mon_count));
  endfunction

  // A datapath reset clears the results at once. The entry starts a few
  // cycles early because a BIST start holds the datapath from its write
  // handshake, before the bench sees the write response.
  function automatic void monitor_cleared();
    monitor_push(cycle - 8, cycle, -1);
  endfunction

  // Result of a period of LENGTH length from symbol first
  function automatic int period_mse(longint first, int length, int pair);
    longint sum;
    sum = 0;
    for (longint m = first; m < first + (longint'(1) << (8 + length)); m++) sum += mon_squares[m % SQUARES][pair];
    return int'(sum >> (8 + length));
  endfunction

  // Whether periods from symbol a and from symbol b differ in any result
  function automatic bit periods_differ(longint a, longint b, int length);
    if (model.n < ((a > b) ? a : b) + (longint'(1) << (8 + length)) || model.n > ((a < b) ? a : b) + SQUARES) begin
      fail($sformatf("bench: periods from symbols %0d and %0d compared after symbol %0d", a, b, model.n - 1));
      return 1'b0;
    end
    for (int r = 0; r < PAIRS; r++) if (period_mse(a, length, r) != period_mse(b, length, r)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int monitor_entry_value(monitor_entry_t entry, int pair, int tap);
    if (tap == 0) return entry.mse[pair];
    if (tap == 1) return entry.count;
    return 0;
  endfunction

  // Whether a read of a monitor value matches a result that stood at some
  // edge between from_edge and to_edge, zero-extended
  function automatic bit monitor_match(logic [31:0] data, int pair, int tap, longint from_edge, longint to_edge);
    foreach (monitor_history[i]) begin
      if (monitor_history[i].first_edge > to_edge || monitor_history[i].last_edge < from_edge) continue;
      if (data === 32'(monitor_entry_value(monitor_history[i], pair, tap))) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void stats_clear();
    for (int r = 0; r < PAIRS; r++) stats_square[r] = 0.0;
    stats_wrong = 0;
    stats_count = 0;
  endfunction

  function automatic real stats_rms_all();
    real sum;
    sum = 0.0;
    for (int r = 0; r < PAIRS; r++) sum += stats_square[r];
    return (stats_count == 0) ? 0.0 : $sqrt(sum / real'(PAIRS * stats_count));
  endfunction

  // Cut every symbol still in flight: it may or may not come out
  function automatic void expect_cut();
    foreach (pending[i]) pending[i].optional = 1'b1;
    held_loose = 1'b1;
  endfunction

  function automatic void datapath_reset(bit strict);
    if (!model_clear) begin
      model.reset();
      model_clear = 1'b1;
      monitor_cleared();
    end
    if (strict) begin
      pending.delete();
      held_sample = '0;
      held_decision = '0;
      held_loose = 1'b0;
    end
    else begin
      expect_cut();
    end
    staged_valid = 1'b0;
    last_accept = -1000;
  endfunction

  // Register write seen on the bus
  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    int slot;
    slot = -1;
    case (address & 12'hFFC)
      ADDR_CTRL: begin
        reg_ctrl = data[5:0];
        slot = 0;
      end
      ADDR_STEP: begin
        reg_step = data[11:0];
        slot = 1;
      end
      ADDR_COEF_SEL: begin
        reg_coef_sel = data[11:0];
        slot = 2;
      end
      ADDR_MON_CTRL: begin
        reg_mon_length = data[2:0];
        mon_writes++;
      end
      default: ;
    endcase
    written_slot = slot;
    write_edge = cycle;
    if (trace) note($sformatf("write %h = %h at edge %0d", address, data, cycle));
  endfunction

  // Note how far into its window a shadowed register was written
  function automatic void record_offset();
    int offset;
    offset = int'(cycle - last_accept);
    if (written_slot >= 0 && offset >= 0 && offset < 32) offset_seen[written_slot][offset] = 1'b1;
    written_slot = -1;
  endfunction

  // Snoop the AXI port at a cfg_clk edge
  function automatic void snoop_axi();
    if (s_axi_awvalid && cap_awready) begin
      aw_addr = s_axi_awaddr;
      aw_have = 1'b1;
    end
    if (s_axi_wvalid && cap_wready) begin
      w_data = s_axi_wdata;
      w_have = 1'b1;
    end
    if (aw_have && w_have) begin
      apply_write(aw_addr, w_data);
      aw_have = 1'b0;
      w_have = 1'b0;
    end
    if (cap_bvalid && s_axi_bready && cap_bresp != 2'b00) fail($sformatf("write response %0d, not OKAY", cap_bresp));
    if (cap_rvalid && s_axi_rready && cap_rresp != 2'b00) fail($sformatf("read response %0d, not OKAY", cap_rresp));
  endfunction

  // Whether the MON_CTRL writes since the last symbol restart the period:
  // every write does, whatever LENGTH it leaves
  function automatic bit monitor_restart();
    return mon_writes > 0;
  endfunction

  // Take one accepted symbol through the model
  function automatic void accept_symbol();
    int adc [PAIRS];
    int tx [PAIRS];
    expected_t item;
    for (int r = 0; r < PAIRS; r++) begin
      adc[r] = int'($signed(adc_sample[12*r +: 12]));
      tx[r] = staged_valid ? 2 * int'(staged_codes[4*r +: 4]) - 15 : 0;
    end
    model_clear = 1'b0;
    item.index = model.n;
    model.symbol(adc, tx, reg_ctrl, reg_step, reg_mon_length, monitor_restart());
    mon_writes_applied = mon_writes;
    mon_writes = 0;
    for (int r = 0; r < PAIRS; r++) mon_squares[item.index % SQUARES][r] = longint'(model.mon_q[r]) * model.mon_q[r];
    if (model.mon_ended) monitor_result();
    item.due = cycle + LATENCY;
    item.sample = model.rx_sample;
    item.decision = model.rx_decision;
    item.far_end = adc_far;
    item.optional = 1'b0;
    pending.push_back(item);
    last_accept = cycle;
    accept_edges.push_back(cycle);
    if (accept_edges.size() > 16) void'(accept_edges.pop_front());
    accepted++;
    if (trace) note($sformatf("symbol %0d at edge %0d, ctrl %h step %h", item.index, cycle, reg_ctrl, reg_step));
  endfunction

  function automatic void collect(expected_t item);
    int level;
    int code;
    if (!stats_on) return;
    for (int r = 0; r < PAIRS; r++) begin
      level = int'($signed(cap_sample[10*r +: 10]));
      code = int'(cap_decision[4*r +: 4]);
      stats_square[r] += (real'(level) / 32.0 - real'(item.far_end[r])) ** 2;
      if (2 * code - 15 != item.far_end[r]) stats_wrong++;
    end
    stats_count++;
  endfunction

  // Compare the outputs taken before this edge
  function automatic void check_outputs();
    while (pending.size() > 0 && pending[0].due < cycle) begin
      if (!pending[0].optional) fail($sformatf("pcs_rx_valid of symbol %0d missing at edge %0d", pending[0].index, pending[0].due));
      void'(pending.pop_front());
    end
    if (cap_valid) begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        if (cap_sample !== pending[0].sample || cap_decision !== pending[0].decision)
          fail($sformatf("symbol %0d mismatch: sample %h decision %h, model %h %h", pending[0].index,
                         cap_sample, cap_decision, pending[0].sample, pending[0].decision));
        collect(pending[0]);
        void'(pending.pop_front());
        outputs_checked++;
      end
      else begin
        fail("pcs_rx_valid with no symbol due");
      end
      held_sample = cap_sample;
      held_decision = cap_decision;
      if (valid_first < 0) valid_first = cycle;
      valid_last = cycle;
      valid_count++;
    end
    else begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        if (!pending[0].optional) fail($sformatf("pcs_rx_valid of symbol %0d missing", pending[0].index));
        void'(pending.pop_front());
      end
      if (cap_sample !== held_sample || cap_decision !== held_decision) begin
        if (held_loose && cap_sample == '0 && cap_decision == '0) begin
          held_sample = '0;
          held_decision = '0;
          held_loose = 1'b0;
        end
        else begin
          fail($sformatf("outputs changed without pcs_rx_valid: %h %h, held %h %h", cap_sample, cap_decision,
                         held_sample, held_decision));
          held_sample = cap_sample;
          held_decision = cap_decision;
        end
      end
    end
    if (!clamp_check_off && !cap_ack && (cap_valid !== 1'b0 || cap_sample !== '0 || cap_decision !== '0 || cap_scan[15:0] !== '0))
      fail("outputs not held at zero while the wake sequencer is not On");
  endfunction

  // Monitor at every rising edge of eq_clk
  always @(posedge eq_clk) begin
    bit ready;
    bit released;
    cycle++;

    if (!cfg_rst_n) registers_reset();

    // datapath resets
    if (!eq_rst_n) release_count = 0;
    else if (release_count < 3) release_count++;

    // A test that sets early_release expects the wake sequencer to release
    // the datapath at release_edge, four cfg_clk cycles before pwr_on_ack,
    // and symbols to be taken from the third cycle after it
    released = cap_ack || (early_release && cycle > release_edge);
    if (!cfg_rst_n || !released || !eq_rst_n) begin
      datapath_reset(1'b1);
    end
    else if (bist_hold && !bist_hold_seen) begin
      datapath_reset(1'b0);
    end
    else if (!bist_hold && bist_hold_seen) begin
      datapath_reset(1'b0);
    end
    bist_hold_seen = bist_hold;

    // power handshake edges
    if (cfg_clk) begin
      if (pwr_good && !good_last) good_rise_edge = cycle;
      good_last = pwr_good;
    end
    if (cap_ack && !ack_last) ack_rise_edge = cycle;
    if (!cap_ack && ack_last) ack_fall_edge = cycle;
    ack_last = cap_ack;
    if (cap_switch && !switch_last) switch_rise_edge = cycle;
    if (!cap_switch && switch_last) switch_fall_edge = cycle;
    switch_last = cap_switch;

    // inputs the datapath accepts at this edge
    ready = cfg_rst_n && (cap_ack || (early_release && cycle >= release_edge + 3)) && eq_rst_n && release_count >= 3 &&
            !bist_hold;
    if (ready && pcs_tx_valid) begin
      staged_codes = pcs_tx_symbol;
      staged_valid = 1'b1;
    end
    if (ready && adc_valid && cycle - last_accept >= 32) accept_symbol();

    // The edge that takes a symbol takes the register values from before
    // it, so a write at the same edge applies from the next window.
    if (cfg_clk) last_cfg_edge = cycle;
    if (cfg_rst_n && cfg_clk) snoop_axi();
    record_offset();

    if (checks_armed) check_outputs();
  end

  // ---------------------------------------------------------------------
  // symbol source

  bit       source_on = 1'b0;
  int       source_phase = 2;
  int       gap_min = 32;
  int       gap_max = 32;
  int       lead_min = 0;
  int       lead_max = 31;
  int       early_percent = 0;
  int       double_percent = 0;
  bit       adc_fixed_on = 1'b0;
  int       adc_fixed [PAIRS];
  int       tx_fixed [PAIRS] = '{-1, -1, -1, -1};
  bit       tx_binary = 1'b0;
  longint   next_adc = 0;
  longint   next_tx = 0;
  longint   next_early = -1;
  longint   next_double = -1;
  logic [15:0] next_codes;
  logic [15:0] double_codes;
  logic [47:0] next_sample;
  int       next_far [PAIRS];
  bo_channel channel;
  bo_random  stimulus;

  // Prepare the symbol whose adc_valid falls at edge at
  function automatic void plan_symbol(longint at, longint after);
    int far_end [PAIRS];
    int levels [PAIRS];
    int adc [PAIRS];
    int lead;
    int shared;
    shared = tx_binary ? (stimulus.range(0, 1) ? 15 : 0) : 0;
    for (int r = 0; r < PAIRS; r++) begin
      int code;
      if (tx_binary) code = shared;
      else code = (tx_fixed[r] >= 0) ? tx_fixed[r] : stimulus.range(0, 15);
      next_codes[4*r +: 4] = code[3:0];
      levels[r] = 2 * code - 15;
      case (source_phase)
        0: far_end[r] = 0;
        1: far_end[r] = stimulus.range(0, 1) ? 15 : -15;
        default: far_end[r] = 2 * stimulus.range(0, 15) - 15;
      endcase
    end
    channel.step(far_end, levels, adc);
    for (int r = 0; r < PAIRS; r++) begin
      if (adc_fixed_on) adc[r] = adc_fixed[r];
      next_sample[12*r +: 12] = adc[r][11:0];
      next_far[r] = far_end[r];
    end
    next_adc = at;
    lead = stimulus.range(lead_min, lead_max);
    next_tx = (at - lead > after) ? at - lead : after + 1;
    next_early = -1;
    if (early_percent > 0 && stimulus.range(0, 99) < early_percent)
      next_early = after + stimulus.range(1, 31);
    if (next_early >= at) next_early = -1;
    next_double = -1;
    if (double_percent > 0 && next_tx < at && stimulus.range(0, 99) < double_percent) begin
      next_double = next_tx;
      next_tx = next_tx + stimulus.range(1, int'(at - next_tx));
      double_codes = 16'(stimulus.next());
    end
  endfunction

  // single pulses placed by a test, whether or not the source runs
  longint   force_adc_edge = -1;
  longint   force_adc_second = -1;
  longint   force_tx_edge = -1;

  always @(negedge eq_clk) begin
    longint edge_next;
    adc_valid = 1'b0;
    pcs_tx_valid = 1'b0;
    edge_next = cycle + 1;
    if (edge_next == force_tx_edge) begin
      pcs_tx_valid = 1'b1;
      pcs_tx_symbol = 16'(stimulus.next());
    end
    if (edge_next == force_adc_edge || edge_next == force_adc_second) begin
      adc_valid = 1'b1;
      adc_sample = {16'(stimulus.next()), 32'(stimulus.next())};
      adc_far = '{0, 0, 0, 0};
    end
    if (source_on) begin
      if (edge_next == next_double) begin
        pcs_tx_valid = 1'b1;
        pcs_tx_symbol = double_codes;
      end
      if (edge_next == next_tx) begin
        pcs_tx_valid = 1'b1;
        pcs_tx_symbol = next_codes;
      end
      if (edge_next == next_early) begin
        adc_valid = 1'b1;
        adc_sample = 48'(stimulus.next()) ^ {stimulus.next(), 16'h0};
      end
      if (edge_next == next_adc) begin
        adc_valid = 1'b1;
        adc_sample = next_sample;
        adc_far = next_far;
        plan_symbol(edge_next + stimulus.range(gap_min, gap_max), edge_next);
      end
    end
  end

  task automatic source_start(int phase, int delay = 8);
    @(negedge eq_clk);
    source_phase = phase;
    plan_symbol(cycle + 1 + delay, cycle);
    source_on = 1'b1;
  endtask

  task automatic source_stop();
    @(negedge eq_clk);
    source_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge eq_clk);
  endtask

  // Step to the falling edge of eq_clk that follows a rising edge of cfg_clk
  task automatic cfg_step();
    do @(negedge eq_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic wait_symbols(longint count);
    longint target;
    longint guard;
    target = accepted + count;
    guard = 0;
    while (accepted < target) begin
      @(negedge eq_clk);
      if (++guard > 200 * count + 2000) begin
        fail($sformatf("symbols stopped: %0d of %0d accepted", accepted - target + count, count));
        return;
      end
    end
  endtask

  // Wait for symbols and, while monitor_follow is set, compare the monitor
  // after every period end
  task automatic wait_monitored(longint count);
    longint target;
    target = accepted + count;
    while (accepted < target) begin
      wait_symbols(1);
      if (monitor_follow && periods_ended > periods_compared && cycle > period_end_edge + MONITOR_DELAY) begin
        periods_compared = periods_ended;
        check_monitor_all();
      end
    end
  endtask

  // Keep the symbols coming until every period that has ended is compared
  task automatic monitor_catch_up();
    while (periods_ended > periods_compared) wait_monitored(1);
  endtask

  // Let every symbol in flight come out
  task automatic drain();
    wait_cycles(LATENCY + 8);
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  int     axi_ready_delay = 0;
  longint axi_b_edge;
  longint axi_ar_edge;
  longint axi_ar_symbols;
  longint axi_r_symbols;
  longint axi_r_edge;
  bit     axi_ar_ack;

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // One write, one read, or both issued in the same cycle
  task automatic axi_access(bit do_write, logic [11:0] write_address, logic [31:0] write_data, logic [3:0] strobe,
                            bit do_read, logic [11:0] read_address, output logic [31:0] read_data);
    bit b_done;
    bit r_done;
    bit b_seen;
    bit r_seen;
    int b_wait;
    int r_wait;
    int guard;
    b_seen = 1'b0;
    r_seen = 1'b0;
    b_wait = axi_ready_delay;
    r_wait = axi_ready_delay;
    if (axi_ready_delay > 0) begin
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    b_done = !do_write;
    r_done = !do_read;
    read_data = '0;
    cfg_step();
    if (do_write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
    end
    if (do_read) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_address;
    end
    guard = 0;
    while (!(b_done && r_done)) begin
      cfg_step();
      if (!cfg_rst_n) begin
        axi_idle();
        return;
      end
      if (s_axi_awvalid && cap_awready) s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && cap_wready) s_axi_wvalid = 1'b0;
      if (!b_done && cap_bvalid && s_axi_bready) begin
        b_done = 1'b1;
        axi_b_edge = cycle;
      end
      else if (!b_done && cap_bvalid) begin
        b_seen = 1'b1;
        if (--b_wait <= 0) s_axi_bready = 1'b1;
      end
      else if (!b_done && b_seen) begin
        fail("BVALID fell before the response was taken");
      end
      if (s_axi_arvalid && cap_arready) begin
        s_axi_arvalid = 1'b0;
        axi_ar_edge = cycle;
        axi_ar_symbols = model.n;
        axi_ar_ack = cap_ack;
      end
      if (!r_done && cap_rvalid && s_axi_rready) begin
        r_done = 1'b1;
        read_data = cap_rdata;
        axi_r_symbols = model.n;
        axi_r_edge = cycle;
      end
      else if (!r_done && cap_rvalid) begin
        if (r_seen && cap_rdata !== read_data) fail("RDATA changed while RVALID waited");
        r_seen = 1'b1;
        read_data = cap_rdata;
        if (--r_wait <= 0) s_axi_rready = 1'b1;
      end
      else if (!r_done && r_seen) begin
        fail("RVALID fell before the data was taken");
      end
      if (++guard > 100) begin
        fail($sformatf("AXI transfer to %h / %h got no response", write_address, read_address));
        axi_idle();
        return;
      end
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, unused);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_access(1'b0, '0, '0, 4'hF, 1'b1, address, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  longint      write_latency = 0;
  logic [31:0] unused_data;

  // Write so that the handshake falls on a given cfg_clk edge, with the
  // slave's latency measured on a write just before
  task automatic axi_write_at(logic [11:0] address, logic [31:0] data, longint target);
    if (cycle > target - write_latency - 2) begin
      fail($sformatf("write to %h cannot reach edge %0d", address, target));
      return;
    end
    while (cycle < target - write_latency - 2) @(negedge eq_clk);
    axi_write(address, data);
    if (write_edge != target) fail($sformatf("write to %h landed at edge %0d, not %0d", address, write_edge, target));
  endtask

  task automatic measure_write_latency();
    longint issued;
    cfg_step();
    issued = cycle;
    axi_access(1'b1, ADDR_PWR_SETTLE, 32'h4, 4'hF, 1'b0, '0, unused_data);
    write_latency = write_edge - issued - 2;
    note($sformatf("write handshake %0d cycles after the write is issued", write_latency + 2));
  endtask

  // ---------------------------------------------------------------------
  // power and resets

  task automatic wait_ack(bit level, int limit, string what);
    int guard;
    guard = 0;
    while (cap_ack !== level) begin
      @(negedge eq_clk);
      if (++guard > limit) begin
        fail($sformatf("pwr_on_ack did not become %0d %s", level, what));
        return;
      end
    end
  endtask

  task automatic power_up(int settle = 4);
    axi_write(ADDR_PWR_SETTLE, settle);
    cfg_step();
    pwr_on_req = 1'b1;
    wait_ack(1'b1, 2 * (switch_ramp + settle + 64) + 200, "after pwr_on_req");
    wait_cycles(4);
  endtask

  task automatic power_down();
    longint dropped;
    expect_cut();
    cfg_step();
    pwr_on_req = 1'b0;
    dropped = cycle;
    wait_ack(1'b0, 16, "after pwr_on_req fell");
    wait_cycles(8);
    if (cap_switch !== 1'b0) fail("pwr_switch_en still high after power-down");
    if (ack_fall_edge - dropped > 5) fail($sformatf("pwr_on_ack fell %0d cycles after pwr_on_req", ack_fall_edge - dropped));
    if (switch_fall_edge - ack_fall_edge != 4)
      fail($sformatf("pwr_switch_en fell %0d eq_clk cycles after pwr_on_ack, not two cfg_clk cycles", switch_fall_edge - ack_fall_edge));
  endtask

  task automatic start();
    eq_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axi_idle();
    adc_valid = 1'b0;
    adc_sample = '0;
    pcs_tx_valid = 1'b0;
    pcs_tx_symbol = '0;
    pwr_on_req = 1'b0;
    pwr_good = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    registers_reset();
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 32; j++) offset_seen[i][j] = 1'b0;
    stats_clear();
    wait_cycles(6);
    cfg_rst_n = 1'b1;
    eq_rst_n = 1'b1;
    wait_cycles(6);
    checks_armed = 1'b1;

    // The BIST engine keeps the macros idle for two cycles on each side of a
    // change of BIST_EN, one more than the datasheet asks.
    bo_sram_fault_pkg::bist_guard = 2;
  endtask

  // ---------------------------------------------------------------------
  // coefficient readback

  function automatic logic [10:0] selection(int pair, int filter, int source, int tap);
    return {5'(tap), 2'(source), 2'(filter), 2'(pair)};
  endfunction

  // Read a coefficient and compare it with the values of the last windows
  task automatic check_coef(logic [10:0] sel, bit quiet = 1'b1);
    logic [31:0] data;
    longint first;
    longint last;
    bit found;
    axi_write(ADDR_COEF_SEL, 32'(sel));
    wait_symbols(4);
    axi_read(ADDR_COEF_DATA, data);
    first = axi_ar_symbols - 3;
    last = axi_r_symbols - 1;
    if (first < 0) first = 0;
    found = 1'b0;
    for (longint m = first; m <= last; m++)
      if (m > model.n - 5 && data === 32'($signed(16'(model.coef_after(m, sel))))) found = 1'b1;
    if (!found)
      fail($sformatf("COEF_DATA for selection %h reads %h, model %0d after window %0d", sel, data,
                     model.coef_after(last, sel), last));
    else if (!quiet)
      note($sformatf("COEF_DATA selection %h reads %0d", sel, $signed(data)));
  endtask

  // ---------------------------------------------------------------------
  // error monitor readback

  function automatic logic [11:0] monitor_selection(int pair, int tap);
    return {1'b1, 5'(tap), 2'(stimulus.range(0, 3)), 2'(stimulus.range(0, 3)), 2'(pair)};
  endfunction

  // Read the selected monitor value, with the selection settled, and compare
  // it with the results that stood during the read
  task automatic read_monitor(int pair, int tap, output logic [31:0] data, input bit quiet = 1'b1);
    axi_read(ADDR_COEF_DATA, data);
    if (!monitor_match(data, pair, tap, axi_ar_edge - 2, axi_r_edge))
      fail($sformatf("monitor pair %0d TAP %0d reads %h after symbol %0d, model %0d (last period end at symbol %0d)",
                     pair, tap, data, axi_r_symbols - 1, model.monitor_value(pair, tap),
                     monitor_history[$].last_symbol));
    else if (!quiet)
      note($sformatf("monitor pair %0d TAP %0d reads %0d", pair, tap, data));
  endtask

  // Select a monitor value, let three windows pass, and read it
  task automatic check_monitor(int pair, int tap, bit quiet = 1'b1);
    logic [31:0] data;
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, tap)));
    wait_symbols(4);
    read_monitor(pair, tap, data, quiet);
  endtask

  // Every pair's result and the count
  task automatic check_monitor_all();
    for (int r = 0; r < PAIRS; r++) check_monitor(r, 0);
    check_monitor(stimulus.range(0, 3), 1);
    note($sformatf("monitor after symbol %0d: MSE %0d %0d %0d %0d, count %0d", model.n - 1, model.mon_mse[0],
                   model.mon_mse[1], model.mon_mse[2], model.mon_mse[3], model.mon_count));
  endtask

  // Pair whose result is largest, for reads that must tell it from zero
  function automatic int monitor_busiest();
    int best;
    best = 0;
    for (int r = 1; r < PAIRS; r++) if (model.mon_mse[r] > model.mon_mse[best]) best = r;
    return best;
  endfunction

  // Start a period of LENGTH 0 and run it until its result can be read
  task automatic monitor_period();
    int earlier;
    axi_write(ADDR_MON_CTRL, 32'h0);
    wait_symbols(1);
    earlier = periods_ended;
    while (periods_ended == earlier || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
  endtask

  // A read of COEF_DATA right after a reset of the datapath may show zero or
  // the reset selection's coefficient (f_0[0] = 4096), never a value from
  // before the reset. Tests that rely on this read a value before the reset
  // that is neither.
  function automatic void check_after_reset(logic [31:0] data, string what);
    if (data !== 32'h0 && data !== 32'h00001000)
      fail($sformatf("COEF_DATA reads %h %s, not zero or a value of the datapath after its reset", data, what));
  endfunction

  // ---------------------------------------------------------------------
  // BIST helpers

  logic [31:0] bist_status;
  longint      bist_start_edge;
  longint      bist_length;

  // Write START; the datapath is held from here on
  task automatic bist_start();
    expect_cut();
    axi_write(ADDR_BIST_CTRL, 32'h1);
    bist_hold = 1'b1;
    bist_start_edge = cycle;
  endtask

  // Poll BIST_STATUS until BUSY clears
  task automatic bist_wait();
    int polls;
    polls = 0;
    do begin
      axi_read(ADDR_BIST_STATUS, bist_status);
      if (++polls > 1000) begin
        fail("BIST did not finish");
        return;
      end
    end while (bist_status[0]);
    bist_length = cycle - bist_start_edge;
  endtask

  // Collect the result and let the datapath go
  task automatic bist_finish(output logic [31:0] status, output logic [31:0] flags);
    bist_wait();
    status = bist_status;
    axi_read(ADDR_BIST_FAIL, flags);
    wait_cycles(16);
    bist_hold = 1'b0;
  endtask

  task automatic bist_run(output logic [31:0] status, output logic [31:0] flags);
    bist_start();
    bist_finish(status, flags);
  endtask

  // Check the logged BIST accesses against the march: in each of M0 to M2
  // port B writes ~P, P, ~P at ascending addresses, and in each of M1 to M3
  // port A reads at descending addresses, crossing B's writes of M1 and M2
  // in the same cycles.
  function automatic void check_march();
    int macros;
    macros = bo_sram_fault_pkg::instances.size();
    for (int m = 0; m < macros; m++) begin
      bo_sram_fault_pkg::bist_access_t writes [$];
      bo_sram_fault_pkg::bist_access_t reads [$];
      int wrong;
      wrong = 0;
      foreach (bo_sram_fault_pkg::bist_log[i]) begin
        if (bo_sram_fault_pkg::bist_log[i].macro_index != m) continue;
        if (bo_sram_fault_pkg::bist_log[i].write && bo_sram_fault_pkg::bist_log[i].port_b) writes.push_back(bo_sram_fault_pkg::bist_log[i]);
        else if (!bo_sram_fault_pkg::bist_log[i].write && !bo_sram_fault_pkg::bist_log[i].port_b) reads.push_back(bo_sram_fault_pkg::bist_log[i]);
        else wrong++;
      end
      if (wrong > 0) fail($sformatf("macro %0d: %0d BIST accesses on the wrong port", m, wrong));
      if (writes.size() != 3 * 256 || reads.size() != 3 * 256) begin
        fail($sformatf("macro %0d: %0d BIST writes and %0d reads, not 768 each", m, writes.size(), reads.size()));
        continue;
      end
      for (int e = 0; e < 3; e++)
        for (int i = 0; i < 256; i++) begin
          logic [31:0] pattern;
          pattern = i[0] ? 32'hAAAAAAAA : 32'h55555555;
          if (e != 1) pattern = ~pattern;
          if (writes[256 * e + i].address != i || writes[256 * e + i].data !== pattern) wrong++;
          if (reads[256 * e + i].address != 255 - i) wrong++;
          if (e > 0 && reads[256 * (e - 1) + i].stamp != writes[256 * e + i].stamp) wrong++;
        end
      if (wrong > 0) fail($sformatf("macro %0d: %0d BIST accesses off the march", m, wrong));
    end
    bo_sram_fault_pkg::bist_log.delete();
  endfunction

  // Fail flag of a macro from its instance path. The wrappers are named as
  // in the floorplan: u_ram_c<r><h> for C(r, h), u_ram_d<r> for D(r), and
  // u_ram_h0 and u_ram_h1 for the transmit history.
  function automatic int flag_of(string path);
    string name;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      name = path.substr(i, i + 7);
      if (name.substr(0, 6) == "u_ram_c" && i + 9 <= path.len()) begin
        name = path.substr(i, i + 8);
        if (name[7] >= "0" && name[7] <= "3" && name[8] >= "0" && name[8] <= "1")
          return 2 * (name[7] - "0") + (name[8] - "0");
      end
      if (name.substr(0, 6) == "u_ram_d" && name[7] >= "0" && name[7] <= "3") return 8 + (name[7] - "0");
      if (name == "u_ram_h0") return 12;
      if (name == "u_ram_h1") return 13;
    end
    return -1;
  endfunction

  function automatic string macro_name(int flag);
    if (flag < 8) return $sformatf("u_ram_c%0d%0d", flag / 2, flag % 2);
    if (flag < 12) return $sformatf("u_ram_d%0d", flag - 8);
    return $sformatf("u_ram_h%0d", flag - 12);
  endfunction

  // ---------------------------------------------------------------------
  // tests

  // Sustained training on all pairs with every tap adapting
  task automatic test_workload();
    real spacing;
    watchdog_cycles = 60000;
    power_up();
    note("far end silent, canceller learning");
    axi_write(ADDR_CTRL, 32'h02);
    axi_write(ADDR_STEP, 32'h000);
    source_start(0);
    wait_symbols(100);
    note("two-level training, every filter adapting");
    source_phase = 1;
    axi_write(ADDR_CTRL, 32'h17);
    axi_write(ADDR_STEP, 32'h114);
    wait_symbols(200);
    note("PAM-16 data, every tap adapting");
    source_phase = 2;
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h336);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_symbols(600);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    source_stop();
    drain();
    if (valid_count < 2) begin
      fail("no outputs to measure");
      return;
    end
    spacing = real'(valid_last - valid_first) / real'(valid_count - 1);
    note($sformatf("%0d outputs, mean spacing %0.3f cycles", valid_count, spacing));
    $display("FIGURE cycles_per_symbol %0.3f", spacing);
  endtask

  // Every register: reset values, access types, unmapped addresses and collisions
  task automatic test_regs();
    logic [31:0] data;
    logic [11:0] unmapped [8];
    watchdog_cycles = 30000;

    note("reset values");
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h00000007);
    expect_read(ADDR_STEP, 32'h00000AAC);
    expect_read(ADDR_STATUS, 32'h00000000);
    expect_read(ADDR_PWR_SETTLE, 32'h00000040);
    expect_read(ADDR_PWR_TIMEOUT, 32'h00001000);
    expect_read(ADDR_BIST_CTRL, 32'h00000000);
    expect_read(ADDR_BIST_STATUS, 32'h00000000);
    expect_read(ADDR_BIST_FAIL, 32'h00000000);
    expect_read(ADDR_COEF_SEL, 32'h00000000);
    expect_read(ADDR_COEF_DATA, 32'h00000000);
    expect_read(ADDR_MON_CTRL, 32'h00000004);

    note("writable bits");
    axi_write(ADDR_CTRL, 32'hFFFFFFFF);
    expect_read(ADDR_CTRL, 32'h0000003F);
    axi_write(ADDR_STEP, 32'hFFFFFFFF);
    expect_read(ADDR_STEP, 32'h00000FFF);
    axi_write(ADDR_PWR_SETTLE, 32'hFFFFFFFF);
    expect_read(ADDR_PWR_SETTLE, 32'h0000FFFF);
    axi_write(ADDR_PWR_TIMEOUT, 32'hFFFFFFFF);
    expect_read(ADDR_PWR_TIMEOUT, 32'h0000FFFF);
    axi_write(ADDR_COEF_SEL, 32'hFFFFFFFF);
    expect_read(ADDR_COEF_SEL, 32'h00000FFF);
    axi_write(ADDR_MON_CTRL, 32'hFFFFFFFF);
    expect_read(ADDR_MON_CTRL, 32'h00000007);
    axi_write(ADDR_COEF_SEL, 32'h00000800);
    expect_read(ADDR_COEF_SEL, 32'h00000800);
    axi_write(ADDR_MON_CTRL, 32'hFFFFFFF8);
    expect_read(ADDR_MON_CTRL, 32'h00000000);
    axi_write(ADDR_CTRL, 32'h00000000);
    expect_read(ADDR_CTRL, 32'h00000000);
    axi_write(ADDR_STEP, 32'h00000123);
    expect_read(ADDR_STEP, 32'h00000123);
    axi_write(ADDR_PWR_SETTLE, 32'h0000A5C3);
    expect_read(ADDR_PWR_SETTLE, 32'h0000A5C3);
    axi_write(ADDR_PWR_TIMEOUT, 32'h00003C5A);
    expect_read(ADDR_PWR_TIMEOUT, 32'h00003C5A);
    axi_write(ADDR_COEF_SEL, 32'h00000555);
    expect_read(ADDR_COEF_SEL, 32'h00000555);
    axi_write(ADDR_MON_CTRL, 32'h00000002);
    expect_read(ADDR_MON_CTRL, 32'h00000002);

    note("write strobes are ignored");
    axi_write(ADDR_CTRL, 32'h00000015, 4'h0);
    expect_read(ADDR_CTRL, 32'h00000015);
    axi_write(ADDR_STEP, 32'h00000ABC, 4'h2);
    expect_read(ADDR_STEP, 32'h00000ABC);

    note("read-only and write-only registers");
    axi_write(ADDR_ID, 32'h00000000);
    expect_read(ADDR_ID, ID_VALUE);
    axi_write(ADDR_STATUS, 32'hFFFFFFEF);
    expect_read(ADDR_STATUS, 32'h00000000);
    axi_write(ADDR_BIST_STATUS, 32'hFFFFFFFF);
    expect_read(ADDR_BIST_STATUS, 32'h00000000);
    axi_write(ADDR_BIST_FAIL, 32'hFFFFFFFF);
    expect_read(ADDR_BIST_FAIL, 32'h00000000);
    axi_write(ADDR_COEF_DATA, 32'hFFFFFFFF);
    expect_read(ADDR_COEF_DATA, 32'h00000000);
    note("BIST start while Off is ignored");
    axi_write(ADDR_BIST_CTRL, 32'h00000001);
    wait_cycles(40);
    expect_read(ADDR_BIST_STATUS, 32'h00000000);
    expect_read(ADDR_BIST_CTRL, 32'h00000000);

    note("unmapped addresses");
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFFFFFF);
      expect_read(unmapped[i], 32'h00000000);
    end
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h00000015);
    expect_read(ADDR_STEP, 32'h00000ABC);
    expect_read(ADDR_STATUS, 32'h00000000);
    expect_read(ADDR_PWR_SETTLE, 32'h0000A5C3);
    expect_read(ADDR_PWR_TIMEOUT, 32'h00003C5A);
    expect_read(ADDR_BIST_STATUS, 32'h00000000);
    expect_read(ADDR_COEF_SEL, 32'h00000555);
    expect_read(ADDR_MON_CTRL, 32'h00000002);

    note("the two low address bits are ignored");
    axi_write(ADDR_CTRL | 12'h3, 32'h00000025);
    expect_read(ADDR_CTRL | 12'h1, 32'h00000025);
    axi_write(ADDR_PWR_SETTLE | 12'h2, 32'h00000077);
    expect_read(ADDR_PWR_SETTLE | 12'h3, 32'h00000077);
    expect_read(ADDR_ID | 12'h2, ID_VALUE);
    axi_write(ADDR_MON_CTRL | 12'h1, 32'h00000005);
    expect_read(ADDR_MON_CTRL | 12'h2, 32'h00000005);
    axi_write(ADDR_CTRL, 32'h00000015);
    axi_write(ADDR_PWR_SETTLE, 32'h0000A5C3);

    note("write and read of one register in one cycle");
    axi_access(1'b1, ADDR_PWR_SETTLE, 32'h00001234, 4'hF, 1'b1, ADDR_PWR_SETTLE, data);
    if (data !== 32'h00001234) fail($sformatf("read beside a write returned %h, not the new value", data));
    if (axi_ar_edge < axi_b_edge) fail("read accepted before the write response");
    axi_access(1'b1, ADDR_CTRL, 32'h0000002A, 4'hF, 1'b1, ADDR_CTRL, data);
    if (data !== 32'h0000002A) fail($sformatf("CTRL read beside a write returned %h", data));
    if (axi_ar_edge < axi_b_edge) fail("CTRL read accepted before the write response");
    axi_access(1'b1, ADDR_MON_CTRL, 32'h00000003, 4'hF, 1'b1, ADDR_MON_CTRL, data);
    if (data !== 32'h00000003) fail($sformatf("MON_CTRL read beside a write returned %h", data));
    if (axi_ar_edge < axi_b_edge) fail("MON_CTRL read accepted before the write response");

    note("slow response acceptance");
    axi_ready_delay = 3;
    axi_write(ADDR_STEP, 32'h00000456);
    expect_read(ADDR_STEP, 32'h00000456);
    axi_ready_delay = 0;

    note("registers while On");
    axi_write(ADDR_CTRL, 32'h00000007);
    axi_write(ADDR_STEP, 32'h00000AAC);
    power_up();
    expect_read(ADDR_STATUS, 32'h0000000D);
    axi_write(ADDR_STATUS, 32'hFFFFFFEF);
    expect_read(ADDR_STATUS, 32'h0000000D);
    source_start(2);
    wait_symbols(8);
    note("coefficient readback, in and out of range");
    check_coef(selection(0, FILTER_FFE, 0, 0), 1'b0);
    check_coef(selection(1, FILTER_FFE, 0, 7));
    check_coef(selection(2, FILTER_FFE, 0, 8));
    check_coef(selection(3, FILTER_CANC, 2, 31));
    check_coef(selection(0, FILTER_CANC, 3, 0));
    check_coef(selection(1, FILTER_DFE1, 3, 0));
    check_coef(selection(2, FILTER_TAIL, 1, 2));
    check_coef(selection(3, FILTER_TAIL, 0, 17));
    check_coef(selection(0, FILTER_TAIL, 2, 1));
    check_coef(selection(1, FILTER_TAIL, 3, 18));
    check_coef(selection(2, FILTER_TAIL, 3, 31));

    note("monitor readback before the first period ends, and TAP 2 to 31");
    axi_write(ADDR_MON_CTRL, 32'h00000000);
    for (int tap = 0; tap < 32; tap += (tap < 4) ? 1 : 9) check_monitor(tap % PAIRS, tap, tap >= 2);
    if (periods_ended > 0) fail("a monitor period ended in the register test");
    source_stop();
    drain();
  endtask

  // Memory BIST: pass, every macro faulted, and runs cut by power, reset and training
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] flags;
    longint clean_length;
    int flag_seen [14];
    int flag;
    int pair;
    logic [31:0] data;
    watchdog_cycles = 200000;

    note($sformatf("%0d macros", bo_sram_fault_pkg::instances.size()));
    if (bo_sram_fault_pkg::instances.size() != 14) fail("the design does not hold 14 macros");
    foreach (flag_seen[i]) flag_seen[i] = 0;
    foreach (bo_sram_fault_pkg::instances[i]) begin
      flag = flag_of(bo_sram_fault_pkg::instances[i]);
      if (flag < 0) fail({"no fail flag is known for ", bo_sram_fault_pkg::instances[i]});
      else flag_seen[flag]++;
    end
    foreach (flag_seen[i]) if (flag_seen[i] != 1) fail($sformatf("fail flag %0d belongs to %0d macros", i, flag_seen[i]));

    note("start during power-up is ignored");
    switch_ramp = 60;
    axi_write(ADDR_PWR_SETTLE, 32'd8);
    cfg_step();
    pwr_on_req = 1'b1;
    source_start(2);
    wait_cycles(40);
    axi_write(ADDR_BIST_CTRL, 32'h1);
    wait_cycles(30);
    expect_read(ADDR_BIST_STATUS, 32'h0);
    source_stop();
    wait_ack(1'b1, 2000, "during the first power-up");
    switch_ramp = 12;
    wait_cycles(8);
    expect_read(ADDR_BIST_STATUS, 32'h0);
    source_start(2);
    wait_symbols(20);
    source_stop();
    drain();

    note("clean run, with every BIST access logged");
    bo_sram_fault_pkg::bist_logging = 1'b1;
    bist_run(status, flags);
    bo_sram_fault_pkg::bist_logging = 1'b0;
    check_march();
    clean_length = bist_length;
    if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("clean BIST: status %h flags %h", status, flags));
    if (clean_length < 1024) fail($sformatf("a run of %0d cycles is too short for the march", clean_length));
    note($sformatf("clean run seen done after %0d cycles", clean_length));

    note("retrain right after the run");
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h224);
    source_start(2, 1);
    wait_symbols(60);

    note("a monitor period before the next run");
    monitor_period();
    check_monitor_all();
    pair = monitor_busiest();
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, 0)));
    wait_symbols(40);
    read_monitor(pair, 0, data);
    if (data === 32'h0 || data === 32'h00001000) fail("bench: no monitor result to tell from a reset value");

    note("start during training in mid-period, symbols offered during the run");
    source_stop();
    bist_start();
    wait_cycles(16);
    source_start(2);
    expect_read(ADDR_COEF_DATA, 32'h0);
    wait_cycles(400);
    source_stop();
    bist_wait();
    axi_read(ADDR_COEF_DATA, data);
    check_after_reset(data, "right after a BIST run");
    status = bist_status;
    axi_read(ADDR_BIST_FAIL, flags);
    wait_cycles(16);
    bist_hold = 1'b0;
    if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("BIST during training: status %h flags %h", status, flags));
    source_start(2, 2);
    wait_symbols(4);
    read_monitor(pair, 0, data);
    check_monitor(pair ^ 1, 1);
    while (model.mon_count == 0 || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
    if (model.mon_count != 1 || monitor_history[$].last_symbol != 255)
      fail("bench: the first period after the BIST run is not symbols 0 to 255");
    check_monitor_all();
    source_stop();
    drain();

    note("a stuck cell in each macro");
    for (int target = 0; target < 14; target++) begin
      int address;
      int bit_index;
      bit value;
      address = stimulus.range(0, 255);
      bit_index = stimulus.range(0, 31);
      value = stimulus.range(0, 1);
      bo_sram_fault_pkg::plant(macro_name(target), address, bit_index, value);
      bist_run(status, flags);
      bo_sram_fault_pkg::clear();
      if (status[3:0] !== 4'b1010 || flags !== (32'h1 << target))
        fail($sformatf("fault in %s at word %0d bit %0d: status %h flags %h", macro_name(target), address, bit_index,
                       status, flags));
    end
    bist_run(status, flags);
    if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("run after the faults: status %h flags %h", status, flags));

    note("a second start while busy is ignored");
    bist_start();
    wait_cycles(200);
    axi_write(ADDR_BIST_CTRL, 32'h1);
    bist_finish(status, flags);
    if (status[3:0] !== 4'b0010) fail($sformatf("run with a second start: status %h", status));
    if (bist_length > clean_length + 16) fail($sformatf("the second start restarted the run: %0d cycles", bist_length));

    note("eq_rst_n during the run");
    bist_start();
    wait_cycles(300);
    eq_rst_n = 1'b0;
    wait_cycles(3);
    eq_rst_n = 1'b1;
    bist_finish(status, flags);
    if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("run with eq_rst_n: status %h flags %h", status, flags));
    if (bist_length > clean_length + 16 || bist_length < clean_length - 16)
      fail($sformatf("eq_rst_n changed the run length: %0d cycles against %0d", bist_length, clean_length));
    source_start(2, 3);
    wait_symbols(40);
    source_stop();
    drain();

    note("power-down during the run, with a fault already found");
    bo_sram_fault_pkg::plant("u_ram_d2", 200, 5, 1'b1);
    bist_start();
    wait_cycles(800);
    power_down();
    bo_sram_fault_pkg::clear();
    bist_hold = 1'b0;
    expect_read(ADDR_BIST_STATUS, 32'h00000004);
    expect_read(ADDR_BIST_FAIL, 32'h00000000);
    power_up();
    expect_read(ADDR_BIST_STATUS, 32'h00000004);

    note("pwr_good lost during the run");
    bist_start();
    wait_cycles(500);
    expect_cut();
    switch_fault = 1'b1;
    wait_ack(1'b0, 16, "after pwr_good fell");
    wait_cycles(16);
    switch_fault = 1'b0;
    bist_hold = 1'b0;
    expect_read(ADDR_BIST_STATUS, 32'h00000004);
    expect_read(ADDR_STATUS, 32'h00000010);
    axi_write(ADDR_STATUS, 32'h00000010);
    wait_ack(1'b1, 400, "after PWR_ERROR was cleared");
    wait_cycles(8);

    note("START in the cycle that the sequencer leaves On, and one cycle later");
    measure_write_latency();
    for (int late = 0; late < 2; late++) begin
      longint down;
      logic [31:0] earlier;
      axi_read(ADDR_BIST_STATUS, earlier);
      cfg_step();
      down = cycle + 2 * (write_latency / 2) + 8;
      fork
        axi_write_at(ADDR_BIST_CTRL, 32'h1, down + 2 * late);
        begin
          while (cycle < down - 2) @(negedge eq_clk);
          expect_cut();
          pwr_on_req = 1'b0;
        end
      join
      wait_ack(1'b0, 16, "after pwr_on_req fell");
      wait_cycles(20);
      if (ack_fall_edge != down + 1) fail($sformatf("the sequencer left On at edge %0d, not %0d", ack_fall_edge - 1, down));
      expect_read(ADDR_BIST_STATUS, late ? earlier : 32'h00000004);
      power_up();
      if (!late) begin
        bist_run(status, flags);
        if (status[3:0] !== 4'b0010) fail($sformatf("run before the late start: status %h", status));
      end
    end

    note("run after the aborts, then training");
    bist_run(status, flags);
    if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("final run: status %h flags %h", status, flags));
    source_start(2, 1);
    wait_symbols(100);
    source_stop();
    drain();
  endtask

  // Each reset alone, both together, in mid-traffic and across transfers
  task automatic test_resets();
    logic [31:0] data;
    watchdog_cycles = 200000;
    power_up();
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h224);
    source_start(2);
    wait_symbols(60);
    resets_monitor();

    note("eq_rst_n alone at minimum length in every cycle of a window");
    for (int offset = 0; offset < 32; offset++) begin
      wait_accept();
      wait_cycles(offset);
      pulse_eq_reset(2, (offset % 3) + 1, offset % 4 == 0);
      wait_symbols(4);
    end

    note("coefficient readback after the resets");
    check_coef(selection(1, FILTER_FFE, 0, 0));
    check_coef(selection(2, FILTER_CANC, 1, 6));
    check_coef(selection(3, FILTER_DFE1, 0, 0));
    check_coef(selection(0, FILTER_TAIL, 3, 9));

    note("eq_rst_n alone with random lengths and AXI traffic during it");
    for (int i = 0; i < 6; i++) begin
      wait_cycles(stimulus.range(0, 63));
      eq_rst_n_low(stimulus.range(2, 6));
      wait_symbols(6);
    end

    note("eq_rst_n in each cycle of a register transfer");
    for (int offset = 0; offset < 8; offset++) begin
      wait_accept();
      fork
        axi_write(ADDR_CTRL, (offset % 2) ? 32'h27 : 32'h17);
        begin
          wait_cycles(offset);
          pulse_eq_reset(2, 3, 1'b1);
        end
      join
      wait_symbols(6);
    end

    note("cfg_rst_n alone in mid-traffic, with a read in the first cycle after it");
    for (int offset = 0; offset < 8; offset++) begin
      if (offset > 0) restart_traffic();
      wait_accept();
      fork
        axi_write(ADDR_STEP, 32'h335);
        begin
          wait_cycles(offset);
          pulse_cfg_reset(1'b0);
        end
      join
      registers_checked();
    end

    note("eq_rst_n in each cycle of a coefficient readback");
    restart_traffic();
    for (int offset = 0; offset < 8; offset++) begin
      wait_accept();
      fork
        axi_read(ADDR_COEF_DATA, data);
        begin
          wait_cycles(offset);
          pulse_eq_reset(2, 3, 1'b0);
        end
      join
      wait_symbols(4);
    end
    source_stop();

    note("both resets at minimum length from a random state, in each cycle of a transfer");
    for (int offset = 0; offset < 8; offset++) begin
      restart_traffic();
      wait_cycles(stimulus.range(0, 40));
      bo_sram_fault_pkg::scramble();
      fork
        axi_write(ADDR_CTRL, 32'h17);
        begin
          wait_cycles(offset);
          fork
            pulse_cfg_reset(1'b1);
            pulse_eq_reset(2, 3, 1'b0);
          join
        end
      join
      registers_checked();
    end
    restart_traffic();
    wait_symbols(60);
    source_stop();
    drain();
  endtask

  // Drive eq_rst_n low for length cycles, then offer a symbol and a transmit code
  // in the first cycles after it ends, which must be ignored, and at the third
  // cycle, which is taken.
  task automatic pulse_eq_reset(int length, int access, bit scramble_memories);
    @(negedge eq_clk);
    if (scramble_memories) bo_sram_fault_pkg::scramble();
    eq_rst_n = 1'b0;
    repeat (length - 1) @(negedge eq_clk);
    force_tx_edge = cycle + 1 + access;
    force_adc_edge = cycle + 1 + access;
    force_adc_second = (access < 3) ? cycle + 4 : -1;
    @(negedge eq_clk);
    eq_rst_n = 1'b1;
  endtask

  task automatic eq_rst_n_low(int length);
    logic [31:0] data;
    @(negedge eq_clk);
    eq_rst_n = 1'b0;
    fork
      repeat (length) @(negedge eq_clk);
      axi_read(ADDR_PWR_SETTLE, data);
    join
    eq_rst_n = 1'b1;
  endtask

  // Drive cfg_rst_n low for two cfg_clk cycles and check the port in the cycle after
  task automatic pulse_cfg_reset(bit scramble_memories, logic [11:0] first_address = ADDR_CTRL);
    do @(negedge eq_clk); while (cfg_clk !== 1'b0);
    expect_cut();
    if (scramble_memories) bo_sram_fault_pkg::scramble();
    cfg_rst_n = 1'b0;
    pwr_on_req = 1'b0;
    wait_cycles(1);
    if (cap_ack !== 1'b0 || cap_switch !== 1'b0) fail("pwr_on_ack or pwr_switch_en still high in cfg_rst_n");
    wait_cycles(3);
    cfg_rst_n = 1'b1;
    axi_idle();
    first_read_start(first_address);
    wait_cycles(1);
    if (cap_arready !== 1'b0) fail("AXI read accepted in the first cfg_clk cycle after cfg_rst_n");
  endtask

  // Offer a read address from this cycle on
  task automatic first_read_start(logic [11:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    first_read_address = address;
    first_read_pending = 1'b1;
  endtask

  task automatic first_read_finish(output logic [31:0] data);
    int guard;
    guard = 0;
    data = 'x;
    while (first_read_pending) begin
      cfg_step();
      if (s_axi_arvalid && cap_arready) begin
        s_axi_arvalid = 1'b0;
        axi_ar_edge = cycle;
      end
      if (cap_rvalid && s_axi_rready) begin
        data = cap_rdata;
        axi_r_edge = cycle;
        first_read_pending = 1'b0;
      end
      if (++guard > 50) begin
        fail($sformatf("read of %h after a reset got no response", first_read_address));
        first_read_pending = 1'b0;
        axi_idle();
      end
    end
  endtask

  // Finish the read begun after cfg_rst_n and check the reset values
  task automatic registers_checked();
    logic [31:0] data;
    first_read_finish(data);
    if (first_read_address == ADDR_CTRL && data !== 32'h7) fail($sformatf("CTRL after cfg_rst_n reads %h", data));
    if (first_read_address == ADDR_COEF_DATA && data !== 32'h0) fail($sformatf("COEF_DATA after cfg_rst_n reads %h", data));
    expect_read(ADDR_STEP, 32'hAAC);
    expect_read(ADDR_PWR_SETTLE, 32'h40);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_COEF_SEL, 32'h0);
    expect_read(ADDR_MON_CTRL, 32'h4);
    source_stop();
  endtask

  // eq_rst_n and then cfg_rst_n alone in mid-period, each with a read of a
  // monitor result in the first cfg_clk cycle after the reset
  task automatic resets_monitor();
    logic [31:0] earlier;
    logic [31:0] data;
    longint released;
    int pair;
    int ended;
    note("eq_rst_n in mid-period, with a read of the monitor in the first cycle after it");
    monitor_period();
    check_monitor_all();
    pair = monitor_busiest();
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, 0)));
    wait_symbols(100);
    read_monitor(pair, 0, earlier);
    if (earlier === 32'h0 || earlier === 32'h00001000) fail("bench: no monitor result to tell from a reset value");
    do @(negedge eq_clk); while (cfg_clk !== 1'b0);
    eq_rst_n = 1'b0;
    wait_cycles(2);
    eq_rst_n = 1'b1;
    released = cycle + 1;
    first_read_start(ADDR_COEF_DATA);
    first_read_finish(data);
    note($sformatf("address taken %0d cycles after eq_rst_n rose, COEF_DATA reads %h", axi_ar_edge - released + 1, data));
    check_after_reset(data, "in the first cycle after eq_rst_n");
    ended = periods_ended;
    wait_symbols(4);
    read_monitor(pair, 0, data);
    check_monitor(pair ^ 1, 1);
    while (periods_ended == ended || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
    if (model.mon_count != 1 || monitor_history[$].last_symbol != 255)
      fail("bench: the first period after eq_rst_n is not symbols 0 to 255");
    check_monitor_all();

    note("cfg_rst_n in On in mid-period, with a read of COEF_DATA in the first cycle after it");
    pair = monitor_busiest();
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, 0)));
    wait_symbols(100);
    read_monitor(pair, 0, earlier);
    wait_accept();
    pulse_cfg_reset(1'b0, ADDR_COEF_DATA);
    registers_checked();
    restart_traffic();
    check_monitor(pair, 0);
    check_monitor(pair, 1);
  endtask

  task automatic restart_traffic();
    power_up();
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h224);
    source_start(2);
    wait_symbols(40);
  endtask

  task automatic wait_accept();
    longint seen;
    seen = accepted;
    while (accepted == seen) @(negedge eq_clk);
  endtask

  // Transmit codes from 0 to 31 cycles ahead of their symbol
  task automatic test_txsweep();
    watchdog_cycles = 60000;
    power_up();
    note("canceller learning with a large step");
    axi_write(ADDR_CTRL, 32'h02);
    axi_write(ADDR_STEP, 32'h000);
    source_start(0);
    wait_symbols(80);
    axi_write(ADDR_CTRL, 32'h07);
    axi_write(ADDR_STEP, 32'h111);
    source_phase = 2;
    for (int lead = 0; lead < 32; lead++) begin
      lead_min = lead;
      lead_max = lead;
      double_percent = (lead % 4 == 3) ? 100 : 0;
      wait_symbols(6);
    end
    note("random leads with second codes");
    lead_min = 0;
    lead_max = 31;
    double_percent = 30;
    wait_symbols(100);
    source_stop();
    drain();
  endtask

  // Irregular gaps and pulses too early to be taken
  task automatic test_irregular();
    watchdog_cycles = 80000;
    power_up();
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h335);
    axi_write(ADDR_MON_CTRL, 32'h0);
    monitor_follow = 1'b1;
    note("irregular gaps with early pulses");
    gap_min = 32;
    gap_max = 90;
    early_percent = 50;
    double_percent = 15;
    source_start(2);
    wait_monitored(250);
    note("gaps of 32 and 33");
    gap_max = 33;
    wait_monitored(150);
    note("a long pause");
    source_stop();
    wait_cycles(700);
    gap_max = 64;
    source_start(2);
    wait_monitored(120);
    monitor_catch_up();
    monitor_follow = 1'b0;
    note($sformatf("%0d monitor periods compared", periods_compared));
    if (periods_compared < 2) fail("fewer than 2 monitor periods ended with irregular gaps");
    source_stop();
    drain();
  endtask

  // Drive the FFE coefficients and the outputs into saturation
  task automatic test_saturate();
    watchdog_cycles = 260000;
    power_up();
    note("canceller set near one level with a constant transmit code");
    adc_fixed_on = 1'b1;
    adc_fixed = '{0, 0, 0, 0};
    tx_fixed = '{15, 15, 15, 15};
    axi_write(ADDR_CTRL, 32'h22);
    axi_write(ADDR_STEP, 32'h060);
    source_start(2);
    wait_symbols(40);
    note("FFE driven towards unreachable targets on small samples");
    axi_write(ADDR_CTRL, 32'h11);
    axi_write(ADDR_STEP, 32'h000);
    adc_fixed = '{25, 25, -25, -25};
    wait_symbols(1550);
    for (int r = 0; r < PAIRS; r++)
      for (int k = 0; k < FFE_TAPS; k++)
        if (model.f[r][k] != ((r < 2) ? 32767 : -32768))
          fail($sformatf("model FFE %0d tap %0d at %0d, not saturated", r, k, model.f[r][k]));
    check_coef(selection(0, FILTER_FFE, 0, 0), 1'b0);
    check_coef(selection(1, FILTER_FFE, 0, 7), 1'b0);
    check_coef(selection(2, FILTER_FFE, 0, 0), 1'b0);
    check_coef(selection(3, FILTER_FFE, 0, 5), 1'b0);
    note("outputs at full scale with the coefficients frozen");
    axi_write(ADDR_CTRL, 32'h18);
    adc_fixed = '{2047, -2048, 2047, -2048};
    wait_symbols(12);
    if (model.sample[0] != 511 || model.code[0] != 15 || model.sample[1] != -512 || model.code[1] != 0 ||
        model.sample[2] != -512 || model.code[2] != 0 || model.sample[3] != 511 || model.code[3] != 15)
      fail("outputs not at their limits");

    note("monitor of an error held at the clamp");
    monitor_period();
    for (int r = 0; r < PAIRS; r++) begin
      if (model.mon_mse[r] != MONITOR_CLAMP * MONITOR_CLAMP)
        fail($sformatf("model monitor of pair %0d at %0d, not at the clamp", r, model.mon_mse[r]));
      check_monitor(r, 0, 1'b0);
    end
    check_monitor(0, 1, 1'b0);
    selection_change(monitor_selection(1, 0), {1'b0, selection(2, FILTER_FFE, 0, 3)});
    selection_change({1'b0, selection(3, FILTER_FFE, 0, 6)}, monitor_selection(0, 0));
    adc_fixed = '{-2048, 2047, -2048, 2047};
    wait_symbols(12);
    saturate_lanes();
    saturate_post_cursor(2, 3, 0, 1);
    saturate_post_cursor(0, 1, 2, 3);
    source_stop();
    drain();
    adc_fixed_on = 1'b0;
    tx_fixed = '{-1, -1, -1, -1};
    tx_binary = 1'b0;
  endtask

  // Write the model's canceller and tail coefficients into the macros:
  // canceller tap k = 4i + m of stream t at address 8t + i of C(r, m / 2),
  // tail tap k = 2 + 2i + m of pair p at address 8p + i of D(r), lane m odd
  // in the upper half-word. The datapath must be idle, because the words
  // land at the next clock edge.
  task automatic macros_from_model();
    for (int r = 0; r < PAIRS; r++)
      for (int address = 0; address < 32; address++) begin
        int source;
        int i;
        source = address / 8;
        i = address % 8;
        for (int h = 0; h < 2; h++)
          bo_sram_fault_pkg::preload($sformatf("u_ram_c%0d%0d", r, h), address,
                                     {16'(model.c[r][source][4 * i + 2 * h + 1]), 16'(model.c[r][source][4 * i + 2 * h])});
        bo_sram_fault_pkg::preload($sformatf("u_ram_d%0d", r), address,
                                   {16'(model.w[r][source][3 + 2 * i]), 16'(model.w[r][source][2 + 2 * i])});
      end
    wait_cycles(4);
  endtask

  function automatic void clear_macro_coefficients();
    for (int r = 0; r < PAIRS; r++)
      for (int p = 0; p < PAIRS; p++) begin
        for (int k = 0; k < CANC_TAPS; k++) model.c[r][p][k] = 0;
        for (int k = 0; k <= TAIL_LAST; k++) model.w[r][p][k] = 0;
      end
  endfunction

  function automatic int limit(int direction);
    return (direction > 0) ? 32767 : -32768;
  endfunction

  typedef struct {
    int pair;
    int filter;
    int source;
    int tap;
    int value;
  } loaded_t;

  // The saturated FFE holds pairs 0 and 1 far below their two-level target
  // and pairs 2 and 3 far above it, so every update of a pair moves the same
  // way. Taps loaded at the limit in that direction must stay clamped there.
  // Each canceller lane gets a tap on stream 0 (level +1) and one on stream 1
  // (level -1), and each DFE lane one on a decision pair below 2 (level -15)
  // and one above (level +15), so every lane meets both limits.
  task automatic saturate_lanes();
    loaded_t loaded [$];
    loaded_t item;
    int push;
    int wrong;
    note("canceller and tail taps pushed against both limits");
    adc_fixed = '{-2048, -2048, -2048, -2048};
    tx_fixed = '{8, 7, 8, 7};
    wait_symbols(36);
    source_stop();
    drain();

    // load one tap per lane and level sign at its limit
    for (int r = 0; r < PAIRS; r++) begin
      push = (r < 2) ? 1 : -1;
      item.pair = r;
      item.filter = FILTER_CANC;
      for (int m = 0; m < 4; m++)
        for (int t = 0; t < 2; t++) begin
          item.source = t;
          item.tap = 4 * (2 * t + 1) + m;
          item.value = limit((t == 0) ? push : -push);
          loaded.push_back(item);
        end
      item.filter = FILTER_TAIL;
      for (int m = 0; m < 2; m++)
        for (int p = m; p < PAIRS; p += 2) begin
          item.source = p;
          item.tap = 2 + 2 * p + m;
          item.value = limit((p < 2) ? -push : push);
          loaded.push_back(item);
        end
    end
    clear_macro_coefficients();
    foreach (loaded[i]) begin
      if (loaded[i].filter == FILTER_CANC) model.c[loaded[i].pair][loaded[i].source][loaded[i].tap] = loaded[i].value;
      else model.w[loaded[i].pair][loaded[i].source][loaded[i].tap] = loaded[i].value;
    end
    macros_from_model();

    // adapt the canceller and the DFE
    axi_write(ADDR_CTRL, 32'h16);
    axi_write(ADDR_STEP, 32'h000);
    source_start(2);
    wait_symbols(16);
    check_coef(selection(0, FILTER_CANC, 0, 6), 1'b0);
    check_coef(selection(1, FILTER_CANC, 1, 15), 1'b0);
    check_coef(selection(2, FILTER_TAIL, 0, 2), 1'b0);
    check_coef(selection(3, FILTER_TAIL, 3, 9), 1'b0);
    wrong = 0;
    foreach (loaded[i])
      if (model.coef_now(selection(loaded[i].pair, loaded[i].filter, loaded[i].source, loaded[i].tap)) != loaded[i].value)
        wrong++;
    if (wrong > 0) fail($sformatf("%0d of %0d loaded taps left their limits in the model", wrong, loaded.size()));
  endtask

  // Drive the first post-cursor coefficients of two target pairs into both
  // limits. The frozen canceller makes the decisions of the two tracking
  // pairs follow the common transmit level s[n], one of them inverted, and
  // adds +-s[n-1] to the targets at twice the reach of their first
  // post-cursor taps. Those taps then step by 15 towards a limit in every
  // window, while the tail taps see older, independent levels and only
  // wander. This takes about 2,200 windows per call.
  task automatic saturate_post_cursor(int leading, int inverted, int target_a, int target_b);
    int tracking [2];
    int targets [2];
    int reached;
    int windows;
    note($sformatf("first post-cursor taps of pairs %0d and %0d driven to their limits", target_a, target_b));
    source_stop();
    drain();
    tracking = '{leading, inverted};
    targets = '{target_a, target_b};
    clear_macro_coefficients();
    for (int t = 0; t < PAIRS; t++) begin
      model.c[leading][t][0] = limit(1);
      model.c[inverted][t][0] = limit(-1);
      model.c[target_a][t][1] = limit(1);
      model.c[target_b][t][1] = limit(-1);
    end
    macros_from_model();
    adc_fixed = '{0, 0, 0, 0};
    tx_binary = 1'b1;
    axi_write(ADDR_CTRL, 32'h14);
    axi_write(ADDR_STEP, 32'h000);
    source_start(2);
    windows = 0;
    do begin
      wait_symbols(50);
      windows += 50;
      reached = 0;
      for (int g = 0; g < 2; g++)
        for (int q = 0; q < 2; q++)
          if (model.b[targets[g]][tracking[q]] == limit((g == q) ? -1 : 1)) reached++;
    end while (reached < 4 && windows < 3000);
    wait_symbols(20);
    note($sformatf("%0d of 4 taps at their limits after %0d windows", reached, windows));
    if (reached < 4) fail("first post-cursor taps did not reach their limits in the model");
    check_coef(selection(target_a, FILTER_DFE1, leading, 0), 1'b0);
    check_coef(selection(target_b, FILTER_DFE1, leading, 0), 1'b0);
    tx_binary = 1'b0;
  endtask

  // Wake sequence, power-down, supply loss and time-out
  task automatic test_power();
    logic [31:0] data;
    int count;
    int state;
    int state_last;
    bit state_seen [8];
    watchdog_cycles = 120000;

    note("power-up with the reset settle time, symbols offered until the clock starts");
    source_start(2);
    cfg_step();
    pwr_on_req = 1'b1;
    wait_cycles(8);
    if (cap_switch !== 1'b1) fail("pwr_switch_en not high 4 cfg_clk cycles after pwr_on_req");
    foreach (state_seen[i]) state_seen[i] = 1'b0;
    state_last = 0;
    count = 0;
    while (cap_ack !== 1'b1 && count < 400) begin
      axi_read(ADDR_STATUS, data);
      state = int'(data[2:0]);
      if (state < state_last) fail($sformatf("wake state went back from %0d to %0d", state_last, state));
      if (data[3] !== (state == STATE_ON)) fail($sformatf("EQ_ON is %0d in state %0d", data[3], state));
      state_seen[state] = 1'b1;
      state_last = state;
      count++;

      // The datapath leaves reset in Release, before On, so the symbols
      // stop while it is still held.
      if (source_on && good_rise_edge > 0 && cycle > good_rise_edge + 2 * (64 + 2)) source_stop();
    end
    wait_cycles(4);
    count = int'((ack_rise_edge - good_rise_edge) / 2);
    note($sformatf("pwr_on_ack %0d cfg_clk cycles after pwr_good", count));
    if (count != 64 + 12) fail($sformatf("power-up took %0d cfg_clk cycles after pwr_good, not 64 + 8 + 4", count));
    for (int i = 1; i <= 3; i++) if (!state_seen[i]) fail($sformatf("state %0d not seen during power-up", i));
    source_start(2);
    wait_symbols(80);
    expect_read(ADDR_STATUS, 32'h0000000D);

    note("a settle time of 0 counts as 1");
    source_stop();
    power_down();
    power_up(0);
    count = int'((ack_rise_edge - good_rise_edge) / 2);
    if (count != 1 + 12) fail($sformatf("power-up with PWR_SETTLE 0 took %0d cfg_clk cycles after pwr_good, not 1 + 8 + 4", count));

    note("readback held at zero by its clamp until On");

    // shift the reads by one cfg_clk cycle the second time
    for (int delay = 0; delay < 2; delay++) begin
      power_down();
      power_up_reading(delay);
    end

    power_monitor();

    note("power-down and up again");
    power_down();
    expect_read(ADDR_STATUS, 32'h00000000);
    axi_write(ADDR_CTRL, 32'h00);
    power_up();
    source_start(2);
    wait_symbols(10);
    check_coef(selection(0, FILTER_FFE, 0, 0), 1'b0);
    check_coef(selection(3, FILTER_DFE1, 3, 0), 1'b0);
    axi_write(ADDR_CTRL, 32'h27);
    wait_symbols(40);

    note("pwr_good lost in mid-traffic");
    expect_cut();
    switch_fault = 1'b1;
    wait_ack(1'b0, 6, "after pwr_good fell");
    wait_cycles(20);
    if (cap_switch !== 1'b0) fail("pwr_switch_en high after the supply fault");
    expect_read(ADDR_STATUS, 32'h00000010);
    switch_fault = 1'b0;
    wait_cycles(100);
    if (cap_switch !== 1'b0 || cap_ack !== 1'b0) fail("power-up restarted with PWR_ERROR set");
    axi_write(ADDR_STATUS, 32'h00000000);
    wait_cycles(40);
    if (cap_switch !== 1'b0) fail("writing 0 to PWR_ERROR cleared it");
    expect_read(ADDR_STATUS, 32'h00000010);
    axi_write(ADDR_STATUS, 32'h00000010);
    wait_ack(1'b1, 400, "after PWR_ERROR was cleared");
    wait_symbols(40);

    note("pwr_on_req withdrawn during the ramp");
    source_stop();
    power_down();
    switch_ramp = 40;
    cfg_step();
    pwr_on_req = 1'b1;
    wait_cycles(30);
    pwr_on_req = 1'b0;
    wait_cycles(20);
    if (cap_switch !== 1'b0) fail("pwr_switch_en high after pwr_on_req fell in Ramp");
    expect_read(ADDR_STATUS, 32'h00000000);

    note("pwr_good lost during the settle time");
    axi_write(ADDR_PWR_SETTLE, 32'd40);
    switch_ramp = 4;
    cfg_step();
    pwr_on_req = 1'b1;
    while (pwr_good !== 1'b1) cfg_step();
    wait_cycles(30);
    switch_fault = 1'b1;
    wait_cycles(30);
    if (cap_switch !== 1'b0) fail("pwr_switch_en high after pwr_good fell in Settle");
    expect_read(ADDR_STATUS, 32'h00000010);
    switch_fault = 1'b0;
    pwr_on_req = 1'b0;
    axi_write(ADDR_STATUS, 32'h00000010);
    expect_read(ADDR_STATUS, 32'h00000000);

    note("power-up cut in Settle, Clock and Release");
    switch_ramp = 4;
    axi_write(ADDR_PWR_SETTLE, 32'd16);
    for (int i = 0; i < 6; i++) power_up_cut(i % 3, i >= 3);

    note("time-out of a dead switch");
    switch_ramp = 12;
    switch_dead = 1'b1;
    axi_write(ADDR_PWR_TIMEOUT, 32'd20);
    cfg_step();
    pwr_on_req = 1'b1;
    wait_cycles(200);
    count = int'((switch_fall_edge - switch_rise_edge) / 2);
    note($sformatf("pwr_switch_en high for %0d cfg_clk cycles", count));
    if (count != 20 + 2) fail($sformatf("time-out of 20 ended the ramp after %0d cycles, not 20 + 2", count));
    expect_read(ADDR_STATUS, 32'h00000010);
    pwr_on_req = 1'b0;
    axi_write(ADDR_STATUS, 32'h00000010);

    note("a time-out of 0 counts as 1");
    axi_write(ADDR_PWR_TIMEOUT, 32'd0);
    cfg_step();
    pwr_on_req = 1'b1;
    wait_cycles(40);
    count = int'((switch_fall_edge - switch_rise_edge) / 2);
    if (count != 1 + 2) fail($sformatf("time-out of 0 ended the ramp after %0d cycles, not 1 + 2", count));
    pwr_on_req = 1'b0;
    axi_write(ADDR_STATUS, 32'h00000010);

    note("PWR_ERROR cleared in the cycle that a time-out sets it");
    axi_write(ADDR_PWR_TIMEOUT, 32'd10);
    measure_write_latency();
    for (int shift = -1; shift <= 1; shift++) begin
      longint down;
      cfg_step();
      pwr_on_req = 1'b1;
      while (cap_switch !== 1'b1) @(negedge eq_clk);
      down = switch_rise_edge - 1 + 2 * 10;
      fork
        axi_write_at(ADDR_STATUS, 32'h00000010, down + 2 * shift);
        begin
          while (cycle < down) @(negedge eq_clk);
          pwr_on_req = 1'b0;
        end
      join
      wait_cycles(20);
      expect_read(ADDR_STATUS, (shift <= 0) ? 32'h00000010 : 32'h00000000);
      axi_write(ADDR_STATUS, 32'h00000010);
    end

    note("time-out at its reset value");
    axi_write(ADDR_PWR_TIMEOUT, 32'h1000);
    cfg_step();
    pwr_on_req = 1'b1;
    wait_cycles(2 * 4000);
    expect_read(ADDR_STATUS, 32'h00000001);
    wait_cycles(2 * 120);
    expect_read(ADDR_STATUS, 32'h00000010);
    count = int'((switch_fall_edge - switch_rise_edge) / 2);
    if (count != 4096 + 2) fail($sformatf("time-out of 4096 ended the ramp after %0d cycles, not 4096 + 2", count));
    pwr_on_req = 1'b0;
    switch_dead = 1'b0;
    axi_write(ADDR_STATUS, 32'h00000010);

    note("test_mode holds the switch on");
    eq_rst_n = 1'b0;
    clamp_check_off = 1'b1;
    test_mode = 1'b1;
    wait_cycles(8);
    if (cap_switch !== 1'b1) fail("pwr_switch_en low in test_mode");
    test_mode = 1'b0;
    wait_cycles(8);
    clamp_check_off = 1'b0;
    eq_rst_n = 1'b1;
    if (cap_switch !== 1'b0) fail("pwr_switch_en high after test_mode");

    note("back to work");
    power_up();
    source_start(2);
    wait_symbols(40);
    source_stop();
    drain();
    power_restarts();
  endtask

  // MON_CTRL written while the domain is off, while eq_rst_n holds the
  // datapath and in each cfg_clk cycle from the release of the datapath
  // reset to pwr_on_ack. FREEZE with TARGET 0 leaves the whole sample as the
  // error, so that periods from symbol 0 and from symbol 1 give different
  // results. Each case is repeated until they do.
  task automatic power_restarts();
    bit told;
    watchdog_cycles = cycle + 160000;
    axi_write(ADDR_CTRL, 32'h08);
    measure_write_latency();

    note("MON_CTRL written twice while the domain is off");
    told = 1'b0;
    for (int tries = 0; tries < 4 && !told; tries++) begin
      source_stop();
      power_down();
      axi_write(ADDR_MON_CTRL, 32'h0);
      axi_write(ADDR_MON_CTRL, 32'h0);
      expect_read(ADDR_MON_CTRL, 32'h0);
      power_up();
      source_start(2);
      first_period(0, told);
    end
    if (!told) fail("bench: no period after a power-up told symbol 0 from symbol 1");

    note("MON_CTRL written twice while eq_rst_n holds the datapath");
    told = 1'b0;
    for (int tries = 0; tries < 4 && !told; tries++) begin
      source_stop();
      drain();
      @(negedge eq_clk);
      eq_rst_n = 1'b0;
      axi_write(ADDR_MON_CTRL, 32'h0);
      axi_write(ADDR_MON_CTRL, 32'h0);
      @(negedge eq_clk);
      eq_rst_n = 1'b1;
      source_start(2);
      first_period(0, told);
    end
    if (!told) fail("bench: no period after eq_rst_n told symbol 0 from symbol 1");

    note("MON_CTRL written in each cfg_clk cycle from the release of the datapath reset to pwr_on_ack");
    for (int offset = -2; offset <= 8; offset += 2) begin
      told = 1'b0;
      for (int tries = 0; tries < 4 && !told; tries++) release_write(offset, told);
      if (!told) fail($sformatf("bench: no period told symbol 0 from symbol 1 with the write %0d cycles after the release", offset));
    end
    source_stop();
    drain();
    axi_write(ADDR_CTRL, 32'h27);
  endtask

  // Power up with a MON_CTRL write while off and another offset cycles
  // after the release of the datapath reset, and symbol 0 taken four cycles
  // after the release, before pwr_on_ack. A write before the sampling edge
  // of symbol 0 leaves the first period as it is, and a later one restarts
  // it with symbol 1.
  task automatic release_write(int offset, output bit told);
    longint requested;
    note($sformatf("MON_CTRL written %0d cycles %s the release of the datapath reset", (offset < 0) ? -offset : offset,
                   (offset < 0) ? "before" : "after"));
    told = 1'b1;
    source_stop();
    power_down();
    axi_write(ADDR_MON_CTRL, 32'h0);
    axi_write(ADDR_PWR_SETTLE, 32'd4);
    cfg_step();
    requested = cycle;
    pwr_on_req = 1'b1;
    while (good_rise_edge <= requested) begin
      @(negedge eq_clk);
      if (cycle > requested + 400) begin
        fail("pwr_good did not rise");
        return;
      end
    end

    // Settle takes PWR_SETTLE cycles from the edge that samples pwr_good,
    // and Clock 8 more
    release_edge = good_rise_edge + 2 * (4 + 8);
    early_release = 1'b1;
    force_adc_edge = release_edge + 4;
    force_tx_edge = release_edge + 4;
    axi_write_at(ADDR_MON_CTRL, 32'h0, release_edge + offset);
    wait_ack(1'b1, 100, "after the release of the datapath reset");
    early_release = 1'b0;
    if (ack_rise_edge != release_edge + 9)
      fail($sformatf("pwr_on_ack rose %0d cycles after the predicted release, not 9", ack_rise_edge - release_edge));
    if (model.n != 1 || accept_edges[$] != release_edge + 4) fail("bench: symbol 0 was not taken before pwr_on_ack");
    source_start(2, 32);
    first_period((offset >= 4) ? 1 : 0, told);
  endtask

  // Run the first period after a datapath reset, which must start with
  // symbol first, and compare its results. told is set when they differ
  // from those of a period that starts one symbol away.
  task automatic first_period(longint first, output bit told);
    while (model.mon_count == 0 || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
    if (model.mon_count != 1 || monitor_history[$].last_symbol != first + model.period_symbols() - 1)
      fail($sformatf("bench: the first period ended with symbol %0d, not %0d", monitor_history[$].last_symbol,
                     first + model.period_symbols() - 1));
    while (model.n < 1 + model.period_symbols()) wait_symbols(1);
    check_monitor_all();
    told = periods_differ(0, 1, model.mon_length);
    if (!told) note("periods from symbols 0 and 1 give the same results, once more");
  endtask

  // Power up with COEF_DATA read back to back. The datapath leaves reset in
  // Release, where the reset selection already shows the FFE main tap
  // (4096), but the readback clamp stays closed until On, so every read
  // taken before pwr_on_ack must return zero. Reads after it may show zero
  // or that coefficient, never the value before the power-down.
  task automatic power_up_reading(int delay);
    int closed;
    int opened;
    int guard;
    bit waiting;
    bit taken_closed;
    longint requested;
    longint taken [$];
    axi_write(ADDR_PWR_SETTLE, 32'd4);
    repeat (delay + 1) cfg_step();
    pwr_on_req = 1'b1;
    requested = cycle;
    s_axi_araddr = ADDR_COEF_DATA;
    s_axi_arvalid = 1'b1;
    closed = 0;
    opened = 0;
    guard = 0;
    waiting = 1'b0;
    taken_closed = 1'b0;
    while (opened < 4 && guard < 400) begin
      cfg_step();
      guard++;
      if (waiting && cap_rvalid) begin
        if (taken_closed && cap_rdata !== 32'h0)
          fail($sformatf("COEF_DATA reads %h before On, with the readback clamp closed", cap_rdata));
        if (!taken_closed) check_after_reset(cap_rdata, "after a power-up");
        waiting = 1'b0;
      end
      if (s_axi_arvalid && cap_arready) begin
        waiting = 1'b1;
        taken_closed = !cap_ack;
        taken.push_back(cycle);
        if (taken_closed) closed++;
        else opened++;
      end
    end
    s_axi_arvalid = 1'b0;
    while (waiting && guard < 420) begin
      cfg_step();
      guard++;
      if (cap_rvalid) waiting = 1'b0;
    end
    if (cap_ack !== 1'b1) fail("pwr_on_ack did not rise during the reads");
    note($sformatf("%0d reads before On, %0d after", closed, opened));
    if (closed < 8) fail($sformatf("only %0d reads before On", closed));
    foreach (taken[i]) wake_read_seen[wake_state_up(taken[i], requested)] = 1'b1;
    wait_cycles(4);
  endtask

  // State of the wake sequencer that a read with its address handshake at
  // edge at sees, in a power-up that pwr_on_req started after edge requested:
  // Settle from the edge that samples pwr_good, then 8 cycles of Clock and 4
  // of Release before On.
  function automatic int wake_state_up(longint at, longint requested);
    longint state_edge;
    longint on_edge;
    state_edge = at - 2;
    on_edge = ack_rise_edge - 1;
    if (state_edge >= on_edge) return STATE_ON;
    if (state_edge >= on_edge - 2 * 4) return 4;
    if (state_edge >= on_edge - 2 * 12) return 3;
    if (state_edge >= good_rise_edge && good_rise_edge > requested) return 2;
    if (state_edge >= switch_rise_edge - 1 && switch_rise_edge > requested) return 1;
    return 0;
  endfunction

  // Power down with COEF_DATA read back to back: the selected value or zero
  // while On, zero from Down on. Down and Stop last one cfg_clk cycle each.
  task automatic power_down_reading(int delay, logic [31:0] earlier);
    logic [31:0] data;
    longint dropped;
    longint taken [$];
    expect_cut();
    dropped = -1;
    fork
      begin
        repeat (delay + 2) cfg_step();
        pwr_on_req = 1'b0;
        dropped = cycle;
      end
      begin
        while (dropped < 0 || cycle < dropped + 40) begin
          axi_read(ADDR_COEF_DATA, data);
          taken.push_back(axi_ar_edge);
          if (axi_ar_ack && data !== earlier && data !== 32'h0)
            fail($sformatf("COEF_DATA reads %h in On, not %h or zero", data, earlier));
          if (!axi_ar_ack && data !== 32'h0)
            fail($sformatf("COEF_DATA reads %h after On, with the readback clamp closed", data));
        end
      end
    join
    wait_cycles(8);
    if (cap_switch !== 1'b0) fail("pwr_switch_en still high after power-down");
    foreach (taken[i]) begin
      longint state_edge;
      state_edge = taken[i] - 2;
      if (state_edge < ack_fall_edge - 1) wake_read_seen[STATE_ON] = 1'b1;
      else if (state_edge < ack_fall_edge + 1) wake_read_seen[6] = 1'b1;
      else if (state_edge < ack_fall_edge + 3) wake_read_seen[7] = 1'b1;
      else wake_read_seen[0] = 1'b1;
    end
  endtask

  // Power cycles in mid-period with the monitor read in every state of the
  // wake sequencer, then the first period from symbol 0 after the last one
  task automatic power_monitor();
    logic [31:0] earlier;
    logic [31:0] data;
    int pair;
    note("power cycles in mid-period, with the monitor read in every state");
    foreach (wake_read_seen[i]) wake_read_seen[i] = 1'b0;
    source_start(2);
    monitor_period();
    check_monitor_all();
    pair = monitor_busiest();
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, 0)));
    wait_symbols(4);
    for (int delay = 0; delay < 8 && !(wake_read_seen[6] && wake_read_seen[7]); delay++) begin
      read_monitor(pair, 0, earlier);
      if (delay == 0 && (earlier === 32'h0 || earlier === 32'h00001000))
        fail("bench: no monitor result to tell from a reset value");
      source_stop();
      power_down_reading(delay, earlier);
      power_up_reading(delay % 2);
      source_start(2);
      wait_symbols(4);
      read_monitor(pair, 0, data);
    end
    for (int state = 0; state < 8; state++)
      if (!wake_read_seen[state]) fail($sformatf("no monitor read in wake state %0d", state));
    note("monitor read in all eight wake states");
    check_monitor(pair ^ 1, 1);
    while (model.mon_count == 0 || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
    if (model.mon_count != 1 || monitor_history[$].last_symbol != 255)
      fail("bench: the first period after the power-up is not symbols 0 to 255");
    check_monitor_all();
    source_stop();
  endtask

  // Start a power-up and withdraw pwr_on_req, or lose pwr_good, in Settle
  // (where), Clock or Release, timed from pwr_good with a settle time of 16
  task automatic power_up_cut(int where, bit supply);
    longint at;
    cfg_step();
    pwr_on_req = 1'b1;
    while (good_rise_edge < cycle - 2 || pwr_good !== 1'b1) cfg_step();
    case (where)
      0: at = good_rise_edge + 2 * 8;
      1: at = good_rise_edge + 2 * (16 + 4);
      default: at = good_rise_edge + 2 * (16 + 10);
    endcase
    while (cycle < at) @(negedge eq_clk);
    if (supply) switch_fault = 1'b1;
    else pwr_on_req = 1'b0;
    wait_cycles(40);
    if (cap_ack !== 1'b0 || cap_switch !== 1'b0)
      fail($sformatf("power-up not cut off in state %0d by %s", where + 2, supply ? "pwr_good" : "pwr_on_req"));
    if (ack_rise_edge > at - 40) fail("pwr_on_ack rose during a cut power-up");
    expect_read(ADDR_STATUS, supply ? 32'h00000010 : 32'h00000000);
    switch_fault = 1'b0;
    pwr_on_req = 1'b0;
    axi_write(ADDR_STATUS, 32'h00000010);
    wait_cycles(8);
  endtask

  // Datapath registers written in every cycle of a window during training
  task automatic test_shadow();
    int rounds;
    int missing;
    watchdog_cycles = 100000;
    power_up();
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h335);
    gap_min = 32;
    gap_max = 33;
    source_start(2);
    wait_symbols(20);
    note("writes spread over the window");
    rounds = 0;
    do begin
      logic [31:0] value;
      case (rounds % 3)
        0: value = {26'h0, 2'(stimulus.range(0, 3)), stimulus.range(0, 3) == 0, 3'(stimulus.range(0, 7))};
        1: value = {20'h0, 4'(stimulus.range(2, 6)), 4'(stimulus.range(0, 6)), 4'(stimulus.range(3, 9))};
        default: value = 32'(selection(stimulus.range(0, 3), stimulus.range(0, 3), stimulus.range(0, 3), stimulus.range(0, 31)));
      endcase
      axi_write((rounds % 3 == 0) ? ADDR_CTRL : (rounds % 3 == 1) ? ADDR_STEP : ADDR_COEF_SEL, value);
      wait_cycles(stimulus.range(0, 40));
      missing = 0;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 32; j++) if (!offset_seen[i][j]) missing++;
      rounds++;
    end while (missing > 0 && rounds < 1500);
    note($sformatf("%0d writes, %0d window offsets not reached", rounds, missing));
    if (missing > 0) fail($sformatf("%0d register and offset pairs never written", missing));
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 32; j++) if (!offset_seen[i][j]) note($sformatf("register %0d never written %0d cycles into a window", i, j));
    note("readback after the writes");
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h446);
    check_coef(selection(1, FILTER_CANC, 2, 9), 1'b0);
    check_coef(selection(2, FILTER_FFE, 0, 1), 1'b0);
    check_coef(selection(3, FILTER_TAIL, 1, 11), 1'b0);
    check_coef(selection(0, FILTER_DFE1, 0, 0), 1'b0);
    shadow_monitor();
    shadow_restarts();
    source_stop();
    drain();
  endtask

  function automatic bit is_cfg_edge(longint at);
    return (at - last_cfg_edge) % 2 == 0;
  endfunction

  // Accept edge of a coming symbol while the gaps are exactly 32
  function automatic longint symbol_edge(longint index);
    return next_adc + 32 * (index - model.n);
  endfunction

  // MON_CTRL written on both sides of the sampling edge of a period's last
  // symbol and in mid-period, the count read across a period end, and
  // COEF_SEL changed from a coefficient to a monitor value during reads
  task automatic shadow_monitor();
    longint last;
    longint at;
    longint target;
    int count;
    gap_max = 32;
    axi_write(ADDR_MON_CTRL, 32'h0);
    wait_symbols(2);
    measure_write_latency();
    for (int late = 0; late < 2; late++) begin
      if (late) note("MON_CTRL written in the last symbol of a period, at its sampling edge");
      else note("MON_CTRL written in the last symbol of a period, before its sampling edge");
      last = model.period_last();
      if (late) begin
        axi_write(ADDR_COEF_SEL, 32'(monitor_selection(1, 1)));
        wait_symbols(4);
      end
      while (model.n < last - 2) wait_symbols(1);
      at = symbol_edge(last);
      if (late) target = is_cfg_edge(at) ? at : at + 1;
      else target = is_cfg_edge(at) ? at - 2 : at - 1;
      count = model.mon_count;
      axi_write_at(ADDR_MON_CTRL, 32'h0, target);
      wait_symbols(2);
      if (!late && (model.mon_count != count || model.mon_first != last))
        fail($sformatf("bench: the write before symbol %0d did not drop the period", last));
      if (late && (model.mon_count != count + 1 || model.mon_first != last + 1))
        fail($sformatf("bench: the write at symbol %0d did not let the period end", last));
      if (late) begin
        logic [31:0] data;
        int reads;
        reads = 0;
        while (cycle < at + 2 * MONITOR_DELAY) begin
          read_monitor(1, 1, data);
          reads++;
        end
        note($sformatf("%0d reads of the count across the period end", reads));
      end
      check_monitor_all();
    end

    note("MON_CTRL written in mid-period, keeping LENGTH");
    last = model.period_last();
    while (model.n < last - 128) wait_symbols(1);
    axi_write(ADDR_MON_CTRL, 32'h0);
    wait_symbols(1);
    if (model.period_last() == last) fail("bench: the mid-period write did not restart the period");
    while (model.n < last + 4) wait_symbols(1);
    check_monitor(2, 1, 1'b0);

    note("MON_CTRL written twice before one symbol, keeping LENGTH, near a period end");
    last = model.period_last();
    while (model.n < last - 3) wait_symbols(1);
    monitor_writes('{0, 0}, 1'b1);
    monitor_writes('{1, 0}, 1'b1);
    while (model.n < last + 4) wait_symbols(1);
    check_monitor_all();

    note("MON_CTRL written three times before one symbol, then twice with a new LENGTH");
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(3, 1)));
    wait_symbols(4);
    last = model.period_last();
    monitor_writes('{0, 0, 0}, 1'b1);
    while (model.n < last + 3) wait_symbols(1);
    read_monitor(3, 1, unused_data, 1'b0);
    last = model.period_last();
    monitor_writes('{0, 1}, 1'b1);
    while (model.n < last + 4) wait_symbols(1);
    read_monitor(3, 1, unused_data, 1'b0);
    monitor_writes('{1, 0}, 1'b1);

    selection_change({1'b0, negative_coefficient()}, monitor_selection(monitor_busiest(), 0));
    selection_change(monitor_selection(monitor_busiest(), 1), {1'b0, negative_coefficient()});
  endtask

  // MON_CTRL restarts with the coefficients frozen. TARGET 0 leaves the
  // whole sample as the error, so the squares differ widely from symbol to
  // symbol and a period can be told from one that starts a symbol away.
  task automatic shadow_restarts();
    watchdog_cycles = cycle + 120000;
    note("MON_CTRL restarts with the coefficients frozen and the error at full scale");
    axi_write(ADDR_CTRL, 32'h08);
    axi_write(ADDR_MON_CTRL, 32'h0);
    gap_min = 32;
    gap_max = 32;
    early_percent = 0;
    wait_symbols(4);
    measure_write_latency();
    monitor_burst(2);
    monitor_burst(4);
    for (int aligned = 1; aligned >= 0; aligned--)
      for (int late = 0; late < 2; late++) monitor_edge(aligned, late);
    axi_write(ADDR_CTRL, 32'h27);
  endtask

  // MON_CTRL written several times in mid-period with no symbol between the
  // writes, keeping LENGTH
  task automatic monitor_burst(int writes);
    longint old_last;
    longint first;
    int count;
    int pair;
    int ended;
    logic [31:0] data;
    note($sformatf("%0d MON_CTRL writes before one symbol in mid-period, keeping LENGTH", writes));
    pair = stimulus.range(0, 3);
    axi_write(ADDR_COEF_SEL, 32'(monitor_selection(pair, 1)));
    wait_symbols(4);
    while (model.n < model.mon_first + 48 || model.n > model.period_last() - 96) wait_symbols(1);
    old_last = model.period_last();
    count = model.mon_count;
    ended = periods_ended;

    // hold the symbols back so that every write meets the same one
    source_stop();
    wait_cycles(40);
    repeat (writes) axi_write(ADDR_MON_CTRL, {29'h0, 3'(model.mon_length)});
    source_start(2);
    wait_symbols(1);
    first = model.n - 1;
    if (mon_writes_applied != writes)
      fail($sformatf("bench: %0d MON_CTRL writes met symbol %0d, not %0d", mon_writes_applied, first, writes));
    if (model.mon_first != first) fail($sformatf("bench: %0d writes did not restart the period at symbol %0d", writes, first));

    // read the count after the old period's end
    while (model.n < old_last + 4) wait_symbols(1);
    if (periods_ended != ended || model.mon_count != count) fail("bench: a period ended after the restart");
    read_monitor(pair, 1, data, 1'b0);

    // compare the new period at its end
    while (periods_ended == ended || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
    if (monitor_history[$].last_symbol != first + model.period_symbols() - 1)
      fail($sformatf("bench: the period from symbol %0d ended with symbol %0d", first, monitor_history[$].last_symbol));
    check_monitor_all();
  endtask

  // One MON_CTRL write waits for symbol m while a second lands at the
  // sampling edge of m (late) or at the cfg_clk edge before it, with that
  // sampling edge on a cfg_clk edge (aligned) or between two
  task automatic monitor_edge(bit aligned, bit late);
    longint m;
    longint at;
    longint first;
    longint other;
    longint early_target;
    longint late_target;
    int ended;
    int tries;
    note($sformatf("MON_CTRL written %s the sampling edge of a symbol %s cfg_clk, with an earlier write waiting",
                   late ? "at" : "just before", aligned ? "on" : "off"));
    for (tries = 1; tries <= 4; tries++) begin
      while (model.n < model.mon_first + 16 || model.n > model.period_last() - 32) wait_symbols(1);

      // move the symbols by one cycle to reach the other alignment
      if (is_cfg_edge(symbol_edge(model.n + 2)) != aligned) begin
        gap_min = 33;
        gap_max = 33;
        wait_symbols(1);
        gap_min = 32;
        gap_max = 32;
        wait_symbols(2);
      end
      m = model.n + 2;
      at = symbol_edge(m);
      if (is_cfg_edge(at) != aligned) fail($sformatf("bench: symbol %0d at edge %0d is not where the case needs it", m, at));
      early_target = is_cfg_edge(at - 24) ? at - 24 : at - 25;
      late_target = aligned ? at : at + 1;
      if (!late) late_target = aligned ? at - 2 : at - 1;
      ended = periods_ended;
      axi_write_at(ADDR_MON_CTRL, 32'h0, early_target);
      axi_write_at(ADDR_MON_CTRL, 32'h0, late_target);

      // check the bench's own restarts, at m and for a late write at m + 1
      while (model.n <= m) wait_symbols(1);
      if (model.mon_first != m || accept_edges[$] != at)
        fail($sformatf("bench: symbol %0d accepted at edge %0d, period from %0d", m, accept_edges[$], model.mon_first));
      wait_symbols(1);
      first = late ? m + 1 : m;
      other = late ? m : m + 1;
      if (model.mon_first != first) fail($sformatf("bench: the period starts at symbol %0d, not %0d", model.mon_first, first));

      // compare the results of the period and see that they tell it from
      // one that starts a symbol away
      while (periods_ended == ended || cycle <= period_end_edge + MONITOR_DELAY) wait_symbols(1);
      if (monitor_history[$].last_symbol != first + model.period_symbols() - 1)
        fail($sformatf("bench: the period from symbol %0d ended with symbol %0d", first, monitor_history[$].last_symbol));
      while (model.n < m + 1 + model.period_symbols()) wait_symbols(1);
      check_monitor_all();
      if (periods_differ(first, other, model.mon_length)) break;
      note($sformatf("periods from symbols %0d and %0d give the same results, once more", first, other));
    end
    if (tries > 4) fail("bench: no period told the two restarts apart");
  endtask

  // Write MON_CTRL with each LENGTH in turn, all before the next symbol,
  // and check whether the bench saw the period restart
  task automatic monitor_writes(int lengths [], bit restart);
    longint first;
    wait_accept();
    first = model.mon_first;
    foreach (lengths[i]) axi_write(ADDR_MON_CTRL, 32'(lengths[i]));
    wait_symbols(1);
    if (mon_writes_applied != lengths.size())
      fail($sformatf("bench: %0d MON_CTRL writes met one symbol, not %0d", mon_writes_applied, lengths.size()));
    if ((model.mon_first == model.n - 1 && model.n - 1 != first) != restart)
      fail($sformatf("bench: %0d MON_CTRL writes %s the period", lengths.size(), restart ? "did not restart" : "restarted"));
  endtask

  // Whether a COEF_DATA read matches a value that the selection held
  // during the read: a coefficient sign-extended, a monitor value zero-extended
  function automatic bit selection_match(logic [31:0] data, logic [11:0] sel);
    if (sel[11]) return monitor_match(data, int'(sel[1:0]), int'(sel[10:6]), axi_ar_edge - 2, axi_r_edge);
    for (longint m = axi_ar_symbols - 3; m < axi_r_symbols; m++)
      if (m >= 0 && m > model.n - 5 && data === 32'($signed(16'(model.coef_after(m, sel[10:0]))))) return 1'b1;
    return 1'b0;
  endfunction

  // COEF_DATA of a selection after the last window, for reports
  function automatic logic [31:0] selection_value(logic [11:0] sel);
    if (sel[11]) return 32'(model.monitor_value(int'(sel[1:0]), int'(sel[10:6])));
    return 32'($signed(16'(model.coef_now(sel[10:0]))));
  endfunction

  // Edge that ends the third window starting after a write at edge written,
  // or -1 while that window has not started. The window of a symbol starts
  // in the cycle after the edge that accepts it.
  function automatic longint windows_passed(longint written);
    int windows;
    windows = 0;
    foreach (accept_edges[i]) begin
      if (accept_edges[i] < written) continue;
      windows++;
      if (windows == 3) return accept_edges[i] + WINDOW;
    end
    return -1;
  endfunction

  // Read COEF_DATA back to back while COEF_SEL moves from one selection to
  // another. Reads whose address is taken before three windows have passed
  // after the write are free. Every later read must return a whole value of
  // the new selection.
  task automatic selection_change(logic [11:0] from, logic [11:0] to);
    logic [31:0] data;
    longint changed;
    longint written;
    longint settled;
    int free_old;
    int free_new;
    int free_other;
    int checked;
    note($sformatf("COEF_SEL changed from %h to %h while COEF_DATA is read", from, to));
    axi_write(ADDR_COEF_SEL, 32'(from));
    wait_symbols(4);
    axi_write(ADDR_COEF_SEL, 32'(to));
    written = write_edge;
    changed = model.n;
    settled = -1;
    free_old = 0;
    free_new = 0;
    free_other = 0;
    checked = 0;
    while (model.n < changed + 4 || checked < 8) begin
      axi_read(ADDR_COEF_DATA, data);
      if (settled < 0) settled = windows_passed(written);
      if (settled < 0 || axi_ar_edge <= settled) begin
        if (selection_match(data, from)) free_old++;
        else if (selection_match(data, to)) free_new++;
        else free_other++;
      end
      else begin
        checked++;
        if (!selection_match(data, to))
          fail($sformatf("COEF_DATA reads %h after symbol %0d, %0d cycles after three windows passed since COEF_SEL moved from %h to %h (%h)",
                         data, axi_r_symbols - 1, axi_ar_edge - settled, from, to, selection_value(to)));
      end
      if (cycle > written + 40 * WINDOW) begin
        fail("bench: COEF_DATA read for 40 windows after a change of COEF_SEL");
        break;
      end
    end
    note($sformatf("%0d reads in the first three windows (%0d of the old selection, %0d of the new, %0d of neither), %0d checked after them",
                   free_old + free_new + free_other, free_old, free_new, free_other, checked));
  endtask

  // Most negative coefficient of the FFE, canceller and tail in the model
  function automatic logic [10:0] negative_coefficient();
    logic [10:0] sel;
    int least;
    sel = selection(0, FILTER_FFE, 0, 0);
    least = 0;
    for (int r = 0; r < PAIRS; r++)
      for (int p = 0; p < PAIRS; p++) begin
        for (int k = 0; k < CANC_TAPS; k++)
          if (model.c[r][p][k] < least) begin
            least = model.c[r][p][k];
            sel = selection(r, FILTER_CANC, p, k);
          end
        for (int k = TAIL_FIRST; k <= TAIL_LAST; k++)
          if (model.w[r][p][k] < least) begin
            least = model.w[r][p][k];
            sel = selection(r, FILTER_TAIL, p, k);
          end
      end
    if (least == 0) fail("bench: no negative coefficient to read");
    return sel;
  endfunction

  // Everything at once, in a random order
  task automatic test_soak();
    logic [31:0] status;
    logic [31:0] flags;
    int action;
    watchdog_cycles = 300000;
    power_up();
    axi_write(ADDR_CTRL, 32'h27);
    axi_write(ADDR_STEP, 32'h335);
    gap_min = 32;
    gap_max = 40;
    early_percent = 20;
    double_percent = 10;
    source_start(2);
    while (accepted < 2500) begin
      action = stimulus.range(0, 99);
      if (action < 40) begin
        wait_symbols(stimulus.range(1, 4));
      end
      else if (action < 55) begin
        axi_write(ADDR_CTRL, {26'h0, (stimulus.range(0, 3) == 0) ? 2'(stimulus.range(0, 3)) : 2'd2,
                              stimulus.range(0, 7) == 0, 3'(stimulus.range(0, 7))});
      end
      else if (action < 70) begin
        axi_write(ADDR_STEP, {20'h0, 4'(stimulus.range(2, 8)), 4'(stimulus.range(1, 8)), 4'(stimulus.range(4, 11))});
      end
      else if (action < 80) begin
        check_coef(selection(stimulus.range(0, 3), stimulus.range(0, 3), stimulus.range(0, 3), stimulus.range(0, 31)));
      end
      else if (action < 85) begin
        wait_cycles(stimulus.range(0, 40));
        pulse_eq_reset(stimulus.range(2, 4), stimulus.range(1, 4), stimulus.range(0, 1));
      end
      else if (action < 88) begin
        source_stop();
        bist_run(status, flags);
        if (status[3:0] !== 4'b0010 || flags !== 32'h0) fail($sformatf("BIST in the soak: status %h flags %h", status, flags));
        source_start(2, stimulus.range(1, 40));
      end
      else if (action < 90) begin
        source_stop();
        power_down();
        power_up(stimulus.range(1, 20));
        axi_write(ADDR_CTRL, 32'h27);
        source_start(2, stimulus.range(1, 40));
      end
      else begin
        gap_max = stimulus.range(32, 70);
        lead_min = stimulus.range(0, 31);
        lead_max = stimulus.range(lead_min, 31);
        early_percent = stimulus.range(0, 50);
        source_phase = stimulus.range(0, 2);
      end
    end
    source_stop();
    drain();
  endtask

  // Training in three phases over the 1 km channel from reset
  task automatic test_converge();
    real baseline_rms;
    real baseline_wrong;
    real first;
    real last;
    real wrong;
    watchdog_cycles = 200000;
    power_up();

    // Every period end is compared, with periods of 256 symbols up to the
    // two-level phase, 512 in it and 1,024 in the data phase.
    note("PAM-16 data through the untrained equalizer");
    axi_write(ADDR_MON_CTRL, 32'h0);
    monitor_follow = 1'b1;
    axi_write(ADDR_CTRL, 32'h08);
    source_start(2);
    wait_monitored(8);
    stats_window(150, baseline_rms, baseline_wrong);
    note($sformatf("untrained: rms error %0.3f, decision errors %0.3f", baseline_rms, baseline_wrong));

    note("phase 1: far end silent, canceller alone");
    source_phase = 0;
    axi_write(ADDR_CTRL, 32'h02);
    axi_write(ADDR_STEP, 32'h000);
    stats_window(150, first, wrong);
    axi_write(ADDR_STEP, 32'h010);
    wait_monitored(150);
    axi_write(ADDR_STEP, 32'h020);
    wait_monitored(150);
    axi_write(ADDR_STEP, 32'h030);
    stats_window(150, last, wrong);
    note($sformatf("residual echo: rms %0.3f at the start, %0.3f at the end", first, last));
    if (last > 0.7 * first) fail("phase 1: the residual echo did not fall by 30%");

    note("phase 2: two-level training signal");
    source_phase = 1;
    axi_write(ADDR_MON_CTRL, 32'h1);
    axi_write(ADDR_CTRL, 32'h15);
    axi_write(ADDR_STEP, 32'h103);
    stats_window(200, first, wrong);
    axi_write(ADDR_CTRL, 32'h17);
    axi_write(ADDR_STEP, 32'h224);
    wait_monitored(300);
    axi_write(ADDR_STEP, 32'h335);
    wait_monitored(300);
    axi_write(ADDR_STEP, 32'h446);
    wait_monitored(400);
    axi_write(ADDR_STEP, 32'h557);
    stats_window(400, last, wrong);
    note($sformatf("two-level error: rms %0.3f at the start, %0.3f at the end", first, last));
    if (last > 0.35 * first) fail("phase 2: the error did not fall below 35% of its start");

    note("phase 3: PAM-16 data");
    source_phase = 2;
    axi_write(ADDR_MON_CTRL, 32'h2);
    axi_write(ADDR_CTRL, 32'h27);
    wait_monitored(500);
    axi_write(ADDR_STEP, 32'h668);
    wait_monitored(500);
    axi_write(ADDR_STEP, 32'h779);
    stats_window(500, last, wrong);
    note($sformatf("PAM-16: rms error %0.3f, decision errors %0.3f", last, wrong));
    if (last > 1.0) fail("phase 3: rms error above one level unit");
    if (wrong > 0.2) fail("phase 3: more than 20% of decisions wrong");
    if (wrong > 0.25 * baseline_wrong) fail("phase 3: decision errors not a quarter of the untrained ones");
    monitor_catch_up();
    monitor_follow = 1'b0;
    note($sformatf("%0d monitor periods compared", periods_compared));
    if (periods_compared < 6) fail("fewer than 6 monitor periods ended in training");
    source_stop();
    drain();
  endtask

  // Collect the error of the next count outputs
  task automatic stats_window(int count, output real rms, output real wrong);
    longint target;
    stats_clear();
    stats_on = 1'b1;
    target = outputs_checked + count;
    wait_monitored(count);
    while (outputs_checked < target && source_on) @(negedge eq_clk);
    stats_on = 1'b0;
    rms = stats_rms_all();
    wrong = (stats_count == 0) ? 1.0 : real'(stats_wrong) / real'(PAIRS * stats_count);
  endtask

  // ---------------------------------------------------------------------
  // run selection and verdict

  initial begin
    $timeformat(-9, 1, " ns", 12);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    channel = new("tests/cases/channel_1km.hex", seed);
    stimulus = new(seed + 6);
    start();
    case (test)
      "workload":  test_workload();
      "regs":      test_regs();
      "bist":      test_bist();
      "resets":    test_resets();
      "txsweep":   test_txsweep();
      "irregular": test_irregular();
      "saturate":  test_saturate();
      "power":     test_power();
      "shadow":    test_shadow();
      "converge":  test_converge();
      "soak":      test_soak();
      default:     fail({"no test named ", test});
    endcase
    if (bo_sram_fault_pkg::violations > 0)
      fail($sformatf("macro access rules broken %0d times", bo_sram_fault_pkg::violations));
    if (bo_sram_fault_pkg::clocks_while_off > 0)
      fail($sformatf("macro clocks ran %0d times with the load switch open", bo_sram_fault_pkg::clocks_while_off));
    note($sformatf("%0d symbols accepted, %0d outputs checked, %0d cycles", accepted, outputs_checked, cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  always @(posedge eq_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d eq_clk cycles", test, cycle);
      $finish;
    end
  end

endmodule
