# ============================================================================
# config.mk   Flow settings of l15_icache common to all stages
# ============================================================================

export DESIGN_NAME      = l15_icache
export DESIGN_NICKNAME  = l15_icache
export PLATFORM         = asap7
export FLOW_DIR        := $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

# The first Vt named gives the flops, clock buffers, taps and ties.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The tag macro has no layout in the kit.
export GDS_ALLOW_EMPTY  = fake.*

# Repair and reports at both corners from placement on
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Every stage
# ----------------------------------------------------------------------------

# Hooks read floorplan settings in later stages, so nothing is erased.
export KEEP_VARS           = 1
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
