# RESET SWEEPS
# Core and fabric resets at points across a symbol of traffic, each alone, at the minimum length
# and a longer one, run as the bench's sweep tests outside the sign-off's bench. Stepping A runs
# the design file's RTL, stepping B the RTL and bench of the respin's patches, and sdd6 the
# derivative's design file. sdd6_84 runs sdd6's design file with clk at the speed grade's
# 11.9 ns, the other levels at 12.82 ns. Each run keeps its log, and the target fails when any
# run fails.
SWEEP_DIR := build/sweep
SWEEP_KINDS := core fabric
SWEEP_LEVELS := sdd sdd_respin sdd6 sdd6_84
SWEEP_LIMIT_NS := 200000000
SWEEP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SWEEP_RESPIN_TREE := $(SWEEP_DIR)/respin
SWEEP_RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))

sweep_inputs_sdd = $(SWEEP_RTL) tb/sdd_model_pkg.sv tb/sdd_tb.sv
sweep_inputs_sdd_respin = $(addprefix $(SWEEP_RESPIN_TREE)/,$(SWEEP_RTL) tb/sdd_model_pkg.sv tb/sdd_tb.sv)
sweep_inputs_sdd6 = $(SDD6_BENCH_INPUTS)
sweep_inputs_sdd6_84 = $(SDD6_BENCH_INPUTS)

sweep_period_sdd := 12.82
sweep_period_sdd_respin := 12.82
sweep_period_sdd6 := 12.82
sweep_period_sdd6_84 := $(SDD6_84_PERIOD)

.PHONY: reset-sweeps reset-sweep-case sweep-respin-tree

# $(call sweep_tree,folder,patches) copies the work tree's RTL and bench and applies the patches,
# which must apply exactly.
define sweep_tree
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/tb
	cp $(SWEEP_RTL) $(1)/rtl/
	cp tb/sdd_model_pkg.sv tb/sdd_tb.sv $(1)/tb/
	for patch in $(2); do \
	  patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > /dev/null \
	    || { echo "MISS $$patch does not apply to the work tree"; exit 1; }; \
	done
endef

# The respin's tree as its sign-off builds it.
sweep-respin-tree:
	$(call sweep_tree,$(SWEEP_RESPIN_TREE),$(SWEEP_RESPIN_PATCHES))

# $(call sweep_run,level,kind) runs one sweep and writes its status beside its log, so that
# every run goes ahead and the summary sees them all.
define sweep_run
	@mkdir -p $(SWEEP_DIR)
	@start=$$(date +%s); \
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(sweep_inputs_$(1)) +test=$(2)-reset-sweep +period_ns=$(sweep_period_$(1)) \
	  +limit_ns=$(SWEEP_LIMIT_NS) > $(SWEEP_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
	grep -qx 'BENCH PASS' $(SWEEP_DIR)/$(1)_$(2).log || status=1; \
	grep -q '^sweep: $(2) reset, [0-9]* points, 0 failed$$' $(SWEEP_DIR)/$(1)_$(2).log || status=1; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(SWEEP_DIR)/$(1)_$(2).status
endef

sweep-sdd-%:
	$(call sweep_run,sdd,$*)

sweep-sdd_respin-%: sweep-respin-tree
	$(call sweep_run,sdd_respin,$*)

sweep-sdd6-%: sdd6-design
	$(call sweep_run,sdd6,$*)

sweep-sdd6_84-%: sdd6-design
	$(call sweep_run,sdd6_84,$*)

# Stepping A's assertion a_done_in_budget in the decision unit looks back 17 cycles across a core
# reset that cut the decision, and fails on a legal reset (mended in stepping B and sdd6 by the
# patch rtl_decide_assertion). Stepping A's core sweep therefore counts as an erratum here: it
# passes only when every bench check passed and that assertion is the only one that failed.
# reset-sweep-misses runs it plainly, as the listed miss.
SWEEP_ERRATA := sdd_core
SWEEP_ERRATUM_ASSERTION := a_done_in_budget

reset-sweeps: $(foreach level,$(SWEEP_LEVELS),$(addprefix sweep-$(level)-,$(SWEEP_KINDS)))
	@status=0; for level in $(SWEEP_LEVELS); do for kind in $(SWEEP_KINDS); do \
	  log=$(SWEEP_DIR)/$${level}_$${kind}.log; \
	  read run seconds < $(SWEEP_DIR)/$${level}_$${kind}.status || { run=1; seconds=0; }; \
	  line=$$(grep -m 1 '^sweep: ' $$log || echo "sweep: $$kind reset, no summary"); \
	  fails=$$(grep -c '^BENCH FAIL\|concurrent assertion failed' $$log); \
	  if [ "$$run" = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	  case " $(SWEEP_ERRATA) " in *" $${level}_$${kind} "*) \
	    scopes=$$(grep -A1 'concurrent assertion failed' $$log | grep -o 'Scope: [^ ]*' | sort -u); \
	    verdict="FAIL, not the erratum alone"; \
	    if [ "$$run" != 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	      && grep -q "^sweep: $$kind reset, [0-9]* points, 0 failed$$" $$log \
	      && [ -n "$$scopes" ] && [ "$$(echo "$$scopes" | grep -cv '\.$(SWEEP_ERRATUM_ASSERTION)$$')" = 0 ]; then \
	      verdict="erratum, only $(SWEEP_ERRATUM_ASSERTION) failed"; fi;; esac; \
	  case "$$verdict" in pass|erratum*) ;; *) status=1;; esac; \
	  echo "reset-sweeps: $$level: $$line, $$fails failed checks, $$seconds s, $$verdict, log $$log"; \
	  awk -v level=$$level '/concurrent assertion failed/ { failed = 1 } /Scope:/ && failed { name = $$NF } \
	    /^sweep point / && failed { sub(/:.*/, "", $$0); print "reset-sweeps: " level ": " name " failed in " $$0; failed = 0 }' $$log; \
	done; done; exit $$status

# Bad inputs. A copy of the RTL in which a core reset no longer sets CORE_RESET: the core sweep
# must fail on the STATUS reads that follow CORE_READY low. A copy of the bench whose model is
# never told of a dropped set: the framing run must fail on the lost-symbol count between its
# dropped set 125 and the next smp_sym. The bench's failures leave the simulator's status at 0,
# so the log decides.
SWEEP_CASE_DIR := $(SWEEP_DIR)/case
reset-sweep-case:
	rm -rf $(SWEEP_CASE_DIR)
	mkdir -p $(SWEEP_CASE_DIR)/rtl
	cp $(SWEEP_RTL) $(SWEEP_CASE_DIR)/rtl/
	sed -i 's/| {~core_ready, event_arrive};/| {1'"'"'b0, event_arrive};/' $(SWEEP_CASE_DIR)/rtl/sdd_ahb.sv
	grep -q "| {1'b0, event_arrive};" $(SWEEP_CASE_DIR)/rtl/sdd_ahb.sv || { echo "MISS the case's edit did not apply"; exit 1; }
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(addprefix $(SWEEP_CASE_DIR)/,$(SWEEP_RTL)) tb/sdd_model_pkg.sv tb/sdd_tb.sv \
	  +test=core-reset-sweep +sweep_step=13 +period_ns=12.82 +limit_ns=$(SWEEP_LIMIT_NS) > $(SWEEP_CASE_DIR)/core_reset_clear.log 2>&1; \
	if grep -qx 'BENCH PASS' $(SWEEP_CASE_DIR)/core_reset_clear.log; then \
	  echo "failed: the core sweep passed on a bad input, log $(SWEEP_CASE_DIR)/core_reset_clear.log"; exit 1; fi; \
	grep -q '^BENCH FAIL .*after a read with CORE_READY low, expected CORE_RESET$$' $(SWEEP_CASE_DIR)/core_reset_clear.log \
	  || { echo "failed: the core sweep did not fail on CORE_RESET, log $(SWEEP_CASE_DIR)/core_reset_clear.log"; exit 1; }
	@echo "reset-sweep-case: a core reset that leaves CORE_RESET clear was caught: $$(grep -m 1 'expected CORE_RESET' $(SWEEP_CASE_DIR)/core_reset_clear.log | cut -c1-120)"
	mkdir -p $(SWEEP_CASE_DIR)/tb
	sed '/model.dropped_set(n);$$/d' tb/sdd_tb.sv > $(SWEEP_CASE_DIR)/tb/sdd_tb.sv
	! grep -q 'dropped_set(n)' $(SWEEP_CASE_DIR)/tb/sdd_tb.sv || { echo "MISS the bench copy still calls the model"; exit 1; }
	$(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(SWEEP_RTL) tb/sdd_model_pkg.sv $(SWEEP_CASE_DIR)/tb/sdd_tb.sv \
	  +test=framing +period_ns=12.82 > $(SWEEP_CASE_DIR)/dropped_set_unseen.log 2>&1; \
	if grep -qx 'BENCH PASS' $(SWEEP_CASE_DIR)/dropped_set_unseen.log; then \
	  echo "failed: the framing run passed on a bad input, log $(SWEEP_CASE_DIR)/dropped_set_unseen.log"; exit 1; fi; \
	grep -q '^BENCH FAIL .*: register 028 reads .*symbol C, lost at its dropped set 125$$' $(SWEEP_CASE_DIR)/dropped_set_unseen.log \
	  || { echo "failed: the framing run did not fail on SYMBOLS, log $(SWEEP_CASE_DIR)/dropped_set_unseen.log"; exit 1; }
	@echo "reset-sweep-case: a model never told of a dropped set was caught: $$(grep -m 1 'symbol C, lost' $(SWEEP_CASE_DIR)/dropped_set_unseen.log | cut -c1-120)"

# The listed miss: stepping A's core sweep, judged plainly.
.PHONY: reset-sweep-misses
reset-sweep-misses: sweep-sdd-core
	@status=0; for run in $(SWEEP_ERRATA); do \
	  read code seconds < $(SWEEP_DIR)/$$run.status || code=1; \
	  echo "reset-sweep-misses: $$run exit $$code, $$(grep -c 'concurrent assertion failed' $(SWEEP_DIR)/$$run.log) assertion failures, log $(SWEEP_DIR)/$$run.log"; \
	  test "$$code" = 0 || status=1; \
	done; exit $$status

# The derivative's assertion a_done_in_budget must still fire when done never comes: a copy of
# sdd6's tree whose decision unit holds done low fails the edges run on that assertion.
DECIDE_CASE_DIR := $(SWEEP_DIR)/decide_case
.PHONY: decide-assertion-case
decide-assertion-case: sdd6-design
	rm -rf $(DECIDE_CASE_DIR)
	mkdir -p $(DECIDE_CASE_DIR)
	cp -r $(SDD6_TREE)/rtl $(DECIDE_CASE_DIR)/
	sed -i 's/      done <= decision_end;/      done <= decision_end \&\& 1'"'"'b0;/' $(DECIDE_CASE_DIR)/rtl/sdd_decide.sv
	grep -q "done <= decision_end && 1'b0;" $(DECIDE_CASE_DIR)/rtl/sdd_decide.sv || { echo "MISS the case's edit did not apply"; exit 1; }
	$(call simulate_bad,sdd_tb,$(DECIDE_CASE_DIR)/edges.log,Scope: sdd_tb.dut.u_decide.a_done_in_budget,\
	  $(subst $(SDD6_TREE)/,$(DECIDE_CASE_DIR)/,$(SDD6_BENCH_INPUTS)) +test=edges +period_ns=12.82)
	@echo "decide-assertion-case: a decision unit that never raises done fails a_done_in_budget, log $(DECIDE_CASE_DIR)/edges.log"

# Stepping B's core sweep, judged plainly: every bench check and every assertion must pass, at
# points 7 and 8 among the others, whose minimum resets cut a decision. Its bad input is stepping
# B's tree without the patch rtl_decide_assertion, on which the sweep must fail, with every bench
# check passed and a_done_in_budget the only assertion that failed, and only at points of the
# symbol end.
CORE_SWEEP_CASE_DIR := $(SWEEP_DIR)/core_b_case
CORE_SWEEP_CASE_PATCHES = $(filter-out eco/rtl_decide_assertion.patch,$(SWEEP_RESPIN_PATCHES))
.PHONY: core-sweep-b core-sweep-b-case
core-sweep-b: sweep-sdd_respin-core
	@read code seconds < $(SWEEP_DIR)/sdd_respin_core.status || code=1; \
	echo "core-sweep-b: $$(grep -m 1 '^sweep: ' $(SWEEP_DIR)/sdd_respin_core.log || echo 'no summary'),"\
	  "$$(grep -c 'concurrent assertion failed' $(SWEEP_DIR)/sdd_respin_core.log) assertion failures, exit $$code,"\
	  "log $(SWEEP_DIR)/sdd_respin_core.log"; \
	test "$$code" = 0

core-sweep-b-case:
	$(call sweep_tree,$(CORE_SWEEP_CASE_DIR),$(CORE_SWEEP_CASE_PATCHES))
	grep -q 'localparam string STEPPING = "B";' $(CORE_SWEEP_CASE_DIR)/tb/sdd_model_pkg.sv \
	  || { echo "MISS the case's tree is not stepping B's"; exit 1; }
	! grep -q '$$past(core_rst_n' $(CORE_SWEEP_CASE_DIR)/rtl/sdd_decide.sv || { echo "MISS the case's tree carries the mend"; exit 1; }
	log=$(CORE_SWEEP_CASE_DIR)/core.log; \
	if $(SIM_CMD) --top sdd_tb $(SIM_MODELS) $(addprefix $(CORE_SWEEP_CASE_DIR)/,$(SWEEP_RTL) tb/sdd_model_pkg.sv tb/sdd_tb.sv) \
	  +test=core-reset-sweep +period_ns=12.82 +limit_ns=$(SWEEP_LIMIT_NS) > $$log 2>&1; then \
	  echo "failed: the core sweep passed on stepping B without the mend, log $$log"; exit 1; fi; \
	grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && grep -q '^sweep: core reset, [0-9]* points, 0 failed$$' $$log \
	  || { echo "failed: a bench check failed on the case, log $$log"; exit 1; }; \
	scopes=$$(grep -A1 'concurrent assertion failed' $$log | grep -o 'Scope: [^ ]*' | sort -u); \
	test -n "$$scopes" && test "$$(echo "$$scopes" | grep -cv '\.a_done_in_budget$$')" = 0 \
	  || { echo "failed: not a_done_in_budget alone: $$scopes, log $$log"; exit 1; }; \
	points=$$(awk '/concurrent assertion failed/ { failed = 1 } /^sweep point / && failed { print; failed = 0 }' $$log); \
	test -n "$$points" && ! echo "$$points" | grep -v ' at symbol end ' \
	  || { echo "failed: the assertion failed at a point outside the symbol end, log $$log"; exit 1; }; \
	echo "core-sweep-b-case: stepping B without the mend fails a_done_in_budget at sweep points"\
	  "$$(echo "$$points" | sed 's/^sweep point \([0-9]*\):.*/\1/' | tr '\n' ' ')($$(grep -m 1 '^sweep: ' $$log)),"\
	  "every bench check passed, log $$log"
