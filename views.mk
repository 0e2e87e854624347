# HAND-OFF VIEWS
# The views of a final database for the integrator. VIEWS_DB names the database, the base's
# FINAL_DB unless given, and its DEF, GDS and netlist stand beside it. It has a name of its own,
# so that the respin's views leave the respin's base as it is. The views go to a folder beside
# it unless VIEWS_DIR is given.
FINAL_DB ?= $(BUILD_DIR)/6_final.odb
VIEWS_DB ?= $(FINAL_DB)
VIEWS_STEM = $(basename $(VIEWS_DB))
VIEWS_DIR ?= $(dir $(VIEWS_DB))views_handoff
VIEWS_SDC_DIR ?= constraints
# The source constraints of each mode. A speed grade names its own functional file.
VIEWS_FUNC_SDC ?= $(VIEWS_SDC_DIR)/sdd_func.sdc
VIEWS_SHIFT_SDC ?= $(VIEWS_SDC_DIR)/sdd_shift.sdc
views_source_func = $(VIEWS_FUNC_SDC)
views_source_shift = $(VIEWS_SHIFT_SDC)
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

.PHONY: views check-views test-views
views: $(VIEW_FILES)

# LAYOUT VIEWS
$(VIEWS_DIR)/sdd.gds: $(VIEWS_STEM).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/sdd.lef: $(VIEWS_DB) flow/views_lef.tcl $(SRAM_VIEWS)
	$(call view_step,lef,FINAL_DB=$(VIEWS_DB) LEF_FILE=$@ $(LAYOUT_CMD) flow/views_lef.tcl)

# The netlist has no supply pins, as it serves simulation and timing.
$(VIEWS_DIR)/sdd.v: $(VIEWS_DB) scripts/write_netlist.tcl
	$(call view_step,netlist,NETLIST_DB=$(VIEWS_DB) NETLIST_FILE=$@ $(LAYOUT_CMD) scripts/write_netlist.tcl)

# PARASITICS
# Extracted from the DEF by the open extractor with the kit's RC rules, as sign-off extracts.
$(VIEWS_DIR)/sdd_rcmax.spef: $(VIEWS_STEM).def flow/views_spef.tcl $(SRAM_VIEWS)
	$(call view_step,spef_rcmax,CORNER=slow FINAL_DEF=$< SPEF_FILE=$@ $(EXTRACT_CMD) flow/views_spef.tcl)

$(VIEWS_DIR)/sdd_rcmin.spef: $(VIEWS_STEM).def flow/views_spef.tcl $(SRAM_VIEWS)
	$(call view_step,spef_rcmin,CORNER=fast FINAL_DEF=$< SPEF_FILE=$@ $(EXTRACT_CMD) flow/views_spef.tcl)

# CONSTRAINTS
# Each mode's constraints at each corner, with the helper's port budgets written out.
# $(call view_sdc,corner) is the recipe of one corner.
view_sdc = $(call view_step,sdc_$*_$(1),MODE=$* MODE_SDC=$(views_source_$*) CORNER=$(1) FINAL_DB=$(VIEWS_DB) \
  SPEF_FILE=$(VIEWS_SPEF_$(1)) SDC_FILE=$@ $(LAYOUT_CMD) flow/views_sdc.tcl)
VIEWS_SDC_INPUTS = $(wildcard $(VIEWS_SDC_DIR)/*.sdc) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_DB) \
  flow/views_sdc.tcl $(SRAM_VIEWS)

$(VIEWS_DIR)/sdd_%_ss_100C_1v60.sdc: $(VIEWS_SPEF_slow) $(VIEWS_SDC_INPUTS)
	$(call view_sdc,slow)

$(VIEWS_DIR)/sdd_%_ff_n40C_1v95.sdc: $(VIEWS_SPEF_fast) $(VIEWS_SDC_INPUTS)
	$(call view_sdc,fast)

# TIMING MODELS
# One session a corner, in functional mode.
# $(call view_liberty,corner) is the recipe of one corner.
view_liberty = $(call view_step,liberty_$(1),CORNER=$(1) FINAL_DB=$(VIEWS_DB) SPEF_FILE=$(VIEWS_SPEF_$(1)) \
  SDC_FILE=$(VIEWS_DIR)/sdd_func_$(VIEWS_CORNER_$(1)).sdc MODEL_FILE=$@ TIMING_HOOK=$(VIEWS_TIMING_HOOK) \
  $(LAYOUT_CMD) flow/views_liberty.tcl)
VIEWS_LIBERTY_INPUTS = $(VIEWS_DB) flow/views_liberty.tcl $(VIEWS_TIMING_HOOK) $(SRAM_VIEWS)

$(VIEWS_LIB_slow): $(VIEWS_SPEF_slow) $(VIEWS_DIR)/sdd_func_ss_100C_1v60.sdc $(VIEWS_LIBERTY_INPUTS)
	$(call view_liberty,slow)

$(VIEWS_LIB_fast): $(VIEWS_SPEF_fast) $(VIEWS_DIR)/sdd_func_ff_n40C_1v95.sdc $(VIEWS_LIBERTY_INPUTS)
	$(call view_liberty,fast)

# CHECKS
# Each check is also run on a broken copy of its view in test-views, where it must fail.
VIEWS_CHECKS = $(VIEWS_DIR)/checks
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py
# Port slacks through the model may exceed full timing's by a tenth of the hold uncertainty,
# and fall short of them by half of it (ns).
VIEWS_MODEL_OPTIMISM := 0.005
VIEWS_MODEL_PESSIMISM := 0.025
# Worst slacks under the standalone constraints may differ from the source's by this much (ns).
VIEWS_SDC_TOLERANCE := 0.001
# Lines that the readback of the constraints may warn with: no LEF in a timing session, and
# fill and tap cells, which have no timing view.
VIEWS_SDC_ALLOW := LPN-0068|STA-0198.*sky130_fd_sc_hd__(fill|tapvpwrvgnd)_

# $(call views_session,view,corner,folder,variables) runs one timing session of the checks.
views_session = @mkdir -p $(3); VIEW=$(1) CORNER=$(2) WORK_DIR=$(3) TIMING_HOOK=$(VIEWS_TIMING_HOOK) $(4) $(LAYOUT_CMD) -log $(3)/$(1).log \
  scripts/check_views_timing.tcl > /dev/null || { tail -n 20 $(3)/$(1).log; exit 1; }

# $(call model_compare,model,folder) compares a model with the full timing in the folder.
model_compare = $(CHECK_VIEWS) liberty --lib $(1) --def $(VIEWS_STEM).def --port-clocks $(2)/port_clocks.tsv \
  --written $(2)/written.sdc --full $(2)/full_slacks.tsv --model $(2)/model_slacks.tsv \
  --optimism $(VIEWS_MODEL_OPTIMISM) --pessimism $(VIEWS_MODEL_PESSIMISM)

.PHONY: check-views-gds check-views-lef check-views-spef check-views-liberty check-views-sdc
check-views: check-views-gds check-views-lef check-views-spef check-views-liberty check-views-sdc

check-views-gds: $(VIEWS_DIR)/sdd.gds $(VIEWS_STEM).def
	$(CHECK_VIEWS) gds --gds $< --def $(VIEWS_STEM).def

check-views-lef: $(VIEWS_DIR)/sdd.lef $(VIEWS_STEM).def
	$(CHECK_VIEWS) lef --lef $< --def $(VIEWS_STEM).def

check-views-spef: $(VIEWS_DIR)/sdd.v $(VIEW_SPEFS)
	$(CHECK_VIEWS) spef --netlist $(VIEWS_DIR)/sdd.v --spef $(VIEWS_DIR)/sdd_rcmax.spef
	$(CHECK_VIEWS) spef --netlist $(VIEWS_DIR)/sdd.v --spef $(VIEWS_DIR)/sdd_rcmin.spef

check-views-liberty: check-views-liberty-slow check-views-liberty-fast

check-views-liberty-%: views
	$(call views_session,full,$*,$(VIEWS_CHECKS)/liberty_$*,NETLIST_FILE=$(VIEWS_DIR)/sdd.v \
	  SPEF_FILE=$(VIEWS_SPEF_$*) SDC_FILE=$(VIEWS_DIR)/sdd_func_$(VIEWS_CORNER_$*).sdc)
	$(CHECK_VIEWS) wrapper --netlist $(VIEWS_DIR)/sdd.v --out $(VIEWS_CHECKS)/liberty_$*/wrapper.v
	$(call views_session,model,$*,$(VIEWS_CHECKS)/liberty_$*,MODEL_FILE=$(VIEWS_LIB_$*) \
	  WRAPPER_FILE=$(VIEWS_CHECKS)/liberty_$*/wrapper.v)
	$(call model_compare,$(VIEWS_LIB_$*),$(VIEWS_CHECKS)/liberty_$*)

check-views-sdc: $(foreach mode,func shift,$(foreach corner,slow fast,check-views-sdc-$(mode)-$(corner)))

# Each file is read alone at its corner, and the worst slack of each path group is compared
# with the source constraints read with the helper. The stem is MODE-CORNER.
views_mode = $(word 1,$(subst -, ,$*))
views_corner = $(word 2,$(subst -, ,$*))
views_sdc = $(VIEWS_DIR)/sdd_$(views_mode)_$(VIEWS_CORNER_$(views_corner)).sdc
check-views-sdc-%: views
	$(call views_session,sdc,$(views_corner),$(VIEWS_CHECKS)/sdc_$*,NETLIST_FILE=$(VIEWS_DIR)/sdd.v \
	  SPEF_FILE=$(VIEWS_SPEF_$(views_corner)) SDC_FILE=$(views_sdc))
	$(CHECK_VIEWS) sdc --sdc $(views_sdc) --netlist $(VIEWS_DIR)/sdd.v --log $(VIEWS_CHECKS)/sdc_$*/sdc.log \
	  --written $(VIEWS_CHECKS)/sdc_$*/written.sdc --allow '$(VIEWS_SDC_ALLOW)'
	$(call views_session,sdc_slack,$(views_corner),$(VIEWS_CHECKS)/sdc_$*_alone,NETLIST_FILE=$(VIEWS_DIR)/sdd.v \
	  SPEF_FILE=$(VIEWS_SPEF_$(views_corner)) SDC_FILE=$(views_sdc) SLACK_FILE=$(VIEWS_CHECKS)/sdc_$*_alone/slack.tsv)
	$(call views_session,sdc_slack,$(views_corner),$(VIEWS_CHECKS)/sdc_$*_helper,NETLIST_FILE=$(VIEWS_DIR)/sdd.v \
	  SPEF_FILE=$(VIEWS_SPEF_$(views_corner)) SDC_FILE=$(views_source_$(views_mode)) \
	  SLACK_FILE=$(VIEWS_CHECKS)/sdc_$*_helper/slack.tsv)
	$(CHECK_VIEWS) sdc-slack --alone $(VIEWS_CHECKS)/sdc_$*_alone/slack.tsv \
	  --helper $(VIEWS_CHECKS)/sdc_$*_helper/slack.tsv --tolerance $(VIEWS_SDC_TOLERANCE)

# BAD INPUTS
# Each check runs on a copy of a view broken in one way, and must fail with the miss that the
# copy was made to show. The source constraints, which source other files or the helper, serve as one case.
VIEWS_TESTS = $(VIEWS_DIR)/tests
VIEWS_TEST_SDC = $(VIEWS_DIR)/sdd_func_ss_100C_1v60.sdc
views_slow = NETLIST_FILE=$(VIEWS_DIR)/sdd.v SPEF_FILE=$(VIEWS_SPEF_slow)
views_sdc_check = $(CHECK_VIEWS) sdc --sdc $(1) --netlist $(VIEWS_DIR)/sdd.v --log $(2)/sdc.log \
  --written $(2)/written.sdc --allow '$(VIEWS_SDC_ALLOW)'

# $(call lef_case,name,break,miss) and the like break a copy, check it and look for the miss.
gds_case = $(PYTHON_EXE) tests/cases/views_gds_broken.py $(VIEWS_DIR)/sdd.gds $(VIEWS_TESTS)/$(1).gds $(2) \
  && ! $(CHECK_VIEWS) gds --gds $(VIEWS_TESTS)/$(1).gds --def $(VIEWS_STEM).def > $(VIEWS_TESTS)/$(1).log \
  && grep '$(3)' $(VIEWS_TESTS)/$(1).log
lef_case = $(PYTHON_EXE) tests/cases/views_lef_broken.py $(VIEWS_DIR)/sdd.lef $(VIEWS_TESTS)/$(1).lef $(2) \
  && ! $(CHECK_VIEWS) lef --lef $(VIEWS_TESTS)/$(1).lef --def $(VIEWS_STEM).def > $(VIEWS_TESTS)/$(1).log \
  && grep '$(3)' $(VIEWS_TESTS)/$(1).log
spef_case = $(PYTHON_EXE) tests/cases/views_spef_broken.py $(VIEWS_SPEF_slow) $(VIEWS_TESTS)/$(1).spef $(2) \
  && ! $(CHECK_VIEWS) spef --netlist $(VIEWS_DIR)/sdd.v --spef $(VIEWS_TESTS)/$(1).spef > $(VIEWS_TESTS)/$(1).log \
  && grep '$(3)' $(VIEWS_TESTS)/$(1).log
liberty_case = $(PYTHON_EXE) tests/cases/views_liberty_broken.py $(VIEWS_LIB_slow) $(VIEWS_TESTS)/$(1).lib $(2) \
  && VIEW=model CORNER=slow WORK_DIR=$(VIEWS_TESTS)/liberty MODEL_FILE=$(VIEWS_TESTS)/$(1).lib \
  WRAPPER_FILE=$(VIEWS_TESTS)/liberty/wrapper.v $(LAYOUT_CMD) -log $(VIEWS_TESTS)/$(1).model.log \
  scripts/check_views_timing.tcl > /dev/null \
  && ! $(call model_compare,$(VIEWS_TESTS)/$(1).lib,$(VIEWS_TESTS)/liberty) > $(VIEWS_TESTS)/$(1).log \
  && grep '$(3)' $(VIEWS_TESTS)/$(1).log
sdc_case = $(PYTHON_EXE) tests/cases/views_sdc_broken.py $(VIEWS_TEST_SDC) $(VIEWS_TESTS)/$(1).sdc $(2) \
  && mkdir -p $(VIEWS_TESTS)/$(1) && VIEW=sdc CORNER=slow WORK_DIR=$(VIEWS_TESTS)/$(1) $(views_slow) \
  SDC_FILE=$(VIEWS_TESTS)/$(1).sdc $(LAYOUT_CMD) -log $(VIEWS_TESTS)/$(1)/sdc.log scripts/check_views_timing.tcl > /dev/null; \
  ! $(call views_sdc_check,$(VIEWS_TESTS)/$(1).sdc,$(VIEWS_TESTS)/$(1)) > $(VIEWS_TESTS)/$(1).log \
  && grep '$(3)' $(VIEWS_TESTS)/$(1).log

# The SRAM count of the layout, which a GDS with one SRAM dropped must fall short of.
VIEWS_SRAMS = $(shell grep -c ' $(SRAM) ' $(VIEWS_STEM).def)
VIEWS_SRAMS_LESS_ONE = $(shell echo $$(( $(VIEWS_SRAMS) - 1 )))

test-views: views
	@mkdir -p $(VIEWS_TESTS)
	$(call gds_case,pin_undrawn,undraw $(VIEWS_DIR)/sdd.lef hsel,^MISS pin hsel: met2 69/20 does not cover)
	$(call gds_case,cell_dropped,drop-cell $(SRAM),^MISS $(SRAM): $(VIEWS_SRAMS_LESS_ONE) instances in the GDS$(comma) $(VIEWS_SRAMS) in the DEF$$)
	$(call lef_case,pin_east,shift hsel 0.46 0,^MISS pin hsel: shapes differ)
	$(call lef_case,pin_north,shift hsel 0 0.46,^MISS signal pin hsel .* not on met2 at the south edge)
	$(call lef_case,met3_open,unblock met3,^MISS met3 is not blocked over the whole die)
	$(call lef_case,antenna_stripped,strip-antenna hsel,^MISS input hsel drives .* but has no ANTENNAGATEAREA)
	$(call spef_case,net_dropped,drop rpt_ready,^MISS net rpt_ready with .* has no parasitics)
	$(call spef_case,pin_unconnected,unconnect rpt_ready,^MISS net rpt_ready: connections differ)
	$(call views_session,full,slow,$(VIEWS_TESTS)/liberty,$(views_slow) SDC_FILE=$(VIEWS_TEST_SDC))
	$(CHECK_VIEWS) wrapper --netlist $(VIEWS_DIR)/sdd.v --out $(VIEWS_TESTS)/liberty/wrapper.v
	$(call liberty_case,setup_dropped,drop-setup hsel,^MISS pin hsel: no setup_rising arc from hclk)
	$(call liberty_case,hold_lowered,lower-hold hsel,^MISS port hsel: hold slack .* (+50.0 ps))
	$(call views_session,sdc,slow,$(VIEWS_TESTS)/sdc_source,$(views_slow) SDC_FILE=$(VIEWS_FUNC_SDC))
	! $(call views_sdc_check,$(VIEWS_FUNC_SDC),$(VIEWS_TESTS)/sdc_source) > $(VIEWS_TESTS)/sdc_source.log
	grep '^MISS .* needs another file or the helper: source ' $(VIEWS_TESTS)/sdc_source.log
	$(call sdc_case,delay_dropped,drop-delay,^MISS input rpt_ready has no input delay)
	$(call sdc_case,unknown_port,unknown-port,^MISS readback: .*no_such_port)
	$(PYTHON_EXE) tests/cases/views_sdc_broken.py $(VIEWS_TEST_SDC) $(VIEWS_TESTS)/reference_swapped.sdc swap-reference
	$(call views_session,sdc_slack,slow,$(VIEWS_TESTS)/reference_swapped,$(views_slow) \
	  SDC_FILE=$(VIEWS_TESTS)/reference_swapped.sdc SLACK_FILE=$(VIEWS_TESTS)/reference_swapped/slack.tsv)
	$(call views_session,sdc_slack,slow,$(VIEWS_TESTS)/reference_source,$(views_slow) \
	  SDC_FILE=$(VIEWS_FUNC_SDC) SLACK_FILE=$(VIEWS_TESTS)/reference_source/slack.tsv)
	! $(CHECK_VIEWS) sdc-slack --alone $(VIEWS_TESTS)/reference_swapped/slack.tsv \
	  --helper $(VIEWS_TESTS)/reference_source/slack.tsv --tolerance $(VIEWS_SDC_TOLERANCE) > $(VIEWS_TESTS)/reference_swapped.log
	grep '^MISS group core_clk' $(VIEWS_TESTS)/reference_swapped.log
