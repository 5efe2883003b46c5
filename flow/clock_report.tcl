foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires
# The layout's parasitics come from the open OpenROAD extraction of its DEF
# with the kit's rules and the technology LEF's via resistance, as the
# sign-off's are. The layout tool's own extraction read the latest sink of
# release 1.3 0.033 ns later than those parasitics.
# The extraction puts about 1.5 pF of the I/O cell's own pin metal on each
# port net, which the pad's library model already holds. Port nets are left
# unextracted, as in the sign-off's parasitics, so that the board driver
# does not see a falling edge of over 1 ns at the reference pad.
# The kit's rules are nominal, so the slow corner takes their capacitance
# times 1.12 and the fast one times 0.88, as the sign-off's maximum and
# minimum RC do.
set capacitance_factor [dict get {slow 1.12 typ 1 fast 0.88} $::env(CORNER)]
set input [open $::env(LAYOUT_SPEF)]
set output [open $::env(SPEF_FILE) w]
set held {}
set port_nets 0
set units 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $capacitance_factor PF"
    incr units
  }
  if {[string match {\*D_NET *} $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held] > 0} {
    lappend held $line
    if {[string match {\*END*} $line]} {
      if {[lsearch -glob $held {\*P *}] >= 0} {
        incr port_nets
      } else {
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
  error "no capacitance unit of 1 pF in the extracted parasitics"
}
puts "clock report: $port_nets port nets left unextracted"
read_spef $::env(SPEF_FILE)

# The reference pads see the slowest edge that the board may give, 0.8 ns
# from 20% to 80% (1.07 ns in the pad library's measure), because the pad's
# falling delay, which starts the core clock, grows with it.
foreach reference {ref_a ref_b} {
  set pad [get_pins u_pad_$reference/pad]
  set_assigned_delay -net -from [get_ports $reference] -to $pad 0.0
  set_assigned_transition 1.07 $pad
}

set core_clock core_clk
if {[info exists ::env(CORE_CLOCK)]} {
  set core_clock $::env(CORE_CLOCK)
}
set clock_ports [dict create {*}$::env(CLOCK_PORTS)]
set rows {}

proc add_row {name value {detail ""}} {
  global rows
  lappend rows [list $name $value $detail]
}

proc ns {value} {
  return [format %.4f $value]
}

# edge that a sink's setup check refers to, from its library arcs
set check_edges [dict create]
proc check_edge {pin} {
  global check_edges
  set cell [get_property [get_property $pin instance] liberty_cell]
  set port [get_property $pin name]
  set key "[get_name $cell]/$port"
  if {![dict exists $check_edges $key]} {
    set edges {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[[$arc_set from] name] ne $port} {
        continue
      }
      if {[lsearch -exact {setup recovery} [$arc_set role]] < 0} {
        continue
      }
      foreach arc [$arc_set timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    dict set check_edges $key [lsort -unique $edges]
  }
  return [dict get $check_edges $key]
}

# Arrivals are taken from the tag of every stored path: the clock, its
# source edge, and whether the clock is propagated.
proc pin_arrivals {pin transition} {
  set result [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set iterator [$vertex path_iterator $transition $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \((clock \S+)\)} [$path tag] -> clock edge kind]} {
        continue
      }
      if {$kind ne "clock prop"} {
        error "[get_full_name $pin]: $clock arrives as $kind"
      }
      set waveform [[get_clocks $clock] waveform]
      set edge_time [lindex $waveform [expr {$edge eq "v"}]]
      set time [expr {([$path arrival] - $edge_time) * 1e9}]
      set key [list $clock $edge $min_max]
      if {![dict exists $result $key]} {
        dict set result $key $time
      } elseif {$min_max eq "max"} {
        dict set result $key [expr {max([dict get $result $key], $time)}]
      } else {
        dict set result $key [expr {min([dict get $result $key], $time)}]
      }
    }
    $iterator finish
  }
  return $result
}

# register clock pins by clock
set latch_pins [dict create]
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latch_pins [get_full_name $pin] 1
}
set sinks [dict create]
set sink_edges [dict create]
set sink_kinds [dict create]
set unresolved {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set edges [check_edge $pin]
  if {[llength $edges] != 1} {
    lappend unresolved "$name (check edges: $edges)"
    continue
  }
  set transition [lindex $edges 0]
  set arrivals [pin_arrivals $pin $transition]
  dict set sink_edges $name $transition
  if {[dict size $arrivals] == 0} {
    lappend unclocked $name
  }
  if {[get_property [get_property $pin instance] is_memory]} {
    dict set sink_kinds $name memory
  } elseif {[dict exists $latch_pins $name]} {
    dict set sink_kinds $name latch
  } else {
    dict set sink_kinds $name register
  }
  foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set late {}
    set early {}
    dict for {key time} $arrivals {
      lassign $key arrival_clock edge min_max
      if {$arrival_clock ne $clock} {
        continue
      }
      if {$min_max eq "max" && ($late eq "" || $time > [lindex $late 0])} {
        set late [list $time $edge]
      }
      if {$min_max eq "min" && ($early eq "" || $time < [lindex $early 0])} {
        set early [list $time $edge]
      }
    }
    if {$late eq "" || $early eq ""} {
      lappend unresolved "$name ($clock has no early or no late arrival)"
      continue
    }
    dict set sinks $clock $name [list [lindex $early 0] [lindex $late 0] [lindex $late 1]]
  }
}

# pad pin of each clock
# Arrivals count from the clock pad's input pin. The board driver that the
# constraints put on every input drives the bond pad's wiring, and its
# delay into that load stays out of the figures.
proc source_port {clock} {
  global clock_ports
  if {[dict exists $clock_ports $clock]} {
    return [dict get $clock_ports $clock]
  }
  set clock_object [get_clocks $clock]
  if {[get_property $clock_object is_generated]} {
    error "$clock is generated and has no pad in CLOCK_PORTS"
  }
  return [get_full_name [get_property $clock_object sources]]
}

# Transition at an input of the root cell that makes its output rise. The
# multiplexer at the root inverts from each input, so the input's rising
# transition would belong to the root's falling edge.
proc root_input_transition {pin} {
  set instance [get_property $pin instance]
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    return rise
  }
  set port [get_property $pin name]
  foreach arc_set [$cell timing_arc_sets] {
    if {[[$arc_set from] name] ne $port || [$arc_set role] ne "combinational"} {
      continue
    }
    foreach arc [$arc_set timing_arcs] {
      if {[$arc to_edge_name] eq "rise"} {
        return [$arc from_edge_name]
      }
    }
  }
  return rise
}

proc pad_path {clock} {
  global sinks
  set port [source_port $clock]
  set master ""
  foreach candidate [all_clocks] {
    if {![get_property $candidate is_generated] && [get_full_name [get_property $candidate sources]] eq $port} {
      set master [get_name $candidate]
    }
  }
  if {$master eq ""} {
    error "$clock: no clock is defined on $port"
  }
  set clock_object [get_clocks $clock]
  set root ""
  if {[get_property $clock_object is_generated]} {
    set root [get_full_name [get_property $clock_object sources]]
    set candidates [get_pins -of_objects [get_property [sta::find_pin $root] instance] -filter "direction==input"]
  } else {
    set candidates [list [sta::find_pin [lindex [dict keys [dict get $sinks $clock]] 0]]]
  }
  foreach pin $candidates {
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator [root_input_transition $pin] max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp "^\\S+ \\S+ \\S+ $master (\[\\^v\]) \\(clock prop\\)" [$path tag] -> master_edge]} {
        set pins [lreverse [lmap point [$path pins] {get_full_name $point}]]
        $iterator finish
        if {[lindex $pins 0] ne $port || [llength $pins] < 2} {
          error "$clock: the path of $master starts at [lindex $pins 0], not at $port"
        }
        return [list $master $pins $root $master_edge]
      }
    }
    $iterator finish
  }
  error "$clock: no path of $master found from $port"
}

# The core clock rises with the pad's falling transition, because the
# conditioning gate inverts, so each sink edge is measured from the pad edge
# that starts it.
proc pad_offsets {clock} {
  lassign [pad_path $clock] master pins root master_edge
  set pad_pin [sta::find_pin [lindex $pins 1]]
  set offsets [dict create]
  dict for {key time} [dict merge [pin_arrivals $pad_pin rise] [pin_arrivals $pad_pin fall]] {
    lassign $key arrival_clock edge min_max
    if {$arrival_clock eq $master} {
      dict set offsets [list $edge $min_max] $time
    }
  }
  set opposite [expr {$master_edge eq "^" ? "v" : "^"}]
  foreach min_max {min max} {
    if {![dict exists $offsets [list $master_edge $min_max]] || ![dict exists $offsets [list $opposite $min_max]]} {
      error "$clock: no $min_max arrival of $master at [lindex $pins 1]"
    }
    dict set offsets [list sink^ $min_max] [dict get $offsets [list $master_edge $min_max]]
    dict set offsets [list sinkv $min_max] [dict get $offsets [list $opposite $min_max]]
  }
  return [list [lindex $pins 1] $offsets $pins $root $master_edge]
}

proc latencies {clock} {
  global sinks
  lassign [pad_offsets $clock] pad_pin offsets
  set result [dict create]
  dict for {name values} [dict get $sinks $clock] {
    lassign $values early late edge
    dict set result $name [list \
      [expr {$early - [dict get $offsets [list sink$edge min]]}] \
      [expr {$late - [dict get $offsets [list sink$edge max]]}]]
  }
  return $result
}

proc statistics {values} {
  set count [llength $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::max {*}$values] [expr {$total / $count}] [tcl::mathfunc::min {*}$values]]
}

proc extreme_pin {table index value} {
  dict for {name values} $table {
    if {[lindex $values $index] == $value} {
      return $name
    }
  }
}

add_row mode $::env(MODE)
add_row corner $::env(CORNER)
add_row layout $::env(ODB_FILE)
add_row clock $core_clock

# clock path from the pad to the core root
if {![dict exists $sinks $core_clock]} {
  error "no sink of $core_clock"
}
lassign [pad_offsets $core_clock] pad_pin offsets path_pins root master_edge
add_row clock_port [lindex $path_pins 0] $pad_pin
add_row pad_edge [expr {$master_edge eq "^" ? "rise" : "fall"}] "pad transition that starts a rising core edge"
set missing {}
foreach pattern $::env(CLOCK_THROUGH) {
  if {[lsearch -glob [concat $path_pins [list $root]] $pattern] < 0} {
    lappend missing $pattern
  }
}
if {[llength $missing] == 0} {
  add_row clock_path ok "[llength $path_pins] pins to $root"
} else {
  add_row clock_path missing [join $missing " "]
}
add_row pad_arrival_late [ns [dict get $offsets {sink^ max}]] "board driver into the pad wiring, left out"
add_row pad_arrival_early [ns [dict get $offsets {sink^ min}]]
if {$root ne ""} {
  set root_arrivals [pin_arrivals [sta::find_pin $root] rise]
  foreach {label min_max} {late max early min} {
    set time [expr {[dict get $root_arrivals [list $core_clock ^ $min_max]] - [dict get $offsets [list sink^ $min_max]]}]
    add_row root_arrival_$label [ns $time] $root
  }
}

# core sinks
set core [latencies $core_clock]
set counts [dict create register 0 latch 0 memory 0]
dict for {name values} $core {
  dict incr counts [dict get $sink_kinds $name]
}
add_row sinks [dict size $core] [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]
add_row sinks_unresolved [llength $unresolved] [join [lrange $unresolved 0 4] "; "]
add_row register_pins [dict size $sink_edges] "[llength $unclocked] without a clock [join [lrange $unclocked 0 4] { }]"
add_row unclocked [llength $unclocked]

# insertion and skew
set early_values [lmap {name values} $core {lindex $values 0}]
set late_values [lmap {name values} $core {lindex $values 1}]
lassign [statistics $late_values] late_max late_mean late_min
lassign [statistics $early_values] early_max early_mean early_min
add_row insertion_late_max [ns $late_max] [extreme_pin $core 1 $late_max]
add_row insertion_late_mean [ns $late_mean]
add_row insertion_late_min [ns $late_min] [extreme_pin $core 1 $late_min]
add_row insertion_early_max [ns $early_max] [extreme_pin $core 0 $early_max]
add_row insertion_early_mean [ns $early_mean]
add_row insertion_early_min [ns $early_min] [extreme_pin $core 0 $early_min]
add_row skew_late [ns [expr {$late_max - $late_min}]] \
  "[extreme_pin $core 1 $late_min] .. [extreme_pin $core 1 $late_max]"
set register_values {}
dict for {name values} $core {
  if {[dict get $sink_kinds $name] ne "memory"} {
    lappend register_values [lindex $values 1]
  }
}
lassign [statistics $register_values] register_max register_mean register_min
add_row skew_late_registers [ns [expr {$register_max - $register_min}]] "memories left out"

# the timer's own skew, between registers that a path joins
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -clock $core_clock -digits 4
  set text [sta::redirect_string_end]
  if {[regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
    add_row skew_sta_$check [ns $skew] "uncertainty, CRPR and derates included"
  } else {
    add_row skew_sta_$check unparsed
  }
}

# registers at the chip's ports
set input_ports [get_ports {rx_frame rx_data[*] ring_in ring_frame_in}]
set transmit_ports [get_ports {tx_data[*] tx_frame tx_clk}]
set output_ports [get_ports {ring_out ring_frame_out}]
set port_pins {}
foreach pin [get_fanout -from $input_ports -endpoints_only -flat] {
  set cell [get_property $pin instance]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[dict exists $sink_edges [get_full_name $clock_pin]]} {
      lappend port_pins [get_full_name $clock_pin]
    }
  }
}
set divider_pins {}
foreach pin [get_fanin -to [get_ports tx_clk] -startpoints_only -flat] {
  if {[dict exists $sink_edges [get_full_name $pin]]} {
    lappend divider_pins [get_full_name $pin]
  }
}
set transmit_pins {}
foreach pin [get_fanin -to $transmit_ports -startpoints_only -flat] {
  if {[dict exists $sink_edges [get_full_name $pin]]} {
    lappend transmit_pins [get_full_name $pin]
  }
}
foreach pin [get_fanin -to $output_ports -startpoints_only -flat] {
  if {[dict exists $sink_edges [get_full_name $pin]]} {
    lappend port_pins [get_full_name $pin]
  }
}
set transmit_pins [lsort -unique $transmit_pins]
set port_pins [lsort -unique [concat $port_pins $transmit_pins]]

# transmit group
set transmit_values {}
set outside {}
foreach name $transmit_pins {
  if {![dict exists $core $name]} {
    lappend outside $name
    continue
  }
  lappend transmit_values [lindex [dict get $core $name] 1]
}
add_row tx_divider [llength $divider_pins] [join $divider_pins " "]
add_row tx_registers [llength $transmit_values] [join $outside " "]
if {[llength $transmit_values] > 0} {
  lassign [statistics $transmit_values] tx_max tx_mean tx_min
  add_row tx_spread [ns [expr {$tx_max - $tx_min}]] \
    "[extreme_pin $core 1 $tx_min] .. [extreme_pin $core 1 $tx_max]"
}

# port registers against their clock's mean
set clock_tables [dict create $core_clock $core]
set port_clocks [dict create]
set port_unresolved {}
foreach name $port_pins {
  set found 0
  dict for {clock table} $sinks {
    if {[dict exists $table $name]} {
      dict lappend port_clocks $clock $name
      incr found
    }
  }
  if {$found != 1} {
    lappend port_unresolved "$name ($found clocks)"
  }
}
add_row port_registers [llength $port_pins] [join $port_unresolved "; "]
add_row port_unresolved [llength $port_unresolved]
set port_worst 0.0
set port_worst_detail ""
foreach clock [lsort [dict keys $port_clocks]] {
  if {![dict exists $clock_tables $clock]} {
    dict set clock_tables $clock [latencies $clock]
  }
  set table [dict get $clock_tables $clock]
  set mean [lindex [statistics [lmap {name values} $table {lindex $values 1}]] 1]
  set worst 0.0
  set worst_pin ""
  foreach name [dict get $port_clocks $clock] {
    set deviation [expr {[lindex [dict get $table $name] 1] - $mean}]
    if {$worst_pin eq "" || abs($deviation) > abs($worst)} {
      set worst $deviation
      set worst_pin $name
    }
  }
  add_row port_offset:$clock [ns $worst] \
    "[llength [dict get $port_clocks $clock]] registers, clock mean [ns $mean] over [dict size $table] sinks, $worst_pin"
  if {abs($worst) >= abs($port_worst)} {
    set port_worst $worst
    set port_worst_detail "$clock $worst_pin"
  }
}
add_row port_offset_worst [ns $port_worst] $port_worst_detail

# per-sink listing
if {[info exists ::env(SINK_FILE)]} {
  set listing [open $::env(SINK_FILE) w]
  puts $listing "pin\tclock\tkind\tearly\tlate"
  dict for {clock table} $clock_tables {
    dict for {name values} $table {
      puts $listing "$name\t$clock\t[dict get $sink_kinds $name]\t[ns [lindex $values 0]]\t[ns [lindex $values 1]]"
    }
  }
  close $listing
}

add_row complete yes
set report [open $::env(REPORT_FILE).part w]
foreach row $rows {
  puts $report [join $row "\t"]
}
close $report
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
