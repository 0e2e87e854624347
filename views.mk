# HAND-OFF VIEWS
# The views of a final database for the integrator. FINAL_DB names the database, and its DEF,
# GDS and netlist stand beside it. The views go to a folder beside it unless VIEWS_DIR is given.
FINAL_DB ?= $(BUILD_DIR)/6_final.odb
FINAL_STEM = $(basename $(FINAL_DB))
VIEWS_DIR ?= $(dir $(FINAL_DB))views_handoff
VIEWS_SDC_DIR ?= constraints
VIEWS_LOGS = $(VIEWS_DIR)/logs
EXTRACT_CMD = openroad -exit -no_init -no_splash -threads $(THREADS)

VIEWS_CORNER_slow := ss_100C_1v60
VIEWS_CORNER_fast := ff_n40C_1v95
VIEWS_SPEF_slow = $(VIEWS_DIR)/sdd_rcmax.spef
VIEWS_SPEF_fast = $(VIEWS_DIR)/sdd_rcmin.spef
VIEWS_LIB_slow = $(VIEWS_DIR)/sdd_func_ss_100C_1v60.lib
VIEWS_LIB_fast = $(VIEWS_DIR)/sdd_func_ff_n40C_1v95.lib
VIEW_SPEFS = $(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast)
VIEW_SDCS = $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/sdd_$(mode)_$(VIEWS_CORNER_$(corner)).sdc))
VIEW_LIBS = $(VIEWS_LIB_slow) $(VIEWS_LIB_fast)
VIEW_FILES = $(VIEWS_DIR)/sdd.gds $(VIEWS_DIR)/sdd.lef $(VIEWS_DIR)/sdd.v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

# $(call view_step,log name,command) runs one step and keeps its log.
view_step = @mkdir -p $(VIEWS_LOGS); $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views
views: $(VIEW_FILES)

# LAYOUT VIEWS
$(VIEWS_DIR)/sdd.gds: $(FINAL_STEM).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/sdd.lef: $(FINAL_DB) flow/views_lef.tcl $(SRAM_VIEWS)
	$(call view_step,lef,FINAL_DB=$(FINAL_DB) LEF_FILE=$@ $(LAYOUT_CMD) flow/views_lef.tcl)

# The netlist has no supply pins, as it serves simulation and timing.
$(VIEWS_DIR)/sdd.v: $(FINAL_DB) scripts/write_netlist.tcl
	$(call view_step,netlist,NETLIST_DB=$(FINAL_DB) NETLIST_FILE=$@ $(LAYOUT_CMD) scripts/write_netlist.tcl)

# PARASITICS
# Extracted from the DEF by the open extractor with the kit's RC rules, as sign-off extracts.
$(VIEWS_DIR)/sdd_rcmax.spef: $(FINAL_STEM).def flow/views_spef.tcl $(SRAM_VIEWS)
	$(call view_step,spef_rcmax,CORNER=slow FINAL_DEF=$< SPEF_FILE=$@ $(EXTRACT_CMD) flow/views_spef.tcl)

$(VIEWS_DIR)/sdd_rcmin.spef: $(FINAL_STEM).def flow/views_spef.tcl $(SRAM_VIEWS)
	$(call view_step,spef_rcmin,CORNER=fast FINAL_DEF=$< SPEF_FILE=$@ $(EXTRACT_CMD) flow/views_spef.tcl)

# CONSTRAINTS
# Each mode's constraints at each corner, with the helper's port budgets written out.
# $(call view_sdc,corner) is the recipe of one corner.
view_sdc = $(call view_step,sdc_$*_$(1),MODE=$* MODE_SDC=$< CORNER=$(1) FINAL_DB=$(FINAL_DB) \
  SPEF_FILE=$(VIEWS_SPEF_$(1)) SDC_FILE=$@ $(LAYOUT_CMD) flow/views_sdc.tcl)
VIEWS_SDC_INPUTS = $(wildcard $(VIEWS_SDC_DIR)/*.sdc) $(FINAL_DB) flow/views_sdc.tcl $(SRAM_VIEWS)

$(VIEWS_DIR)/sdd_%_ss_100C_1v60.sdc: $(VIEWS_SDC_DIR)/sdd_%.sdc $(VIEWS_SPEF_slow) $(VIEWS_SDC_INPUTS)
	$(call view_sdc,slow)

$(VIEWS_DIR)/sdd_%_ff_n40C_1v95.sdc: $(VIEWS_SDC_DIR)/sdd_%.sdc $(VIEWS_SPEF_fast) $(VIEWS_SDC_INPUTS)
	$(call view_sdc,fast)

# TIMING MODELS
# One session a corner, in functional mode.
# $(call view_liberty,corner) is the recipe of one corner.
view_liberty = $(call view_step,liberty_$(1),CORNER=$(1) FINAL_DB=$(FINAL_DB) SPEF_FILE=$(VIEWS_SPEF_$(1)) \
  SDC_FILE=$(VIEWS_DIR)/sdd_func_$(VIEWS_CORNER_$(1)).sdc MODEL_FILE=$@ $(LAYOUT_CMD) flow/views_liberty.tcl)
VIEWS_LIBERTY_INPUTS = $(FINAL_DB) flow/views_liberty.tcl $(SRAM_VIEWS)

$(VIEWS_LIB_slow): $(VIEWS_SPEF_slow) $(VIEWS_DIR)/sdd_func_ss_100C_1v60.sdc $(VIEWS_LIBERTY_INPUTS)
	$(call view_liberty,slow)

$(VIEWS_LIB_fast): $(VIEWS_SPEF_fast) $(VIEWS_DIR)/sdd_func_ff_n40C_1v95.sdc $(VIEWS_LIBERTY_INPUTS)
	$(call view_liberty,fast)
