# proofs that surviving mutants leave the ports unchanged
MUTANT_BUILD ?= $(BUILD)/mutants
MUTANT_TIMEOUT ?= 1800
MUTANT_PROOFS ?= inq_head_load
MUTANT_BOUNDED ?= drain_request_top
MUTANT_DIFFERENCES ?= drain_request_bank clear_room_bank
mutant_proof = $(PYTHON) tests/mutants/prove.py $(1) --build $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) $(2)

.PHONY: mutant-proofs mutant-proofs-broken mutant-bounded mutant-differences

# every case must be proved equal
mutant-proofs:
	@status=0; for case in $(MUTANT_PROOFS); do $(call mutant_proof,$$case,--expect EQUAL) || status=1; done; exit $$status

# the check must be seen to fail: a change that the ports show
mutant-proofs-broken:
	@$(call mutant_proof,inq_head_load_broken,--expect DIFFERENT)

# equal for a bounded number of cycles after a core reset
mutant-bounded:
	@status=0; for case in $(MUTANT_BOUNDED); do $(call mutant_proof,$$case,--expect EQUAL) || status=1; done; exit $$status

# the same survivors at the bank's own ports, where a counterexample is expected
mutant-differences:
	@status=0; for case in $(MUTANT_DIFFERENCES); do $(call mutant_proof,$$case,--expect DIFFERENT) || status=1; done; exit $$status
