# Scan at the top: flops to scan flops, then four core chains and one APB chain by location
source [file join [file dirname [info script]] load.tcl]
load_top

set block [ord::get_db_block]
set lanes [llength [lane_instances]]
set first_core_chain [expr {4 * $lanes}]
set apb_chain [expr {4 * $lanes + 4}]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Flops by clock
# The first stage of every sync_2ff stays a plain flop, so no chain can start
# or end on it.
set scan_en [[port $block scan_en] getNet]
set domain(clk) {}
set domain(apb_pclk) {}
set kept 0
set others {}
foreach clock {clk apb_pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master -> drive vt]} {
      lappend others $master
      continue
    }
    if {[string match {*u_stage1} [$inst getName]]} {
      incr kept
      continue
    }
    lappend domain($clock) [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
puts [format "scan: %d clk and %d apb_pclk flops to swap, %d synchronizer first stages kept" \
  [llength $domain(clk)] [llength $domain(apb_pclk)] $kept]
if {[llength $others]} {
  puts "scan: registers left without a scan twin: [lsort -unique $others] ([llength $others])"
}

# Swap to scan flops
foreach clock {clk apb_pclk} {
  set flops {}
  foreach entry $domain($clock) {
    lassign $entry inst scan_master
    set name [$inst getName]
    set d [net_of $inst D]
    set ck [net_of $inst CLK]
    set qn [net_of $inst QN]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    [$flop findITerm D] connect $d
    [$flop findITerm CLK] connect $ck
    if {$qn ne "NULL"} {
      [$flop findITerm QN] connect $qn
    }
    [$flop findITerm SE] connect $scan_en
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    lappend flops $flop
  }
  set swapped_flops($clock) $flops
}
global_connect

# Quick placement for the chain order
global_placement -density 0.6 -skip_io

# Chain order: columns of 10 um from west to east, up and down in turn
proc by_location {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int([um $x] / 10.0)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Remove a net that nothing reads any more, with the cells that drove only it.
# A buffer left on the old scan_out net keeps the port's name, so the written
# netlist would drive the port twice.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitch one chain. SDFH has only QN, so every stage inverts the shifted data.
proc stitch {block flops chain chain_file} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set in_term [port $block $scan_in]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_term connect $net
  }
  set position 0
  foreach flop $flops {
    incr position
    puts $chain_file "$chain $position [$flop getName] [expr {$position % 2}]"
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan_out is tied low in the RTL, through a tie cell and sometimes buffers
  set out_term [port $block $scan_out]
  set tied [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [llength [$net getBTerms]] != 1} {
    error "$scan_out has $drivers drivers after stitching"
  }
  puts [format "scan: %s to %s, %d flops, ending on %s" $scan_in $scan_out [llength $flops] [[lindex $flops end] getName]]
}

# A chain ends on a register that reset sets and that the free clock drives:
# one that synthesis named for a synchronous reset without enable ($_SDFF_),
# on a clock net that no clock gate drives. Ordered by location alone, chain 34
# ended on u_counters.snapshot_value[6], which has no reset and is clocked
# only on a snapshot, so scan_out[34] stayed unknown after reset. The nearest
# such register moves to the chain's end.
proc reset_end {flop} {
  if {![string match {*$_SDFF_*} [$flop getName]]} {
    return 0
  }
  set clock [[$flop findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Each chain ends on the last such register it holds. A chain that holds
# none takes the nearest one from a chain that holds two or more (27 of the
# core's flops qualify, mostly at the west end).
proc end_on_reset {chains} {
  set count [llength $chains]
  set spare {}
  set end {}
  foreach flops $chains {
    set found {}
    foreach flop $flops {
      if {[reset_end $flop]} {
        lappend found $flop
      }
    }
    lappend end [lindex $found end]
    set spare [concat $spare [lrange $found 0 end-1]]
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $end $index] ne ""} continue
    if {![llength $spare]} {
      error "no register with a reset on the free clock for the end of chain $index"
    }
    lassign [[lindex $chains $index end] getLocation] x0 y0
    set best ""
    foreach flop $spare {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lset end $index $best
    set spare [lsearch -all -inline -not -exact $spare $best]
  }
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set flops [lindex $chains $index]
    foreach flop $end {
      set flops [lsearch -all -inline -not -exact $flops $flop]
    }
    lappend result [concat $flops [list [lindex $end $index]]]
  }
  return $result
}

set chain_file [open $::env(TOP_BUILD)/scan_chains.txt w]
puts $chain_file "# chain position instance inversions_from_scan_in"
set core [by_location $swapped_flops(clk)]
set count [llength $core]
set chains {}
for {set part 0} {$part < 4} {incr part} {
  set first [expr {$part * $count / 4}]
  set last [expr {($part + 1) * $count / 4 - 1}]
  lappend chains [lrange $core $first $last]
}
set part 0
foreach flops [end_on_reset $chains] {
  stitch $block $flops [expr {$first_core_chain + $part}] $chain_file
  incr part
}
stitch $block [lindex [end_on_reset [list [by_location $swapped_flops(apb_pclk)]]] 0] $apb_chain $chain_file
close $chain_file

write_db $::env(TOP_OUT)
