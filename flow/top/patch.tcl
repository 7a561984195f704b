# Patch of the routed top after the ECO
#
# The ECO routes the top's signal nets again, and sign-off then finds the
# last few misses on the new wires: in run srhv_n2, setup -32.1 ps at SS on
# hdr_valid to u_ingress.lane_valid[0] (28 endpoints), hold -1.3 ps at FF on
# one scan link, 22 spine repeater inputs over the slew limit, 40 register
# clock pins over the clock slew limit at TT, one port register 58.7 ps after
# the mean, and an IR drop of 1.83% against 1.76. This stage fixes them on the ECO's extracted
# parasitics, with the functional mode's constraints as sign-off reads them,
# and routes the signal nets again from their guides (global routing again
# only the nets that changed).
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
proc patch_summary {label} {
  puts [format "patch: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
patch_summary "routed top"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/5_4_patch_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/5_4_patch_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_patch_before_electrical.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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

# Port registers
# The ECO brought every group to within 25 ps before the mean at SS; routed,
# u_ingress.lane_valid[0] stayed 22 ps before it, and hdr_valid to it missed
# setup. Here a group more than 10 ps before the mean gets a BUFx2 stage more.
source /opt/signoff/sdc.tcl
proc patch_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
proc patch_group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 64)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [patch_clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set mean_slow [mean_clock_arrival clk slow]
# Nets whose pins changed without a cell of theirs changing master or place
set rewired {}
set port_stages 0
foreach {pattern direction} {hdr_* in res_* out} {
  dict for {handle pins} [port_groups $pattern $direction] {
    set slow [patch_group_arrival $pins slow]
    set added 0.0
    set stages 0
    while {$slow + $added < $mean_slow - 10.0 && $stages < 3} {
      set name [regsub -all {[^A-Za-z0-9_]} [[$handle getInst] getName] _]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $handle] \
        -buffer_name ${name}_clk_patch_$stages -net_name ${name}_clk_patch_net_$stages
      set stage [[net_driver [$handle getNet]] getInst]
      if {![string match ${name}_clk_patch_* [$stage getName]]} {
        error "insert_buffer made no ${name}_clk_patch_$stages"
      }
      $stage setLocation {*}[[$handle getInst] getLocation]
      $stage setPlacementStatus PLACED
      set added [expr {$added + [patch_clock_arrival [get_pins [$stage getName]/Y] slow] \
        - [patch_clock_arrival [get_pins [$stage getName]/A] slow]}]
      incr stages
      incr port_stages
    }
    if {$stages} {
      puts [format "patch: port registers %s (%s), %d pins: %.1f ps at SS (mean %.1f), %d stages, %+.1f ps" \
        [[$handle getInst] getName] $direction [llength $pins] $slow $mean_slow $stages $added]
    }
  }
}
puts "patch: $port_stages port register clock stages"

# Late gated trees
# In run srhv_n2 one port register, u_counters.g_counter[10].count[15], came
# 58.7 ps after the mean at SS (at most 50). A clock gate any of whose leaf
# drivers comes more than 40 ps after the mean at SS has its clock pin moved
# one buffer up its branch, and back if that does not make it earlier.
# The gate's tree is judged at its leaf drivers' outputs (and at any register
# that the gate drives itself): one arrival a leaf, in place of one a register.
proc gated_leaves {gate} {
  set found {}
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set nets [list $output]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$inst getMaster] isSequential]} {
          incr registers
          if {[$driver getInst] eq $gate} {
            lappend found [sta_pin $iterm]
          }
        }
      }
      if {$registers && [$driver getInst] ne $gate} {
        lappend found [sta_pin $driver]
      }
    }
    set nets $next
  }
  return $found
}
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [gated_leaves $gate]
  if {![llength $pins]} continue
  # Gates of the APB clock have no clk arrival, and are left.
  set latest -1e9
  set timed 1
  foreach pin $pins {
    if {[catch {patch_clock_arrival $pin slow} arrival]} {
      set timed 0
      break
    }
    set latest [expr {max($latest, $arrival)}]
  }
  if {!$timed} continue
  # A leaf's registers come a few ps after its driver's output.
  if {$latest <= $mean_slow + 40.0} continue
  set handle [$gate findITerm CLK]
  set old [$handle getNet]
  if {$old eq "NULL"} continue
  set driver [net_driver $old]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  set up [[[$driver getInst] findITerm A] getNet]
  if {[catch {patch_clock_arrival [sta_pin $handle] slow} before_arrival]} continue
  $handle disconnect
  $handle connect $up
  if {[catch {patch_clock_arrival [sta_pin $handle] slow} after_arrival]} {
    set after_arrival 1e9
  }
  if {$after_arrival >= $before_arrival} {
    $handle disconnect
    $handle connect $old
    set verdict "left"
  } else {
    dict set rewired [$up getName] 1
    # A buffer left with no load goes.
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    } else {
      dict set rewired [$old getName] 1
    }
    incr moved_gates
    set verdict "moved up"
  }
  puts [format "patch: clock gate %s: latest leaf %.1f ps at SS (mean %.1f), gate clock %.1f -> %.1f ps, %s" \
    [$gate getName] $latest $mean_slow $before_arrival $after_arrival $verdict]
}
puts "patch: $moved_gates clock gates moved up"

# Clock leaves
# Sign-off holds every register clock pin to 60 ps of slew at TT. In run
# srhv_n2, 40 pins on seven leaf nets of the register tree (the return select
# banks' and the command registers') read up to 102.9 ps there, on leaf wires
# that the tree stage had judged with M5's resistance; the ECO no longer runs
# repair_clock_nets, which had split the lane trunk. Here a leaf net (a clock
# buffer driving register clock pins alone) whose worst sink reads over 60 ps
# at SS gets a twin of its driver, fed from the driver's own input net and
# placed among the half of the sinks farther from the driver, which move to
# the twin. Both halves then see about half the wire and load.
proc clock_leaf_split {} {
  global rewired
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {$leaf && [llength $sinks] >= 2} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  set split 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set worst 0.0
    foreach iterm $sinks {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$worst <= 60.0} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] driver_x driver_y
    set ranked {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block ${name}_twin_net]
    $twin_net setSigType CLOCK
    set input [[$inst findITerm A] getNet]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    dict set rewired [$net getName] 1
    dict set rewired [$input getName] 1
    puts [format "patch: clock leaf %s: %d sinks, worst slew %.1f ps at SS; %d moved to %s" \
      [$net getName] [llength $sinks] $worst [llength $far] [$twin getName]]
    incr split
  }
  return $split
}
puts "patch: [clock_leaf_split] clock leaves split"

# Slew on the routed wires, buffered with BUFx4f and up as in the ECO
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5
patch_summary "after repair, changed nets estimated"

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

# The nets with a new, moved or resized cell lose their wires and guides.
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
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "patch: $changed cells new, moved or resized; $rerouted nets routed again"

# Grid
# Static drop is 1.83% on VDD and 1.84% on VSS (run srhv_n2), at most 1.76.
# Read on run srhv_n's final database with M8's resistance halved, it was
# 1.56%. M8 carries nothing else, so a strap of the other net goes into each
# gap between the 10 um pairs, with the grid's own via arrays at every
# crossing with an M7 or M9 strap of its net; each net then has two M8 straps
# per 10 um. A grid whose M8 gaps are narrower than a strap and its two
# spacings is left as it is.
proc add_m8_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m8 [[ord::get_db_tech] findLayer M8]
  set added 0
  set vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach layer {M7 M8 M9} {
      set straps($name,$layer) {}
    }
    set via($name,M7) ""
    set via($name,M8) ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set block_via [$box getBlockVia]
          if {$block_via eq "NULL"} continue
          set bottom [[$block_via getBottomLayer] getName]
          if {[info exists via($name,$bottom)] && $via($name,$bottom) eq ""} {
            set via($name,$bottom) $block_via
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [lsearch {M7 M8 M9} [$layer getName]] < 0} continue
        lappend straps($name,[$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$via($name,M7) eq "" || $via($name,M8) eq "" || ![llength $straps($name,M8)]} {
      error "grid: $name has no M8 straps or no M7-M8 or M8-M9 via array"
    }
    set swire_of($name) [lindex [$net getSWires] 0]
  }
  lassign [lindex $straps(VDD,M8) 0] x_low y_low x_high y_high
  set width [expr {$y_high - $y_low}]
  set existing {}
  foreach name {VDD VSS} {
    foreach strap $straps($name,M8) {
      lappend existing [list [lindex $strap 1] [lindex $strap 3] $name]
    }
  }
  set existing [lsort -integer -index 0 $existing]
  set spacing [expr {round(0.9 * $dbu)}]
  for {set index 0} {$index < [llength $existing] - 1} {incr index} {
    lassign [lindex $existing $index] low0 high0 name0
    lassign [lindex $existing [expr {$index + 1}]] low1 high1 name1
    set gap [expr {$low1 - $high0}]
    if {$gap < $width + 2 * $spacing} continue
    # The new strap takes the net of the strap below the gap, so that the
    # straps run in pairs: VDD, VDD, VSS, VSS, VDD, ...
    set name $name0
    set y0 [expr {$high0 + ($gap - $width) / 2}]
    set y1 [expr {$y0 + $width}]
    odb::dbSBox_create $swire_of($name) $m8 $x_low $y0 $x_high $y1 STRIPE
    incr added
    set y_middle [expr {($y0 + $y1) / 2}]
    foreach {layer bottom} {M9 M8 M7 M7} {
      foreach strap $straps($name,$layer) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $y0 || $sy1 < $y1 || $sx1 <= $x_low || $sx0 >= $x_high} continue
        odb::dbSBox_create $swire_of($name) $via($name,$bottom) [expr {($sx0 + $sx1) / 2}] $y_middle STRIPE
        incr vias
      }
    }
  }
  puts "grid: $added M8 straps added, with $vias via arrays"
}
add_m8_straps
check_power_grid -net VDD
check_power_grid -net VSS

global_route -end_incremental -congestion_report_file $reports/5_4_patch_congestion.rpt -verbose

# The detailed router then works from the guides on every signal net, and
# the clock nets that nothing touched keep their wires. Routing the changed
# nets alone (run srhv_n3) stopped seven minutes into the first pass with
# DRT-1231 on u_return.res_result[125]/SE, a pin whose access the untouched
# wires around it had taken.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "patch: wires of $cleared more signal nets removed for the detailed router"

detailed_route \
  -output_drc $reports/5_4_patch_drc.rpt \
  -droute_end_iter 16 \
  -verbose 1

set violations 0
if {[file exists $reports/5_4_patch_drc.rpt]} {
  set report [open $reports/5_4_patch_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "patch route: $violations violations left"
if {$violations} {
  utl::warn FLW 821 "the patch route left $violations violations, see reports/5_4_patch_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 822 "the patch left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
