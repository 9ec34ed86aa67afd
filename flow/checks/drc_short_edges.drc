# ============================================================================
# drc_short_edges.drc : M1 to M3 spacing between long edges, measured on edges
# ============================================================================
# The kit's rule S.1 of M1, M2 and M3: two edges that are both longer than
# 36 nm stand at least 18 nm apart (ASAP7 design rule manual, the spacing
# rules of M1 to M3).
#
# The flow's KLayout deck measures these rules on polygons and then drops
# every marker that touches an edge of 36 nm or less. A gap between the long
# sides of two wires of 18 nm width ends at their line ends, which are such
# short edges, so the deck drops it, and most S.1 faults in routing go
# unseen. This deck keeps the edges longer than 36 nm and measures the gap
# between them, one edge against the other, within a polygon too (a notch).
# Gaps that a short edge bounds belong to the rules S.2 to S.5, which this
# deck does not measure: on a stock block of the flow (its design gcd) the
# kit's cells alone break them as measured on edges, while S.1 measured so
# finds nothing there.
#
# Run by the sign-off's drc check (decks.own of each configuration), and
# over the whole die by flow/checks/drc_whole.py:
#   klayout -b -r drc_short_edges.drc -rd input=GDS [-rd top_cell=TOP] -rd report=LYRDB

if $top_cell && !$top_cell.to_s.empty?
  source($input, $top_cell)
else
  source($input)
end
report("M1 to M3 spacing between edges longer than 36 nm", $report)
deep

{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, layer|
  long = input(layer, 0).edges.with_length(36.nm + 1.dbu, nil)
  long.space(18.nm).output("#{name}.S.1",
    "#{name}.S.1 : Min. spacing between two #{name} edges, when both edges are > 36 nm : 18nm (measured on edges)")
end
