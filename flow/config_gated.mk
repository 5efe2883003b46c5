include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 2.0: inferred clock gates get their test enable before the scan
# swap, and the core tree starts with an inverter pair
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/gated_floorplan.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/gated_post_cts.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/gated_pre_cts.tcl
