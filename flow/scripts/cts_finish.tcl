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
# Clock branches of the top
# ----------------------------------------------------------------------------
# The builder balances each branch on its own. A branch's lateness is the
# mean clock arrival at its registers, and for the banks the arrival at
# their clock pins plus the midpoint of the min and max clock tree paths of
# their views. Buffers ahead of every early branch bring it within 15 ps of
# the latest, at the slow corner.
if {[info exists ::clock_branches]} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]

  proc view_latency {corner} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {![string match *gather_bank_*.lib $library]} continue
      set file [open $library]
      set text [read $file]
      close $file
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        regexp $pattern $text -> value
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
    }
    error "cts_finish.tcl: no gather_bank view for the $corner corner"
  }

  # Registers under each branch
  set owner [dict create]
  foreach branch $::clock_branches {
    set queue [list [[[$block findInst clock_branch_$branch] findITerm Y] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        dict set owner [$inst getName] $branch
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }

  proc branch_lateness {owner corner} {
    set sums {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies clk] {
      set name [get_full_name [$pin instance]]
      if {![dict exists $owner $name] || ![dict exists $corners $corner]} continue
      dict lappend sums [dict get $owner $name] [dict get $corners $corner]
    }
    set lateness {}
    dict for {branch times} $sums {
      dict set lateness $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    foreach {branch banks} {west {u_bank0 u_bank1} east {u_bank2 u_bank3}} {
      set times {}
      foreach bank $banks {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $bank/clk] vertices] 0] rise]
        lappend times [expr {[dict get $arrival clk $corner] + [view_latency $corner]}]
      }
      dict set lateness $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $lateness
  }

  set corner [expr {"slow" in $::env(CORNERS) ? "slow" : [lindex $::env(CORNERS) 0]}]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delays 0
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set lateness [branch_lateness $owner $corner]
    set latest [tcl::mathfunc::max {*}[dict values $lateness]]
    puts "cts_finish: branch lateness at $corner (ps) [dict map {branch time} $lateness {format %.1f [expr {$time * 1e12}]}]"
    set added 0
    dict for {branch time} $lateness {
      if {$latest - $time < 15e-12} continue
      set head [[$block findInst clock_branch_$branch] findITerm A]
      set feed [$head getNet]
      incr delays
      set inst [odb::dbInst_create $block $delay_master clock_delay_$delays]
      set net  [odb::dbNet_create $block clock_delay_net_$delays]
      $net setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      $head disconnect
      $head connect $net
      $inst setLocation {*}[[$head getInst] getLocation]
      $inst setPlacementStatus PLACED
      incr added
    }
    if {!$added} break
  }
  puts "cts_finish: $delays delay buffers ahead of the clock branches"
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
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
