# Mutant equivalence proofs

MUTANTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MUTANT_BUILD ?= $(abspath $(BUILD))/mutants
MUTANT_TIMEOUT ?= 1200

.PHONY: mutant-proofs mutant-proofs-negative
mutant-proofs:
	MUTANT_BUILD=$(MUTANT_BUILD) MUTANT_TIMEOUT=$(MUTANT_TIMEOUT) $(MUTANTS_DIR)/prove.sh

# The killable mutants must fail, so this target fails by design.
mutant-proofs-negative:
	MUTANT_BUILD=$(MUTANT_BUILD) MUTANT_TIMEOUT=$(MUTANT_TIMEOUT) $(MUTANTS_DIR)/prove.sh --negative
