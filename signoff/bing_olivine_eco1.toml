# Release 1.1: the error monitor, as a functional ECO on the routed
# database of release 1.0, under the same locked limits
include = "signoff/bing_olivine.limits.toml"
design = "build/eco1/src/design.json"

related_clocks = [["eq_clk", "cfg_clk"]]

[files]
synth = "build/bing_olivine_eco1/synth.v"
def = "build/bing_olivine_eco1/final.def"
gds = "build/bing_olivine_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "eqoff"
sdc = ["constraints/eqoff.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco1/src/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The outline, fixed at RTL freeze: 4384.8 x 1096.2 um, a 4:1 rectangle
[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04

# Bounds of the ECO against release 1.0. Synthesis of 1.1 has 2,786 cells
# more than that of 1.0; the layout of 1.0 holds 1.24 placed cells for each
# synthesized one, and the ECO adds a buffer for each net of 1.0 that gains
# loads (about one in six new cells), so 1.5 times the synthesized increase
# bounds the cells added.
[[goal]]
figure = "cells_added"
max = 4200

# Only cells of the register file and the AXI read data path may go. Their
# changed cones are copied whole, so the 1.0 cells that the copies replace
# go, at most a fifth of the 410 cells of the register file and the 140 of
# the AXI slave.
[[goal]]
figure = "cells_removed"
max = 110

# No cell of release 1.0 moves.
[[goal]]
figure = "cells_moved"
max = 0

# The timing ECO may resize a driver of 1.0 for each net that gained a load
# buffer, 452 in all.
[[goal]]
figure = "cells_resized"
max = 452

# Nets of new cells and those that the router moves aside. Past a tenth of
# the 1.0 layout's nets the change would be a new route, not an ECO.
[[goal]]
figure = "nets_rerouted"
max = 8000

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the two low address bits are ignored, every write is a whole word, and no register has bits above 15"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; test_mode opens the clamps and the root clock gate"

[[crossing]]
scheme = "reset"
from = ["eq_rst_n", "cfg_rst_n"]
modes = ["func", "eqoff", "bist"]
reason = "asynchronous reset pins, released through two-stage synchronizers in their own clock domain"

[[crossing]]
scheme = "other"
from = ["eq_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each pin resets its domain's registers directly and is held inactive while the chains shift"

# Budgets for the modes that the specification leaves open: the functional
# ports keep theirs during shift, and the scan ports keep a quarter of the
# period at speed.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "pcs_tx_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "pcs_rx_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.4]
output_ns = [0.0, 7.4]

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 7.4]
output_ns = [0.0, 7.4]

[[timing.port]]
name = "scan_*"
modes = ["func", "eqoff", "bist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The ECO against the final layout of release 1.0: ports, pins, their order
# and the outline stay, and no cell of 1.0 moves or goes, but those listed
[frozen]
start = "build/bing_olivine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # leaf buffers of the new registers, at most 8 loads each
  "clkbuf_eco1_leaf_*",
  # registers of the monitors and the combiners' valid registers, which
  # the 1.0 layout removed as unread and the monitors now read
  "u_eq.u_mon*",
  "u_eq.u_comb*.valid*",
  "u_eq.u_comb*.key_monitor_copy*",
  # period logic, LENGTH shadow and COEF_SEL[11] shadow in the hub
  "u_eq.u_win.length_*",
  "u_eq.u_win.toggle_*",
  "u_eq.u_win.period_*",
  "u_eq.u_win.slice_*",
  "u_eq.u_win.coef_sel_shadow*11*",
  # monitor selection of the readback in the hub
  "u_eq.u_rdbk.key_monitor*",
  "u_eq.u_rdbk.mse_copy*",
  "u_eq.u_rdbk.count_copy*",
  # the register file and its read data path: MON_CTRL, COEF_SEL[11], the
  # new ID and the zero extension of COEF_DATA
  "u_aon.u_regs.*",
  "u_aon.u_axi.*",
]
reason = "The clock tree gains the new registers and the leaf buffers that clock them, each column's monitor on leaves of its own; the register file and the AXI read data path change for MON_CTRL, COEF_SEL[11], the ID of release 1.1 and the zero-extended monitor values, so some of their cells are replaced. Fillers that new cells displace are not counted by the placement item."
