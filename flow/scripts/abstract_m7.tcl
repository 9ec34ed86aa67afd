# ============================================================================
# abstract_m7.tcl : reserved M7 tracks left open in the top's LEF
# ============================================================================

# write_abstract_lef obstructs every layer that holds a shape, M7 included.
# The chip routes its host buses on the reserved tracks, so the M7
# obstruction is written again as the die less the reservations, plus any
# wire or via of the top's own that reaches into a reservation.
read_db $::env(ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDefUnits]

# Reservations
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] == 0} {
  error "abstract_m7.tcl: [$block getName] has no M7 reservation"
}

# Free columns between the reservations
set covered {}
set x [$die xMin]
foreach span $reserved {
  lassign $span left right
  if {$left > $x} {
    lappend covered [list $x [$die yMin] $left [$die yMax]]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  lappend covered [list $x [$die yMin] [$die xMax] [$die yMax]]
}

# Wires, vias and straps of the top inside a reservation
set intruders 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} {
        set via [$segment getTechVia]
        if {$via eq "NULL"} {
          set via [$segment getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$segment getTechLayer]
      }
      if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
      foreach span $reserved {
        lassign $span left right
        if {[$segment xMin] < $right && $left < [$segment xMax]} {
          lappend covered [list [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
          incr intruders
          break
        }
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      foreach span $reserved {
        lassign $span left right
        if {[$box xMin] < $right && $left < [$box xMax]} {
          lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr intruders
          break
        }
      }
    }
  }
}
puts "abstract_m7: [llength $reserved] reservations, $intruders wire shapes inside them"

# Rewrite the M7 part of the obstruction
set file [open $::env(LEF)]
set lines [split [read $file] "\n"]
close $file

set text {}
set in_obs 0
set skip 0
set replaced 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] eq "M7"}]
    if {$skip} {
      lappend text $line
      foreach box $covered {
        lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        {*}[lmap value $box {expr {double($value) / $scale}}]]
      }
      set replaced 1
      continue
    }
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set skip 0
  }
  if {!$skip} {
    lappend text $line
  }
}
if {!$replaced} {
  error "abstract_m7.tcl: $::env(LEF) has no M7 obstruction"
}

set file [open $::env(LEF) w]
puts -nonewline $file [join $text "\n"]
close $file
