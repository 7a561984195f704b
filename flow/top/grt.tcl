# Top global route on M2 to M7, with repair on its parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fences.tcl]
load_top
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Hold cells are free, as in the clock tree stage
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Layer adjustments
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set reports $::env(TOP_BUILD)/reports
pin_access
# The router's extra passes take minutes each on this die. Twenty of them, and
# whatever overflow is left goes to the detailed router, which reports it.
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# No repair here. On global-route parasitics repair_design reroutes the
# touched nets for every repeater that it tries, and after the route itself
# it had not finished in 30 minutes. The ECO stage repairs on extracted
# parasitics instead.
check_placement -verbose
global_connect

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(TOP_OUT)
