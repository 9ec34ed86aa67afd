# ============================================================================
# clock_route.mk : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL              = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL             = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export LEVEL_SDC                = $(SDC_FILE)
export CTS_BUF_LIST             = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SETUP_SLACK_MARGIN       = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The macros have no layout of their own in the kit
export GDS_ALLOW_EMPTY          = fake.*
