# ============================================================================
# size.tcl : outline of a level from its synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set level  $::env(DESIGN_NAME)
set output $::env(SIZE_FILE)
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synthesized areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Partition outline
# ----------------------------------------------------------------------------
# Height is set by the plan, width by the placed area at the target utilization
proc partition_outline {level cell_area macro_area} {
  set placed [expr {$cell_area * $::plan($level,growth)}]
  set core   [expr {$placed / $::plan($level,utilization) + $macro_area}]
  set height $::plan($level,height)
  set pitch  [expr {4 * $::plan(site_width)}]
  set width  [expr {ceil($core / $height / $pitch) * $pitch}]
  return [list $width $height]
}

if {$level eq "svd_top"} {
  source [file join [file dirname [info script]] size_svd_top.tcl]
  lassign [top_outline $block] width height strip
  set note [format "north strip %.2f um" $strip]
} else {
  lassign [partition_outline $level $cell_area $macro_area] width height
  set note [format "placed estimate %.1f um2" [expr {$cell_area * $::plan($level,growth)}]]
}

set margin $::plan(core_margin)
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set file [open $output w]
puts $file "# Written by flow/scripts/size.tcl from the synthesized netlist"
puts $file [format "# cells %.1f um2, macros %.1f um2, %s" $cell_area $macro_area $note]
puts $file [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
close $file
puts [format "%s: core %.3f x %.3f um, %s" $level $width $height $note]
