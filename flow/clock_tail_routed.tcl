# late core sinks on the extracted wires
# After routing, the latest core sinks are not those of the estimate on the
# placement (clock_tail.tcl). On this session's extraction, the cells on
# the latest sink's way, from its leaf up to the second level, are made the
# larger size of their kind, one at a time, as long as the latest arrival
# falls. Only sizes change here, so that the rest of the routing stands;
# the stage below legalizes and reroutes the resized cells. Making the
# cells beside the way smaller, to lighten their driver, helped no sink in
# a trial and is not done.
proc tail_outnet {inst} {
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }
  return NULL
}
proc tail_walk {net driver} {
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)} $m] && [tail_outnet $inst] ne "NULL"} {
      dict set ::tail_parent [$inst getName] $driver
      tail_walk [tail_outnet $inst] [$inst getName]
    } else {
      lappend ::tail_sinks "[$inst getName]/[[$it getMTerm] getName]"
    }
  }
}
proc tail_latest {} {
  set best -1
  set best_pin ""
  foreach pin $::tail_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $best} {
      set best $arrival
      set best_pin $pin
    }
  }
  return [list $best [get_full_name $best_pin]]
}
set tail_block [ord::get_db_block]
set ::tail_sinks {}
set ::tail_parent [dict create]
tail_walk [[[$tail_block findInst u_controller.u_core_clock_mux.u_mux] findITerm Y] getNet] ""
set ::tail_pins [get_pins $::tail_sinks]
if {[llength $::tail_sinks] < 7000} {
  error "clock tail: [llength $::tail_sinks] core sinks found below the core clock multiplexer"
}
set tail_larger [dict create sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16]
lassign [tail_latest] tail_start tail_pin
set tail_moves 0
for {set round 0} {$round < 200} {incr round} {
  lassign [tail_latest] worst pin
  set sink [$tail_block findInst [join [lrange [split $pin /] 0 end-1] /]]
  set cell ""
  foreach iterm [[[$sink findITerm [lindex [split $pin /] end]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [[$iterm getInst] getName]
    }
  }
  set way {}
  while {$cell ne ""} {
    lappend way $cell
    set cell [dict get $::tail_parent $cell]
  }
  set done 0
  foreach cell [lrange $way 0 end-2] {
    set master [[[$tail_block findInst $cell] getMaster] getName]
    if {![dict exists $tail_larger $master]} {
      continue
    }
    replace_cell $cell [dict get $tail_larger $master]
    lassign [tail_latest] after after_pin
    if {$after < $worst - 0.001} {
      puts "clock tail: $cell $master -> [dict get $tail_larger $master], latest [format %.3f $worst] -> [format %.3f $after]"
      incr tail_moves
      set done 1
      break
    }
    replace_cell $cell $master
  }
  if {!$done} {
    puts "clock tail: no larger cell on the way to $pin helps"
    break
  }
}
lassign [tail_latest] tail_end tail_pin
puts "clock tail: latest core sink [format %.3f $tail_start] -> [format %.3f $tail_end] in $tail_moves resizes"
