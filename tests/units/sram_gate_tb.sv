// Macro wrapper read gate unit bench

`timescale 1ns/1ps

module sram_gate_tb;

  localparam longint TIMEOUT_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        bist_en = 1'b0;
  logic        bist_rd_en = 1'b0;
  logic [7:0]  bist_rd_addr = '0;
  logic        bist_wr_en = 1'b0;
  logic [7:0]  bist_wr_addr = '0;
  logic [31:0] bist_wr_data = '0;
  logic        bist_fail;

  bo_sram_2p u_dut (
    .clk, .rst_n, .scan_en, .rd_en, .rd_addr, .rd_data, .wr_en, .wr_addr, .wr_data,
    .bist_en, .bist_rd_en, .bist_rd_addr, .bist_wr_en, .bist_wr_addr, .bist_wr_data,
    .bist_check(1'b0), .bist_expect(32'h0), .bist_clear(1'b0), .bist_fail
  );

  always #3.676 clk = ~clk;

  int     errors = 0;
  longint cycles = 0;
  int     pulses = 0;
  int     pulses_seen = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > TIMEOUT_CYCLES) begin
      $display("sram gate unit: FAIL, no end after %0d cycles", cycles);
      $fatal(1, "time-out");
    end
  end

  // Model of the wrapper. The read register is clocked after a read on
  // either port and while the reset is asserted or scan_en is high. It loads
  // the macro's read data, which the macro holds from its last read.
  logic [31:0] memory_model [256];
  bit          written [256];
  logic        pending_model = 1'b0;
  logic        pulse_expected = 1'b0;
  logic [31:0] macro_out_model;
  bit          macro_out_known = 1'b0;
  logic [31:0] data_expected = 32'h0;

  always @(negedge rst_n) begin
    pending_model = 1'b0;
    data_expected = 32'h0;
  end

  // sample the inputs of the edge before any register moves
  always @(posedge clk) begin
    pulse_expected = !rst_n || scan_en || pending_model;
    if (!rst_n) begin
      data_expected = 32'h0;
    end else if (pulse_expected) begin
      data_expected = macro_out_known ? macro_out_model : 32'hx;
    end
    pending_model = rst_n && (rd_en || bist_rd_en);
    if (!bist_en && rd_en) begin
      macro_out_model = memory_model[rd_addr];
      macro_out_known = 1'b1;
    end
    if (bist_en && bist_rd_en) begin
      macro_out_model = memory_model[bist_rd_addr];
      macro_out_known = 1'b1;
    end
    if (!bist_en && wr_en) begin
      memory_model[wr_addr] = wr_data;
      written[wr_addr] = 1'b1;
    end
    if (bist_en && bist_wr_en) begin
      memory_model[bist_wr_addr] = bist_wr_data;
      written[bist_wr_addr] = 1'b1;
    end
  end

  always @(posedge u_dut.read_clk) pulses++;

  // check each cycle at the falling edge
  always @(negedge clk) begin
    if (pulses != int'(pulse_expected)) begin
      errors++;
      if (errors <= 20)
        $display("  cycle %0d: read clock pulsed %0d times, expected %0d", cycles, pulses, int'(pulse_expected));
    end
    pulses_seen += pulses;
    pulses = 0;
    if (!$isunknown(data_expected) && rd_data !== data_expected) begin
      errors++;
      if (errors <= 20)
        $display("  cycle %0d: rd_data %h, expected %h", cycles, rd_data, data_expected);
    end
  end

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_word(logic [7:0] address, logic [31:0] data);
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = data;
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  task automatic read_word(logic [7:0] address);
    rd_en = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  // Assert the reset 1 ns after a rising edge, between the gate's enable
  // samples, and release it at a falling edge
  task automatic pulse_reset(int length);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic report(string what);
    $display("  %s: %0d read clock pulses so far, %0d errors", what, pulses_seen, errors);
  endtask

  // random traffic on the functional ports, never reading the word being
  // written in the same cycle
  task automatic random_traffic(int count);
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      wr_en = ($urandom_range(0, 3) == 0);
      wr_addr = 8'($urandom_range(0, 255));
      wr_data = $urandom;
      rd_en = ($urandom_range(0, 2) == 0);
      do begin
        address = 8'($urandom_range(0, 255));
      end while (!written[address] || (wr_en && address == wr_addr));
      rd_addr = address;
      @(negedge clk);
    end
    rd_en = 1'b0;
    wr_en = 1'b0;
  endtask

  initial begin
    $display("sram gate unit: read register and its clock gate in the macro wrapper");

    $display("reset from the start, gate open while it is asserted");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bo_sram_fault_pkg::bist_guard = 2;
    bo_sram_fault_pkg::checks_on = 1'b1;
    idle(4);
    report("after reset");

    $display("fill every word through port B");
    for (int a = 0; a < 256; a++) write_word(8'(a), {$urandom} ^ 32'(a));
    idle(4);
    report("after 256 writes with no read");

    $display("single reads with gaps");
    for (int i = 0; i < 16; i++) begin
      read_word(8'($urandom_range(0, 255)));
      idle($urandom_range(1, 5));
    end
    report("after single reads");

    $display("back-to-back reads");
    rd_en = 1'b1;
    for (int i = 0; i < 32; i++) begin
      rd_addr = 8'(255 - i);
      @(negedge clk);
    end
    rd_en = 1'b0;
    idle(2);
    report("after 32 back-to-back reads");

    $display("idle, read register holds");
    idle(40);
    report("after 40 idle cycles");

    $display("random traffic");
    random_traffic(1000);
    idle(2);
    report("after 1000 random cycles");

    $display("reset in mid-traffic, then idle");
    read_word(8'd17);
    pulse_reset(3);
    idle(20);
    report("after a reset right behind a read");
    rd_en = 1'b1;
    rd_addr = 8'd200;
    pulse_reset(2);
    rd_en = 1'b0;
    idle(20);
    report("after a reset during a read");

    $display("read in the first cycle after a reset");
    pulse_reset(4);
    read_word(8'd5);
    idle(4);
    report("after the first read");

    $display("reads through the BIST port");
    idle(3);
    bist_en = 1'b1;
    idle(3);
    for (int i = 0; i < 16; i++) begin
      bist_wr_en = 1'b1;
      bist_wr_addr = 8'(i);
      bist_wr_data = $urandom;
      bist_rd_en = (i > 0);
      bist_rd_addr = 8'(255 - i);
      @(negedge clk);
    end
    bist_wr_en = 1'b0;
    for (int i = 0; i < 16; i++) begin
      bist_rd_en = i[0];
      bist_rd_addr = 8'(i);
      @(negedge clk);
    end
    bist_rd_en = 1'b0;
    idle(3);
    bist_en = 1'b0;
    idle(3);
    report("after BIST reads");

    $display("scan shift opens the gate");
    scan_en = 1'b1;
    idle(8);
    scan_en = 1'b0;
    idle(4);
    report("after 8 shift cycles");

    if (bo_sram_fault_pkg::violations != 0) begin
      errors++;
      $display("  the macro model saw %0d broken access rules", bo_sram_fault_pkg::violations);
    end

    if (errors == 0) begin
      $display("sram gate unit: PASS, %0d read clock pulses in %0d cycles", pulses_seen, cycles);
    end
    else begin
      $display("sram gate unit: FAIL, %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
