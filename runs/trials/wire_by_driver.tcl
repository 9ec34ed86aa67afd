# ============================================================================
# wire_by_driver.tcl : global-route wire of a partition, by the unit that
# drives each net
# ============================================================================
# ODB=<5_1_grt.odb> openroad -no_init -no_splash -exit wire_by_driver.tcl
# Sums the longer side of every route guide of each signal net, and groups
# the nets by the instance path of their driver: the age-matrix flops, a
# unit or sub-unit, the repair and hold buffers at the top of the block, or
# the block's input ports. The lengths count guides, not routed wire.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set len {}
array set cnt {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set total 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set w [expr {[$b xMax] - [$b xMin]}]
    set h [expr {[$b yMax] - [$b yMin]}]
    incr total [expr {max($w, $h)}]
  }
  if {$total == 0} continue
  set group other
  set drv ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set drv [[$it getInst] getName]; break }
  }
  if {$drv eq ""} {
    set group port_input
  } elseif {[string match *g_age_row* $drv]} {
    set group age_matrix_flops
  } elseif {[regexp {^(u_[a-z_]+)/(u_[a-z_]+)/} $drv -> m s]} {
    set group $m/$s
  } elseif {[regexp {^(u_[a-z_0-9]+)/} $drv -> m]} {
    set group $m
  } elseif {[string match *hold* $drv] || [string match *place* $drv] || [string match *rebuffer* $drv] || [string match *split* $drv] || [string match *wire* $drv]} {
    set group top_repair_buffers
  } else {
    set group top_logic
  }
  if {![info exists len($group)]} { set len($group) 0; set cnt($group) 0 }
  set len($group) [expr {$len($group) + $total}]
  incr cnt($group)
}
set sum 0
foreach g [array names len] { set sum [expr {$sum + $len($g)}] }
foreach g [lsort -command {apply {{a b} {expr {$::len($b) > $::len($a) ? 1 : -1}}}} [array names len]] {
  puts [format "%-40s %7d nets %10.0f um %5.1f%%" $g $cnt($g) [expr {double($len($g))/$dbu}] [expr {100.0*$len($g)/$sum}]]
}
puts [format "total %.0f um" [expr {double($sum)/$dbu}]]
