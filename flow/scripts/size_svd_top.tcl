# ============================================================================
# size_svd_top.tcl : outline of the top from its partitions
# ============================================================================

# Each side stacks two banks with their pin edges north: the upper bank's
# face the north strip and the lower bank's the channel between the two.
# decode_pack stands in the centre column with its return pins level with
# that channel, and the band above it and the north strip hold the DMA
# ingress and the crossbar. The south strip holds the view ingress, the base
# tables and the APB block. Both strips grow until the die is about 3:2.
proc top_geometry {block} {
  foreach master [[$block getDataBase] getLibs] {
    foreach cell [$master getMasters] {
      if {![$cell isBlock]} continue
      set size([$cell getName]) [list [ord::dbu_to_microns [$cell getWidth]] \
                                      [ord::dbu_to_microns [$cell getHeight]]]
      set masters([$cell getName]) $cell
    }
  }
  lassign $size(gather_bank) bank_width bank_height
  lassign $size(decode_pack) pack_width pack_height

  # Mean height of the return pins in decode_pack's own frame
  set sum 0.0
  set count 0
  foreach mterm [$masters(decode_pack) getMTerms] {
    if {![string match ret_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
  }
  set returns [expr {$sum / $count}]

  set row     $::plan(row_height)
  set channel $::plan(top,channel)
  set pair    $::plan(top,pair_channel)
  set stack   [expr {2 * $bank_height + $pair}]
  set lift    [expr {max(0.0, ceil(($bank_height + $pair / 2 - $returns) / $row) * $row)}]
  set column  [expr {max($stack, $lift + $pack_height + $::plan(top,crossbar_height))}]
  set width   [expr {2 * $bank_width + $pack_width + 2 * $channel}]
  set strip   [expr {max($::plan(top,strip_height), ($width / $::plan(top,aspect) - $column) / 2)}]
  set strip   [expr {ceil($strip / $row) * $row}]
  set south   $strip
  set north   $strip
  set pitch   [expr {4 * $::plan(site_width)}]
  set width   [expr {ceil($width / $pitch) * $pitch}]
  return [dict create width $width height [expr {$south + $column + $north}] \
    south $south north $north lift $lift stack $stack returns $returns \
    bank_width $bank_width bank_height $bank_height \
    pack_width $pack_width pack_height $pack_height channel $channel pair $pair]
}

proc top_outline {block} {
  set geometry [top_geometry $block]
  return [list [dict get $geometry width] [dict get $geometry height] \
    [dict get $geometry north]]
}
