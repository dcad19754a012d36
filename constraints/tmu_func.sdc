# core clock
set clk_period 666.6
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set hclk_period 1876
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# test_mode low keeps the reset synchronizer in the path and the SRAMs enabled
set_case_analysis 0 [get_ports test_mode]
# scan_en low leaves every clock gate under its functional enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views have no corners, so their arcs carry the larger derate for a typical-only view
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports {act_rd_valid act_rd_addr[*] act_rdata_ready act_wr_valid act_wr_addr[*] act_wr_data[*]}]
set_load 5 [get_ports {key_ready gather_valid gather_data[*] gather_last hreadyout hresp hrdata[*] irq scan_out[*]}]

# port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# key stream
set key_budget [expr {0.45 * $clk_period}]
set_input_delay {*}$clk_reference -max $key_budget [get_ports {key_valid key_data[*] key_last}]
set_input_delay {*}$clk_reference -min 0 [get_ports {key_valid key_data[*] key_last}]
set_output_delay {*}$clk_reference -max $key_budget [get_ports key_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports key_ready]

# activation buffer ports
set act_budget [expr {0.35 * $clk_period}]
set act_inputs [get_ports {act_rd_ready act_rdata_valid act_rdata[*] act_wr_ready}]
set act_outputs [get_ports {act_rd_valid act_rd_addr[*] act_rdata_ready act_wr_valid act_wr_addr[*] act_wr_data[*]}]
set_input_delay {*}$clk_reference -max $act_budget $act_inputs
set_input_delay {*}$clk_reference -min 0 $act_inputs
set_output_delay {*}$clk_reference -max $act_budget $act_outputs
set_output_delay {*}$clk_reference -min 0 $act_outputs

# gather stream
set gather_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$clk_reference -max $gather_budget [get_ports gather_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports gather_ready]
set_output_delay {*}$clk_reference -max $gather_budget [get_ports {gather_valid gather_data[*] gather_last}]
set_output_delay {*}$clk_reference -min 0 [get_ports {gather_valid gather_data[*] gather_last}]

# AHB-Lite and interrupt
set ahb_budget [expr {0.50 * $hclk_period}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$hclk_reference -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# test ports
# chain 0 is clocked by hclk and chains 1 to 7 by clk
set test_budget [expr {0.50 * $clk_period}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 1} {$chain < 8} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_reference -max $test_budget [get_ports [concat test_mode scan_en $clk_scan_in]]
set_input_delay {*}$clk_reference -min 0 [get_ports [concat test_mode scan_en $clk_scan_in]]
set_output_delay {*}$clk_reference -max $test_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_reference -min 0 [get_ports $clk_scan_out]

set hclk_test_budget [expr {0.50 * $hclk_period}]
set_input_delay {*}$hclk_reference -max $hclk_test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_reference -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_reference -max $hclk_test_budget [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_reference -max $hclk_test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[0]}]

# asynchronous reset
# rst_n has no clock and here reaches only the first stage of its synchronizer, so the wire to it
# is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# the synchronizer input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. every path between them ends in a two-flop synchronizer or carries
# data that a synchronized handshake qualifies, so each direction is bounded to one core period,
# well inside the two destination cycles of the handshake
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bounded as above, for the configuration and start handshake into the core
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
