# ============================================================================
# macros_svd_top.tcl : partition placement and logic regions of the top
# ============================================================================

# The west banks are mirrored, so that every bank's request and return ports
# face the centre column. Every bank has its pin edge north: the upper
# banks' face the north strip and the lower banks' the channel under the
# upper bank. Facing both banks of a side across one channel of at most
# 12 um put their requests, returns and DMA stubs in one channel, which
# overflowed global routing by about 54,000 (top-13). decode_pack stands
# with its return pins level with the lower banks' channel.
source [file join [file dirname [info script]] size_svd_top.tcl]
foreach inst $macros {
  set partition([$inst getName]) $inst
}
set geometry [top_geometry $block]
dict with geometry {}
set low    [expr {$core_bottom + $south}]
set high   [expr {$low + $bank_height + $pair}]
set pack_x [expr {$core_left + $bank_width + $channel}]
set pack_y [expr {$low + $lift}]
set east_x [expr {$pack_x + $pack_width + $channel}]

foreach {name x y orientation} [list \
    u_bank0       $core_left $high MY \
    u_bank1       $core_left $low  MY \
    u_decode_pack $pack_x    $pack_y R0 \
    u_bank2       $east_x    $high R0 \
    u_bank3       $east_x    $low  R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $partition($name) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Partition pins on the top's tracks
# ----------------------------------------------------------------------------
# A partition's pins lie on its own tracks, which meet the top's only at
# some offsets. Off-track pins stopped detailed routing (DRT-0255 on
# ret_data[267] at decode_pack's east edge, top-7). Each partition moves by
# the least offset that puts the first pin of each layer on the top's track.
proc track_residual {block layer coordinate vertical} {
  set grid [$block findTrackGrid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  return [expr {($coordinate - $origin) % $pitch}]
}

foreach name [array names partition] {
  set inst $partition($name)
  set samples {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set key "[$layer getName],$vertical"
        if {[info exists seen($name,$key)]} continue
        set seen($name,$key) 1
        lappend samples [list $layer [expr {$vertical ? $x : $y}] $vertical]
      }
    }
  }
  set step [ord::microns_to_dbu 0.001]
  foreach axis {0 1} {
    set shift ""
    for {set offset 0} {$offset < [ord::microns_to_dbu 2.0]} {incr offset $step} {
      set fits 1
      foreach sample $samples {
        lassign $sample layer coordinate vertical
        if {$vertical != ($axis == 0)} continue
        if {[track_residual $block $layer [expr {$coordinate + $offset}] $vertical] != 0} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set shift $offset
        break
      }
    }
    if {$shift eq ""} {
      error "macros_svd_top.tcl: no offset puts the pins of $name on the top's tracks"
    }
    set shifts($axis) $shift
  }
  lassign [$inst getLocation] x0 y0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x0 + $shifts(0)}] [expr {$y0 + $shifts(1)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 31 [format "%s moved by %.3f, %.3f um onto the top's tracks" $name \
    [ord::dbu_to_microns $shifts(0)] [ord::dbu_to_microns $shifts(1)]]
}


# ----------------------------------------------------------------------------
# Logic kept in the column and the strips
# ----------------------------------------------------------------------------
# The top's own logic stays in the band above decode_pack and the north
# strip over the column, next to the DMA and lane pins, and in the south
# strip, next to the view and APB pins, where its nets reach both sides
# without crossing decode_pack. Soft blockages keep global placement out of
# the side channels, the channels between the banks and the north strip over
# the banks, which are left to the partitions' buses and to repair buffers.
# Regions did the same, but the legalizer then kept every other cell out of
# them: 889 port and repair buffers found no place (DPL-0036, first start
# of top-13).
set pack_box [$partition(u_decode_pack) getBBox]
set keep     [ord::microns_to_dbu $::plan(macro_halo_y)]
set side     [ord::microns_to_dbu $channel]
set core     [$block getCoreArea]
set upper_box [$partition(u_bank0) getBBox]
set lower_box [$partition(u_bank1) getBBox]
set east_box  [$partition(u_bank2) getBBox]
set blocked [list \
  [list [$upper_box xMax] [$lower_box yMin] [$pack_box xMin] [$pack_box yMax]] \
  [list [$pack_box xMax] [$lower_box yMin] [$east_box xMin] [$pack_box yMax]] \
  [list [$core xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]] \
  [list [$east_box xMin] [$lower_box yMax] [$core xMax] [$east_box yMin]] \
  [list [$core xMin] [$upper_box yMax] [expr {[$pack_box xMin] - $side}] [$core yMax]] \
  [list [expr {[$pack_box xMax] + $side}] [$upper_box yMax] [$core xMax] [$core yMax]]]
foreach box $blocked {
  create_blockage -region [lmap coordinate $box {ord::dbu_to_microns $coordinate}] -soft
}
