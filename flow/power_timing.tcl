# a routed design, every mode at every corner
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(TYP_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
set modes $::env(ECO_MODES)
foreach mode $modes {
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl

# extracted wires
# The slow corner takes the extraction's capacitance times 1.12 and the
# fast one times 0.88, as the sign-off's maximum and minimum RC do. Port
# nets are left unextracted: the extraction counts the pad cells' own pin
# metal, which their library models already hold.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
  foreach {corner factor} {slow 1.12 typ 1 fast 0.88} {
    set input [open $::env(SPEF_FILE)]
    set output [open $::env(SPEF_FILE).$corner w]
    set held {}
    set units 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $factor PF"
        incr units
      }
      if {[string match {\*D_NET *} $line]} {
        set held [list $line]
        continue
      }
      if {[llength $held] > 0} {
        lappend held $line
        if {[string match {\*END*} $line]} {
          if {[lsearch -glob $held {\*P *}] < 0} {
            puts $output [join $held \n]
          }
          set held {}
        }
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      error "power eco: no capacitance unit of 1 pF in $::env(SPEF_FILE)"
    }
    read_spef -name $corner $::env(SPEF_FILE).$corner
  }
}
extract_corners
set slow_scenes {}
set fast_scenes {}
set all_scenes {}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_typ -mode $mode -liberty $::env(TYP_LIB_FILES) -spef typ
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
  lappend slow_scenes ${mode}_slow
  lappend fast_scenes ${mode}_fast
  lappend all_scenes ${mode}_slow ${mode}_typ ${mode}_fast
}

set block [ord::get_db_block]
set setup_floor $::env(POWER_ECO_SETUP_FLOOR)
set hold_floor $::env(POWER_ECO_HOLD_FLOOR)
set slew_limit $::env(POWER_ECO_LEAF_SLEW)
set core_clock core_clk
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc instance_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} name
  return $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# latest rising arrival of the core clock at a pin, by scene
proc core_arrivals {pin} {
  set result [dict create]
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp "^\\S+ (\\S+) \\S+ $::core_clock \\^ \\(clock prop\\)" [$path tag] -> scene]} {
      set time [$path arrival]
      if {![dict exists $result $scene] || $time > [dict get $result $scene]} {
        dict set result $scene $time
      }
    }
  }
  $iterator finish
  return $result
}

# leaf buffers of the core clock
# A leaf is a buffer of the tree whose net reaches register clock pins
# alone. The registers' clock pins are mapped to their leaf, so that a
# path's launch and capture registers lead to the leaves that clock them.
set leaf_of [dict create]
set sinks_of [dict create]
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  dict set leaf_of [instance_of $name] [$driver getName]
  dict lappend sinks_of [$driver getName] $pin
}
set candidates {}
dict for {leaf pins} $sinks_of {
  set inst [$block findInst $leaf]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] != [llength $pins] + 1} {
    continue
  }
  lappend candidates $leaf
}

# each leaf's latest sink, by scene
proc leaf_arrivals {leaves} {
  set result [dict create]
  foreach scene $::all_scenes {
    dict set result $scene [dict create]
  }
  foreach leaf $leaves {
    set latest [dict create]
    foreach pin [dict get $::sinks_of $leaf] {
      dict for {scene time} [core_arrivals $pin] {
        if {![dict exists $latest $scene] || $time > [dict get $latest $scene]} {
          dict set latest $scene $time
        }
      }
    }
    foreach scene $::all_scenes {
      dict set result $scene $leaf [expr {[dict exists $latest $scene] ? [dict get $latest $scene] : ""}]
    }
  }
  return $result
}

proc latest_of {arrivals scene} {
  set latest ""
  dict for {leaf time} [dict get $arrivals $scene] {
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_scenes
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_scenes
set all_leaves [dict keys $sinks_of]
set arrivals_start [leaf_arrivals $all_leaves]
set latest_start [dict create]
foreach scene $all_scenes {
  set latest [latest_of $arrivals_start $scene]
  dict set latest_start $scene $latest
  puts "power eco: $scene latest core clock sink [format %.4f [expr {$latest * 1e9}]] ns"
}
# Parent nets on the kept list had a leaf pushed late or a path under its
# floor by their reroute in an earlier attempt. Their leaves stay as they
# are, so those nets keep their wires.
proc parent_net {leaf} {
  return [[[$::block findInst $leaf] findITerm A] getNet]
}
set kept_parents [dict create]
if {[file exists $::env(KEEP_FILE)]} {
  set file [open $::env(KEEP_FILE)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set kept_parents $name 1
    }
  }
  close $file
}
set core_leaves {}
foreach leaf $candidates {
  if {[dict exists $kept_parents [[parent_net $leaf] getName]]} {
    continue
  }
  set clocked 0
  foreach scene $all_scenes {
    if {[dict get $arrivals_start $scene $leaf] ne ""} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend core_leaves $leaf
  }
}
puts "power eco: [llength $core_leaves] core clock leaves of sg13g2_buf_8 among [llength $all_leaves] leaves, [dict size $kept_parents] parent nets kept"

# endpoint slack below a floor, the worst over the scenes given
proc slack_below {min_max scenes floor} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $floor -scenes $scenes] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $result $end] || $slack < [lindex [dict get $result $end] 0]} {
      dict set result $end [list $slack $start]
    }
  }
  return $result
}

proc size_up {leaf reason} {
  if {$leaf ne ""} {
    dict set ::implicated $leaf $reason
  }
  if {![dict exists $::size_of $leaf] || [dict get $::size_of $leaf] == [llength $::sizes] - 1} {
    return 0
  }
  if {[dict exists $::raised $leaf]} {
    return 1
  }
  dict set ::raised $leaf $reason
  return 1
}

# leaves on the same parent net, whose load moves the others' arrival
proc siblings_up {leaves reason} {
  set raised 0
  foreach leaf $leaves {
    if {$leaf eq ""} {
      continue
    }
    set net [parent_net $leaf]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr raised [size_up [[$iterm getInst] getName] $reason]
      }
    }
  }
  return $raised
}

proc path_leaves {start end} {
  set leaves {}
  foreach pin [list $start $end] {
    set inst [instance_of $pin]
    if {[dict exists $::leaf_of $inst]} {
      lappend leaves [dict get $::leaf_of $inst]
    } else {
      lappend leaves ""
    }
  }
  return $leaves
}

# Every breach of the rules, where a path may lose no more than the
# tolerance under its floor. Each one takes a leaf a size up where one can
# go; the count of breaches and of those left without a leaf to raise is
# returned.
proc rule_breaches {tolerance} {
  set ::raised [dict create]
  set breaches 0
  set unresolved 0

  set arrivals [leaf_arrivals $::all_leaves]
  foreach scene $::all_scenes {
    set limit [dict get $::latest_before $scene]
    dict for {leaf time} [dict get $arrivals $scene] {
      if {$time ne "" && $time > $limit} {
        incr breaches
        puts "power eco: $scene, $leaf's latest sink [format %.4f [expr {$time * 1e9}]] ns"
        if {![size_up $leaf insertion] && ![siblings_up [list $leaf] insertion]} {
          incr unresolved
        }
      }
    }
  }

  foreach leaf $::all_leaves {
    set master [[[$::block findInst $leaf] getMaster] getName]
    if {[lsearch -exact [lrange $::sizes 0 end-1] $master] >= 0
        && [get_property [get_pins $leaf/X] slew_max] > $::slew_limit} {
      incr breaches
      puts "power eco: $leaf slew [format %.4f [get_property [get_pins $leaf/X] slew_max]] ns"
      if {![size_up $leaf slew]} {
        incr unresolved
      }
    }
  }

  dict for {end entry} [slack_below max $::slow_scenes $::setup_floor] {
    lassign $entry slack start
    set allowed $::setup_floor
    if {[dict exists $::setup_before $end]} {
      set allowed [expr {min($::setup_floor, [lindex [dict get $::setup_before $end] 0])}]
    }
    if {$slack >= $allowed - $tolerance} {
      continue
    }
    incr breaches
    puts "power eco: setup [format %.4f $slack] ns into $end"
    lassign [path_leaves $start $end] launch capture
    if {![size_up $launch setup] && ![size_up $capture setup]
        && ![siblings_up [list $launch $capture] setup]} {
      incr unresolved
    }
  }

  dict for {end entry} [slack_below min $::fast_scenes $::hold_floor] {
    lassign $entry slack start
    set allowed $::hold_floor
    if {[dict exists $::hold_before $end]} {
      set allowed [expr {min($::hold_floor, [lindex [dict get $::hold_before $end] 0])}]
    }
    if {$slack >= $allowed - $tolerance} {
      continue
    }
    incr breaches
    puts "power eco: hold [format %.4f $slack] ns into $end"
    lassign [path_leaves $start $end] launch capture
    if {![size_up $capture hold] && ![size_up $launch hold]
        && ![siblings_up [list $launch $capture] hold]} {
      incr unresolved
    }
  }
  return [list $breaches $unresolved]
}

