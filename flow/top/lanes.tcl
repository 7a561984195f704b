# Lane macros: lane k in column k/2, even lanes south (R0), odd lanes north (MX)
source [file join [file dirname [info script]] load.tcl]
load_top

set block [ord::get_db_block]
set pitch [[odb::dbDoubleProperty_find $block srhv_column_pitch] getValue]
set south [[odb::dbDoubleProperty_find $block srhv_south_row] getValue]
set north [[odb::dbDoubleProperty_find $block srhv_north_row] getValue]

foreach inst [lane_instances] {
  set name [$inst getName]
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    error "lane instance $name carries no index"
  }
  set column [expr {$lane / 2}]
  set x [expr {$column * $pitch}]
  if {$lane % 2} {
    set y $north
    set orient MX
  } else {
    set y $south
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "lane %d: %s at (%.3f, %.3f) %s" $lane $name $x $y $orient]
}

# Routing obstructions over the lanes' open edges
# The lane's abstract covers M1 to M6 with one obstruction that stops short of
# three of its edges (0.96 um at the west and east, 2.06 um at the south, in the
# lane's own frame; its pins are all on the north edge, which the obstruction
# reaches). The router took seven top nets through those strips on M3 (run
# srhv_k_full), where the top may route on M7 only. Each open strip gets an
# obstruction of the top on the layers that the abstract obstructs, so that no
# top wire below M7 can enter a lane's outline.
proc lane_edge_obstructions {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # Union of the abstract's obstructions on each routing layer, in the lane's frame
  set extents {}
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set box [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    if {[dict exists $extents $name]} {
      lassign [dict get $extents $name] x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
        [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
    }
    dict set extents $name $box
  }
  # Sides that hold signal pins are left as the abstract has them.
  set pin_sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] >= $height - 10} { dict set pin_sides north 1 }
        if {[$box yMin] <= 10} { dict set pin_sides south 1 }
        if {[$box xMin] <= 10} { dict set pin_sides west 1 }
        if {[$box xMax] >= $width - 10} { dict set pin_sides east 1 }
      }
    }
  }
  set bbox [$inst getBBox]
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  set orient [$inst getOrient]
  set made 0
  dict for {name box} $extents {
    set layer [[[ord::get_db] getTech] findLayer $name]
    lassign $box x0 y0 x1 y1
    set strips {}
    if {$x0 > 0 && ![dict exists $pin_sides west]} { lappend strips [list 0 0 $x0 $height] }
    if {$x1 < $width && ![dict exists $pin_sides east]} { lappend strips [list $x1 0 $width $height] }
    if {$y0 > 0 && ![dict exists $pin_sides south]} { lappend strips [list 0 0 $width $y0] }
    if {$y1 < $height && ![dict exists $pin_sides north]} { lappend strips [list 0 $y1 $width $height] }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      switch -- $orient {
        R0 { set g [list [expr {$ox + $sx0}] [expr {$oy + $sy0}] [expr {$ox + $sx1}] [expr {$oy + $sy1}]] }
        MX { set g [list [expr {$ox + $sx0}] [expr {$oy + $height - $sy1}] [expr {$ox + $sx1}] [expr {$oy + $height - $sy0}]] }
        MY { set g [list [expr {$ox + $width - $sx1}] [expr {$oy + $sy0}] [expr {$ox + $width - $sx0}] [expr {$oy + $sy1}]] }
        R180 { set g [list [expr {$ox + $width - $sx1}] [expr {$oy + $height - $sy1}] [expr {$ox + $width - $sx0}] [expr {$oy + $height - $sy0}]] }
        default { error "lane [$inst getName] has orientation $orient" }
      }
      odb::dbObstruction_create $block $layer {*}$g
      incr made
    }
  }
  return $made
}

set obstructions 0
foreach inst [lane_instances] {
  incr obstructions [lane_edge_obstructions $inst]
}
puts "lane edges: $obstructions routing obstructions"

# Rows and taps around the lanes
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(TOP_OUT)
