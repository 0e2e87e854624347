# RESPIN
# A metal-only ECO on the final database of a base layout (FINAL_DB). The tree of a revision is
# copied and patched, its RTL is synthesized as the reference, each change's gate list goes onto
# spare cells of the base, and only the nets that the changes touch are routed again, with those
# whose wiring lies over the pins that they connect.
RESPIN_DIR := build/respin
RESPIN_REVISION ?= HEAD
RESPIN_TREE = $(RESPIN_DIR)/tree
RESPIN_STAMPS = $(RESPIN_DIR)/stamps
RESPIN_SYNTH_DIR = $(RESPIN_DIR)/synth

# RTL and bench patches of the tree, its own eco/*.patch unless named here.
RESPIN_PATCHES ?=
# Stepping B's RTL is the base RTL with these patches, which the benches that build stepping B's
# RTL apply as the tree does.
STEPPING_B_RTL_PATCHES := $(sort $(wildcard eco/rtl_*.patch))
# Gate lists, one a change. Each change names its new nets after its file.
ECO_PATCHES ?= eco/change1.eco eco/change2.eco eco/change3.eco eco/change4.eco
ECO_CHANGES = $(basename $(notdir $(ECO_PATCHES)))
ECO_GATE_LIMIT := 29
# The spare choice is annealed from each seed in turn, and the first whose result passes the
# electrical check on touched nets is kept. The annealer's reach is a length, which does not
# see a driver's other loads, so a choice at its lowest cost can still miss the slew limit.
ECO_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

RESPIN_BASE_DIR = $(dir $(FINAL_DB))
RESPIN_BASE_DEF = $(basename $(FINAL_DB)).def
RESPIN_BASE_GDS = $(basename $(FINAL_DB)).gds
RESPIN_BASE_CHAINS = $(RESPIN_BASE_DIR)scan_chains.txt
RESPIN_LOGS = $(RESPIN_DIR)/logs

# $(call respin_stamp,stamp file,input files,command), as the flow's stamp but with nothing
# made in the base's folder.
define respin_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)' && echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

.PHONY: respin respin-tree respin-synth respin-eco respin-gds respin-picture respin-checks \
  respin-gate-count respin-gds-xor respin-spare-map respin-equiv respin-test-checks \
  respin-test-gate-count respin-test-gds-xor respin-test-spare-map respin-test-equiv respin-test-queries \
  respin-clock-spacing respin-test-clock-spacing respin-test-design-file

respin: respin-gds respin-picture respin-checks respin-equiv $(RESPIN_DIR)/design.json

# PATCHED TREE
# The tracked files of the revision, so that edits in the work tree stay out. Patches must
# apply exactly.
$(RESPIN_STAMPS)/tree.sha256: FORCE
	$(call respin_stamp,$@,eco.mk $(RESPIN_PATCHES),tree $(shell git rev-parse $(RESPIN_REVISION)^{tree}))

$(RESPIN_TREE)/design.json: $(RESPIN_STAMPS)/tree.sha256
	rm -rf $(RESPIN_TREE)
	mkdir -p $(RESPIN_TREE) $(RESPIN_LOGS)
	git archive $(RESPIN_REVISION) | tar -x -C $(RESPIN_TREE)
	patches="$(RESPIN_PATCHES)"; test -n "$$patches" || patches=$$(ls $(RESPIN_TREE)/eco/*.patch 2> /dev/null); \
	  test -n "$$patches" || { echo "MISS no RTL or bench patch for the tree"; exit 1; }; \
	  for patch in $$patches; do \
	    patch -d $(RESPIN_TREE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch >> $(RESPIN_LOGS)/tree.log \
	      || { echo "MISS $$patch does not apply, see $(RESPIN_LOGS)/tree.log"; exit 1; }; \
	    echo "applied $$patch" | tee -a $(RESPIN_LOGS)/tree.log; \
	  done
	touch $@

# The paths of a design file count from the project's root, so the sign-off configuration of the
# respin reads a copy of the tree's design file with every path moved under the tree. The gate
# count of each change, which the gate count check measured on the final netlist, goes to the
# bench as a define, and the bench's stepping run prints it as a figure, so that the sign-off
# holds each change to its goal. A change without its count stops the copy.
define respin_design_py
import json, re, sys
tree, source, gate_log, target = sys.argv[1:5]
changes = sys.argv[5:]
design = json.load(open(source))
moved = lambda path: f"{tree}/{path}"
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design[key] is not None:
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
counts = dict(re.findall(r"^FIGURE (change[0-9]+)_gates ([0-9]+)$$", open(gate_log).read(), re.M))
missing = [change for change in changes if change not in counts]
if missing or not changes:
    sys.exit(f"MISS no gate count of {' '.join(missing) or 'any change'} in {gate_log}")
design["bench"]["defines"] = [f"RESPIN_{change.upper()}_GATES={counts[change]}" for change in changes]
json.dump(design, open(target, "w"), indent=2)
endef
export respin_design_py

$(RESPIN_DIR)/design.json: $(RESPIN_TREE)/design.json $(RESPIN_LOGS)/gate_count.log
	python3 -c "$$respin_design_py" $(RESPIN_TREE) $< $(RESPIN_LOGS)/gate_count.log $@ $(ECO_CHANGES)

respin-tree: $(RESPIN_TREE)/design.json

# REFERENCE SYNTHESIS
# The flow's own synthesis on the patched RTL, in a folder of its own, so that its targets
# never meet the respin's layout files.
respin-synth: $(RESPIN_TREE)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(RESPIN_SYNTH_DIR) \
	  RTL_FILES="$$(echo $(RESPIN_TREE)/rtl/*.sv)" synth

# ECO STAGE
# The base's files are never prerequisites, because the flow's own rules would build the base
# anew into its folder. Their content goes into the stamp instead, and the stage only reads them.
# The run-time views are the base's own, so that the GDS takes the same SRAM abstract.
RESPIN_BASE_FILES = $(FINAL_DB) $(RESPIN_BASE_DEF) $(RESPIN_BASE_CHAINS) \
  $(RESPIN_BASE_DIR)views/$(SRAM)_TT_1p8V_25C.lib $(RESPIN_BASE_DIR)views/$(SRAM).lef

$(RESPIN_STAMPS)/eco.sha256: FORCE
	@for file in $(RESPIN_BASE_FILES); do test -s $$file || { echo "MISS no base file $$file"; exit 1; }; done
	$(call respin_stamp,$@,$(RESPIN_BASE_FILES) $(ECO_PATCHES) flow/eco.tcl flow/eco_spares.tcl \
	  flow/settings.tcl,$(LAYOUT_CMD) $(ECO_PATCHES))

$(RESPIN_DIR)/6_final.odb $(RESPIN_DIR)/6_final.def $(RESPIN_DIR)/6_final.v $(RESPIN_DIR)/eco_spares.txt &: \
  $(RESPIN_STAMPS)/eco.sha256
	mkdir -p $(RESPIN_LOGS) $(RESPIN_DIR)/views
	cp $(filter %/views/$(SRAM)_TT_1p8V_25C.lib %/views/$(SRAM).lef,$(RESPIN_BASE_FILES)) $(RESPIN_DIR)/views/
	cp $(RESPIN_BASE_CHAINS) $(RESPIN_DIR)/scan_chains.txt
	for seed in $(ECO_SEEDS); do \
	  BUILD_DIR=$(RESPIN_DIR) ECO_BASE_DB=$(FINAL_DB) ECO_PATCHES="$(ECO_PATCHES)" ECO_SCAN_CHAINS=$(RESPIN_BASE_CHAINS) \
	    ECO_SEED=$$seed $(LAYOUT_CMD) -log $(RESPIN_LOGS)/eco.log flow/eco.tcl > /dev/null && break; \
	  cp $(RESPIN_LOGS)/eco.log $(RESPIN_LOGS)/eco_seed$$seed.log; \
	  grep -h '^MISS' $(RESPIN_LOGS)/eco.log | tail -n 3; \
	  if [ $$seed = $(lastword $(ECO_SEEDS)) ] || ! grep -q '^eco electrical' $(RESPIN_LOGS)/eco.log; then \
	    tail -n 20 $(RESPIN_LOGS)/eco.log; exit 1; fi; \
	  echo "eco: seed $$seed failed the electrical check, trying the next"; \
	done
	@grep -h '^eco' $(RESPIN_LOGS)/eco.log

respin-eco: $(RESPIN_DIR)/6_final.odb

# GDS AND PICTURE
RESPIN_GDS_LEFS = $(filter-out %/views/$(SRAM).lef,$(GDS_LEFS)) $(RESPIN_DIR)/views/$(SRAM).lef
RESPIN_GDS_CMD = $(PYTHON_EXE) flow/gds.py --def $(RESPIN_DIR)/6_final.def --tech $(GDS_TECH) \
  $(addprefix --lef ,$(RESPIN_GDS_LEFS)) --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(DESIGN) \
  --out $(RESPIN_DIR)/6_final.gds

$(RESPIN_DIR)/6_final.gds: $(RESPIN_DIR)/6_final.def flow/gds.py
	$(RESPIN_GDS_CMD) > $(RESPIN_LOGS)/gds.log 2>&1 || { tail -n 20 $(RESPIN_LOGS)/gds.log; exit 1; }

respin-gds: $(RESPIN_DIR)/6_final.gds

$(RESPIN_DIR)/layout.png: $(RESPIN_DIR)/6_final.def flow/picture.tcl
	BUILD_DIR=$(RESPIN_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
	  > $(RESPIN_LOGS)/picture.log 2>&1 || { tail -n 20 $(RESPIN_LOGS)/picture.log; exit 1; }

respin-picture: $(RESPIN_DIR)/layout.png

# OWN CHECKS
respin-checks: respin-gate-count respin-gds-xor respin-spare-map respin-clock-spacing

# The base netlist is written from FINAL_DB by the same writer as the respin's.
$(RESPIN_DIR)/base.v: $(RESPIN_STAMPS)/eco.sha256
	mkdir -p $(RESPIN_LOGS)
	BUILD_DIR=$(RESPIN_DIR) NETLIST_DB=$(FINAL_DB) NETLIST_FILE=$@ $(LAYOUT_CMD) -log $(RESPIN_LOGS)/base_netlist.log \
	  scripts/write_netlist.tcl > /dev/null || { tail -n 20 $(RESPIN_LOGS)/base_netlist.log; exit 1; }

gate_count = python3 scripts/eco_gate_count.py --base $(RESPIN_DIR)/base.v --respin $(1) \
  $(addprefix --change ,$(2)) --limit $(ECO_GATE_LIMIT)

# Each check keeps its log, and its own status decides. The gate count's log is kept only when
# it passes, since the sign-off's design file takes the counts from it.
$(RESPIN_LOGS)/gate_count.log: $(RESPIN_DIR)/base.v $(RESPIN_DIR)/6_final.v $(RESPIN_DIR)/eco_spares.txt \
  scripts/eco_gate_count.py
	rm -f $@
	$(call gate_count,$(RESPIN_DIR)/6_final.v,$(ECO_CHANGES)) --map $(RESPIN_DIR)/eco_spares.txt \
	  > $@.new; status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@

respin-gate-count: $(RESPIN_LOGS)/gate_count.log

gds_xor = $(PYTHON_EXE) scripts/gds_xor.py --base $(RESPIN_BASE_GDS) --top $(DESIGN) --threads $(THREADS)

respin-gds-xor: $(RESPIN_DIR)/6_final.gds
	$(gds_xor) --respin $(RESPIN_DIR)/6_final.gds --markers $(RESPIN_DIR)/gds_xor.gds \
	  > $(RESPIN_LOGS)/gds_xor.log; status=$$?; cat $(RESPIN_LOGS)/gds_xor.log; exit $$status

# The table and picture are committed, so they go to doc/ and name the run that made them.
RESPIN_RUN ?= the respin of $(FINAL_DB)
SPARE_MAP_TABLE ?= doc/respin_spares.rst
SPARE_MAP_PICTURE ?= doc/respin_spares.png
SPARE_MAP_CMD = $(PYTHON_EXE) scripts/spare_map.py --def $(RESPIN_DIR)/6_final.def --netlist $(RESPIN_DIR)/6_final.v \
  $(addprefix --change ,$(ECO_CHANGES))

respin-spare-map: $(RESPIN_DIR)/6_final.def $(RESPIN_DIR)/6_final.v $(RESPIN_DIR)/eco_spares.txt
	BUILD_DIR=$(RESPIN_DIR) SPARE_MAP_DEF=$(RESPIN_DIR)/6_final.def SPARE_MAP_IMAGE=$(RESPIN_DIR)/spare_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/spare_map.tcl \
	  > $(RESPIN_LOGS)/spare_map.log 2>&1 || { tail -n 20 $(RESPIN_LOGS)/spare_map.log; exit 1; }
	$(SPARE_MAP_CMD) --map $(RESPIN_DIR)/eco_spares.txt --run "$(RESPIN_RUN)" \
	  --table $(SPARE_MAP_TABLE) --image $(RESPIN_DIR)/spare_layout.png --picture $(SPARE_MAP_PICTURE)

# CLOCK SPACING
# The ECO stage keeps new wires out of a clock net's non-default spacing with obstructions while
# it routes, and the count checks the result: a place fails it. The router's database holds one
# design at a time, so the base's wires are recorded in a first run and the respin is counted
# against them in a second, which also runs the router's rule check and reconciles its count.
clock_spacing = ( SPACING_DB=$(1) SPACING_RECORD=$(2) SPACING_BASE=$(3) SPACING_DRC_REPORT=$(basename $(4))_drc.rpt \
  $(LAYOUT_CMD) -log $(4) scripts/eco_clock_spacing.tcl > /dev/null; status=$$?; \
  grep -h '^MISS\|^eco_clock_spacing\|^place\|^FIGURE' $(4); \
  if [ -n "$(3)" ] && grep -q '^FIGURE respin_clock_spacing ' $(4); then \
    $(call router_ndr_places,$(4)) > $(basename $(4))_router.txt || status=1; cat $(basename $(4))_router.txt; fi; \
  exit $$status )

$(RESPIN_DIR)/base_wires.txt: $(RESPIN_STAMPS)/eco.sha256 scripts/eco_clock_spacing.tcl
	mkdir -p $(RESPIN_LOGS)
	$(call clock_spacing,$(FINAL_DB),$@,,$(RESPIN_LOGS)/base_wires.log)

respin-clock-spacing: $(RESPIN_DIR)/base_wires.txt $(RESPIN_DIR)/6_final.odb
	$(call clock_spacing,$(RESPIN_DIR)/6_final.odb,$(RESPIN_DIR)/respin_wires.txt,$<,$(RESPIN_LOGS)/clock_spacing.log)

# A picture of the routing in a window (um) of the respin's DEF: the ruled clock wires with the
# band of their rule's spacing, and the nets named in SPACING_PICTURE_NETS in colour.
SPACING_PICTURE_DEF ?= $(RESPIN_DIR)/6_final.def
SPACING_PICTURE_AREA ?= 1626 612 1684 626
SPACING_PICTURE_NETS ?=
SPACING_PICTURE ?= $(RESPIN_DIR)/clock_spacing.png
.PHONY: respin-spacing-picture
respin-spacing-picture:
	$(PYTHON_EXE) scripts/spacing_picture.py --def $(SPACING_PICTURE_DEF) --area $(SPACING_PICTURE_AREA) \
	  $(addprefix --net ,$(SPACING_PICTURE_NETS)) --out $(SPACING_PICTURE)

# MUTANT PROOFS
# The survivors of the respin's mutants check are proved in the patched tree, against its RTL.
RESPIN_MUTANT_TABLE := tests/mutants/respin_survivors.csv

.PHONY: respin-mutant-proofs
respin-mutant-proofs: $(RESPIN_TREE)/design.json
	$(MAKE) -C $(RESPIN_TREE) --no-print-directory mutant-proofs MUTANT_TABLE=$(abspath $(RESPIN_MUTANT_TABLE)) \
	  BUILD_DIR=$(abspath $(RESPIN_DIR))/mutant-proofs

# EQUIVALENCE
respin-equiv: respin-synth $(RESPIN_DIR)/6_final.odb
	$(MAKE) --no-print-directory equiv-respin RESPIN_DIR=$(RESPIN_DIR)

respin-test-equiv: respin-synth $(RESPIN_DIR)/6_final.odb $(RESPIN_DIR)/eco_spares.txt
	$(MAKE) --no-print-directory equiv-respin-case RESPIN_DIR=$(RESPIN_DIR)

# BAD INPUTS
# Each check runs once on a copy that was broken on purpose, and must fail with the miss that
# the copy was made to show.
RESPIN_CASES = $(RESPIN_DIR)/cases
respin-test-checks: respin-test-gate-count respin-test-gds-xor respin-test-spare-map respin-test-equiv \
  respin-test-queries respin-test-clock-spacing respin-test-design-file

respin-test-gate-count: $(RESPIN_DIR)/base.v
	mkdir -p $(RESPIN_CASES)
	python3 tests/cases/eco_thirty_gates.py --netlist $(RESPIN_DIR)/base.v --change change1 --gates 30 \
	  --output $(RESPIN_CASES)/thirty_gates.v
	! $(call gate_count,$(RESPIN_CASES)/thirty_gates.v,change1) > $(RESPIN_CASES)/thirty_gates.log
	grep '^MISS change1 takes 30 gates, above the limit of 29$$' $(RESPIN_CASES)/thirty_gates.log

# The design file must not be written from a gate count log that lacks a change.
respin-test-design-file: $(RESPIN_TREE)/design.json $(RESPIN_LOGS)/gate_count.log
	mkdir -p $(RESPIN_CASES)
	grep -v '^FIGURE change3_gates ' $(RESPIN_LOGS)/gate_count.log > $(RESPIN_CASES)/gate_count_short.log
	! python3 -c "$$respin_design_py" $(RESPIN_TREE) $< $(RESPIN_CASES)/gate_count_short.log \
	  $(RESPIN_CASES)/design_short.json $(ECO_CHANGES) 2> $(RESPIN_CASES)/design_short.log
	grep '^MISS no gate count of change3 in ' $(RESPIN_CASES)/design_short.log
	! test -e $(RESPIN_CASES)/design_short.json

respin-test-gds-xor: $(RESPIN_DIR)/6_final.gds $(RESPIN_DIR)/6_final.def
	mkdir -p $(RESPIN_CASES)
	$(PYTHON_EXE) tests/cases/gds_spare_moved.py --gds $(RESPIN_DIR)/6_final.gds --def $(RESPIN_DIR)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --top $(DESIGN) --spare spare_000_nand2 \
	  --output $(RESPIN_CASES)/spare_moved.gds
	! $(gds_xor) --respin $(RESPIN_CASES)/spare_moved.gds > $(RESPIN_CASES)/spare_moved.log
	grep '^MISS layer 66/20 poly differs' $(RESPIN_CASES)/spare_moved.log
	grep '^MISS layer 65/20 diff differs' $(RESPIN_CASES)/spare_moved.log

respin-test-spare-map: $(RESPIN_DIR)/6_final.def $(RESPIN_DIR)/6_final.v $(RESPIN_DIR)/eco_spares.txt
	mkdir -p $(RESPIN_CASES)
	sed '$$d' $(RESPIN_DIR)/eco_spares.txt > $(RESPIN_CASES)/spare_map_short.txt
	! $(SPARE_MAP_CMD) --map $(RESPIN_CASES)/spare_map_short.txt --run test \
	  --table $(RESPIN_CASES)/spare_map_short.rst > $(RESPIN_CASES)/spare_map_short.log
	grep '^MISS spare .* is used by .* but missing from the spare map$$' $(RESPIN_CASES)/spare_map_short.log

# Each case runs the ECO stage on one list (change 1 unless named) with one query broken, in a
# folder of its own, and the stage must stop on that query before any edit. The tie and the two
# inputs are those of the base that the lists were cut on: read_perf_decision is split over two equal buffers, and write_en_q
# of lane 0 reaches both csb0 and web0 of its SRAM. A base without them fails these cases.
comma := ,
query_list = $(if $(4),$(4),change1)
define query_case
	rm -rf $(RESPIN_CASES)/$(1)
	mkdir -p $(RESPIN_CASES)/$(1)/views
	cp $(RESPIN_DIR)/views/* $(RESPIN_CASES)/$(1)/views/
	sed -e '$(2)' eco/$(query_list).eco > $(RESPIN_CASES)/$(1)/$(query_list).eco
	! cmp -s eco/$(query_list).eco $(RESPIN_CASES)/$(1)/$(query_list).eco
	! BUILD_DIR=$(RESPIN_CASES)/$(1) ECO_BASE_DB=$(FINAL_DB) ECO_PATCHES=$(RESPIN_CASES)/$(1)/$(query_list).eco \
	  ECO_SCAN_CHAINS=$(RESPIN_BASE_CHAINS) $(LAYOUT_CMD) -log $(RESPIN_CASES)/$(1).log flow/eco.tcl > /dev/null
	grep '^MISS $(3)' $(RESPIN_CASES)/$(1).log
	! test -e $(RESPIN_CASES)/$(1)/eco_spares.txt
endef

# The fifth case asks change 3's chain to bit 8 for an odd number of inverters, where it has two.
respin-test-queries: $(RESPIN_DIR)/6_final.odb
	$(call query_case,query_no_net,s/^tap pen3 copy u_decide.current_pen\[3\]/tap pen3 copy u_decide.current_pen[4]/,change1 tap pen3: no net u_decide.current_pen\[4\]$$)
	$(call query_case,query_no_input,/^drive behind u_decide.g_pen\[0\]/s/from u_decide.stage\[4\]/from u_decide.stage[3]/,change1 sink: behind u_decide.g_pen\[0\].u_work_gate.u_gate/GATE$(comma) no input of .* comes from u_decide.stage\[3\]$$)
	$(call query_case,query_copies_tie,s/^tap pen0 copy .*/tap pen0 copy u_seq.read_perf_decision/,change1 tap pen0: 2 copies of u_seq.read_perf_decision tie at )
	$(call query_case,query_two_inputs,/g_pen\[0\]/s/behind .* cancel_allowed_n/behind g_lane[0].u_lane.capture_q[0]\/D from g_lane[0].u_lane.write_en_q cancel_allowed_n/,change1 sink: behind g_lane\[0\].u_lane.capture_q\[0\]/D$(comma) 2 inputs of .* come from g_lane\[0\].u_lane.write_en_q (csb0$(comma) web0)$(comma) where one is wanted$$)
	$(call query_case,query_head_parity,s/^tap read_data8_a head hrdata\[8\]$$/tap read_data8_a head hrdata[8] inverted/,change3 tap read_data8_a: 2 inverters lie between .* and hrdata\[8\]$(comma) where an odd number is wanted$$,change3)

# The base against itself has no rerouted net and must stop. A copy of the respin whose
# change1_present runs as one met2 segment beside a clock wire, at half the rule's spacing from
# the segment (nearer to the clock net's via pads), must show that place and fail, and the
# router's rule check must name as many places as the count has clock shapes.
respin-test-clock-spacing: $(RESPIN_DIR)/base_wires.txt $(RESPIN_DIR)/6_final.odb
	mkdir -p $(RESPIN_CASES)
	! $(call clock_spacing,$(FINAL_DB),$(RESPIN_CASES)/base_wires_again.txt,$<,$(RESPIN_CASES)/clock_spacing_base.log)
	grep '^MISS no net of .* is routed otherwise than in the base, so there is nothing to count$$' \
	  $(RESPIN_CASES)/clock_spacing_base.log
	CASE_DB=$(RESPIN_DIR)/6_final.odb CASE_NET=change1_present CASE_LAYER=met2 CASE_OUTPUT=$(RESPIN_CASES)/clock_wire_beside.odb \
	  $(LAYOUT_CMD) -log $(RESPIN_CASES)/clock_wire_beside.log tests/cases/clock_wire_beside.tcl > /dev/null
	! $(call clock_spacing,$(RESPIN_CASES)/clock_wire_beside.odb,$(RESPIN_CASES)/clock_wire_beside_wires.txt,$<,$(RESPIN_CASES)/clock_spacing_moved.log)
	grep '^place change1_present met2 wire .* beside .*, 0\.[0-3][0-9]* um against 0.640 um$$' $(RESPIN_CASES)/clock_spacing_moved.log
	grep '^MISS new or rerouted metal lies inside a clock net.s non-default spacing at 1 place$$' \
	  $(RESPIN_CASES)/clock_spacing_moved.log
	grep '^eco_clock_spacing: the router.s rule check names [1-9][0-9]* places' $(RESPIN_CASES)/clock_spacing_moved_router.txt
