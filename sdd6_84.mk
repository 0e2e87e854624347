# SPEED GRADE sdd6_84
# sdd6 closed at 84 MHz (specification, section Speed grade of the six-lane derivative). It is
# built from sdd6's patched RTL tree, in a folder of its own, with the grade's settings file,
# which reads sdd6's and then names the grade's functional constraints (core clock at 11.9 ns)
# and limits. Nothing that sdd6 or the steppings build with changes.
SDD6_84_DIR := build/sdd6_84
SDD6_84_PERIOD := 11.9
# A trial builds in a folder of its own from settings of its own, as for sdd6.
SDD6_84_LAYOUT_DIR ?= $(SDD6_84_DIR)
SDD6_84_SETTINGS ?= flow/sdd6_84.tcl
SDD6_84_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SDD6_84_LAYOUT_DIR) RTL_FILES="$(SDD6_RTL)" \
  RESET_RTL_FILES="$(SDD6_RTL)" RESET_DEFINES=-DSDD_LANES=6 FLOW_LEVEL_SETTINGS=$(SDD6_84_SETTINGS) \
  VIEWS_FUNC_SDC=constraints/sdd6_84_func.sdc FROZEN_OUTLINE_SETTINGS="flow/settings.tcl $(SDD6_SETTINGS) $(SDD6_84_SETTINGS)"

.PHONY: sdd6_84 sdd6_84-design

# DESIGN FILE
# sdd6's design file with the core clock at the grade's period, which the sign-off hands the
# bench as +period_ns, and the grade's functional constraints.
define sdd6_84_design_py
import json, sys
period, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
design = json.load(open(source))
clock = design["clocks"][0]
assert clock["port"] == "clk", clock
clock["period_ns"] = clock["target_ns"] = period
design["flow"]["sdc"] = ["constraints/sdd6_84_func.sdc"]
json.dump(design, open(target, "w"), indent=2)
endef
export sdd6_84_design_py

$(SDD6_84_DIR)/design.json: $(SDD6_DIR)/design.json sdd6_84.mk
	@mkdir -p $(dir $@)
	python3 -c "$$sdd6_84_design_py" $(SDD6_84_PERIOD) $< $@

sdd6_84-design: $(SDD6_84_DIR)/design.json

# FLOW
# 'make sdd6_84' builds the grade to GDS and its picture; 'make sdd6_84-TARGET' runs any target
# of the flow on the grade.
sdd6_84: sdd6-tree sdd6_84-design
	$(SDD6_84_MAKE) gds picture

sdd6_84-%: sdd6-tree sdd6_84-design
	$(SDD6_84_MAKE) $*

# SRAM MARGIN
.PHONY: sdd6_84-sram-margin
sdd6_84-sram-margin:
	$(MAKE) --no-print-directory sram-margin BUILD_DIR=$(SDD6_84_DIR) FLOW_LEVEL_SETTINGS=$(SDD6_84_SETTINGS) \
	  SRAM_MARGIN_LEVEL=sdd6_84
