# Synthesis of bing_olivine

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last because the first file sets the units
read_liberty $::env(STD_LIB_SLOW) $::env(MACRO_LIB_SLOW)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)

# Leave scan flops, hold-only delay cells and the kit's barred cells to layout
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep both supply domains as modules with the ports of the RTL, so that
# layout finds each domain by name. Group the cells of every other module
# under its name too, optimised across their borders, so that the floorplan
# can place each module in its band.
set_keep_hierarchy -ports bo_aon bo_eq
set_keep_hierarchy -all -across

# Keep every register of the RTL under its own name and polarity, so that
# the register check and equivalence pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$sources
# The constraints source their neighbours and the sign-off helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$top.v
