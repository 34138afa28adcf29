# ============================================================================
# ir.mk   Early static IR drop estimate on the placed block
# ============================================================================

IR_DIR      ?= build/ir
IR_DB       ?= $(RESULTS)/3_place.odb
IR_SOURCES  ?= $(RESULTS)/power_sources.toml
IR_MODES    ?= func shift

.PHONY: ir-estimate

# One session a mode, each writing build/ir/ir_estimate_MODE.rpt
ir-estimate: place
	@mkdir -p $(IR_DIR)
	$(foreach mode,$(IR_MODES),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate_$(mode) \
	    IR_MODE=$(mode) IR_DIR=$(abspath $(IR_DIR)) IR_DB=$(abspath $(IR_DB)) \
	    IR_SOURCES=$(abspath $(IR_SOURCES)) || exit 1;)
