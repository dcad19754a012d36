# core clock, at the scan shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, at the scan shift rate
set hclk_period 10000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift mode
# test_mode high bypasses the reset synchronizer and holds every SRAM chip enable low
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its paths to the scan enable of every flop and the test enable of
# every clock gate are timed, for the switch between shift and capture as for the shift itself
# the tester holds both resets inactive while it shifts. with test_mode high rst_n bypasses its
# synchronizer and would otherwise reach the gated handshake outputs within one cycle
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# every port at half of its clock period
set clk_budget [expr {0.50 * $clk_period}]
set hclk_budget [expr {0.50 * $hclk_period}]

# core ports
set clk_scan_in {}
set clk_scan_out {}
for {set chain 1} {$chain < 8} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat {key_valid key_data[*] key_last act_rd_ready act_rdata_valid act_rdata[*] act_wr_ready gather_ready test_mode scan_en} $clk_scan_in]]
set clk_outputs [get_ports [concat {key_ready act_rd_valid act_rd_addr[*] act_rdata_ready act_wr_valid act_wr_addr[*] act_wr_data[*] gather_valid gather_data[*] gather_last} $clk_scan_out]]
set_input_delay {*}$clk_reference -max $clk_budget $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max $clk_budget $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# fabric ports
# chain 0 is clocked by hclk
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[0]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[0]}]
set_input_delay {*}$hclk_reference -max $hclk_budget $hclk_inputs
set_input_delay {*}$hclk_reference -min 0 $hclk_inputs
set_output_delay {*}$hclk_reference -max $hclk_budget $hclk_outputs
set_output_delay {*}$hclk_reference -min 0 $hclk_outputs
set_input_delay {*}$hclk_reference -max $hclk_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_reference -min 0 -add_delay [get_ports scan_en]
# scan_en is timed against each clock at that clock's own budget. Its delay given against the other
# clock reaches a register as a crossing, which is held to one shift period in place of the core
# period that bounds the functional crossings below
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk] $hclk_period

# clock domain crossings
# clk and hclk stay asynchronous in this mode. the chains never cross between them, and the
# functional crossings keep the bound of one core period that they have in the functional mode
set crossing_bound 666.6
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bounded as above, for the configuration and start handshake into the core
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
