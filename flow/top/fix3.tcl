# Third fix round, on the second round's routed result
#
# The second round's result (run srhv_n9) passed sign-off, but the project's
# flat timing of both levels' netlists failed by 15.2 ps at SS on the reset
# from u_sync.core_rst_n into lane 1, and its check of the clock arrival at
# the spine registers failed at FF: the lanes' own port registers came up to
# 58.7 ps after the top's mean (lane 6; 50.3 to 55.4 ps in lanes 0, 1, 4, 5
# and 7), against 50.
#
# Causes, read on that database:
# - The reset runs from u_sync.core_rst_n (x = 73 um) through six repeaters
#   east to the one inverter that makes the active-high reset (x = 365 um),
#   and its tree then comes back west to lanes 0 to 3 and the first return
#   columns, some 600 um of wire for lane 1. The lane's Liberty view reads
#   the path 24.5 ps better than flat timing does: its setup and hold arcs
#   are scalars, written with no transition at the lane's pins, while the
#   top gives the reset 62 ps of slew there and the spine inputs up to
#   167 ps.
# - The lanes' trunk is mostly wire, whose delay is the same at both corners,
#   and the register tree mostly cells, which are some 40% faster at FF: the
#   lanes' port registers sit 7 to 25 ps after the mean at SS on average but
#   29 to 44 ps after it at FF.
#
# This round therefore, before the second round's edits (repeated here with
# new names):
# - gives the reset inverter a twin wherever a lane's reset path turns back:
#   the twin takes its input from the nearest point of the inverter's own
#   input tree and drives the buffer where the path turns, when that is
#   estimated to save over 100 ps at SS; buffers left without loads go;
# - when the lanes' port registers are predicted more than 45 ps after the
#   mean at either corner (from the lanes' clock pins and their views' clock
#   tree paths), adds one stage at the register tree's root, the same cell as
#   the root's delay chain, so that every top register moves by the same
#   amount and the top's own timing stays as it is (TOP_FIX3_REGISTER_STAGE
#   = 0 leaves it out);
# - times setup at the lanes' inputs with 25 ps more uncertainty in this
#   session only (the view's error on the reset path), so that the repair
#   works on spine paths that the view reads too well.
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
proc fix3_summary {label} {
  puts [format "fix3: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
fix3_summary "patched top"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_7_fix3_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_7_fix3_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_7_fix3_before_electrical.rpt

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
      puts [format "fix3: port register %s %s (%s), %d pins: %.1f ps at SS (mean %.1f), setup in %.1f, out %.1f ps: one stage" \
        $kind $name $direction [llength $group_pins] $arrival $mean_slow $into $out]
    }
  }
}

# Reset twins
# The reset register's QN feeds a tree of buffers (the same signal
# throughout) with one or more inverters on it, each the root of a tree of
# buffers to the lanes' rst_n pins and the top's reset gates. For each lane
# pin, every buffer on its path below the inverter is weighed against every
# point of the inverter's input tree (a buffer's output; the register's own
# QN, a weak output that already drives that tree, is no point): a twin of
# the inverter at that point, driving the buffer, is estimated to bring the
# buffer's input at the point's arrival plus 25 ps for the inverter plus
# 1 ps for each um between them (a repeated wire at SS). The pair with the
# largest saving over the buffer's present arrival at SS is taken when that
# saving is over 100 ps. A lane whose path already passes a buffer taken for
# another lane needs no twin of its own.
proc fix3_arrival {iterm} {
  set pin [sta_pin $iterm]
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    error "fix3: no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}
proc fix3_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fix3_reset_twins {} {
  set block [ord::get_db_block]
  set source NULL
  foreach inst [$block getInsts] {
    if {[string match {u_sync.core_rst_n*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      set source $inst
    }
  }
  if {$source eq "NULL" || [$source findITerm QN] eq "NULL"} {
    error "fix3: no reset register u_sync.core_rst_n with a QN pin"
  }
  # Points of the inverters' input tree: {net x y arrival}
  set points {}
  set inverters {}
  set queue [list [$source findITerm QN]]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$driver getNet]
    lassign [fix3_centre [$driver getInst]] x y
    if {[$driver getInst] ne $source} {
      lappend points [list $net $x $y [fix3_arrival $driver]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [$inst findITerm Y]
      } elseif {[regexp {^INV} $master]} {
        lappend inverters $inst
      }
    }
  }
  set picks {}
  foreach inverter $inverters {
    # Paths from the inverter to lane rst_n pins, through buffers
    set queue [list [list [$inverter findITerm Y] {}]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] driver path
      set queue [lrange $queue 1 end]
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && [[$iterm getMTerm] getName] eq "rst_n"} {
          set best 0.0
          set pick {}
          foreach buffer $path {
            set input [$buffer findITerm A]
            set present [fix3_arrival $input]
            lassign [fix3_centre $buffer] bx by
            foreach point $points {
              lassign $point net x y arrival
              set estimate [expr {$arrival + 25.0 + [um [expr {abs($x - $bx) + abs($y - $by)}]]}]
              if {$present - $estimate > $best} {
                set best [expr {$present - $estimate}]
                set pick [list [$buffer getName] [$net getName] [$inverter getName] $present $estimate]
              }
            }
          }
          if {$best > 100.0} {
            lappend picks [list [$inst getName] [lmap buffer $path {$buffer getName}] $pick]
          } else {
            puts [format "fix3: reset of %s: no twin, best saving %.1f ps" [$inst getName] $best]
          }
        } elseif {[regexp {^BUF} [$master getName]]} {
          lappend queue [list [$inst findITerm Y] [concat $path [list $inst]]]
        }
      }
    }
  }
  # Buffers taken for some lane; a lane with one of them above its own
  # choice is served by that twin.
  set taken [lmap entry $picks {lindex $entry 2 0}]
  set chosen {}
  foreach entry $picks {
    lassign $entry lane path pick
    set own [lsearch -exact $path [lindex $pick 0]]
    set above {}
    foreach name [lrange $path 0 [expr {$own - 1}]] {
      if {$name in $taken} {
        set above $name
      }
    }
    if {$above ne ""} {
      puts "fix3: reset of $lane: served by the twin at $above"
      continue
    }
    dict set chosen [lindex $pick 0] $pick
    puts [format "fix3: reset of %s: twin of %s from net %s to %s, at SS %.1f ps now, about %.1f ps estimated" \
      $lane [lindex $pick 2] [lindex $pick 1] [lindex $pick 0] [lindex $pick 3] [lindex $pick 4]]
  }
  return [dict values $chosen]
}
set reset_twins [fix3_reset_twins]

# Register tree root stage
# Flat timing of run srhv_n9 put each lane's latest port register at its
# clock pin's arrival plus its view's longest clock tree path, to within
# 3 ps (later at pins with a slower edge), which the prediction here adds;
# and a lane's earliest port register at most 40 ps before its latest at SS
# and 27 ps at FF (its view's shortest tree path is an internal register's,
# well before any port register).
proc fix3_clock_tree_paths {liberty} {
  set text [read [set channel [open $liberty]]]
  close $channel
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp {cell_rise\(scalar\)[^"]*"([0-9.]+)"} [string range $text $start end] -> value]} {
      error "no $kind arc in $liberty"
    }
    lappend found $value
  }
  return $found
}
proc fix3_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
set register_stage {}
set clk_net [[$block findBTerm clk] getNet]
set chain_head NULL
foreach iterm [$clk_net getITerms] {
  if {[string match clk_register_delay* [[$iterm getInst] getName]]} {
    set chain_head [$iterm getInst]
  }
}
if {$chain_head eq "NULL"} {
  error "fix3: the clock port drives no clk_register_delay buffer"
}
set chain_next [[[$chain_head findITerm Y] getNet] getITerms]
set chain_second NULL
foreach iterm $chain_next {
  if {![$iterm isOutputSignal] && [string match clk_register_delay* [[$iterm getInst] getName]]} {
    set chain_second [$iterm getInst]
  }
}
if {$chain_second eq "NULL"} {
  error "fix3: the register tree's root chain has a single stage"
}
set offsets {}
foreach corner {slow fast} liberty [list $::env(LANE_LIB_SLOW) $::env(LANE_LIB_FAST)] spread {40.0 27.0} {
  lassign [fix3_clock_tree_paths $liberty] tree_min tree_max
  set mean [mean_clock_arrival clk $corner]
  # One more stage of the chain adds what its second stage takes, whose load
  # is the same one buffer input.
  set stage_delay [expr {[fix3_pin_arrival [sta_pin [$chain_second findITerm Y]] $corner] - \
    [fix3_pin_arrival [sta_pin [$chain_second findITerm A]] $corner]}]
  set late -1e9
  set early 1e9
  foreach lane [lane_instances] {
    set arrival [fix3_pin_arrival [get_pins [$lane getName]/clk] $corner]
    set late [expr {max($late, $arrival + $tree_max + 3.0 - $mean)}]
    set early [expr {min($early, $arrival + $tree_max + 3.0 - $spread - $mean)}]
  }
  dict set offsets $corner [list $late $early $stage_delay]
  puts [format "fix3: lanes' port registers at %s predicted %.1f to %.1f ps from the mean; a root stage adds %.1f ps" \
    $corner $early $late $stage_delay]
}
set needed 0
set fits 1
dict for {corner values} $offsets {
  lassign $values late early stage_delay
  if {$late > 45.0} {
    set needed 1
  }
  if {$late - $stage_delay > 45.0 || $early - $stage_delay < -45.0} {
    set fits 0
  }
}
if {![info exists ::env(TOP_FIX3_REGISTER_STAGE)] || $::env(TOP_FIX3_REGISTER_STAGE) ne "0"} {
  if {$needed && $fits} {
    set register_stage [list $chain_head [[$chain_head getMaster] getName]]
    puts "fix3: one register tree root stage ([[$chain_head getMaster] getName]) before [$chain_head getName]"
  } elseif {$needed} {
    puts "fix3: no register tree root stage: one stage would not bring every lane within 45 ps at both corners"
  }
} else {
  puts "fix3: register tree root stage left out (TOP_FIX3_REGISTER_STAGE = 0)"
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
      set twin [odb::dbInst_create $block [$inst getMaster] ${name}_fix3_twin$suffix]
      set twin_net [odb::dbNet_create $block ${name}_fix3_twin${suffix}_net]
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
    puts [format "fix3: clock leaf %s: %d sinks and %d dummy loads, worst slew %.1f ps at SS; %d parts, %d sinks moved to twins" \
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
puts "fix3: [expr {[llength $near_limit] / 3}] pins over 272 ps of slew at SS"

# The edits, after every decision above
puts "fix3: [clock_leaf_split] clock leaves split"
foreach entry $stages {
  lassign $entry name handle place
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $handle] \
    -buffer_name ${label}_clk_fix3 -net_name ${label}_clk_fix3_net
  set stage [[net_driver [$handle getNet]] getInst]
  if {![string match ${label}_clk_fix3* [$stage getName]]} {
    error "insert_buffer made no ${label}_clk_fix3"
  }
  $stage setLocation {*}[$place getLocation]
  $stage setPlacementStatus PLACED
}
puts "fix3: [llength $stages] port register clock stages"

# Reset twins and the register tree root stage
foreach pick $reset_twins {
  lassign $pick buffer_name net_name inverter_name
  set buffer [$block findInst $buffer_name]
  set inverter [$block findInst $inverter_name]
  set point [$block findNet $net_name]
  set label [regsub -all {[^A-Za-z0-9_]} $buffer_name _]
  set twin [odb::dbInst_create $block [$inverter getMaster] ${label}_rst_fix3_twin]
  set twin_net [odb::dbNet_create $block ${label}_rst_fix3_twin_net]
  [$twin findITerm A] connect $point
  [$twin findITerm Y] connect $twin_net
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $twin_net
  set point_driver [net_driver $point]
  $twin setLocation {*}[[$point_driver getInst] getLocation]
  $twin setPlacementStatus PLACED
  dict set rewired [$point getName] 1
  dict set rewired [$twin_net getName] 1
  dict set rewired [$old getName] 1
  # Buffers left without loads go, up to the first net that still has some.
  while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [net_driver $old]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    puts "fix3: [$inst getName] drives nothing now and goes"
    dict unset rewired [$old getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $up
    dict set rewired [$old getName] 1
  }
}
puts "fix3: [llength $reset_twins] reset inverter twins"
if {[llength $register_stage]} {
  lassign $register_stage head master
  insert_buffer -buffer_cell $master -load_pins [sta_pin [$head findITerm A]] \
    -buffer_name clk_register_delay_fix3 -net_name clk_register_delay_fix3_net
  set stage [[net_driver [[$head findITerm A] getNet]] getInst]
  if {![string match clk_register_delay_fix3* [$stage getName]]} {
    error "insert_buffer made no clk_register_delay_fix3"
  }
  $stage setLocation {*}[$head getLocation]
  $stage setPlacementStatus PLACED
}

# Drivers of pins near their slew limit, decided on the extracted wires of
# the second round's route (the pins were read before any edit of this round:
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
  puts [format "fix3: %s %.1f ps at SS (limit %.1f): driver %s %s -> %s" $pin $slew $limit [$inst getName] [[$inst getMaster] getName] [$strong getName]]
  $inst swapMaster $strong
  incr upsized
}
puts "fix3: $upsized drivers of pins near their slew limit made BUFx16f"

# Slew, setup and hold. The repair sees the edited nets without their wires,
# so it works with margins: 20% on slew (BUFx4f and up, as in the ECO), 15 ps
# on setup and 10 ps on hold.
# The lane's view reads setup at its inputs too well (24.5 ps on the reset
# path into lane 1 in run srhv_n9, against flat timing): in this session
# the lanes' clock pins take the func mode's 30 ps of setup uncertainty plus
# 25 ps, so that the repair works on those paths.
set lane_clock_pins {}
foreach lane [lane_instances] {
  lappend lane_clock_pins [get_pins [$lane getName]/clk]
}
set_clock_uncertainty -setup 55 $lane_clock_pins
fix3_summary "edited, with 25 ps more setup uncertainty at the lanes' inputs"

set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 2
fix3_summary "after repair, changed nets without wires"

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
puts "fix3: $changed cells new, moved or resized; [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/5_7_fix3_congestion.rpt -verbose

# Detailed route of the nets without wires. When a pin next to them has no
# access point left (DRT-1231, met in run srhv_n3 on an untouched pin; the
# error names no pin to this script), every signal net but the clock nets
# loses its wires and the route runs again from the guides, as in the patch
# stage.
if {[catch {detailed_route -output_drc $reports/5_7_fix3_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "fix3 route: the route of the changed nets stopped ($message); wires of $cleared more signal nets removed, routed again from the guides"
  detailed_route -output_drc $reports/5_7_fix3_drc.rpt -droute_end_iter 16 -verbose 1
}

set violations 0
if {[file exists $reports/5_7_fix3_drc.rpt]} {
  set report [open $reports/5_7_fix3_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "fix3 route: $violations violations left"
if {$violations} {
  utl::warn FLW 851 "the fix route left $violations violations, see reports/5_7_fix3_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 852 "the fix left nets without wires"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
