// Two-port 256x32 SRAM, behavioural

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];
  logic [31:0] a_data;
  logic [31:0] b_data;
  string path;
  bit faulty;
  int fault_seen;
  int scramble_seen;
  int preload_seen;

  // port A selection by BIST_EN
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // port B selection by BIST_EN
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  // state of the access checks
  bit   a_bist_last;
  int   a_quiet;
  int   a_hold;
  bit   b_bist_last;
  int   b_quiet;
  int   b_hold;
  real  a_time = -1.0;
  real  b_time = -1.0;
  logic [7:0] a_addr_last;
  logic [7:0] b_addr_last;
  bit   a_wrote;
  bit   b_wrote;

  // start from random contents
  initial begin
    path = $sformatf("%m");
    bo_sram_fault_pkg::instances.push_back(path);
    for (int i = 0; i < 256; i++) memory[i] = $urandom;
    a_data = $urandom;
    b_data = $urandom;
    faulty = 1'b0;
    fault_seen = 0;
    scramble_seen = 0;
    preload_seen = 0;
    a_quiet = 1 << 20;
    b_quiet = 1 << 20;
    a_hold = 0;
    b_hold = 0;
  end

  function automatic bit path_has(string text);
    if (text.len() == 0 || text.len() > path.len()) return 1'b0;
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text) return 1'b1;
    return 1'b0;
  endfunction

  // Follow the testbench's fault and fill requests
  function automatic void follow_requests();
    if (fault_seen != bo_sram_fault_pkg::fault_serial) begin
      fault_seen = bo_sram_fault_pkg::fault_serial;
      faulty = path_has(bo_sram_fault_pkg::fault_target);
      if (faulty) $display("[sram] stuck-at-%0d planted at word %0d bit %0d of %s", bo_sram_fault_pkg::fault_value,
                           bo_sram_fault_pkg::fault_address, bo_sram_fault_pkg::fault_bit, path);
    end
    if (scramble_seen != bo_sram_fault_pkg::scramble_serial) begin
      scramble_seen = bo_sram_fault_pkg::scramble_serial;
      for (int i = 0; i < 256; i++) memory[i] = $urandom;
    end
    while (preload_seen < bo_sram_fault_pkg::preloads.size()) begin
      if (path_has(bo_sram_fault_pkg::preloads[preload_seen].target))
        memory[bo_sram_fault_pkg::preloads[preload_seen].address] = bo_sram_fault_pkg::preloads[preload_seen].data;
      preload_seen++;
    end
  endfunction

  // The clock must stand still while the load switch is open, because the
  // macro and its clock buffers have no supply then.
  function automatic void supply_check(string port);
    if (!bo_sram_fault_pkg::supply_off) return;
    bo_sram_fault_pkg::clocks_while_off++;
    if (bo_sram_fault_pkg::clocks_while_off <= 4) $display("[sram] port %s clocked at %0t with the supply off in %s", port, $time, path);
  endfunction

  // Apply the stuck-at cell to a word of an address
  function automatic logic [31:0] stuck(logic [7:0] address, logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (faulty && int'(address) == bo_sram_fault_pkg::fault_address)
      result[bo_sram_fault_pkg::fault_bit] = bo_sram_fault_pkg::fault_value;
    return result;
  endfunction

  // Check the idle edges around a change of BIST_EN. quiet counts the idle
  // edges before this one and hold the idle edges still owed after a change;
  // the port's own counters are passed in and the new values returned.
  function automatic int guard_bist_en(bit changed, bit busy, int quiet, int hold, string port);
    if (changed) begin
      if (quiet < bo_sram_fault_pkg::bist_guard)
        violation($sformatf("port %s enabled within %0d cycles before BIST_EN changed", port, bo_sram_fault_pkg::bist_guard));
      hold = bo_sram_fault_pkg::bist_guard;
    end
    if (hold > 0) begin
      if (busy) violation($sformatf("port %s enabled within %0d cycles after BIST_EN changed", port, bo_sram_fault_pkg::bist_guard));
      hold--;
    end
    return hold;
  endfunction

  function automatic void log_bist(bit write, bit port_b, logic [7:0] address, logic [31:0] data);
    bo_sram_fault_pkg::bist_access_t entry;
    if (!bo_sram_fault_pkg::bist_logging) return;
    entry.macro_index = bo_sram_fault_pkg::index_of(path);
    entry.write = write;
    entry.port_b = port_b;
    entry.address = int'(address);
    entry.data = data;
    entry.stamp = $time;
    bo_sram_fault_pkg::bist_log.push_back(entry);
  endfunction

  function automatic void violation(string text);
    if (!bo_sram_fault_pkg::checks_on) return;
    bo_sram_fault_pkg::violations++;
    if (bo_sram_fault_pkg::violations <= 10) $display("[sram] access rule broken at %0t in %s: %s", $time, path, text);
  endfunction

  // Each port runs on the clock that BIST_EN selects. Its edges are taken on
  // the clock pins themselves, not through a multiplexer, so that every
  // simulator sees the inputs of the cycle before the edge.
  always @(posedge A_CLK) if (!A_BIST_EN) port_a_edge();
  always @(posedge A_BIST_CLK) if (A_BIST_EN) port_a_edge();
  always @(posedge B_CLK) if (!B_BIST_EN) port_b_edge();
  always @(posedge B_BIST_CLK) if (B_BIST_EN) port_b_edge();

  // port A
  task automatic port_a_edge();
    logic [31:0] merged;
    bit busy;
    bit access;
    follow_requests();
    supply_check("A");
    busy = A_MEN || A_BIST_MEN;
    a_hold = guard_bist_en(A_BIST_EN != a_bist_last, busy, a_quiet, a_hold, "A");
    a_quiet = busy ? 0 : a_quiet + 1;
    a_bist_last = A_BIST_EN;
    if (A_DLY !== 1'b1) violation("A_DLY is not tied high");
    access = a_men && (a_wen || a_ren);
    if (access && A_BIST_EN) log_bist(a_wen, 1'b0, a_addr, a_din);
    if (access) begin
      if (b_time == $realtime && b_addr_last == a_addr && (a_wen || b_wrote))
        violation($sformatf("both ports on word %0d in one cycle", a_addr));
      a_time = $realtime;
      a_addr_last = a_addr;
      a_wrote = a_wen;
    end
    if (a_men && a_wen) begin
      merged = stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      memory[a_addr] <= merged;
      if (a_ren) a_data <= merged;
    end
    else if (a_men && a_ren) begin
      a_data <= stuck(a_addr, memory[a_addr]);
    end
  endtask

  // port B
  task automatic port_b_edge();
    logic [31:0] merged;
    bit busy;
    bit access;
    follow_requests();
    supply_check("B");
    busy = B_MEN || B_BIST_MEN;
    b_hold = guard_bist_en(B_BIST_EN != b_bist_last, busy, b_quiet, b_hold, "B");
    b_quiet = busy ? 0 : b_quiet + 1;
    b_bist_last = B_BIST_EN;
    if (B_DLY !== 1'b1) violation("B_DLY is not tied high");
    access = b_men && (b_wen || b_ren);
    if (access && B_BIST_EN) log_bist(b_wen, 1'b1, b_addr, b_din);
    if (access) begin
      if (a_time == $realtime && a_addr_last == b_addr && (b_wen || a_wrote))
        violation($sformatf("both ports on word %0d in one cycle", b_addr));
      b_time = $realtime;
      b_addr_last = b_addr;
      b_wrote = b_wen;
    end
    if (b_men && b_wen) begin
      merged = stuck(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      memory[b_addr] <= merged;
      if (b_ren) b_data <= merged;
    end
    else if (b_men && b_ren) begin
      b_data <= stuck(b_addr, memory[b_addr]);
    end
  endtask

endmodule
