# ============================================================================
# final_checks.mk   Final block checks and their bad-input runs
# ============================================================================

FINAL_DB       ?= $(CURDIR)/$(RESULTS)/6_final.odb
SCAN_CHAIN_MAP ?= $(CURDIR)/$(RESULTS)/l15_icache.scan_chains.tsv
PLACED_MAP     ?= $(CURDIR)/$(RESULTS)/3_place.scan_chains.tsv
CHECKS_DIR     := build/checks
CHECKS_PATH    := $(abspath $(CHECKS_DIR))

.PHONY: check_final check_floorplan_final check_scan_enable check_chains_bad check_final_bad \
        check_grid_bad check_scan_enable_bad

# Utilization, SLVT share and hold cell share; FINAL_DB may name another.
check_final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_final RUN_LOG_NAME_STEM=check_final \
	  FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) FINAL_DB=$(abspath $(FINAL_DB))

# Floorplan, shift group and chain targets on the final block
check_floorplan_final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=check_floorplan_final \
	  FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) PLACED_DB=$(abspath $(FINAL_DB)) \
	  SCAN_CHAIN_MAP=$(abspath $(SCAN_CHAIN_MAP))

# scan_en in shift against its budget inside the block, on the routed block
# extracted at SS. SCAN_ENABLE_PARASITICS=placement times a placed database
# with placement estimates instead, to try the check before a route.
SCAN_ENABLE_PARASITICS ?= extracted

# $(1) database, $(2) name of the log and of the work folder, $(3) parasitics
scan_enable_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable RUN_LOG_NAME_STEM=$(2) \
  LOG_DIR=$(CHECKS_PATH) FINAL_DB=$(abspath $(1)) SCAN_ENABLE_PARASITICS=$(3) \
  SCAN_ENABLE_DIR=$(CHECKS_PATH)/$(2) SCAN_ENABLE_SDC=$(CURDIR)/constraints/l15_icache_shift.sdc

check_scan_enable: final
	@mkdir -p $(CHECKS_DIR)
	$(call scan_enable_run,$(FINAL_DB),check_scan_enable,$(SCAN_ENABLE_PARASITICS))

# ============================================================================
# Bad inputs
# ============================================================================

# Each target builds its bad input under build/checks from the database
# named by PLACED_DB or FINAL_DB and passes only if the check fails there
# with the expected message. Nothing in the flow's results is changed.

# $(1) script, $(2) log name, $(3) settings
bad_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1) RUN_LOG_NAME_STEM=$(2) \
  LOG_DIR=$(CHECKS_PATH) FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) $(3)

# SI of the flop at position 20 of chain 9 moved to the net that feeds
# position 20 of chain 1
define CHAINS_BAD_TCL
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set names [dict create]
set file [open $$::env(SCAN_CHAIN_MAP)]
foreach line [split [read $$file] "\n"] {
  set fields [split $$line "\t"]
  if {[string index $$line 0] != "#" && [llength $$fields] == 4 && [lindex $$fields 2] == 20} {
    dict set names [lindex $$fields 0] [lindex $$fields 3]
  }
}
close $$file
set moved [$$block findInst [dict get $$names 9]]
set target [$$block findInst [dict get $$names 1]]
[$$moved findITerm SI] connect [[$$target findITerm SI] getNet]
write_db $$::env(BAD_DB)
endef
export CHAINS_BAD_TCL

# Chain check on that database, then on the true database with the
# instances at positions 5 and 6 of chain 17 exchanged in the chain map
check_chains_bad:
	@mkdir -p $(CHECKS_DIR)
	test -f $(PLACED_DB) && test -f $(PLACED_MAP)
	printf '%s\n' "$$CHAINS_BAD_TCL" > $(CHECKS_DIR)/chains_bad.tcl
	SOURCE_DB=$(abspath $(PLACED_DB)) SCAN_CHAIN_MAP=$(abspath $(PLACED_MAP)) \
	  BAD_DB=$(CHECKS_PATH)/chains_bad.odb openroad -no_init -exit $(CHECKS_DIR)/chains_bad.tcl
	awk -F'\t' -v OFS='\t' \
	  'NR == FNR { if ($$1 == 17 && $$3 == 5) fifth = $$4; if ($$1 == 17 && $$3 == 6) sixth = $$4; next } \
	   $$1 == 17 && $$3 == 5 { $$4 = sixth } $$1 == 17 && $$3 == 6 { $$4 = fifth } 1' \
	  $(PLACED_MAP) $(PLACED_MAP) > $(CHECKS_DIR)/chains_bad.tsv
	@test "$$(diff $(PLACED_MAP) $(CHECKS_DIR)/chains_bad.tsv | grep -c '^<')" = 2
	@if $(call bad_run,check_floorplan,chains_bad_si,PLACED_DB=$(CHECKS_PATH)/chains_bad.odb SCAN_CHAIN_MAP=$(abspath $(PLACED_MAP))); then \
	  echo "check_chains_bad: the check passed with a moved SI"; exit 1; \
	fi
	@grep -q "^FAIL chain 9 stops after" $(CHECKS_DIR)/chains_bad_si.log
	@grep -q "^FAIL chain 1 branches after" $(CHECKS_DIR)/chains_bad_si.log
	@if $(call bad_run,check_floorplan,chains_bad_map,PLACED_DB=$(abspath $(PLACED_DB)) SCAN_CHAIN_MAP=$(CHECKS_PATH)/chains_bad.tsv); then \
	  echo "check_chains_bad: the check passed with a wrong chain map"; exit 1; \
	fi
	@grep -q "^FAIL chain map differs from chain 17 at position 5" $(CHECKS_DIR)/chains_bad_map.log
	@echo "check_chains_bad: the chain check failed on both bad inputs, as it must"

# M4 to M5 via cuts under bank 1's data SRAM removed within 3 um of its
# lower edge
define GRID_BAD_TCL
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set box [[$$block findInst u_bank_1/u_data_sram/u_macro] getBBox]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$$block findNet $$net_name] getSWires] {
    foreach cut [$$swire getWires] {
      if {![$$cut isVia]} {
        continue
      }
      set via [$$cut getTechVia]
      if {$$via == "NULL"} {
        set via [$$cut getBlockVia]
      }
      set x [expr {([$$cut xMin] + [$$cut xMax]) / 2}]
      set y [expr {([$$cut yMin] + [$$cut yMax]) / 2}]
      if {[[$$via getBottomLayer] getName] == "M4" && $$x > [$$box xMin] && $$x < [$$box xMax]
          && $$y < [$$box yMin] && $$y > [$$box yMin] - 3000} {
        odb::dbSBox_destroy $$cut
        incr removed
      }
    }
  }
}
puts "removed $$removed cuts"
write_db $$::env(BAD_DB)
endef
export GRID_BAD_TCL

check_grid_bad:
	@mkdir -p $(CHECKS_DIR)
	test -f $(PLACED_DB)
	printf '%s\n' "$$GRID_BAD_TCL" > $(CHECKS_DIR)/grid_bad.tcl
	SOURCE_DB=$(abspath $(PLACED_DB)) BAD_DB=$(CHECKS_PATH)/grid_bad.odb \
	  openroad -no_init -exit $(CHECKS_DIR)/grid_bad.tcl
	@if $(call bad_run,check_floorplan,grid_bad,PLACED_DB=$(CHECKS_PATH)/grid_bad.odb SCAN_CHAIN_MAP=$(abspath $(PLACED_MAP))); then \
	  echo "check_grid_bad: the check passed without the via stacks"; exit 1; \
	fi
	@grep -q "^FAIL no via stacks on the row edge below u_bank_1/u_data_sram/u_macro" $(CHECKS_DIR)/grid_bad.log
	@echo "check_grid_bad: the grid check failed on the bad input, as it must"

# Delay cells in SLVT named as hold repair names them, a tenth of the core
# area in all, which breaks all three limits at once
define FINAL_BAD_TCL
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
set core [$$block getCoreArea]
set target [expr {0.1 * [$$core dx] * [$$core dy]}]
set added 0.0
set index 0
while {$$added < $$target} {
  incr index
  if {[$$block findInst hold$$index] == "NULL"} {
    odb::dbInst_create $$block $$master hold$$index
    set added [expr {$$added + [$$master getWidth] * [$$master getHeight]}]
  }
}
write_db $$::env(BAD_DB)
endef
export FINAL_BAD_TCL

check_final_bad:
	@mkdir -p $(CHECKS_DIR)
	test -f $(FINAL_DB)
	printf '%s\n' "$$FINAL_BAD_TCL" > $(CHECKS_DIR)/final_bad.tcl
	SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(CHECKS_PATH)/final_bad.odb \
	  openroad -no_init -exit $(CHECKS_DIR)/final_bad.tcl
	@if $(call bad_run,check_final,final_bad,FINAL_DB=$(CHECKS_PATH)/final_bad.odb); then \
	  echo "check_final_bad: the check passed on the bad input"; exit 1; \
	fi
	@grep -q "^FAIL utilization" $(CHECKS_DIR)/final_bad.log
	@grep -q "^FAIL SLVT share of instances" $(CHECKS_DIR)/final_bad.log
	@grep -q "^FAIL hold cell share of area" $(CHECKS_DIR)/final_bad.log
	@echo "check_final_bad: the final check failed on the bad input, as it must"

# A routed copy gets a serpentine of 3 mm on the pin layer of scan_en
# between the port and its buffer, in place of that net's wiring. Cells
# cannot be resized in a routed copy, because the extractor drops every
# net whose wiring no longer ends on a pin. A placed copy, timed with
# SCAN_ENABLE_PARASITICS=placement, has every buffer of the scan_en tree
# swapped for the slowest delay cell instead.
define SCAN_ENABLE_BAD_TCL
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$$block getDbUnitsPerMicron]
set port [$$block findBTerm scan_en]
set net [$$port getNet]

# Slow tree, placed copy
if {$$::env(SCAN_ENABLE_PARASITICS) == "placement"} {
  set nets [list $$net]
  set swapped 0
  while {[llength $$nets] > 0} {
    set nets [lassign $$nets net]
    foreach iterm [$$net getITerms] {
      set inst [$$iterm getInst]
      if {![$$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$$inst getMaster] getName]]} {
        continue
      }
      if {![$$inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]]} {
        error "cannot swap [$$inst getName]"
      }
      incr swapped
      lappend nets [[$$inst findITerm Y] getNet]
    }
  }
  puts "swapped $$swapped buffers"
  write_db $$::env(BAD_DB)
  exit
}

# Detour, routed copy
if {[llength [$$net getITerms]] != 1 || [$$net getWire] == "NULL"} {
  error "scan_en is not a routed net to one port buffer"
}
set load [lindex [$$net getITerms] 0]
set box [lindex [[lindex [$$port getBPins] 0] getBoxes] 0]
set layer [$$box getTechLayer]
set start [expr {([$$box xMin] + [$$box xMax]) / 2}]
set y [expr {([$$box yMin] + [$$box yMax]) / 2}]
set die [$$block getDieArea]
if {$$start > ([$$die xMin] + [$$die xMax]) / 2} {
  set far [expr {$$start - min(150 * $$dbu, int(0.8 * ($$start - [$$die xMin])))}]
} else {
  set far [expr {$$start + min(150 * $$dbu, int(0.8 * ([$$die xMax] - $$start)))}]
}
set step [expr {$$y > ([$$die yMin] + [$$die yMax]) / 2 ? -$$dbu : $$dbu}]

odb::dbWire_destroy [$$net getWire]
set encoder [odb::new_dbWireEncoder]
$$encoder begin [odb::dbWire_create $$net]
$$encoder newPath $$layer ROUTED
$$encoder addPoint $$start $$y
$$encoder addBTerm $$port
set x $$start
set length 0
while {$$length < 3000 * $$dbu} {
  set x [expr {$$x == $$start ? $$far : $$start}]
  $$encoder addPoint $$x $$y
  incr y $$step
  $$encoder addPoint $$x $$y
  incr length [expr {abs($$far - $$start) + $$dbu}]
}
set pin [$$load getBBox]
set x [expr {([$$pin xMin] + [$$pin xMax]) / 2}]
$$encoder addPoint $$x $$y
$$encoder addPoint $$x [expr {([$$pin yMin] + [$$pin yMax]) / 2}]
for {set level [$$layer getRoutingLevel]} {$$level > 1} {incr level -1} {
  $$encoder addTechVia [[ord::get_db_tech] findVia VIA[expr {$$level - 1}]$$level]
}
$$encoder addITerm $$load
$$encoder end
puts "scan_en detoured by [expr {$$length / $$dbu}] um"
write_db $$::env(BAD_DB)
endef
export SCAN_ENABLE_BAD_TCL

# The check on that copy, then on the placed database with extracted
# parasitics, which it must refuse
check_scan_enable_bad:
	@mkdir -p $(CHECKS_DIR)
	test -f $(FINAL_DB) && test -f $(PLACED_DB)
	printf '%s\n' "$$SCAN_ENABLE_BAD_TCL" > $(CHECKS_DIR)/scan_enable_bad.tcl
	SOURCE_DB=$(abspath $(FINAL_DB)) BAD_DB=$(CHECKS_PATH)/scan_enable_bad.odb \
	  SCAN_ENABLE_PARASITICS=$(SCAN_ENABLE_PARASITICS) openroad -no_init -exit $(CHECKS_DIR)/scan_enable_bad.tcl
	@if $(call scan_enable_run,$(CHECKS_PATH)/scan_enable_bad.odb,scan_enable_bad,$(SCAN_ENABLE_PARASITICS)); then \
	  echo "check_scan_enable_bad: the check passed with a slow scan_en"; exit 1; \
	fi
	@grep -q "^check_scan_enable: FAIL worst slack -.* over the budget$$" $(CHECKS_DIR)/scan_enable_bad.log
	@if $(call scan_enable_run,$(PLACED_DB),scan_enable_placed,extracted); then \
	  echo "check_scan_enable_bad: the check passed on a placed database"; exit 1; \
	fi
	@grep -q "^check_scan_enable: FAIL .* is not routed" $(CHECKS_DIR)/scan_enable_placed.log
	@echo "check_scan_enable_bad: the scan enable check failed on both bad inputs, as it must"
