# ============================================================================
# grt_congested.tcl : global route that keeps its overflow
# ============================================================================

# The stock stage routes again without -allow_congestion after each repair
# and after power recovery, and stops there on the overflow that its first
# route kept (GRT-0232, GRT-0116). This stage routes once, as the stock first
# route does, and leaves the overflow to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Where the router may not keep the tree's double spacing, it drops it from
# one net and starts its rounds again, which at the top took 50 rounds each
# time (top-13, top-14). CLOCK_NDR=none drops it from every clock net first.
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) eq "none"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "grt_congested: non-default rule taken off $cleared clock nets"
}

# GRT_LAYER_ADJUSTMENTS (pairs of layer and share) replaces the floorplan's
# layer adjustments (flow/scripts/fastroute.tcl) for this route only.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
  puts "grt_congested: layer adjustments $::env(GRT_LAYER_ADJUSTMENTS)"
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
