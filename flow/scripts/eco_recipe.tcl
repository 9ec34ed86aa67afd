# ============================================================================
# eco_recipe.tcl : a change written as a patch module and a recipe
# ============================================================================
# Sourced by eco_revb.tcl. A recipe (eco/*.eco.tcl) names a patch module
# (eco/*.eco.v), binds each of its inputs to a signal that the routed
# database has, found by instance path, pin or net name, and says which
# pins of the database read the patch's outputs in place of what they read
# before. Nothing is found by a coordinate or by a name that a tool gave.
# Every query that finds nothing, or more than one thing, stops the stage.

set eco_patch_file   ""
set eco_patch_top    ""
set eco_bindings     [dict create]
set eco_requirements {}
set eco_flops        [dict create]
set eco_outputs_used [dict create]

proc eco_fail {message} {
  error "eco_recipe: $message"
}

# ----------------------------------------------------------------------------
# Queries, each returning one database net
# ----------------------------------------------------------------------------
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  # Registers keep the suffix that synthesis gave them
  if {![info exists ::d_anchor($name)]} {
    eco_fail "no instance $name"
  }
  return $::d_anchor($name)
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName] has no connected pin $pin"
  }
  return [$iterm getNet]
}

# The inverted output of a register
proc eco_qn {name} {
  return [eco_pin_net [eco_inst $name] QN]
}

# The true output of a register: its Q, or the inverter on its QN
proc eco_q {name} {
  set inst [eco_inst $name]
  if {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    return [[$inst findITerm Q] getNet]
  }
  set found {}
  foreach iterm [[eco_pin_net $inst QN] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^INV} [[$load getMaster] getName]]} {
      lappend found [[$load findITerm Y] getNet]
    }
  }
  if {[llength $found] == 0} {
    eco_fail "register $name has no inverter on its output"
  }
  return [lindex $found 0]
}

# The data input of a register
proc eco_d {name} {
  return [eco_pin_net [eco_inst $name] D]
}

# The database keeps a bit index inside a hierarchical name escaped
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [eco_escaped $name]]
  }
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

# The first of several nets that carry the same signal, for a net that
# buffering or renaming may have left without its name
proc eco_net_first {args} {
  foreach name $args {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [eco_escaped $name]]
    }
    if {$net ne "NULL"} {
      return $net
    }
  }
  eco_fail "none of the nets $args"
}

proc eco_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [eco_escaped $name]]
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_fail "no port $name"
  }
  return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Recipe statements
# ----------------------------------------------------------------------------
# Paths count from the project's root, the folder above the recipe's
proc eco_patch {file top} {
  set root [file dirname [file dirname [file normalize $::env(ECO_RECIPE)]]]
  set ::eco_patch_file [file join $root $file]
  set ::eco_patch_top  $top
}

proc eco_bind {port net} {
  if {[dict exists $::eco_bindings $port]} {
    eco_fail "input $port bound twice"
  }
  dict set ::eco_bindings $port $net
}

proc eco_use {output} {
  dict set ::eco_outputs_used $output 1
}

# A pin of the database reads a patch output in place of its net
proc eco_substitute_pin {inst_name pin output} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "$inst_name has no pin $pin"
  }
  lappend ::eco_requirements $iterm $output
  eco_use $output
}

# Every logic pin that reads the signal on a net, through buffers and
# inverters, and lies in an instance under one of the prefixes and under
# none of the exceptions, reads the patch output of its polarity instead.
# Polarity 1 means that the net carries the signal, 0 its inverse.
proc eco_substitute_loads {net polarity output output_n within {except {}}} {
  set count 0
  foreach {iterm sense} [eco_polar_loads $net $polarity] {
    set name [[$iterm getInst] getName]
    set inside 0
    foreach prefix $within {
      if {[string match $prefix* $name]} {
        set inside 1
      }
    }
    foreach prefix $except {
      if {[string match $prefix* $name]} {
        set inside 0
      }
    }
    if {!$inside} continue
    set wanted [expr {$sense ? $output : $output_n}]
    lappend ::eco_requirements $iterm $wanted
    eco_use $wanted
    incr count
  }
  if {$count == 0} {
    eco_fail "no load of [$net getName] under $within"
  }
  return $count
}

proc eco_polar_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {![is_anchor $master] && [regexp {^(BUF|HB[0-9])} [family $name]]} {
      lappend loads {*}[eco_polar_loads [[$inst findITerm Y] getNet] $polarity]
    } elseif {![is_anchor $master] && [regexp {^INV} $name]} {
      lappend loads {*}[eco_polar_loads [[$inst findITerm Y] getNet] [expr {!$polarity}]]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      # Scan inputs keep their chain
      lappend loads $iterm $polarity
    }
  }
  return $loads
}

# A register's data input takes a copy of revision B's own logic in front
# of it, down to registers, macros and ports. Suits a register whose logic
# is small and which synthesis writes in its own terms, such as the decode
# of a recoded state machine.
set eco_cones {}
proc eco_copy_cone {register pin} {
  set inst [eco_inst $register]
  if {[$inst findITerm $pin] eq "NULL"} {
    eco_fail "$register has no pin $pin"
  }
  lappend ::eco_cones $register $pin
}

# A register of the patch becomes a flip-flop of the given name on the clock
# of the given register. The stage puts it on the leaf, and in the chain
# directly after, the nearest register of that clock.
proc eco_flop {register name neighbour} {
  dict set ::eco_flops $register [list $name [eco_inst $neighbour]]
}

# ----------------------------------------------------------------------------
# Synthesis of the patch module
# ----------------------------------------------------------------------------
# Outputs that no pin reads are taken off before mapping, so that the
# patch holds only what the database needs. Registers keep the names of
# their outputs.
proc eco_synthesize {blif} {
  set dir [file dirname $blif]
  set libraries {}
  set sequential ""
  foreach library $::env(LIB_FILES) {
    if {![regexp {_LVT_SS_} [file tail $library]]} continue
    if {![regexp {_(AO|OA|INVBUF|SIMPLE|SEQ)_LVT_} [file tail $library] -> kind]} continue
    set copy $dir/[file rootname [file tail [string map {.gz ""} $library]]].lib
    if {[string match *.gz $library]} {
      exec sh -c "zcat '$library' > '$copy'"
    } else {
      file copy -force $library $copy
    }
    if {$kind eq "SEQ"} {
      set sequential $copy
    } else {
      lappend libraries $copy
    }
  }
  if {$sequential eq "" || [llength $libraries] != 4} {
    eco_fail "the LVT libraries of the slow corner are not all in LIB_FILES"
  }
  set dont_use {-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

  set script [open $dir/eco_patch.ys w]
  puts $script "read_verilog -sv $::eco_patch_file"
  puts $script "hierarchy -check -top $::eco_patch_top"
  puts $script "proc"
  puts $script "flatten"
  puts $script "splitnets -ports"
  foreach wire [eco_patch_outputs] {
    if {![dict exists $::eco_outputs_used $wire]} {
      puts $script "delete -port w:[string map {[ ? ] ?} $wire]"
    }
  }
  puts $script "synth -top $::eco_patch_top"
  puts $script "dfflegalize -cell \$_DFF_P_ 01"
  puts $script "splitnets -ports"
  puts $script "rename -wire t:\$_DFF_P_"
  puts $script "dfflibmap -liberty $sequential $dont_use"
  puts $script "abc -D 1000 [join [lmap l $libraries {string cat "-liberty " $l}]] $dont_use"
  puts $script "opt_clean -purge"
  puts $script "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
  puts $script "opt_clean"
  puts $script "stat"
  puts $script "write_blif -cname -impltf $blif"
  close $script
  exec yosys -q -l $dir/eco_patch.log $dir/eco_patch.ys
}

# The output bits of the patch module, from a first elaboration
proc eco_patch_outputs {} {
  if {![info exists ::eco_patch_output_list]} {
    set dir $::env(OBJECTS_DIR)
    exec yosys -q -p "read_verilog -sv $::eco_patch_file; hierarchy -top $::eco_patch_top; \
      proc; flatten; splitnets -ports; write_blif $dir/eco_ports.blif"
    set ::eco_patch_output_list {}
    set file [open $dir/eco_ports.blif]
    while {[gets $file line] >= 0} {
      while {[string index $line end] eq "\\"} {
        gets $file more
        set line "[string range $line 0 end-1] $more"
      }
      if {[lindex $line 0] eq ".outputs"} {
        set ::eco_patch_output_list [lrange $line 1 end]
      }
    }
    close $file
  }
  return $::eco_patch_output_list
}
