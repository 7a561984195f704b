# Port register groups, shared by the ECO stage
#
# A group is all the registers on one port path behind one clock gate, or one
# register; its handle is the gate's clock pin, or the register's.

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock pin that moves a register's arrival: its clock gate's, if any
proc clock_handle {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![is_clock_buffer $inst]} {
      return $iterm
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Registers reached from the named ports through logic alone (in), or that
# reach them (out), grouped by handle
proc port_groups {pattern direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  set registers {}
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "in" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  set groups {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    dict lappend groups [clock_handle $clock] [sta_pin $clock]
  }
  return $groups
}
