# Final lane database, DEF and timing with extracted parasitics

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LANE_BUILD)/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches
write_db $::env(LANE_BUILD)/final.odb
write_def $::env(LANE_BUILD)/final.def
write_verilog $::env(LANE_BUILD)/final.v

# Timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LANE_BUILD)/final.spef
read_spef -corner ss $::env(LANE_BUILD)/final.spef
read_spef -corner ff $::env(LANE_BUILD)/final.spef

set reports $::env(LANE_BUILD)/reports
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 3 > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_design_area

# A slew or capacitance miss stops the flow here, before the top is built
# on this lane's views, since sign-off would fail the lane on it.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "final: $slew_misses slew and $cap_misses capacitance misses on extracted parasitics"
if {$slew_misses || $cap_misses} {
  # The database goes too, so that make does not take the stage as done
  file delete $::env(LANE_BUILD)/final.odb $::env(LANE_BUILD)/final.def $::env(LANE_BUILD)/final.v
  utl::error FLW 711 "the final lane has $slew_misses slew and $cap_misses capacitance misses, see reports/final_electrical.rpt"
}
