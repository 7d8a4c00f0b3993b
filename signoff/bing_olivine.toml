include = "signoff/bing_olivine.limits.toml"
design = "design.json"

related_clocks = [["eq_clk", "cfg_clk"]]

[files]
synth = "build/bing_olivine/synth.v"
def = "build/bing_olivine/final.def"
gds = "build/bing_olivine/final.gds"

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
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The outline, fixed at RTL freeze: 4384.8 x 1096.2 um, a 4:1 rectangle
[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04

# Release 1.2 recovers power and changes nothing that chip integration or
# firmware sees, so that it replaces release 1.1 in the chip: the
# specification, section Power, gives both figures
[[goal]]
figure = "power_mw"
max = 200

# Fewer synthesized cells than release 1.1's 59,656
[[goal]]
figure = "synth_cells"
max = 59655

# Release 1.3 rebuilds the layout of 1.2 with a clock designed for its
# gates and takes back area that 1.2's layout cost: at most 1,160,000 um2
# of cells, against 1,209,501 in 1.2
[[goal]]
figure = "cell_area_um2"
max = 1160000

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

# Release 1.5 changes the final layout of release 1.3, which make release13
# rebuilds from its release commit, in metal alone
[frozen]
start = "build/release13/build/bing_olivine/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
except = ["u_eq.u_ram_c00.u_macro", "u_eq.u_ram_c01.u_macro", "u_eq.u_ram_c10.u_macro", "u_eq.u_ram_c11.u_macro", "u_eq.u_ram_c20.u_macro", "u_eq.u_ram_c21.u_macro", "u_eq.u_ram_c30.u_macro", "u_eq.u_ram_c31.u_macro", "u_eq.u_ram_h0.u_macro"]
reason = "Release 1.6 changes release 1.3 in the chip's database in metal, and pulls apart the five pairs of macros in rows 2 and 3, which stood back to back and broke the kit's NWell and Metal2 space rules between them, to 0.735 um: nine macros move by 0.105 to 0.735 um in y. Every other cell stays in its place, fill included, with the same ports, pins, pin order and outline."
