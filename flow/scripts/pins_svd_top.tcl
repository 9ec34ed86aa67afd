# ============================================================================
# pins_svd_top.tcl : pin bands of the top level
# ============================================================================

# Views, data and offsets on the south edge under decode_pack, next to its
# own stream pins and the view ingress. DMA, clock and reset on the north
# edge over the column, next to the DMA ingress. APB on the west edge and
# scan on the east edge, both along the south strip.
set pack [$block findInst u_decode_pack]
set box  [$pack getBBox]
set column_left  [ord::dbu_to_microns [$box xMin]]
set column_right [ord::dbu_to_microns [$box xMax]]
set column_mid   [expr {($column_left + $column_right) / 2}]
set strip_top    [expr {[ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] yMin]] - $::plan(macro_halo_y)}]
set channel      $::plan(top,channel)
pin_band {view_*} bottom [expr {$column_left + $margin}] $column_mid
pin_band {data_* offs_*} bottom $column_mid [expr {$column_right - $margin}]
pin_band {dma_* clk rst_n} top [expr {$column_left - $channel}] [expr {$column_right + $channel}]
pin_band {apb_*} left $margin $strip_top
pin_band {scan_*} right $margin $strip_top
