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

source [file join [file dirname [info script]] ports.tcl]

# Repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Lane clock trim on the extracted tree
# The tree stage aims each lane's flops (its clock pin plus the middle of the
# lane's Liberty insertion delay) at the top registers' mean, with an offset
# measured on an earlier routed tree. Here the extracted arrivals decide,
# before hold repair, so that hold repair does not pad every lane-to-top path
# for a clock skew. A lane whose flops come more than 10 ps before the mean at
# SS gets BUFx4 stages at its clock pin. A lane that comes late loses the tree
# stage's delay stages at its pin (*_clk_delay_*), one at a time while that
# brings it nearer the mean: in run srhv_n every lane came 40 to 60 ps after
# the mean, and a trim that could only add delay left them there.
# insert_buffer drops the SPEF of the net that it splits, so each stage's
# delay is read from its own pins and added to the extracted arrival.
source /opt/signoff/sdc.tcl
set lane_insertion [lane_insertion_delay $::env(LANE_LIB_SLOW)]
proc eco_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
# Nets whose pins changed without a cell of theirs changing master or place
set rewired {}
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set lane_arrival {}
foreach lane [lane_instances] {
  set name [$lane getName]
  dict set lane_arrival $name [list [eco_clock_arrival [get_pins $name/clk] slow] [eco_clock_arrival [get_pins $name/clk] fast]]
}
set trimmed 0
set untrimmed 0
foreach lane [lane_instances] {
  set name [$lane getName]
  lassign [dict get $lane_arrival $name] slow fast
  set added_slow 0.0
  set added_fast 0.0
  set stages 0
  set removed 0
  set iterm [$lane findITerm clk]
  # Late: take out the tree stage's delay stages
  while {$removed < 8} {
    set late [expr {$slow + $added_slow + $lane_insertion - $mean_slow}]
    if {$late <= 10.0} break
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set stage [$driver getInst]
    if {![string match *_clk_delay_* [$stage getName]] || [llength [$net getITerms]] != 2} break
    set input [get_pins [$stage getName]/A]
    set output [get_pins [$stage getName]/Y]
    set delay_slow [expr {[eco_clock_arrival $output slow] - [eco_clock_arrival $input slow]}]
    set delay_fast [expr {[eco_clock_arrival $output fast] - [eco_clock_arrival $input fast]}]
    # Only while the lane ends nearer the mean than it is
    if {$late - $delay_slow < -$late} break
    set upstream [[$stage findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $iterm connect $upstream
    dict set rewired [$upstream getName] 1
    set added_slow [expr {$added_slow - $delay_slow}]
    set added_fast [expr {$added_fast - $delay_fast}]
    incr removed
    incr untrimmed
  }
  # Early: BUFx4 stages at the pin
  while {$removed == 0 && $slow + $added_slow + $lane_insertion < $mean_slow - 10.0 && $stages < 8} {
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
  puts [format "ECO: lane clock %s: flops at %.1f ps at SS and %.1f at FF (top mean %.1f and %.1f), %d stages added, %d removed, %+.1f and %+.1f ps" \
    $name [expr {$slow + $lane_insertion}] [expr {$fast + [lane_insertion_delay $::env(LANE_LIB_FAST)]}] \
    $mean_slow $mean_fast $stages $removed $added_slow $added_fast]
}
puts "ECO: $trimmed lane clock trim stages added, $untrimmed delay stages removed"

# Port registers on the extracted tree
# Sign-off holds the registers on port paths within 50 ps of the mean arrival
# at every corner. The tree stage aims the input registers before the mean and
# the output registers at it, on estimated clock wires; routed, the fenced
# trees come 38 to 64 ps later than estimated and the rest barely move (run
# srhv_l), so the mean moves later while the single input registers stay put.
# In run srhv_n u_ingress.lane_valid[0] came 89 ps before the mean at SS, and
# hdr_valid to it failed setup by 111 ps. A group more than 25 ps before the
# mean at SS gets BUFx2 stages at its handle, which only adds delay. A group
# that comes late is reported; it is not moved here.
proc eco_group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 64)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [eco_clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set port_stages 0
foreach {pattern direction} {hdr_* in res_* out} {
  dict for {handle pins} [port_groups $pattern $direction] {
    set label "[[$handle getInst] getName] ($direction)"
    set slow [eco_group_arrival $pins slow]
    set fast [eco_group_arrival $pins fast]
    set added_slow 0.0
    set added_fast 0.0
    set stages 0
    while {$slow + $added_slow < $mean_slow - 25.0 && $stages < 6} {
      set name [regsub -all {[^A-Za-z0-9_]} [[$handle getInst] getName] _]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $handle] \
        -buffer_name ${name}_clk_eco_$stages -net_name ${name}_clk_eco_net_$stages
      set stage [[net_driver [$handle getNet]] getInst]
      if {![string match ${name}_clk_eco_* [$stage getName]]} {
        error "insert_buffer made no ${name}_clk_eco_$stages"
      }
      # Beside the handle, so that the tree's own buffer drives the long wire
      $stage setLocation {*}[[$handle getInst] getLocation]
      $stage setPlacementStatus PLACED
      set input [get_pins [$stage getName]/A]
      set output [get_pins [$stage getName]/Y]
      set added_slow [expr {$added_slow + [eco_clock_arrival $output slow] - [eco_clock_arrival $input slow]}]
      set added_fast [expr {$added_fast + [eco_clock_arrival $output fast] - [eco_clock_arrival $input fast]}]
      incr stages
      incr port_stages
    }
    if {$stages || abs($slow - $mean_slow) > 25.0} {
      puts [format "ECO: port registers %s, %d pins: %.1f ps at SS, %.1f at FF (mean %.1f and %.1f), %d stages, %+.1f and %+.1f ps" \
        $label [llength $pins] $slow $fast $mean_slow $mean_fast $stages $added_slow $added_fast]
    }
  }
}
puts "ECO: $port_stages port register clock stages"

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

# No repair_clock_nets here. In run srhv_n its -max_wire_length 80 split the
# lane trunk's legs and the register tree's upper nets (eight nets, 13 BUFx2
# and BUFx3 buffers, sized on wire-load models since those nets' SPEF had
# gone), which put lanes 0 to 3 some 65 ps later than lanes 4 to 7 and moved
# the register mean 40 ps. The ICG resize above treats the clock slew.
#
# Slew and load with a margin, since the route after repair moves wires: the
# ECO of run srhv_l repaired to the limits and left 430 slew misses at SS once
# routed again. In run srhv_n repair_design split the spine trunks with BUFx2
# and BUFx3, whose long routed wires left 54 spine repeater inputs over the
# limit, so it buffers with BUFx4f and up.
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
repair_design -slew_margin 30 -cap_margin 10
unset_dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold cells are freed for hold repair alone. Free for repair_design too, they
# became its long-wire repeaters: in run srhv_k_full three HB1xp67 in a row
# carried the return chain's bit 27 at 250 to 510 ps of slew, and setup came
# to -593.2 ps once the top was routed again.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold keeps 15 ps in hand: in run srhv_n the ECO repaired to 5 ps and the
# route after it left -46.4 ps at SS on a return select bank's scan link.
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 40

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
dict for {name unused} $rewired {
  dict set touched $name 1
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

# Sixteen passes: in run srhv_n six left 112 violations, and passes with that
# few take a minute or two each.
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 16 \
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
