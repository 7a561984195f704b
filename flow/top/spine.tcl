# Spine repeaters on the inbound buses
#
# A lane input that every lane shares is one trunk along the spine. It gets one
# repeater in each column, on the x of the bit's lane pins and halfway between
# the two rows of lanes, which drives the stubs to both lanes of the column and
# the trunk on to the next column. Left to repair_design, the repeaters landed
# on Steiner points at the lane pins and filled the strip along each lane edge.
# They are placed and legalised before global placement and held there until
# it ends.

proc spine_shared_nets {lanes} {
  set lane_count [llength $lanes]
  set nets {}
  foreach iterm [[lindex $lanes 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[llength [$net getBTerms]]} continue
    set drivers 0
    set loads 0
    set other 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        incr drivers
      } elseif {[[[$load getInst] getMaster] getName] eq "srhv_lane"} {
        incr loads
      } else {
        incr other
      }
    }
    if {$drivers == 1 && $loads == $lane_count && !$other} {
      lappend nets $net
    }
  }
  return $nets
}

proc spine_pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Height of a net's source: the port or register that it comes from, through
# inverters and buffers
proc spine_source_y {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return [lindex [$inst getLocation] 1]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc spine_repeaters {master_name band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]

  # Lanes by column, south lane first
  set lanes [lane_instances]
  foreach inst $lanes {
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
    set lane_of($lane) $inst
  }
  set columns [expr {[llength $lanes] / 2}]

  # Spine middle, on a row boundary
  set south_top [[$lane_of(0) getBBox] yMax]
  set north_bottom [[$lane_of(1) getBBox] yMin]
  set core_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  foreach row [$block getRows] {
    set core_y [expr {min($core_y, [lindex [$row getOrigin] 1])}]
  }
  set middle [expr {($south_top + $north_bottom) / 2}]
  set middle [expr {$core_y + round(double($middle - $core_y) / $row_height) * $row_height}]

  foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
  }

  # Every other row of the middle part of the spine takes repeaters. A bit keeps
  # its row in every column, so its trunk runs straight along that row, and the
  # trunks spread over the band and not through one crowded strip. Rows are
  # dealt in the order of the nets' sources (the header ports and the ingress
  # register), so that the bits leave the west end without crossing. Dealt in
  # the order of the lane pins, they crossed in the ingress fence and filled
  # M3, M5 and M7 there.
  set rows [expr {int($band * ($north_bottom - $south_top) / (2 * $row_height))}]
  set bottom [expr {$middle - ($rows - 1) * $row_height}]
  set sources {}
  foreach net [spine_shared_nets $lanes] {
    set y [spine_source_y $net]
    if {$y eq ""} {
      set y $middle
    }
    lappend sources [list $y $net]
  }
  set nets {}
  set row_of_net {}
  set rank 0
  set count [llength $sources]
  foreach source [lsort -integer -index 0 $sources] {
    lappend nets [lindex $source 1]
    lappend row_of_net [expr {$rank * $rows / $count}]
    incr rank
  }
  puts [format "spine repeaters: %d shared nets, %d columns, %s on %d rows of %.1f um about y = %.3f um" \
    $count $columns $master_name $rows [expr {double(2 * $rows * $row_height) / $dbu}] \
    [expr {double($middle) / $dbu}]]

  # New buffers and nets, one per net and column, chained west to east
  set index 0
  foreach net $nets {
    set previous $net
    for {set column 0} {$column < $columns} {incr column} {
      set south ""
      set north ""
      foreach load [$net getITerms] {
        if {[$load getInst] eq $lane_of([expr {2 * $column}])} { set south $load }
        if {[$load getInst] eq $lane_of([expr {2 * $column + 1}])} { set north $load }
      }
      if {$south eq "" || $north eq ""} {
        error "net [$net getName] misses a lane of column $column"
      }
      set buffer [odb::dbInst_create $block $master spine_rep_${index}_$column]
      set driven [odb::dbNet_create $block spine_net_${index}_$column]
      $driven setSigType SIGNAL
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $driven
      foreach load [list $south $north] {
        $load disconnect
        $load connect $driven
      }
      lappend wanted($column) [list [spine_pin_x $south] $buffer [lindex $row_of_net $index]]
      set previous $driven
    }
    incr index
  }

  # Each buffer goes on its net's row at its pins' x, and the legaliser then
  # moves them off one another, the taps and the fences.
  set placed {}
  for {set column 0} {$column < $columns} {incr column} {
    set box [$lane_of([expr {2 * $column}]) getBBox]
    set x_high [expr {[$box xMax] - $width}]
    foreach entry $wanted($column) {
      lassign $entry pin_x buffer row
      set y [expr {$bottom + 2 * $row * $row_height}]
      set x [expr {min($x_high, max([$box xMin], $pin_x - $width / 2))}]
      $buffer setOrient $row_orient($y)
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend placed $buffer
    }
  }
  return $placed
}
