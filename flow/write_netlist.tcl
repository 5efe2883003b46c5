read_db $::env(ODB_FILE)

# cells with no logic: fill, taps, antenna diodes, pad fillers, supply pads and bond pads
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT PAD_SPACER PAD_POWER COVER COVER_BUMP}
set dropped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical_types [$master getType]] >= 0} {
    dict incr dropped [$master getName]
  }
}
dict for {master count} $dropped {
  puts "netlist: $count $master left out"
}

write_verilog -remove_cells [dict keys $dropped] $::env(NETLIST_FILE)
