# ============================================================================
# Makefile   Build targets of the L1.5 instruction cache
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := ci-flow

FLOW_HOME    ?= /opt/orfs/flow
VARIANT      ?= base
NUM_CORES    ?= 8
RETURN_DEPTH ?= 2

RTL_PACKAGE  := rtl/l15_icache_pkg.sv
RTL_FILES    ?= $(wildcard $(RTL_PACKAGE)) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC     ?= constraints/l15_icache_flow.sdc

WORK         := build/flow
RESULTS      := $(WORK)/results/asap7/l15_icache/$(VARIANT)
REPORTS      := $(WORK)/reports/asap7/l15_icache/$(VARIANT)
LOGS         := $(WORK)/logs/asap7/l15_icache/$(VARIANT)
STAMPS       := $(WORK)/stamps/$(VARIANT)

# The platform sets its own list of unused cells, so the full list goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_ARGS    := DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                PROJECT_ROOT=$(CURDIR) \
                WORK_HOME=$(CURDIR)/$(WORK) \
                FLOW_VARIANT=$(VARIANT) \
                NUM_CORES=$(NUM_CORES) \
                RETURN_DEPTH=$(RETURN_DEPTH) \
                RTL_FILES="$(abspath $(RTL_FILES))" \
                FLOW_SDC=$(abspath $(FLOW_SDC)) \
                DONT_USE_CELLS="$(DONT_USE)"
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS)

# $(1) script in flow/, run with the flow's views and settings
orfs_run      = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# ============================================================================
# Stage inputs
# ============================================================================

# A stage runs again only when the content of its inputs, the settings on
# the command line or the stamp of the stage before it have changed.
SYNTH_INPUTS  = $(RTL_FILES) $(FLOW_SDC) flow/config.mk flow/synth.mk flow/synth.tcl
FLOOR_INPUTS  = $(STAMPS)/synth flow/config.mk flow/floorplan.mk flow/floorplan_lib.tcl \
                flow/pins.tcl doc/pin_order.txt flow/scan_replace.tcl \
                flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS  = $(STAMPS)/floorplan flow/config.mk flow/place.mk flow/scan_stitch.tcl \
                flow/post_place.tcl
CTS_INPUTS    = $(STAMPS)/place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl \
                flow/port_clock.tcl flow/scan_stitch.tcl
GRT_INPUTS    = $(STAMPS)/cts flow/route.mk flow/ring_clock.tcl flow/pre_grt.tcl flow/grt.tcl \
                flow/clock_balance.tcl
ROUTE_INPUTS  = $(STAMPS)/grt flow/route.mk flow/clock_leaves.tcl flow/mode_repair.tcl \
                flow/hold_rebalance.tcl flow/detail_route.tcl \
                constraints/l15_icache_func.sdc constraints/l15_icache_capture.sdc \
                constraints/l15_icache_shift.sdc
FINAL_INPUTS  = $(STAMPS)/eco_third flow/route.mk flow/pre_final.tcl
CONGEST_INPUTS = $(STAMPS)/place flow/global_route.tcl

# $(1) stage, $(2) inputs, $(3) result that must exist, $(4) command
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( (echo '$(ORFS_ARGS)'; cat $(2)) | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(3) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(WORK)/stage_times.txt; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ============================================================================
# Implementation
# ============================================================================

.PHONY: synth floorplan place cts grt route eco-first eco-second eco-third eco final report-synth report-place \
        power-sources congestion pictures checks check_floorplan ci-flow clean-flow

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(call orfs_run,report_synth))

floorplan: synth
	$(call stage,floorplan,$(FLOOR_INPUTS),$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,\
	  $(ORFS) do-place && $(call orfs_run,report_place))

# Reports alone, after a change of their scripts
report-synth: synth
	$(call orfs_run,report_synth)

report-place: place
	$(call orfs_run,report_place)

# Clock tree, with repair in every corner against the built tree
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,\
	  $(ORFS) do-cts)

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,\
	  $(call orfs_run,ring_clock) && $(call orfs_run,clock_balance) && \
	  $(call orfs_run,grt))

# Detailed routing takes most of the run, and runs alone, so it has its own
# fixed thread count.
ROUTE_CORES  ?= 14

# $(1) mode, $(2) and $(3) databases before and after
mode_repair   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=mode_repair_$(1) \
                  MODE_NAME=$(1) MODE_IN=$(CURDIR)/$(RESULTS)/$(2) \
                  MODE_OUT=$(CURDIR)/$(RESULTS)/$(3) MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries

# Registers off the tree's upper nets, then hold delay moved off failing
# functional setup paths, then hold repair of the test modes with
# global-route parasitics, away from the nets that the functional mode
# needs, then detailed routing. The test modes come after the rebalance,
# which reads the functional constraints only: run after them, it left
# shift hold at -17.1 ps (FF), against -3.0 ps before. The repair with
# routed parasitics follows in the ECO stage.
# $(1) and $(2) databases or edit file before and after, $(3) log name
rebalance     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_rebalance.tcl RUN_LOG_NAME_STEM=$(3) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries REBALANCE_IN=$(1) REBALANCE_OUT=$(2)
# $(1) database, $(2) log name
detail_route  = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=$(2) \
                  NUM_CORES=$(ROUTE_CORES) DETAIL_IN=$(1) && \
                $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,\
	  $(call orfs_run,clock_leaves) && \
	  $(call mode_repair,func,5_1_clock.odb,) && \
	  $(call rebalance,5_1_clock.odb,5_1_rebalanced.odb,hold_rebalance) && \
	  $(call mode_repair,func,5_1_rebalanced.odb,) && \
	  $(call mode_repair,capture,5_1_rebalanced.odb,5_1_capture.odb) && \
	  $(call mode_repair,shift,5_1_capture.odb,5_1_modes.odb) && \
	  $(call detail_route,5_1_modes.odb,detail_route))

# Change on the routed block, in three passes. Each pass extracts the routed
# block, decides the edits from those parasitics on that database with the
# rebalance, and applies them there with the wiring of every untouched net
# kept; then the changed nets are routed. The route stage's result is kept
# as 5_4_route_base, and each pass keeps its changed database as 5_4_eco_PASS
# and its routed result as 5_4_eco_PASS_routed, so that an interrupted run
# starts again at the part of the pass that it did not finish.
ECO_EDIT_INPUTS  = flow/hold_rebalance.tcl flow/eco_parasitics.tcl flow/spef_subset.py \
                   flow/extract.tcl flow/eco_session.tcl flow/eco_port_clocks.tcl
ECO_ROUTE_INPUTS = flow/detail_route.tcl flow/eco_unroute.tcl

# The detailed route of the changed block runs again, up to five times,
# after the nets of pins that it found without access point (DRT-1231)
# have been unrouted. $(1) database stem, $(2) log name
eco_route     = ( for attempt in 1 2 3 4 5 6; do \
                    $(call detail_route,$(1).odb,$(2)) && exit 0; \
                    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
                      $(LOGS)/$(2).log > $(RESULTS)/$(1)_unroute.txt; \
                    [ -s $(RESULTS)/$(1)_unroute.txt ] || exit 1; \
                    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_unroute.tcl RUN_LOG_NAME_STEM=unroute_$(2)_$$attempt \
                      DETAIL_IN=$(1).odb UNROUTE_FILE=$(CURDIR)/$(RESULTS)/$(1)_unroute.txt || exit 1; \
                  done; exit 1 )

# After the decision and before the edits are applied, a bypass pass puts
# an input port's hold buffer behind the port buffer where a failing setup
# path leaves that buffer (flow/eco_hold_bypass.tcl), and an ahead pass
# moves the load pin of a failing setup path ahead of a hold buffer where
# the pin's hold slack allows (flow/eco_hold_ahead.tcl). No pass runs the
# bypass step: in the releases of 2369a08 and of the ECO flow of 6498afc it
# ran in the second pass, and each time the skid entry 1 gate enable behind
# the moved hold buffer on axi_rvalid routed worse (to -23 ps), which the
# third pass's step took back only once.
ECO_BYPASS_PASSES =
ECO_AHEAD_PASSES  = third
# $(1) database stem, $(2) pass name
eco_bypass    = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_bypass.tcl RUN_LOG_NAME_STEM=bypass_$(2) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries BYPASS_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  BYPASS_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl &&
eco_ahead     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_ahead.tcl RUN_LOG_NAME_STEM=ahead_$(2) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries AHEAD_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  AHEAD_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl &&

# Every pass then replaces the decision's port register edits by clock
# nets that it has tried and timed (flow/eco_port_clocks.tcl), and the
# first takes out hold cells whose hold slack every mode can spare, in
# three phases of three sessions side by side (flow/eco_hold_recover.tcl).
ECO_RECOVER_PASSES = first
# $(1) database stem, $(2) pass name
eco_ports     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_port_clocks.tcl RUN_LOG_NAME_STEM=ports_$(2) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries PORT_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  PORT_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl &&
# Every pass then gives a port register still over 48 ps late a buffer on
# its leaf buffer's input wire, where that wire is long
# (flow/eco_leaf_drive.tcl), so that the next pass reads the first two
# passes' buffers on the routed block.
ECO_LEAF_PASSES = first second third
# $(1) database stem, $(2) pass name
eco_leaf      = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_leaf_drive.tcl RUN_LOG_NAME_STEM=leaf_$(2) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries LEAF_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  LEAF_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl &&
# $(1) database stem, $(2) pass name, $(3) phase, $(4) mode
recover_run   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_recover.tcl \
                  RUN_LOG_NAME_STEM=recover_$(3)_$(4)_$(2) MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries \
                  RECOVER_PHASE=$(3) RECOVER_MODE=$(4) RECOVER_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  RECOVER_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl \
                  RECOVER_DIR=$(CURDIR)/$(WORK)/objects/asap7/l15_icache/$(VARIANT)/recover_$(2)
recover_modes = ( $(call recover_run,$(1),$(2),$(3),func) & func_job=$$!; \
                  $(call recover_run,$(1),$(2),$(3),capture) & capture_job=$$!; \
                  $(call recover_run,$(1),$(2),$(3),shift) & shift_job=$$!; \
                  wait $$func_job; func_status=$$?; wait $$capture_job; capture_status=$$?; \
                  wait $$shift_job; shift_status=$$?; \
                  [ $$func_status = 0 ] && [ $$capture_status = 0 ] && [ $$shift_status = 0 ] )
eco_recover   = $(call recover_modes,$(1),$(2),table) && $(call recover_modes,$(1),$(2),choose) && \
                $(call recover_run,$(1),$(2),merge,func) &&
# The last pass gives scan inputs under 10 ps of hold in capture or shift
# delay cells of their own (flow/eco_scan_hold.tcl).
ECO_SCAN_HOLD_PASSES = third
# $(1) database stem, $(2) pass name, $(3) phase, $(4) mode
scan_hold_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_hold.tcl \
                  RUN_LOG_NAME_STEM=scan_hold_$(4)_$(2) MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries \
                  SCAN_HOLD_PHASE=$(3) SCAN_HOLD_MODE=$(4) SCAN_HOLD_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  SCAN_HOLD_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl \
                  SCAN_HOLD_DIR=$(CURDIR)/$(WORK)/objects/asap7/l15_icache/$(VARIANT)/scan_hold_$(2)
eco_scan_hold = ( $(call scan_hold_run,$(1),$(2),mode,capture) & capture_job=$$!; \
                  $(call scan_hold_run,$(1),$(2),mode,shift) & shift_job=$$!; \
                  wait $$capture_job; capture_status=$$?; wait $$shift_job; shift_status=$$?; \
                  [ $$capture_status = 0 ] && [ $$shift_status = 0 ] ) && \
                $(call scan_hold_run,$(1),$(2),merge,merge) &&
# The last pass then gives each signal net that its edits change, and
# whose estimate reads slow, a repeater beside a weak driver
# (flow/eco_slew.tcl), since no later decision reads that pass's routed
# block.
ECO_SLEW_PASSES = third
# $(1) database stem, $(2) pass name
eco_slew      = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=slew_$(2) \
                  MODE_DIR=$(CURDIR)/$(WORK)/mode_libraries SLEW_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef \
                  SLEW_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl &&
# $(1) database stem, $(2) pass name, $(3) pass
eco_edits     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=extract_$(2) && \
                $(call rebalance,5_route.odb,$(1)_edits.tcl,decide_$(2)) \
                  REBALANCE_SPEF=$(CURDIR)/$(RESULTS)/5_route.spef && \
                $(if $(filter $(3),$(ECO_BYPASS_PASSES)),$(call eco_bypass,$(1),$(2))) \
                $(if $(filter $(3),$(ECO_AHEAD_PASSES)),$(call eco_ahead,$(1),$(2))) \
                $(call eco_ports,$(1),$(2)) \
                $(if $(filter $(3),$(ECO_LEAF_PASSES)),$(call eco_leaf,$(1),$(2))) \
                $(if $(filter $(3),$(ECO_RECOVER_PASSES)),$(call eco_recover,$(1),$(2))) \
                $(if $(filter $(3),$(ECO_SCAN_HOLD_PASSES)),$(call eco_scan_hold,$(1),$(2))) \
                $(if $(filter $(3),$(ECO_SLEW_PASSES)),$(call eco_slew,$(1),$(2))) \
                $(call rebalance,5_route.odb,$(1).odb,apply_$(2)) \
                  REBALANCE_EDITS=$(CURDIR)/$(RESULTS)/$(1)_edits.tcl REBALANCE_ROUTED=1

# $(1) pass name, $(2) database stem that it starts from, $(3) stamp before it
eco_edit_stage  = $(call stage,eco_$(1)_edits,$(STAMPS)/$(3) $(ECO_EDIT_INPUTS) \
                    $(if $(filter $(1),$(ECO_BYPASS_PASSES)),flow/eco_hold_bypass.tcl) \
                    $(if $(filter $(1),$(ECO_AHEAD_PASSES)),flow/eco_hold_ahead.tcl) \
                    $(if $(filter $(1),$(ECO_RECOVER_PASSES)),flow/eco_hold_recover.tcl) \
                    $(if $(filter $(1),$(ECO_LEAF_PASSES)),flow/eco_leaf_drive.tcl) \
                    $(if $(filter $(1),$(ECO_SCAN_HOLD_PASSES)),flow/eco_scan_hold.tcl) \
                    $(if $(filter $(1),$(ECO_SLEW_PASSES)),flow/eco_slew.tcl),$(RESULTS)/5_4_eco_$(1).odb,\
                    cp $(RESULTS)/$(2).odb $(RESULTS)/5_route.odb && \
                    cp $(RESULTS)/$(2).sdc $(RESULTS)/5_route.sdc && \
                    $(call eco_edits,5_4_eco_$(1),eco_$(1),$(1)))
eco_route_stage = $(call stage,eco_$(1),$(STAMPS)/eco_$(1)_edits $(ECO_ROUTE_INPUTS),$(RESULTS)/5_4_eco_$(1)_routed.odb,\
                    cp $(RESULTS)/$(2).sdc $(RESULTS)/5_route.sdc && \
                    $(call eco_route,5_4_eco_$(1),route_eco_$(1)) && \
                    cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_$(1)_routed.odb && \
                    cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco_$(1)_routed.sdc)

define eco_stage
$(call eco_edit_stage,$(1),$(2),$(3))
$(call eco_route_stage,$(1),$(2))
endef

$(RESULTS)/5_4_route_base.odb: $(STAMPS)/route
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(@:.odb=.sdc)

eco-first: route $(RESULTS)/5_4_route_base.odb
	$(call eco_stage,first,5_4_route_base,route)

eco-second: eco-first
	$(call eco_stage,second,5_4_eco_first_routed,eco_first)

eco-third: eco-second
	$(call eco_stage,third,5_4_eco_second_routed,eco_second)

eco: eco-third

# Final database, netlist, parasitics and GDS
final: eco
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,\
	  cp $(RESULTS)/5_4_eco_third_routed.odb $(RESULTS)/5_route.odb && \
	  cp $(RESULTS)/5_4_eco_third_routed.sdc $(RESULTS)/5_route.sdc && \
	  $(ORFS) do-finish && $(ORFS) do-gds)

# Bump feed points for sign-off, from the power grid stage
POWER_SOURCES := signoff/l15_icache.power.toml

power-sources: floorplan
	@{ echo "# Generated by make power-sources from flow/post_pdn.tcl's bump feed points"; \
	   cat $(RESULTS)/power_sources.toml; } > $(POWER_SOURCES)

# Global route on the placed block for its congestion, with a picture
congestion: place
	$(call stage,congestion,$(CONGEST_INPUTS),$(RESULTS)/3_7_place_grt.odb,\
	  $(call orfs_run,global_route) OR_ARGS=-gui)

# PICTURE_DB names the stage's database, PICTURE_WIDTH the width in pixels.
PICTURE_DB    ?= 3_place.odb
PICTURE_WIDTH ?= 2400

pictures: place
	$(call orfs_run,pictures) OR_ARGS=-gui PICTURE_DB=$(PICTURE_DB) PICTURE_WIDTH=$(PICTURE_WIDTH)

# Unconstrained endpoints, unmatched constraints, macro legality, supplies.
# CHECK_SDC and CHECK_DB may name another constraint file or database.
CHECK_SDC    ?= $(FLOW_SDC)
CHECK_DB     ?= $(RESULTS)/3_place.odb

checks: place
	$(call orfs_run,ci_checks) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_DB=$(abspath $(CHECK_DB))

# Floorplan and scan targets; FLOORPLAN_DB and PLACED_DB may name others.
FLOORPLAN_DB ?= $(CURDIR)/$(RESULTS)/2_floorplan.odb
PLACED_DB    ?= $(CURDIR)/$(RESULTS)/3_place.odb

check_floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) PLACED_DB=$(abspath $(PLACED_DB))

# Both checks run, and either one fails the target.
ci-flow: place
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK)/results/asap7/l15_icache/$(VARIANT) $(REPORTS) $(LOGS) \
	  $(WORK)/objects/asap7/l15_icache/$(VARIANT) $(STAMPS)

# ============================================================================
# Models, tests and sign-off
# ============================================================================

# Each keeps its rules in a file of its own under mk/ (model.mk, test.mk,
# signoff.mk), included here when present.
-include $(wildcard mk/*.mk)
