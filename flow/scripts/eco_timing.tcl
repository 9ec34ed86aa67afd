# ============================================================================
# eco_timing.tcl : threshold swaps for the routed database
# ============================================================================

# A cell of the same size in a faster threshold flavour has the same
# outline and pins, so the swap keeps every wire and needs no routing.
# Setup misses after routing are repaired this way, one path at a time,
# and any swap that breaks hold at the fast corner is undone. Extraction
# drops the router's patches, so this session only writes the list of
# swaps, and eco_apply.tcl makes them on a fresh copy of the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set setup_margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]
set hold_margin  [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]

# Next faster flavour of a master, or nothing
proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster_name [string range $name 0 end-[string length $from]]$to
      if {[$::db findMaster $faster_name] ne "NULL" && [get_lib_cells -quiet */$faster_name] ne ""} {
        return $faster_name
      }
    }
  }
  return ""
}

# The clock tree's cells keep their flavour, so that its latencies stay as
# built
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
              -slack_max $setup_margin -sort_by_slack]
  if {![llength $ends]} break

  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [drives_clock $inst]} continue
      set new [faster [[$inst getMaster] getName]]
      if {$new eq ""} continue
      if {![dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] [[$inst getMaster] getName]
      }
      $inst swapMaster [$db findMaster $new]
      incr changed
    }
  }
  utl::info FLW 41 "ECO round $round: [llength $ends] endpoints within the margin, $changed cells swapped"
  if {!$changed} break
}

# Undo swaps on paths that now miss hold
set undone 0
foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
               -slack_max $hold_margin -sort_by_slack] {
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[dict exists $swaps [$inst getName]]} {
      $inst swapMaster [$db findMaster [dict get $swaps [$inst getName]]]
      dict unset swaps [$inst getName]
      incr undone
    }
  }
}
utl::info FLW 42 "ECO swapped [dict size $swaps] cells to a faster flavour, $undone undone for hold"

set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $swaps {
  puts $file [list $name $master [[[$block findInst $name] getMaster] getName]]
}
close $file

report_worst_slack -max
report_worst_slack -min
report_tns
