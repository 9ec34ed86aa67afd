# ============================================================================
# eco_repair.mk : hold repair on the routed database, passed to ORFS
# ============================================================================

# The top's tree is repaired for hold on placement estimates, and its routed
# wires and clock arrivals leave hold misses at the fast corner on the port
# registers and on the returns from the partitions. A round on the routed
# database (flow/scripts/eco_repair.tcl) repairs them with the unchanged
# cells locked, and routes again only the nets whose pins changed. Four
# detailed-routing rounds left the two M6 shorts of the first route at
# decode_pack's west edge (top-20), and the fifth cleared them (top-20r),
# so it runs up to seven. The partitions' routed databases keep their own
# hold repair.
ECO_REPAIR_LEVELS   := svd_top
# Nets whose global route runs more than 150 um beyond their pins' box get a
# buffer in the nearer side channel before the hold repair (top-22 kept 64
# such nets, among them the worst setup path, u_bank0/ret_data[5] at
# -789.7 ps; runs/svd_top_layer_adjustments.rst).
# Nets named by markers that the rounds leave are routed again from new
# guides once (ECO_REPAIR_RETRIES): each round is a detailed route of the
# whole top, about 25 minutes on 8 threads.
ECO_REPAIR_SETTINGS := ECO_REPAIR_HOLD_MARGIN=10 ECO_REPAIR_SETUP_MARGIN=40 ECO_REPAIR_DROUTE_ITER=6 \
                       ECO_REPAIR_RETRIES=1 \
                       ECO_DETOUR_UM=150 ECO_DETOUR_BUFFER=BUFx12f_ASAP7_75t_SL
