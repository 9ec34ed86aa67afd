# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# Setup only: hold is repaired once the tree is built
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0

detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Supplies of the repair buffers
global_connect
