# ============================================================================
# grt_rounds.tcl : the top's global route after the tree with a chosen number
# of rounds and options (trials top-17 and top-18)
# ============================================================================
# Run with the flow's environment on a built tree, for example
#   make ... run RUN_SCRIPT=runs/trials/grt_rounds.tcl
# with ROUNDS (rounds of rip-up and reroute), OUT (a folder outside the
# flow's results), and optionally TAG (a name suffix) and GRT_EXTRA (more
# global_route options). It routes as flow/scripts/grt_congested.tcl does and
# writes the congestion report and the database under OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set tag   [expr {[info exists ::env(TAG)] ? $::env(TAG) : ""}]
set extra [expr {[info exists ::env(GRT_EXTRA)] ? $::env(GRT_EXTRA) : ""}]
pin_access
global_route -congestion_report_file $::env(OUT)/congestion_$::env(ROUNDS)$tag.rpt \
  -congestion_iterations $::env(ROUNDS) -allow_congestion -verbose {*}$extra
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
write_db $::env(OUT)/grt_$::env(ROUNDS)$tag.odb
