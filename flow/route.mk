# ============================================================================
# route.mk : global routing settings, passed to ORFS by the Makefile
# ============================================================================

# The bank's spine overflows on M3 and M5 after the tree and hold repair.
# Global routing then goes on with the overflow left, so that detailed
# routing shows whether the real tracks suffice.
GLOBAL_ROUTE_ARGS := -congestion_iterations 10 -congestion_report_iter_step 5 \
                     -allow_congestion -verbose
