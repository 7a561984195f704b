# Repair buffers join no group, so a hold buffer within 20 um of a fence whose
# loads all lie in it is added to that fence before legalisation. Left out, the
# hold buffers on the ingress scan links, about three to a flop, crowded the
# fence edges. Long-wire repeaters stay out, since a chain of them that ends in
# a fence would be pulled in from across the die.
proc fence_distance {inst group} {
  lassign [$inst getLocation] x y
  set far 1e12
  foreach box [[$group getRegion] getBoundaries] {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set far [expr {min($far, max($dx, $dy))}]
  }
  return [ord::dbu_to_microns $far]
}

proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {![string match hold* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
      if {[$output getSigType] eq "CLOCK"} continue
      set group ""
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        set load_group [[$load getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group ""
          break
        }
        set group $load_group
      }
      if {$group ne "" && [fence_distance $inst $group] <= 20.0} {
        $group addInst $inst
        incr added
      }
    }
    incr joined $added
    if {!$added} break
  }
  puts "join_fences: $joined hold buffers added to the fences"
  return $joined
}
