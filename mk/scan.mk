# ============================================================================
# scan.mk   Staggered scan shift simulation of a netlist
# ============================================================================

# NETLIST and CHAIN_MAP may name others, and SCAN_SEED sets another seed.
NETLIST     ?= $(RESULTS)/6_final.v
CHAIN_MAP   ?= $(RESULTS)/l15_icache.scan_chains.tsv
SCAN_DIR    := build/scan_shift
SCAN_SIM     = scripts/scan_shift_sim --netlist $(NETLIST) --chain-map $(CHAIN_MAP) \
               $(if $(SCAN_SEED),--seed $(SCAN_SEED))

.PHONY: scan-shift scan-shift-bad scan-shift-netlist

scan-shift:
	FLOW_HOME=$(FLOW_HOME) $(SCAN_SIM) --work $(SCAN_DIR)/run

# Netlist of the placed database, before the final one exists
SCAN_DB     ?= $(RESULTS)/3_place.odb

scan-shift-netlist:
	@mkdir -p $(SCAN_DIR)
	SCAN_SHIFT_DB=$(SCAN_DB) SCAN_SHIFT_NETLIST=$(SCAN_DIR)/3_place.v \
	  openroad -no_init -exit tests/scan_shift/write_netlist.tcl

# Bad inputs
# The same simulation on two broken copies of the netlist. In the first the
# flop at position 5 of chain 9 takes its SI from position 3, so the chain
# skips one flop. In the second a low on the rotation counter's reset stage
# clears the counter even with scan_en high. The target passes only if the
# first run fails on chain 9's data and the second on the root gate edges.
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)
	@if FLOW_HOME=$(FLOW_HOME) $(SCAN_SIM) --work $(SCAN_DIR)/bad_chain --bypass 9:5 \
	    | tee $(SCAN_DIR)/bad_chain.log; then \
	  echo "scan-shift-bad: the simulation passed with a chain skipping a flop"; exit 1; \
	fi
	@grep -q "^scan_shift: FAIL, " $(SCAN_DIR)/bad_chain.log
	@grep -q "^ERROR: scan_out\[9\] " $(SCAN_DIR)/bad_chain.log
	@if FLOW_HOME=$(FLOW_HOME) $(SCAN_SIM) --work $(SCAN_DIR)/bad_reset --unmasked-reset \
	    | tee $(SCAN_DIR)/bad_reset.log; then \
	  echo "scan-shift-bad: the simulation passed with an unmasked counter reset"; exit 1; \
	fi
	@grep -q "^scan_shift: FAIL, " $(SCAN_DIR)/bad_reset.log
	@grep -q "^ERROR: clk cycle [0-9]*: group 0 has 1 edges, expected 0" $(SCAN_DIR)/bad_reset.log
	@echo "scan-shift-bad: the simulation failed on both bad inputs, as it must"
