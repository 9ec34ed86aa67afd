# ============================================================================
# scan_shift.tcl : trace the scan chains of a netlist
# ============================================================================
# Usage: tclsh scan_shift.tcl LEVEL NETLIST DESCRIPTION [PARTITION=NETLIST ...]

set level       [lindex $argv 0]
set netlist     [lindex $argv 1]
set description [lindex $argv 2]
set failures    0

proc fail {message} {
  incr ::failures
  puts "SCAN FAIL $::level: $message"
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# OpenROAD's flat netlist: one module of port declarations, wires, assigns
# and instances with named connections.

proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

# Bits of a connection, most significant first
proc net_bits {design expression} {
  upvar #0 $design netlist
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach item [split [string range $expression 1 end-1] ","] {
      lappend bits {*}[net_bits $design $item]
    }
    return $bits
  }
  set name [net_name $expression]
  if {[info exists netlist(range,$name)]} {
    lassign $netlist(range,$name) msb lsb
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

proc port_bit {design port index} {
  upvar #0 $design netlist
  if {[info exists netlist(range,$port)]} {
    return "$port\[$index\]"
  }
  if {$index == 0} {
    return $port
  }
  return ""
}

# Chain cells are told apart by name: the scan flop, buffers, inverters and
# the AND gates that hold scan_out at 0 outside shift
proc cell_role {cell} {
  if {[regexp {^SDFH} $cell]} {
    return flop
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return inverter
  }
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} {
    return unscanned
  }
  if {[regexp {^AND\d} $cell]} {
    return gate
  }
  if {[info exists ::partition_of($cell)]} {
    return partition
  }
  return other
}

proc read_netlist {design file} {
  upvar #0 $design netlist
  set handle [open $file]
  set text [read $handle]
  close $handle
  set netlist(file) $file
  set netlist(statements) [split $text ";"]
  set netlist(flops) {}
  set netlist(unscanned) {}
  set netlist(partitions) {}
  set netlist(ports) {}

  set index -1
  foreach statement $netlist(statements) {
    incr index
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set keyword [lindex [regexp -inline {^\S+} $statement] 0]
    switch -- $keyword {
      module {
        regexp {^module\s+(\S+)} $statement -> netlist(module)
      }
      input -
      output -
      wire {
        set range {}
        regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $statement -> msb lsb
        if {[regexp {^\S+\s*(\[[^\]]*\])?\s*(.*)$} $statement -> bus names]} {
          foreach name [split $names ","] {
            set name [net_name $name]
            if {$keyword ne "wire"} {
              set netlist(port,$name) $keyword
              lappend netlist(ports) $name
            }
            if {$bus ne ""} {
              set netlist(range,$name) [list $msb $lsb]
            }
            if {$keyword eq "output"} {
              foreach bit [net_bits $design $name] {
                set netlist(output,$bit) 1
              }
            }
          }
        }
      }
      assign {
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
          foreach target [net_bits $design $left] source [net_bits $design $right] {
            lappend netlist(loads,$source) [list assign $target]
          }
        }
      }
      endmodule {
      }
      default {
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance pins]} {
          continue
        }
        set instance [net_name $instance]
        set role [cell_role $cell]
        if {$role eq "other"} continue
        set netlist(cell,$instance) $cell
        set netlist(statement,$instance) $index
        foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
          set netlist(pin,$instance,$pin) [net_bits $design $expression]
        }
        switch -- $role {
          unscanned {
            lappend netlist(unscanned) $instance
          }
          flop {
            lappend netlist(flops) $instance
            if {[info exists netlist(pin,$instance,SI)]} {
              lappend netlist(loads,[lindex $netlist(pin,$instance,SI) 0]) [list flop $instance]
            }
          }
          buffer -
          inverter {
            if {[info exists netlist(pin,$instance,A)]} {
              lappend netlist(loads,[lindex $netlist(pin,$instance,A) 0]) [list $role $instance]
            }
          }
          gate {
            foreach pin {A B C D E} {
              if {[info exists netlist(pin,$instance,$pin)]} {
                lappend netlist(loads,[lindex $netlist(pin,$instance,$pin) 0]) \
                  [list gate $instance $pin]
              }
            }
          }
          partition {
            lappend netlist(partitions) $instance
            set bits {}
            if {[info exists netlist(pin,$instance,scan_in)]} {
              set bits $netlist(pin,$instance,scan_in)
            }
            set width [llength $bits]
            for {set bit 0} {$bit < $width} {incr bit} {
              set chain [expr {$width - 1 - $bit}]
              lappend netlist(loads,[lindex $bits $bit]) [list partition $instance $chain]
            }
          }
        }
      }
    }
  }
}

# Nets that carry scan_en, through buffers
proc scan_enable_nets {design} {
  upvar #0 $design netlist
  set pending [list scan_en]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists netlist(enable,$net)]} continue
    set netlist(enable,$net) 1
    if {![info exists netlist(loads,$net)]} continue
    foreach load $netlist(loads,$net) {
      lassign $load kind name
      if {$kind eq "assign"} {
        lappend pending $name
      } elseif {$kind eq "buffer" && [info exists netlist(pin,$name,Y)]} {
        lappend pending [lindex $netlist(pin,$name,Y) 0]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain tracer
# ----------------------------------------------------------------------------
# Next chain element after a net, through buffers and inverters: a flop's SI,
# a partition's scan input or an output port, with the inversions on the way.
proc next_elements {design net} {
  upvar #0 $design netlist
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[info exists netlist(output,$net)] && [regexp {^scan_out(\[\d+\])?$} $net]} {
      lappend found [list port $net $inversions]
    }
    if {![info exists netlist(loads,$net)]} continue
    foreach load $netlist(loads,$net) {
      lassign $load kind name chain
      switch -- $kind {
        assign {
          lappend pending [list $name $inversions]
        }
        buffer -
        inverter {
          if {![info exists netlist(pin,$name,Y)]} continue
          if {$kind eq "inverter"} {
            lappend pending [list [lindex $netlist(pin,$name,Y) 0] [expr {$inversions + 1}]]
          } else {
            lappend pending [list [lindex $netlist(pin,$name,Y) 0] $inversions]
          }
        }
        gate {
          # The chain passes when every other input carries scan_en
          if {![info exists netlist(pin,$name,Y)]} continue
          set enabled 1
          foreach pin {A B C D E} {
            if {$pin eq $chain || ![info exists netlist(pin,$name,$pin)]} continue
            if {![info exists netlist(enable,[lindex $netlist(pin,$name,$pin) 0])]} {
              set enabled 0
            }
          }
          if {$enabled} {
            lappend pending [list [lindex $netlist(pin,$name,Y) 0] $inversions]
          }
        }
        flop {
          lappend found [list flop $name $inversions]
        }
        partition {
          lappend found [list partition $name $inversions $chain]
        }
      }
    }
  }
  return $found
}

# Returns {length inversions members}, or an empty list on failure
proc trace_chain {design chain} {
  upvar #0 $design netlist
  set start [port_bit $design scan_in $chain]
  set end   [port_bit $design scan_out $chain]
  set length     0
  set inversions 0
  set members    {}
  set on_chain   [dict create]
  set net        $start
  set after      "scan_in"

  while 1 {
    set found [next_elements $design $net]
    if {[llength $found] == 0} {
      fail "$netlist(module) chain $chain stops after $after: no path to $end"
      return {}
    }
    if {[llength $found] > 1} {
      fail "$netlist(module) chain $chain forks after $after into [llength $found] branches"
      return {}
    }
    lassign [lindex $found 0] kind name path_inversions partition_chain
    incr inversions $path_inversions

    switch -- $kind {
      port {
        if {$name ne $end} {
          fail "$netlist(module) chain $chain ends at $name instead of $end"
          return {}
        }
        if {$length == 0} {
          fail "$netlist(module) chain $chain holds no flop"
          return {}
        }
        return [list $length $inversions $members]
      }
      flop {
        if {[dict exists $on_chain $name]} {
          fail "$netlist(module) chain $chain loops back to $name"
          return {}
        }
        dict set on_chain $name 1
        set netlist(traced,$name) 1
        lappend members $name
        incr length
        incr inversions
        if {![info exists netlist(pin,$name,QN)]} {
          fail "$netlist(module) chain $chain stops at $name: QN unconnected"
          return {}
        }
        set net [lindex $netlist(pin,$name,QN) 0]
        set after $name
      }
      partition {
        set module $netlist(cell,$name)
        set inner $::partition_chains($module,$partition_chain)
        if {$inner eq ""} {
          fail "$netlist(module) chain $chain runs through broken chain $partition_chain of $name"
          return {}
        }
        if {[dict exists $on_chain "$name/$partition_chain"]} {
          fail "$netlist(module) chain $chain loops back to $name"
          return {}
        }
        dict set on_chain "$name/$partition_chain" 1
        incr length     [lindex $inner 0]
        incr inversions [lindex $inner 1]
        set bits $netlist(pin,$name,scan_out)
        set net [lindex $bits [expr {[llength $bits] - 1 - $partition_chain}]]
        set after "$name scan_out\[$partition_chain\]"
      }
    }
  }
}

# Every chain of a netlist, and every flop on one of them
proc trace_design {design} {
  upvar #0 $design netlist
  scan_enable_nets $design
  set chains 1
  if {[info exists netlist(range,scan_in)]} {
    lassign $netlist(range,scan_in) msb lsb
    set chains [expr {$msb - $lsb + 1}]
  }
  set results {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend results [trace_chain $design $chain]
  }

  # A broken chain keeps the flops it reached before the break
  set missing {}
  foreach flop $netlist(flops) {
    if {![info exists netlist(traced,$flop)]} {
      lappend missing $flop
    }
  }
  if {[llength $missing] > 0} {
    fail "$netlist(module): [llength $missing] of [llength $netlist(flops)] flops on no chain,\
          first [lindex $missing 0]"
  }
  if {[llength $netlist(unscanned)] > 0} {
    fail "$netlist(module): [llength $netlist(unscanned)] storage cells without scan,\
          first [lindex $netlist(unscanned) 0]"
  }
  compare_stitch $design $results
  return $results
}

# ----------------------------------------------------------------------------
# Stitch description
# ----------------------------------------------------------------------------
# The stitch writes scan_chains.txt beside its results (chain, clock, length,
# first and last flop of the level's own flops). Each traced chain must hold
# exactly those own flops. Without the file, as for a netlist copied out of
# the flow, the comparison is left out and the log says so.
proc compare_stitch {design results} {
  upvar #0 $design netlist
  set file [file join [file dirname $netlist(file)] scan_chains.txt]
  if {![file exists $file]} {
    puts "scan_shift: $netlist(module): no scan_chains.txt beside $netlist(file),\
          chains not compared with the stitch"
    return
  }

  set failures_before $::failures
  set handle [open $file]
  set listed [dict create]
  foreach line [split [read $handle] "\n"] {
    # Escaped names keep their backslashes in the file
    set fields [regexp -all -inline {\S+} [string map {\\ ""} $line]]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
    lassign $fields chain clock length first last
    if {[llength $fields] != 5 || ![string is integer -strict $chain]
        || ![string is integer -strict $length]} {
      fail "$netlist(module): unreadable line in $file: $line"
      continue
    }
    dict set listed $chain [list $clock $length $first $last]
  }
  close $handle

  dict for {chain entry} $listed {
    lassign $entry clock length first last
    if {$chain < 0 || $chain >= [llength $results]} {
      fail "$netlist(module): $file lists chain $chain, which the netlist lacks"
      continue
    }
    set netlist(clock,$chain) $clock
    set result [lindex $results $chain]
    if {$result eq ""} continue
    set members [lindex $result 2]
    if {[llength $members] != $length} {
      fail "$netlist(module) chain $chain holds [llength $members] own flops,\
            the stitch wrote $length"
    } elseif {[lindex $members 0] ne $first || [lindex $members end] ne $last} {
      fail "$netlist(module) chain $chain runs from [lindex $members 0] to\
            [lindex $members end], the stitch wrote $first to $last"
    }
  }
  for {set chain 0} {$chain < [llength $results]} {incr chain} {
    set result [lindex $results $chain]
    if {$result ne "" && ![dict exists $listed $chain] && [llength [lindex $result 2]] > 0} {
      fail "$netlist(module) chain $chain holds own flops, and $file does not list it"
    }
  }
  if {$::failures == $failures_before} {
    puts "scan_shift: $netlist(module): [dict size $listed] chains agree with $file"
  }
}

# ----------------------------------------------------------------------------
# Partitions, then the level
# ----------------------------------------------------------------------------
foreach argument [lrange $argv 3 end] {
  lassign [split $argument "="] module file
  set ::partition_of($module) $file
}

foreach module [array names ::partition_of] {
  read_netlist netlist_$module $::partition_of($module)
  set chain 0
  foreach result [trace_design netlist_$module] {
    set ::partition_chains($module,$chain) $result
    if {$result ne ""} {
      puts [format "scan_shift: %-12s chain %2d  %6d flops  %s" $module $chain \
              [lindex $result 0] [expr {[lindex $result 1] % 2 ? "inverted" : "true"}]]
    }
    incr chain
  }
}

read_netlist netlist_level $netlist
set results [trace_design netlist_level]

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------
set lengths {}
set inverts {}
set chain 0
foreach result $results {
  if {$result ne ""} {
    lassign $result length inversions
    puts [format "scan_shift: %-12s chain %2d  %6d flops  %s" $level $chain $length \
            [expr {$inversions % 2 ? "inverted" : "true"}]]
    set lengths [linsert $lengths 0 "32'd$length"]
    set inverts [linsert $inverts 0 "1'b[expr {$inversions % 2}]"]
  }
  incr chain
}

if {$failures == 0} {
  set handle [open $description w]
  puts $handle "// Written by flow/checks/scan_shift.tcl from $netlist"
  puts $handle "`define SCAN_LEVEL $netlist_level(module)"
  if {[info exists netlist_level(port,apb_clk)]} {
    puts $handle "`define SCAN_APB_CLOCK"
  }
  puts $handle "localparam int CHAINS = [llength $results];"
  puts $handle "localparam logic \[32*CHAINS-1:0\] LENGTHS = {[join $lengths ", "]};"
  puts $handle "localparam logic \[CHAINS-1:0\] INVERTS = {[join $inverts ", "]};"
  close $handle
}

# ----------------------------------------------------------------------------
# Partition models
# ----------------------------------------------------------------------------
# At the top each partition runs as a model of its chains alone: one shift
# register per chain with the traced length and polarity, on the clock its
# stitch names. It shifts only while its own scan_en pin is 1 and gates
# scan_out with it, as the netlist does. Every other output is X, which can
# add a mismatch at the top but never hide one. scan_shift.sh runs a model
# only once the partition netlist has passed its own shift.
proc write_model {handle module} {
  upvar #0 netlist_$module netlist
  if {$netlist(module) ne $module} {
    fail "$netlist(file) holds $netlist(module), not $module"
    return
  }

  set declarations {}
  set outputs {}
  foreach port $netlist(ports) {
    set range ""
    if {[info exists netlist(range,$port)]} {
      set range "\[[join $netlist(range,$port) :]\] "
    }
    lappend declarations "  $netlist(port,$port) $range$port;"
    if {$netlist(port,$port) eq "output" && $port ne "scan_out"} {
      lappend outputs "  assign $port = 'x;"
    }
  }
  puts $handle "module $module ([join $netlist(ports) ", "]);"
  puts $handle [join $declarations "\n"]
  puts $handle [join $outputs "\n"]

  for {set chain 0} {[info exists ::partition_chains($module,$chain)]} {incr chain} {
    lassign $::partition_chains($module,$chain) length inversions
    if {![info exists netlist(clock,$chain)]} {
      fail "$module chain $chain has no clock in the stitch's scan_chains.txt"
      continue
    }
    set clock   $netlist(clock,$chain)
    set in_bit  [port_bit netlist_$module scan_in $chain]
    set out_bit [port_bit netlist_$module scan_out $chain]
    set shifted $in_bit
    if {$length > 1} {
      set shifted "{chain_$chain\[[expr {$length - 2}]:0\], $in_bit}"
    }
    puts $handle ""
    puts $handle "  reg \[[expr {$length - 1}]:0\] chain_$chain;"
    puts $handle "  always @(posedge $clock)"
    puts $handle "    chain_$chain <= scan_en === 1'b1 ? $shifted : {$length{1'bx}};"
    puts $handle "  assign #0.02 $out_bit = (chain_$chain\[[expr {$length - 1}]\] ^\
                    1'b[expr {$inversions % 2}]) & scan_en;"
  }
  puts $handle "endmodule"
  puts $handle ""
}

if {[array size ::partition_of] > 0 && $failures == 0} {
  set handle [open [file join [file dirname $description] partition_models.v] w]
  puts $handle "// Written by flow/checks/scan_shift.tcl from the partition netlists"
  puts $handle "`timescale 1ns/1ps"
  puts $handle ""
  foreach module [lsort [array names ::partition_of]] {
    write_model $handle $module
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
# With BREAK_OUT set, the middle flop of chain 0 takes its own QN on SI in a
# copy of the netlist, as before stitching
if {[info exists ::env(BREAK_OUT)] && $failures == 0} {
  set members [lindex $results 0 2]
  if {[llength $members] < 3} {
    fail "chain 0 is too short to break"
  } else {
    set victim [lindex $members [expr {[llength $members] / 2}]]
    set index  $netlist_level(statement,$victim)
    set statement [lindex $netlist_level(statements) $index]
    regexp {\.QN\s*\(([^()]*)\)} $statement -> own_output
    set own_output [string map {\\ \\\\ & \\&} $own_output]
    if {![regsub {\.SI\s*\([^()]*\)} $statement ".SI($own_output)" statement]} {
      fail "no SI pin on $victim"
    }
    set handle [open $::env(BREAK_OUT) w]
    puts -nonewline $handle [join [lreplace $netlist_level(statements) $index $index $statement] ";"]
    close $handle
    puts "scan_shift: $::env(BREAK_OUT) has SI of $victim on its own QN"
  }
}

if {$failures > 0} {
  puts "SCAN FAIL $level: $failures chain errors"
  exit 1
}
