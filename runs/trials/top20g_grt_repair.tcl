# ============================================================================
# top20g_grt_repair.tcl : setup repair on the global route (trial top-20g)
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
proc rep {label} {
  foreach corner {slow fast} {
    foreach kind {max min} {
      puts [format "GRTEST %-7s %-5s %-5s %8.1f ps, %d endpoints below 0" $label $corner $kind \
              [worst_slack -corner $corner -$kind] \
              [llength [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
    }
  }
  report_tns -max
  report_check_types -max_slew -max_capacitance -violators -corner slow > $::env(REPORTS_DIR)/elec_$label.rpt
}
estimate_parasitics -placement
rep placement
report_checks -path_delay max -corner slow -fields {cap slew} -digits 3 -through [get_pins u_bank0/ret_data[66]]
estimate_parasitics -global_routing
rep grt
report_checks -path_delay max -corner slow -fields {cap slew} -digits 3 -through [get_pins u_bank0/ret_data[66]]
set_dont_use $::env(DONT_USE_CELLS)
set n0 [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose} msg]} { puts "GRTEST repair_timing stopped: $msg" }
puts "GRTEST cells $n0 -> [llength [[ord::get_db_block] getInsts]]"
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/cong_timing.rpt
estimate_parasitics -global_routing
rep timing
report_checks -path_delay max -corner slow -fields {cap slew} -digits 3
