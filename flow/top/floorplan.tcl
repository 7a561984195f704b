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
# result register at the east end next to res_*. A strip stays free at each
# edge for the port buffers, which join no group. The drop counters read the
# result register's verdict, so they sit next to its fence. Left free, they
# settled at the west end, and the verdict bits to res_* then ran there and back.
#
# The egress fence is twice as wide, with a 6 um strip, because it also holds
# the counters' adders. At 16 um with a 3 um strip, the first global route
# overflowed by 7,400 where wires enter it and by 4,500 in the strip.
#
# The egress fence leaves 12 um free along both edges of the spine. Spanning
# the spine's whole height, it held 932 um2 of cells in 3,100 um2, and pushed
# the last column's AND-OR gates for the result pins of lanes 6 and 7 beside
# it into the port-buffer strip, where 1,933 of the 2,031 violations that
# detailed routing left lay (x above 500 um, y 75 to 125 um). The rows by the
# spine's edges now take those gates next to the lanes' pins.
#
# The ingress fence now has the same strip and margins. From x = 3 um and 1 um
# off the spine's edges, it left its 3 um strip 95% full (the header buffers,
# their hold buffers, spine repeaters and the first column's AND-OR gates for
# the pins of lanes 0 and 1), and 1,061 of the 1,285 violations that detailed
# routing left in run srhv_k lay in the west 10 um.
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr {$inset + $lane_height}]
#
# The counters have a fence of their own, 4 um west of the egress fence. Sharing
# it, they settled in its north half in run srhv_m, beside the res_* pins, and
# global routing overflowed by 11,996 at x = 460 to 515 um (2,499 in the 20 um
# square at x = 480, y = 160), where the fence's cells reached 60% of the area.
set fences [list \
  ingress 6.0 16.0 12.0 {u_ingress.lane_data* u_ingress.lane_meta* u_ingress.u_window_gate*} \
  egress [expr {$die_width - 6.0 - 32.0}] 32.0 12.0 {u_return.res_result* u_return.res_valid* u_return.u_egress_gate*} \
  counters [expr {$die_width - 6.0 - 32.0 - 4.0 - 32.0}] 32.0 12.0 {u_counters.*}]
foreach {name left fence_width margin patterns} $fences {
  set margin [expr {ceil($margin / $row) * $row}]
  set fence_low [expr {round(($spine_low + $margin) * $dbu)}]
  set fence_high [expr {round(($north - $margin) * $dbu)}]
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

  # Flat synthesis names the logic between the registers _N_, so the counters'
  # adders and the result stage's gates matched no pattern. Left out, 2,100 of
  # them lined the fence's west edge and its nets overflowed M2 to M6 there.
  # A cell of that kind whose loads all lie in the fence joins it, and so on
  # back through its fan-in.
  for {set pass 0} {$pass < 64} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match {_*_} [$inst getName]]} continue
      set inside 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          incr loads
          if {[[$load getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside && $loads} {
        $group addInst $inst
        incr added
        incr members
      }
    }
    if {!$added} break
  }
  puts [format "fence %s: %d instances in %.1f x %.1f um at x = %.1f um" \
    $name $members $fence_width [expr {double($fence_high - $fence_low) / $dbu}] $left]
}

# Kept for the lane placement
odb::dbDoubleProperty_create $block srhv_column_pitch $pitch
odb::dbDoubleProperty_create $block srhv_south_row $inset
odb::dbDoubleProperty_create $block srhv_north_row $north

write_db $::env(TOP_OUT)
