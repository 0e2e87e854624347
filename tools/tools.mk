# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions go into the content stamps, so a new tool reruns the stages that it makes.
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
  $$tool --version 2>&1 | head -n 1; done)

# SYNTHESIS
# The run record makes a constraint that fails, or any step left unchecked, end the run with
# a non-zero status instead of a warning.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(BUILD_DIR)/logs/1_synth.record.json $(SYNTH_SCRIPT)

# LAYOUT
# $(call layout_stage,script,stage name) runs one stage script and keeps its log.
LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
layout_stage = $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/$(2).log $(1) > /dev/null \
  || { tail -n 20 $(BUILD_DIR)/logs/$(2).log; exit 1; }

# Settings of the layout tool's own for the sessions that write and check the timing models,
# sourced by flow/views_liberty.tcl and scripts/check_views_timing.tcl.
VIEWS_TIMING_HOOK := tools/views_timing.tcl

# $(call synth_stage,stage name) runs synthesis and keeps its log.
synth_stage = $(SYNTH_CMD) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }

# $(call router_ndr_places,log) compares the router's count of metal inside a non-default rule's
# spacing, from its rule check in the log of scripts/eco_clock_spacing.tcl, with the count's own.
router_ndr_places = python3 tools/router_ndr_places.py $(1)
