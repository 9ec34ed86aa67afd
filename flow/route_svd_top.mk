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

# CUGR reads the floorplan's layer adjustments (15% of the tracks off M3 to
# M7), and with them it sent single return and DMA nets round
# decode_pack: u_bank0/ret_data[66] took about 690 um of guides between pins
# 154 um apart (885 ps of wire at SS) while the side channel it avoided held
# about 140 nets on M3 against its 298 tracks. With only M2's share kept
# for pin access, the same tree routes with less overflow by CUGR's own
# count (2,781 against 4,628), 3.5% less wire, and ret_data[66] straight
# down the side channel (66 ps of wire); setup at SS on the route's
# parasitics improves from -755.5 ps to -650.1 ps and TNS from -27.7 ns to
# -15.6 ns (runs/svd_top_layer_adjustments.rst).
GRT_LAYER_ADJUSTMENTS_svd_top := M2 0.30 M3 0 M4 0 M5 0 M6 0 M7 0
DROUTE_SETTINGS_svd_top := DETAILED_ROUTE_END_ITERATION=4
