# ============================================================================
# channel_cut.tcl : global-route guides across a cut through the top's
# channels, by layer (trial top-17)
# ============================================================================
# openroad -exit with DB naming a global-routed database of the top. A net
# counts where one of its guides crosses the cut.
read_db $::env(DB)
set block [ord::get_db_block]
proc dbu {value} { return [ord::microns_to_dbu $value] }
# Cuts: name, then x0 x1 y for a horizontal cut or x y0 y1 for a vertical one
foreach {name kind a b c} {
  west_channel   horizontal 110.6 121.4 180.0
  east_channel   horizontal 272.6 283.4 180.0
  west_pair      vertical   100.0 126.4 137.2
  east_pair      vertical   294.0 126.4 137.2
} {
  set layers [dict create]
  set nets 0
  foreach net [$block getNets] {
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$kind eq "horizontal"} {
        set crosses [expr {[$box yMin] < [dbu $c] && [$box yMax] > [dbu $c] &&
                           [$box xMax] > [dbu $a] && [$box xMin] < [dbu $b]}]
      } else {
        set crosses [expr {[$box xMin] < [dbu $a] && [$box xMax] > [dbu $a] &&
                           [$box yMax] > [dbu $b] && [$box yMin] < [dbu $c]}]
      }
      if {$crosses} {
        dict incr layers [[$guide getLayer] getName]
        set hit 1
      }
    }
    incr nets $hit
  }
  puts "channel_cut: $name $nets nets, guides by layer $layers"
}
