# SEVEN LANES
# The top module sdd at LANES = 7, which the specification allows but no product uses. Its tree is
# the six-lane derivative's (same patches, stepping B's function and the host interface's fixes)
# with the top's lane count raised to 7 in the build folder, so that the bench and the model run
# at seven lanes, with the last lane's two electrodes beyond 95. There is no layout.
LANES7_DIR := build/lanes7
LANES7_TREE := $(LANES7_DIR)/tree
LANES7_RTL := $(addprefix $(LANES7_TREE)/,$(RTL_FILES))
LANES7_TESTS := workload crosstalk tracking acquisition edges fifo framing host resets config stepping \
  derivative

.PHONY: lanes7-tree lanes7-design lanes7-bench lanes7-rate lanes7-beyond-case lanes7-reset-sweeps

# RTL TREE
# The patches are the derivative's and must apply exactly. The lane count is then edited in the
# copy, and the edit must find the derivative's line.
$(LANES7_DIR)/stamps/tree.sha256: FORCE
	$(call respin_stamp,$@,$(RTL_FILES) $(SDD6_PATCHES) tools/lanes7.mk,lanes7 tree)

$(LANES7_TREE)/patched: $(LANES7_DIR)/stamps/tree.sha256
	rm -rf $(LANES7_TREE)
	mkdir -p $(LANES7_TREE)/rtl $(LANES7_DIR)/logs
	cp $(RTL_FILES) $(LANES7_TREE)/rtl/
	for patch in $(SDD6_PATCHES); do \
	  patch -d $(LANES7_TREE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch >> $(LANES7_DIR)/logs/tree.log \
	    || { echo "MISS $$patch does not apply, see $(LANES7_DIR)/logs/tree.log"; exit 1; }; \
	  echo "applied $$patch" | tee -a $(LANES7_DIR)/logs/tree.log; \
	done
	grep -qx '  parameter int LANES = 6' $(LANES7_TREE)/rtl/sdd.sv \
	  || { echo "MISS the tree's top has no line 'parameter int LANES = 6' to edit"; exit 1; }
	sed -i 's/^  parameter int LANES = 6$$/  parameter int LANES = 7/' $(LANES7_TREE)/rtl/sdd.sv
	test "$$(grep -cx '  parameter int LANES = 7' $(LANES7_TREE)/rtl/sdd.sv)" = 1 \
	  || { echo "MISS the tree's top is not at LANES = 7"; exit 1; }
	touch $@

lanes7-tree: $(LANES7_TREE)/patched

# DESIGN FILE
# The derivative's generator with the lane define changed, so that the bench and the model take
# seven lanes.
$(LANES7_DIR)/design.json: $(LANES7_TREE)/patched design.json sdd6.mk tools/lanes7.mk
	python3 -c "$$sdd6_design_py" $(LANES7_TREE) design.json $@.six
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  defines = d["bench"]["defines"]; assert defines.count("SDD_LANES=6") == 1, defines; \
	  d["bench"]["defines"] = ["SDD_LANES=7" if x == "SDD_LANES=6" else x for x in defines]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $@.six $@
	rm -f $@.six

lanes7-design: $(LANES7_DIR)/design.json

# BENCH
# Every run of the bench with the design file's RTL, defines and bench files, one log a run. All
# runs are made, and the target fails if any lacks the closing line of a clean run.
LANES7_INPUTS = $(shell python3 -c 'import json; d = json.load(open("$(LANES7_DIR)/design.json")); \
  print(" ".join(["-D" + x for x in d["bench"]["defines"]] + d["files"] + d["bench"]["files"]))')
LANES7_SIM = $(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(LANES7_INPUTS)

lanes7-bench: lanes7-design
	@mkdir -p $(LANES7_DIR)/sim
	@status=0; for test in $(LANES7_TESTS); do \
	  log=$(LANES7_DIR)/sim/$$test.log; start=$$(date +%s); \
	  $(LANES7_SIM) +test=$$test +period_ns=12.82 > $$log 2>&1; code=$$?; \
	  if [ $$code = 0 ] && grep -qx 'BENCH PASS' $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "lanes7-bench: $$test $$verdict, $$(grep -c '^BENCH FAIL' $$log) failed checks, $$(( $$(date +%s) - start )) s, log $$log"; \
	done; \
	lone=$$(sed -n 's/^note .*: lone set: PERF_SET \([0-9]*\)$$/\1/p' $(LANES7_DIR)/sim/host.log); \
	echo "lanes7-bench: lone set's PERF_SET $${lone:-missing}, a pass of $$(( $${lone:-0} - 13 )) cycles, log $(LANES7_DIR)/sim/host.log"; \
	test "$$lone" = $$(( 13 + 16 * 14 )) || { echo "failed: a lone set's figure is not 13 + 16 x EPL at EPL = 14"; status=1; }; \
	echo "lanes7-bench: workload at the rate's spacing: $$(grep '^FIGURE' $(LANES7_DIR)/sim/workload.log | cut -d ' ' -f 2- | paste -sd ',' | sed 's/,/, /g')"; \
	exit $$status

# RATE
# The sustained workload at the closest spacing found must pass, with no set dropped and every
# pass ended within the spacing. One cycle closer it must fail on pass_cycles, because the first
# pass of each symbol, held for the symbol end, then ends after the next set's first beat.
# set_cycles is the largest PERF_SET of a run, a last set's figure included.
LANES7_SPACING := 245
LANES7_CLOSER := $(shell echo $$(( $(LANES7_SPACING) - 1 )))

# $(call lanes7_workload,spacing) runs the sustained workload into its own log.
lanes7_workload = $(LANES7_SIM) +test=workload +spacing=$(1) +period_ns=12.82 \
  > $(LANES7_DIR)/sim/workload_spacing_$(1).log 2>&1
lanes7_log = $(LANES7_DIR)/sim/workload_spacing_$(1).log
lanes7_figure = $$(sed -n 's/^FIGURE $(2) //p' $(call lanes7_log,$(1)))
lanes7_set_cycles = $$(sed -n 's/^note .*: PERF_SET \([0-9]*\) for its last set$$/\1/p; s/^FIGURE pass_cycles //p' \
  $(call lanes7_log,$(1)) | sort -n | tail -n 1)
lanes7_figures = set_cycles $(call lanes7_set_cycles,$(1)), pass_cycles $(call lanes7_figure,$(1),pass_cycles), $\
  decision_cycles $(call lanes7_figure,$(1),decision_cycles), dropped_sets $(call lanes7_figure,$(1),dropped_sets), $\
  sustained_sets $(call lanes7_figure,$(1),sustained_sets)
lanes7_clean = grep -qx 'BENCH PASS' $(call lanes7_log,$(1)) || { grep '^BENCH FAIL' $(call lanes7_log,$(1)) | head; \
  echo "failed: the workload at $(1)-cycle spacing, log $(call lanes7_log,$(1))"; exit 1; }

lanes7-rate: lanes7-design
	@mkdir -p $(LANES7_DIR)/sim
	@$(call lanes7_workload,$(LANES7_SPACING)); $(call lanes7_clean,$(LANES7_SPACING))
	@echo "lanes7-rate: $(LANES7_SPACING)-cycle spacing passes with" \
	  "$(call lanes7_figures,$(LANES7_SPACING)), log $(call lanes7_log,$(LANES7_SPACING))"
	@$(call lanes7_workload,$(LANES7_CLOSER)); log=$(call lanes7_log,$(LANES7_CLOSER)); \
	if grep -qx 'BENCH PASS' $$log; then echo "failed: the workload at $(LANES7_CLOSER)-cycle spacing passed, log $$log"; exit 1; fi; \
	grep -q '^BENCH FAIL .*: pass_cycles [0-9]* at $(LANES7_CLOSER)-cycle spacing, where the goal is at most the spacing$$' $$log \
	  || { grep '^BENCH FAIL' $$log | head; echo "failed: the workload at $(LANES7_CLOSER)-cycle spacing did not fail on pass_cycles, log $$log"; exit 1; }; \
	echo "lanes7-rate: $(LANES7_CLOSER)-cycle spacing fails as it must, on $$(grep -c '^BENCH FAIL .*: ' $$log) check:" \
	  "$$(grep -m 1 '^BENCH FAIL .*pass_cycles' $$log | sed 's/^BENCH FAIL [0-9.]* ns: //'); $(call lanes7_figures,$(LANES7_CLOSER)), log $$log"

# ELECTRODES BEYOND 95
# A copy of the tree whose ingress gives lane 6's electrodes 96 and 97 the samples of electrodes 0
# and 1 instead of 0. The host's weight of 63 there must then move the metrics away from the
# model's, and the edges run must fail on the first report.
LANES7_BEYOND := $(LANES7_DIR)/beyond
define lanes7_beyond_py
import sys
path = sys.argv[1]
text = open(path).read()
edits = [("if (e < EPL && lane * EPL + e < 96) begin : g_sample", "if (e < EPL) begin : g_sample"),
         ("store[h][8*(lane*EPL + e) +: 8]", "store[h][8*((lane*EPL + e) % 96) +: 8]")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"MISS the ingress has no single line with '{old}' to edit")
    text = text.replace(old, new)
open(path, "w").write(text)
endef
export lanes7_beyond_py

lanes7-beyond-case: lanes7-design
	@rm -rf $(LANES7_BEYOND) && mkdir -p $(LANES7_BEYOND)/rtl
	@cp $(LANES7_RTL) $(LANES7_BEYOND)/rtl/
	@python3 -c "$$lanes7_beyond_py" $(LANES7_BEYOND)/rtl/sdd_ingress.sv
	@log=$(LANES7_BEYOND)/edges.log; \
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(subst $(LANES7_TREE)/rtl/,$(LANES7_BEYOND)/rtl/,$(LANES7_INPUTS)) \
	  +test=edges +period_ns=12.82 > $$log 2>&1; \
	if grep -qx 'BENCH PASS' $$log; then echo "failed: the edges run passed with samples beyond electrode 95, log $$log"; exit 1; fi; \
	grep -q '^BENCH FAIL .*: report 0 differs (got/expected): metric ' $$log \
	  || { grep '^BENCH FAIL' $$log | head; echo "failed: the edges run did not fail on the first report, log $$log"; exit 1; }; \
	echo "lanes7-beyond-case: samples at electrodes 96 and 97 were caught: $$(grep -m 1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL [0-9.]* ns: //;s/; expected.*//'), log $$log"

# RESET SWEEPS
# The core and fabric sweeps at seven lanes, judged as the reset sweeps of the other levels: a run
# passes only when the simulator exits with 0, the bench closes clean and no sweep point failed.
# Each failed assertion is printed with the sweep point it fell in.
lanes7-reset-sweeps: lanes7-design
	@mkdir -p $(LANES7_DIR)/sweep
	@status=0; for kind in core fabric; do \
	  log=$(LANES7_DIR)/sweep/$$kind.log; start=$$(date +%s); \
	  $(LANES7_SIM) +test=$$kind-reset-sweep +period_ns=12.82 +limit_ns=200000000 > $$log 2>&1; run=$$?; \
	  grep -qx 'BENCH PASS' $$log || run=1; \
	  grep -q "^sweep: $$kind reset, [0-9]* points, 0 failed\$$" $$log || run=1; \
	  if [ $$run = 0 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "lanes7-reset-sweeps: $$(grep -m 1 '^sweep: ' $$log || echo "sweep: $$kind reset, no summary"),"\
	    "$$(grep -c '^BENCH FAIL\|concurrent assertion failed' $$log) failed checks, $$(( $$(date +%s) - start )) s, $$verdict, log $$log"; \
	  awk '/concurrent assertion failed/ { failed = 1 } /Scope:/ && failed { name = $$NF } \
	    /^sweep point / && failed { sub(/:.*/, "", $$0); print "lanes7-reset-sweeps: " name " failed in " $$0; failed = 0 }' $$log; \
	done; exit $$status
