# ==============================================================================
# mutants.mk: proofs for mutants that no port can show
# ==============================================================================

# The mutated copies of the RTL and the proof logs go to the build folder.
MUTANT_PROOF_WORK   ?= $(BUILD_DIR)/mutant-proofs
MUTANT_PROOF_BUDGET ?= 600
MUTANT_PROOF_JOBS   ?= 4

.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/mutants/prove.py --work $(MUTANT_PROOF_WORK) --timeout $(MUTANT_PROOF_BUDGET) --jobs $(MUTANT_PROOF_JOBS)

# The same proofs on the metal-only revision's patched RTL, made by
# make metal-src, in a work folder of their own.
.PHONY: metal-mutant-proofs
metal-mutant-proofs: metal-src
	python3 tests/mutants/prove.py --source-root build/metal/src --work $(MUTANT_PROOF_WORK)-metal \
	  --timeout $(MUTANT_PROOF_BUDGET) --jobs $(MUTANT_PROOF_JOBS)
