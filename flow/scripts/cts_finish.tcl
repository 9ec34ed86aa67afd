# ============================================================================
# cts_finish.tcl : macro clocks, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro takes the net that feeds the leaf buffer of its nearest flop,
# one buffer ahead of the flops. Its inputs need 50 ps of hold, and its read
# data gains the same time.
foreach macro $::macro_clocks {
  lassign $macro inst_name pin_name flops
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach flop_name $flops {
    set clock_pin [[$block findInst $flop_name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  set leaf [$best getNet]
  set feed $leaf
  foreach driver [$leaf getITerms] {
    if {![$driver isOutputSignal]} continue
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set feed [[$driver_inst findITerm A] getNet]
    }
  }
  $iterm connect $feed
  puts [format "cts_finish: %s/%s on %s, %.1f um from its flop" $inst_name $pin_name \
          [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/port_skew.tcl
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { port_skew::run [get_name $clock] }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the tree once clock_tree_built is set
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The platform bars every xp cell, the HB delay cells too. Hold repair after
# the tree may use them: in the bank they cut the hold buffers from 1,199 to
# 472 (runs/gather_bank_floorplans.rst, gb-19).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The chains are stitched after placement's repair, so their long hops
# are buffered here. At the top, unbuffered hops from the east-edge scan
# inputs reached 0.903 ns of slew (top-9).
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
