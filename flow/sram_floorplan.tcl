proc sram_kind {master_name} {
  switch -glob -- $master_name {
    RM_IHPSG13_1P_256x64_* { return coefficient }
    RM_IHPSG13_1P_512x64_* { return horizon }
    RM_IHPSG13_2P_256x32_* { return capture }
  }
  return ""
}

# bank index is the last number in the hierarchical name
proc sram_banks {} {
  set banks [dict create coefficient {} horizon {} capture {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [sram_kind [[$inst getMaster] getName]]
    if {$kind eq ""} {
      continue
    }
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    if {[llength $numbers] == 0} {
      error "no bank index in [$inst getName]"
    }
    dict lappend banks $kind [list [lindex $numbers end] $inst]
  }
  set expected [dict create coefficient 8 horizon 4 capture 2]
  dict for {kind count} $expected {
    set found [lsort -integer -index 0 [dict get $banks $kind]]
    set indices {}
    foreach entry $found {
      lappend indices [lindex $entry 0]
    }
    set wanted {}
    for {set i 0} {$i < $count} {incr i} {
      lappend wanted $i
    }
    if {$indices ne $wanted} {
      error "$kind banks carry indices {$indices}, expected {$wanted}"
    }
    dict set banks $kind $found
  }
  return $banks
}

proc sram_halo {} {
  return [lindex $::env(MACRO_PLACE_HALO) 0]
}

proc sram_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# Returns {inst x y orient} for every SRAM, in microns from the core origin.
# The two coefficient columns hug the west and east core edges; bands grow
# with the core and share what the fixed rows and channels leave.
proc sram_arrangement {core_size halo row_height} {
  set banks [sram_banks]
  set placements {}

  set capture_gap [expr {2 * $halo + 10 * $row_height}]
  set read_channel [expr {2 * $halo + 20 * $row_height}]
  set back_to_back [expr {2 * $halo}]

  lassign [sram_size [lindex [dict get $banks coefficient] 0 1]] coefficient_width coefficient_height
  lassign [sram_size [lindex [dict get $banks horizon] 0 1]] horizon_width horizon_height
  lassign [sram_size [lindex [dict get $banks capture] 0 1]] capture_width capture_height

  set fixed [expr {$capture_height + $capture_gap + 4 * $coefficient_height + $back_to_back \
    + 2 * $horizon_height + $read_channel + $back_to_back}]
  set band [expr {($core_size - $fixed) / 2.0}]

  # capture buffers at the north corners, pins down
  set capture_y [expr {$core_size - $capture_height}]
  foreach entry [dict get $banks capture] {
    lassign $entry index inst
    set x [expr {$index == 0 ? 0.0 : $core_size - $capture_width}]
    lappend placements [list $inst $x $capture_y R0]
  }

  # coefficient tiles, banks 0-3 west and 4-7 east, pins facing their lane band
  set top [expr {$capture_y - $capture_gap}]
  foreach entry [dict get $banks coefficient] {
    lassign $entry index inst
    set column [expr {$index / 4}]
    set slot [expr {$index % 4}]
    set x [expr {$column == 0 ? 0.0 : $core_size - $coefficient_width}]
    set y [expr {$top - ($slot + 1) * $coefficient_height}]
    if {$slot >= 1} {
      set y [expr {$y - $band}]
    }
    if {$slot >= 2} {
      set y [expr {$y - $back_to_back}]
    }
    if {$slot == 3} {
      set y [expr {$y - $band}]
    }
    set orient [expr {$slot % 2 == 0 ? "R0" : "MX"}]
    lappend placements [list $inst $x $y $orient]
  }

  # horizon rows at the south, pins facing the read channel
  foreach entry [dict get $banks horizon] {
    lassign $entry index inst
    set x [expr {$index % 2 == 0 ? 0.0 : $core_size - $horizon_width}]
    if {$index < 2} {
      lappend placements [list $inst $x [expr {$horizon_height + $read_channel}] R0]
    } else {
      lappend placements [list $inst $x 0.0 MX]
    }
  }

  set rounded {}
  foreach placement $placements {
    lassign $placement inst x y orient
    lappend rounded [list $inst [on_grid $x] [on_grid $y] $orient]
  }
  set spine [expr {$core_size - 2 * $coefficient_width}]
  return [list $rounded $band $spine]
}

# area of the union of {x1 y1 x2 y2} rectangles
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# SRAM outlines grown by the halo, clipped to the core
proc sram_keepouts {placements halo core_size} {
  set rectangles {}
  foreach placement $placements {
    lassign $placement inst x y orient
    lassign [sram_size $inst] width height
    lappend rectangles [list \
      [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y - $halo)}] \
      [expr {min($core_size, $x + $width + $halo)}] [expr {min($core_size, $y + $height + $halo)}]]
  }
  return $rectangles
}
