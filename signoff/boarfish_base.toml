include = "signoff/boarfish.limits.toml"
design = "$design"
patience = 3

# Each configuration that includes this file names its design description,
# netlist, layout folder and constraints folder in [vars].
[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final_fill.gds"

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
sdc = ["$constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["$constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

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
reason = "scan flops, chains, lockup latches and the test_mode gates in front of scan_out are inserted after placement; the RTL ties scan_out low"

[[mutants.keep]]
module = "reference_conditioner"
reason = "its delay cells are its function: the stage only moves the core clock's falling edge, by about 0.8 ns at the slow corner, which a zero-delay simulation cannot see; the closing switch simulation with delays judges it"

[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "u_pad_tx_data_*/pad", "u_pad_ring_out/pad", "u_pad_ring_frame_out/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF load exceeds the output pads' Liberty capacitance limit (under 2.7 pF at the slow corner) but lies inside their delay tables"

# The kit's LEFs, listed so that the pad cells and bond pads of the pad ring
# are read with the routed DEF.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# The workload loads its tables on a fast ring clock unless told otherwise;
# power is taken with every clock at its signed-off period.
[power]
workload = "test=workload +ring_load_ns=100"
