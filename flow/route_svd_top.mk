# ============================================================================
# route_svd_top.mk : routing settings of the top
# ============================================================================

# After its tree the top overflows global routing by 18,412, most of it on
# M6 over decode_pack and in the channels beside the stacked banks (top-6),
# so it routes once, as the bank does. Its first detailed-routing round took
# about 25 minutes on 4 threads (top-8), so it stops after its second round
# (iteration 1) with what is left as markers.
GRT_SCRIPT_svd_top      := flow/scripts/grt_congested.tcl

# The top's overflow lies on a few long nets that the estimate took straight
# over decode_pack, where the partitions leave no horizontal layer, while
# the strips offer a way round. Its reports fell from 9,951 after ten rounds
# to 2,849 after twenty (top-10's tree), so the top routes up to 50 rounds.
GLOBAL_ROUTE_ARGS_svd_top := -congestion_iterations 50 -congestion_report_iter_step 10 \
                             -allow_congestion -verbose
DROUTE_SETTINGS_svd_top := DETAILED_ROUTE_END_ITERATION=1
