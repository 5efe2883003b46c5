include = "signoff/boarfish.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/boarfish.v"
def = "build/flow/results/ihp-sg13g2/boarfish/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/boarfish/base/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement; the RTL ties scan_out low"

[[mutants.keep]]
module = "reference_conditioner"
reason = "its delay cells are its function: the stage only moves the rising edge by about 0.65 ns, which a zero-delay simulation cannot see; the closing switch simulation with delays judges it"

[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "u_pad_tx_data_*/pad", "u_pad_ring_out/pad", "u_pad_ring_frame_out/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF load exceeds the output pads' Liberty capacitance limit (under 2.7 pF at the slow corner) but lies inside their delay tables"

# The kit's LEFs, listed so that the pad cells and bond pads of the pad ring
# are read with the routed DEF.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
