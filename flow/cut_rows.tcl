source [file join [file dirname [info script]] sram_floorplan.tcl]

cut_rows -halo_width_x [sram_halo] -halo_width_y [sram_halo] -row_min_width 20
