# ============================================================================
# eco_repair.tcl : hold repair on the routed database
# ============================================================================

# The tree's hold repair works on placement estimates, and routing moves
# both the data wires and the clock arrivals. This round repairs the hold
# misses that the routed wires leave, at both corners, with every unchanged
# cell locked, and routes only the nets whose pins changed.
# It reads the database that the threshold swaps wrote (5_route.odb) and
# writes it again, keeping its input as 5_5_eco_swapped.odb.

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_swapped.odb
load_design 5_5_eco_swapped.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc note {message} {
  puts "eco_repair: $message"
}

# Parasitics of the routed wires, one extraction read for each corner.
# Extraction drops the router's patches from the wires that it reads, so
# this session reads the threshold-swap stage's extraction of the same
# wires (5_4_eco.spef), and extracts only once the database is written.
proc read_parasitics {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_parasitics $name
}
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      note [format "timing %-6s %-5s %-5s %8.1f ps, %d endpoints below 0" $label $corner \
              [expr {$kind eq "max" ? "setup" : "hold"}] [worst_slack -corner $corner -$kind] \
              [llength [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0]]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}
read_parasitics 5_4_eco
report_corners before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}

# Detoured nets
# The global route sends a few top-level nets round decode_pack, and no
# repair before routing sees it (runs/svd_top_layer_adjustments.rst). With
# ECO_DETOUR_UM set, every signal net of two to four pins and no port whose
# route guides exceed its pins' box by more than that gets a buffer ahead of
# its farthest load, in the side channel nearer to its pins and half way
# between them in height. Each piece is then a short run along that
# channel, and the incremental route below routes both pieces again.
if {[info exists ::env(ECO_DETOUR_UM)] && $::env(ECO_DETOUR_UM) ne ""} {
  source [file join [file dirname [info script]] plan.tcl]
  set pack_box [[$block findInst u_decode_pack] getBBox]
  set half_channel [ord::microns_to_dbu [expr {$::plan(top,channel) / 2}]]
  set channel_x [list [expr {[$pack_box xMin] - $half_channel}] \
                      [expr {[$pack_box xMax] + $half_channel}]]
  set middle_x [expr {([$pack_box xMin] + [$pack_box xMax]) / 2}]
  set limit [ord::microns_to_dbu $::env(ECO_DETOUR_UM)]
  set detoured {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 4} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set guide 0
    foreach g [$net getGuides] {
      set b [$g getBox]
      incr guide [expr {max([$b xMax] - [$b xMin], [$b yMax] - [$b yMin])}]
    }
    if {$guide - $box > $limit} {
      lappend detoured [list $net $guide $box]
    }
  }
  set buffered 0
  foreach item $detoured {
    lassign $item net guide box
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [$driver getAvgXY] found dx dy
    set far ""
    set far_distance -1
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $iterm
        set fx $x
        set fy $y
      }
    }
    set x [lindex $channel_x [expr {($dx + $fx) / 2 < $middle_x ? 0 : 1}]]
    set y [expr {($dy + $fy) / 2}]
    set load_name [[$far getInst] getName]/[[$far getMTerm] getName]
    note [format "detour: %s, %.1f um of guides over a box of %.1f um, buffer at (%.1f, %.1f) ahead of %s" \
            [$net getName] [ord::dbu_to_microns $guide] [ord::dbu_to_microns $box] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $load_name]
    insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net [get_nets [$net getName]] \
      -load_pins [get_pins $load_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name detour_buffer -net_name detour_net
    incr buffered
  }
  note "$buffered detoured nets buffered"
}

# Hold, with setup held at a margin, so that no hold buffer lands on a path
# that setup needs. Routing the buffers costs setup: with a margin of 0,
# 42 endpoints that had met setup missed it afterwards, 38 of them port
# registers of the view and DMA ingress with 4 or 8 hold buffers on their
# paths, the worst by 71.0 ps (top-20a, runs/svd_top_hold_repair.rst).
if {[catch {repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) \
              -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -verbose} message]} {
  note "hold repair stopped: $message"
}

# Cells that repair added or resized move; every other cell is locked
set moved {}
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend moved $inst
  set is_moved($inst) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_moved($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $moved] cells added or resized, [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
set args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_repair_drc.rpt -verbose 1 \
            -droute_end_iter $::env(ECO_REPAIR_DROUTE_ITER)]
foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend args $flag $::env($var)
  }
}
# Markers of the report, and the signal nets that they name
proc marker_nets {report} {
  set markers 0
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type*" $line]} {
        incr markers
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
          if {[regsub {^net:} $source {} name]} {
            lappend names [string map {\\ {}} $name]
          }
        }
      }
    }
    close $file
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return [list $markers $nets]
}

detailed_route {*}$args
lassign [marker_nets $::env(REPORTS_DIR)/5_5_eco_repair_drc.rpt] markers nets
note "routing markers after the repair: $markers"

# Markers that the rounds leave are routed again from new guides: the
# wires of the nets that they name are destroyed, and those nets alone are
# routed again. top-rel2's last round left 6 shorts of two nets with
# u_bank0's obstruction.
for {set retry 1} {$retry <= $::env(ECO_REPAIR_RETRIES) && $markers > 0} {incr retry} {
  if {[llength $nets] == 0} break
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  note "retry $retry: [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] { }]"
  detailed_route {*}$args
  lassign [marker_nets $::env(REPORTS_DIR)/5_5_eco_repair_drc.rpt] markers nets
  note "routing markers after retry $retry: $markers"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

define_process_corner -ext_model_index 0 X
read_extraction 5_5_eco_repair_after
report_corners after
