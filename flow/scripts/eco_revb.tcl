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
# Revision B netlist
# ----------------------------------------------------------------------------
set inputs  {}
set outputs {}
set cells   {}
set file [open $::env(ECO_BLIF)]
while {[gets $file line] >= 0} {
  set tokens [lsearch -all -inline -not -exact [split $line " "] ""]
  switch -- [lindex $tokens 0] {
    .inputs  { set inputs [lrange $tokens 1 end] }
    .outputs { set outputs [lrange $tokens 1 end] }
    .subckt {
      set cell [llength $cells]
      lappend cells $cell
      set b_type($cell) [lindex $tokens 1]
      set b_name($cell) ""
      set b_pins($cell) {}
      foreach connection [lrange $tokens 2 end] {
        set split [string first "=" $connection]
        lappend b_pins($cell) [string range $connection 0 [expr {$split - 1}]] \
          [string range $connection [expr {$split + 1}] end]
      }
    }
    .cname { set b_name($cell) [lindex $tokens 1] }
    .names {
      gets $file row
      if {[llength $tokens] != 3 || [string trim $row] ne "1 1"} {
        error "eco_revb.tcl: unexpected logic in the netlist: $line / $row"
      }
      set alias([lindex $tokens 2]) [lindex $tokens 1]
    }
  }
}
close $file

proc canon {net} {
  while {[info exists ::alias($net)]} {
    set net $::alias($net)
  }
  return $net
}

# Synthesis buffers carry no function
foreach cell $cells {
  set master [$db findMaster $b_type($cell)]
  if {$master eq "NULL"} {
    error "eco_revb.tcl: no master $b_type($cell) in the database"
  }
  set b_master($cell) $master
  if {[is_buffer $master]} {
    set alias([dict get $b_pins($cell) Y]) [dict get $b_pins($cell) A]
  }
}
set cells [lmap cell $cells {expr {[is_buffer $b_master($cell)] ? [continue] : $cell}}]

foreach cell $cells {
  set master $b_master($cell)
  set outs [lindex [master_pins $master] 1]
  set pins {}
  foreach {pin net} $b_pins($cell) {
    set net [canon $net]
    lappend pins $pin $net
    if {$pin in $outs} {
      set b_driver($net) [list $cell $pin]
    }
  }
  set b_pins($cell) $pins
}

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

proc b_response {net} {
  if {[info exists ::b_value($net)]} {
    return $::b_value($net)
  }
  if {![info exists ::b_driver($net)]} {
    set value [pattern port/[key_name $net]]
  } else {
    lassign $::b_driver($net) cell pin
    set master $::b_master($cell)
    if {[is_anchor $master]} {
      set value [pattern [key_name $::b_name($cell)]/$pin]
    } else {
      set values {}
      foreach input [master_inputs $master] {
        lappend values [b_response [dict get $::b_pins($cell) $input]]
      }
      set value [evaluate $master $values]
    }
  }
  set ::b_value($net) $value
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
# Logic that revision B keeps
# ----------------------------------------------------------------------------
# Matching is structural, so that a kept function is proved and not only
# sampled. Every net gets the token of its structure: the net itself at a
# port, register or macro, and otherwise its gate's family over the tokens
# of the gate's inputs. Buffers and pairs of inverters are transparent,
# clones share a token, and constants are values. A revision B net whose
# token a database net has needs no gate.
proc signature {pairs} {
  set groups [dict create]
  foreach {pin token} $pairs {
    dict lappend groups [pin_group $pin] $token
  }
  set parts {}
  dict for {group tokens} $groups {
    lappend parts [join [lsort $tokens] " "]
  }
  return [join [lsort $parts] "|"]
}

proc is_constant {value} {
  return [regexp {^(const[01]|[A-Z0-9]+\(.*\))$} $value]
}

proc structure {family pairs create} {
  switch -- $family {
    TIEHI { return const1 }
    TIELO { return const0 }
  }
  set first [lindex $pairs 1]
  if {$family eq "INV" && [info exists ::inverse($first)]} {
    return $::inverse($first)
  }
  set key "$family\([signature $pairs]\)"
  set constant 1
  foreach {pin value} $pairs {
    if {![is_constant $value]} {
      set constant 0
    }
  }
  if {$constant} {
    return $key
  }
  if {![info exists ::d_class($key)]} {
    if {$create eq ""} {
      return ""
    }
    set ::d_class($key) $create
    if {$family eq "INV"} {
      set ::inverse($create) $first
    }
  }
  return $::d_class($key)
}

proc token {net} {
  set net [source_net $net]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  if {[info exists ::d_token($net)]} {
    return $::d_token($net)
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || [is_anchor [[$driver getInst] getMaster]]} {
    set value $net
  } else {
    set inst [$driver getInst]
    set pairs {}
    foreach pin [master_inputs [$inst getMaster]] {
      lappend pairs $pin [token [[$inst findITerm $pin] getNet]]
    }
    set value [structure [family [[$inst getMaster] getName]] $pairs $net]
  }
  if {[is_constant $value] && ![info exists ::constant_net($value)]} {
    set ::constant_net($value) $net
  }
  return [set ::d_token($net) $value]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  token $net
}

set new_anchors {}
set matched {}
foreach cell $cells {
  set master $b_master($cell)
  if {[is_anchor $master]} {
    set key [key_name $b_name($cell)]
    if {![info exists d_anchor($key)]} {
      lappend new_anchors $cell
      continue
    }
    set image($cell) $d_anchor($key)
    foreach pin [lindex [master_pins $master] 1] {
      set net [dict get $b_pins($cell) $pin]
      set f_net($net) [[$d_anchor($key) findITerm $pin] getNet]
      lappend matched $net
    }
    continue
  }
  set pending($cell) [llength [master_inputs $master]]
  if {$pending($cell) == 0} {
    set value [structure [family $b_type($cell)] {} ""]
    set net [dict get $b_pins($cell) [master_output $master]]
    set f_net($net) $value
    set image($cell) tie
    unset pending($cell)
    lappend matched $net
  }
}
foreach port $inputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_revb.tcl: revision B adds port $port, but the outer pins are frozen"
  }
  set f_net($port) [$bterm getNet]
  lappend matched $port
}

foreach cell $cells {
  foreach pin [master_inputs $b_master($cell)] {
    lappend b_loads([dict get $b_pins($cell) $pin]) $cell
  }
}
while {[llength $matched]} {
  set next {}
  foreach net $matched {
    if {![info exists b_loads($net)]} continue
    foreach cell $b_loads($net) {
      if {![info exists pending($cell)] || [incr pending($cell) -1] > 0} continue
      unset pending($cell)
      set pairs {}
      foreach pin [master_inputs $b_master($cell)] {
        lappend pairs $pin $f_net([dict get $b_pins($cell) $pin])
      }
      if {"" in $pairs} continue
      set value [structure [family $b_type($cell)] $pairs ""]
      if {$value eq ""} continue
      set out [dict get $b_pins($cell) [master_output $b_master($cell)]]
      set f_net($out) $value
      set image($cell) kept
      lappend next $out
    }
  }
  set matched $next
}

# Where synthesis decomposed a function afresh, a revision B net and the
# database net with the same simulated response are compared exactly: both
# cones are cut at nets that already match, and their truth tables over at
# most 10 such nets must agree. Only a proven pair is matched.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set source [source_net $net]
  set value [d_response $source]
  if {![info exists d_net_of($value)]} {
    set d_net_of($value) $source
  }
}

proc b_level {net} {
  if {[info exists ::b_depth($net)]} {
    return $::b_depth($net)
  }
  set level 0
  if {[info exists ::b_driver($net)]} {
    lassign $::b_driver($net) cell
    if {![is_anchor $::b_master($cell)]} {
      foreach pin [master_inputs $::b_master($cell)] {
        set level [expr {max($level, [b_level [dict get $::b_pins($cell) $pin]] + 1)}]
      }
    }
  }
  return [set ::b_depth($net) $level]
}

# Cone of a revision B net down to matched nets: {leaf tokens} {cells}
proc b_cone {net} {
  set leaves [dict create]
  set cells {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set item [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $item]} continue
    dict set seen $item 1
    if {[info exists ::f_net($item)]} {
      dict set leaves $::f_net($item) 1
      continue
    }
    if {![info exists ::b_driver($item)]} {
      return ""
    }
    lassign $::b_driver($item) cell
    if {[is_anchor $::b_master($cell)]} {
      return ""
    }
    lappend cells $cell
    if {[llength $cells] > 40 || [dict size $leaves] > 10} {
      return ""
    }
    foreach pin [master_inputs $::b_master($cell)] {
      lappend queue [dict get $::b_pins($cell) $pin]
    }
  }
  return [list [dict keys $leaves] $cells]
}

# Cone of a database net down to nets with the given tokens
proc d_cone {net tokens} {
  set cells {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set item [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $item]} continue
    dict set seen $item 1
    if {[dict exists $tokens [token $item]]} continue
    set driver [driver_iterm $item]
    if {$driver eq "" || [is_anchor [[$driver getInst] getMaster]]} {
      return ""
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[llength $cells] > 60} {
      return ""
    }
    foreach pin [master_inputs [$inst getMaster]] {
      lappend queue [[$inst findITerm $pin] getNet]
    }
  }
  return $cells
}

# Truth tables over the leaves, each leaf a column of all 2^n rows
proc truth {side net leaves} {
  set rows [expr {1 << [llength $leaves]}]
  set all [expr {(1 << $rows) - 1}]
  set values [dict create]
  set index 0
  foreach leaf $leaves {
    set column 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} {
        set column [expr {$column | (1 << $row)}]
      }
    }
    dict set values $leaf $column
    incr index
  }
  dict set values const0 0
  dict set values const1 $all
  return [evaluate_cone $side $net $values $all]
}

proc evaluate_cone {side net values all} {
  set key [expr {$side eq "b" && [info exists ::f_net($net)] ? $::f_net($net) :
                 ($side eq "d" ? [token $net] : "")}]
  if {$key ne "" && [dict exists $values $key]} {
    return [dict get $values $key]
  }
  if {$side eq "b"} {
    lassign $::b_driver($net) cell
    set master $::b_master($cell)
    set inputs [lmap pin [master_inputs $master] {dict get $::b_pins($cell) $pin}]
  } else {
    set inst [[driver_iterm $net] getInst]
    set master [$inst getMaster]
    set inputs [lmap pin [master_inputs $master] {[$inst findITerm $pin] getNet}]
  }
  set operands [lmap input $inputs {evaluate_cone $side $input $values $all}]
  set saved $::mask
  set ::mask $all
  set result [evaluate $master $operands]
  set ::mask $saved
  return $result
}

proc prove {net candidate} {
  set cone [b_cone $net]
  if {$cone eq ""} {
    return 0
  }
  set leaves [lindex $cone 0]
  set tokens [dict create]
  foreach leaf $leaves {
    dict set tokens $leaf 1
  }
  if {[d_cone $candidate $tokens] eq ""} {
    return 0
  }
  return [expr {[truth b $net $leaves] == [truth d $candidate $leaves]}]
}

set proven 0
set order [lsort -integer -index 1 [lmap net [array names b_driver] {list $net [b_level $net]}]]
foreach item $order {
  set net [lindex $item 0]
  if {[info exists f_net($net)]} continue
  lassign $b_driver($net) cell
  if {[is_anchor $b_master($cell)]} continue
  set value [b_response $net]
  if {![info exists d_net_of($value)]} continue
  set candidate $d_net_of($value)
  if {[token $candidate] eq "" || ![prove $net $candidate]} continue
  set f_net($net) [token $candidate]
  set image($cell) kept
  incr proven
}
note "proved $proven more revision B nets equal to database nets"

# Database gates whose function revision B still has
set needed [dict create]
foreach net [array names f_net] {
  dict set needed $f_net($net) 1
}
foreach net [array names d_token] {
  set driver [driver_iterm $net]
  if {$driver ne "" && ![is_anchor [[$driver getInst] getMaster]] &&
      [dict exists $needed $d_token($net)]} {
    set kept([$driver getInst]) 1
  }
}

# ----------------------------------------------------------------------------
# Logic that revision B changes
# ----------------------------------------------------------------------------
# Backward from every register, macro and output port, a changed function
# reuses the database gate that drove the same pin where that gate has the
# same family and a function that revision B no longer has. The rest
# become new gates.
set work {}
foreach cell [array names image] {
  if {![is_anchor $b_master($cell)]} continue
  foreach pin [master_inputs $b_master($cell)] {
    lappend work [list [dict get $b_pins($cell) $pin] [$image($cell) findITerm $pin]]
  }
}
# The scan outputs pass gates that the back end adds, which the RTL ties
# low, so they are left out as the sign-off leaves them out
set outputs [lsearch -all -inline -not -glob $outputs scan_out*]
foreach port $outputs {
  lappend work [list [canon $port] [$block findBTerm $port]]
}
set deferred {}
foreach cell $new_anchors {
  set new($cell) 1
  foreach pin [master_inputs $b_master($cell)] {
    lappend deferred [dict get $b_pins($cell) $pin]
  }
}

proc align {cell inst} {
  set free [dict create]
  foreach pin [master_inputs [$inst getMaster]] {
    dict lappend free [pin_group $pin] $pin
  }
  set map [dict create]
  set later {}
  foreach pin [master_inputs $::b_master($cell)] {
    set wanted [b_response [dict get $::b_pins($cell) $pin]]
    set group [pin_group $pin]
    set found ""
    foreach candidate [dict get $free $group] {
      set net [[$inst findITerm $candidate] getNet]
      if {$net ne "NULL" && [d_response $net] == $wanted} {
        set found $candidate
        break
      }
    }
    if {$found eq ""} {
      lappend later $pin
      continue
    }
    dict set map $pin $found
    dict set free $group [lsearch -all -inline -not -exact [dict get $free $group] $found]
  }
  foreach pin $later {
    set group [pin_group $pin]
    dict set map $pin [lindex [dict get $free $group] 0]
    dict set free $group [lrange [dict get $free $group] 1 end]
  }
  return $map
}

set requirements {}
while {[llength $work]} {
  set next {}
  foreach item $work {
    lassign $item net pin
    lappend requirements $pin $net
    if {[info exists f_net($net)]} continue
    lassign $b_driver($net) cell
    if {[info exists image($cell)] || [info exists new($cell)]} continue

    set inst ""
    if {[$pin getNet] ne "NULL"} {
      set driver [driver_iterm [source_net [$pin getNet]]]
      if {$driver ne ""} {
        set inst [$driver getInst]
      }
    }
    if {$inst ne "" && ![is_anchor [$inst getMaster]] && ![info exists kept($inst)] &&
        ![info exists reused($inst)] &&
        [family [[$inst getMaster] getName]] eq [family $b_type($cell)] &&
        [group_sizes [$inst getMaster]] eq [group_sizes $b_master($cell)]} {
      set image($cell) $inst
      set reused($inst) $cell
      dict for {b_pin d_pin} [align $cell $inst] {
        lappend next [list [dict get $b_pins($cell) $b_pin] [$inst findITerm $d_pin]]
      }
    } else {
      set new($cell) 1
      foreach b_pin [master_inputs $b_master($cell)] {
        lappend deferred [dict get $b_pins($cell) $b_pin]
      }
    }
  }
  set work $next
}
while {[llength $deferred]} {
  set next {}
  foreach net $deferred {
    if {[info exists f_net($net)]} continue
    lassign $b_driver($net) cell
    if {[info exists image($cell)] || [info exists new($cell)]} continue
    set new($cell) 1
    foreach b_pin [master_inputs $b_master($cell)] {
      lappend next [dict get $b_pins($cell) $b_pin]
    }
  }
  set deferred $next
}
note "kept [array size kept] gates, reused [array size reused] for a changed function"
note "adds [array size new] cells, [llength $new_anchors] of them flip-flops"

# A patch over the limit stops here, ahead of an hour of routing, unless
# it is forced through to see the rest of the stage
if {[array size new] > $::env(ECO_LIMIT) && !$::env(ECO_FORCE)} {
  error "eco_revb.tcl: the patch adds [array size new] cells, over the limit of $::env(ECO_LIMIT)"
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

foreach cell [lsort -integer [array names new]] {
  set master $b_master($cell)
  set name [new_name cell]
  if {[is_anchor $master]} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $b_type($cell) -> drive vt]} {
      error "eco_revb.tcl: no scan flop for the new register $b_name($cell) ($b_type($cell))"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name $b_name($cell)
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
      set inst $::image($cell)
      set ::realized($net) [[$inst findITerm [master_output [$inst getMaster]]] getNet]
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
  set driver [driver_iterm $source]
  if {$driver eq ""} continue
  set old [$driver getInst]
  if {[is_anchor [$old getMaster]] || [info exists kept($old)] || [info exists reused($old)]} continue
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
    if {$current ne "NULL" && [info exists f_net($net)] && [token $current] eq $f_net($net)} continue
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
# respond as revision B does
array unset d_value
set mismatches 0
foreach cell [array names image] {
  if {![is_anchor $b_master($cell)]} continue
  foreach pin [master_inputs $b_master($cell)] {
    set net [[$image($cell) findITerm $pin] getNet]
    set wanted_value [b_response [dict get $b_pins($cell) $pin]]
    if {$net eq "NULL" || [d_response $net] != $wanted_value} {
      incr mismatches
      note "differs from revision B: [$image($cell) getName]/$pin"
    }
  }
}
foreach cell $new_flops {
  set net [[$created($cell) findITerm D] getNet]
  if {[d_response $net] != [b_response [dict get $b_pins($cell) D]]} {
    incr mismatches
    note "differs from revision B: [$created($cell) getName]/D"
  }
}
foreach port $outputs {
  if {[d_response [[$block findBTerm $port] getNet]] != [b_response [canon $port]]} {
    incr mismatches
    note "differs from revision B: port $port"
  }
}
if {$mismatches} {
  error "eco_revb.tcl: $mismatches endpoints differ from revision B after the patch"
}
note "every register, macro and port responds as revision B"

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------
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

proc b_clock_root {net} {
  if {![info exists ::b_driver($net)]} {
    return port/$net
  }
  lassign $::b_driver($net) cell
  return gate/[key_name $::b_name($cell)]
}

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

foreach inst $new_insts {
  set fresh($inst) 1
}
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [info exists fresh($inst)]} continue
  dict lappend flops_of [clock_root [[$inst findITerm CLK] getNet]] $inst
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

set scan_enable [[$block findBTerm scan_en] getNet]
foreach cell $new_flops {
  set flop $created($cell)
  set root [b_clock_root [dict get $b_pins($cell) CLK]]
  if {![dict exists $flops_of $root]} {
    error "eco_revb.tcl: no register on clock $root for [$flop getName]"
  }

  # Nearest register of the same clock gate that is not the end of a chain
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
    error "eco_revb.tcl: no chain neighbour for [$flop getName]"
  }
  $flop setLocation {*}[$best getLocation]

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
set free_nets [dict create]
foreach inst [array names is_new] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets $net 1
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  if {![info exists destroyed_net($net)] && [$net getSigType] eq "SIGNAL"} {
    dict set free_nets $net 1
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

# A net of the patch can end on a held cell, where the resizer stops with
# an error (RSZ-3006), so each repair goes as far as it can
foreach command [list repair_design \
                   "repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning" \
                   "repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)"] {
  if {[catch {{*}$command} message]} {
    note "[lindex $command 0] stopped: $message"
  }
}
# Resized cells may move too, since their neighbours are locked
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst] ||
      [dict get $before_repair $inst] ne [[$inst getMaster] getName]} {
    set is_new($inst) 1
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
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
