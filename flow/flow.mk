PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_MK ?= $(PROJECT_ROOT)/tools/tools.mk
include $(TOOLS_MK)
include $(PROJECT_ROOT)/flow/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT_NAME ?= base
FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT_NAME)
FLOW_THREADS ?= 8
FLOW_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints

# The layout stages start from the synthesized netlist: the copied netlist
# and constraints are marked old, so the flow never synthesizes again.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  FLOW_VARIANT=$(FLOW_VARIANT_NAME) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(FLOW_THREADS) \
  LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) \
  SDC_FILE=$(SDC_FILE) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route eco final gds switch-eco power-eco clock-eco views clock-report check layer-check picture clean FORCE

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FLOW_RESULTS)/6_final.def

# netlist and constraints, with the files that the constraints source
# A copy is made only when the content differs, so a netlist rewritten
# unchanged leaves the layout stages alone.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
	mkdir -p $(FLOW_RESULTS)
	changed=0; \
	for file in $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl); do \
	  target=$(FLOW_RESULTS)/$$(basename $$file); \
	  [ $$file = $(SDC_FILE) ] && target=$@; \
	  cmp -s $$file $$target || { cp $$file $$target && changed=1; }; \
	done; \
	[ $$changed = 0 ] || { rm -f $(FLOW_RESULTS)/1_synth.odb; touch $@; }

# scripts and settings of each stage
# A stage runs again when their content changes. Its stamp holds their
# hashes and is rewritten only when these differ; the stage's old results
# are then removed, so the flow cannot take them as current by their dates.
floorplan_inputs = config.mk floorplan.tcl sram_floorplan.tcl scan.tcl scan_replace.tcl \
  macro_placement.tcl cut_rows.tcl pdn.tcl tracks.tcl $(VARIANT_FLOORPLAN_INPUTS)
place_inputs = scan_stitch.tcl route_layers.tcl
cts_inputs = pre_cts.tcl post_cts.tcl $(VARIANT_CTS_INPUTS)
cts_settings = $(LAYOUT_CTS_OPTIONS)
route_inputs = route_layers.tcl
eco_inputs = eco.tcl $(VARIANT_ECO_INPUTS)
eco_settings = $(ECO_SETUP_MARGIN)$(if $(ECO_CLOCK_TAIL), clock tail)
ring_inputs = ring_eco.tcl pdn.tcl
ring_settings = $(RING_ECO_SPACINGS)
gds_inputs = finish_gds.py
switch_eco_inputs = switch_eco.tcl switch_patch.py route_layers.tcl
power_eco_inputs = power_eco.tcl power_timing.tcl power_eco_check.tcl cut_resistance.tcl route_layers.tcl
power_eco_settings = $(POWER_ECO_SETUP_FLOOR) $(POWER_ECO_HOLD_FLOOR) $(POWER_ECO_LEAF_SLEW)

$(FLOW_WORK)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ cd $(PROJECT_ROOT)/flow && sha256sum $($*_inputs) && echo "settings: $($*_settings)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one database and one DEF for each stage
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
    $(FLOW_WORK)/stamps/floorplan.sha256
	rm -f $(FLOW_RESULTS)/2_*
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/stamps/place.sha256
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/stamps/cts.sha256
	rm -f $(FLOW_RESULTS)/4_*
	$(FLOW_MAKE) cts

# the routed design that the finishing stage reads is the repaired one, and
# where RING_ECO_SPACINGS is set, the repaired one with the power ring's
# gaps laid again at those values (ring_eco.tcl)
ROUTED_SOURCE = $(if $(RING_ECO_SPACINGS),$(FLOW_RESULTS)/5_5_ring.odb,$(FLOW_RESULTS)/5_4_eco.odb)
$(FLOW_RESULTS)/5_route.odb: $(ROUTED_SOURCE)
	cp $< $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) finish

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/flow/write_def.tcl

LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(ADDITIONAL_LEFS)

# floorplan targets on the placed design
check: $(FLOW_RESULTS)/3_place.def
	python3 $(PROJECT_ROOT)/flow/check_floorplan.py --def $< --config $(PROJECT_ROOT)/flow/config.mk \
	  --lef $(LAYOUT_LEFS) $(FLOORPLAN_CHECK_ARGS)

# signal and clock wiring on Metal1 to Metal5, top metal only at the pads
LAYER_DEF ?= $(FLOW_RESULTS)/6_final.def
layer-check: $(LAYER_DEF)
	python3 $(PROJECT_ROOT)/flow/check_layers.py --def $(LAYER_DEF) --lef $(LAYOUT_LEFS)

# units and data flow of the routed layout for the README, and the core
# clock tree; openroad's offscreen save_image wrote no file here, so KLayout draws
PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
PICTURE_PNG ?= $(PROJECT_ROOT)/doc/layout.png
picture: $(PICTURE_DEF)
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/picture.py --def $< --lef $(LAYOUT_LEFS) \
	  --out $(PICTURE_PNG) --width 600

.PHONY: tree-picture
TREE_PICTURE_PNG ?= $(PROJECT_ROOT)/runs/clock-tree.png
tree-picture: $(PICTURE_DEF)
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/tree_picture.py --def $< --lef $(LAYOUT_LEFS) \
	  --out $(TREE_PICTURE_PNG) --width 800

clean:
	rm -rf $(FLOW_WORK)

# slow-corner slack of a stage in each mode, ideal clocks before the tree
TIMING_MODES = func_a func_b shift
timing-%: $(FLOW_RESULTS)/%.odb
	for mode in $(TIMING_MODES); do \
	  ODB_FILE=$< MODE=$$mode STAGE=$* MODE_SDC=$(FLOW_CONSTRAINTS)/$$mode.sdc \
	  CLOCK_TREE_BUILT=$$(case $* in 2_*|3_*) echo 0;; *) echo 1;; esac) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SUMMARY_FILE=$(FLOW_WORK)/timing_$*_$$mode.txt \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/timing_summary.tcl \
	    > $(FLOW_WORK)/timing_$*_$$mode.log 2>&1 || exit 1; \
	done
	cat $(FLOW_WORK)/timing_$*_*.txt

# routed slack and router violations against signoff/pending
# after the hold repair, whose own detailed route gives the final count
check-route: $(FLOW_RESULTS)/5_4_eco.odb
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk FLOW_WORK=$(FLOW_WORK) timing-5_route
	python3 $(PROJECT_ROOT)/flow/check_flow.py \
	  --summaries $(foreach mode,$(TIMING_MODES),$(FLOW_WORK)/timing_5_route_$(mode).txt) \
	  --route-log $(FLOW_WORK)/eco.log \
	  --pending $(PROJECT_ROOT)/signoff/pending

# hold repair on the routed design in every mode at both corners
ECO_SETUP_MARGIN ?= 0.65
eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/stamps/route.sha256
	rm -f $(FLOW_RESULTS)/5_*
	$(FLOW_MAKE) route

# 5_3_fillcell.odb keeps the routed design from before the repair.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_WORK)/stamps/eco.sha256
	ODB_FILE=$< ECO_FILE=$@ ECO_MODES="$(TIMING_MODES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  CONSTRAINTS_DIR=$(FLOW_CONSTRAINTS) CLOCK_TAIL=$(ECO_CLOCK_TAIL) \
	  PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  SPEF_FILE=$(FLOW_WORK)/eco.spef DRC_FILE=$(FLOW_WORK)/eco_drc.rpt \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(FLOW_WORK)/eco.log 2>&1

$(FLOW_RESULTS)/5_5_ring.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_WORK)/stamps/ring.sha256
	ODB_FILE=$< RING_FILE=$@ PDN_RING_SPACINGS="$(RING_ECO_SPACINGS)" PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/ring_eco.tcl \
	  > $(FLOW_WORK)/ring_eco.log 2>&1 || { tail -5 $(FLOW_WORK)/ring_eco.log; rm -f $@; exit 1; }

# GDS with the kit's seal ring and density fill
FILLED_GDS = $(FLOW_RESULTS)/6_final_fill.gds
gds: $(FILLED_GDS)

$(FILLED_GDS): $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/stamps/gds.sha256
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/finish_gds.py --threads $(FLOW_THREADS) \
	  $(FLOW_RESULTS)/6_final.gds $@ > $(FLOW_WORK)/finish_gds.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/finish_gds.log; rm -f $@; exit 1; }

# functional ECO of the clock switch on the released routed design
# The patched RTL's netlist gives the new request logic. The ECO replaces
# the old request cells in the routed database, legalizes the new cells in
# free sites beside the switch and reroutes the nets whose pins changed.
# Its result is the routed database of a flow variant of its own, from
# which the flow's fill, report and GDS stages and the seal ring and fill
# follow.
ECO_VARIANT = switch_eco
ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_WORK = $(FLOW_WORK)/$(ECO_VARIANT)
ECO_SYNTH ?= $(PROJECT_ROOT)/build/eco/synth/boarfish.v
ECO_UNIT = u_controller.u_clock_switch
ECO_GDS = $(ECO_RESULTS)/6_final_fill.gds
switch-eco: $(ECO_GDS) $(ECO_RESULTS)/6_final.def

$(ECO_WORK)/patch.tcl: $(ECO_SYNTH) $(PROJECT_ROOT)/flow/switch_patch.py
	mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/flow/switch_patch.py --netlist $(ECO_SYNTH) --unit $(ECO_UNIT) --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_WORK)/patch.tcl $(FLOW_WORK)/stamps/switch_eco.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	ODB_FILE=$(FLOW_RESULTS)/5_route.odb PATCH_FILE=$(ECO_WORK)/patch.tcl ECO_UNIT=$(ECO_UNIT) ECO_FILE=$(ECO_WORK)/switch_eco.odb \
	  PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  DRC_FILE=$(ECO_WORK)/route_drc.rpt \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/switch_eco.tcl \
	  > $(ECO_WORK)/switch_eco.log 2>&1 || { tail -30 $(ECO_WORK)/switch_eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_WORK)/switch_eco.odb $@

# The metal fill is placed again on the rerouted design, as the flow places
# it on the released one: the released fill lay where the ECO's new wires
# now run.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb
	test -f $@ -a $@ -nt $< || ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/flow/write_def.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds $(FLOW_WORK)/stamps/gds.sha256
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/finish_gds.py --threads $(FLOW_THREADS) \
	  $< $@ > $(ECO_WORK)/finish_gds.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/finish_gds.log; rm -f $@; exit 1; }

# power recovery on release 1.1's routed design
# The core clock's leaf buffers are resized in place where their branch
# arrives early, with the function, the trunk and every other cell as they
# are. No leaf's latest sink may pass the latest sink of release 1.1 in any
# mode at any corner, and a path under a floor may not lose slack. The
# session times every corner on its own extraction, scaled as the
# sign-off's maximum and minimum RC and with the technology LEF's via
# resistance, and read release 1.1's worst setup as +0.30 ns and its worst
# hold as +0.10 ns, where the sign-off reads +0.347 and +0.102. The setup
# floor keeps every path within 0.35 ns of the release's 0.30 ns setup goal
# as it is, so the fill coupling estimate and the record band keep their
# margin. Leaf slew stays under 0.2 ns at the slow corner, about 0.13 ns at
# the typical one, where a clock pin may see 0.15 ns.
POWER_ECO_VARIANT = power_eco
POWER_ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(POWER_ECO_VARIANT)
POWER_ECO_WORK = $(FLOW_WORK)/$(POWER_ECO_VARIANT)
POWER_ECO_CONSTRAINTS ?= $(PROJECT_ROOT)/build/eco/src/constraints
POWER_ECO_GDS = $(POWER_ECO_RESULTS)/6_final_fill.gds
POWER_ECO_SETUP_FLOOR ?= 0.65
POWER_ECO_HOLD_FLOOR ?= 0.12
POWER_ECO_LEAF_SLEW ?= 0.2
power-eco: $(POWER_ECO_GDS) $(POWER_ECO_RESULTS)/6_final.def
POWER_ECO_ENV = CONSTRAINTS_DIR=$(POWER_ECO_CONSTRAINTS) ECO_MODES="$(TIMING_MODES)" \
  KEEP_FILE=$(POWER_ECO_WORK)/kept_parents.txt \
  POWER_ECO_SETUP_FLOOR=$(POWER_ECO_SETUP_FLOOR) POWER_ECO_HOLD_FLOOR=$(POWER_ECO_HOLD_FLOOR) \
  POWER_ECO_LEAF_SLEW=$(POWER_ECO_LEAF_SLEW) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYP_LIB_FILES="$(TYP_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)"

# The routed result is timed again on its own extraction. Where a rerouted
# parent net pushes a leaf late or a path under its floor, the next attempt
# keeps that net's leaves and wires as they are.
POWER_ECO_ATTEMPTS = 3
$(POWER_ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_WORK)/stamps/power_eco.sha256
	mkdir -p $(POWER_ECO_RESULTS) $(POWER_ECO_WORK)
	rm -f $(POWER_ECO_RESULTS)/5_* $(POWER_ECO_RESULTS)/6_* $(POWER_ECO_WORK)/kept_parents.txt
	for attempt in $$(seq $(POWER_ECO_ATTEMPTS)); do \
	  ODB_FILE=$(ECO_RESULTS)/5_route.odb $(POWER_ECO_ENV) FILL_CELLS="$(FILL_CELLS)" \
	    MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    SPEF_FILE=$(POWER_ECO_WORK)/power_eco.spef BASELINE_FILE=$(POWER_ECO_WORK)/baseline.tcl \
	    DRC_FILE=$(POWER_ECO_WORK)/route_drc.rpt ECO_FILE=$(POWER_ECO_WORK)/power_eco.odb \
	    $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/power_eco.tcl \
	    > $(POWER_ECO_WORK)/power_eco_$$attempt.log 2>&1 \
	    || { tail -30 $(POWER_ECO_WORK)/power_eco_$$attempt.log; exit 1; }; \
	  if ODB_FILE=$(POWER_ECO_WORK)/power_eco.odb $(POWER_ECO_ENV) \
	      SPEF_FILE=$(POWER_ECO_WORK)/routed.spef BASELINE_FILE=$(POWER_ECO_WORK)/baseline.tcl \
	      SIZES_FILE=$(POWER_ECO_WORK)/leaf_sizes.tsv \
	      $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/power_eco_check.tcl \
	      > $(POWER_ECO_WORK)/power_eco_check_$$attempt.log 2>&1; then \
	    cp $(ECO_RESULTS)/5_route.sdc $(POWER_ECO_RESULTS)/5_route.sdc; \
	    cp $(POWER_ECO_WORK)/power_eco.odb $@; \
	    exit 0; \
	  fi; \
	  tail -3 $(POWER_ECO_WORK)/power_eco_check_$$attempt.log; \
	done; \
	echo "power eco: the routed layout breaks the rules after $(POWER_ECO_ATTEMPTS) attempts"; \
	exit 1

$(POWER_ECO_RESULTS)/6_final.odb: $(POWER_ECO_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(POWER_ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(POWER_ECO_RESULTS)/6_final.def: $(POWER_ECO_RESULTS)/6_final.odb
	test -f $@ -a $@ -nt $< || ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/flow/write_def.tcl

$(POWER_ECO_RESULTS)/6_final.gds: $(POWER_ECO_RESULTS)/6_final.odb $(POWER_ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(POWER_ECO_VARIANT) do-gds

$(POWER_ECO_GDS): $(POWER_ECO_RESULTS)/6_final.gds $(FLOW_WORK)/stamps/gds.sha256
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/finish_gds.py --threads $(FLOW_THREADS) \
	  $< $@ > $(POWER_ECO_WORK)/finish_gds.log 2>&1 \
	  || { tail -20 $(POWER_ECO_WORK)/finish_gds.log; rm -f $@; exit 1; }

# clock tree ECO on release 1.2's routed design
# The two buffers at the top of the core clock tree become an inverter
# pair in their places, which halves their stages on the path of every core
# sink. Only the two cells are legalized and only the nets at their pins
# rerouted, with the global router's adjustments on Metal4 and Metal5 at 0,
# so that the long level 1 net takes a direct path on them and both halves
# of the tree keep their balance. The session holds every path to the power ECO's floors
# and asks each slow scene for the gain; a second session times the routed
# result by the same rules.
CLOCK_ECO_VARIANT = clock_eco
CLOCK_ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_WORK = $(FLOW_WORK)/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_GDS = $(CLOCK_ECO_RESULTS)/6_final_fill.gds
CLOCK_ECO_ROOT_CELLS ?= sg13g2_inv_8 sg13g2_inv_16
CLOCK_ECO_GAIN ?= 0.12
CLOCK_ECO_ADJUST ?= Metal4 0 Metal5 0
CLOCK_ECO_SETUP_GOAL ?= 0.25
CLOCK_ECO_HOLD_GOAL ?= 0.08
clock_eco_inputs = clock_eco.tcl clock_eco_check.tcl clock_eco_floors.tcl power_timing.tcl cut_resistance.tcl route_layers.tcl
clock_eco_settings = $(CLOCK_ECO_ROOT_CELLS) $(CLOCK_ECO_GAIN) $(CLOCK_ECO_ADJUST) $(CLOCK_ECO_SETUP_GOAL) \
  $(CLOCK_ECO_HOLD_GOAL) $(power_eco_settings)
clock-eco: $(CLOCK_ECO_GDS) $(CLOCK_ECO_RESULTS)/6_final.def
CLOCK_ECO_ENV = $(POWER_ECO_ENV) KEEP_FILE=$(CLOCK_ECO_WORK)/kept_parents.txt \
  CLOCK_ECO_ROOT_CELLS="$(CLOCK_ECO_ROOT_CELLS)" CLOCK_ECO_GAIN=$(CLOCK_ECO_GAIN) \
  CLOCK_ECO_SETUP_GOAL=$(CLOCK_ECO_SETUP_GOAL) CLOCK_ECO_HOLD_GOAL=$(CLOCK_ECO_HOLD_GOAL) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  BASELINE_FILE=$(CLOCK_ECO_WORK)/baseline.tcl

$(CLOCK_ECO_RESULTS)/5_route.odb: $(POWER_ECO_RESULTS)/6_final.odb $(FLOW_WORK)/stamps/clock_eco.sha256
	mkdir -p $(CLOCK_ECO_RESULTS) $(CLOCK_ECO_WORK)
	rm -f $(CLOCK_ECO_RESULTS)/5_* $(CLOCK_ECO_RESULTS)/6_* $(CLOCK_ECO_WORK)/*.odb
	ODB_FILE=$(POWER_ECO_RESULTS)/5_route.odb $(CLOCK_ECO_ENV) CLOCK_ECO_ADJUST="$(CLOCK_ECO_ADJUST)" \
	  FILL_CELLS="$(FILL_CELLS)" SPEF_FILE=$(CLOCK_ECO_WORK)/clock_eco.spef \
	  DRC_FILE=$(CLOCK_ECO_WORK)/route_drc.rpt ECO_FILE=$(CLOCK_ECO_WORK)/clock_eco.odb \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/clock_eco.tcl \
	  > $(CLOCK_ECO_WORK)/clock_eco.log 2>&1 || { tail -30 $(CLOCK_ECO_WORK)/clock_eco.log; exit 1; }
	ODB_FILE=$(CLOCK_ECO_WORK)/clock_eco.odb $(CLOCK_ECO_ENV) SPEF_FILE=$(CLOCK_ECO_WORK)/routed.spef \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/clock_eco_check.tcl \
	  > $(CLOCK_ECO_WORK)/clock_eco_check.log 2>&1 || { tail -30 $(CLOCK_ECO_WORK)/clock_eco_check.log; exit 1; }
	cp $(POWER_ECO_RESULTS)/5_route.sdc $(CLOCK_ECO_RESULTS)/5_route.sdc
	cp $(CLOCK_ECO_WORK)/clock_eco.odb $@

$(CLOCK_ECO_RESULTS)/6_final.odb: $(CLOCK_ECO_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(CLOCK_ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CLOCK_ECO_RESULTS)/6_final.def: $(CLOCK_ECO_RESULTS)/6_final.odb
	test -f $@ -a $@ -nt $< || ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/flow/write_def.tcl

$(CLOCK_ECO_RESULTS)/6_final.gds: $(CLOCK_ECO_RESULTS)/6_final.odb $(CLOCK_ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(CLOCK_ECO_VARIANT) do-gds

$(CLOCK_ECO_GDS): $(CLOCK_ECO_RESULTS)/6_final.gds $(FLOW_WORK)/stamps/gds.sha256
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/finish_gds.py --threads $(FLOW_THREADS) \
	  $< $@ > $(CLOCK_ECO_WORK)/finish_gds.log 2>&1 \
	  || { tail -20 $(CLOCK_ECO_WORK)/finish_gds.log; rm -f $@; exit 1; }

# functional ECO of release 1.4 on release 1.3's routed design
# The patched RTL's netlist gives the registers and kit cells whose inputs
# change, with the synthesized logic of their input cones. The old cones
# go where nothing else uses them, the new logic is legalized around the
# places of the cells that it connects to, every other cell stays, and only
# the nets whose pins changed are routed again. Added registers hang on the
# nearest leaf of their clock with room for one more sink, and every other
# input of the new logic on the nearest net that repeats its driver.
REPAIR_ECO_VARIANT = repair_eco
REPAIR_ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(REPAIR_ECO_VARIANT)
REPAIR_ECO_WORK = $(FLOW_WORK)/$(REPAIR_ECO_VARIANT)
REPAIR_SYNTH ?= $(PROJECT_ROOT)/build/repair/synth/boarfish.v
REPAIR_ECO_GDS = $(REPAIR_ECO_RESULTS)/6_final_fill.gds
REPAIR_LEAF_FANOUT ?= 8
REPAIR_DENSITY ?= 0.8
REPAIR_LEAF_SPAN ?= 60
REPAIR_CONSTRAINTS ?= $(PROJECT_ROOT)/build/repair/src/constraints
REPAIR_TARGETS = 'u_controller.u_update_engine.u_table_index.*' \
  'u_controller.u_ring_node.frame_chain[[]0]*' 'u_controller.u_ring_node.frame_armed*' \
  'u_controller.u_reset_control.u_soft_core.*' 'u_controller.u_reset_control.u_core_datapath.*' \
  'u_controller.u_deframer.sequence_epoch*'
repair_eco_inputs = repair_eco.tcl repair_patch.py eco.tcl route_layers.tcl
repair_eco_settings = $(REPAIR_LEAF_FANOUT) $(REPAIR_DENSITY) $(REPAIR_LEAF_SPAN) $(REPAIR_TARGETS) $(ECO_SETUP_MARGIN)
repair-eco: $(REPAIR_ECO_GDS) $(REPAIR_ECO_RESULTS)/6_final.def

$(REPAIR_ECO_WORK)/patch.tcl: $(REPAIR_SYNTH) $(CLOCK_ECO_RESULTS)/6_final.def $(PROJECT_ROOT)/flow/repair_patch.py
	mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/flow/repair_patch.py --netlist $(REPAIR_SYNTH) --def $(CLOCK_ECO_RESULTS)/6_final.def \
	  $(foreach target,$(REPAIR_TARGETS),--target $(target)) --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REPAIR_ECO_RESULTS)/5_route.odb: $(CLOCK_ECO_RESULTS)/6_final.odb $(REPAIR_ECO_WORK)/patch.tcl $(FLOW_WORK)/stamps/repair_eco.sha256
	mkdir -p $(REPAIR_ECO_RESULTS) $(REPAIR_ECO_WORK)
	rm -f $(REPAIR_ECO_RESULTS)/5_* $(REPAIR_ECO_RESULTS)/6_*
	ODB_FILE=$(CLOCK_ECO_RESULTS)/5_route.odb PATCH_FILE=$(REPAIR_ECO_WORK)/patch.tcl ECO_FILE=$(REPAIR_ECO_WORK)/repair_eco.odb \
	  REPAIR_LEAF_FANOUT=$(REPAIR_LEAF_FANOUT) REPAIR_DENSITY=$(REPAIR_DENSITY) REPAIR_LEAF_SPAN=$(REPAIR_LEAF_SPAN) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  DRC_FILE=$(REPAIR_ECO_WORK)/route_drc.rpt \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/repair_eco.tcl \
	  > $(REPAIR_ECO_WORK)/repair_eco.log 2>&1 || { tail -30 $(REPAIR_ECO_WORK)/repair_eco.log; exit 1; }
	ODB_FILE=$(REPAIR_ECO_WORK)/repair_eco.odb ECO_FILE=$(REPAIR_ECO_WORK)/repair_eco_timed.odb \
	  ECO_MODES="$(TIMING_MODES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CONSTRAINTS_DIR=$(REPAIR_CONSTRAINTS) \
	  PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  SPEF_FILE=$(REPAIR_ECO_WORK)/repair_eco.spef DRC_FILE=$(REPAIR_ECO_WORK)/repair_drc.rpt \
	  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(REPAIR_ECO_WORK)/repair_timing.log 2>&1 || { tail -30 $(REPAIR_ECO_WORK)/repair_timing.log; exit 1; }
	cp $(CLOCK_ECO_RESULTS)/5_route.sdc $(REPAIR_ECO_RESULTS)/5_route.sdc
	cp $(REPAIR_ECO_WORK)/repair_eco_timed.odb $@

$(REPAIR_ECO_RESULTS)/6_final.odb: $(REPAIR_ECO_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(REPAIR_ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(REPAIR_ECO_RESULTS)/6_final.def: $(REPAIR_ECO_RESULTS)/6_final.odb
	test -f $@ -a $@ -nt $< || ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/flow/write_def.tcl

$(REPAIR_ECO_RESULTS)/6_final.gds: $(REPAIR_ECO_RESULTS)/6_final.odb $(REPAIR_ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(REPAIR_ECO_VARIANT) do-gds

$(REPAIR_ECO_GDS): $(REPAIR_ECO_RESULTS)/6_final.gds $(FLOW_WORK)/stamps/gds.sha256
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/finish_gds.py --threads $(FLOW_THREADS) \
	  $< $@ > $(REPAIR_ECO_WORK)/finish_gds.log 2>&1 \
	  || { tail -20 $(REPAIR_ECO_WORK)/finish_gds.log; rm -f $@; exit 1; }

# typical corner, for measurements and views only
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)

# the specification's clock targets in every mode at every corner
# The open OpenROAD extracts the layout's DEF, as the sign-off does.
EXTRACTION_TOOL ?= openroad
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
CLOCK_WORK ?= $(FLOW_WORK)/clocks
clock-report: $(CLOCK_ODB:.odb=.def)
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYP_LIB_FILES="$(TYP_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  python3 $(PROJECT_ROOT)/flow/check_clocks.py --run --tool $(LAYOUT_TOOL) --odb $(CLOCK_ODB) \
	  --def $(CLOCK_ODB:.odb=.def) --lefs $(LAYOUT_LEFS) --extract-tool $(EXTRACTION_TOOL) \
	  --platform $(PLATFORM_DIR) --constraints $(CLOCK_CONSTRAINTS) \
	  --work $(CLOCK_WORK) --jobs 3 --threads 4 --pending $(PROJECT_ROOT)/signoff/pending \
	  $(if $(CLOCK_REFERENCE),--not-later-than $(CLOCK_REFERENCE)) \
	  $(if $(CLOCK_TARGET),--insertion-target $(CLOCK_TARGET)) \
	  $(foreach miss,$(CLOCK_KNOWN_MISS),--known-miss $(miss))

# the latest and the mean core sink's clock path stage by stage, and the
# sinks by branch, at the slow corner in func_a and func_b
BREAKDOWN_ODB ?= $(FLOW_RESULTS)/6_final.odb
BREAKDOWN_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
BREAKDOWN_WORK ?= $(FLOW_WORK)/breakdown
.PHONY: clock-breakdown
clock-breakdown: $(BREAKDOWN_ODB:.odb=.def)
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" python3 $(PROJECT_ROOT)/flow/clock_breakdown.py --tool $(LAYOUT_TOOL) \
	  --platform $(PLATFORM_DIR) --odb $(BREAKDOWN_ODB) --constraints $(BREAKDOWN_CONSTRAINTS) \
	  --lefs $(LAYOUT_LEFS) --extract-tool $(EXTRACTION_TOOL) \
	  --work $(BREAKDOWN_WORK) --out $(BREAKDOWN_WORK)/clock_breakdown.rst

# hand-off views: GDS, abstract, netlists and the signed-off constraints,
# and parasitics and a timing model at each corner for each functional mode
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final_fill.gds
VIEWS_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_MODES = func_a func_b
VIEWS_CORNERS = slow typ fast
VIEWS_LIBS_slow = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ = $(TYP_LIB_FILES)
VIEWS_LIBS_fast = $(FAST_LIB_FILES)

views: $(VIEWS_ODB) $(VIEWS_GDS)
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/boarfish* $(VIEWS_WORK)/times.txt
	for mode in $(TIMING_MODES); do \
	  tclsh $(PROJECT_ROOT)/flow/views_sdc.tcl $(VIEWS_CONSTRAINTS)/$$mode.sdc $(VIEWS_DIR)/boarfish_$$mode.sdc || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  tclsh $(PROJECT_ROOT)/flow/views_sdc.tcl $(VIEWS_CONSTRAINTS)/$$mode.sdc $(VIEWS_WORK)/$$mode.sdc set_driving_cell || exit 1; \
	done
	$(views_command)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/boarfish.gds
	cat $(VIEWS_WORK)/times.txt

FORCE:
