include tools/tools.mk

DESIGN := sdd
BUILD_DIR := build/$(DESIGN)
THREADS := 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR := /opt/signoff
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# A derivative level names a settings file of its own, which flow/settings.tcl reads last.
FLOW_LEVEL_SETTINGS ?=
export BUILD_DIR THREADS PDK_ROOT FLOW_HOME SIGNOFF_SDC_DIR RTL_FILES FLOW_LEVEL_SETTINGS

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_INPUT_SLEW := 0.15
SRAM_VIEWS := $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib $(BUILD_DIR)/views/$(SRAM).lef
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
STAMPS := $(BUILD_DIR)/stamps

.PHONY: all synth floorplan pdn place clean FORCE
.DELETE_ON_ERROR:

all: gds picture
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its command changes, never on dates alone.
# $(call stamp,stamp file,input files,command) rewrites the stamp only if the sums differ.
define stamp
	@mkdir -p $(dir $(1)) $(BUILD_DIR)/logs
	@{ sha256sum $(2) && echo '$(3)' && echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

# SRAM VIEWS
# Run-time copies. The Liberty view's tables end at an input slew of 0.04 ns, and it limits the
# address and mask pins to that, which no cell meets. The copy holds every input but the clocks
# to 0.15 ns instead, which a driver beside the macro meets at the slow corner, so that the
# SRAM's setup, hold and access figures are not read far beyond the tables. The timer takes a
# slew limit only on the design, ports and clocks, so the limit goes into the view and not into
# the SDC. The LEF gets a gate area on each input pin, so that antenna repair sees the nets into
# the SRAM.
$(STAMPS)/0_views.sha256: FORCE
	$(call stamp,$@,$(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(SRAM).lef Makefile,views)

$(SRAM_VIEWS) &: $(STAMPS)/0_views.sha256
	@mkdir -p $(BUILD_DIR)/views
	awk '/^    (bus|pin)\(/ { match($$0, /\(([^)]*)\)/); name = substr($$0, RSTART + 1, RLENGTH - 2); seen = 0 } \
	  /max_transition *: *0\.04 *;/ { next } { print } \
	  /direction *: *input *;/ && name !~ /^clk/ && !seen { print "        max_transition : $(SRAM_INPUT_SLEW) ;"; seen = 1 }' \
	  $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib > $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} /DIRECTION/{pin=0} {print}' \
	  $(SRAM_DIR)/lef/$(SRAM).lef > $(BUILD_DIR)/views/$(SRAM).lef

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_LEVEL_SETTINGS) $(SDC_FILES) $(SRAM_VIEWS)

$(STAMPS)/1_synth.sha256: FORCE $(SRAM_VIEWS)
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_CMD))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth.sha256
	rm -f $(BUILD_DIR)/logs/1_synth.record.json
	$(call synth_stage,1_synth)

# FLOORPLAN
LAYOUT_INPUTS := flow/settings.tcl $(FLOW_LEVEL_SETTINGS) flow/report_timing.tcl $(SDC_FILES) $(SRAM_VIEWS)

$(STAMPS)/2_floorplan.sha256: FORCE $(BUILD_DIR)/1_synth.v
	$(call stamp,$@,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

# POWER GRID
$(STAMPS)/3_pdn.sha256: FORCE $(BUILD_DIR)/2_floorplan.odb
	$(call stamp,$@,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/3_pdn.sha256
	$(call layout_stage,flow/pdn.tcl,3_pdn)

# PLACEMENT
PLACE_SCRIPTS := flow/place.tcl flow/scan.tcl flow/driver_strips.tcl flow/sram_drivers.tcl flow/spares.tcl

$(STAMPS)/4_place.sha256: FORCE $(BUILD_DIR)/3_pdn.odb
	$(call stamp,$@,$(BUILD_DIR)/3_pdn.odb $(PLACE_SCRIPTS) $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/4_place.odb $(BUILD_DIR)/scan_chains.txt &: $(STAMPS)/4_place.sha256
	$(call layout_stage,flow/place.tcl,4_place)

# PLACEMENT CHECKS
# Each check is also run on a broken copy of the placed design, where it must report the miss
# that the copy was made to show.
.PHONY: check-place check-floorplan check-spares test-checks test-strip-enable
check-place: check-floorplan check-spares

check-floorplan: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/scan_chains.txt
	DESIGN_DB=$(BUILD_DIR)/4_place.odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl

check-spares: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/scan_chains.txt
	DESIGN_DB=$(BUILD_DIR)/4_place.odb STAGE=place SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_spares.tcl

# The level's frozen outline, as the floorplan check prints it, from the last settings file that
# sets it. A level whose settings read another level's names both files.
FROZEN_OUTLINE_SETTINGS ?= flow/settings.tcl $(FLOW_LEVEL_SETTINGS)
FROZEN_OUTLINE = $(shell awk '/^set frozen_outline / { gsub(/[{}]/, ""); outline = sprintf("%.1f x %.1f", $$3, $$4) } \
  END { print outline }' $(FROZEN_OUTLINE_SETTINGS))

test-checks: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/tests
	DESIGN_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$(BUILD_DIR)/tests/spares_thinned.odb \
	  $(LAYOUT_CMD) tests/cases/spares_thinned.tcl
	! DESIGN_DB=$(BUILD_DIR)/tests/spares_thinned.odb STAGE=place SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_spares.tcl > $(BUILD_DIR)/tests/spares_thinned.log
	grep '^MISS a point of the rows lies' $(BUILD_DIR)/tests/spares_thinned.log
	DESIGN_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$(BUILD_DIR)/tests/pin_on_north_edge.odb \
	  $(LAYOUT_CMD) tests/cases/pin_on_north_edge.tcl
	! DESIGN_DB=$(BUILD_DIR)/tests/pin_on_north_edge.odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/pin_on_north_edge.log
	grep '^MISS port hsel has a pin .* off the south edge' $(BUILD_DIR)/tests/pin_on_north_edge.log
	DESIGN_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$(BUILD_DIR)/tests/outline_grown.odb \
	  $(LAYOUT_CMD) tests/cases/outline_grown.tcl
	! DESIGN_DB=$(BUILD_DIR)/tests/outline_grown.odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/outline_grown.log
	grep '^MISS the outline is .* not the frozen $(FROZEN_OUTLINE) um' $(BUILD_DIR)/tests/outline_grown.log
	DESIGN_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$(BUILD_DIR)/tests/logic_in_driver_strip.odb \
	  $(LAYOUT_CMD) tests/cases/logic_in_driver_strip.tcl
	! DESIGN_DB=$(BUILD_DIR)/tests/logic_in_driver_strip.odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/logic_in_driver_strip.log
	grep '^MISS .* lies in a driver strip but drives no single SRAM input' $(BUILD_DIR)/tests/logic_in_driver_strip.log

# A level whose strip spare flops take scan enable from buffers in the strip (sdd6) also runs
# this case: a logic flop hung on such a buffer must fail the floorplan check.
test-strip-enable: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/tests
	DESIGN_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$(BUILD_DIR)/tests/strip_enable_misused.odb \
	  $(LAYOUT_CMD) tests/cases/strip_enable_misused.tcl
	! DESIGN_DB=$(BUILD_DIR)/tests/strip_enable_misused.odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/strip_enable_misused.log
	grep "^MISS strip_scan_enable_[0-9]* lies in a driver strip but drives other pins than spare flops' scan enable" \
	  $(BUILD_DIR)/tests/strip_enable_misused.log

# AFTER PLACEMENT
.PHONY: cts route finish gds picture check-clocks
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
picture: $(BUILD_DIR)/layout.png

# CLOCK TREE
$(STAMPS)/5_cts.sha256: FORCE $(BUILD_DIR)/4_place.odb
	$(call stamp,$@,$(BUILD_DIR)/4_place.odb flow/cts.tcl flow/driver_strips.tcl $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts.def &: $(STAMPS)/5_cts.sha256
	$(call layout_stage,flow/cts.tcl,5_cts)

# ROUTING
$(STAMPS)/6_route.sha256: FORCE $(BUILD_DIR)/5_cts.odb
	$(call stamp,$@,$(BUILD_DIR)/5_cts.odb flow/route.tcl flow/driver_strips.tcl $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.def &: $(STAMPS)/6_route.sha256
	$(call layout_stage,flow/route.tcl,6_route)

# FINISHING
$(STAMPS)/6_final.sha256: FORCE $(BUILD_DIR)/6_route.odb
	$(call stamp,$@,$(BUILD_DIR)/6_route.odb flow/finish.tcl $(LAYOUT_INPUTS),$(LAYOUT_CMD))

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def &: $(STAMPS)/6_final.sha256
	$(call layout_stage,flow/finish.tcl,6_final)

# GDS
# The cells and the SRAM are streamed from the kit's own GDS, in place.
PYTHON_EXE ?= python3
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD_DIR)/views/$(SRAM).lef
GDS_CMD = $(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/6_final.def --tech $(GDS_TECH) \
  $(addprefix --lef ,$(GDS_LEFS)) --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(DESIGN) \
  --out $(BUILD_DIR)/6_final.gds

$(STAMPS)/6_gds.sha256: FORCE $(BUILD_DIR)/6_final.def
	$(call stamp,$@,$(BUILD_DIR)/6_final.def flow/gds.py $(GDS_TECH) $(GDS_LEFS) $(CELL_GDS) $(SRAM_GDS),$(GDS_CMD))

$(BUILD_DIR)/6_final.gds: $(STAMPS)/6_gds.sha256
	$(GDS_CMD) > $(BUILD_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/6_gds.log; exit 1; }

# PICTURE
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
	  > $(BUILD_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/picture.log; exit 1; }

# CLOCK REPORT
# Skew and insertion delay of each clock at the registers and SRAM pins, at each corner.
CLOCK_DB ?= $(BUILD_DIR)/6_route.odb
check-clocks: $(CLOCK_DB)
	DESIGN_DB=$(CLOCK_DB) $(LAYOUT_CMD) scripts/clock_report.tcl

# RUN REPORT
# The worst paths of each mode with the units they cross, and the slew at the SRAM inputs.
RUN_DB ?= $(BUILD_DIR)/6_final.odb
.PHONY: run-report cell-breakdown
run-report: $(RUN_DB)
	DESIGN_DB=$(RUN_DB) SRAM_INPUT_SLEW=$(SRAM_INPUT_SLEW) $(LAYOUT_CMD) scripts/run_report.tcl

# Cells that each stage adds and removes, by cause.
cell-breakdown: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/4_place.def $(BUILD_DIR)/5_cts.def $(BUILD_DIR)/6_route.def $(BUILD_DIR)/6_final.def
	$(PYTHON_EXE) scripts/cell_breakdown.py --synth $(BUILD_DIR)/1_synth.v --causes tools/cell_causes.txt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(BUILD_DIR)/views/$(SRAM).lef \
	  --stage place=$(BUILD_DIR)/4_place.def --stage cts=$(BUILD_DIR)/5_cts.def \
	  --stage route=$(BUILD_DIR)/6_route.def --stage final=$(BUILD_DIR)/6_final.def

# READOUT REPORT
# Distance from each lane's output flops to their readout registers and to the adder tree, and
# the setup slack of the paths that leave them.
READOUT_DB ?= $(BUILD_DIR)/4_place.odb
.PHONY: readout-report
readout-report: $(READOUT_DB)
	DESIGN_DB=$(READOUT_DB) $(LAYOUT_CMD) scripts/readout_report.tcl

# CONGESTION MAP
# Cell density of the routed placement, with the gcell edges that the first global route left
# over the adjusted capacity.
MAP_DEF ?= $(BUILD_DIR)/6_route.def
# The west wing, with the SRAM input drivers in red, the spares in green and the driver strips in
# yellow.
.PHONY: driver-picture
driver-picture: $(MAP_DEF)
	$(PYTHON_EXE) scripts/driver_picture.py --def $(MAP_DEF) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(BUILD_DIR)/views/$(SRAM).lef --west-wing --width 800 --out $(BUILD_DIR)/driver_wing.png

MAP_REPORT ?= $(BUILD_DIR)/reports/6_congestion_first.rpt
.PHONY: congestion-map
congestion-map: $(MAP_DEF)
	$(PYTHON_EXE) scripts/congestion_map.py --def $(MAP_DEF) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(BUILD_DIR)/views/$(SRAM).lef $(if $(wildcard $(MAP_REPORT)),--congestion $(MAP_REPORT)) --out $(BUILD_DIR)/congestion.png

# CONSTRAINT CHECK
# Every endpoint constrained and clocked in both modes, and no constraint that matches nothing.
.PHONY: check-constraints test-constraints
constraint_check = DESIGN_DB=$(BUILD_DIR)/4_place.odb MODE=$(1) $(2) $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/check_constraints_$(1).log \
  scripts/check_constraints.tcl > /dev/null && ! grep -E 'STA-0(363|366|367|471)|not found' $(BUILD_DIR)/logs/check_constraints_$(1).log

check-constraints: $(BUILD_DIR)/4_place.odb
	$(call constraint_check,func)
	$(call constraint_check,shift)

test-constraints: $(BUILD_DIR)/4_place.odb
	! { $(call constraint_check,func,SDC_FILE=tests/cases/unmatched_constraint.sdc); }
	grep -E "STA-0366.*no_such_port" $(BUILD_DIR)/logs/check_constraints_func.log

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts both.
SIGNOFF := signoff
CI_OUT := build/signoff
.PHONY: ci
ci:
	scripts/ci.sh \
	  "$(MAKE) model-check" \
	  "$(SIGNOFF) run signoff/sdd.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci-function" \
	  "$(MAKE) place check-constraints check-place" \
	  "$(MAKE) test-checks test-constraints" \
	  "$(MAKE) equiv-place equiv-cases" \
	  "$(MAKE) scan-sim scan-sim-cases reset-x-sim reset-x-sim-cases stepping-id-case" \
	  "$(SIGNOFF) run signoff/sdd.toml --early $(BUILD_DIR)/4_place.def -j 8 --out $(CI_OUT)/ci-early" \
	  "$(MAKE) sdd6-design && $(SIGNOFF) run signoff/sdd6.toml --only lock,design,bench -j 8 --out $(CI_OUT)/ci-sdd6-function" \
	  "$(MAKE) sdd6-spacing-case" \
	  "$(MAKE) sdd6-place sdd6-test-strip-enable && $(SIGNOFF) run signoff/sdd6.toml --early $(SDD6_DIR)/4_place.def -j 8 --out $(CI_OUT)/ci-sdd6-early" \
	  "$(MAKE) sdd6_84-place sdd6_84-check-constraints sdd6_84-test-constraints && $(SIGNOFF) run signoff/sdd6_84.toml --early $(SDD6_84_DIR)/4_place.def -j 8 --out $(CI_OUT)/ci-sdd6_84-early" \
	  "$(MAKE) reset-sweep-case decide-assertion-case core-sweep-b core-sweep-b-case perf-clear-order-case race-bench-cases handshake-proof-cases" \
	  "$(MAKE) weight-run-case weight-run-erratum"

# SIGN-OFF
# The whole flow to GDS, the sign-off command over every check, and our own checks on the final
# database and netlist.
FINAL_DB := $(BUILD_DIR)/6_final.odb
.PHONY: signoff check-final
check-final: $(FINAL_DB) $(BUILD_DIR)/scan_chains.txt
	DESIGN_DB=$(FINAL_DB) SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt $(LAYOUT_CMD) scripts/check_floorplan.tcl
	DESIGN_DB=$(FINAL_DB) STAGE=cts SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt $(LAYOUT_CMD) scripts/check_spares.tcl

# The base first, then the metal-only respin patched from its final database, then the six-lane
# derivative and its speed grade. SIGNOFF_FLAGS can add --record, which writes the figures of each run to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
RESPIN_FINAL_DB := build/respin/6_final.odb
signoff: gds picture
	scripts/ci.sh \
	  "$(SIGNOFF) run signoff/sdd.toml -j 12 $(SIGNOFF_FLAGS) --out $(CI_OUT)/sdd" \
	  "$(MAKE) check-constraints check-final check-clocks CLOCK_DB=$(FINAL_DB)" \
	  "$(MAKE) run-report" \
	  "$(MAKE) cell-breakdown congestion-map driver-picture" \
	  "$(MAKE) scan-sim SCAN_DB=$(FINAL_DB)" \
	  "$(MAKE) reset-x-sim stepping-id-case" \
	  "$(MAKE) equiv-place EQUIV_PLACE_DB=$(FINAL_DB)" \
	  "$(MAKE) views check-views test-views" \
	  "$(MAKE) respin respin-test-checks" \
	  "$(SIGNOFF) run signoff/sdd_respin.toml -j 12 $(SIGNOFF_FLAGS) --out $(CI_OUT)/sdd_respin" \
	  "$(MAKE) run-report RUN_DB=$(RESPIN_FINAL_DB)" \
	  "$(MAKE) views check-views test-views VIEWS_DB=$(RESPIN_FINAL_DB)" \
	  "$(MAKE) sdd6" \
	  "$(SIGNOFF) run signoff/sdd6.toml -j 12 $(SIGNOFF_FLAGS) --out $(CI_OUT)/sdd6" \
	  "$(MAKE) sdd6-check-constraints sdd6-test-constraints sdd6-check-place sdd6-test-checks sdd6-test-strip-enable" \
	  "$(MAKE) sdd6-check-final sdd6-check-clocks CLOCK_DB=$(SDD6_DIR)/6_final.odb" \
	  "$(MAKE) sdd6-run-report" \
	  "$(MAKE) sdd6-cell-breakdown sdd6-congestion-map sdd6-driver-picture" \
	  "$(MAKE) sdd6-scan-sim sdd6-scan-sim-cases SCAN_DB=$(SDD6_DIR)/6_final.odb" \
	  "$(MAKE) sdd6-reset-x-sim sdd6-reset-x-sim-cases sdd6-spacing-case" \
	  "$(MAKE) sdd6-equiv-place sdd6-equiv-cases EQUIV_PLACE_DB=$(SDD6_DIR)/6_final.odb" \
	  "$(MAKE) sdd6-views sdd6-check-views sdd6-test-views" \
	  "$(MAKE) sdd6_84" \
	  "$(MAKE) release-compare" \
	  "$(SIGNOFF) run signoff/sdd6_84.toml -j 12 $(SIGNOFF_FLAGS) --out $(CI_OUT)/sdd6_84" \
	  "$(MAKE) sdd6_84-check-constraints sdd6_84-test-constraints sdd6_84-check-place sdd6_84-test-checks sdd6_84-test-strip-enable" \
	  "$(MAKE) sdd6_84-check-final sdd6_84-check-clocks CLOCK_DB=$(SDD6_84_DIR)/6_final.odb" \
	  "$(MAKE) sdd6_84-run-report" \
	  "$(MAKE) sdd6_84-cell-breakdown sdd6_84-congestion-map sdd6_84-driver-picture" \
	  "$(MAKE) sdd6_84-scan-sim sdd6_84-scan-sim-cases SCAN_DB=$(SDD6_84_DIR)/6_final.odb" \
	  "$(MAKE) sdd6_84-reset-x-sim sdd6_84-reset-x-sim-cases" \
	  "$(MAKE) sdd6_84-equiv-place sdd6_84-equiv-cases EQUIV_PLACE_DB=$(SDD6_84_DIR)/6_final.odb" \
	  "$(MAKE) sdd6_84-views sdd6_84-check-views sdd6_84-test-views" \
	  "$(MAKE) sram-margin respin-sram-margin sdd6-sram-margin sdd6_84-sram-margin sram-margin-case" \
	  "$(MAKE) race-cases race-errata race-bench-cases" \
	  "$(MAKE) handshake-proofs handshake-proof-cases handshake-proofs-grade" \
	  "$(MAKE) reset-sweeps reset-sweep-case decide-assertion-case core-sweep-b-case" \
	  "$(MAKE) lanes7-bench lanes7-rate lanes7-beyond-case lanes7-reset-sweeps" \
	  "$(MAKE) model-check perf-clear-order-case sdd6-mutant-proof-cases" \
	  "$(MAKE) weight-run-case weight-run-erratum"

# RELEASED LEVELS
# Every level must rebuild as released. Stepping A's synthesized netlist and final DEF equal
# those of release 1.2 (run r12), whose sums runs/r12_release.sha256 holds with stepping B's of
# then. Stepping B, sdd6 and sdd6_84 carry the weight run's change since release 3.1, whose
# sums runs/r28_release.sha256 holds, written by sha256sum from the build of run r28.
.PHONY: release-compare
release-compare:
	grep -F ' build/sdd/' runs/r12_release.sha256 | sha256sum --check --strict
	sha256sum --check --strict runs/r28_release.sha256

# MUTANT PROPERTY CHECK
# The open tools' stand-in where the equivalence check of a surviving mutant gives no answer.
.PHONY: mutant-pdr
mutant-pdr:
	@status=0; for name in $(MUTANT_NAMES); do \
	  scripts/mutant_pdr.sh $(MUTANT_TABLE) $$name $(BUILD_DIR)/mutant-pdr/$$name 1800 $(RTL_FILES) || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:
include tools/sim.mk
include tools/equiv.mk
include tools/mutant_equiv.mk
include views.mk
include eco.mk
include sdd6.mk
include sdd6_84.mk
include tools/race.mk
include tools/sweep.mk
include tools/lanes7.mk
include proofs.mk
include sram.mk
