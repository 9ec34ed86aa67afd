# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and clock leaf
# ============================================================================

# SCAN_CHAINS names the clock port of each chain in order, so chain k runs
# from scan_in[k] to scan_out[k] through flops of that clock alone. This
# runs after the clock tree is built. Flops that share a leaf follow each
# other, so most shift hops see no skew and need no hold buffer. The leaves
# are ordered in a serpentine over horizontal strips, and the flops of a
# clock are cut into chains of equal length. SDFH has only QN, so each hop
# inverts.

set block [ord::get_db_block]
set ::scan_units [$block getDbUnitsPerMicron]
# The scan-out gates take scan_en behind its port buffer, since a port
# drives its buffer alone. On the port net beside the buffer they broke
# the sign-off's port-buffer rule at every level (rel-2).
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_buffer ""
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable_buffer [$iterm getInst]
  }
}
if {$scan_enable_buffer eq "" || [llength [$scan_enable getITerms]] != 1} {
  error "scan_stitch.tcl: scan_en does not drive its port buffer alone"
}
set scan_enable [[$scan_enable_buffer findITerm Y] getNet]
puts "scan_stitch: scan-out gates on [$scan_enable getName], behind [$scan_enable_buffer getName]"

# Root port of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine key of a point over strips of the given height in um
proc serpentine {x y strip_um} {
  set strip [expr {int($y / ($strip_um * $::scan_units))}]
  if {$strip % 2} {
    set x [expr {-$x}]
  }
  return [list $strip $x]
}

# Manhattan distance from a port's pin to an instance, in database units
proc port_distance {bterm inst} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [$inst getLocation] x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc by_serpentine {a b} {
  set by_strip [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$by_strip != 0} {
    return $by_strip
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Flops by clock and leaf
# ----------------------------------------------------------------------------
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  if {$root eq ""} {
    error "scan_stitch.tcl: no clock port found for [$inst getName]"
  }
  dict lappend leaves_of $root [$leaf getName] $inst
}

# Place an instance on the core next to a port's pin
proc place_beside {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$inst getMaster]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set ::scan_chains {}
set ::scan_chain_end [dict create]
set scan_ties {}
foreach root [dict keys $leaves_of] {
  if {[lsearch -exact $::env(SCAN_CHAINS) $root] < 0} {
    error "scan_stitch.tcl: no chain is planned for clock $root"
  }
}
foreach root [lsort -unique $::env(SCAN_CHAINS)] {
  set leaf_flops [dict create]
  foreach {leaf inst} [dict get $leaves_of $root] {
    dict lappend leaf_flops $leaf $inst
  }

  set keyed_leaves {}
  dict for {leaf flops} $leaf_flops {
    set sum_x 0
    set sum_y 0
    set keyed_flops {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed_flops [list {*}[serpentine $x $y 2.16] $inst]
    }
    set count [llength $flops]
    set ordered_flops {}
    foreach item [lsort -command by_serpentine $keyed_flops] {
      lappend ordered_flops [lindex $item 2]
    }
    lappend keyed_leaves [list {*}[serpentine [expr {$sum_x / $count}] \
                                     [expr {$sum_y / $count}] 20.0] $ordered_flops]
  }
  set ordered {}
  foreach item [lsort -command by_serpentine $keyed_leaves] {
    lappend ordered {*}[lindex $item 2]
  }

  set chains_of_root [lsearch -all -exact $::env(SCAN_CHAINS) $root]
  set count  [llength $ordered]
  set pieces [llength $chains_of_root]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set index [lindex $chains_of_root $piece]
    set first [expr {($count * $piece) / $pieces}]
    set last  [expr {($count * ($piece + 1)) / $pieces - 1}]
    set members [lrange $ordered $first $last]

    # A one-bit vector keeps no index in the netlist
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[llength $::env(SCAN_CHAINS)] == 1} {
      set scan_in [$block findBTerm scan_in]
    }
    if {$scan_in eq "NULL"} {
      error "scan_stitch.tcl: no scan input for chain $index"
    }

    # The chain starts at its end nearer the scan input. At the top a chain
    # that started across the die missed setup by 658.7 ps from scan_in[2]
    # (top-9), since the functional mode times the shift hop too.
    if {[port_distance $scan_in [lindex $members end]] <
        [port_distance $scan_in [lindex $members 0]]} {
      set members [lreverse $members]
    }

    # A chain must not end on a synchronizer's first stage
    set tail [lindex $members end]
    if {[string match *stage1* [$tail getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end $tail [lindex $members end-1]]
    }

    # Each scan input passes a buffer beside its pin, as every port must
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect $previous
    place_beside $buffer $scan_in
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    dict set ::scan_chain_end $index $previous
    lappend ::scan_chains [list $index $root [llength $members] \
                             [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan_stitch: chain $index on $root, [llength $members] flops"
  }
}

# ----------------------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------------------
# Each scan output passes an AND with scan_en beside its pin. In functional
# mode the port then holds 0, as the RTL states, and carries no timing path
# from a flop far from the pin. A top's partition chains pass the same gate.
# A buffer after the gate drives the port, as every switching port needs.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out(\[(\d+)\])?$} [$bterm getName] -> - index]} continue
  if {$index eq ""} {
    set index 0
  }
  set source [$bterm getNet]
  if {[dict exists $::scan_chain_end $index]} {
    set source [dict get $::scan_chain_end $index]
  }
  set tie_net [$bterm getNet]
  $bterm disconnect
  if {$tie_net ne "NULL" && $tie_net ne $source} {
    lappend scan_ties $tie_net
  }

  # A partition's chain keeps its net, which still bears the port's name.
  # The netlist writer then joined it to the port, and the gate and buffer
  # below formed a loop with two drivers on the port (top-9).
  if {$source ne "NULL" && [$source getName] eq [$bterm getName]} {
    $source rename scan_out_source_$index
  }
  if {$source eq "NULL"} {
    error "scan_stitch.tcl: nothing drives [$bterm getName]"
  }

  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set output [odb::dbNet_create $block scan_out_port_$index]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output
  $bterm connect $output

  place_beside $gate $bterm
  place_beside $buffer $bterm
}

# Tie cells left without loads
foreach net [lsort -unique $scan_ties] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Chain description
if {[info exists ::env(RESULTS_DIR)]} {
  set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $description "# chain clock length first_flop last_flop (each hop inverts)"
  foreach chain [lsort -index 0 -integer $::scan_chains] {
    puts $description [join $chain " "]
  }
  close $description
}
