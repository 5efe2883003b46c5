ifndef TOOLS_INCLUDED
TOOLS_INCLUDED := 1

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
SIMULATOR ?= poppy
EQUIV_TOOL ?= eqcheck

# The router's tree builder skews clocks for setup unless told not to. It
# clocked the SRAMs up to 0.8 ns early, past the specification's core skew.
LAYOUT_CTS_OPTIONS ?= -no_timing

KIT_MODELS ?= tb/kit_models.f
BENCH_TOP ?= boarfish_tb
BENCH_SEED ?= 1

# lint and bench
lint_command = $(SYNTH_TOOL) lint --top boarfish -f $(KIT_MODELS) $(RTL_FILES)
test_command = $(SIMULATOR) sim -f $(KIT_MODELS) $(RTL_FILES) $(wildcard tb/*.sv) \
  --top $(BENCH_TOP) --seed $(BENCH_SEED)

# synthesis at the slow corner, netlist, reports and stages in build/synth
synth_command = $(SYNTH_TOOL) tools/synth.tcl

# equivalence of the synthesized netlist with the RTL
# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with the reference and netlist one level below.
EQUIV_DIR = $(realpath build)/equiv
KIT_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,1P_256x64 1P_512x64 2P_256x32,$(KIT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_CLOCKS = ref_a, ref_b, rx_clk, ring_clk, scan_clk

define equiv_command
mkdir -p $(EQUIV_DIR)/in
cp build/synth/boarfish.v $(EQUIV_DIR)/in/net.v
rm -rf $(EQUIV_DIR)/in/stages
cp -r build/synth/stages $(EQUIV_DIR)/in/stages
$(SYNTH_TOOL) ref --top boarfish $(addprefix --lib ,$(EQUIV_LIBS)) \
  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'boarfish'" \
  "verilog_design2_top: 'boarfish'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(EQUIV_CLOCKS)]" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  "budget_wall_s: 1800" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef
comma := ,

# equivalence of the routed netlist with the RTL
# Fill, taps, antenna diodes and the pad ring's spacer, supply and bond pad
# cells are left out of the netlist. The scan outputs (tied low in the RTL)
# are taken off the netlist, the reference and the synthesis stages, with
# their pads. Scan enable is held low at the core side of its pad, because
# pads are compared as boxes and a constant on the port stops there.
EQUIV_ROUTE_DIR ?= $(realpath build)/equiv_route
ROUTED_ODB ?= $(FLOW_RESULTS)/5_route.odb
SCAN_OFF = python3 tools/equiv_scan_off.py --output scan_out --pads 'u_pad_scan_out_\d+'

define equiv_route_command
test -f $(ROUTED_ODB)
mkdir -p $(EQUIV_ROUTE_DIR)/in
ODB_FILE=$(ROUTED_ODB) NETLIST_FILE=$(EQUIV_ROUTE_DIR)/in/routed.v \
  $(LAYOUT_TOOL) -exit flow/write_netlist.tcl
cp $(EQUIV_ROUTE_DIR)/in/routed.v $(EQUIV_ROUTE_DIR)/in/net.v
$(SCAN_OFF) --tie-low u_pad_scan_en:p2c $(EQUIV_ROUTE_DIR)/in/net.v
rm -rf $(EQUIV_ROUTE_DIR)/in/stages
cp -r build/synth/stages $(EQUIV_ROUTE_DIR)/in/stages
$(SCAN_OFF) $(EQUIV_ROUTE_DIR)/in/stages/*.v
$(SYNTH_TOOL) ref --top boarfish $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_ROUTE_DIR)/in/ref.found -o $(EQUIV_ROUTE_DIR)/in/ref.v $(RTL_FILES)
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'boarfish'" \
  "verilog_design2_top: 'boarfish'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(EQUIV_CLOCKS)]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  "budget_wall_s: 1800" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(EQUIV_ROUTE_DIR)/job.yaml
cd $(EQUIV_ROUTE_DIR) && $(EQUIV_TOOL) --config job.yaml
endef

# scan shift through every chain of the routed netlist
SCAN_DIR ?= $(realpath build)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/routed.v

define scan_flush_command
test -f $(ROUTED_ODB)
mkdir -p $(SCAN_DIR)
ODB_FILE=$(ROUTED_ODB) NETLIST_FILE=$(SCAN_DIR)/routed.v $(LAYOUT_TOOL) -exit flow/write_netlist.tcl
python3 tests/scan_chains.py --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/scan_chain_lengths.sv
$(SIMULATOR) sim -f $(KIT_MODELS) -nospecify $(SCAN_NETLIST) $(SCAN_DIR)/scan_chain_lengths.sv \
  tests/scan_flush_tb.sv --top scan_flush_tb --seed $(BENCH_SEED)
endef

endif
