# ============================================================================
# top20w_wire_repair.tcl : long-wire buffers on the global route (top-20w)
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
  report_checks -path_delay max -corner slow -fields {cap slew} -digits 1 -through [get_pins u_bank0/ret_data[66]]
}
estimate_parasitics -global_routing
rep before
report_checks -path_delay max -corner slow -fields {cap slew} -digits 1 -through [get_pins u_bank0/ret_data[66]] -format full_clock_expanded
set_dont_use $::env(DONT_USE_CELLS)
set n0 [llength [[ord::get_db_block] getInsts]]
estimate_parasitics -placement
repair_design -max_wire_length $::env(WIRE_MAX) -slew_margin 20 -cap_margin 20 -verbose
puts "GRTEST cells after repair_design $n0 -> [llength [[ord::get_db_block] getInsts]]"
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/cong_wire.rpt
estimate_parasitics -global_routing
rep wire
report_checks -path_delay max -corner slow -fields {cap slew} -digits 1 -through [get_pins u_bank0/ret_data[66]] -format full_clock_expanded
set n 0
foreach inst [[ord::get_db_block] getInsts] {
  set y [$inst findITerm Y]
  if {$y eq "NULL" || [$y getNet] eq "NULL"} continue
  if {[[$y getNet] getSigType] eq "CLOCK" && [string match wire* [$inst getName]]} { incr n }
}
puts "GRTEST wire buffers on clock nets $n"
report_checks -path_delay max -corner slow -fields {cap slew} -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_wire.odb
