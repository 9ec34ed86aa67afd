# ============================================================================
# droute.mk : detailed routing settings, passed to ORFS by the Makefile
# ============================================================================

# The bank's spine overflows in global routing, so its detailed routing
# stops after 20 rounds and leaves what is not solved by then as markers.
DROUTE_SETTINGS_gather_bank := DETAILED_ROUTE_END_ITERATION=20
