# ============================================================================
# route_svd_top.mk : routing settings of the top
# ============================================================================

# The top's global route keeps what overflow it cannot remove and leaves it
# to the detailed router, as the bank's does.
GRT_SCRIPT_svd_top      := flow/scripts/grt_congested.tcl

# The global router's rounds of rip-up and reroute sent single nets round
# the die (1,233 ps in one stage, -1,402.4 ps of setup after 25
# rounds against -435.8 ps on the first route, top-17a). The router's other
# engine (-use_cugr) keeps them short and routes in seconds, and detailed
# routing then ends at 4 markers in five rounds (top-17d, top-19;
# runs/svd_top_third_route.rst, section 7). The tree's double spacing comes
# off every clock net first.
GLOBAL_ROUTE_ARGS_svd_top := -use_cugr -congestion_iterations 25 -congestion_report_iter_step 5 \
                             -allow_congestion -verbose
CLOCK_NDR_svd_top       := none
DROUTE_SETTINGS_svd_top := DETAILED_ROUTE_END_ITERATION=4
