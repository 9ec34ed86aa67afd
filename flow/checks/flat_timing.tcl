# ============================================================================
# flat_timing.tcl : top and partitions timed flat in one session
# ============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set levels   {gather_bank decode_pack svd_top}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FLAT FAIL $::mode $::corner: $message"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process        [dict get {slow SS fast FF} $corner]
set libraries      {}
foreach vt {L R SL} {
  lappend libraries \
    $library_folder/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $library_folder/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $library_folder/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries $library_folder/fakeram_256x128.lib $library_folder/fakeregfile_128x64.lib

set sdc [file normalize [file join [file dirname [info script]] .. sdc svd_top.$mode.sdc]]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

set files [concat $libraries $sdc]
foreach level $levels {
  set netlist($level) $::env(NETLIST_$level)
  set spef($level)    $::env(SPEF_$level)
  lappend files $netlist($level) $spef($level)
}

foreach file $files {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
foreach level $levels {
  read_verilog $netlist($level)
}
if {![link_design -no_black_boxes svd_top]} {
  fail "cells or modules without a definition, see the warnings above"
  exit 1
}

set partitions {}
foreach instance [get_cells *] {
  set level [get_property $instance ref_name]
  if {$level in $levels} {
    lappend partitions [get_full_name $instance] $level
  }
}
foreach level [lrange $levels 0 end-1] {
  if {[lsearch -exact [dict values $partitions] $level] < 0} {
    fail "no instance of $level in svd_top"
  }
}
puts "Partitions: $partitions"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC measures the tree for its port budgets, so the parasitics come
# first. Its loads are set before that first timing update, as they must
# be: a load set after one is timed wrongly until the SPEF is read again,
# and a second read_spef before any update doubles the wire capacitance.
read_spef $spef(svd_top)
foreach {instance level} $partitions {
  read_spef -path $instance $spef($level)
}

# Port budgets from the built tree, and the SDC's own case analysis on the
# scan controls rather than the flow's
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates held open by the scan enable
# A constant 1 on SE makes the gate's conditional CLK to GCLK arc the only
# one in force, and the ASAP7 gates characterise that arc for the falling
# edge alone, so the rising clock stops at every gate in shift mode. The
# shift SDC leaves those pins unknown, which restores the unconditional arc
# with both edges; any SE still at 1 here (from another SDC) is released the
# same way, and one that stays constant fails.
set open_gates {}
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
  set scan_enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $scan_enable] eq "1"} {
    lappend open_gates $scan_enable
  }
}
if {[llength $open_gates]} {
  suppress_msg 1521
  set_logic_dc $open_gates
  foreach scan_enable $open_gates {
    if {[sta::pin_sim_logic_value $scan_enable] ne "X"} {
      fail "[get_full_name $scan_enable] is still held constant"
    }
  }
  unsuppress_msg 1521
}
puts "[llength $open_gates] clock gates held open by the scan enable"

# The top's SDC cannot name the macros inside the partitions. They have a
# typical view only and take 10% each way, as in the partitions' own SDCs.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a load (an input port that nothing reads) has no wire
# and no SPEF entry, and carries no timing. Every other driver must be
# annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

# The report lists the unannotated drivers after its first count. A driver
# pin that joins no net (the tree's dummy loads, clkload*), or whose net or
# port reaches no other pin, has no wire. The fanout search is slow, so it
# runs only where the pin has a net. More than 20,000 names (a SPEF of
# another netlist) fail without a look.
set dangling 0
set unannotated 0
set partial 0
set found 0
set names {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {$found > 20000} {
  set unannotated $found
  set names {}
}
set loaded {}
foreach name $names {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set loads [get_fanout -from $port -pin_levels 1 -flat]
    if {[llength $loads] <= 1} {
      incr dangling
      continue
    }
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && ([$pin net] eq "NULL" ||
                                [llength [get_fanout -from $pin -pin_levels 1 -flat]] <= 1)} {
      incr dangling
      continue
    }
  }
  incr unannotated
  if {[llength $loaded] < 20} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  puts "Loaded drivers without parasitics, the first [llength $loaded]: $loaded"
}
if {$found != $dangling + $unannotated} {
  fail "could not read the annotation report"
}
puts "$dangling unannotated drivers without a load, $unannotated with loads"
if {$unannotated} {
  fail "$unannotated drivers with loads but no parasitics"
}
if {$partial} {
  fail "$partial partially unannotated drivers"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc worst_paths {side count} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack]
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::report_path_ends [lrange $ends 0 [expr {$count - 1}]]
}

set sides {min hold}
if {$corner eq "slow"} {
  set sides {max setup min hold}
}
set summary {}
foreach {side check} $sides {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  puts [format "\n%s: worst slack %.1f ps, total negative slack %.1f ps\n" $check $worst $total]
  worst_paths $side 10
  lappend summary [format "%s %.1f ps (TNS %.1f)" $check $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $check $worst]
  }
}

# ----------------------------------------------------------------------------
# Clock latency at the partitions' port registers
# ----------------------------------------------------------------------------
# Registers that start or end a path through a partition port. The clock
# input and endpoints without a timed path (scan enables under case
# analysis) are left out. Properties of a hierarchical pin other than its
# direction crash OpenSTA, so the clock is found at the pin's leaf loads.
proc port_registers {instance} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} {
      lappend outputs $pin
      continue
    }
    set clock 0
    foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
      if {[get_property $load is_clock]} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend inputs $pin
    }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin slack_max] > 1e20} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return [lsort -unique $clock_pins]
}

puts "\nClock latency at the partitions' port registers (ps, mean of early and late)"
puts [format "%-16s %9s %9s %9s %9s" instance registers min max spread]
set everything {}
foreach {instance level} $partitions {
  set latencies {}
  set unclocked 0
  foreach name [port_registers $instance] {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # A clock pin that no clock arrival reaches reads INF and -INF
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e20 || abs($late) > 1e20} {
      incr unclocked
      continue
    }
    lappend latencies [expr {($early + $late) / 2}]
  }
  if {$unclocked} {
    fail "$unclocked port registers of $instance have no clock arrival"
  }
  if {![llength $latencies]} {
    fail "no port registers found in $instance"
    continue
  }
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "%-16s %9d %9.1f %9.1f %9.1f" $instance [llength $latencies] $low $high [expr {$high - $low}]]
  lappend everything {*}$latencies
}
if {[llength $everything]} {
  set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
  set low  [tcl::mathfunc::min {*}$everything]
  set high [tcl::mathfunc::max {*}$everything]
  puts [format "%-16s %9d %9.1f %9.1f %9.1f" all [llength $everything] $low $high [expr {$high - $low}]]
  puts [format "mean %.1f ps, farthest register %.1f ps from it" $mean [expr {max($high - $mean, $mean - $low)}]]
  lappend summary [format "port latency spread %.1f ps" [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Clock at every register
# ----------------------------------------------------------------------------
# A register that no rising clock reaches has no timed path, so neither the
# slack above nor the port registers count it
set owners [concat [dict keys $partitions] svd_top]
set unclocked [dict create]
set registers [dict create]
foreach owner $owners {
  dict set unclocked $owner 0
  dict set registers $owner 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner svd_top
  foreach instance [dict keys $partitions] {
    if {[string match $instance/* $name]} {
      set owner $instance
      break
    }
  }
  dict incr registers $owner
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    dict incr unclocked $owner
  }
}
foreach owner $owners {
  puts [format "%-16s %6d of %6d register clock pins without a clock" $owner \
          [dict get $unclocked $owner] [dict get $registers $owner]]
  if {[dict get $unclocked $owner]} {
    fail "[dict get $unclocked $owner] registers of $owner have no clock arrival"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend summary "$unannotated loaded drivers without parasitics"
puts "\nFLAT $verdict $mode $corner: [join $summary {, }]"
if {[llength $failures]} {
  exit 1
}
