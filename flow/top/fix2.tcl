# Second fix round, on the first round's routed result
#
# The fix stage's first round (run srhv_n8) met setup (+10.3 ps at SS) and
# hold (+26.8 ps at SS) in the project's own reading of its final database,
# but its slew repair had buffered 97 nets on wires that the session could
# not see, and six last-column spine repeater inputs came out over the limit
# (333 to 356 ps at SS against 320); nine register clock pins read over 60 ps
# at SS on leaves that its split had made. This round repeats the first on
# that result's own extraction, with new names for what it adds, and before
# the slew repair gives the driver of each pin over 85% of its slew limit at
# SS a stronger buffer (BUFx16f) in place: the wire stays as it is routed,
# and the driver's resistance, most of what the repair can change, falls to
# a quarter or less.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] ports.tcl]
read_timing_views
read_db $::env(TOP_IN)
# Sign-off's functional mode: the flow SDC bounds the resets in every mode.
read_sdc constraints/srhv_func.sdc
set_top_rc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TOP_SPEF)
read_spef -corner fast $::env(TOP_SPEF)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
proc fix2_summary {label} {
  puts [format "fix2: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
fix2_summary "patched top"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_6_fix2_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_6_fix2_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_6_fix2_before_electrical.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Nets whose pins changed without a cell of theirs changing master or place
set rewired {}

# Clock arrivals and slacks, as sign-off measures them, on the extracted
# database
source /opt/signoff/sdc.tcl
proc fix_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
proc fix_group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 64)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [fix_clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}
# Worst setup slack at SS into the registers' D pins and out of them, in ps
proc fix_register_slacks {pins} {
  set into 1e9
  set out 1e9
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set output [$iterm isOutputSignal]
      if {!$output && [[$iterm getMTerm] getName] ne "D"} continue
      set slack [get_property [sta_pin $iterm] slack_max]
      if {![string is double -strict $slack]} continue
      if {$output} {
        set out [expr {min($out, $slack)}]
      } else {
        set into [expr {min($into, $slack)}]
      }
    }
  }
  return [list $into $out]
}
set mean_slow [mean_clock_arrival clk slow]

# Port register stages
# A port register group (all registers on port paths behind one clock gate's
# leaf buffer, or one ungated register) whose worst setup slack at SS into
# its D pins is under 15 ps gets one BUFx2 stage at its handle (the leaf
# buffer's input, or the register's clock pin), if it comes no later than
# 10 ps after the mean at SS and the paths out of its registers have over
# 60 ps to give. A BUFx2 beside its one load adds about 17 ps at SS, so the
# group stays within 30 ps of the mean (sign-off allows 50). No stage goes at
# a clock gate's own clock pin, whose slow edge (231 ps at TT on the egress
# gate in run srhv_n4) makes a stage there sharpen it by an amount that this
# session cannot read.
set stages {}
foreach {pattern direction} {hdr_* in res_* out} {
  dict for {handle pins} [port_groups $pattern $direction] {
    set gate [$handle getInst]
    set groups {}
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach pin $pins {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {$buffer eq $gate || ![is_clock_buffer $buffer]} continue
        dict lappend groups [$buffer getName] $pin
      }
      set kind leaf
    } else {
      dict set groups [$gate getName] $pins
      set kind register
    }
    dict for {name group_pins} $groups {
      set inst [$block findInst $name]
      set arrival [fix_group_arrival $group_pins slow]
      lassign [fix_register_slacks $group_pins] into out
      if {$into >= 15.0 || $arrival > $mean_slow + 10.0 || $out <= 60.0} continue
      set stage_handle [expr {$kind eq "leaf" ? [$inst findITerm A] : $handle}]
      lappend stages [list $name $stage_handle $inst]
      puts [format "fix2: port register %s %s (%s), %d pins: %.1f ps at SS (mean %.1f), setup in %.1f, out %.1f ps: one stage" \
        $kind $name $direction [llength $group_pins] $arrival $mean_slow $into $out]
    }
  }
}

# Clock leaves
# Sign-off holds every register clock pin to 60 ps of slew at TT. In run
# srhv_n2, 40 pins on seven leaf nets of the register tree (the return select
# banks' and the command registers') read up to 102.9 ps there, on leaf wires
# that the tree stage had judged with M5's resistance; the ECO no longer runs
# repair_clock_nets, which had split the lane trunk. Here a leaf net (a clock
# buffer driving register clock pins, and perhaps the tree builder's dummy
# loads, clkload*) whose worst register sink reads over 60 ps at SS is cut
# into two to four parts along the longer side of its sinks' bounding box,
# one part for each 50 ps of that slew. The part nearest the driver stays on
# it; each other part gets a twin of the driver, fed from the driver's own
# input net and placed at the part's centre. A dummy load goes with the part
# whose centre is nearest. The patch stage's split took the farther half of
# the sinks by distance from the driver, a half that can lie on both sides
# of it: in run srhv_n4 four of its six twins still read 61 to 75 ps at TT,
# and the leaf with a dummy load (clknet_4_5_0_clk_regs, 91 ps) was left
# alone. Here the twins of that split are leaves like any other.
proc clock_leaf_split {} {
  global rewired
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]] && ![$master isSequential] && ![$master isBlock]} {
        lappend dummies $iterm
        continue
      }
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {$leaf && [llength $sinks] >= 2} {
      lappend leaves [list $net $driver $sinks $dummies]
    }
  }
  set split 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks dummies
    set worst 0.0
    foreach iterm $sinks {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$worst <= 60.0} continue
    set parts [expr {min(4, int(ceil($worst / 50.0)), [llength $sinks])}]
    set inst [$driver getInst]
    lassign [$inst getLocation] driver_x driver_y
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked {}
    foreach iterm $sinks {
      lappend ranked [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    # Contiguous parts along the axis, with their centres
    set groups {}
    set centres {}
    set count [llength $ranked]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set members {}
      set sum_x 0
      set sum_y 0
      foreach entry [lrange $ranked $first $last] {
        set iterm [lindex $entry 1]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend members $iterm
      }
      lappend groups $members
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    # The driver keeps the part whose centre is nearest it.
    set kept 0
    set nearest -1
    for {set part 0} {$part < $parts} {incr part} {
      lassign [lindex $centres $part] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set kept $part
      }
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set input [[$inst findITerm A] getNet]
    set nets {}
    set moved 0
    for {set part 0} {$part < $parts} {incr part} {
      if {$part == $kept} {
        lappend nets $net
        continue
      }
      set suffix [expr {$part < $kept ? $part + 1 : $part}]
      set suffix [expr {$suffix == 1 ? "" : $suffix}]
      set twin [odb::dbInst_create $block [$inst getMaster] ${name}_fix2_twin$suffix]
      set twin_net [odb::dbNet_create $block ${name}_fix2_twin${suffix}_net]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm Y] connect $twin_net
      foreach iterm [lindex $groups $part] {
        $iterm disconnect
        $iterm connect $twin_net
        incr moved
      }
      $twin setLocation {*}[lindex $centres $part]
      $twin setPlacementStatus PLACED
      dict set rewired [$twin_net getName] 1
      lappend nets $twin_net
    }
    foreach iterm $dummies {
      lassign [[$iterm getInst] getLocation] x y
      set best -1
      set to $kept
      for {set part 0} {$part < $parts} {incr part} {
        lassign [lindex $centres $part] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set to $part
        }
      }
      if {$to != $kept} {
        $iterm disconnect
        $iterm connect [lindex $nets $to]
      }
    }
    dict set rewired [$net getName] 1
    dict set rewired [$input getName] 1
    puts [format "fix2: clock leaf %s: %d sinks and %d dummy loads, worst slew %.1f ps at SS; %d parts, %d sinks moved to twins" \
      [$net getName] [llength $sinks] [llength $dummies] $worst $parts $moved]
    incr split
  }
  return $split
}

remove_fillers
# The route stage's layer adjustments, as in the ECO
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental


# Pins over 85% of their slew limit at SS, read before any edit: Liberty's
# limit of 320 ps is tightened to 272 ps for the report, and set back.
set_max_transition 272 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_max_transition 320 [current_design]
set near_limit {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
    lappend near_limit $pin $limit $slew
  }
}
puts "fix2: [expr {[llength $near_limit] / 3}] pins over 272 ps of slew at SS"

# The edits, after every decision above
puts "fix2: [clock_leaf_split] clock leaves split"
foreach entry $stages {
  lassign $entry name handle place
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $handle] \
    -buffer_name ${label}_clk_fix2 -net_name ${label}_clk_fix2_net
  set stage [[net_driver [$handle getNet]] getInst]
  if {![string match ${label}_clk_fix2* [$stage getName]]} {
    error "insert_buffer made no ${label}_clk_fix2"
  }
  $stage setLocation {*}[$place getLocation]
  $stage setPlacementStatus PLACED
}
puts "fix2: [llength $stages] port register clock stages"

# Drivers of pins near their slew limit, decided on the extracted wires of
# the first round's route (the pins were read before any edit of this round:
# the edits above touch clock nets only).
set upsized 0
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach {pin limit slew} $near_limit {
  # A lane's pins have no slew limit in its Liberty view, so only the 272 ps
  # of this report holds them; their drivers stay as they are (the scan
  # inputs' port buffers among them, whose shift hold this session does not
  # time).
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq [$strong getName]} continue
  puts [format "fix2: %s %.1f ps at SS (limit %.1f): driver %s %s -> %s" $pin $slew $limit [$inst getName] [[$inst getMaster] getName] [$strong getName]]
  $inst swapMaster $strong
  incr upsized
}
puts "fix2: $upsized drivers of pins near their slew limit made BUFx16f"

# Slew, setup and hold. The repair sees the edited nets without their wires,
# so it works with margins: 20% on slew (BUFx4f and up, as in the ECO), 15 ps
# on setup and 10 ps on hold.
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 2
fix2_summary "after repair, changed nets without wires"

# New and resized cells are legalised around the rest, which stays put.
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

# Only the nets with a new, moved or resized cell, or new pins, lose their
# wires; every other net keeps its routing.
proc fix_touched {} {
  global before rewired
  set block [ord::get_db_block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name unused} $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  return [list $changed $touched]
}
lassign [fix_touched] changed touched
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix2: $changed cells new, moved or resized; [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/5_6_fix2_congestion.rpt -verbose

# Detailed route of the nets without wires. When a pin next to them has no
# access point left (DRT-1231, met in run srhv_n3 on an untouched pin; the
# error names no pin to this script), every signal net but the clock nets
# loses its wires and the route runs again from the guides, as in the patch
# stage.
if {[catch {detailed_route -output_drc $reports/5_6_fix2_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "fix2 route: the route of the changed nets stopped ($message); wires of $cleared more signal nets removed, routed again from the guides"
  detailed_route -output_drc $reports/5_6_fix2_drc.rpt -droute_end_iter 16 -verbose 1
}

set violations 0
if {[file exists $reports/5_6_fix2_drc.rpt]} {
  set report [open $reports/5_6_fix2_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "fix2 route: $violations violations left"
if {$violations} {
  utl::warn FLW 841 "the fix route left $violations violations, see reports/5_6_fix2_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 842 "the fix left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
