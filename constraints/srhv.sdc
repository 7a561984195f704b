# srhv constraints shared by every mode, in ps and fF

if {![info exists clk_period]} { set clk_period 1000 }
if {![info exists pclk_period]} { set pclk_period 10000 }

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

# Test inputs
# The mode files hold test_mode and scan_en by case analysis. The flow leaves
# them free, so that shift paths get hold repair too.
if {[info exists case_test_mode]} {
  # test_mode is static: 0 in functional use, 1 in both scan modes
  set_case_analysis $case_test_mode [get_ports test_mode]
  # scan_en is static within a mode: 1 in shift only
  set_case_analysis $case_scan_en [get_ports scan_en]
} else {
  # In the flow both are static inputs that the mode files time, so their
  # thousands of loads are buffered for slew but not timed at 1 ns.
  set_false_path -from [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n hdr_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {apb_* scan_* test_*}]
set_load 10 [get_ports res_*]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl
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

# Scan and test, 40% of the chain's own clock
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

# Asynchronous resets
# rst_n and apb_presetn enter two-flop synchronizers (bypassed in test_mode),
# so they get the specification's bound of one core period instead of a budget.
# In scan shift and capture the specification (section Test) holds both
# resets deasserted and static, as the scan simulations drive them: they are
# held at 1 by case analysis there, as test_mode and scan_en are, and the bound
# applies in functional use. Bypassed in test_mode, a reset bound to 1 ns had
# read misses of 130 ps in shift and 55 ps in capture on apb_presetn to the
# APB domain's registers.
if {[info exists case_test_mode] && $case_test_mode} {
  set_case_analysis 1 [get_ports {rst_n apb_presetn}]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Crossings between apb_pclk and clk
# Every crossing goes through a synchronizer or a handshake with held data, so
# the path only needs the specification's bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Same bound for status and acknowledges going back to the APB side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so hold across them is meaningless.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Same for the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
