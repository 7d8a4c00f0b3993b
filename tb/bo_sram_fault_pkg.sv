// Memory fault and fill controls

`timescale 1ns/1ps

// The macro models read these variables, so that the testbench can plant a
// fault or refill the arrays without naming anything inside the design.
package bo_sram_fault_pkg;

  // stuck-at cell in the macro whose path contains fault_target
  string fault_target = "";
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_serial = 0;

  // refill every array with random words at the next clock edge
  int scramble_serial = 0;

  // access checks, armed once the design has been reset; the datasheet asks
  // for one idle cycle on each side of a change of BIST_EN
  bit checks_on = 1'b0;
  int bist_guard = 1;
  int violations = 0;

  // clock edges seen while the load switch is open
  bit supply_off = 1'b0;
  int clocks_while_off = 0;

  // words written into the arrays at the next clock edge
  typedef struct {
    string       target;
    int          address;
    logic [31:0] data;
  } preload_t;

  preload_t preloads [$];

  // accesses through the BIST ports while logging is on
  typedef struct {
    int          macro_index;
    bit          write;
    bit          port_b;
    int          address;
    logic [31:0] data;
    longint      stamp;
  } bist_access_t;

  bit bist_logging = 1'b0;
  bist_access_t bist_log [$];

  // paths of every macro, in elaboration order
  string instances [$];

  function automatic void plant(string target, int address, int bit_index, bit value);
    fault_target = target;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial++;
  endfunction

  function automatic void clear();
    fault_target = "";
    fault_serial++;
  endfunction

  function automatic void scramble();
    scramble_serial++;
  endfunction

  function automatic void preload(string target, int address, logic [31:0] data);
    preload_t entry;
    entry.target = target;
    entry.address = address;
    entry.data = data;
    preloads.push_back(entry);
  endfunction

  function automatic int index_of(string path);
    foreach (instances[i]) if (instances[i] == path) return i;
    return -1;
  endfunction

endpackage
