# Top clock tree for clk and apb_pclk, then repair at both corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fences.tcl]
load_top

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The hold cells are freed: one HB4 does the work of several BUFx2, and a
# BUFx2 chain of four a bit on hdr_* crowded the ingress fence.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

# Rising clk arrival at a pin, at SS unless told, in ps
proc pin_clock_arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The platform's clock RC (51 ohm/um) is far above what the tree gets on
# M4 to M7 and makes the builder add needless levels.
set_wire_rc -clock -layer M5

# Lane clock pins
# Left on the tree builder's net, the lanes were sinks of its macro tree, and
# its latency balancing then delayed every register branch by the lane pins'
# arrival plus the lane's insertion delay: 81 delay buffers, a mean register
# arrival of 785 ps at SS and 509 ps at FF. The 5% derates on that much latency
# left 51 ps between the reference register's early arrival and an ingress
# register's late one, against a 20 ps minimum input delay, and cost over a
# thousand hold buffers on hdr_*. The lanes now hang on a trunk of their own,
# built after the tree, so the builder balances the top's registers alone.
set block [ord::get_db_block]
set lane_clocks {}
foreach lane [lane_instances] {
  set iterm [$lane findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "[$lane getName]/clk is not connected"
  }
  lappend lane_clocks $iterm
  $iterm disconnect
}

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# No clock wire over 100 um. The top's registers lie far apart outside the
# fences, and the west column's select registers shared a leaf with sinks
# 100 um east: its buffer stood 140 um from them, and sign-off read 251 ps of
# clock slew there at TT (at most 60). Clusters of at most 60 um across
# instead (run srhv_i) changed the whole tree, left the ingress registers
# 10 ps late with no earlier net near their gate, and cost 400 more hold
# buffers at the west end, where global routing then overflowed by 18,000.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
detailed_placement

# Lane trunk
# From a buffer beside the clk port, up the channel to the middle of the spine,
# then one branch to each side of the port and a tap at each column, which
# drives the column's two lane pins across the spine's edges. One buffer at
# each of those points brought the lane pins to 279 ps at SS; with a repeater
# every 50 um along the legs it took 326 ps, so a leg is cut only beyond 150 um.
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name master x y input output} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A leg from (x0, y0) to (x1, y1): repeaters at most 150 um apart, the last at
# the far end. Returns the net that the last one drives.
proc trunk_leg {name x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / 150.0)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set output [trunk_net ${name}_$step]
    trunk_buffer ${name}_${step}_buf BUFx16f_ASAP7_75t_L $x $y $net $output
    set net $output
  }
  return $net
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [um $x] [um $y]]
}

set port [$block findBTerm clk]
set port_net [$port getNet]
set box [$port getBBox]
set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
set columns {}
set pin_y {}
foreach iterm $lane_clocks {
  lassign [iterm_xy $iterm] x y
  dict lappend columns [format %.0f $x] $iterm
  lappend pin_y $y
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]

set root_net [trunk_net lane_clk_root]
set trunk_root [trunk_buffer lane_clk_root_buf BUFx16f_ASAP7_75t_L $port_x [expr {$port_y + 3.0}] $port_net $root_net]
set spine_net [trunk_leg lane_clk_up $port_x [expr {$port_y + 3.0}] $port_x $spine_y $root_net]
set sides {}
dict for {key iterms} $columns {
  set x [lindex [iterm_xy [lindex $iterms 0]] 0]
  dict lappend sides [expr {$x < $port_x ? "west" : "east"}] [list $x $iterms]
}
set column_count 0
dict for {side taps} $sides {
  set xs {}
  foreach tap $taps {
    lappend xs [lindex $tap 0]
  }
  set branch_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set branch_net [trunk_leg lane_clk_$side $port_x $spine_y $branch_x $spine_y $spine_net]
  foreach tap $taps {
    lassign $tap x iterms
    set tap_net [trunk_leg lane_clk_column_$column_count $branch_x $spine_y $x $spine_y $branch_net]
    foreach iterm $iterms {
      $iterm connect $tap_net
    }
    incr column_count
  }
}
puts [format "lane trunk: clk at %.1f, %.1f um, spine at y = %.1f um, %d columns" $port_x $port_y $spine_y $column_count]
detailed_placement
estimate_parasitics -placement

# Port registers
# signoff holds the registers on port paths within 50 ps of the mean arrival
# at every corner (5% of the period; its report reads "at most 0.05"). The
# ingress registers also take
# the header's 20 ps minimum input delay, counted from the reference register's
# early arrival, against their own late one: with 5% derates both ways, on a
# clock at 420 ps at FF, that gap is 42 ps plus their own offset from the mean,
# and it cost four hold buffers a bit. So the input registers are clocked
# before the mean, and the output registers are brought to it.
# A group is all the port registers behind one clock gate, or one register;
# its handle (the gate's or the register's clock pin) moves up the tree for an
# earlier clock, and gets BUFx2 stages for a later one.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock pin that moves a register's arrival: its clock gate's, if any
proc clock_handle {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![is_clock_buffer $inst]} {
      return $iterm
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean over at most 64 of the group's clock pins, evenly spread
proc group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 64)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [pin_clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A buffer left with no load goes, and so on up the tree.
proc drop_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    set driver [net_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Clock nets from the clk port through buffers alone, without the lane trunk
proc ungated_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match lane_clk_* [$inst getName]] || ![is_clock_buffer $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

# An earlier clock for a handle: the ungated clock net with a pin within 30 um
# of it whose driver's arrival is the latest at or before the target, or
# within 80 um when none is that near. Moving up the handle's own branch
# instead left it, for the ingress gate, on a wire of 200 um, whose delay does
# not shrink at FF as the cells' does. In runs srhv_i and srhv_j no net within
# 30 um was early enough, the ingress gate stayed 5 ps after the mean at FF in
# place of 22 ps before it, and hold took 400 more buffers at the west end.
proc earlier_net {handle target corner} {
  foreach reach {30.0 80.0} {
    set best [earlier_net_within $handle $target $corner $reach]
    if {$best ne "NULL"} break
  }
  return $best
}

proc earlier_net_within {handle target corner reach} {
  lassign [[$handle getInst] getLocation] hx hy
  set best NULL
  set best_arrival -1e9
  foreach net [ungated_clock_nets] {
    if {$net eq [$handle getNet]} continue
    set near 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[um [expr {abs($x - $hx) + abs($y - $hy)}]] <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[catch {pin_clock_arrival [sta_pin $driver] $corner} arrival]} continue
    if {$arrival <= $target && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  return $best
}

proc align_group {label handle pins target tolerance corner} {
  set arrival [group_arrival $pins $corner]
  set start $arrival
  set moves 0
  if {$arrival > $target + $tolerance} {
    # The handle's own arrival, less the group's lateness
    set handle_target [expr {[pin_clock_arrival [sta_pin $handle] $corner] - ($arrival - $target)}]
    set net [earlier_net $handle $handle_target $corner]
    if {$net ne "NULL"} {
      set old [$handle getNet]
      $handle disconnect
      $handle connect $net
      drop_unloaded $old
      estimate_parasitics -placement
      incr moves
      set arrival [group_arrival $pins $corner]
    }
  }
  set stages 0
  while {$arrival < $target - $tolerance && $stages < 12} {
    set name [regsub -all {[^A-Za-z0-9_]} [[$handle getInst] getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $handle] \
      -buffer_name ${name}_clk_skew_$stages -net_name ${name}_clk_skew_net_$stages
    # Beside the handle, so that the tree's own buffer drives the long wire
    # (insert_buffer appends a number to the name, so the stage is found as the
    # handle's new driver)
    set stage [[net_driver [$handle getNet]] getInst]
    if {![string match ${name}_clk_skew_* [$stage getName]]} {
      error "insert_buffer made no ${name}_clk_skew_$stages"
    }
    $stage setLocation {*}[[$handle getInst] getLocation]
    estimate_parasitics -placement
    incr stages
    set arrival [group_arrival $pins $corner]
  }
  puts [format "port registers: %s, %d pins, %.1f -> %.1f ps at %s (target %.1f), %d moves up, %d stages; %.1f ps at %s" \
    $label [llength $pins] $start $arrival $corner $target $moves $stages \
    [group_arrival $pins [expr {$corner eq "fast" ? "slow" : "fast"}]] [expr {$corner eq "fast" ? "slow" : "fast"}]]
}

# Registers reached from the named ports through logic alone (in), or that
# reach them (out), grouped by handle
proc port_groups {pattern direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  set registers {}
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "in" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  set groups {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    dict lappend groups [clock_handle $clock] [sta_pin $clock]
  }
  return $groups
}

#
# Offsets set at FF double at SS. The result registers, aimed 18 ps late at
# FF, came to 37 ps late at SS placed and up to 86 ps routed (sign-off, at
# most 50), so they are now aimed 5 ps early at SS, where routing moved them
# later. The inputs stay 22 ps early at FF (42 ps at SS placed): aimed 25 ps
# early at SS instead (run srhv_i), their gate found no earlier net and
# stayed 10 ps late, and hold took 400 more buffers at the west end.
#
# The estimate is not uniformly off. Against the extracted tree of run srhv_l
# (the same tree routed, SPEF of its route stage), the registers' mean came
# 42.9 ps later at SS (38.7 at FF) than this stage's estimate, the result
# registers 64.3 ps later (55.5), the ingress registers 38.2 (37.2), the
# counters 17.0 (14.3), the select registers 9.1 ps earlier (0.9) and the lane
# pins on the trunk 2.2 ps earlier (1.1 later). No single clock wire RC fits
# those (a higher one moves the lane trunk and the select registers as much as
# the fenced trees), since the error lies in the routed detours of the two
# fenced trees. So the aims carry the measured offsets from the mean: the
# result registers 21.4 ps more than the mean at SS, the lanes 42.9 ps less,
# and the ECO stage trims the lanes again on the extracted tree.
set result_routed_late 21.4
set lane_routed_early 42.9
for {set pass 0} {$pass < 2} {incr pass} {
  set mean_fast [mean_clock_arrival clk fast]
  set mean_slow [mean_clock_arrival clk slow]
  puts [format "port registers: mean %.1f ps at fast, %.1f ps at slow" $mean_fast $mean_slow]
  dict for {handle pins} [port_groups hdr_* in] {
    align_group "[[$handle getInst] getName] (in)" $handle $pins [expr {$mean_fast - 22.0}] 6.0 fast
  }
  dict for {handle pins} [port_groups res_* out] {
    align_group "[[$handle getInst] getName] (out)" $handle $pins [expr {$mean_slow - 5.0 - $result_routed_late}] 6.0 slow
  }
}
detailed_placement
estimate_parasitics -placement

# Lane alignment
# Each lane's flops, at the middle of its Liberty min and max clock tree paths
# after its pin, should meet the mean arrival of the top's registers at SS.
# Lanes that come late delay the register tree as a whole (BUFx4 stages ahead
# of its root); lanes that come early get BUFx4 stages of their own.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set lane_insertion [lane_insertion_delay $::env(LANE_LIB_SLOW)]
proc lane_arrivals {} {
  set found {}
  foreach lane [lane_instances] {
    lappend found [pin_clock_arrival [get_pins [$lane getName]/clk]]
  }
  return $found
}
set stages 0
while {1} {
  set mean [mean_clock_arrival clk slow]
  set latest [tcl::mathfunc::max {*}[lane_arrivals]]
  puts [format "register tree: mean %.1f ps, latest lane pin %.1f ps, lane flops %.1f ps, %d stages" \
    $mean $latest [expr {$latest + $lane_insertion}] $stages]
  if {$latest + $lane_insertion <= $mean + $lane_routed_early + 10.0 || $stages >= 16} break
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $trunk_root} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -buffer_name clk_register_delay_$stages -net_name clk_register_delay_net_$stages
  detailed_placement
  estimate_parasitics -placement
  incr stages
}
set mean [mean_clock_arrival clk slow]
foreach lane [lane_instances] {
  set name [$lane getName]
  set pin [get_pins $name/clk]
  set target [expr {$mean + $lane_routed_early - $lane_insertion}]
  set stages 0
  while {[set arrival [pin_clock_arrival $pin]] < $target - 10.0 && $stages < 16} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${name}_clk_delay_$stages -net_name ${name}_clk_delay_net_$stages
    estimate_parasitics -placement
    incr stages
  }
  puts [format "lane clock: %s at %.1f ps after %d stages, target %.1f ps (mean %.1f, insertion %.1f)" \
    $name $arrival $stages $target $mean $lane_insertion]
}
detailed_placement
report_clock_latency -include_internal_latency -digits 1


# Constraints again, with the port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# Hold keeps 10 ps in hand because flat timing reads hold inside a hierarchy
# a few ps worse than the top alone. Scan links (QN straight into SI) need a
# buffer each, so the cap on buffers is raised as in the lane.
# Setup keeps 20 ps in hand for routing.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
join_fences
detailed_placement

# Once more on the legal positions, since the fenced hold buffers moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
join_fences
detailed_placement
# No optimize_mirroring: in the lane's clock tree stage it gave one of two
# databases from the same input, on one thread too, so a rebuild differed
# from the run of record; without it, runs repeat.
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
