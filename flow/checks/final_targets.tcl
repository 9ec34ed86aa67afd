# ============================================================================
# final_targets.tcl : threshold-voltage share of the final layout
# ============================================================================

set level      $::env(LEVEL)
set partitions {gather_bank decode_pack}
set slvt_limit 0.28
set failures   0

# Logic cells and SLVT cells of a block. Fillers, decaps and taps are no
# logic, and partitions count on their own.
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} continue
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc judge {name cells slvt} {
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  set text [format "SLVT %d of %d cells, %.1f%% against at most %.0f%%" \
              $slvt $cells [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
  if {!$cells || $share > $::slvt_limit} {
    incr ::failures
    puts "CHECK FAIL $name: $text"
  } else {
    puts "CHECK PASS $name: $text"
  }
}

set needed [expr {$level eq "svd_top" ? [concat $level $partitions] : $level}]
foreach name $needed {
  if {![file readable $::env(ODB_$name)]} {
    puts "CHECK FAIL $level: $::env(ODB_$name) missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
read_db $::env(ODB_$level)
set block [ord::get_db_block]
lassign [count_cells $block] cells slvt
judge $level $cells $slvt

# ----------------------------------------------------------------------------
# Whole decoder
# ----------------------------------------------------------------------------
# The top's own cells and every partition instance with its final cells
if {$level eq "svd_top"} {
  set instances {}
  foreach partition $partitions {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(ODB_$partition)
    set count($partition) [count_cells [[$database getChip] getBlock]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      dict incr instances $master
      lassign $count($master) partition_cells partition_slvt
      incr cells $partition_cells
      incr slvt $partition_slvt
    }
  }
  foreach partition $partitions {
    if {![dict exists $instances $partition]} {
      incr failures
      puts "CHECK FAIL whole: no instance of $partition in svd_top"
    }
  }
  judge whole $cells $slvt
}

if {$failures} {
  exit 1
}
