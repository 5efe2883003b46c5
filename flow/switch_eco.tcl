# the released routed design
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PATCH_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set unit $::env(ECO_UNIT)
set kept_pattern "^[string map {. \\.} $unit]\\.u_\[a-z0-9_\]+\$"

proc is_register {inst} {
  regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A clock net's root and the number of inverters between: the tree's
# buffers and inverters are walked back to the cell that makes the clock.
proc clock_root {net} {
  set parity 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [regexp $::kept_pattern [$driver getName]]
        || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [list [$net getName] $parity]
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the unit's registers, and those that the patch replaces
set unit_registers {}
set removed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "$unit." $name] != 0 || ![is_register $inst]} {
    continue
  }
  lappend unit_registers $inst
  if {![regexp $kept_pattern $name]} {
    dict set removed $name $inst
  }
}
if {[dict size $removed] == 0} {
  error "switch eco: no replaceable registers under $unit"
}

# The logic in the data fan-in of the unit's registers goes too, up to the
# kept cells, pads and other registers. A gate is taken only where every
# load is a register of the unit or a cell already taken.
set unit_names [dict create]
foreach inst $unit_registers {
  dict set unit_names [$inst getName] 1
}
set pending {}
foreach inst $unit_registers {
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend pending [$iterm getNet]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_register $driver] || [regexp $kept_pattern [$driver getName]]
      || [dict exists $removed [$driver getName]] || [string match u_pad_* [$driver getName]]} {
    continue
  }
  set private 1
  foreach iterm [signal_iterms $driver] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {$load_name ne [$driver getName] && ![dict exists $unit_names $load_name]
          && ![dict exists $removed $load_name]} {
        set private 0
      }
    }
  }
  if {!$private} {
    continue
  }
  dict set removed [$driver getName] $driver
  foreach iterm [signal_iterms $driver] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

# clock nets of the replaced registers, for the new ones of the same clock
set old_clocks {}
set sum_x 0
set sum_y 0
foreach inst [dict values $removed] {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  if {[is_register $inst]} {
    set net [[$inst findITerm CLK] getNet]
    lappend old_clocks [list $net {*}[clock_root $net]]
  }
}
set centre_x [expr {$sum_x / [dict size $removed]}]
set centre_y [expr {$sum_y / [dict size $removed]}]
puts "switch eco: removing [dict size $removed] cells: [lsort [dict keys $removed]]"

# every cell keeps its place unless the patch adds it
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The clock entry's cells and some of their nets are marked untouchable
# for the repairs. The marks are lifted for the edit and set again after it
# on every kept cell and net that had one, and on the new cells of the unit.
set marked_nets {}
foreach inst [concat [dict values $removed] $unit_registers] {
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend marked_nets [$net getName]
    }
  }
}
# old cells out
set touched [dict create]
foreach inst [dict values $removed] {
  $inst setDoNotTouch 0
  foreach iterm [signal_iterms $inst] {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# new cells in
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "switch eco: cannot add $name ($master_name)"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# new nets, nets at kept pins, and the replaced registers' clock nets
foreach entry $patch_pins {
  lassign $entry name pin kind target target_pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$kind eq "new"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  } else {
    set anchor [$block findInst $target]
    if {$anchor eq "NULL" || [$anchor findITerm $target_pin] eq "NULL"} {
      error "switch eco: no pin $target/$target_pin"
    }
    set net [[$anchor findITerm $target_pin] getNet]
    if {$kind eq "clock"} {
      set root [clock_root $net]
      set net NULL
      foreach old $old_clocks {
        if {[lrange $old 1 2] eq $root} {
          set net [lindex $old 0]
        }
      }
      if {$net eq "NULL"} {
        error "switch eco: no replaced register on the clock of $target/$target_pin"
      }
    }
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend marked_nets [$net getName]
  }
  set kept_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept_mark
  dict set touched [$net getName] 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "switch eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach inst $added {
  $inst setDoNotTouch 1
}
global_connect

# The new cells start at the middle of the old ones and are legalized into
# free sites there; every other cell is locked in its place.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach inst $added {
  $inst setLocation [expr {$centre_x / $site_width * $site_width}] [expr {$centre_y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells that moved, and new wires for every net whose pins changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    foreach iterm [signal_iterms $inst] {
      dict set touched [[$iterm getNet] getName] 1
    }
  } elseif {[lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "switch eco: [llength $added] cells added, [dict size $removed] removed, $moved moved, [dict size $touched] nets rerouted"
puts "switch eco: rerouted nets: [lsort [dict keys $touched]]"
global_route -end_incremental

# routing, antennas, fill and supplies
detailed_route -output_drc $::env(DRC_FILE) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(DRC_FILE)] > 0} {
  error "switch eco: router violations left in $::env(DRC_FILE)"
}
if {[check_antennas] > 0} {
  error "switch eco: antenna violations left after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_FILE)
