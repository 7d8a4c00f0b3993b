# Ports

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set eq_clk_at [at_mean_arrival eq_clk]
set cfg_clk_at [at_mean_arrival cfg_clk]

# AFE samples
set adc_inputs [get_ports {adc_valid adc_sample[*]}]
set_input_delay {*}$eq_clk_at -max 2.9 $adc_inputs
set_input_delay {*}$eq_clk_at -min 0.0 $adc_inputs

# PCS transmit symbols
set pcs_tx_inputs [get_ports {pcs_tx_valid pcs_tx_symbol[*]}]
set_input_delay {*}$eq_clk_at -max 3.3 $pcs_tx_inputs
set_input_delay {*}$eq_clk_at -min 0.0 $pcs_tx_inputs

# PCS receive outputs
set pcs_rx_outputs [get_ports {pcs_rx_valid pcs_rx_sample[*] pcs_rx_decision[*]}]
set_output_delay {*}$eq_clk_at -max 3.3 $pcs_rx_outputs
set_output_delay {*}$eq_clk_at -min 0.0 $pcs_rx_outputs

# AXI4-Lite register port
set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
}]
set_input_delay {*}$cfg_clk_at -max 7.4 $axi_inputs
set_input_delay {*}$cfg_clk_at -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clk_at -max 7.4 $axi_outputs
set_output_delay {*}$cfg_clk_at -min 0.0 $axi_outputs

# power control
set pwr_inputs [get_ports {pwr_on_req pwr_good}]
set pwr_outputs [get_ports {pwr_switch_en pwr_on_ack}]
set_input_delay {*}$cfg_clk_at -max 7.4 $pwr_inputs
set_input_delay {*}$cfg_clk_at -min 0.0 $pwr_inputs
set_output_delay {*}$cfg_clk_at -max 7.4 $pwr_outputs
set_output_delay {*}$cfg_clk_at -min 0.0 $pwr_outputs

# The resets assert at any time and are released through synchronizers on
# their own clock. Bound the wire from each pin to one eq_clk period instead
# of timing it against a clock, and leave its hold unchecked.
set reset_inputs [get_ports {eq_rst_n cfg_rst_n}]
set_max_delay 7.352 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
