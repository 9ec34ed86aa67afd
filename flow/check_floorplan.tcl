# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] scripts plan.tcl]

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "CHECK FAIL $::level: $message"
}

proc pass {message} {
  puts "CHECK PASS $::level: $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Flow setting of the level's configuration, or of the shared files
proc setting {name} {
  set folder [file dirname $::env(CONFIG)]
  foreach file [list $::env(CONFIG) $folder/synth.mk $folder/backend.mk] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export\\s+$name\\s+=\\s*(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  return ""
}

# A routed database is the final layout, whose wires are checked as well
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
if {[info exists ::plan($level,utilization)]} {
  set target $::plan($level,utilization)

  # Before the tree and routing the cells still lack their clock and hold
  # buffers, so the target is scaled by the placed share of the routed area
  if {!$routed} {
    set target [expr {$target * $::plan($level,placed_share)}]
  }
  set text [format "utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
  if {abs($utilization - $target) > $::plan(utilization_tolerance)} {
    fail $text
  } else {
    pass $text
  }
}

# ----------------------------------------------------------------------------
# Macro orientation and keep-outs
# ----------------------------------------------------------------------------
# A macro's signal pins must face a channel of rows, and no row may come
# closer to it than the keep-out. The channel in front of the pin edge runs
# to the next macro level with it or to the core edge.
set halo_x [ord::microns_to_dbu $::plan(macro_halo_x)]
set halo_y [ord::microns_to_dbu $::plan(macro_halo_y)]
set channel_min [expr {2 * $halo_x + [ord::microns_to_dbu 2.0]}]
foreach inst $macros {
  set box [$inst getBBox]

  # Partitions at the top have pins on every edge
  if {$level ne "svd_top"} {
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_x $x
      }
    }
    set pins_at [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set pins_east [expr {$pins_at > ([$box xMin] + [$box xMax]) / 2}]
    if {$pins_east} {
      set front [expr {[$core xMax] - [$box xMax]}]
    } else {
      set front [expr {[$box xMin] - [$core xMin]}]
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
      if {$pins_east && [$other_box xMin] >= [$box xMax]} {
        set front [expr {min($front, [$other_box xMin] - [$box xMax])}]
      } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
        set front [expr {min($front, [$box xMin] - [$other_box xMax])}]
      }
    }
    if {$front < $channel_min} {
      fail [format "%s (%s) turns its pins to a gap of %.2f um" [$inst getName] [$inst getOrient] [microns $front]]
    } else {
      pass [format "%s (%s) faces a channel of %.2f um" [$inst getName] [$inst getOrient] [microns $front]]
    }
  }

  set near 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      incr near
    }
  }
  if {$near} {
    fail "$near rows enter the keep-out of [$inst getName]"
  }
}

set bands 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr bands
  }
}
if {$level ne "svd_top" && $bands < [llength $macros]} {
  fail "$bands soft pin bands for [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# Port patterns and their edge; bit ranges name the banks' return ports
set sides(gather_bank) {
  dma_*             north
  req_*             north
  end_done*         north
  ret_*             north
}
set sides(decode_pack) {
  view_*            south
  data_*            south
  offs_*            south
  lane_*            north
  end_valid         north
  end_half          north
  bank_credit*      north
  ret_valid[0]      west
  ret_valid[1]      west
  ret_valid[2]      east
  ret_valid[3]      east
}
set sides(svd_top) {
  view_*            south
  data_*            south
  offs_*            south
  dma_*             north
  apb_*             west
  scan_*            east
}
if {[info exists sides($level)]} {
  set wrong 0
  foreach {pattern edge} $sides($level) {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $pattern && ![string match $pattern $name]} continue
      if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr wrong
        if {$wrong <= 10} {
          fail "port $name is not placed"
        }
      } elseif {[edge_of $bterm] ne $edge} {
        incr wrong
        if {$wrong <= 10} {
          fail "port $name stands on the [edge_of $bterm] edge, not the $edge"
        }
      }
    }
  }
  if {!$wrong} {
    pass "every port on its planned edge"
  }
}

# ----------------------------------------------------------------------------
# Top outline and channels
# ----------------------------------------------------------------------------
# The die is about 3:2, and neighbouring partitions leave plain channels of
# at most the plan's width
if {$level eq "svd_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set text [format "outline %.1f x %.1f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
  if {abs($ratio - $::plan(top,aspect)) > 0.1} {
    fail $text
  } else {
    pass $text
  }
  # Each partition's nearest neighbour to the east and to the north
  set channels 0
  foreach inst $macros {
    set box [$inst getBBox]
    foreach direction {east north} {
      set gap ""
      set neighbour ""
      foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
          set distance [expr {[$other_box xMin] - [$box xMax]}]
        } else {
          if {[$other_box xMin] >= [$box xMax] || [$box xMin] >= [$other_box xMax]} continue
          set distance [expr {[$other_box yMin] - [$box yMax]}]
        }
        if {$distance < 0} continue
        if {$gap eq "" || $distance < $gap} {
          set gap $distance
          set neighbour [$other getName]
        }
      }
      if {$gap eq ""} continue
      incr channels
      if {[microns $gap] > $::plan(top,channel_max)} {
        fail [format "channel of %.2f um between %s and %s" [microns $gap] [$inst getName] $neighbour]
      }
    }
  }
  pass "$channels channels between partitions checked"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer $::plan(partition,top_layer)
if {$level eq "svd_top"} {
  set top_layer $::plan(top,top_layer)
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
}
# Supply pins stand on the partitions' top layer and on M9 at the top
set supply_layer [expr {$level eq "svd_top" ? "M9" : $top_layer}]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        fail "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
if {$level eq "svd_top"} {
  set reserved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set reserved [expr {$reserved + [microns [$box getDX]]}]
    }
  }
  set share [expr {$reserved / [microns [$die dx]]}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        foreach obstruction [$block getObstructions] {
          set held [$obstruction getBBox]
          if {[[$held getTechLayer] getName] eq "M7" &&
              [$box xMin] < [$held xMax] && [$held xMin] < [$box xMax]} {
            fail "port [$bterm getName] has an M7 pin in the reserved tracks"
            break
          }
        }
      }
    }
  }
  set text [format "M7 obstructions hold %.1f%% of the tracks" [expr {100 * $share}]]
  if {$share < $::plan(top,m7_reserved)} {
    fail $text
  } else {
    pass $text
  }
}

# Signal wires stay on the level's layers, and off the reserved M7 tracks
if {$routed} {
  set reserved_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend reserved_boxes $box
    }
  }
  set above 0
  set in_reserve 0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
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
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] > $top_level} {
          incr above
        }
        if {[$layer getName] ne "M7"} continue
        foreach held $reserved_boxes {
          if {[$segment xMin] < [$held xMax] && [$held xMin] < [$segment xMax] &&
              [$segment yMin] < [$held yMax] && [$held yMin] < [$segment yMax]} {
            incr in_reserve
            break
          }
        }
      }
    }
  }
  if {$above} {
    fail "$above signal wire shapes above $top_layer"
  }
  if {$in_reserve} {
    fail "$in_reserve signal wire shapes in the reserved M7 tracks"
  }

  # Supply straps of a partition stay on its own layers too
  if {$level ne "svd_top"} {
    set straps_above 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
              [$layer getRoutingLevel] > $top_level} {
            incr straps_above
          }
        }
      }
    }
    if {$straps_above} {
      fail "$straps_above supply shapes above $top_layer"
    }
  }
}
pass "routing up to $top_layer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set chains $::plan($level,chains)
foreach port {scan_en scan_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "no port $port"
  }
}
# A one-bit vector keeps no index in the netlist
for {set chain 0} {$chain < $chains} {incr chain} {
  set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chains == 1} {
    set ports {scan_in scan_out}
  }
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "no port $port"
    }
  }
}
if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  fail "more than $chains scan inputs"
}

# Every flip-flop is a scan flip-flop whose SE follows scan_en through
# buffers only, and whose SI is driven
proc enable_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan
    if {[enable_source [[$inst findITerm SE] getNet]] ne "scan_en" ||
        [[$inst findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$plain} {
  fail "$plain flip-flops without scan"
}
if {$loose} {
  fail "$loose scan flip-flops with SE off scan_en or SI undriven"
}
pass "$scan scan flip-flops, $chains chains declared"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK FAIL $level: $failures problems in $::env(ODB)"
  exit 1
}
puts "CHECK PASS $level: floorplan and scan targets hold"
