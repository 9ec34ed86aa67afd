# ============================================================================
# plan_svd_top.tcl : floorplan targets of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::plan(top,top_layer)           M7
set ::plan(top,m7_reserved)         [expr {1.0 / 3.0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The strips hold the top's logic: the DMA ingress and the crossbar north
# over the column, the view ingress, base tables and APB block south. The
# band above decode_pack joins its lane pins to the north strip. Each side's
# lower bank faces the channel under the upper bank.
set ::plan(top,strip_height)        30.24
set ::plan(top,crossbar_height)     10.80
set ::plan(top,channel)             10.80
set ::plan(top,pair_channel)        10.80
set ::plan(top,channel_max)         12.0
set ::plan(top,aspect)              1.5
