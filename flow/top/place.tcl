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
optimize_mirroring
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
