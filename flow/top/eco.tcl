# Timing and electrical ECO on the routed top, from its extracted parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_top
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
read_spef -corner slow $::env(TOP_SPEF)
read_spef -corner fast $::env(TOP_SPEF)

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: routed top has setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_slack $hold_slack $slew_misses $cap_misses]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/5_3_eco_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/5_3_eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_before_electrical.rpt

if {$setup_slack >= 0 && $hold_slack >= 0 && !$slew_misses && !$cap_misses} {
  puts "ECO: nothing to repair"
  write_db $::env(TOP_OUT)
  exit
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Lane clock trim on the extracted tree
# The tree stage aims each lane's flops (its clock pin plus the middle of the
# lane's Liberty insertion delay) at the top registers' mean, with an offset
# measured on an earlier routed tree. Here the extracted arrivals decide: a lane
# whose flops come more than 10 ps before the mean at SS gets BUFx4 stages at
# its clock pin, before hold repair, so that hold repair does not pad every
# lane-to-top path for a clock skew. A lane that comes late is left as it is
# and reported. insert_buffer drops the SPEF of the net that it splits, so each
# stage's delay is read from its own pins and added to the extracted arrival.
source /opt/signoff/sdc.tcl
set lane_insertion [lane_insertion_delay $::env(LANE_LIB_SLOW)]
proc eco_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set lane_arrival {}
foreach lane [lane_instances] {
  set name [$lane getName]
  dict set lane_arrival $name [list [eco_clock_arrival [get_pins $name/clk] slow] [eco_clock_arrival [get_pins $name/clk] fast]]
}
set trimmed 0
foreach lane [lane_instances] {
  set name [$lane getName]
  lassign [dict get $lane_arrival $name] slow fast
  set added_slow 0.0
  set added_fast 0.0
  set stages 0
  while {$slow + $added_slow + $lane_insertion < $mean_slow - 10.0 && $stages < 8} {
    set iterm [$lane findITerm clk]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clk_trim_$stages -net_name ${name}_clk_trim_net_$stages
    set stage [[net_driver [$iterm getNet]] getInst]
    if {![string match *_clk_trim_* [$stage getName]]} {
      error "insert_buffer made no ${name}_clk_trim_$stages"
    }
    # Beside the lane's pin, on the spine side
    lassign [$iterm getAvgXY] found x y
    set lane_box [$lane getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {$y > ([$lane_box yMin] + [$lane_box yMax]) / 2} {
      set y [expr {[$lane_box yMax] + 2 * $dbu}]
    } else {
      set y [expr {[$lane_box yMin] - 2 * $dbu - [[$stage getMaster] getHeight]}]
    }
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set input [get_pins [$stage getName]/A]
    set output [get_pins [$stage getName]/Y]
    set added_slow [expr {$added_slow + [eco_clock_arrival $output slow] - [eco_clock_arrival $input slow]}]
    set added_fast [expr {$added_fast + [eco_clock_arrival $output fast] - [eco_clock_arrival $input fast]}]
    incr stages
    incr trimmed
  }
  puts [format "ECO: lane clock %s: flops at %.1f ps at SS and %.1f at FF (top mean %.1f and %.1f), %d stages adding %.1f and %.1f ps" \
    $name [expr {$slow + $lane_insertion}] [expr {$fast + [lane_insertion_delay $::env(LANE_LIB_FAST)]}] \
    $mean_slow $mean_fast $stages $added_slow $added_fast]
}
puts "ECO: $trimmed lane clock trim stages"

# Clock gates
# An ICGx1 drives its gated tree's root buffer, and where the detailed router
# took that short net round a crowded spot it came out long: counter 17's
# gate, 12 um from its root buffer, got 138 um of wire, a 418 ps slew at SS
# and a tree 300 ps later than its neighbours', which cost 192 ps of hold on
# the scan links between them. A gate whose output slew is over the clock
# limit (60 ps) gets the ICGx4, and its nets are routed again below.
set resized_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx1_*"] {
  set slew [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] slew_max]
  if {$slew > 60.0} {
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    puts [format "ECO: %s at %.1f ps of clock slew, now ICGx4" [get_full_name $cell] $slew]
    incr resized_gates
  }
}
puts "ECO: $resized_gates clock gates resized"

# Long clock wires
# The tree builder judged its leaf wires with M5's resistance, and routed they
# came out longer and slower. On global-route parasitics the select registers
# of the west column saw a 287 ps clock slew at SS.
repair_clock_nets -max_wire_length 80
# Slew and load with a margin, since the route after repair moves wires: the
# ECO of run srhv_l repaired to the limits and left 430 slew misses at SS once
# routed again.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold cells are freed for hold repair alone. Free for repair_design too, they
# became its long-wire repeaters: in run srhv_k_full three HB1xp67 in a row
# carried the return chain's bit 27 at 250 to 510 ps of slew, and setup came
# to -593.2 ps once the top was routed again.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40

# Cells that kept their master are locked while the new and resized ones are
# legalized, so that the timed placement stays as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The top's signal nets are routed again, and the clock nets keep their wires
# unless a cell on them changed. The incremental router took every net through
# the congested edges into its maze passes: on run srhv_l's ECO,
# global_route -end_incremental (5,132 nets to reroute) had not ended after
# 40 minutes, nor after 8 with -congestion_iterations 5 -allow_congestion,
# where a fresh global route takes ten. Routing the clock nets again as well
# (run srhv_l) moved the tree that hold repair had been judged on, and left
# -67.7 ps of hold at SS on a scan link between two counters' gated trees.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO: wires of $destroyed nets removed, $kept clock nets keep theirs"
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 6 \
  -verbose 1

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set report [open $reports/5_3_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "ECO route: $violations violations left"
if {$violations} {
  utl::warn FLW 811 "the ECO route left $violations violations, see reports/5_3_eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 812 "the ECO left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
