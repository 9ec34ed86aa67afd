# ============================================================================
# drc_short_edges.drc : M1 to M3 gaps under 18 nm, at edges of any length
# ============================================================================
# The kit's spacing rules of M1, M2 and M3 ask at least 18 nm between two
# edges that are both longer than 36 nm (S.1), and more where an edge is
# shorter: 25, 27 and 31 nm (S.2 to S.5; ASAP7 design rule manual, the
# spacing rules of M1 to M3). So a gap under 18 nm breaks a rule whatever
# the lengths of its edges.
#
# The flow's KLayout deck measures S.1 on polygons and drops every marker
# that touches an edge of 36 nm or less, and its S.2 to S.6 drop markers by
# the same kind of filter, so a gap that ends at a short edge, such as the
# 18 nm line end of a wire, is dropped by all of them and goes unseen. This
# deck marks every M1, M2 and M3 gap under 18 nm, between two shapes or
# within one (a notch), under the name S.1 of its layer. It does not measure
# the larger gaps that S.2 to S.5 ask at short edges: measured so, the kit's
# cells alone break them (25 to 31 nm) on the flow's stock design gcd, while
# no gap under 18 nm is found there.
#
# Run by the sign-off's drc check (decks.own of each configuration), and by
# flow/checks/drc_whole.py:
#   klayout -b -r drc_short_edges.drc -rd input=GDS [-rd top_cell=TOP] -rd report=LYRDB

if $top_cell && !$top_cell.to_s.empty?
  source($input, $top_cell)
else
  source($input)
end
report("M1 to M3 gaps under 18 nm", $report)
deep

{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, layer|
  input(layer, 0).space(18.nm).output("#{name}.S.1",
    "#{name}.S.1 : Min. spacing between two #{name} edges : 18nm, at edges of any length")
end
