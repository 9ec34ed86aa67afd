# ============================================================================
# eco_revb.tcl : revision B patch on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_dir [file dirname $::env(ECO_BASE_ODB)]
read_db $::env(ECO_BASE_ODB)
read_sdc $base_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
interp recursionlimit {} 20000

set db     [ord::get_db]
set block  [ord::get_db_block]
set report [open $::env(RESULTS_DIR)/eco_revb_changes.txt w]

proc note {message} {
  puts "eco_revb: $message"
  puts $::report $message
  flush $::report
}

# Partition abstracts of this revision
source [file join [file dirname [info script]] eco_masters.tcl]
if {[env_var_exists_and_non_empty ECO_BLOCK_LEFS]} {
  foreach line [refresh_block_masters $::env(ECO_BLOCK_LEFS) $::env(OBJECTS_DIR)/eco_masters] {
    note "block master from its present LEF: $line"
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      note [format "timing %-6s %-5s %-5s %8.1f ps" $label $corner \
              [expr {$kind eq "max" ? "setup" : "hold"}] [worst_slack -corner $corner -$kind]]
    }
  }
}

# ----------------------------------------------------------------------------
# Timing before the patch
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners before

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Drive and threshold flavour drop out of the family, since repair changes
# them freely
proc family {master_name} {
  regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master_name {} name
  return $name
}

proc is_anchor {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]
}

proc is_buffer {master} {
  return [expr {![is_anchor $master] && [regexp {^(BUF|HB[0-9])} [family [$master getName]]]}]
}

# Register names lose the suffix that synthesis gives them, and the database
# escapes brackets inside a name
proc key_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  return $name
}

proc master_pins {master} {
  set name [$master getName]
  if {![info exists ::pins_of($name)]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } elseif {[$mterm getSigType] ne "CLOCK"} {
        lappend inputs [$mterm getName]
      }
    }
    set ::pins_of($name) [list $inputs $outputs]
  }
  return $::pins_of($name)
}
proc master_inputs {master} {
  return [lindex [master_pins $master] 0]
}
proc master_output {master} {
  return [lindex [master_pins $master] 1 0]
}

# Inputs of one letter (A1 and A2, or B) are interchangeable in the kit's
# AND, OR, AO, OA, AOI, OAI and XOR cells
proc pin_group {pin} {
  regexp {^([A-Za-z]+)} $pin -> group
  return $group
}

proc group_sizes {master} {
  set sizes [dict create]
  foreach pin [master_inputs $master] {
    dict incr sizes [pin_group $pin]
  }
  return [lsort -stride 2 -index 0 $sizes]
}

# ----------------------------------------------------------------------------
# Netlists read as BLIF: revision B (prefix r) and the patch (prefix b)
# ----------------------------------------------------------------------------
# Every cell keeps its instance path (.cname), buffers become aliases.
proc read_blif {path prefix} {
  upvar #0 ${prefix}_type type ${prefix}_name name ${prefix}_pins pins \
    ${prefix}_master master ${prefix}_driver driver ${prefix}_alias alias \
    ${prefix}_cells cells ${prefix}_inputs inputs ${prefix}_outputs outputs
  set inputs  {}
  set outputs {}
  set cells   {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set tokens [lsearch -all -inline -not -exact [split $line " "] ""]
    switch -- [lindex $tokens 0] {
      .inputs  { set inputs [lrange $tokens 1 end] }
      .outputs { set outputs [lrange $tokens 1 end] }
      .subckt {
        set cell [llength $cells]
        lappend cells $cell
        set type($cell) [lindex $tokens 1]
        set name($cell) ""
        set pins($cell) {}
        foreach connection [lrange $tokens 2 end] {
          set split [string first "=" $connection]
          lappend pins($cell) [string range $connection 0 [expr {$split - 1}]] \
            [string range $connection [expr {$split + 1}] end]
        }
      }
      .cname { set name($cell) [lindex $tokens 1] }
      .names {
        gets $file row
        if {[llength $tokens] != 3 || [string trim $row] ne "1 1"} {
          error "eco_revb.tcl: unexpected logic in $path: $line / $row"
        }
        set alias([lindex $tokens 2]) [lindex $tokens 1]
      }
    }
  }
  close $file

  # Synthesis buffers carry no function
  foreach cell $cells {
    set m [$::db findMaster $type($cell)]
    if {$m eq "NULL"} {
      error "eco_revb.tcl: no master $type($cell) in the database"
    }
    set master($cell) $m
    if {[is_buffer $m]} {
      set alias([dict get $pins($cell) Y]) [dict get $pins($cell) A]
    }
  }
  set cells [lmap cell $cells {expr {[is_buffer $master($cell)] ? [continue] : $cell}}]
  foreach cell $cells {
    set outs [lindex [master_pins $master($cell)] 1]
    set list {}
    foreach {pin net} $pins($cell) {
      set net [canon $prefix $net]
      lappend list $pin $net
      if {$pin in $outs} {
        set driver($net) [list $cell $pin]
      }
    }
    set pins($cell) $list
  }
  set inputs  [lmap net $inputs {canon $prefix $net}]
}

proc canon {prefix net} {
  upvar #0 ${prefix}_alias alias
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  return $net
}

read_blif $::env(ECO_BLIF) r

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the output of the cell that drives a net through buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc leaf_loads {net} {
  set leaves [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      lappend leaves {*}[leaf_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

foreach inst [$block getInsts] {
  if {[is_anchor [$inst getMaster]]} {
    set d_anchor([key_name [$inst getName]]) $inst
  }
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Both netlists are simulated on the same random values at the ports, the
# registers and the macro outputs, to check the patch before it is placed.
# The patterns come in blocks of densities from 1/128 to 127/128, so that
# wide ANDs, ORs and one-hot selects switch as well. A match proves
# nothing, and the sign-off equivalence check proves the result.
expr {srand(7)}
set block_bits 256
set densities  {1 and 1 and 2 and 2 or 3 and 3 or 4 and 4 or 5 and 5 or 6 and 6 or 7 and 7 or 1 and 1 and}
set width      [expr {[llength $densities] / 2 * $block_bits}]
set mask       [expr {(1 << $width) - 1}]

proc uniform {} {
  set value 0
  for {set i 0} {$i < 9} {incr i} {
    set value [expr {($value << 31) | int(rand() * 2147483648.0)}]
  }
  return [expr {$value & ((1 << $::block_bits) - 1)}]
}

# The scan ports are held at 0, as in functional mode
set patterns(port/scan_en)   0
set patterns(port/scan_mode) 0

proc pattern {key} {
  if {![info exists ::patterns($key)]} {
    set value 0
    set shift 0
    foreach {depth mode} $::densities {
      set word [uniform]
      for {set i 1} {$i < $depth} {incr i} {
        if {$mode eq "and"} {
          set word [expr {$word & [uniform]}]
        } else {
          set word [expr {$word | [uniform]}]
        }
      }
      set value [expr {$value | ($word << $shift)}]
      incr shift $::block_bits
    }
    set ::patterns($key) $value
  }
  return $::patterns($key)
}



# Each cell's Liberty function becomes a procedure over its input pins
proc evaluate {master values} {
  set name [$master getName]
  set command ::function_$name
  if {[info commands $command] eq ""} {
    set port [lindex [get_lib_pins */$name/[master_output $master]] 0]
    set text [sta::LibertyPort_function $port]
    switch -- $text {
      1       { set body {return $::mask} }
      0       { set body {return 0} }
      default {
        regsub -all {[A-Za-z][A-Za-z0-9_]*} [string map {! ~ * & + |} $text] {$&} expression
        set body "return \[expr {($expression) & \$::mask}\]"
      }
    }
    proc $command [master_inputs $master] $body
  }
  return [$command {*}$values]
}


proc r_response {net} {
  if {[info exists ::r_value($net)]} {
    return $::r_value($net)
  }
  if {![info exists ::r_driver($net)]} {
    set value [pattern port/[key_name $net]]
  } else {
    lassign $::r_driver($net) cell pin
    set master $::r_master($cell)
    if {[is_anchor $master]} {
      set value [pattern [key_name $::r_name($cell)]/$pin]
    } else {
      set values {}
      foreach input [master_inputs $master] {
        lappend values [r_response [dict get $::r_pins($cell) $input]]
      }
      set value [evaluate $master $values]
    }
  }
  set ::r_value($net) $value
  return $value
}

proc d_response {net} {
  if {[info exists ::d_value($net)]} {
    return $::d_value($net)
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    set value 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set value [pattern port/[key_name [$bterm getName]]]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_anchor $master]} {
      set value [pattern [key_name [$inst getName]]/[[$driver getMTerm] getName]]
    } else {
      set values {}
      foreach input [master_inputs $master] {
        set input_net [[$inst findITerm $input] getNet]
        lappend values [expr {$input_net eq "NULL" ? 0 : [d_response $input_net]}]
      }
      set value [evaluate $master $values]
    }
  }
  set ::d_value($net) $value
  return $value
}


# ----------------------------------------------------------------------------
# The patch
# ----------------------------------------------------------------------------
# The level's recipe binds the patch module's inputs to database signals
# and names the pins that read its outputs. The module is then synthesized
# with only the outputs that some pin reads.
source [file join [file dirname [info script]] eco_recipe.tcl]
if {[llength $::env(ECO_RECIPE)] != 1} {
  error "eco_revb.tcl: one recipe a level, not '$::env(ECO_RECIPE)'"
}
source $::env(ECO_RECIPE)
if {$eco_patch_file eq ""} {
  error "eco_revb.tcl: $::env(ECO_RECIPE) names no patch module"
}
note "recipe $::env(ECO_RECIPE): [dict size $eco_bindings] inputs bound, [expr {[llength $eco_requirements] / 2}] pins rewired"
eco_synthesize $::env(OBJECTS_DIR)/eco_patch.blif
read_blif $::env(OBJECTS_DIR)/eco_patch.blif b

# Inputs of the patch are database nets, and every cell of the patch is new
foreach input $b_inputs {
  if {$input eq "clk"} continue
  if {![dict exists $eco_bindings $input]} {
    error "eco_revb.tcl: patch input $input is not bound"
  }
  set f_net($input) [dict get $eco_bindings $input]
}
dict for {input net} $eco_bindings {
  if {$input ni $b_inputs} {
    note "bound input $input is not read by the patch"
  }
}
set new_anchors {}
foreach cell $b_cells {
  set new($cell) 1
  if {[is_anchor $b_master($cell)]} {
    lappend new_anchors $cell
  }
}
# Cones copied from revision B. Their leaves are the database's registers,
# macros and ports of the same names.
proc r_anchor_of {key} {
  foreach cell $::r_cells {
    if {[is_anchor $::r_master($cell)] && [key_name $::r_name($cell)] eq $key} {
      return $cell
    }
  }
  return ""
}
proc copy_cone {net} {
  if {[info exists ::f_net(r:$net)] || [info exists ::copied_net($net)]} {
    return r:$net
  }
  if {![info exists ::r_driver($net)]} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [$::block findBTerm [eco_escaped $net]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco_revb.tcl: the copied cone reads $net, which the database lacks"
    }
    # Logic reads an input port behind its port buffer, as the flow left it
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        set port_net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    set ::f_net(r:$net) $port_net
    return r:$net
  }
  lassign $::r_driver($net) cell pin
  set master $::r_master($cell)
  if {[is_anchor $master]} {
    set key [key_name $::r_name($cell)]
    if {![info exists ::d_anchor($key)]} {
      error "eco_revb.tcl: the copied cone reads $key, which the database lacks"
    }
    set ::f_net(r:$net) [eco_pin_net $::d_anchor($key) $pin]
    return r:$net
  }
  set ::copied_net($net) 1
  set copy c[incr ::copies]
  set ::b_type($copy)   $::r_type($cell)
  set ::b_master($copy) $master
  set ::b_name($copy)   ""
  set pins {}
  foreach {p n} $::r_pins($cell) {
    if {$p eq [master_output $master]} {
      lappend pins $p r:$n
    } else {
      lappend pins $p [copy_cone $n]
    }
  }
  set ::b_pins($copy) $pins
  set ::b_driver(r:$net) [list $copy [master_output $master]]
  set ::new($copy) 1
  return r:$net
}
set copies 0
foreach {register pin} $eco_cones {
  set cell [r_anchor_of $register]
  if {$cell eq "" || ![dict exists $r_pins($cell) $pin]} {
    error "eco_revb.tcl: revision B has no $register/$pin"
  }
  set root [copy_cone [dict get $r_pins($cell) $pin]]
  lappend eco_requirements [[eco_inst $register] findITerm $pin] $root
}
note "copied $copies cells of revision B's logic in front of [expr {[llength $eco_cones] / 2}] pins"

set requirements {}
foreach {pin output} $eco_requirements {
  set net [canon b $output]
  if {![info exists b_driver($net)] && ![info exists f_net($net)]} {
    error "eco_revb.tcl: patch output $output has no driver"
  }
  lappend requirements $pin $net
}
set patch_cells [array size new]
note "adds $patch_cells cells, [llength $new_anchors] of them flip-flops"

# A patch over the limit stops here, ahead of an hour of routing, unless
# it is forced through to see the rest of the stage
if {$patch_cells > $::env(ECO_LIMIT) && !$::env(ECO_FORCE)} {
  error "eco_revb.tcl: the patch adds $patch_cells cells, over the limit of $::env(ECO_LIMIT)"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Routing follows every change from here, so that only the nets that change
# are routed again
remove_fillers
global_route -start_incremental

set serial         0
set released_nets  {}
set touched_nets   {}
set dead_insts     {}
set new_insts      {}
set new_flops      {}

proc new_name {kind} {
  return eco_revb_${kind}_[incr ::serial]
}

foreach cell [lsort -dictionary [array names new]] {
  set master $b_master($cell)
  set name [new_name cell]
  if {[is_anchor $master]} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $b_type($cell) -> drive vt]} {
      error "eco_revb.tcl: no scan flop for the new register $b_name($cell) ($b_type($cell))"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set register [key_name $b_name($cell)]
    if {![dict exists $eco_flops $register]} {
      error "eco_revb.tcl: the recipe names no flip-flop for the patch register $register"
    }
    # Bit indexes inside a hierarchical name are escaped, as the database
    # keeps its own registers
    set name [eco_escaped [lindex [dict get $eco_flops $register] 0]]
    set neighbour_of($cell) [lindex [dict get $eco_flops $register] 1]
  }
  set inst [odb::dbInst_create $block $master $name]
  set created($cell) $inst
  lappend new_insts $inst
  if {[is_anchor $master]} {
    lappend new_flops $cell
  }
}

# The net that carries a revision B net in the patched database
proc realize {net} {
  if {[info exists ::f_net($net)]} {
    return $::f_net($net)
  }
  if {![info exists ::realized($net)]} {
    lassign $::b_driver($net) cell pin
    if {[info exists ::created($cell)]} {
      set ::realized($net) [odb::dbNet_create $::block [new_name net]]
    } else {
      error "eco_revb.tcl: patch net $net has no cell"
    }
  }
  return $::realized($net)
}

set tie_net(const0) ""
set tie_net(const1) ""
proc tie {value} {
  if {$::tie_net($value) eq ""} {
    set high [expr {$value eq "const1"}]
    set inst [odb::dbInst_create $::block \
                [$::db findMaster [expr {$high ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] \
                [new_name cell]]
    lappend ::new_insts $inst
    set ::tie_net($value) [odb::dbNet_create $::block [new_name net]]
    [$inst findITerm [expr {$high ? "H" : "L"}]] connect $::tie_net($value)
  }
  return $::tie_net($value)
}

proc attach {pin net} {
  if {$net in {const0 const1}} {
    set net [tie $net]
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    lappend ::released_nets $old
    lappend ::touched_nets $old
    $pin disconnect
  }
  $pin connect $net
  lappend ::touched_nets $net
}

# Where every load of a database net needs the same new function, the new
# gate drives that net in place of its old driver, and its buffers stay
set bound_sources [dict create]
foreach input [array names f_net] {
  dict set bound_sources [source_net $f_net($input)] 1
}
set wanted [dict create]
foreach {pin net} $requirements {
  dict lappend wanted $net $pin
}
dict for {net pins} $wanted {
  if {[info exists f_net($net)]} continue
  lassign $b_driver($net) cell
  if {![info exists created($cell)] || [is_anchor $b_master($cell)]} continue
  set pins [lsort -unique $pins]
  set sources [lsort -unique [lmap pin $pins {
    expr {[$pin getNet] eq "NULL" ? "" : [source_net [$pin getNet]]}
  }]]
  if {[llength $sources] != 1 || [lindex $sources 0] eq ""} continue
  set source [lindex $sources 0]
  if {[dict exists $bound_sources $source]} continue
  set driver [driver_iterm $source]
  if {$driver eq ""} continue
  set old [$driver getInst]
  if {[is_anchor [$old getMaster]]} continue
  if {[lsort [leaf_loads $source]] ne $pins} continue
  $driver disconnect
  lappend dead_insts $old
  lappend touched_nets $source
  set realized($net) $source
}

# Pins of the new cells
foreach cell [array names created] {
  set inst $created($cell)
  foreach {pin net} $b_pins($cell) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_revb.tcl: [$inst getName] has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    attach $iterm [realize $net]
  }
}

# Pins of database cells that read a changed function
set rewired 0
dict for {net pins} $wanted {
  set target [realize $net]
  foreach pin [lsort -unique $pins] {
    set current [$pin getNet]
    if {$current ne "NULL" && $target ni {const0 const1} &&
        [source_net $current] eq [source_net $target]} continue
    if {[string match *dbBTerm* $pin]} {
      error "eco_revb.tcl: output port [$pin getName] changes its driver"
    }
    attach $pin $target
    incr rewired
  }
}
note "rewired $rewired pins of database cells"


# ----------------------------------------------------------------------------
# Check by simulation
# ----------------------------------------------------------------------------
# Every register, macro and output port of the patched database must now
# respond as revision B's synthesized netlist does, on the same patterns at
# the ports, registers and macro outputs. A match proves nothing; the
# sign-off's equivalence check proves the result.
foreach inst [$block getInsts] {
  if {[is_anchor [$inst getMaster]]} {
    set d_anchor([key_name [$inst getName]]) $inst
  }
}
array unset d_value
set mismatches 0
set compared 0
foreach cell $r_cells {
  if {![is_anchor $r_master($cell)]} continue
  set key [key_name $r_name($cell)]
  if {![info exists d_anchor($key)]} {
    incr mismatches
    note "revision B register or macro missing from the database: $key"
    continue
  }
  set inst $d_anchor($key)
  foreach pin [master_inputs $r_master($cell)] {
    if {![dict exists $r_pins($cell) $pin]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    incr compared
    if {$net eq "NULL" || [d_response $net] != [r_response [dict get $r_pins($cell) $pin]]} {
      incr mismatches
      if {$mismatches <= 40} {
        note "differs from revision B: [$inst getName]/$pin"
      }
    }
  }
}
foreach port [lsearch -all -inline -not -glob $r_outputs scan_out*] {
  incr compared
  if {[d_response [[$block findBTerm $port] getNet]] != [r_response [canon r $port]]} {
    incr mismatches
    note "differs from revision B: port $port"
  }
}
if {$mismatches} {
  error "eco_revb.tcl: $mismatches of $compared endpoints differ from revision B after the patch"
}
note "all $compared register, macro and port inputs respond as revision B"

# A trial of a recipe can stop here, before placement and routing
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
  close $report
  exit 0
}


# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------
# Successor of a flop in its chain: the scan input that its output reaches
proc chain_next {inst} {
  foreach load [leaf_loads [[$inst findITerm QN] getNet]] {
    if {[string match *dbBTerm* $load]} continue
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return ""
}

# New cells start at the mean of the placed cells that they connect to
proc centre_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > 40} continue
    foreach other $terms {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set centre [centre_of $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

set chains {}
set file [open $base_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    set chain_header $line
    continue
  }
  lappend chains $line
}
close $file
set chain_of_last [dict create]
foreach chain $chains {
  dict set chain_of_last [key_name [lindex $chain 4]] [lindex $chain 0]
}

# Root of a flop's clock: the clock gate or port behind its leaf buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port/[$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gate/[key_name [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach inst $new_insts {
  set fresh($inst) 1
}
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [info exists fresh($inst)]} continue
  dict lappend flops_of [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach cell $new_flops {
  set flop $created($cell)

  # The register that the recipe names gives the clock. The flop takes the
  # leaf and the chain place of the nearest register on that clock, so that
  # its clock wire stays short.
  set named $neighbour_of($cell)
  set root [clock_root [[$named findITerm CLK] getNet]]
  if {$root eq ""} {
    error "eco_revb.tcl: no clock root behind [$named getName]"
  }
  lassign [$flop getLocation] x y
  set best ""
  foreach other [dict get $flops_of $root] {
    if {[chain_next $other] eq ""} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_revb.tcl: no register on the clock of [$named getName] for [$flop getName]"
  }
  # The flop keeps the place among its own logic that it was given above

  # Chain of the neighbour, found by walking to its last flop
  set walk $best
  set chain ""
  for {set step 0} {$step < 10000 && $chain eq ""} {incr step} {
    if {[dict exists $chain_of_last [key_name [$walk getName]]]} {
      set chain [dict get $chain_of_last [key_name [$walk getName]]]
      break
    }
    set next_pin [chain_next $walk]
    if {$next_pin eq ""} break
    set walk [$next_pin getInst]
  }
  if {$chain eq ""} {
    error "eco_revb.tcl: the chain of [$best getName] has no end in scan_chains.txt"
  }

  set clock_net [[$best findITerm CLK] getNet]
  set successor [chain_next $best]
  [$flop findITerm CLK] connect $clock_net
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  attach [$flop findITerm SI] [[$best findITerm QN] getNet]
  attach $successor [[$flop findITerm QN] getNet]
  lappend touched_nets $clock_net

  # The length is edited in the text, so the flop names keep their escapes
  set chains [lmap line $chains {
    if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(.*)$} $line -> index middle length rest] &&
        $index == $chain} {
      set line "$index$middle[expr {$length + 1}]$rest"
    }
    set line
  }]
  note "new flop [$flop getName] on clock net [$clock_net getName], chain $chain after [$best getName]"
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file $chain_header
foreach chain $chains {
  puts $file $chain
}
close $file
# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
proc is_dead {inst} {
  if {[is_anchor [$inst getMaster]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set swept 0
set queue $dead_insts
foreach net [lsort -unique $released_nets] {
  if {[info exists destroyed_net($net)]} continue
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    lappend queue [$driver getInst]
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst [lsort -unique $queue] {
    if {[info exists destroyed($inst)] || ![is_dead $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    puts $report "swept [$inst getName] [[$inst getMaster] getName]"
    set destroyed($inst) 1
    odb::dbInst_destroy $inst
    incr swept
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set destroyed_net($net) 1
        odb::dbNet_destroy $net
        continue
      }
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}
note "swept $swept cells that drive nothing"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the new cells move. Every other cell is locked and gets its status
# back afterwards.
set core [$block getCoreArea]
foreach inst $new_insts {
  if {[info exists destroyed($inst)]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
  set is_new($inst) 1
}
proc lock_old {} {
  foreach inst [$::block getInsts] {
    if {[info exists ::is_new($inst)]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      set ::unlocked($inst) 1
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_old {} {
  foreach inst [array names ::unlocked] {
    $inst setPlacementStatus PLACED
  }
  array unset ::unlocked
}
lock_old
detailed_placement
unlock_old
check_placement

# Every net whose pins changed or moved is routed again
proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    if {[info exists ::destroyed_net($net)]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach inst [array names is_new] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
destroy_wires $touched_nets
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Timing repair on the changed paths
# ----------------------------------------------------------------------------
# Every net outside the patch is held with dont_touch, and so is every
# cell that no patch net reaches, so repair sizes and buffers only the new
# gates, the nets that they drive or read and the cells on those nets
# Only nets that a new cell drives are free, with the cells on them, so that
# a buffer never lands in front of a held load (RSZ-3006)
set free_nets [dict create]
foreach inst [array names is_new] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets $net 1
    }
  }
}
set reached [dict create]
dict for {net value} $free_nets {
  foreach iterm [$net getITerms] {
    dict set reached [$iterm getInst] 1
  }
}
set held_insts {}
set held_nets  {}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)] || [dict exists $reached $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
foreach net [$block getNets] {
  if {[dict exists $free_nets $net] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst [[$inst getMaster] getName]
}

# The routed database keeps no global route of its untouched nets, so
# repair works from placement estimates (RSZ-0074 from global routes)
estimate_parasitics -placement
global_route -start_incremental

# Slew, load and wire length of the patch's own nets, then the size of its
# cells on the paths that miss, with its neighbours held. Buffers are left
# to repair_design, since a buffer in front of a held load stops the
# resizer (RSZ-3006). The patch's cells come from Yosys at their smallest
# drive, and without this their routed wires read 400 ps slews.
if {[catch {repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM)} message]} {
  note "repair_design stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning \
              -skip_pin_swap -skip_buffer_removal} message]} {
  note "repair_timing stopped: $message"
}

# Setup is left to the threshold swaps after extraction (eco_timing.tcl),
# since placement estimates read every path of the routed database hundreds
# of picoseconds worse than its parasitics. Hold stays as the routed database
# had it, since its repair would buffer revision A's own misses.
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set held_insts {}
set held_nets  {}

# Cells that repair added or gave another footprint are placed again
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    set is_new($inst) 1
  } elseif {[dict get $before_repair $inst] ne [[$inst getMaster] getName]} {
    set old_master [$db findMaster [dict get $before_repair $inst]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth] && ![info exists is_new($inst)]} {
      incr swapped
      continue
    }
    set is_new($inst) 1
  } else {
    continue
  }
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
note "repair swapped the threshold of $swapped cells in place"
lock_old
detailed_placement
unlock_old
destroy_wires $touched_nets
global_route -end_incremental -allow_congestion

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_revb_drc.rpt \
  -droute_end_iter $::env(ECO_DROUTE_ITER) -verbose 1
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_revb_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/eco_revb_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
note "routing markers after the patch: $markers"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# ----------------------------------------------------------------------------
# Timing after the patch
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_corners after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
close $report
