# Shared by the top stages

proc read_timing_views {} {
  source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(TOP_LIBS_SLOW) $::env(LANE_LIB_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(TOP_LIBS_FAST) $::env(LANE_LIB_FAST)] {
    read_liberty -corner fast $lib
  }
}

proc set_top_rc {} {
  source $::env(TOP_PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_top {} {
  read_timing_views
  read_db $::env(TOP_IN)
  read_sdc $::env(TOP_SDC)
  set_top_rc
}

proc lane_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "srhv_lane"} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of srhv_lane in the netlist"
  }
  return $found
}

# Middle of the lane's min and max rising clock tree paths, from its Liberty
proc lane_insertion_delay {liberty} {
  set text [read [open $liberty]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp {cell_rise\(scalar\)[^"]*"([0-9.]+)"} [string range $text $start end] -> value]} {
      error "no $kind arc in $liberty"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
