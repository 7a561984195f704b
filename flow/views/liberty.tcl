# Timing model of the final database at one corner

# One corner a session: with several corners loaded, write_timing_model gave
# the fast view the slow clock-to-output, which hid hold misses.
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set liberty $::env(VIEWS_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty
set constraints $::env(VIEWS_LOGS)/liberty_$corner.sdc
write_sdc -no_timestamp $constraints

# Arcs by pin
set arcs {}
set cells 0
set pin ""
set stream [open $liberty]
while {[gets $stream line] >= 0} {
  if {[regexp "^\\s*cell\\s*\\(\"?$design\"?\\)" $line]} {
    incr cells
  } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin $type
  }
}
close $stream
if {$cells != 1 || ![dict size $arcs]} {
  error "$liberty holds no cell $design with pins"
}

# Ports with a budget
set budgets {}
set stream [open $constraints]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
    dict set budgets $port $direction
  }
}
close $stream
if {![dict size $budgets]} {
  error "no port has an input or output delay in $constraints"
}

# A port may lack arcs only when nothing inside meets it or a tie cell drives it.
set block [ord::get_db_block]
set missing {}
set exempt {}
dict for {port direction} $budgets {
  if {[dict exists $arcs $port] && [llength [dict get $arcs $port]]} continue
  set net [[$block findBTerm $port] getNet]
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend exempt "$port (unconnected)"
  } elseif {$direction eq "output" && $value in {0 1}} {
    lappend exempt "$port (constant $value)"
  } else {
    lappend missing $port
  }
}
set count [tcl::mathop::+ {*}[lmap {pin types} $arcs {llength $types}]]
puts "liberty $corner: $count arcs on [dict size $arcs] pins, [dict size $budgets] ports with a budget"
if {[llength $exempt]} {
  puts "liberty $corner: no arcs, as expected: [join $exempt {, }]"
}
if {[llength $missing]} {
  error "$liberty has no arc for [llength $missing] ports with a budget: [join [lrange $missing 0 19] {, }]"
}
