# ============================================================================
# reset.mk   Four-state reset check in Icarus Verilog
# ============================================================================

.PHONY: reset-four-state reset-four-state-bad

reset-four-state:
	FLOW_HOME=$(FLOW_HOME) tests/reset_four_state/run

# Bad input
# The same check on a copy of binv_queue.sv whose binv_valid has no reset.
# The target passes only if the check reports an unknown binv_valid.
RESET_BAD := build/reset_four_state/bad/binv_queue.sv

reset-four-state-bad:
	@mkdir -p $(dir $(RESET_BAD))
	sed "/^ *binv_valid *<= 1'b0;/{x;/seen/{x;b};s/.*/seen/;x;d}" rtl/binv_queue.sv > $(RESET_BAD)
	@test "$$(diff rtl/binv_queue.sv $(RESET_BAD) | grep -c '^<')" = 1
	@if FLOW_HOME=$(FLOW_HOME) RESET_FOUR_STATE_RTL=$(RESET_BAD) tests/reset_four_state/run \
	    | tee build/reset_four_state/bad.log; then \
	  echo "reset-four-state-bad: the check passed on the bad input"; exit 1; \
	fi
	@grep -q "binv_valid\[[0-9]\] unknown" build/reset_four_state/bad.log
	@echo "reset-four-state-bad: the check failed on the bad input, as it must"
