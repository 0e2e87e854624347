.PHONY: mutant-proofs mutant-proof-cases mutant-table-check

# MUTANT PROOFS
# Each row of the table is a mutant that the sign-off command left alive. Its unit, or the
# row's wrapper around it, is built twice with one synthesis command, from the RTL and from the
# mutated copy, and the checker must prove both netlists equal to the reference of the unmutated
# RTL. The run of the unmutated netlist shows that the job itself can pass. Only exit 0 passes,
# since exit 2 (no answer) is no proof.
#
# Every run starts from a reset of all reset ports of the unit. Later resets are free, and each is
# released in step with its clock (race: hold), as the fabric and the reset synchronizer release
# them. A row's wrapper can add the reset rule, which holds each reset for three cycles of both
# clocks as the specification requires, and the answer rule of the core (see the wrapper's writer). The ports in the row's held column (scan_en) stay low: the sign-off command's mutant check
# also sets aside a mutant that shows only in scan mode.
MUTANT_TABLE ?= tests/mutants/survivors.csv
MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANT_ROOT = $(shell mkdir -p $(MUTANT_DIR) && readlink -f $(MUTANT_DIR))
MUTANT_NAMES = $(shell python3 scripts/mutant_copy.py --table $(MUTANT_TABLE) --names)
MUTANT_COPY = python3 scripts/mutant_copy.py --table $(MUTANT_TABLE)
MUTANT_JOB := tools/mutant_job.yaml.in
MUTANT_RESET_CYCLES := 3
MUTANT_WALL_S ?= 1800

# $(call mutant_field,name,column) reads one field of a row.
mutant_field = $(shell $(MUTANT_COPY) --name $(1) --field $(2))
mutant_map = $(subst @, ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach port,$(1),$(port):@0)))

# A row with a wrapper is proved through it. The wrapper is written while the recipe is expanded,
# so it lies beside the run folder, which the recipe empties first.
mutant_run = $(MUTANT_ROOT)/$*
mutant_file = $(call mutant_field,$*,file)
mutant_wrap = $(shell $(MUTANT_COPY) --name $* --wrapper $(MUTANT_ROOT)/wrappers/$*)
mutant_top = $(firstword $(mutant_wrap))
mutant_extra = $(if $(word 2,$(mutant_wrap)),tests/mutants/sdd_reset_rule.sv $(word 2,$(mutant_wrap)))

# $(call mutant_synth,run folder,top,files) synthesizes the top with its inner stages as hints.
define mutant_synth
	mkdir -p $(1)/in/stages
	cp $(mutant_run)/ref/ref.v $(mutant_run)/ref/ref.v.boxes $(1)/in/
	$(SYNTH_TOOL) --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity --threads $(THREADS) \
	  --stages $(1)/in/stages -o $(1)/in/netlist.v $(3) > $(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; exit 1; }
endef

# $(call mutant_check,run folder,top,expected outcome) runs the checker and judges it.
define mutant_check
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(call mutant_field,$*,clocks))|" \
	  -e "s|@RESETS@|$(call mutant_map,$(call mutant_field,$*,resets))|" \
	  -e "s|@CONSTANTS@|$(call mutant_map,$(call mutant_field,$*,held))|" \
	  -e "s|@RESET_CYCLES@|$(MUTANT_RESET_CYCLES)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL_S@|$(MUTANT_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	  $(MUTANT_JOB) > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; echo $$? > $(1)/exit_code
	$(EQUIV_JUDGE) --run "mutant $*, $(notdir $(1))" --exit-code $$(cat $(1)/exit_code) \
	  --report $(1)/report.json --log $(1)/eqcheck.out --reference $(1)/in/ref.v --netlist $(1)/in/netlist.v \
	  --top $(2) --expect $(3) > $(1)/summary.txt; status=$$?; cat $(1)/summary.txt; \
	  test $$status -eq 0 || { echo "log: $(1)/eqcheck.out"; exit 1; }
endef

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))

mutant-proof-%: $(SRAM_VIEWS) FORCE
	test -n "$(mutant_top)" || { echo "mutant $*: no top to prove"; exit 1; }
	rm -rf $(mutant_run)
	mkdir -p $(mutant_run)/ref
	$(SYNTH_TOOL) ref --top $(mutant_top) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(mutant_run)/ref/ref.v \
	  --findings $(mutant_run)/ref/ref.findings $(RTL_FILES) $(mutant_extra) > $(mutant_run)/ref/ref.log 2>&1 \
	  || { tail -n 20 $(mutant_run)/ref/ref.log; exit 1; }
	$(call mutant_synth,$(mutant_run)/unmutated,$(mutant_top),$(RTL_FILES) $(mutant_extra))
	$(call mutant_check,$(mutant_run)/unmutated,$(mutant_top),equivalent)
	$(MUTANT_COPY) --name $* --output $(mutant_run)/src --files $(RTL_FILES) > $(mutant_run)/files.txt
	diff $(mutant_file) $(mutant_run)/src/$(notdir $(mutant_file)) > $(mutant_run)/mutation.diff; test $$? -eq 1
	$(call mutant_synth,$(mutant_run)/mutated,$(mutant_top),$$(cat $(mutant_run)/files.txt) $(mutant_extra))
	$(call mutant_check,$(mutant_run)/mutated,$(mutant_top),equivalent)

# BAD INPUT
# A mutant that the testbench catches must make the proof target fail, on a proven difference
# (exit 1) in the mutated run after the unmutated run of its unit has passed.
MUTANT_CASE_TABLE := tests/cases/mutant_observable.csv

mutant-proof-cases: $(SRAM_VIEWS)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mutant-proofs MUTANT_TABLE=$(MUTANT_CASE_TABLE) > $(MUTANT_ROOT)/cases.log 2>&1
	grep -q ', unmutated: PASS' $(MUTANT_ROOT)/cases.log
	grep -q ', mutated: MISS eqcheck exited with 1, not 0' $(MUTANT_ROOT)/cases.log
	grep -q ', mutated: FAIL verdict NOT-EQUIVALENT' $(MUTANT_ROOT)/cases.log \
	  || { tail -n 20 $(MUTANT_ROOT)/cases.log; echo "mutant-proof-cases: the failure was not a proven difference"; exit 1; }
	@grep ', mutated: FAIL' $(MUTANT_ROOT)/cases.log
	@echo "mutant-proof-cases: the observable mutant failed the proof target, log $(MUTANT_DIR)/cases.log"

# SURVIVORS OF A SIGN-OFF RUN
# MUTANTS_CSV names the list that a run of the mutants check wrote.
mutant-table-check:
	$(MUTANT_COPY) --survivors $(MUTANTS_CSV)

# ANSWER SLIP PROBE
# The host interface alone, with both resets released in every order and phase at the specified
# clock periods, must answer each access with its own answer. The bad input removes the host
# side's wait for the previous handshake to return to zero.
SLIP_DIR := $(SIM_DIR)/slip
SLIP_RTL := rtl/sdd_ahb.sv rtl/sdd_sync.sv rtl/sdd_clock_gate.sv
.PHONY: slip-probe slip-probe-case

slip-probe:
	@mkdir -p $(SLIP_DIR)
	$(call simulate,ahb_slip_tb,$(SLIP_DIR)/probe.log,BENCH PASS,$(SLIP_RTL) tests/ahb_slip_tb.sv)
	@grep '^slip probe:' $(SLIP_DIR)/probe.log

slip-probe-case:
	@mkdir -p $(SLIP_DIR)
	sed "s/end else if (acc_ack_sync == 2'b00) begin/end else if (1'b1) begin/" rtl/sdd_ahb.sv > $(SLIP_DIR)/sdd_ahb_no_wait.sv
	! cmp -s rtl/sdd_ahb.sv $(SLIP_DIR)/sdd_ahb_no_wait.sv
	$(call simulate_bad,ahb_slip_tb,$(SLIP_DIR)/no_wait.log,^slip probe: core period .* [1-9][0-9]* slips,\
	  $(SLIP_DIR)/sdd_ahb_no_wait.sv rtl/sdd_sync.sv rtl/sdd_clock_gate.sv tests/ahb_slip_tb.sv)
	@grep '^slip probe:' $(SLIP_DIR)/no_wait.log

# SIX-LANE SURVIVORS
# The survivors of the derivative's mutants check get the same proofs as the base's, on the
# derivative's patched RTL. The rows name the files of that tree, and SDD6_MUTANT_BUILD takes the
# runs.
SDD6_MUTANT_TABLE := tests/mutants/sdd6_survivors.csv
SDD6_MUTANT_BUILD ?= build/sdd6
sdd6_mutant_make = $(MAKE) --no-print-directory BUILD_DIR=$(SDD6_MUTANT_BUILD) RTL_FILES="$(SDD6_RTL)" \
  MUTANT_TABLE=$(SDD6_MUTANT_TABLE)
.PHONY: sdd6-mutant-proofs sdd6-mutant-pdr

sdd6-mutant-proofs: sdd6-tree
	$(sdd6_mutant_make) -k mutant-proofs

sdd6-mutant-pdr: sdd6-tree
	$(sdd6_mutant_make) mutant-pdr
