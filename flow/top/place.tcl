# Top placement: global, repair, legalisation, placed timing
source [file join [file dirname [info script]] load.tcl]
load_top

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis buffers out, so that repair_design builds the fanout trees of the
# reset, the selects and the scan enable from placed positions. Left in, the
# core reset ran from the west end to the east end and back through them.
remove_buffers

source [file join [file dirname [info script]] spine.tcl]
set spine_buffers [spine_repeaters BUFx6f_ASAP7_75t_L 0.6]
detailed_placement
foreach buffer $spine_buffers {
  $buffer setPlacementStatus FIRM
}

global_placement -timing_driven -density 0.6 -skip_io -skip_initial_place
foreach buffer $spine_buffers {
  $buffer setPlacementStatus PLACED
}

# Return chain repeaters
# Each result bit's AND-OR stage drives the same bit's stage in the next column,
# 132 um east (one column pitch), and repair_design, whose wire limit is 300 um,
# left those wires whole: an AO221x2 took 120 to 175 ps a stage at SS on 25 to
# 30 fF (run srhv_l). Each such net gets one buffer halfway between its driver
# and its load, placed there on the placed positions and legalised below.
proc return_chain_repeaters {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set made 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_return\.g_column\\?\[([0-9]+)\\?\]\.u_column/} [$inst getName] -> column]} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $master_name} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      set other 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[regexp {^u_return\.g_column\\?\[([0-9]+)\\?\]\.u_column/} [[$iterm getInst] getName] -> next] \
            && $next == $column + 1} {
          lappend loads $iterm
        } else {
          incr other
        }
      }
      if {[llength $loads] != 1 || $other} continue
      set load [lindex $loads 0]
      lassign [$inst getLocation] x0 y0
      lassign [[$load getInst] getLocation] x1 y1
      set buffer [odb::dbInst_create $block $master return_rep_${column}_$made]
      set driven [odb::dbNet_create $block return_net_${column}_$made]
      $driven setSigType SIGNAL
      [$buffer findITerm A] connect $net
      $load disconnect
      $load connect $driven
      [$buffer findITerm Y] connect $driven
      $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $buffer setPlacementStatus PLACED
      incr made
    }
  }
  return $made
}
set chain_repeaters [return_chain_repeaters BUFx4f_ASAP7_75t_L]
puts "return chain repeaters: $chain_repeaters"
if {!$chain_repeaters} {
  error "no return chain net found between columns"
}
detailed_placement
estimate_parasitics -placement

# Port buffers, then slew, load and long wires
# The lanes' Liberty gives their inputs no slew limit, so a lane net that has no
# spine repeater gets one every 300 um at most. A spine repeater's own net, one
# column of trunk and both stubs, is about 230 um long and is left whole.
#
# The fanout trees get at most 32 loads a net. On placement parasitics a
# select-tree net of 97 AND-OR gates in 40 x 13 um read 178 ps of slew; on
# global-route parasitics, among the detours of the spine, it read 522 ps, and
# 1,043 such pins missed the 320 ps limit after routing. A 20% slew and
# capacitance margin as well (run srhv_i) added 3,300 buffers and did not
# touch those nets.
buffer_ports
set_max_fanout 32 [current_design]
repair_design -max_wire_length 300

# Long-wire repeaters in the channels
# repair_design puts repeaters on the Steiner tree, which does not see the
# lanes, so the APB, test and scan nets from the south ports got repeaters in
# the channels beside other columns. The wire between two channels then ran
# over a lane, where the top has no horizontal track, and global routing had
# to detour each of them through the spine. They move to the spine's edge
# above or below their channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_height [um [[[lindex [lane_instances] 0] getMaster] getHeight]]
set spine_low [expr {round(([[odb::dbDoubleProperty_find $block srhv_south_row] getValue] + $lane_height + 0.5) * $dbu)}]
set spine_high [expr {round(([[odb::dbDoubleProperty_find $block srhv_north_row] getValue] - 0.5) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y + $height <= $spine_low} {
    $inst setLocation $x $spine_low
    incr moved
  } elseif {$y >= $spine_high} {
    $inst setLocation $x [expr {$spine_high - $height}]
    incr moved
  }
}
puts "channel repeaters moved to the spine: $moved"
detailed_placement

# Setup repair on legal positions, then legalise what it added
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
# No optimize_mirroring: in the lane's clock tree stage it gave one of two
# databases from the same input, on one thread too, so a rebuild differed
# from the run of record; without it, runs repeat.
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_cell_usage -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(TOP_BUILD)/reports/3_place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $::env(TOP_BUILD)/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(TOP_BUILD)/reports/3_place_hold.rpt

write_db $::env(TOP_OUT)

# Picture
source [file join [file dirname [info script]] boxes.tcl]
write_boxes $::env(TOP_BUILD)/reports/3_place_boxes.txt
