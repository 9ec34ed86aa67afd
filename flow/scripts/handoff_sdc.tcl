# ============================================================================
# handoff_sdc.tcl : one mode's constraints, resolved on the final layout
# ============================================================================

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# The flow's settings leave the scan controls free, which the functional
# mode holds at 0
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(WRITE_VIEWS)

# The committed SDC sources the sign-off's port-budget procedures, which
# give each budget a reference pin once the tree is built. write_sdc keeps
# the resolved commands, so the hand-off SDC needs neither.
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(OUT)
