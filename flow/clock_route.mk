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

# How far a port register may go for a leaf near the mean arrival
# (flow/scripts/port_skew.tcl). The bank keeps 20 um, since a leaf 72 um
# away gave it a clock slew of 281.5 ps (gb-27). decode_pack's moves reach
# 22.2 um (dp-7, before the limit); at 20 um two of its port registers kept
# +94 ps and its port skew read 99.7 ps (the release run of d122e98).
PORT_SKEW_REACH_decode_pack     = 25
export PORT_SKEW_REACH          = $(or $(PORT_SKEW_REACH_$(DESIGN_NAME)),20)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The macros have no layout of their own in the kit
export GDS_ALLOW_EMPTY          = fake.*
