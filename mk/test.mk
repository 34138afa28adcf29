# ============================================================================
# test.mk   Testbench, coverage, mutants and continuous integration
# ============================================================================

SIGNOFF_CONFIG := signoff/l15_icache.toml
PLACED         := $(RESULTS)/3_place.odb

.PHONY: test early ci signoff-run flow-tests

# The test command: lock, design, bench, coverage and mutants
test:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Constraints and taps of the placed block in every mode and corner
early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(PLACED)

# Tests of the flow's own helper scripts, each with bad inputs that must fail
flow-tests:
	tests/spef_subset/run

ci: test flow-tests
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

# Every check on the current build, as far as it exists
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out build/signoff/l15_icache
