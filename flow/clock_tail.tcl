# late branches of the core tree, on the placed tree
# The tree builder balances the core to its slowest branches, and a few of
# them end up to 0.1 ns after the rest. Round by round, the latest core
# sink's way is taken from its leaf up to the third level, and the first
# change that makes the latest sink earlier is kept:
# - a cell on the way is hung on another tree cell that drives the same
#   clock (the same gate above it, or none), with the same number of
#   inverters from the root, within 250 um, with fewer than eight loads and
#   an output 0.02 to 0.12 ns earlier than its own driver's. The bound
#   keeps early sinks where they were: a first version without it moved
#   leaves up to the third level and left 0.78 ns of skew;
# - else the cell is made the larger size of its kind.
# Times are this session's estimate on the placement. The rounds end where
# no change helps the latest sink.
set ::tail_block [ord::get_db_block]
proc tail_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc tail_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc tail_walk {net driver parity domain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)} $master] && [tail_output $inst] ne "NULL"} {
      set name [$inst getName]
      set own_parity [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
      set own_domain [expr {[string match sg13g2_slgcp* $master] ? $name : $domain}]
      dict set ::tail_parent $name $driver
      dict set ::tail_parity $name $own_parity
      dict set ::tail_domain $name $own_domain
      lappend ::tail_cells $name
      tail_walk [[tail_output $inst] getNet] $name $own_parity $own_domain
    } else {
      lappend ::tail_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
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
proc tail_arrival {name} {
  set inst [$::tail_block findInst $name]
  return [get_property [get_pins $name/[[[tail_output $inst] getMTerm] getName]] arrival_max_rise]
}
proc tail_fanout {name} {
  set count 0
  foreach iterm [[[tail_output [$::tail_block findInst $name]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc tail_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::tail_sinks {}
set ::tail_cells {}
set ::tail_parent [dict create]
set ::tail_parity [dict create]
set ::tail_domain [dict create]
tail_walk [[[$::tail_block findInst u_controller.u_core_clock_mux.u_mux] findITerm Y] getNet] "" 0 ""
set ::tail_pins [get_pins $::tail_sinks]
if {[llength $::tail_sinks] < 7000} {
  error "clock tail: [llength $::tail_sinks] core sinks found below the core clock multiplexer"
}
set tail_larger [dict create sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16]
set tail_dbu [$::tail_block getDbUnitsPerMicron]
lassign [tail_latest] tail_start tail_start_pin
set tail_moves 0
for {set round 0} {$round < 100} {incr round} {
  lassign [tail_latest] worst pin
  set sink [$::tail_block findInst [join [lrange [split $pin /] 0 end-1] /]]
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
  foreach cell [lrange $way 0 end-3] {
    set inst [$::tail_block findInst $cell]
    set driver [dict get $::tail_parent $cell]
    set parity [dict get $::tail_parity $driver]
    set domain [dict get $::tail_domain $driver]
    set driver_arrival [tail_arrival $driver]
    lassign [tail_centre $inst] x y
    set candidates {}
    foreach other $::tail_cells {
      if {$other eq $driver || $other eq $cell || [dict get $::tail_parity $other] != $parity
          || [dict get $::tail_domain $other] ne $domain} {
        continue
      }
      set other_inst [$::tail_block findInst $other]
      if {[string match sg13g2_slgcp* [[$other_inst getMaster] getName]]} {
        continue
      }
      lassign [tail_centre $other_inst] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > 250 * $tail_dbu || [tail_fanout $other] >= 8} {
        continue
      }
      set arrival [tail_arrival $other]
      if {$arrival < $driver_arrival - 0.02 && $arrival > $driver_arrival - 0.12} {
        lappend candidates [list $arrival $other]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      set other [lindex $candidate 1]
      # never into the cell's own subtree
      set above $other
      set own 0
      while {$above ne ""} {
        if {$above eq $cell} {
          set own 1
          break
        }
        set above [dict get $::tail_parent $above]
      }
      if {$own} {
        continue
      }
      set input [tail_input $inst]
      set old_net [$input getNet]
      $input disconnect
      $input connect [[tail_output [$::tail_block findInst $other]] getNet]
      estimate_parasitics -placement
      lassign [tail_latest] after after_pin
      if {$after < $worst - 0.002} {
        puts "clock tail: $cell from $driver to $other, latest [format %.3f $worst] -> [format %.3f $after]"
        dict set ::tail_parent $cell $other
        set done 1
        incr tail_moves
        break
      }
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
    }
    if {$done} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $tail_larger $master]} {
      replace_cell $cell [dict get $tail_larger $master]
      lassign [tail_latest] after after_pin
      if {$after < $worst - 0.002} {
        puts "clock tail: $cell $master -> [dict get $tail_larger $master], latest [format %.3f $worst] -> [format %.3f $after]"
        set done 1
        incr tail_moves
        break
      }
      replace_cell $cell $master
    }
  }
  if {!$done} {
    puts "clock tail: no change on the way to $pin helps"
    break
  }
}
lassign [tail_latest] tail_end tail_end_pin
puts "clock tail: latest core sink [format %.3f $tail_start] -> [format %.3f $tail_end] ns (estimate) in $tail_moves changes"
