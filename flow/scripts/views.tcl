# ============================================================================
# views.tcl : abstract and timing view of a partition, one corner
# ============================================================================

# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top
set corner $::env(VIEW_CORNER)
set libraries(slow)    $::env(WC_NLDM_LIB_FILES)
set libraries(typical) $::env(TC_NLDM_LIB_FILES)
set libraries(fast)    $::env(BC_NLDM_LIB_FILES)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library [concat $libraries($corner) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ODB)

# Views carry no port drivers, since write_timing_model folds them into
# every arc. The scan controls stay free, so the view keeps the shift arcs
# that the top times in its shift mode.
set ::env(FLOW_SCAN_FREE) 1
set ::env(WRITE_VIEWS) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner $::env(OUT)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$name.lef
}
