# The platform's RC settings give each via a tenth of the resistance that
# the technology LEF states, which the sign-off's extraction takes. A clock
# net that changes layer often then reads up to 0.15 ns early at a leaf, so
# the cut layers take the LEF's values.
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cut_layers 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      incr cut_layers
    }
  }
}
close $lef
if {$cut_layers < 6} {
  error "cut layers: only $cut_layers cut layer resistances in the technology LEF"
}

