# Abstract and netlist of the final database

set design $::env(VIEWS_DESIGN)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $::env(VIEWS_TOP_LAYER)]

# Supply pins on the top layer only
# pdngen also makes supply pins where the lower straps and rails end at the
# die edge. Only the top layer's straps are kept, since that is where the
# integrator joins the grid (the bumps at the top, the top's M6 to M7 vias at
# a lane). This edits the session's copy of the database, never the file.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes {}
  set boxes 0
  set old [$bterm getBPins]
  foreach bpin $old {
    foreach box [$bpin getBoxes] {
      incr boxes
      if {[$box getTechLayer] eq $top_layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $shapes]} {
    error "supply pin [$bterm getName] has no shape on [$top_layer getName]"
  }
  if {[llength $shapes] == $boxes} continue
  foreach bpin $old {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin $top_layer {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "[$bterm getName]: [llength $shapes] shapes on [$top_layer getName]"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$design.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VIEWS_OUT)/$design.v
