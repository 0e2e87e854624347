# HANDSHAKE PROOFS
# Property checks of the host interface's crossings, with the core reset synchronizer, under
# free clocks, resets, AHB master and core answers. handshake-proofs runs the fixed RTL of sdd6
# and passes only when every property is proved and every reach check is reached.
# handshake-proof-cases runs the bad inputs: the unfixed RTL of steppings A and B, which must fail
# P1, P3 and the configuration copy's property with a counterexample, the derivative as released
# in 2.1, which must fail P3, and the counterexample of P1-full through the exception on the
# fixed RTL. The bad input of the spurious-event property is the fixed RTL without CORE_READY in
# the mask of event arrivals. handshake-proof-ratios places the access reset fault of steppings A and B, and
# the configuration copy loaded during a core reset, between two clock ratios.
PROOF_DIR := build/proof
PROOF_SECONDS ?= 1800
PROOF_FIXED_RTL := $(SDD6_TREE)/rtl/sdd_ahb.sv
PROOF_REL21_RTL := $(SDD6_REL21_TREE)/rtl/sdd_ahb.sv
PROOF_UNMASKED_RTL := $(PROOF_DIR)/unmasked/sdd_ahb.sv
PROOF_JOBS ?= 6
PROOF_RUN = python3 scripts/handshake_proof.py --seconds $(PROOF_SECONDS) --jobs $(PROOF_JOBS)

.PHONY: handshake-proofs handshake-proof-cases handshake-proofs-grade handshake-proof-ratios

# $(call proof_suite,suite,RTL file,label,log)
define proof_suite
	@mkdir -p $(PROOF_DIR)
	$(PROOF_RUN) --suite $(1) --rtl $(2) --label $(3) --out $(PROOF_DIR)/$(1) > $(4) 2>&1; status=$$?; \
	  grep -E '^(proof|MISS)' $(4) || tail -n 20 $(4); echo "log: $(4)"; exit $$status
endef

handshake-proofs: $(SDD6_TREE)/patched
	$(call proof_suite,fixed,$(PROOF_FIXED_RTL),fixed,$(PROOF_DIR)/fixed.log)

handshake-proof-cases: $(SDD6_TREE)/patched $(SDD6_REL21_TREE)/patched
	$(call proof_suite,cases,rtl/sdd_ahb.sv,unfixed,$(PROOF_DIR)/cases.log)
	$(call proof_suite,release-2.1,$(PROOF_REL21_RTL),release-2.1,$(PROOF_DIR)/release-2.1.log)
	@mkdir -p $(dir $(PROOF_UNMASKED_RTL))
	sed 's/{4{core_ready & event_arm\[3\]}}/{4{event_arm[3]}}/' $(PROOF_FIXED_RTL) > $(PROOF_UNMASKED_RTL)
	@! cmp -s $(PROOF_FIXED_RTL) $(PROOF_UNMASKED_RTL) || { echo "MISS the unmasked copy equals the fixed RTL"; exit 1; }
	$(call proof_suite,unmasked,$(PROOF_UNMASKED_RTL),unmasked,$(PROOF_DIR)/unmasked.log)
	$(call proof_suite,inherent,$(PROOF_FIXED_RTL),fixed,$(PROOF_DIR)/inherent.log)

# At 84 MHz of clk an hclk period of 19.5 MHz holds five clk edges, one more than the clock model
# of the fixed suite admits, so the speed grade runs that suite again with five.
handshake-proofs-grade: $(SDD6_TREE)/patched
	@mkdir -p $(PROOF_DIR)
	$(PROOF_RUN) --suite fixed --rtl $(PROOF_FIXED_RTL) --label fixed --param CLK_RUN_MAX 5 \
	  --out $(PROOF_DIR)/fixed_five > $(PROOF_DIR)/fixed_five.log 2>&1; status=$$?; \
	  grep -E '^(proof|MISS)' $(PROOF_DIR)/fixed_five.log || tail -n 20 $(PROOF_DIR)/fixed_five.log; \
	  echo "log: $(PROOF_DIR)/fixed_five.log"; exit $$status

handshake-proof-ratios:
	$(call proof_suite,ratios,rtl/sdd_ahb.sv,unfixed,$(PROOF_DIR)/ratios.log)
