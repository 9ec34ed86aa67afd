# ============================================================================
# side_split.tcl : west and east branches of nets reaching both sides
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block    [ord::get_db_block]
set pack_box [[$block findInst u_decode_pack] getBBox]
set keep     [ord::microns_to_dbu $::plan(macro_halo_y)]
set side     [ord::microns_to_dbu $::plan(top,channel)]

# A net with loads in both the west and the east banks (the DMA beat, the
# batch-end marker, reset and the scan controls) would be estimated as a
# tree over decode_pack, and placement and repair put its buffers in the
# side channels, as in top-12. Each side's loads get a buffer of their own,
# so the driver's net meets them both in the column and no estimate
# crosses decode_pack. Global placement removes every buffer before it
# starts, so the split is made after it, and the legalizer places the new
# buffers at the channels' feet.
set side_banks [dict create west {u_bank0 u_bank1} east {u_bank2 u_bank3}]
set side_x [dict create \
  west [expr {[$pack_box xMin] - $side / 2}] \
  east [expr {[$pack_box xMax] + $side / 2}]]
set side_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_nets {}
foreach port {clk apb_clk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || $net in $clock_nets} continue
  set loads [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set owner [[$iterm getInst] getName]
    dict for {direction banks} $side_banks {
      if {$owner in $banks} {
        dict lappend loads $direction $iterm
      }
    }
  }
  if {![llength [dict get $loads west]] || ![llength [dict get $loads east]]} continue
  incr split
  dict for {direction iterms} $loads {
    set inst [odb::dbInst_create $block $side_master side_buffer_${direction}_$split]
    set branch [odb::dbNet_create $block side_net_${direction}_$split]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    $inst setLocation [dict get $side_x $direction] [expr {[$pack_box yMax] + 2 * $keep}]
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 33 "$split nets reaching both sides split into west and east branches"

source [file join [file dirname [info script]] supply_connect.tcl]
