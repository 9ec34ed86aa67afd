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
