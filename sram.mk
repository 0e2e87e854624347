# SRAM MARGIN
# Slack of the half-cycle read and of the SRAM input checks in the functional mode, the largest
# SRAM clock-to-output delay and setup and hold times with which the level still closes, and the
# basis of the SRAM's own derate in the kit's Liberty. The report is read from a finished
# database and never builds one, so SRAM_MARGIN_DB must exist.
SRAM_MARGIN_DB ?= $(BUILD_DIR)/6_final.odb
SRAM_MARGIN_LEVEL ?= $(DESIGN)
SRAM_MARGIN_REPORT ?= $(BUILD_DIR)/reports/sram_margin.rpt
SRAM_MARGIN_LOG ?= $(BUILD_DIR)/logs/sram_margin.log
SRAM_MARGIN_THREADS ?= 2
SRAM_MARGIN_SECTIONS := half_cycle_read sram_outputs sram_inputs margins applied_derate derate_basis sram_views
SRAM_CASE_DIR := build/sram/cases

# $(call sram_margin_run,report,log,extra environment) runs the report script.
sram_margin_run = DESIGN_DB=$(SRAM_MARGIN_DB) SRAM_MARGIN_LEVEL=$(SRAM_MARGIN_LEVEL) \
  SRAM_MARGIN_REPORT=$(1) $(3) $(LAYOUT_CMD) -log $(2) scripts/sram_margin.tcl > /dev/null

# $(call sram_margin_sections,report) fails unless every section is in the report with at least
# one figure, and the report ends in PASS.
sram_margin_sections = awk -v sections="$(SRAM_MARGIN_SECTIONS)" \
  '/^SECTION / { name = $$2; seen[name] = 1 } /^FIGURE / && name != "" { figures[name]++ } /^sram_margin: / { verdict = $$0 } \
  END { count = split(sections, list, " "); status = 0; \
    for (i = 1; i <= count; i++) { \
      if (!(list[i] in seen)) { print "MISS section " list[i] " is missing from " FILENAME; status = 1 } \
      else if (!figures[list[i]]) { print "MISS section " list[i] " of " FILENAME " has no figure"; status = 1 } } \
    if (verdict != "sram_margin: PASS") { print "MISS " FILENAME " does not end in PASS"; status = 1 } \
    exit status }' $(1)

.PHONY: sram-margin sram-margin-case sdd6-sram-margin respin-sram-margin
sram-margin sram-margin-case: THREADS = $(SRAM_MARGIN_THREADS)

sram-margin:
	@test -s $(SRAM_MARGIN_DB) || { echo "MISS no database $(SRAM_MARGIN_DB)"; exit 1; }
	mkdir -p $(dir $(SRAM_MARGIN_REPORT)) $(dir $(SRAM_MARGIN_LOG))
	$(call sram_margin_run,$(SRAM_MARGIN_REPORT),$(SRAM_MARGIN_LOG)) || { grep '^MISS' $(SRAM_MARGIN_LOG); tail -n 5 $(SRAM_MARGIN_LOG); exit 1; }
	@$(call sram_margin_sections,$(SRAM_MARGIN_REPORT))
	@grep -E '^FIGURE (half_cycle_setup_slack|clock_to_output_largest|sram_(setup|hold)_growth) ' $(SRAM_MARGIN_REPORT)
	@echo "sram-margin: $(SRAM_MARGIN_REPORT)"

sdd6-sram-margin:
	$(MAKE) --no-print-directory sram-margin BUILD_DIR=$(SDD6_DIR) FLOW_LEVEL_SETTINGS=$(SDD6_SETTINGS) SRAM_MARGIN_LEVEL=sdd6

respin-sram-margin:
	$(MAKE) --no-print-directory sram-margin BUILD_DIR=$(RESPIN_DIR) SRAM_MARGIN_LEVEL=sdd_respin

# BAD INPUTS
# A missing database must fail, as must a capture pattern that names no register, which leaves
# the half-cycle group empty, and a report with a section emptied or dropped.
sram-margin-case: sram-margin
	mkdir -p $(SRAM_CASE_DIR)
	! $(MAKE) --no-print-directory sram-margin SRAM_MARGIN_DB=$(SRAM_CASE_DIR)/no_such.odb > $(SRAM_CASE_DIR)/no_database.log 2>&1
	grep '^MISS no database' $(SRAM_CASE_DIR)/no_database.log
	! $(call sram_margin_run,$(SRAM_CASE_DIR)/capture_pattern.rpt,$(SRAM_CASE_DIR)/capture_pattern.log,SRAM_CAPTURE_REGEXP='^u_lane\.no_such_capture\[')
	grep '^MISS the half-cycle read group is empty' $(SRAM_CASE_DIR)/capture_pattern.log
	@! $(call sram_margin_sections,$(SRAM_CASE_DIR)/capture_pattern.rpt)
	awk '/^SECTION / { name = $$2 } !(/^FIGURE / && name == "sram_inputs")' $(SRAM_MARGIN_REPORT) > $(SRAM_CASE_DIR)/inputs_empty.rpt
	@! $(call sram_margin_sections,$(SRAM_CASE_DIR)/inputs_empty.rpt) > $(SRAM_CASE_DIR)/inputs_empty.log
	grep '^MISS section sram_inputs of .* has no figure' $(SRAM_CASE_DIR)/inputs_empty.log
	awk '/^SECTION / { name = $$2 } name != "derate_basis"' $(SRAM_MARGIN_REPORT) > $(SRAM_CASE_DIR)/basis_dropped.rpt
	@! $(call sram_margin_sections,$(SRAM_CASE_DIR)/basis_dropped.rpt) > $(SRAM_CASE_DIR)/basis_dropped.log
	grep '^MISS section derate_basis is missing' $(SRAM_CASE_DIR)/basis_dropped.log
	@echo "sram-margin-case: every bad input failed"
