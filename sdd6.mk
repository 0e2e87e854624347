# SIX-LANE DERIVATIVE
# sdd6 is the top module sdd elaborated at LANES = 6 (specification, section Six-lane
# derivative). Its RTL is a copy of rtl/ with stepping B's patches of changes 1 to 3 and of the
# decision unit's assertion applied, and the derivative's own patches in sdd6/, the first of
# which sets LANES to 6. The same flow builds it in a folder of its own, with the figures of the
# derivative's layout in FLOW_LEVEL_SETTINGS.
SDD6_DIR := build/sdd6
SDD6_TREE := $(SDD6_DIR)/tree
SDD6_STAMPS := $(SDD6_DIR)/stamps
SDD6_PATCHES := eco/rtl_change1.patch eco/rtl_change2.patch eco/rtl_change3.patch sdd6/rtl_lanes6.patch \
  sdd6/rtl_access_reset.patch sdd6/rtl_event_ack.patch eco/rtl_decide_assertion.patch \
  sdd6/rtl_fabric_arm.patch sdd6/rtl_config_reset.patch sdd6/rtl_event_link.patch sdd6/rtl_weight_run.patch
SDD6_RTL := $(addprefix $(SDD6_TREE)/,$(RTL_FILES))
# A trial floorplan builds in a folder of its own from settings of its own, such as
# 'make sdd6-place SDD6_LAYOUT_DIR=build/sdd6_trial SDD6_SETTINGS=runs/TRIAL.tcl'.
SDD6_LAYOUT_DIR ?= $(SDD6_DIR)
SDD6_SETTINGS ?= flow/sdd6.tcl
# The simulations read the RTL list of the design file, which is the base's, and the reset
# bench needs the lane count for its SRAM 9 map.
SDD6_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SDD6_LAYOUT_DIR) RTL_FILES="$(SDD6_RTL)" \
  RESET_RTL_FILES="$(SDD6_RTL)" RESET_DEFINES=-DSDD_LANES=6 FLOW_LEVEL_SETTINGS=$(SDD6_SETTINGS)

.PHONY: sdd6 sdd6-tree sdd6-rel21-tree sdd6-design

# RTL TREE
# Patches must apply exactly, in the order listed.
$(SDD6_STAMPS)/tree.sha256: FORCE
	$(call respin_stamp,$@,$(RTL_FILES) $(SDD6_PATCHES) sdd6.mk,sdd6 tree)

$(SDD6_TREE)/patched: $(SDD6_STAMPS)/tree.sha256
	rm -rf $(SDD6_TREE)
	mkdir -p $(SDD6_TREE)/rtl $(SDD6_DIR)/logs
	cp $(RTL_FILES) $(SDD6_TREE)/rtl/
	for patch in $(SDD6_PATCHES); do \
	  patch -d $(SDD6_TREE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch >> $(SDD6_DIR)/logs/tree.log \
	    || { echo "MISS $$patch does not apply, see $(SDD6_DIR)/logs/tree.log"; exit 1; }; \
	  echo "applied $$patch" | tee -a $(SDD6_DIR)/logs/tree.log; \
	done
	grep -q '^  parameter int LANES = 6$$' $(SDD6_TREE)/rtl/sdd.sv || { echo "MISS the tree's top is not at LANES = 6"; exit 1; }
	touch $@

sdd6-tree: $(SDD6_TREE)/patched

# RELEASE 2.1 TREE
# The derivative as released in 2.1, without its event link, is the bad input of the event
# checks.
SDD6_REL21_TREE := $(SDD6_DIR)/tree_rel21
SDD6_REL21_PATCHES := $(filter-out sdd6/rtl_event_link.patch sdd6/rtl_weight_run.patch,$(SDD6_PATCHES))

$(SDD6_STAMPS)/tree_rel21.sha256: FORCE
	$(call respin_stamp,$@,$(RTL_FILES) $(SDD6_REL21_PATCHES) sdd6.mk,sdd6 release 2.1 tree)

$(SDD6_REL21_TREE)/patched: $(SDD6_STAMPS)/tree_rel21.sha256
	rm -rf $(SDD6_REL21_TREE)
	mkdir -p $(SDD6_REL21_TREE)/rtl
	cp $(RTL_FILES) $(SDD6_REL21_TREE)/rtl/
	for patch in $(SDD6_REL21_PATCHES); do \
	  patch -d $(SDD6_REL21_TREE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > /dev/null \
	    || { echo "MISS $$patch does not apply to the release 2.1 tree"; exit 1; }; \
	done
	touch $@

sdd6-rel21-tree: $(SDD6_REL21_TREE)/patched

# DESIGN FILE
# The sign-off reads the derivative's RTL from the tree, and runs the project's bench and model
# at six lanes in stepping B's form, since the derivative carries stepping B's function.
define sdd6_design_py
import json, sys
tree, source, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{tree}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["defines"] = design["bench"].get("defines", []) + ["SDD_LANES=6", "SDD_STEPPING_B"]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + ["+test=derivative"]
design["goal"] = {"figure": "bench_pass_cycles", "claimed": None}
json.dump(design, open(target, "w"), indent=2)
endef
export sdd6_design_py

$(SDD6_DIR)/design.json: $(SDD6_TREE)/patched design.json sdd6.mk
	python3 -c "$$sdd6_design_py" $(SDD6_TREE) design.json $@

sdd6-design: $(SDD6_DIR)/design.json

# FLOW
# 'make sdd6' builds the derivative to GDS and its picture; 'make sdd6-TARGET' runs any target
# of the flow, such as sdd6-place or sdd6-check-place, on the derivative.
sdd6: sdd6-tree sdd6-design
	$(SDD6_MAKE) gds picture

sdd6-%: sdd6-tree sdd6-design
	$(SDD6_MAKE) $*
