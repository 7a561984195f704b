# Fourth fix round, on the third round's routed result: slew repeaters
#
# On the clean-checkout build of run srhv_clean2, the third round left the
# sign-off command's electrical check failing (10 pins over Liberty's 320 ps
# at SS, up to 355 ps), and the lanes' input pins in the east column at up to
# 397 ps, which the lane's Liberty view does not limit. The round's repair
# had sized drivers up and judged the nets that it changed without their
# wires, and the misses came back once they were routed. Read on that
# round's extracted wires, the misses are of two kinds:
# - wire-limited: a strong driver with a sharp edge and a sink far away on
#   the lower layers, such as the repair buffers at x = 378 to 400 um that
#   drive the east column's spine repeaters at x = 509 um over 110 to 130 um,
#   and the east column's spine repeaters' stubs to the two lanes' pins
#   50 um to the north and south. A bigger driver does not help there.
# - driver-limited: a weak cell's own output is slow, such as a scan flop's
#   QN (SDFHx1, the only scan flop) or a hold buffer driving a scan input
#   25 um away.
# So this round reads the extracted wires, and for each net with a pin over
# 300 ps at SS (20 ps under the limit; the flow's extraction gave the same
# slews as sign-off's to 0.1 ps on that build) puts in a repeater where the
# wire is: halfway to each far sink for the first kind, beside the driver
# for the second, taking the scan inputs, hold buffers or far sinks off the
# weak driver. No sizing or repair is done on nets without wires. The new
# nets are routed, and the extracted result is reported before the round
# ends; the final stage stops on any miss that is left.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] ports.tcl]
read_timing_views
read_db $::env(TOP_IN)
read_sdc constraints/srhv_func.sdc
set_top_rc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TOP_SPEF)
read_spef -corner fast $::env(TOP_SPEF)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set fix4_limit 300.0
set fix4_master BUFx4f_ASAP7_75t_L

proc fix4_summary {label} {
  puts [format "fix4: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins over a slew in ps at SS, as {pin slew} pairs, lane pins included
proc fix4_slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin unused slew]} {
      lappend found $pin $slew
    }
  }
  return $found
}

proc fix4_pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin slew_max] * 1.0}]
}

proc fix4_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc fix4_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

fix4_summary "third round's routed result"
report_check_types -max_slew -max_capacitance -violators > $reports/5_8_fix4_before_electrical.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The nets to mend, each with its pins over the bar, all read before any edit
set slow {}
foreach {pin slew} [fix4_slow_pins $fix4_limit] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "fix4: $pin is not an instance pin"
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 863 "fix4: $pin ($slew ps) is on a port's net, [$net getName], which this round does not mend"
    continue
  }
  dict lappend slow [$net getName]
  if {![$iterm isOutputSignal]} {
    dict lappend slow [$net getName] $iterm
  }
}
puts "fix4: [dict size $slow] nets with a pin over $fix4_limit ps at SS"

# The global router follows the edits from here, so that it routes the new
# and changed nets (edits made before -start_incremental are not seen, and
# their nets were left without guides and wires in a trial).
remove_fillers
# The route stage's layer adjustments, as in the ECO
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $fix4_master]
set count 0
set rewired {}
proc fix4_buffer {net x y} {
  global block master count rewired
  set name fix4_rep_$count
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  dict set rewired [$net getName] 1
  dict set rewired [$output getName] 1
  incr count
  return $output
}

dict for {name far} $slow {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "fix4: net $name has no driver"
  }
  set driver_xy [fix4_xy $driver]
  set driver_slew [fix4_pin_slew $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  if {$driver_slew > 250.0} {
    # Driver-limited: a repeater beside the driver takes the sinks over
    # 10 um away that are scan inputs or hold buffers, off the paths that
    # setup binds, or, when there are none, every sink over 10 um away.
    set moved {}
    set distant {}
    foreach iterm $sinks {
      if {[fix4_distance [fix4_xy $iterm] $driver_xy] <= 10 * $dbu} continue
      lappend distant $iterm
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match HB* [[$inst getMaster] getName]]} {
        lappend moved $iterm
      }
    }
    if {![llength $moved]} {
      set moved $distant
    }
    if {![llength $moved]} {
      utl::warn FLW 864 "fix4: net $name is slow at its driver ([format %.1f $driver_slew] ps) with every sink beside it; left as it is"
      continue
    }
    set output [fix4_buffer $net {*}$driver_xy]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "fix4: %s driver-limited: %s %s at %.1f ps; repeater beside it takes %d of %d sinks" $name \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $driver_slew [llength $moved] [llength $sinks]]
    continue
  }
  if {![llength $far]} {
    utl::warn FLW 865 "fix4: net $name has no slow sink and a sharp driver ([format %.1f $driver_slew] ps); left as it is"
    continue
  }
  # Wire-limited: slow sinks within 20 um of one another share a repeater
  # halfway from the driver to their centre; other sinks stay on the driver.
  set groups {}
  foreach iterm $far {
    set xy [fix4_xy $iterm]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members
      if {[fix4_distance $xy [fix4_xy [lindex $members 0]]] <= 20 * $dbu} {
        lset groups $index [list [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group members
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      lassign [fix4_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    lassign $driver_xy dx dy
    set length [fix4_distance $driver_xy [list $cx $cy]]
    if {$length < 20 * $dbu} {
      utl::warn FLW 866 "fix4: net $name: slow sinks only [format %.1f [expr {$length / double($dbu)}]] um from a driver at [format %.1f $driver_slew] ps; left as they are"
      continue
    }
    set output [fix4_buffer $net [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "fix4: %s wire-limited: %s at %.1f ps drives %d slow sinks %.1f um away; repeater halfway" $name \
      [[$driver getInst] getName] $driver_slew [llength $members] [expr {$length / double($dbu)}]]
  }
}
puts "fix4: $count repeaters"

# New cells are legalised around the rest, which stays put.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose


# Only the nets with new pins, or a cell that moved, lose their wires.
set touched $rewired
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix4: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_8_fix4_congestion.rpt -verbose

# Detailed route of the nets without wires; on DRT-1231 (a pin without an
# access point), every signal net but the clock nets loses its wires and the
# route runs again from the guides, as in the third round.
if {[catch {detailed_route -output_drc $reports/5_8_fix4_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "fix4 route: the route of the changed nets stopped ($message); wires of $cleared more signal nets removed, routed again from the guides"
  detailed_route -output_drc $reports/5_8_fix4_drc.rpt -droute_end_iter 16 -verbose 1
}
set violations 0
if {[file exists $reports/5_8_fix4_drc.rpt]} {
  set report [open $reports/5_8_fix4_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "fix4 route: $violations violations left"
if {$violations} {
  utl::warn FLW 861 "the fourth round's route left $violations violations, see reports/5_8_fix4_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 862 "the fourth round left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
# Written before extraction, which drops the router's patches
write_db $::env(TOP_OUT)

# The result on its own extracted wires, for the log; the final stage
# extracts again and stops on any miss.
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(TOP_BUILD)/5_8_fix4_check.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
fix4_summary "routed, on its extracted wires"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_8_fix4_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_8_fix4_hold.rpt
puts "fix4: [expr {[llength [fix4_slow_pins $fix4_limit]] / 2}] pins over $fix4_limit ps at SS after the round"
file delete $spef
