# srhv timing views for chip integration, in ps and fF

source /opt/signoff/sdc.tcl

set clk_period 1000
set pclk_period 10000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Loads
# No set_driving_cell: write_timing_model counts a port's driver into every
# arc, that of the clock ports included.
set_load 10 [get_ports res_*]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Header in, west edge
set_input_delay {*}$core -max 400 [get_ports hdr_*]
set_input_delay {*}$core -min 20 [get_ports hdr_*]

# Result out, east edge
set_output_delay {*}$core -max 450 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan and test
# test_mode and scan_en stay free, with neither case analysis nor a false
# path, so that the model has their arcs and those of the scan chains.
set lanes [expr {([llength [get_ports scan_in*]] - 5) / 4}]
set apb_chain [expr {4 * $lanes + 4}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $apb_chain} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set core_test [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_test
set_input_delay {*}$core -min 0 $core_test
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {test_mode scan_en}]

# Resets
# The mode constraints bound rst_n and apb_presetn with set_max_delay
# -ignore_clock_latency. That exception is left out here, because the model
# would then take the arcs without the clock latency; the integrator gets the
# bound from the mode constraints instead.

# Crossings between apb_pclk and clk, as in the mode constraints
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
