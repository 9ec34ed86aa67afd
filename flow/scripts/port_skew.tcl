# ============================================================================
# port_skew.tcl : port registers moved to leaves near the mean clock arrival
# ============================================================================

# The specification holds every register on a port path within 50 ps of the
# mean clock arrival at each corner. The tree builder balances the sinks
# only coarsely, and decode_pack's routed tree had 11 of 1,590 port
# registers up to 51.9 ps late (dp-6). After the tree is built, each port
# register that the placement estimate puts more than PORT_SKEW_LIMIT from
# the mean takes the leaf net of the nearest register that is within
# PORT_SKEW_TARGET of it at every corner, behind the same clock gate and at
# most PORT_SKEW_REACH away, so that gated and free branches stay as they
# were.
#
# Sourced by cts_finish.tcl, before the constraints are read on the built
# tree, in a session with the placement SDC and every corner loaded.

source /opt/signoff/sdc.tcl

namespace eval port_skew {
  variable limit  [expr {[info exists ::env(PORT_SKEW_LIMIT)]  ? $::env(PORT_SKEW_LIMIT)  : 25.0}]
  variable target [expr {[info exists ::env(PORT_SKEW_TARGET)] ? $::env(PORT_SKEW_TARGET) : 10.0}]
  # A leaf takes at most this many moved registers, from at most this far
  # in um. A leaf 72 um away gave the bank its clock slew of 281.5 ps at
  # req_slot_q[12] (gb-27).
  variable per_leaf 3
  variable reach [expr {[info exists ::env(PORT_SKEW_REACH)] ? $::env(PORT_SKEW_REACH) : 20.0}]

  # The cell that starts a register's clock branch: the clock gate or other
  # non-buffer that its leaf buffers hang from, or the port
  proc branch_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set driver $it }
      }
      if {$driver eq ""} { return "port:[$net getName]" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "cell:[$inst getName]" }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "cell:[$inst getName]" }
      set net [$input getNet]
    }
    return "deep:[$net getName]"
  }

  # Largest offset from the mean, in ps, over the corners
  proc offset {corners means} {
    set worst 0.0
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($off) > abs($worst)} { set worst $off }
    }
    return $worst
  }

  # Registers that an input reaches or an output is reached from through
  # logic alone, by a walk over the netlist. The clock ports are left out,
  # and so are the scan ports, which the functional mode holds or leaves
  # unread.
  proc port_registers {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set found {}
    foreach direction {INPUT OUTPUT} {
      set queue {}
      set seen {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne $direction} continue
        if {[$bterm getName] in $clock_ports} continue
        if {[string match scan_* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend queue $net }
      }
      while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set forward [expr {$direction eq "INPUT"}]
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL"} { lappend queue [$other getNet] }
          }
        }
      }
    }
    return $found
  }

  proc run {clock} {
    variable limit
    variable target
    variable per_leaf
    variable reach
    set block [ord::get_db_block]
    set reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      puts "port_skew: $name reaches no register through a built tree, left as it is"
      return 0
    }

    set ports [port_registers $block]

    # Offsets, branch roots and places of all registers
    set late {}
    set good {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set off [offset $corners $means]
      set root [branch_root $iterm]
      if {abs($off) <= $target} {
        lassign [$iterm getAvgXY] found x y
        dict lappend good $root [list $x $y [$iterm getNet]]
      }
      if {abs($off) > $limit && [dict exists $ports [$inst getName]]} {
        lappend late [list $iterm $off $root]
      }
    }

    set moved 0
    set stuck 0
    set used {}
    foreach item $late {
      lassign $item iterm off root
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      if {[dict exists $good $root]} {
        foreach candidate [dict get $good $root] {
          lassign $candidate cx cy net
          if {$net eq [$iterm getNet]} continue
          if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $per_leaf} continue
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$distance > $reach_dbu} continue
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        incr stuck
        puts [format "port_skew: %s at %+.1f ps has no leaf near the mean behind %s" \
                [[$iterm getInst] getName] $off $root]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict incr used [$best getName]
      incr moved
      puts [format "port_skew: %s at %+.1f ps moved to %s, %.1f um away" [[$iterm getInst] getName] \
              $off [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    puts [format "port_skew: %d port registers, %d beyond %.0f ps of the mean, %d moved, %d left" \
            [dict size $ports] [llength $late] $limit $moved $stuck]
    return $moved
  }
}
