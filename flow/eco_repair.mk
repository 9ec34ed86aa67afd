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
ECO_REPAIR_SETTINGS := ECO_REPAIR_HOLD_MARGIN=10 ECO_REPAIR_SETUP_MARGIN=40 ECO_REPAIR_DROUTE_ITER=6
