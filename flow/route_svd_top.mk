# ============================================================================
# route_svd_top.mk : routing settings of the top
# ============================================================================

# The top's global route keeps what overflow it cannot remove and leaves it
# to the detailed router, as the bank's does.
GRT_SCRIPT_svd_top      := flow/scripts/grt_congested.tcl

# With the partitions' buses kept in their channels and strips, the global
# route after the tree fell from about 6,100 of overflow after ten rounds to
# 1,800 after twenty and 1,570 after thirty (top-14), so the top routes 25
# rounds. The tree's double spacing comes off every clock net first.
GLOBAL_ROUTE_ARGS_svd_top := -congestion_iterations 25 -congestion_report_iter_step 5 \
                             -allow_congestion -verbose
CLOCK_NDR_svd_top       := none
DROUTE_SETTINGS_svd_top := DETAILED_ROUTE_END_ITERATION=4
