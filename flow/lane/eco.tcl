# Timing ECO on the routed lane

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LANE_BUILD)/10_drt.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports

# Extracted parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner ss $::env(LANE_BUILD)/10_drt_rc.spef
read_spef -corner ff $::env(LANE_BUILD)/10_drt_rc.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: routed lane has setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_slack $hold_slack $slew_misses $cap_misses]
report_checks -path_delay max -corner ss -group_path_count 10 -digits 3 > $reports/11_eco_before_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 3 > $reports/11_eco_before_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/11_eco_before_electrical.rpt

# The repair always runs. The lane is routed again from its guides below, and
# wires that come out longer than before put pins over the 320 ps slew limit
# that had been under it (a rebuild left 9 pins at up to 345 ps on one
# 64-sink net after an ECO without margin), so slew and capacitance are
# repaired with a 20% margin, as at global route. Hold gets 10 ps, since hold
# inside a lane read up to 6 ps worse in flat timing of both levels than in
# the lane alone.

# Repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that the timed placement stays as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# The router always runs again, because the incremental global route also
# drops the wires of nets that the resizer only tried. Routing around the
# kept wires stopped with DRT-1231 on an untouched pin
# (u_window.window[154]/SE), and the error ends the session, so every
# signal wire is destroyed and the whole lane is routed from its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route \
  -output_drc $reports/11_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set violations 0
if {[file exists $reports/11_eco_drc.rpt]} {
  set report [open $reports/11_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
if {$violations} {
  utl::error FLW 701 "the ECO route left $violations violations, see reports/11_eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 702 "the ECO left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(LANE_BUILD)/11_eco.odb
