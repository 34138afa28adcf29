# ============================================================================
# signoff.mk   Full sign-off run from the checkout
# ============================================================================

SHIFT_CONFIG := signoff/l15_icache_shift.toml

.PHONY: signoff signoff-shift own-checks

# Power and IR drop with the shift workload
signoff-shift: final
	signoff run $(SHIFT_CONFIG) -D variant=$(VARIANT) --only power,ir --out build/signoff/l15_icache-shift

# The project's own scripts on the final block
own-checks: final
	@status=0; \
	for target in scan-shift reset-four-state check_floorplan_final check_final \
	              check_scan_enable; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# Every stage to GDS, then both sign-off configurations, the own scripts
# and the hand-off views side by side. Each part runs even when another
# fails, and any failure fails the target.
signoff: final
	$(MAKE) --no-print-directory -k -j 4 signoff-run signoff-shift own-checks views
