# Final top database, DEF, netlist and timing on extracted parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_top
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches
set build $::env(TOP_BUILD)
write_db $::env(TOP_OUT)
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

set reports $build/reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/6_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

# A slew or capacitance miss on the extracted top stops the flow here, since
# sign-off's electrical check would fail on it. The database goes too, so
# that make does not take the stage as done.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "final: $slew_misses slew and $cap_misses capacitance misses on extracted parasitics"
if {$slew_misses || $cap_misses} {
  file delete $::env(TOP_OUT) $build/6_final.def $build/6_final.v
  utl::error FLW 721 "the final top has $slew_misses slew and $cap_misses capacitance misses, see reports/6_final_electrical.rpt"
}
