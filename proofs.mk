# HANDSHAKE PROOFS
# Property checks of the host interface's crossings, with the core reset synchronizer, under
# free clocks, resets, AHB master and core answers. handshake-proofs runs the fixed RTL of sdd6
# and passes only when every property is proved and every reach check is reached.
# handshake-proof-cases runs the bad input, the unfixed RTL of steppings A and B, which must fail
# P1, P3 and the configuration copy's property with a counterexample, and the counterexample of P1-full through the exception on
# the fixed RTL. handshake-proof-ratios places the access reset fault of steppings A and B, and
# the configuration copy loaded during a core reset, between two clock ratios.
PROOF_DIR := build/proof
PROOF_SECONDS ?= 1800
PROOF_FIXED_RTL := $(SDD6_TREE)/rtl/sdd_ahb.sv
PROOF_RUN = python3 scripts/handshake_proof.py --seconds $(PROOF_SECONDS)

.PHONY: handshake-proofs handshake-proof-cases handshake-proof-ratios handshake-proof-misses

# $(call proof_suite,suite,RTL file,label,log)
define proof_suite
	@mkdir -p $(PROOF_DIR)
	$(PROOF_RUN) --suite $(1) --rtl $(2) --label $(3) --out $(PROOF_DIR)/$(1) > $(4) 2>&1; status=$$?; \
	  grep -E '^(proof|MISS)' $(4) || tail -n 20 $(4); echo "log: $(4)"; exit $$status
endef

handshake-proofs: $(SDD6_TREE)/patched
	$(call proof_suite,fixed,$(PROOF_FIXED_RTL),fixed,$(PROOF_DIR)/fixed.log)

handshake-proof-cases: $(SDD6_TREE)/patched
	$(call proof_suite,cases,rtl/sdd_ahb.sv,unfixed,$(PROOF_DIR)/cases.log)
	$(call proof_suite,inherent,$(PROOF_FIXED_RTL),fixed,$(PROOF_DIR)/inherent.log)

handshake-proof-ratios:
	$(call proof_suite,ratios,rtl/sdd_ahb.sv,unfixed,$(PROOF_DIR)/ratios.log)

# The listed miss of the fixed RTL, P3 with both resets free, which fails today and stays outside
# make signoff.
handshake-proof-misses: $(SDD6_TREE)/patched
	$(call proof_suite,misses,$(PROOF_FIXED_RTL),fixed,$(PROOF_DIR)/misses.log)
