# The breakdown runs the clock report first and reads its sinks, latencies
# and pad offsets, so that its late arrivals are the report's own.
source $::env(PROJECT_ROOT)/flow/clock_report.tcl

# the cuts' share of each net's resistance takes the technology LEF's values,
# as the extraction did
source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl

set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]
set breakdown [open $::env(BREAKDOWN_FILE).part w]

proc record {args} {
  global breakdown
  puts $breakdown [join $args \t]
}

record mode $::env(MODE)
record corner $::env(CORNER)
record clock $core_clock

# arrival of one clock edge at a pin, from the pad's input pin
# Each pin on a clock path carries one transition of a given clock edge,
# unless a non-unate arc lies upstream, which this report cannot split.
proc edge_arrival {pin clock edge offset} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> path_clock path_edge]} {
        continue
      }
      if {$path_clock ne $clock || $path_edge ne $edge} {
        continue
      }
      set waveform [[get_clocks $clock] waveform]
      set time [expr {([$path arrival] - [lindex $waveform [expr {$edge eq "v"}]]) * 1e9 - $offset}]
      if {[llength $found] == 0 || ([lindex $found 0] eq $transition && $time > [lindex $found 1])} {
        set found [list $transition $time]
      } elseif {[lindex $found 0] ne $transition} {
        $iterator finish
        error "[get_full_name $pin]: $clock $edge arrives both rising and falling"
      }
    }
    $iterator finish
  }
  if {[llength $found] == 0} {
    error "[get_full_name $pin]: no late arrival of $clock $edge"
  }
  return $found
}

# latest core path of a sink, from the root to the sink
proc sink_path {name} {
  global core_clock sinks
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "sink $name not found"
  }
  if {![dict exists $sinks $core_clock $name]} {
    error "sink $name is not a sink of $core_clock"
  }
  set edge [lindex [dict get $sinks $core_clock $name] 2]
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp "^\\S+ \\S+ \\S+ $core_clock (\[\\^v\]) \\(clock prop\\)" [$path tag] -> path_edge]} {
        continue
      }
      if {$path_edge eq $edge && ($best eq "" || [$path arrival] > [lindex $best 0])} {
        set best [list [$path arrival] [lreverse [lmap point [$path pins] {get_full_name $point}]]]
      }
    }
    $iterator finish
  }
  if {$best eq ""} {
    error "$name: no late path of $core_clock $edge"
  }
  return [list $edge [lindex $best 1]]
}

# routed wire of a net: length by layer, via cuts and resistance
proc net_wire {net} {
  global units_per_micron
  set lengths [dict create]
  set cuts 0
  set via_ohms 0.0
  set wire_ohms 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $cuts $via_ohms $wire_ohms]
  }
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set with_rule 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set with_rule 0
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set with_rule 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [$layer getName] $step
        set width [$layer getWidth]
        if {$with_rule && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        set wire_ohms [expr {$wire_ohms + [$layer getResistance] * $step / double($width)}]
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      # cuts of one via in parallel
      set via_cuts 0
      set cut_ohms 0.0
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
          incr via_cuts
          set cut_ohms [$box_layer getResistance]
        }
      }
      if {$via_cuts == 0} {
        error "[$net getName]: via [$via getName] has no cut"
      }
      incr cuts $via_cuts
      set via_ohms [expr {$via_ohms + $cut_ohms / $via_cuts}]
      set layer [$decoder getLayer]
    }
  }
  set micron_lengths [dict create]
  dict for {name length} $lengths {
    dict set micron_lengths $name [expr {double($length) / $units_per_micron}]
  }
  return [list $micron_lengths $cuts $via_ohms $wire_ohms]
}

# stages of one sink's clock path, from the pad's input pin
lassign [pad_path $core_clock] master pad_pins root master_edge
set opposite_edge [expr {$master_edge eq "^" ? "v" : "^"}]
set root_instance [get_full_name [get_property [sta::find_pin $root] instance]]

proc trace_sink {label name} {
  global core_clock master master_edge opposite_edge pad_pins root root_instance offsets
  lassign [sink_path $name] edge tree_pins
  if {[lindex $tree_pins 0] ne $root} {
    error "$name: the core path starts at [lindex $tree_pins 0], not at $root"
  }
  set pad_edge [expr {$edge eq "^" ? $master_edge : $opposite_edge}]
  set offset [dict get $offsets [list sink$edge max]]
  set points {}
  foreach pin_name [lrange $pad_pins 1 end] {
    lassign [edge_arrival [sta::find_pin $pin_name] $master $pad_edge $offset] transition time
    lappend points [list $pin_name $transition $time]
  }
  foreach pin_name $tree_pins {
    lassign [edge_arrival [sta::find_pin $pin_name] $core_clock $edge $offset] transition time
    lappend points [list $pin_name $transition $time]
  }
  set late [lindex [dict get $::core $name] 1]
  if {abs([lindex $points end 2] - $late) > 1e-6} {
    error "$name: path arrival [lindex $points end 2] differs from the report's $late"
  }
  record trace $label $name [format %.4f $late]

  # pins pair up as input and output of each stage, the sink closes the list
  set level -1
  for {set index 0} {$index < [llength $points] - 1} {incr index 2} {
    lassign [lindex $points $index] in_name in_transition in_time
    lassign [lindex $points [expr {$index + 1}]] out_name out_transition out_time
    lassign [lindex $points [expr {$index + 2}]] next_name next_transition next_time
    if {$next_name eq ""} {
      error "$name: path ends at the output $out_name"
    }
    set in_pin [sta::find_pin $in_name]
    set out_pin [sta::find_pin $out_name]
    set instance [get_property $in_pin instance]
    set instance_name [get_full_name $instance]
    if {[get_full_name [get_property $out_pin instance]] ne $instance_name} {
      error "$name: $in_name and $out_name are not one stage"
    }
    if {$level >= 0} {
      set group "level $level"
      incr level
    } elseif {[string match u_pad_* $instance_name]} {
      set group pad
    } elseif {[string match *_repeater_* $instance_name]} {
      set group "reference wire"
    } elseif {[string match *u_condition_* $instance_name]} {
      set group conditioning
    } elseif {[string match *u_clock_switch.* $instance_name]} {
      set group switch
    } elseif {[string match *u_core_clock_mux.* $instance_name]} {
      set group "scan multiplexer"
      if {$instance_name eq $root_instance} {
        set level 0
      }
    } else {
      error "$name: stage $instance_name before the core root is in no entry group"
    }
    if {$group eq "level 0"} {
      set group "root driver"
    }
    set slew [[lindex [$out_pin vertices] 0] slew $out_transition max]
    set db_net [[sta::sta_to_db_pin $out_pin] getNet]
    lassign [net_wire $db_net] lengths cuts via_ohms wire_ohms
    set total 0.0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
      set length [dict get $lengths $layer]
      set total [expr {$total + $length}]
      lappend layers "$layer=[format %.1f $length]"
    }
    set master_name [get_name [get_property $instance liberty_cell]]
    record stage $label $group $instance_name $master_name $in_transition$out_transition \
      [format %.4f $in_time] [format %.4f $out_time] [format %.4f [expr {$slew * 1e9}]] \
      [format %.4f [expr {$next_time - $out_time}]] [format %.1f $total] [join $layers ,] $cuts \
      [format %.2f $via_ohms] [format %.2f $wire_ohms] [$db_net getName]
  }
  record end $label $name [format %.4f [lindex $points end 2]]
}

# latest sink and the sink nearest the mean
set latest ""
set total 0.0
dict for {name values} $core {
  set late [lindex $values 1]
  set total [expr {$total + $late}]
  if {$latest eq "" || $late > [lindex [dict get $core $latest] 1]} {
    set latest $name
  }
}
set mean [expr {$total / [dict size $core]}]
set nearest ""
dict for {name values} $core {
  if {$nearest eq "" || abs([lindex $values 1] - $mean) < abs([lindex [dict get $core $nearest] 1] - $mean)} {
    set nearest $name
  }
}
record mean [format %.4f $mean] [dict size $core]
trace_sink latest $latest
trace_sink mean $nearest
if {[info exists ::env(EXTRA_SINKS)]} {
  foreach name $::env(EXTRA_SINKS) {
    trace_sink extra $name
  }
}

# branch of every sink: the tree cells above it, root driver first
set masters [dict create]
dict for {name values} $core {
  lassign [sink_path $name] edge tree_pins
  set cells {}
  foreach pin_name [lrange $tree_pins 1 end-1] {
    set instance [get_property [sta::find_pin $pin_name] instance]
    set instance_name [get_full_name $instance]
    if {[lindex $cells end] ne $instance_name} {
      lappend cells $instance_name
      dict set masters $instance_name [get_name [get_property $instance liberty_cell]]
    }
  }
  record sink $name [dict get $sink_kinds $name] [format %.4f [lindex $values 1]] [join $cells " "]
}
dict for {name master_name} $masters {
  record cell $name $master_name
}

record complete yes
close $breakdown
file rename -force $::env(BREAKDOWN_FILE).part $::env(BREAKDOWN_FILE)
