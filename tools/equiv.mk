.PHONY: equiv-synth equiv-place equiv-cases \
  equiv-case-synth-host equiv-case-place-host equiv-case-synth-decide equiv-case-place-decide

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own working folder, so
# every run works in the real path of its folder under $(EQUIV_DIR) and reads from in/ below it.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_ROOT = $(shell readlink -f $(BUILD_DIR))/equiv
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_RSS_GB := 8
EQUIV_CLOCKS := clk hclk
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_LIBS = $(shell readlink -f $(EQUIV_CELL_LIB) $(firstword $(SRAM_VIEWS)))
EQUIV_JOB := tools/equiv_job.yaml.in
EQUIV_JUDGE := python3 tools/equiv_report.py

# SCAN
# The scan outputs are tied low in the RTL and carry the chains in the layout, so they are taken
# off both sides. Only scan_en is held low. test_mode stays free, and the proof covers both values.
EQUIV_SCAN_PORTS := scan_out
EQUIV_SCAN_CONSTANTS := scan_en: 0
# Taps, fill, decap cells and antenna diodes carry no logic, so the checker may drop them.
EQUIV_LAYOUT_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2 \
  $(addprefix sky130_fd_sc_hd__decap_,3 4 6 8 12) $(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)
EQUIV_PLACE_DB ?= $(BUILD_DIR)/4_place.odb

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst '$(equiv_space)','$(equiv_comma)$(equiv_space)',$(foreach item,$(1),'$(item)'))

# $(call equiv_setup,run,reference options,constants,ignored cells) writes the reference, the
# synthesis stages that guide the search and the job file of a run.
define equiv_setup
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in/stages
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(2) \
	  -o $(EQUIV_ROOT)/$(1)/in/ref.v --findings $(EQUIV_ROOT)/$(1)/ref.findings $(RTL_FILES) \
	  > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
	cp $(BUILD_DIR)/synth_stages/* $(EQUIV_ROOT)/$(1)/in/stages/
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@CONSTANTS@|$(3)|" \
	  -e "s|@IGNORED@|$(call equiv_list,$(4))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	  $(EQUIV_JOB) > $(EQUIV_ROOT)/$(1)/job.yaml
endef

# $(call equiv_place_netlist,run) writes the placed netlist and its copy without the scan outputs.
define equiv_place_netlist
	NETLIST_DB=$(EQUIV_PLACE_DB) NETLIST_FILE=$(EQUIV_ROOT)/$(1)/layout.v \
	  $(LAYOUT_CMD) -log $(EQUIV_ROOT)/$(1)/netlist.log scripts/write_netlist.tcl > /dev/null \
	  || { tail -n 20 $(EQUIV_ROOT)/$(1)/netlist.log; exit 1; }
	python3 scripts/remove_ports.py --netlist $(EQUIV_ROOT)/$(1)/layout.v --top $(DESIGN) \
	  $(addprefix --port ,$(EQUIV_SCAN_PORTS)) --output $(EQUIV_ROOT)/$(1)/in/netlist.v
endef

# $(call equiv_check,run,equivalent or different,ignored cells,judge options) runs the checker
# and passes only when its exit status, report and log show the expected outcome.
define equiv_check
	cd $(EQUIV_ROOT)/$(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; echo $$? > $(EQUIV_ROOT)/$(1)/exit_code
	$(EQUIV_JUDGE) --run "equiv $(1)" --exit-code $$(cat $(EQUIV_ROOT)/$(1)/exit_code) \
	  --report $(EQUIV_ROOT)/$(1)/report.json --log $(EQUIV_ROOT)/$(1)/eqcheck.out \
	  --reference $(EQUIV_ROOT)/$(1)/in/ref.v --netlist $(EQUIV_ROOT)/$(1)/in/netlist.v --top $(DESIGN) \
	  $(addprefix --ignored-cell ,$(3)) --expect $(2) $(4) > $(EQUIV_ROOT)/$(1)/summary.txt; \
	  status=$$?; cat $(EQUIV_ROOT)/$(1)/summary.txt; \
	  test $$status -eq 0 || { echo "log: $(EQUIV_DIR)/$(1)/eqcheck.out"; exit 1; }
endef

# SYNTHESIS AGAINST RTL
equiv-synth: $(BUILD_DIR)/1_synth.v
	$(call equiv_setup,synth,,,)
	cp $(BUILD_DIR)/1_synth.v $(EQUIV_ROOT)/synth/in/netlist.v
	$(call equiv_check,synth,equivalent,,)

# PLACEMENT AGAINST RTL
# The stitched chains sit behind scan_en, so this run proves the functional mode alone. Shifting
# is the scan simulation's to check.
equiv-place: $(EQUIV_PLACE_DB) $(BUILD_DIR)/1_synth.v
	$(call equiv_setup,place,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)),$(EQUIV_SCAN_CONSTANTS),$(EQUIV_LAYOUT_CELLS))
	$(call equiv_place_netlist,place)
	$(call equiv_check,place,equivalent,$(EQUIV_LAYOUT_CELLS),)

# BAD INPUTS
# Each case turns one AND into an OR. The checker must prove the difference (exit 1, as exit 2
# means no answer) and name that gate as the suspect.
equiv_suspect = --suspect $$(cat $(EQUIV_ROOT)/$(1)/flipped_gate.txt)

# $(call equiv_flip,run,netlist,unit) writes the flipped copy as the run's netlist.
define equiv_flip
	python3 tests/cases/equiv_flipped_gate.py --netlist $(2) --unit $(3) \
	  --output $(EQUIV_ROOT)/$(1)/in/netlist.v --record $(EQUIV_ROOT)/$(1)/flipped_gate.txt
endef

# $(call equiv_synth_case,run,unit) flips a gate of the synthesized netlist and runs the synthesis job.
define equiv_synth_case
	$(call equiv_setup,$(1),,,)
	$(call equiv_flip,$(1),$(BUILD_DIR)/1_synth.v,$(2))
	$(call equiv_check,$(1),different,,$(call equiv_suspect,$(1)))
endef

# $(call equiv_place_case,run,unit) flips a gate of the placed netlist and runs the place job.
define equiv_place_case
	$(call equiv_setup,$(1),$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)),$(EQUIV_SCAN_CONSTANTS),$(EQUIV_LAYOUT_CELLS))
	$(call equiv_place_netlist,$(1))
	mv $(EQUIV_ROOT)/$(1)/in/netlist.v $(EQUIV_ROOT)/$(1)/unflipped.v
	$(call equiv_flip,$(1),$(EQUIV_ROOT)/$(1)/unflipped.v,$(2))
	$(call equiv_check,$(1),different,$(EQUIV_LAYOUT_CELLS),$(call equiv_suspect,$(1)))
endef

equiv-cases: equiv-case-synth-host equiv-case-place-host

equiv-case-synth-host: $(BUILD_DIR)/1_synth.v
	$(call equiv_synth_case,synth_host_flipped,u_ahb)

equiv-case-place-host: $(EQUIV_PLACE_DB) $(BUILD_DIR)/1_synth.v
	$(call equiv_place_case,place_host_flipped,u_ahb)

# KNOWN MISSES
# Kept out of equiv-cases. A flipped gate of the decision unit ends with no answer (exit 2) in
# both jobs on the current netlists, so the search does not reach a state that shows it.
equiv-case-synth-decide: $(BUILD_DIR)/1_synth.v
	$(call equiv_synth_case,synth_decide_flipped,u_decide)

equiv-case-place-decide: $(EQUIV_PLACE_DB) $(BUILD_DIR)/1_synth.v
	$(call equiv_place_case,place_decide_flipped,u_decide)

# RESPIN
# The respin's final netlist against the RTL of its patched tree, with scan_en held low as for
# the placed netlist. The hints are the stages of the patched RTL's own synthesis, whose folder
# also holds the run.
RESPIN_DIR ?= build/respin
.PHONY: equiv-respin
equiv-respin: RTL_FILES = $(sort $(wildcard $(RESPIN_DIR)/tree/rtl/*.sv))
equiv-respin: BUILD_DIR = $(RESPIN_DIR)/synth
equiv-respin: EQUIV_DIR = $(RESPIN_DIR)/synth/equiv
equiv-respin: EQUIV_PLACE_DB = $(RESPIN_DIR)/6_final.odb
equiv-respin:
	@test -n "$(RTL_FILES)" || { echo "missing input: no RTL in $(RESPIN_DIR)/tree/rtl"; exit 1; }
	$(call require,$(RESPIN_DIR)/6_final.odb $(RESPIN_DIR)/synth/1_synth.v $(RTL_FILES))
	$(call equiv_setup,respin,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)),$(EQUIV_SCAN_CONSTANTS),$(EQUIV_LAYOUT_CELLS))
	$(call equiv_place_netlist,respin)
	$(call equiv_check,respin,equivalent,$(EQUIV_LAYOUT_CELLS),)

# BAD INPUT OF THE RESPIN
# The respin's netlist with the NAND2 of change 2 that reads SLIP_SEEN turned into a NOR2 must be
# proved different, with that spare as the suspect.
respin_case_targets := equiv-respin-case equiv-respin-case-base
.PHONY: $(respin_case_targets)
$(respin_case_targets): RTL_FILES = $(sort $(wildcard $(RESPIN_DIR)/tree/rtl/*.sv))
$(respin_case_targets): BUILD_DIR = $(RESPIN_DIR)/synth
$(respin_case_targets): EQUIV_DIR = $(RESPIN_DIR)/synth/equiv
equiv-respin-case: EQUIV_PLACE_DB = $(RESPIN_DIR)/6_final.odb
equiv-respin-case:
	@test -n "$(RTL_FILES)" || { echo "missing input: no RTL in $(RESPIN_DIR)/tree/rtl"; exit 1; }
	$(call require,$(RESPIN_DIR)/6_final.odb $(RESPIN_DIR)/eco_spares.txt $(RESPIN_DIR)/synth/1_synth.v $(RTL_FILES))
	$(call equiv_setup,respin_flipped,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)),$(EQUIV_SCAN_CONSTANTS),$(EQUIV_LAYOUT_CELLS))
	$(call equiv_place_netlist,respin_flipped)
	mv $(EQUIV_ROOT)/respin_flipped/in/netlist.v $(EQUIV_ROOT)/respin_flipped/unflipped.v
	python3 tests/cases/eco_flipped_spare.py --netlist $(EQUIV_ROOT)/respin_flipped/unflipped.v \
	  --map $(RESPIN_DIR)/eco_spares.txt --change change2 --gate slip_read_n \
	  --output $(EQUIV_ROOT)/respin_flipped/in/netlist.v --record $(EQUIV_ROOT)/respin_flipped/flipped_gate.txt
	$(call equiv_check,respin_flipped,different,$(EQUIV_LAYOUT_CELLS),$(call equiv_suspect,respin_flipped))

# KNOWN MISS OF THE RESPIN
# Kept out of the respin's targets. The base's final netlist, without the patches, against the
# patched RTL ended with no answer (exit 2) after 819 s: no relation between the registers was
# found, because the differences lie behind a slip in a decision or a cancel step.
equiv-respin-case-base: EQUIV_PLACE_DB = $(FINAL_DB)
equiv-respin-case-base:
	@test -n "$(RTL_FILES)" || { echo "missing input: no RTL in $(RESPIN_DIR)/tree/rtl"; exit 1; }
	$(call require,$(FINAL_DB) $(RESPIN_DIR)/synth/1_synth.v $(RTL_FILES))
	$(call equiv_setup,respin_base,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)),$(EQUIV_SCAN_CONSTANTS),$(EQUIV_LAYOUT_CELLS))
	$(call equiv_place_netlist,respin_base)
	$(call equiv_check,respin_base,different,$(EQUIV_LAYOUT_CELLS),)
