# ============================================================================
# cts.mk        Clock tree settings
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# The tree builder treats clock gates as macros and delays the register
# branches by their insertion delay. Without that (-no_insertion_delay)
# every gated flop trailed the ungated ones by up to 320 ps, against
# 120 ps with it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Repair runs in the post-tree hook, after the constraints are read again
# with the tree's latencies.
export SKIP_CTS_REPAIR_TIMING = 1

# Sign-off reads hold inside a block a few ps worse than the flow does.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
