# Die, rows, tracks and fences of the top
source [file join [file dirname [info script]] load.tcl]
load_top

set block [ord::get_db_block]
set lanes [lane_instances]
set lane_count [llength $lanes]
set master [[lindex $lanes 0] getMaster]
set lane_width [um [$master getWidth]]
set lane_height [um [$master getHeight]]
if {$lane_count % 2} {
  error "srhv_lane is placed in two rows, so LANES must be even ($lane_count found)"
}
set columns [expr {$lane_count / 2}]

# Spine wires
# A lane input that every lane shares is one bus wire along the spine, and each
# lane output bit is one wire of the return chain. Nets of one lane alone run
# about half the spine on average.
set lane [lindex $lanes 0]
set shared 0
set outputs 0
set own 0
foreach iterm [$lane getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$iterm isOutputSignal]} {
    incr outputs
    continue
  }
  set reached 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "srhv_lane"} { incr reached }
  }
  if {$reached == $lane_count} { incr shared } else { incr own }
}
set wires [expr {$shared + $outputs + $own * $lane_count / 2}]

# Spine height
# Horizontal tracks are M4 (48 nm) and M6 (64 nm). The grid's M6 straps take
# two straps of 0.288 um, each with a track of spacing, in every 5.4 um.
set m4_tracks [expr {1.0 / 0.048}]
set m6_tracks [expr {1.0 / 0.064}]
set strap_share [expr {2 * (0.288 + 0.064) / 5.4}]
set tracks [expr {$m4_tracks + $m6_tracks * (1.0 - $strap_share)}]
set use 0.70
set row 0.27
set spine [expr {$wires / ($use * $tracks)}]
set spine [expr {ceil($spine / $row) * $row}]
puts [format "spine: %d shared inputs + %d outputs + %d one-lane nets x %d / 2 = %d wires" \
  $shared $outputs $own $lane_count $wires]
puts [format "spine: %.2f M4 + %.2f M6 x (1 - %.3f) = %.2f tracks/um, at %.0f%% use %.2f um" \
  $m4_tracks $m6_tracks $strap_share $tracks [expr {100 * $use}] $spine]

# Die
# Columns sit on a 0.432 um grid (site, M3 and M5 pitches), rounded down so
# that no channel is wider than 12 um.
set grid 0.432
set pitch [expr {floor(($lane_width + 12.0) / $grid) * $grid}]
set die_width [expr {($columns - 1) * $pitch + $lane_width}]
set die_width [expr {ceil($die_width / $grid) * $grid}]

# The core stops two rows short of the south and north edges, because rails
# that lie on the die edge lose their vias (PDN-0195). The lanes stay inside it.
set inset [expr {2 * $row}]
set north [expr {$inset + ceil(($lane_height + $spine) / $row) * $row}]
set die_height [expr {$north + $lane_height + $inset}]
set die_height [expr {ceil($die_height / $row) * $row}]
puts [format "die: %d columns of %.3f x %.3f um lanes at %.3f um pitch (channel %.3f um), %.3f x %.3f um" \
  $columns $lane_width $lane_height $pitch [expr {$pitch - $lane_width}] $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $inset $die_width [expr {$die_height - $inset}]] -site asap7sc7p5t
source $::env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Ingress and egress fences
# The window register sits at the west end of the spine next to hdr_*, and the
# result register at the east end next to res_*. A 3 um strip stays free at each
# edge for the port buffers, which join no group. The drop counters read the
# result register's verdict, so they share its fence. Left free, they settled
# at the west end, and the verdict bits to res_* then ran there and back.
set dbu [$block getDbUnitsPerMicron]
set fence_width 16.0
set fence_low [expr {round(($inset + $lane_height + 1.0) * $dbu)}]
set fence_high [expr {round(($north - 1.0) * $dbu)}]
set fences [list \
  ingress 3.0 {u_ingress.lane_data* u_ingress.lane_meta* u_ingress.u_window_gate*} \
  egress [expr {$die_width - 3.0 - $fence_width}] {u_return.res_result* u_return.res_valid* u_return.u_egress_gate* u_counters.*}]
foreach {name left patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] $fence_low \
    [expr {round(($left + $fence_width) * $dbu)}] $fence_high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "fence $name matches no instance"
  }
  puts [format "fence %s: %d instances in %.1f x %.1f um at x = %.1f um" \
    $name $members $fence_width [expr {double($fence_high - $fence_low) / $dbu}] $left]
}

# Kept for the lane placement
odb::dbDoubleProperty_create $block srhv_column_pitch $pitch
odb::dbDoubleProperty_create $block srhv_south_row $inset
odb::dbDoubleProperty_create $block srhv_north_row $north

write_db $::env(TOP_OUT)
