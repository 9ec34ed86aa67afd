# ============================================================================
# cts_prepare.tcl : macro clocks off the tree builder's view
# ============================================================================

# The tree builder gives the SRAMs a tree of their own, clocked well before
# the registers. Their clock pins are taken off here and joined to the
# register tree once it is built. The flops that shared each SRAM's clock net
# are kept, so its branch stays gated or free as before. The partitions at
# the top stay on the builder's macro tree, which allows for their latency.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" &&
        [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flops {}
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend flops [[$load getInst] getName]
      }
    }
    if {[llength $flops] == 0} {
      error "cts_prepare.tcl: no register shares the clock of [$inst getName]"
    }
    lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::macro_clocks] macro clock pins held apart"

# The platform's clock wire estimate is for M2 and M3. The tree's trunks run
# on M5, with about a third of the resistance.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------------
# Behind an ICGx1 the builder needs a buffer level for each gated group, so
# it clocks the gate that much earlier than the flops, and the enable path
# loses the same time. ICGx4 drives a group of 30 flops alone.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $strong_gate
    incr resized
  }
}
puts "cts_prepare: $resized clock gates resized to ICGx4"

# ----------------------------------------------------------------------------
# Clock branches of the top
# ----------------------------------------------------------------------------
# The builder centres its first levels on the middle of the sinks, which at
# the top lies over decode_pack. Its buffers there land in the side
# channels, and a trunk between them crosses decode_pack, where no layer
# that a west-east wire needs runs: the detour made the clock to u_bank2
# 1,438 ps late (top-11). The clock pin therefore feeds four branches, each
# a buffer placed by hand: the column above decode_pack with decode_pack
# itself, the south strip, and the west and east banks from the feet of the
# side channels. The builder builds each branch's tree on its own, and
# cts_finish.tcl balances the branches against each other.
if {[$block getName] eq "svd_top"} {
  source [file join [file dirname [info script]] plan.tcl]

  # Local roots of the stream registers
  # The view and DMA data ports are registered in bands along the south and
  # north edges. The builder spans each band's clock net with one H-tree over
  # sinks far outside the band (the DMA beat gate stands at the south edge,
  # 230 um from its band), so the band's leaves hang from long wires of
  # unequal length and arrive up to 130 ps apart. A buffer placed in the
  # band becomes the root of a tree of its own, which the builder balances
  # against the rest as one sink.
  set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set roots 0
  foreach stream {view_tdata dma_tdata} {
    set groups [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
      if {![string match ${stream}* [$bterm getName]]} continue
      lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[$master isSequential] && ![$master isBlock]} {
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
          dict set groups [[$clock_pin getNet] getName] [$inst getName] $clock_pin
        }
      }
    }

    dict for {net_name registers} $groups {
      set clock_pins [dict values $registers]
      set count [llength $clock_pins]
      if {$count < 64} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $clock_pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      incr roots
      set root [odb::dbInst_create $block $root_master clock_local_$roots]
      set net  [odb::dbNet_create $block clock_local_${roots}_net]
      $net setSigType CLOCK
      [$root findITerm A] connect [$block findNet $net_name]
      [$root findITerm Y] connect $net
      foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
      }
      $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $root setPlacementStatus PLACED
      puts [format "cts_prepare: clock_local_%d roots %d %s registers on %s at (%.1f, %.1f)" \
        $roots $count $stream $net_name \
        [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    }
  }

  set clock_net [[$block findBTerm clk] getNet]
  set pack_box  [[$block findInst u_decode_pack] getBBox]
  set side      [ord::microns_to_dbu [expr {$::plan(top,channel) / 2}]]
  set sinks [dict create north {} south {} west {} east {}]
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    if {$name in {u_bank0 u_bank1}} {
      set branch west
    } elseif {$name in {u_bank2 u_bank3}} {
      set branch east
    } elseif {$name eq "u_decode_pack" || $y > [$pack_box yMax]} {
      set branch north
    } else {
      set branch south
    }
    dict lappend sinks $branch $iterm
  }

  set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set ::clock_branches {}
  dict for {branch iterms} $sinks {
    set inst [odb::dbInst_create $block $branch_master clock_branch_$branch]
    # A net never shares an instance's name: the netlist would declare the
    # name twice, which Verilog forbids, and SPEF would take the net's
    # nodes for the buffer's pins
    set net  [odb::dbNet_create $block clock_branch_${branch}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $clock_net
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    if {$branch eq "west"} {
      set location [list [expr {[$pack_box xMin] - $side}] [expr {[$pack_box yMax] + $side}]]
    } elseif {$branch eq "east"} {
      set location [list [expr {[$pack_box xMax] + $side}] [expr {[$pack_box yMax] + $side}]]
    } else {
      set count [llength $iterms]
      set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::clock_branches $branch
    puts [format "cts_prepare: branch %s with %d sinks at (%.1f, %.1f)" $branch [llength $iterms] \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  }
}
