# Top detailed route and filler
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_top
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Six search-and-repair passes. At this size a pass takes five minutes or more
# with eight threads, and after the fifth each removed under a tenth of what
# was left (40,522, 14,015, 9,156, 3,389, 2,468, 2,198, 2,031).
set reports $::env(TOP_BUILD)/reports
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 6 \
  -verbose 1

# One "violation type" line per marker
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set report [open $reports/5_2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
# Violations are reported and the run goes on to the GDS, where sign-off's
# DRC judges them.
puts "Route: $violations violations left"
if {$violations} {
  utl::warn FLW 801 "detailed route left $violations violations, see reports/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 802 "detailed route left nets without wires"
}

# Filler in both flavours, because a gap takes the implant of its neighbours
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_design_area
write_db $::env(TOP_OUT)
