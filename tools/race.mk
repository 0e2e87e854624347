# CROSSING RACES
# The host interface's crossings with a synchronizer model whose first stage may resolve late:
# an SRAM 9 access across a core reset (reset_race_tb on the top sdd), bursts of one event kind
# at slow fabric clocks (event_rate_tb on sdd_ahb), a CTRL.ENABLE write whose hold copy is
# loaded around a core reset (config_race_tb on the top sdd), and an event after each of two
# core resets close together (event_reset_race_tb on sdd_ahb). A run is named BENCH-LEVEL-RATE,
# with the level A (rtl/), B (rtl/ with the respin's patches), sdd6, sdd6_84 (sdd6's tree with
# clk at the speed grade's 11.9 ns), or sdd6rel21 (the derivative as released, without its event
# link patch) and the rate of hclk in MHz. The other levels run clk at the benches' 12.82 ns.
# The access, configuration and event reset cases hold the core reset low for
# max(3 T(hclk), 3 T(clk)), or for 2 T(hclk) in the runs ending in -edges, the shortest reset
# that can span three rising edges of hclk. RACE_EXTRA adds plusargs, such as coarser steps for a
# trial; make signoff leaves it empty.
RACE_DIR := build/race
RACE_MODEL := tests/models/sdd_sync_late.sv
RACE_RTL_NAMES = $(filter-out sdd_sync.sv,$(notdir $(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
RACE_TREE_B := $(RACE_DIR)/treeB
RACE_PATCHES_B := $(STEPPING_B_RTL_PATCHES)

race_rtl_A := rtl
race_rtl_B := $(RACE_TREE_B)/rtl
race_rtl_sdd6 := $(SDD6_TREE)/rtl
race_rtl_sdd6rel21 := $(SDD6_REL21_TREE)/rtl
race_rtl_sdd6_84 := $(SDD6_TREE)/rtl
race_clk_sdd6_84 := $(SDD6_84_PERIOD)
race_hclk_48 := 20.833
race_hclk_24 := 41.667
race_hclk_19 := 51.28

race_edges_48 := 41.666
race_edges_24 := 83.334

# RUNS
RACE_PASS_RUNS := e1-A-48 e1-B-48 e1-sdd6-48 e1-A-24 e1-B-24 e1-sdd6-24 \
  e1-A-48-edges e1-B-48-edges e1-sdd6-48-edges e1-sdd6-24-edges \
  events-A-48 events-B-48 events-sdd6-48 events-sdd6-24 events-sdd6-19 \
  config-A-48 config-B-48 config-sdd6-48 config-A-24 config-B-24 config-sdd6-24 \
  config-A-48-edges config-B-48-edges config-sdd6-48-edges config-sdd6-24-edges \
  eventreset-sdd6-48 eventreset-sdd6-24 eventreset-sdd6-19 \
  e1-sdd6_84-48 e1-sdd6_84-24 e1-sdd6_84-48-edges e1-sdd6_84-24-edges \
  events-sdd6_84-48 events-sdd6_84-24 events-sdd6_84-19 \
  config-sdd6_84-48 config-sdd6_84-24 config-sdd6_84-48-edges config-sdd6_84-24-edges \
  eventreset-sdd6_84-48 eventreset-sdd6_84-24 eventreset-sdd6_84-19
RACE_MISS_RUNS := e1-A-24-edges e1-B-24-edges events-A-24 events-B-24 events-A-19 events-B-19 \
  config-A-24-edges config-B-24-edges
RACE_BAD_RUNS := $(RACE_MISS_RUNS) eventreset-sdd6rel21-48 eventreset-sdd6rel21-24 eventreset-sdd6rel21-19

race_words = $(subst -, ,$*)
race_bench = $(word 1,$(race_words))
race_rtl = $(race_rtl_$(word 2,$(race_words)))
race_clk = $(race_clk_$(word 2,$(race_words)))
race_args = +hclk_period_ns=$(race_hclk_$(word 3,$(race_words))) $(if $(race_clk),+clk_period_ns=$(race_clk)) \
  $(if $(word 4,$(race_words)),+reset_length_ns=$(race_edges_$(word 3,$(race_words)))) $(RACE_EXTRA)
race_inputs_e1 = $(RACE_MODEL) $(addprefix $(race_rtl)/,$(RACE_RTL_NAMES)) tests/reset_race_tb.sv $(race_args)
race_inputs_events = $(RACE_MODEL) $(race_rtl)/sdd_clock_gate.sv $(race_rtl)/sdd_ahb.sv tests/event_rate_tb.sv \
  $(race_args)
race_inputs_config = $(RACE_MODEL) $(addprefix $(race_rtl)/,$(RACE_RTL_NAMES)) tests/config_race_tb.sv $(race_args)
race_inputs_eventreset = $(RACE_MODEL) $(race_rtl)/sdd_clock_gate.sv $(race_rtl)/sdd_ahb.sv \
  tests/event_reset_race_tb.sv $(race_args)
race_top_e1 := reset_race_tb
race_top_events := event_rate_tb
race_top_config := config_race_tb
race_top_eventreset := event_reset_race_tb
race_pass_e1 := race: reset access cases passed
race_pass_events := events: every burst set REPORT_DROPPED
race_pass_config := config race: configuration cases passed
race_pass_eventreset := event reset race: cases passed
race_bad_e1 := ^BENCH FAIL [a-z]* .*: [a-z]* answered ERROR and performed after the reset, 
race_bad_events := ^BENCH FAIL .*: REPORT_DROPPED not set after the burst$$
race_bad_config := ^BENCH FAIL .*: the core took ENABLE 1 after the reset, 
race_bad_eventreset := ^BENCH FAIL .*: [a-z]* event [A-Z_]* not set within [0-9]* hclk cycles, 
race_summary = grep -E '^(race|events|config race|event reset race): hclk' $@ | sed 's/^/$*: /'

.PHONY: race-trees race-cases race-errata race-misses

# A failed run keeps its log.
.PRECIOUS: $(addprefix $(RACE_DIR)/,$(addsuffix .log,$(RACE_PASS_RUNS) $(addprefix bad-,$(RACE_BAD_RUNS)) \
  $(addprefix miss-,$(RACE_MISS_RUNS))))

# STEPPING B TREE
# Patches must apply exactly, in the order listed.
$(RACE_TREE_B)/patched: $(RTL_FILES) $(RACE_PATCHES_B) tools/race.mk
	rm -rf $(RACE_TREE_B)
	mkdir -p $(RACE_TREE_B)/rtl
	cp $(RTL_FILES) $(RACE_TREE_B)/rtl/
	for patch in $(RACE_PATCHES_B); do \
	  patch -d $(RACE_TREE_B) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > /dev/null \
	    || { echo "race: $$patch does not apply"; exit 1; }; \
	done
	touch $@

race-trees: $(RACE_TREE_B)/patched sdd6-rel21-tree sdd6-design

# PASSING RUNS
$(addprefix $(RACE_DIR)/,$(addsuffix .log,$(RACE_PASS_RUNS))): $(RACE_DIR)/%.log: FORCE race-trees
	@mkdir -p $(RACE_DIR)
	$(call simulate,$(race_top_$(race_bench)),$@,$(race_pass_$(race_bench)),$(race_inputs_$(race_bench)))
	@$(race_summary)

race-cases: $(addprefix $(RACE_DIR)/,$(addsuffix .log,$(RACE_PASS_RUNS)))
	@echo "race-cases: $(words $(RACE_PASS_RUNS)) runs passed, logs in $(RACE_DIR)"

# ERRATA OF STEPPINGS A AND B AND OF THE RELEASED DERIVATIVE
# Each run passes only when the bench fails on the expected check and on no other. The access
# case fails only with the shorter reset. At max(3 T(hclk), 3 T(clk)) the core first samples the
# request two clk periods, less the window, after the host has dropped it, at any ratio. The
# released derivative loses an event that the core takes in the first clk edges after a core
# reset, so its event reset runs fail on an event whose bit is never set.
$(addprefix $(RACE_DIR)/bad-,$(addsuffix .log,$(RACE_BAD_RUNS))): $(RACE_DIR)/bad-%.log: FORCE race-trees
	@mkdir -p $(RACE_DIR)
	$(call simulate_bad,$(race_top_$(race_bench)),$@,$(race_bad_$(race_bench)),$(race_inputs_$(race_bench)))
	@if grep '^BENCH FAIL' $@ | grep -qv '$(race_bad_$(race_bench))'; then \
	  grep '^BENCH FAIL' $@ | grep -v '$(race_bad_$(race_bench))' | head -n 5; \
	  echo "failed: $* failed on another check too, log $@"; exit 1; fi
	@$(race_summary)

race-errata: $(addprefix $(RACE_DIR)/bad-,$(addsuffix .log,$(RACE_BAD_RUNS)))
	@echo "race-errata: $(words $(RACE_BAD_RUNS)) runs failed on their expected checks, logs in $(RACE_DIR)"

# LISTED MISSES
# The runs of race-errata on steppings A and B, run plainly. The target fails while any of them
# does.
race-misses: race-trees
	@status=0; for run in $(RACE_MISS_RUNS); do \
	  $(MAKE) --no-print-directory -s $(RACE_DIR)/miss-$$run.log || status=1; \
	done; exit $$status

$(addprefix $(RACE_DIR)/miss-,$(addsuffix .log,$(RACE_MISS_RUNS))): $(RACE_DIR)/miss-%.log: FORCE
	@mkdir -p $(RACE_DIR)
	@$(SIM_CMD) --top $(race_top_$(race_bench)) $(SIM_MODELS) $(race_inputs_$(race_bench)) > $@ 2>&1; \
	status=$$?; echo "race-misses: $*: $$(grep -E '^(race|events|event reset race): hclk' $@), log $@"; exit $$status

# BAD INPUTS OF THE BENCHES' OTHER CHECKS
# One-line mutants of sdd_ahb, each failing a check that the levels above never fail. A short
# sweep is enough for each.
RACE_MUTANT_DIR := $(RACE_DIR)/mutants
RACE_MUTANTS := wait_ignores_reset write_data_inverted every_access_writes wait_for_okay_only clear_ignored \
  config_request_ungated

# Level, then the line's text before and after (sed patterns).
race_level_wait_ignores_reset := A
race_from_wait_ignores_reset := (acc_ack_error_sync || !core_ready)
race_to_wait_ignores_reset := (acc_ack_error_sync)
race_level_write_data_inverted := A
race_from_write_data_inverted := acc_capture_wdata <= acc_hold_wdata;
race_to_write_data_inverted := acc_capture_wdata <= ~acc_hold_wdata;
race_level_every_access_writes := A
race_from_every_access_writes := acc_capture_write <= acc_hold_write;
race_to_every_access_writes := acc_capture_write <= 1;
race_level_wait_for_okay_only := sdd6
race_from_wait_for_okay_only := (acc_ack_error_sync || !core_ready)
race_to_wait_for_okay_only := (0)
race_level_clear_ignored := A
race_from_clear_ignored := assign write_status = .*;
race_to_clear_ignored := assign write_status = 0;
# sdd6 without its configuration request fix, the bad input of that fix and of config_race_tb.
race_level_config_request_ungated := sdd6
race_from_config_request_ungated := cfg_req <= (cfg_loaded & core_ready)
race_to_config_request_ungated := cfg_req <= (cfg_loaded)

race_expect_wait_ignores_reset := : write answered OKAY and performed after the reset, 
race_expect_write_data_inverted := : write answered OKAY but the word reads 
race_expect_every_access_writes := : the read wrote the word$$
race_expect_wait_for_okay_only := : the access was never answered$$
race_expect_clear_ignored := : REPORT_DROPPED still set after its clear$$
race_expect_config_request_ungated := : the core took ENABLE 1 after the reset, 

race_short_sweep := +hclk_period_ns=$(race_hclk_48) +phase_step_ns=3.2 +step_ns=2

.PHONY: race-bench-cases
race-bench-cases: race-trees
	@mkdir -p $(RACE_MUTANT_DIR)
	@for name in $(RACE_MUTANTS); do \
	  $(MAKE) --no-print-directory -s RACE_MUTANT=$$name race-mutant-run || exit 1; \
	done
	@echo "race-bench-cases: $(words $(RACE_MUTANTS)) mutants failed on their expected checks, logs in $(RACE_MUTANT_DIR)"

race_mutant_tree = $(RACE_MUTANT_DIR)/$(RACE_MUTANT)
race_mutant_log = $(RACE_MUTANT_DIR)/$(RACE_MUTANT).log
race_mutant_inputs = $(if $(filter clear_ignored,$(RACE_MUTANT)),\
  $(RACE_MODEL) $(race_mutant_tree)/sdd_clock_gate.sv $(race_mutant_tree)/sdd_ahb.sv tests/event_rate_tb.sv \
    +hclk_period_ns=$(race_hclk_48) +step_ns=2,\
  $(if $(filter config_request_ungated,$(RACE_MUTANT)),\
  $(RACE_MODEL) $(addprefix $(race_mutant_tree)/,$(RACE_RTL_NAMES)) tests/config_race_tb.sv \
    +hclk_period_ns=$(race_hclk_24) +reset_length_ns=$(race_edges_24) +phase_step_ns=1 +step_ns=1,\
  $(RACE_MODEL) $(addprefix $(race_mutant_tree)/,$(RACE_RTL_NAMES)) tests/reset_race_tb.sv $(race_short_sweep)))
race_mutant_top = $(if $(filter clear_ignored,$(RACE_MUTANT)),event_rate_tb,\
  $(if $(filter config_request_ungated,$(RACE_MUTANT)),config_race_tb,reset_race_tb))

.PHONY: race-mutant-run
race-mutant-run:
	rm -rf $(race_mutant_tree)
	mkdir -p $(race_mutant_tree)
	cp $(race_rtl_$(race_level_$(RACE_MUTANT)))/*.sv $(race_mutant_tree)/
	sed -i 's/$(race_from_$(RACE_MUTANT))/$(race_to_$(RACE_MUTANT))/' $(race_mutant_tree)/sdd_ahb.sv
	@cmp -s $(race_rtl_$(race_level_$(RACE_MUTANT)))/sdd_ahb.sv $(race_mutant_tree)/sdd_ahb.sv \
	  && { echo "race-bench-cases: $(RACE_MUTANT) changed nothing"; exit 1; } || true
	$(call simulate_bad,$(race_mutant_top),$(race_mutant_log),$(race_expect_$(RACE_MUTANT)),$(race_mutant_inputs))
	@echo "race-bench-cases: $(RACE_MUTANT): $$(grep -c '^BENCH FAIL' $(race_mutant_log)) failed checks, $$(grep -c '$(race_expect_$(RACE_MUTANT))' $(race_mutant_log)) of them expected"
