# ============================================================================
# droute.mk : detailed routing settings, passed to ORFS by the Makefile
# ============================================================================

# The bank's detailed routing starts from a global route that kept an
# overflow of 694 (gb-25). Its first rounds left 32,786 and then 22,677
# markers, each round taking about 40 minutes on 4 threads, so it stops
# after its third round (iteration 2) and leaves what is not solved as
# markers. A fourth round took 52 minutes on 8 threads and left 15,778
# (gb-37).
DROUTE_SETTINGS_gather_bank := DETAILED_ROUTE_END_ITERATION=2
