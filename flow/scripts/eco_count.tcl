# ============================================================================
# eco_count.tcl : cells added, removed and moved by an ECO
# ============================================================================

# Fill, taps and decaps are physical only and are left out, since the ECO
# removes and places the fill again
proc placed_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set before [placed_cells $::env(ECO_BEFORE)]
set after  [placed_cells $::env(ECO_AFTER)]

set added   0
set removed 0
set moved   0
set resized 0
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    incr moved
    puts "eco_count: moved $name from [lrange $old 1 end] to [lrange $cell 1 end]"
  } elseif {[lindex $old 0] ne [lindex $cell 0]} {
    incr resized
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

puts "eco_count: $added added, $removed removed, $moved moved, $resized resized in place"
if {$added + $moved > $::env(ECO_LIMIT)} {
  puts "eco_count: FAIL, [expr {$added + $moved}] cells added or moved, over the limit of $::env(ECO_LIMIT)"
  exit 1
}
puts "eco_count: PASS, [expr {$added + $moved}] cells added or moved, within the limit of $::env(ECO_LIMIT)"
