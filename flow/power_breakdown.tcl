foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The extraction writes hierarchical names with its own divider. OpenROAD
# must read the file with that divider and then go back to the usual one;
# the router reads the divider from the file itself.
if {[llength [info commands sta::set_path_divider]] > 0} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
  read_spef $::env(SPEF_FILE)
  sta::set_path_divider /
} else {
  read_spef $::env(SPEF_FILE)
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# The activity file calls OpenROAD's own setters, which the router lacks.
# There they go through set_power_activity, whose density is per ns.
if {[llength [info commands sta::set_power_pin_activity]] == 0} {
  proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
namespace eval ::so {}
source $::env(ACTIVITY_FILE)
if {[info exists ::env(MODE_SDC)]} {
  read_sdc $::env(MODE_SDC)
}

set work $::env(WORK_DIR)
file mkdir $work
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc flat_name {name} {
  return [string map {\\ {}} $name]
}

# timer objects by database name
set sta_cells [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set sta_cells [flat_name [get_full_name $inst]] $inst
}

proc sta_pin {name port} {
  global sta_cells
  foreach pin [get_pins -of_objects [dict get $sta_cells [flat_name $name]]] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "no pin $port on $name"
}

# units by instance name
proc unit_of {name} {
  if {[regexp {^u_controller\.u_update_engine\.u_array\.bank\[(\d+)\]\.(.*)} $name -> bank rest]} {
    if {[string match u_sram.* $rest]} {
      return "coefficient banks"
    }
    return "lanes, bank $bank"
  }
  set patterns {
    {^u_controller\.u_update_engine\.u_array\.}                    "array quadrants and root"
    {^u_controller\.u_update_engine\.u_spine\.}                    "operand spine"
    {^u_controller\.u_update_engine\.u_registers\.}                "register file"
    {^u_controller\.u_update_engine\.(u_sequencer|u_table_index|access_)} "sequencer"
    {^u_controller\.u_update_engine\.horizon\[}                    "horizon banks"
    {^u_controller\.(u_capture_[01]\.|u_update_engine\.u_capture\.)} "capture"
    {^u_controller\.(u_deframer|u_elastic_buffer)\.}               "rx strip and elastic buffer"
    {^u_controller\.u_update_engine\.(u_transmit|u_limiter)\.}     "transmit group"
    {^u_controller\.(u_ring_node|u_ring_bridge)\.}                 "configuration ring"
    {^u_controller\.(u_condition_[ab]|u_clock_switch|u_[a-z]+_clock_mux)\.} "clock entry"
    {^ref_[ab]_repeater_}                                          "clock entry"
    {^u_controller\.u_reset_control\.}                             "reset control"
    {^(u_pad_|IO_)}                                                "pads"
  }
  foreach {pattern unit} $patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# pin roles by master, from the library arcs
set pin_roles [dict create]
proc master_roles {master} {
  global pin_roles
  if {[dict exists $pin_roles $master]} {
    return [dict get $pin_roles $master]
  }
  set roles [dict create]
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] == 1} {
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      switch -- [$arc_set role] {
        "width" - "Reg Clk to Q" - "Latch En to Q" {
          dict set roles $from clock 1
        }
        "combinational" {
          dict lappend roles $from through $to
        }
      }
    }
    dict set roles "" buffer [expr {[$cell is_buffer] || [$cell is_inverter]}]
  }
  dict set pin_roles $master $roles
  return $roles
}

proc output_net {inst port} {
  set iterm [$inst findITerm $port]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock network, from the nets typed CLOCK
set clock_nets [dict create]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
    lappend queue $net
  }
}
if {[llength $queue] == 0} {
  error "no net of type CLOCK in the database"
}
puts "power breakdown: [llength $queue] nets of type CLOCK"

set cells [dict create]
set sinks [dict create]
set sources [dict create]
while {[llength $queue] > 0} {
  set next {}

  # forward through every cell that passes the clock on
  foreach net $queue {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set port [[$iterm getMTerm] getName]
      set roles [master_roles [[$inst getMaster] getName]]
      set through {}
      if {[dict exists $roles $port through]} {
        set through [dict get $roles $port through]
      }
      set is_clock [dict exists $roles $port clock]
      if {$is_clock} {
        set gated 0
        foreach to $through {
          set out [output_net $inst $to]
          if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
            set gated 1
          }
        }
        if {!$gated} {
          dict set sinks $name/$port [$net getName]
          continue
        }
      }
      if {[llength $through] == 0} {
        continue
      }
      dict set cells $name $inst
      foreach to $through {
        set out [output_net $inst $to]
        if {$out ne "NULL" && ![dict exists $clock_nets [$out getName]]} {
          dict set clock_nets [$out getName] $out
          lappend next $out
        }
      }
    }
  }

  # back through buffers and inverters to the cell that starts each chain
  foreach net $queue {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set roles [master_roles [[$inst getMaster] getName]]
      if {![dict exists $roles "" buffer] || ![dict get $roles "" buffer]} {
        if {[llength [dict keys $roles]] > 1 && ![dict exists $cells [$inst getName]]} {
          foreach port [dict keys $roles] {
            if {[dict exists $roles $port clock]} {
              dict set sources [$inst getName] $inst
            }
          }
        }
        break
      }
      dict set cells [$inst getName] $inst
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "NULL" || [dict exists $clock_nets [$input getName]]} {
        break
      }
      dict set clock_nets [$input getName] $input
      lappend next $input
      set driver [driver_of $input]
    }
  }
  set queue $next
}

# sinks and children of every cell, then drop cells that reach no sink
set children [dict create]
set direct_sinks [dict create]
dict for {name inst} $cells {
  dict set children $name {}
  dict set direct_sinks $name {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_name [[$load getInst] getName]
      set key $load_name/[[$load getMTerm] getName]
      if {[dict exists $sinks $key]} {
        dict lappend direct_sinks $name $load_name
      } elseif {[dict exists $cells $load_name] && $load_name ne $name} {
        dict lappend children $name $load_name
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict lappend direct_sinks $name "port [$bterm getName]"
      }
    }
  }
}

proc cell_kind {name master} {
  if {[unit_of [flat_name $name]] eq "clock entry"} {
    return entry
  }
  if {[string match *slgcp* $master]} {
    return gate
  }
  set roles [master_roles $master]
  if {[dict get $roles "" buffer]} {
    return tree
  }
  return entry
}

# unit of an unnamed sink (a lockup latch) from the registers it feeds
proc load_unit {name} {
  global block
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set unit [unit_of [flat_name [[$load getInst] getName]]]
      if {[$load isInputSignal] && $unit ne ""} {
        return $unit
      }
    }
  }
  return unassigned
}

# sink units below each cell
set below [dict create]
proc sink_units {name} {
  global below children direct_sinks cells
  if {[dict exists $below $name]} {
    return [dict get $below $name]
  }
  dict set below $name [dict create]
  set units [dict create]
  foreach sink [dict get $direct_sinks $name] {
    if {[string match "port *" $sink]} {
      dict incr units pads
    } else {
      set unit [unit_of [flat_name $sink]]
      if {$unit eq ""} {
        set unit [load_unit $sink]
      }
      dict incr units $unit
    }
  }
  # Paths through the clock entry meet again further down, so below an
  # entry cell each unit counts once, at its largest.
  set entry [expr {[cell_kind $name [[[dict get $cells $name] getMaster] getName]] eq "entry"}]
  foreach child [dict get $children $name] {
    dict for {unit count} [sink_units $child] {
      if {!$entry} {
        dict incr units $unit $count
      } elseif {![dict exists $units $unit] || [dict get $units $unit] < $count} {
        dict set units $unit $count
      }
    }
  }
  dict set below $name $units
  return $units
}

set kept [dict create]
dict for {name inst} $cells {
  set units [sink_units $name]
  set count 0
  dict for {unit number} $units {
    incr count $number
  }
  if {$count > 0} {
    dict set kept $name $count
  }
}
puts "power breakdown: [dict size $kept] clock network cells, [dict size $sinks] clock sink pins, [dict size $sources] generated clock sources"

# root and level: buffers, inverters and clock gates hang from the nearest
# cell upstream that is none of these (a multiplexer, a register or a pad)
set placed [dict create]
proc chain_position {name} {
  global placed cells kept
  if {[dict exists $placed $name]} {
    return [dict get $placed $name]
  }
  set inst [dict get $cells $name]
  set roles [master_roles [[$inst getMaster] getName]]
  set single [expr {[dict get $roles "" buffer] || [string match *slgcp* [[$inst getMaster] getName]]}]
  set position [list "" 0]
  if {$single} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      if {[dict exists $roles $port through] && [[$iterm getNet] getSigType] ne "GROUND"} {
        set input [$iterm getNet]
        if {[dict exists $roles $port clock]} {
          break
        }
      }
    }
    if {$input ne "NULL"} {
      set driver [driver_of $input]
      if {$driver ne "NULL"} {
        set parent [[$driver getInst] getName]
        if {[dict exists $kept $parent]} {
          set up [chain_position $parent]
          if {[lindex $up 0] eq ""} {
            set position [list $parent 1]
          } else {
            set position [list [lindex $up 0] [expr {[lindex $up 1] + 1}]]
          }
        } else {
          set position [list $parent 1]
        }
      } else {
        foreach bterm [$input getBTerms] {
          set position [list "port [$bterm getName]" 1]
        }
      }
    }
  }
  dict set placed $name $position
  return $position
}


set table [open $work/clock_cells.tsv w]
puts $table [join {instance master drive kind root level fanout sinks unit units} \t]
dict for {name count} $kept {
  set inst [dict get $cells $name]
  set master [[$inst getMaster] getName]
  set drive ""
  regexp {_(\d+)$} $master -> drive
  set position [chain_position $name]
  set units [sink_units $name]
  set unit [lindex [dict keys $units] 0]
  if {[dict size $units] > 1} {
    set unit shared
  }
  set fanout [expr {[llength [dict get $children $name]] + [llength [dict get $direct_sinks $name]]}]
  set detail {}
  dict for {key number} $units {
    lappend detail "$key=$number"
  }
  puts $table [join [list [flat_name $name] $master $drive [cell_kind $name $master] [flat_name [lindex $position 0]] [lindex $position 1] $fanout $count $unit [join $detail ";"]] \t]
}
close $table

# clock nets: capacitance, rule, routed length and toggle rate
proc routed_length {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

set units_per_micron [$block getDbUnitsPerMicron]
set table [open $work/clock_nets.tsv w]
puts $table [join {net driver master rule wire_pf pin_pf toggle_per_s loads length_um layers} \t]
dict for {name net} $clock_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set driver_name "port"
    set master ""
    set keep 1
  } else {
    set driver_name [[$driver getInst] getName]
    set master [[[$driver getInst] getMaster] getName]
    set keep [expr {[dict exists $kept $driver_name] || [dict exists $sources $driver_name] || [string match sg13g2_IOPad* $master]}]
  }
  if {!$keep} {
    continue
  }
  if {$driver eq "NULL"} {
    set sta_net [get_nets -of_objects [get_ports [[lindex [$net getBTerms] 0] getName]]]
  } else {
    set sta_net [[sta_pin $driver_name [[$driver getMTerm] getName]] net]
  }
  set wire [$sta_net wire_capacitance $scene max]
  set pin [$sta_net pin_capacitance $scene max]
  set density ""
  foreach pin_object [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin_object direction] eq "output"} {
      set density [lindex [get_property $pin_object activity] 0]
    }
  }
  if {$density eq ""} {
    foreach port_object [get_ports -quiet -of_objects $sta_net] {
      set density [lindex [get_property $port_object activity] 0]
    }
  }
  set rule default
  if {[$net getNonDefaultRule] ne "NULL"} {
    set rule [[$net getNonDefaultRule] getName]
  }
  set lengths [routed_length $net]
  set total 0
  set layers {}
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    lappend layers "$layer=[format %.1f [expr {double($length) / $units_per_micron}]]"
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts $table [join [list [flat_name $name] [flat_name $driver_name] $master $rule \
    [format %.6f [expr {$wire * 1e12}]] [format %.6f [expr {$pin * 1e12}]] $density $loads \
    [format %.1f [expr {double($total) / $units_per_micron}]] [join $layers ";"]] \t]
}
close $table

# non-default rules against the layers' own width and spacing
set tech [ord::get_db_tech]
set table [open $work/rules.tsv w]
puts $table [join {rule layer width_um spacing_um default_width_um default_spacing_um nets} \t]
foreach rule [$block getNonDefaultRules] {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      incr count
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    puts $table [join [list [$rule getName] [$layer getName] \
      [expr {double([$layer_rule getWidth]) / $units_per_micron}] [expr {double([$layer_rule getSpacing]) / $units_per_micron}] \
      [expr {double([$layer getWidth]) / $units_per_micron}] [expr {double([$layer getSpacing]) / $units_per_micron}] $count] \t]
  }
}
close $table

# unit of every instance; unnamed logic takes the unit of its loads
set unit_table [dict create]
set pending {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    set unit [lindex [dict keys [sink_units $name]] 0]
    if {[dict size [sink_units $name]] > 1} {
      set unit "clock tree, shared"
    }
    if {[cell_kind $name [[$inst getMaster] getName]] eq "entry"} {
      set unit [unit_of [flat_name $name]]
      if {$unit eq ""} {
        set unit "clock entry"
      }
    }
    dict set unit_table $name $unit
    continue
  }
  set unit [unit_of [flat_name $name]]
  if {$unit eq ""} {
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      set unit "physical cells"
    }
  }
  if {$unit eq ""} {
    lappend pending $inst
  } else {
    dict set unit_table $name $unit
  }
}
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach inst $pending {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {[$load isInputSignal] && [dict exists $unit_table $load_name] && ![dict exists $kept $load_name]} {
          dict incr votes [dict get $unit_table $load_name]
        }
      }
      foreach bterm [$net getBTerms] {
        dict incr votes pads
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    dict set unit_table [$inst getName] $best
  }
  set pending $left
}
foreach inst $pending {
  dict set unit_table [$inst getName] unassigned
}

set table [open $work/units.tsv w]
puts $table [join {instance master unit clock_cell} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $table [join [list [flat_name $name] [[$inst getMaster] getName] [dict get $unit_table $name] [dict exists $kept $name]] \t]
}
close $table
puts "power breakdown: [llength $pending] instances without a unit"

# registers: clock pin and output toggle rates
set table [open $work/registers.tsv w]
puts $table [join {instance master unit clock_per_s output_per_s} \t]
dict for {key net_name} $sinks {
  set name [file dirname $key]
  set port [file tail $key]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master] && ![string match sg13g2_*dl* $master]} {
    continue
  }
  set clock_density [lindex [get_property [sta_pin $name $port] activity] 0]
  set output_density 0
  foreach pin_object [get_pins -of_objects [dict get $sta_cells [flat_name $name]]] {
    if {[get_property $pin_object direction] eq "output"} {
      set output_density [expr {max($output_density, [lindex [get_property $pin_object activity] 0])}]
    }
  }
  puts $table [join [list [flat_name $name] $master [dict get $unit_table $name] $clock_density $output_density] \t]
}
close $table

# what-if resizes of the tree, power at this corner and leaf arrivals
if {[info exists ::env(POWER_WHATIF)]} {
  proc total_power {} {
    global scene
    return [lindex [sta::design_power $scene] 3]
  }

  # latest clock pin arrival among each leaf's sinks
  proc leaf_arrivals {leaves} {
    global cells sinks
    set arrivals {}
    foreach name $leaves {
      set latest ""
      set net [output_net [dict get $cells $name] X]
      foreach load [$net getITerms] {
        set sink [[$load getInst] getName]
        set port [[$load getMTerm] getName]
        if {[$load isInputSignal] && [dict exists $sinks $sink/$port]} {
          set arrival [get_property [sta_pin $sink $port] arrival_max_rise]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
      }
      lappend arrivals $latest
    }
    return $arrivals
  }

  proc swap {names master} {
    global sta_cells
    set old {}
    foreach name $names {
      set inst [dict get $sta_cells [flat_name $name]]
      lappend old [list $name [get_property $inst ref_name]]
      replace_cell $inst $master
    }
    return $old
  }

  proc restore {old} {
    global sta_cells
    foreach pair $old {
      replace_cell [dict get $sta_cells [flat_name [lindex $pair 0]]] [lindex $pair 1]
    }
  }

  proc under_gate {name} {
    global cells kept
    set seen [dict create]
    while {[dict exists $kept $name] && ![dict exists $seen $name]} {
      dict set seen $name 1
      set inst [dict get $cells $name]
      if {[string match *slgcp* [[$inst getMaster] getName]]} {
        return 1
      }
      set parent ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set driver [driver_of [$iterm getNet]]
          if {$driver ne "NULL"} {
            set parent [[$driver getInst] getName]
          }
        }
      }
      set name $parent
    }
    return 0
  }

  # ungated leaves drive sinks alone; the middle level drives such leaves alone
  set leaves {}
  set middle {}
  dict for {name count} $kept {
    set master [[[dict get $cells $name] getMaster] getName]
    set position [chain_position $name]
    if {$master ne "sg13g2_buf_8" || [cell_kind $name $master] ne "tree"} {
      continue
    }
    if {[under_gate $name]} {
      continue
    }
    if {[llength [dict get $children $name]] == 0} {
      lappend leaves $name
    }
  }
  dict for {name count} $kept {
    set master [[[dict get $cells $name] getMaster] getName]
    if {$master ne "sg13g2_buf_8" || [cell_kind $name $master] ne "tree" || [llength [dict get $children $name]] == 0} {
      continue
    }
    set only_leaves 1
    foreach child [dict get $children $name] {
      if {[lsearch -exact $leaves $child] < 0} {
        set only_leaves 0
      }
    }
    if {$only_leaves && [llength [dict get $direct_sinks $name]] == 0} {
      lappend middle $name
    }
  }

  set timed [info exists ::env(MODE_SDC)]
  puts "power breakdown: [llength $leaves] ungated buf_8 leaves, [llength $middle] buf_8 cells above them"
  set cases [list baseline {} "" leaves $leaves sg13g2_buf_4 leaves $leaves sg13g2_buf_2 leaves $leaves sg13g2_buf_1 \
    middle $middle sg13g2_buf_4 middle $middle sg13g2_buf_2]
  # a resize plan holds an instance and its new master a line
  if {[info exists ::env(RESIZE_PLAN)]} {
    set plan {}
    set plan_file [open $::env(RESIZE_PLAN)]
    foreach line [split [read $plan_file] \n] {
      if {[llength $line] == 2} {
        lappend plan $line
      }
    }
    close $plan_file
    lappend cases plan $plan ""
  }

  set table [open $work/whatif.tsv w]
  puts $table [join {case cells master power_w} \t]
  set columns {}
  set arrivals {}
  foreach {case names master} $cases {
    set old {}
    if {$case eq "plan"} {
      foreach pair $names {
        lappend old {*}[swap [list [lindex $pair 0]] [lindex $pair 1]]
      }
    } elseif {$master ne ""} {
      set old [swap $names $master]
    }
    puts $table [join [list $case [llength $names] $master [total_power]] \t]
    flush $table
    if {$timed} {
      lappend columns "$case $master"
      lappend arrivals [leaf_arrivals $leaves]
    }
    restore $old
  }
  close $table

  # sink arrivals under every leaf in every case, to pick the early branches
  set table [open $work/leaves.tsv w]
  puts $table [join [list instance root fanout [join $columns \t]] \t]
  set index 0
  foreach name $leaves {
    set row [list [flat_name $name] [flat_name [lindex [chain_position $name] 0]] [llength [dict get $direct_sinks $name]]]
    foreach column $arrivals {
      lappend row [lindex $column $index]
    }
    puts $table [join $row \t]
    incr index
  }
  close $table
}
puts "power breakdown: tables in $work"
