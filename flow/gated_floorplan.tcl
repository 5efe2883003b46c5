source [file join [file dirname [info script]] scan.tcl]

# test enable of the inferred clock gates
# Synthesis ties the test enable of the gates that it infers low. Tied to
# scan_en, every gated register is clocked in shift, and in capture and in
# function the gate follows its enable, as the netlist without scan does.
# On test_mode, the gated registers loaded on every clock in test mode,
# which the RTL does not.
set block [ord::get_db_block]
set scan_enable [pad_core_net scan_en]
set tied 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set driver [driver_iterm $net]
  set tie_low [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
  if {!$tie_low && [string match *u_gate.u_cell [$inst getName]]} {
    continue
  }
  if {!$tie_low} {
    error "clock gates: [$inst getName] has its test enable on [$net getName], neither a lane gate nor a low tie"
  }
  dict set ties [[$driver getInst] getName] 1
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr tied
}
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $tied inferred gates take scan_en as their test enable"
if {$tied == 0} {
  error "clock gates: no inferred gate found"
}

# one gate for each enable
# Synthesis splits the registers of one enable over gates of at most eight,
# the fanout limit of the gate's output, since it builds no tree behind a
# gate: 475 gates on 134 enable nets. The tree builder hangs a buffer under
# each, so that 459 gates and their buffers took the place of leaves and
# the whole core was balanced one level deeper than in release 1.3 (mean
# core sink 3.433 ns in func_b). Gates that share their clock, enable and
# test enable (scan_en above) are equal, so each such group keeps one gate,
# which drives all of its registers and gets a tree of its own: the mean
# sink came 0.09 ns earlier. The floorplan's timing repair has buffered 9
# enable nets by now, and the groups are taken by the nets as they stand
# (143 gates); taken through those buffers (134 gates), one trial's tree
# came 0.4 ns later. The gate that stays is the first in the netlist's
# order, and the others go with their output nets.
set enables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_gate.u_cell [$inst getName]]} {
    continue
  }
  set key [lmap pin {CLK GATE SCE} {[[$inst findITerm $pin] getNet] getName}]
  dict lappend enables $key $inst
}
set merged 0
dict for {key gates} $enables {
  set kept_net [[[lindex $gates 0] findITerm GCLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "clock gates: $tied inferred gates joined into [dict size $enables], one for each enable ($merged removed)"
if {[dict size $enables] == 0 || $merged == 0} {
  error "clock gates: no two inferred gates share an enable"
}

source [file join [file dirname [info script]] scan_replace.tcl]
