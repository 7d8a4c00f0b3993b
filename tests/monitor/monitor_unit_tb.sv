// Monitor count and readback unit bench

`timescale 1ns/1ps

module monitor_unit_tb;

  localparam logic [9:0] WORD_COEF_SEL  = 10'h00c;
  localparam logic [9:0] WORD_COEF_DATA = 10'h00d;
  localparam logic [2:0] STATE_ON = 3'd5;
  localparam longint TIMEOUT_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic        result_load = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_write_word = '0;
  logic [31:0] reg_write_data = '0;
  logic [31:0] reg_read_data;
  logic [3:0][15:0] column_coefficient = '0;

  // window sequencer and period count
  logic [5:0]  ctrl;
  logic [11:0] step;
  logic [11:0] coef_sel;
  logic [11:0] coef_sel_shadow;
  logic [2:0]  mon_length;
  logic        mon_toggle;
  logic [15:0] period_count;
  logic [15:0] coef_data;

  /* verilator lint_off PINCONNECTEMPTY */
  bo_win u_win (
    .clk, .rst_n, .scan_en(1'b0), .adc_valid, .ctrl, .step, .coef_sel, .mon_length, .mon_toggle, .result_load,
    .start(), .active(), .cycle(), .symbol(), .next_symbol(), .coef_sel_shadow, .cycle_1(),
    .bus_active(), .bus_cycle(), .bus_tap(), .bus_zero(), .bus_parity(), .bus_update(), .bus_step(), .bus_target(),
    .bus_dither(), .slice_first(), .slice_last(), .slice_length(), .period_count
  );

  bo_rdbk u_rdbk (
    .clk, .rst_n, .coef_sel(coef_sel_shadow), .key_a_enable(), .key_b_enable(), .key_addr(), .key_half(),
    .key_tap(), .key_source(), .key_column(), .key_monitor(), .column_coefficient, .period_count, .coef_data
  );

  bo_regs u_regs (
    .clk, .rst_n, .scan_en(1'b0), .reg_write, .reg_write_word, .reg_write_data, .reg_read_word(WORD_COEF_DATA), .reg_read_data,
    .seq_state(STATE_ON), .seq_error_set(1'b0), .pwr_error(), .pwr_settle(), .pwr_timeout(), .ctrl, .step,
    .coef_sel, .mon_length, .mon_toggle, .bist_run(), .bist_done(1'b0), .bist_fail(14'h0), .coef_data
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The plusarg +plant_sign_extension gives the bench a bad register file,
  // whose COEF_DATA is sign-extended whatever the selection, to show that the
  // bench fails it
  initial
    if ($test$plusargs("plant_sign_extension"))
      force u_regs.reg_read_data = {{16{u_regs.coef_data[15]}}, u_regs.coef_data};

  always #3.676 clk = ~clk;

  int     errors = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > TIMEOUT_CYCLES) begin
      $display("monitor unit: FAIL, no end after %0d cycles", cycles);
      $fatal(1, "time-out");
    end
  end

  // one adc_valid every 32 cycles, so that COEF_SEL reaches the shadow
  always begin
    repeat (31) @(negedge clk);
    adc_valid = rst_n;
    @(negedge clk);
    adc_valid = 1'b0;
  end

  task automatic write_register(logic [9:0] word, logic [31:0] data);
    @(negedge clk);
    reg_write = 1'b1;
    reg_write_word = word;
    reg_write_data = data;
    @(negedge clk);
    reg_write = 1'b0;
  endtask

  // Select and let four windows pass
  task automatic select(logic [11:0] sel);
    write_register(WORD_COEF_SEL, 32'(sel));
    repeat (4 * 32) @(negedge clk);
  endtask

  task automatic expect_data(logic [31:0] value, string what);
    repeat (4) @(negedge clk);
    if (reg_read_data !== value) begin
      errors++;
      $display("  %s: COEF_DATA %h, expected %h (period_count %0d)", what, reg_read_data, value, period_count);
    end
    else begin
      $display("  %s: COEF_DATA %h", what, reg_read_data);
    end
  endtask

  // Load the count, then step it with result_load and read it each time
  logic [15:0] preload;

  task automatic count_from(logic [15:0] value, int steps);
    logic [15:0] expected;
    preload = value;
    force u_win.period_count = preload;
    @(negedge clk);
    release u_win.period_count;
    expected = value;
    expect_data({16'h0, expected}, $sformatf("count loaded with %0d", value));
    for (int i = 0; i < steps; i++) begin
      @(negedge clk);
      result_load = 1'b1;
      @(negedge clk);
      result_load = 1'b0;
      expected++;
      expect_data({16'h0, expected}, $sformatf("count after %0d periods", i + 1));
    end
  endtask

  initial begin
    $display("monitor unit: count and COEF_DATA of the error monitor");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("coefficient selection, sign-extended");
    column_coefficient = {16'h0101, 16'h7FFF, 16'h8001, 16'hFE01};
    select(12'h001);
    expect_data(32'hFFFF8001, "pair 1 coefficient 0x8001");
    select(12'h003);
    expect_data(32'h00000101, "pair 3 coefficient 0x0101");

    $display("monitor selection, zero-extended");
    select(12'h840);
    expect_data(32'h00000000, "count after reset");
    select(12'h800);
    expect_data(32'h0000FE01, "pair 0 result 65025");
    select(12'h801);
    expect_data(32'h00008001, "pair 1 result 32769");
    select(12'h8B2);
    expect_data(32'h00000000, "pair 2 TAP 2");
    select(12'hFC3);
    expect_data(32'h00000000, "pair 3 TAP 31");

    $display("count through 32,767");
    select(12'h872);
    count_from(16'd32765, 4);

    $display("count through 65,535 and its wrap");
    count_from(16'd65533, 4);

    $display("count held without result_load");
    repeat (200) @(negedge clk);
    expect_data(32'h00000001, "count after 200 idle cycles");

    $display("reset clears the count");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    select(12'h840);
    expect_data(32'h00000000, "count after reset");

    if (errors == 0) begin
      $display("monitor unit: PASS");
    end
    else begin
      $display("monitor unit: FAIL, %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
