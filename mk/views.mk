# ============================================================================
# views.mk   Hand-off views of the block for chip integration
# ============================================================================

# VIEWS_PARASITICS is spef (the extracted view) or placement (an estimate
# for a database without routing, for the timing models only).
VIEWS_DIR        ?= build/views
VIEWS_DB         ?= $(RESULTS)/6_final.odb
VIEWS_GDS        ?= $(RESULTS)/6_final.gds
VIEWS_SCAN_MAP   ?= $(RESULTS)/l15_icache.scan_chains.tsv
VIEWS_PARASITICS ?= spef

VIEW          := $(VIEWS_DIR)/l15_icache
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow fast
VIEWS_MODES   := func capture shift
VIEWS_SOURCES := $(VIEWS_WORK)/sources.setting

VIEWS_FILES   := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).spef \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc) \
                 $(VIEW).scan_chains.tsv

# $(1) script in flow/, $(2) log name
views_run      = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
                   LOG_DIR=$(abspath $(VIEWS_WORK)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
                   VIEWS_DB=$(abspath $(VIEWS_DB))

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc \
        views-scan views-manifest views-bad views-force

views: views-manifest

views-gds:      $(VIEW).gds
views-lef:      $(VIEW).lef
views-lib:      $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib)
views-netlist:  $(VIEW).v
views-spef:     $(VIEW).spef
views-sdc:      $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)
views-scan:     $(VIEW).scan_chains.tsv
views-manifest: $(VIEW).manifest

# ============================================================================
# Sources
# ============================================================================

# A view is built again when its source is set to another file, even an
# older one, so each setting is kept in a file rewritten on change.
VIEWS_SETTING_sources    = $(abspath $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SCAN_MAP))
VIEWS_SETTING_parasitics = $(VIEWS_PARASITICS)

views-force:

$(VIEWS_WORK)/%.setting: views-force
	@mkdir -p $(@D)
	@[ "$$(cat $@ 2>/dev/null)" = "$(VIEWS_SETTING_$*)" ] || echo "$(VIEWS_SETTING_$*)" > $@

# ============================================================================
# Copies
# ============================================================================

$(VIEW).gds: $(VIEWS_GDS) $(VIEWS_SOURCES)
	cp $< $@

$(VIEW).scan_chains.tsv: $(VIEWS_SCAN_MAP) $(VIEWS_SOURCES)
	cp $< $@

$(VIEW)_%.sdc: constraints/l15_icache_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Physical views
# ============================================================================

$(VIEW).lef: $(VIEWS_DB) flow/views_lef.tcl $(VIEWS_SOURCES)
	$(call views_run,views_lef,views_lef) VIEWS_LEF=$(abspath $@)

$(VIEW).v: $(VIEWS_DB) flow/views_netlist.tcl $(VIEWS_SOURCES)
	$(call views_run,views_netlist,views_netlist) VIEWS_NETLIST=$(abspath $@)

$(VIEW).spef: $(VIEWS_DB) flow/views_spef.tcl $(VIEWS_SOURCES)
	$(call views_run,views_spef,views_spef) VIEWS_SPEF=$(abspath $@)

# ============================================================================
# Timing models
# ============================================================================

# write_timing_model adds a port's driving cell into every arc from it, the
# clock port's into every arc, so the model is written without them. The
# mode's case analysis is dropped as well, because an ICG held open by a
# constant passes no rising edge in the timer, which would leave every
# register behind the root gates untimed.
VIEWS_MODEL_SDC := $(VIEWS_WORK)/l15_icache_func_model.sdc

$(VIEWS_MODEL_SDC): constraints/l15_icache_func.sdc mk/views.mk
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d; /^ *set_case_analysis /d' $< > $@

VIEWS_PARASITIC_FILE := $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEW).spef)

$(VIEW)_%.lib: $(VIEWS_DB) $(VIEWS_PARASITIC_FILE) $(VIEWS_MODEL_SDC) flow/views_lib.tcl \
                 $(VIEWS_SOURCES) $(VIEWS_WORK)/parasitics.setting
	$(call views_run,views_lib,views_lib_$*) VIEWS_CORNER=$* VIEWS_LIB=$(abspath $@) \
	  VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_SPEF=$(abspath $(VIEW).spef)

# ============================================================================
# Manifest
# ============================================================================

# $(1) view, $(2) its sources
views_line = printf '%-28s %s\n' $(notdir $(1)) "$(2)";

VIEWS_MODEL_SOURCE := $(VIEWS_DB) $(if $(VIEWS_PARASITIC_FILE),$(notdir $(VIEWS_PARASITIC_FILE)),placement estimate) \
                      constraints/l15_icache_func.sdc

$(VIEW).manifest: $(VIEWS_FILES)
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "# Views of l15_icache from commit $$commit"; \
	  [ -z "$$changes" ] || echo "# The work tree differs from that commit."; \
	  printf '%-28s %s\n' "# view" sources; \
	  $(call views_line,$(VIEW).gds,$(VIEWS_GDS)) \
	  $(call views_line,$(VIEW).lef,$(VIEWS_DB)) \
	  $(call views_line,$(VIEW).v,$(VIEWS_DB)) \
	  $(call views_line,$(VIEW).spef,$(VIEWS_DB)) \
	  $(foreach corner,$(VIEWS_CORNERS),$(call views_line,$(VIEW)_$(corner).lib,$(VIEWS_MODEL_SOURCE))) \
	  $(foreach mode,$(VIEWS_MODES),$(call views_line,$(VIEW)_$(mode).sdc,constraints/l15_icache_$(mode).sdc)) \
	  $(call views_line,$(VIEW).scan_chains.tsv,$(VIEWS_SCAN_MAP)) \
	} > $@.tmp && mv $@.tmp $@
	cat $@

# ============================================================================
# Bad inputs
# ============================================================================

# Each step runs on an input it must refuse, and the target passes only if
# every step fails with the expected message.
VIEWS_BAD := build/views/bad

# $(1) view, $(2) settings, $(3) expected message
views_refused = if $(MAKE) --no-print-directory views-$(1) VIEWS_DIR=$(VIEWS_BAD)/$(1) $(2) \
                     > $(VIEWS_BAD)/$(1).log 2>&1; then \
                  echo "views-bad: views-$(1) passed with $(2)"; exit 1; \
                fi; \
                grep -q "$(3)" $(VIEWS_BAD)/$(1).log || \
                  { echo "views-bad: views-$(1) failed without $(3)"; exit 1; }; \
                echo "views-bad: views-$(1) refused $(2), as it must";

views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(call views_refused,spef,VIEWS_DB=$(RESULTS)/3_place.odb,FLW-0953)
	@$(call views_refused,lef,VIEWS_DB=$(RESULTS)/2_1_floorplan.odb,FLW-0956)
	@$(call views_refused,lib,VIEWS_DB=$(RESULTS)/3_place.odb VIEWS_PARASITICS=wire,FLW-0955)
	@$(call views_refused,netlist,VIEWS_DB=$(RESULTS)/missing.odb,No rule to make target)
