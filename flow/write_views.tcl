read_db $::env(ODB_FILE)

# abstract of the chip, bond pads as pins
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# every cell, supplies connected
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
