sim_default_goal := $(.DEFAULT_GOAL)

# SIMULATION
# Netlists run from unknown flops with the kit's functional cell models and no timing.
SIM_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS := $(SIM_CELL_DIR)/primitives.v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SIM_CMD = $(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS)
SIM_DIR ?= $(BUILD_DIR)/sim
sim_comma := ,

# $(call simulate,top,log,closing line,files and plusargs) passes only when the simulator
# exits with 0 and the log holds the bench's closing line of a clean run.
simulate = $(SIM_CMD) --top $(1) $(SIM_MODELS) $(4) > $(2) 2>&1 && grep -qx '$(3)' $(2) \
  || { grep -v ' warning: ' $(2) | tail -n 30; echo "failed: $(1), log $(2)"; exit 1; }

# $(call simulate_bad,top,log,expected line,files and plusargs) passes only when the bench
# fails and its log holds the expected line.
simulate_bad = if $(SIM_CMD) --top $(1) $(SIM_MODELS) $(4) > $(2) 2>&1; then \
  grep -v ' warning: ' $(2) | tail -n 30; echo "failed: $(1) passed on a bad input, log $(2)"; exit 1; fi; \
  grep -q '$(3)' $(2) || { grep -v ' warning: ' $(2) | tail -n 30; echo "failed: $(1) did not fail as expected, log $(2)"; exit 1; }

require = @for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: scan-netlist scan-sim scan-sim-cases reset-x-sim reset-x-sim-cases

# SCAN SHIFT
# SCAN_DB picks a later database than placement, such as the final one.
SCAN_DB ?= $(BUILD_DIR)/4_place.odb
SCAN_NETLIST ?= $(basename $(SCAN_DB)).v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SIM_DIR := $(SIM_DIR)/scan

scan-netlist:
	$(call require,$(SCAN_DB) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_SIM_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_NETLIST) $(LAYOUT_CMD) -log $(SCAN_SIM_DIR)/netlist.log \
	  scripts/write_netlist.tcl > /dev/null || { tail -n 20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --output $(SCAN_SIM_DIR)/chains.args

scan-sim: scan-netlist
	$(call simulate,scan_shift_tb,$(SCAN_SIM_DIR)/shift.log,chains: 16 passed$(sim_comma) 0 failed,\
	  $(SCAN_NETLIST) tests/scan_shift_tb.sv -f $(SCAN_SIM_DIR)/chains.args)
	@echo "scan-sim: 16 chains shifted, log $(SCAN_SIM_DIR)/shift.log"

scan-sim-cases: scan-netlist
	python3 tests/cases/scan_flop_bypassed.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain 3 --position 100 --output $(SCAN_SIM_DIR)/flop_bypassed.v
	$(call simulate_bad,scan_shift_tb,$(SCAN_SIM_DIR)/flop_bypassed.log,^chains: 15 passed$(sim_comma) 1 failed$$,\
	  $(SCAN_SIM_DIR)/flop_bypassed.v tests/scan_shift_tb.sv -f $(SCAN_SIM_DIR)/chains.args)
	@grep -q '^scan shift: chain 3 length .* FAIL$$' $(SCAN_SIM_DIR)/flop_bypassed.log \
	  || { echo "scan-sim-cases: chain 3 was not the chain that failed"; exit 1; }
	@echo "scan-sim-cases: the bypassed flop on chain 3 was caught, log $(SCAN_SIM_DIR)/flop_bypassed.log"

# RESET X
RESET_SIM_DIR := $(SIM_DIR)/reset_x
RESET_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_NETLIST ?= $(BUILD_DIR)/1_synth.v
# A level at another LANES names it, such as -DSDD_LANES=6, so that the bench uses its SRAM 9 map.
RESET_DEFINES ?=

reset-x-sim:
	$(call require,$(RESET_RTL_FILES) $(RESET_NETLIST))
	@mkdir -p $(RESET_SIM_DIR)
	$(call simulate,reset_x_tb,$(RESET_SIM_DIR)/rtl.log,signals: 5 passed$(sim_comma) 0 failed,\
	  $(RESET_DEFINES) $(RESET_RTL_FILES) tests/reset_x_tb.sv)
	$(call simulate,reset_x_tb,$(RESET_SIM_DIR)/synth.log,signals: 5 passed$(sim_comma) 0 failed,\
	  $(RESET_DEFINES) $(RESET_NETLIST) tests/reset_x_tb.sv)
	@echo "reset-x-sim: RTL and $(RESET_NETLIST) clean, logs in $(RESET_SIM_DIR)"

reset-x-sim-cases:
	$(call require,$(RESET_NETLIST))
	@mkdir -p $(RESET_SIM_DIR)
	python3 tests/cases/reset_removed.py --netlist $(RESET_NETLIST) --flop 'u_ahb.status_events[0]' \
	  --output $(RESET_SIM_DIR)/reset_removed.v
	$(call simulate_bad,reset_x_tb,$(RESET_SIM_DIR)/reset_removed.log,^reset x: .*: irq is ,\
	  $(RESET_DEFINES) $(RESET_SIM_DIR)/reset_removed.v tests/reset_x_tb.sv)
	@echo "reset-x-sim-cases: the flop without reset was caught, log $(RESET_SIM_DIR)/reset_removed.log"

# Included ahead of the first target, this file must not take over the default goal.
.DEFAULT_GOAL := $(sim_default_goal)

# BENCH PROBES
# Two testbench runs with +strict hold the decoder to what a user would expect where the specified
# method itself falls short. They fail today and stay as listed misses, outside CI.
PROBE_DIR := $(SIM_DIR)/probes
.PHONY: bench-probes
bench-probes:
	@mkdir -p $(PROBE_DIR)
	@status=0; for run in tracking crosstalk; do \
	  $(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(RESET_RTL_FILES) tb/sdd_model_pkg.sv tb/sdd_tb.sv \
	    +test=$$run +strict +period_ns=12.82 > $(PROBE_DIR)/$$run.log 2>&1 || status=1; \
	  echo "bench-probes: $$run +strict, $$(grep -c 'BENCH FAIL' $(PROBE_DIR)/$$run.log) failed checks, log $(PROBE_DIR)/$$run.log"; \
	done; exit $$status

# STEPPING B ON THE RTL OF STEPPING A
# The bench's stepping run as stepping B reads ID and wants version 2, so on the RTL of stepping A
# it must fail on that check.
STEPPING_CASE_LOG := $(SIM_DIR)/stepping_b_on_a.log
.PHONY: stepping-id-case
stepping-id-case:
	@mkdir -p $(SIM_DIR)
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(RESET_RTL_FILES) tb/sdd_model_pkg.sv tb/sdd_tb.sv \
	  +test=stepping +stepping=B +period_ns=12.82 > $(STEPPING_CASE_LOG) 2>&1; \
	if grep -qx 'BENCH PASS' $(STEPPING_CASE_LOG); then echo "failed: the stepping B run passed on stepping A"; exit 1; fi; \
	grep -q '^BENCH FAIL .*: ID reads 5dd001[0-9a-f][0-9a-f], where stepping B wants 5dd0 in bits 31:16 and version 2$$' \
	  $(STEPPING_CASE_LOG) || { echo "failed: the stepping B run on stepping A did not fail on ID, log $(STEPPING_CASE_LOG)"; exit 1; }
	@echo "stepping-id-case: the stepping B run fails on the RTL of stepping A: $$(grep -m 1 'ID reads' $(STEPPING_CASE_LOG))"

# MODEL SELF-CHECK
.PHONY: model-check
model-check:
	@mkdir -p $(SIM_DIR)
	$(SIM_TOOL) sim tb/sdd_model_pkg.sv tests/model_check.sv --top model_check --seed 1 --threads 1 \
	  > $(SIM_DIR)/model_check.log 2>&1 || { tail -n 20 $(SIM_DIR)/model_check.log; exit 1; }
	@grep -E '^model check: [0-9]+ passed, 0 failed$$' $(SIM_DIR)/model_check.log

# SIX-LANE WORKLOAD BELOW THE RATE
# The derivative's sustained workload at 260-cycle spacing, the rate of the eight-lane block, must
# fail on pass_cycles, because every held first pass then ends late. Its 256-cycle pass still
# keeps up with 260-cycle sets, so no set is dropped there, and the workload at 250 must also
# fail on dropped_sets, since a pass longer than the spacing builds a backlog.
SDD6_BENCH_INPUTS = $(shell python3 -c 'import json; d = json.load(open("build/sdd6/design.json")); \
  print(" ".join(["-D" + x for x in d["bench"]["defines"]] + d["files"] + d["bench"]["files"]))')
sdd6_goal_dropped := dropped_sets [1-9][0-9]*, where the goal is 0
sdd6_goal_pass := pass_cycles [0-9]*, where the goal is at most 278

# $(call sdd6_spacing_case,spacing,goals) passes only when the workload fails on each goal.
define sdd6_spacing_case
	@mkdir -p build/sdd6/sim
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(SDD6_BENCH_INPUTS) \
	  +test=workload +spacing=$(1) +period_ns=12.82 > build/sdd6/sim/workload_spacing_$(1).log 2>&1; \
	log=build/sdd6/sim/workload_spacing_$(1).log; \
	if grep -qx 'BENCH PASS' $$log; then echo "failed: the workload at $(1)-cycle spacing passed, log $$log"; exit 1; fi; \
	for goal in $(2); do \
	  grep -q "^BENCH FAIL .*: $$goal\$$" $$log || { \
	    echo "failed: the workload at $(1)-cycle spacing did not fail on $${goal%% *}, log $$log"; exit 1; }; \
	done; \
	echo "sdd6-spacing-case: the workload at $(1)-cycle spacing fails with $$(grep -o '[a-z_]*sets [0-9]*,\|pass_cycles [0-9]*,' $$log | tr -d , | paste -sd ' ')"
endef

.PHONY: sdd6-spacing-case
sdd6-spacing-case: sdd6-design
	$(call sdd6_spacing_case,260,'$(sdd6_goal_pass)')
	$(call sdd6_spacing_case,250,'$(sdd6_goal_dropped)' '$(sdd6_goal_pass)')

# CLEAR OF PERF_DECISION AGAINST A SLIP
# In stepping B a slip at the symbol end in the cycle of a clear of PERF_DECISION leaves SLIP_SEEN
# set. The bad input is stepping B's RTL with the clear gating the slip term, so the clear wins.
# The bench's stepping run passes on stepping B and must fail on the bad input exactly where a
# clear meets the slip in its own cycle. A monitor beside the bench prints each cycle in which the
# sequencer takes a clear together with a symbol end that slipped, and what the cycle left: on
# stepping B the bit set and the figure cleared, on the bad input both cleared. The bench ends
# with $finish after its verdict, so the simulator exits with 0 either way and the verdict is read
# from the log.
PERF_CLEAR_DIR ?= $(SIM_DIR)/perf_clear
PERF_CLEAR_TREE = $(PERF_CLEAR_DIR)/tree
PERF_CLEAR_PATCHES = $(STEPPING_B_RTL_PATCHES)
PERF_CLEAR_RTL = $(patsubst rtl/%,$(PERF_CLEAR_TREE)/rtl/%,$(RESET_RTL_FILES))
PERF_CLEAR_BAD_RTL = $(subst $(PERF_CLEAR_TREE)/rtl/sdd_seq.sv,$(PERF_CLEAR_DIR)/sdd_seq_clear_wins.sv,$(PERF_CLEAR_RTL))
PERF_CLEAR_RUN := tb/sdd_model_pkg.sv tb/sdd_tb.sv --top perf_clear_monitor tests/cases/perf_clear_monitor.sv \
  +test=stepping +stepping=B +period_ns=12.82
perf_clear_miss := ^BENCH FAIL .*: no clear met the slip in its own cycle and left SLIP_SEEN set$$
perf_clear_met := ^perf clear monitor: clear met a slip at the symbol end
.PHONY: perf-clear-order-case

perf-clear-order-case:
	rm -rf $(PERF_CLEAR_DIR)
	mkdir -p $(PERF_CLEAR_TREE)
	cp -r rtl $(PERF_CLEAR_TREE)/
	for patch in $(PERF_CLEAR_PATCHES); do \
	  patch -d $(PERF_CLEAR_TREE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(call simulate,sdd_tb,$(PERF_CLEAR_DIR)/stepping_b.log,BENCH PASS,$(PERF_CLEAR_RTL) $(PERF_CLEAR_RUN))
	grep -q '$(perf_clear_met) .*SLIP_SEEN 1, figure 0$$' $(PERF_CLEAR_DIR)/stepping_b.log \
	  || { echo "failed: no clear met a slip with SLIP_SEEN left set on stepping B, log $(PERF_CLEAR_DIR)/stepping_b.log"; exit 1; }
	! grep '$(perf_clear_met)' $(PERF_CLEAR_DIR)/stepping_b.log | grep -v 'SLIP_SEEN 1, figure 0$$'
	@grep -E '$(perf_clear_met)|clears across the symbol end' $(PERF_CLEAR_DIR)/stepping_b.log
	sed 's/end else if (decide_done && dec_slip != 8.d0) begin/end else if (decide_done \&\& dec_slip != 8'"'"'d0 \&\& !clear_perf_decision) begin/' \
	  $(PERF_CLEAR_TREE)/rtl/sdd_seq.sv > $(PERF_CLEAR_DIR)/sdd_seq_clear_wins.sv
	! cmp -s $(PERF_CLEAR_TREE)/rtl/sdd_seq.sv $(PERF_CLEAR_DIR)/sdd_seq_clear_wins.sv
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(PERF_CLEAR_BAD_RTL) $(PERF_CLEAR_RUN) > $(PERF_CLEAR_DIR)/clear_wins.log 2>&1; \
	if grep -qx 'BENCH PASS' $(PERF_CLEAR_DIR)/clear_wins.log; then \
	  echo "failed: the stepping run passed with the clear winning, log $(PERF_CLEAR_DIR)/clear_wins.log"; exit 1; fi; \
	grep -q '$(perf_clear_miss)' $(PERF_CLEAR_DIR)/clear_wins.log || { grep -v ' warning: ' $(PERF_CLEAR_DIR)/clear_wins.log | tail -n 30; \
	  echo "failed: the stepping run did not fail on the clear that meets the slip, log $(PERF_CLEAR_DIR)/clear_wins.log"; exit 1; }
	grep -q '$(perf_clear_met) .*SLIP_SEEN 0, figure 0$$' $(PERF_CLEAR_DIR)/clear_wins.log \
	  || { echo "failed: the monitor saw no clear winning over a slip, log $(PERF_CLEAR_DIR)/clear_wins.log"; exit 1; }
	@grep -E '$(perf_clear_met)|clears across the symbol end|^BENCH FAIL' $(PERF_CLEAR_DIR)/clear_wins.log
	@echo "perf-clear-order-case: stepping B with the clear winning fails the stepping run, log $(PERF_CLEAR_DIR)/clear_wins.log"

# WEIGHT RUN
# The weight run's bench on stepping B's RTL and on the derivative's at both core periods, each
# a target of its own so that 'make -k' runs all three. The bench takes seconds, so it keeps to
# two threads.
WEIGHT_RUN_DIR = $(SIM_DIR)/weight_run
WEIGHT_RUN_BENCH := tb/sdd_model_pkg.sv tests/weight_run_tb.sv
WEIGHT_RUN_B_RTL = $(patsubst rtl/%,$(RESPIN_TREE)/rtl/%,$(RESET_RTL_FILES))
WEIGHT_RUN_SDD6_INPUTS = $(shell python3 -c 'import json; d = json.load(open("$(SDD6_DIR)/design.json")); \
  print(" ".join(["-D" + x for x in d["bench"]["defines"]] + d["files"]))')
weight_run_miss := ^weight-run case 1: symbol B pen [0-3] centroid row [0-9]*$(sim_comma) expected [0-9]*$$
.PHONY: weight-run-case weight-run-case-b weight-run-case-sdd6 weight-run-case-sdd6_84 weight-run-erratum
weight-run-case weight-run-case-b weight-run-case-sdd6 weight-run-case-sdd6_84 weight-run-erratum: THREADS = 2

weight-run-case: weight-run-case-b weight-run-case-sdd6 weight-run-case-sdd6_84

weight-run-case-b: respin-tree
	@mkdir -p $(WEIGHT_RUN_DIR)
	$(call simulate,weight_run_tb,$(WEIGHT_RUN_DIR)/stepping_b.log,BENCH PASS,\
	  -DSDD_STEPPING_B $(WEIGHT_RUN_B_RTL) $(WEIGHT_RUN_BENCH) +period_ns=12.82)
	@grep '^weight-run case [0-9]*: [pF]' $(WEIGHT_RUN_DIR)/stepping_b.log

weight-run-case-sdd6: sdd6-design
	@mkdir -p $(WEIGHT_RUN_DIR)
	$(call simulate,weight_run_tb,$(WEIGHT_RUN_DIR)/sdd6.log,BENCH PASS,\
	  $(WEIGHT_RUN_SDD6_INPUTS) $(WEIGHT_RUN_BENCH) +period_ns=12.82)
	@grep '^weight-run case [0-9]*: [pF]' $(WEIGHT_RUN_DIR)/sdd6.log

weight-run-case-sdd6_84: sdd6-design
	@mkdir -p $(WEIGHT_RUN_DIR)
	$(call simulate,weight_run_tb,$(WEIGHT_RUN_DIR)/sdd6_84.log,BENCH PASS,\
	  $(WEIGHT_RUN_SDD6_INPUTS) $(WEIGHT_RUN_BENCH) +period_ns=11.9)
	@grep '^weight-run case [0-9]*: [pF]' $(WEIGHT_RUN_DIR)/sdd6_84.log

# Stepping A keeps the fault, so the bench must fail there, first on a centroid of the reported
# case, while the control case passes.
weight-run-erratum:
	@mkdir -p $(WEIGHT_RUN_DIR)
	$(call simulate_bad,weight_run_tb,$(WEIGHT_RUN_DIR)/stepping_a.log,$(weight_run_miss),\
	  $(RESET_RTL_FILES) $(WEIGHT_RUN_BENCH) +period_ns=12.82)
	@grep -q '^BENCH FAIL weight-run case 1: symbol B pen [0-3] centroid row ' $(WEIGHT_RUN_DIR)/stepping_a.log \
	  || { echo "failed: the first miss on stepping A is not a centroid of case 1, log $(WEIGHT_RUN_DIR)/stepping_a.log"; exit 1; }
	@grep -q '^weight-run case 4: pass, ' $(WEIGHT_RUN_DIR)/stepping_a.log \
	  || { echo "failed: the control case failed on stepping A, log $(WEIGHT_RUN_DIR)/stepping_a.log"; exit 1; }
	@grep '^weight-run case [0-9]*: [pF]' $(WEIGHT_RUN_DIR)/stepping_a.log
	@echo "weight-run-erratum: stepping A fails the reported case: $$(grep -m 1 '$(weight_run_miss)' $(WEIGHT_RUN_DIR)/stepping_a.log)"
