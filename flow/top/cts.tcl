# Top clock tree for clk and apb_pclk, then repair at both corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fences.tcl]
load_top

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Middle of the lane's min and max rising clock tree paths, from its Liberty
proc lane_insertion_delay {liberty} {
  set text [read [open $liberty]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp {cell_rise\(scalar\)[^"]*"([0-9.]+)"} [string range $text $start end] -> value]} {
      error "no $kind arc in $liberty"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Rising clk arrival at a pin at SS, in ps
proc pin_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# The platform's clock RC (51 ohm/um) is far above what the tree gets on
# M4 to M7 and makes the builder add needless levels.
set_wire_rc -clock -layer M5

# Tree
# The builder reads each lane's clk insertion delay from the min and max
# clock_tree_path arcs of its Liberty and clocks the lane pin early by that
# much, so the lane's own flops line up with the top's.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
detailed_placement

# Lane clock pins
# The builder clocks each lane pin early by the lane's insertion delay, but the
# top's own registers come out about 150 ps later than the level it aims for,
# behind their clock gates. The lane's flops then capture the inbound hop early
# and launch the return hop early, which cost setup on one and thousands of hold
# buffers on the other. BUFx4 stages in front of each lane pin bring the lane's
# flops, at the middle of its min and max clock tree paths, to the mean arrival
# of the top's registers at SS.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set lane_insertion [lane_insertion_delay $::env(LANE_LIB_SLOW)]
set mean [mean_clock_arrival clk slow]
set block [ord::get_db_block]
foreach lane [lane_instances] {
  set name [$lane getName]
  set pin [get_pins $name/clk]
  set target [expr {$mean - $lane_insertion}]
  set stages 0
  while {[set arrival [pin_clock_arrival $pin]] < $target - 10.0 && $stages < 16} {
    set net [[$lane findITerm clk] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${name}_clk_delay_$stages -net_name ${name}_clk_delay_net_$stages
    estimate_parasitics -placement
    incr stages
  }
  puts [format "lane clock: %s at %.1f ps after %d stages, target %.1f ps (mean %.1f, insertion %.1f)" \
    $name $arrival $stages $target $mean $lane_insertion]
}
detailed_placement


# Constraints again, with the port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# Hold keeps 10 ps in hand because flat timing reads hold inside a hierarchy
# a few ps worse than the top alone. Scan links (QN straight into SI) need a
# buffer each, so the cap on buffers is raised as in the lane.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
join_fences
detailed_placement

# Once more on the legal positions, since the fenced hold buffers moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/4_cts_hold_slow.rpt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_cell_usage

write_db $::env(TOP_OUT)
