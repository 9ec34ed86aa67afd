# ============================================================================
# bank_fairness.eco.tcl : recipe of the bank fairness ECO (revision B)
# ============================================================================
# Sourced by flow/scripts/eco_revb.tcl on gather_bank's routed database.
# Revision B's scheduler reads candidate_open where revision A reads
# candidate_valid, everywhere but in the search for the oldest candidate
# (eco/bank_fairness.rtl.patch). The database keeps each module's ports, so
# the scheduler's own gates are the cells under u_scheduler/, and those of
# that search are under u_scheduler/u_oldest_any/.

eco_patch eco/bank_fairness.eco.v eco_bank_fairness

set candidates 26
set queue_depth 24

# The scheduler's reset is the bank's reset register
eco_bind rst_qn [eco_qn bank_rst_n]

# Candidates 0 to 23 are the queue's entries, 24 and 25 the two requests
# that arrive in this cycle
for {set i 0} {$i < $candidates} {incr i} {
  if {$i < $queue_depth} {
    set register "u_queue/entry_valid\[$i\]"
  } else {
    set register "req_valid_q\[[expr {$i - $queue_depth}]\]"
  }
  eco_bind "cand\[$i\]"        [eco_q $register]
  eco_bind "oldest_any\[$i\]"  [eco_net "u_scheduler/oldest_any\[$i\]"]
  foreach class {valid_even valid_odd} {
    eco_bind "$class\[$i\]" [eco_net "u_scheduler/$class\[$i\]"]
  }
  # A candidate of a class on the held line: the class's own held net, or
  # the held net of both classes, which the patch masks with the class
  foreach class {even odd} {
    eco_bind "held_$class\[$i\]" [eco_net_first "u_scheduler/held_$class\[$i\]" \
                                     "u_scheduler/held_any\[$i\]"]
  }
  eco_substitute_loads [eco_qn $register] 0 "cand_open\[$i\]" "cand_open_n\[$i\]" \
    u_scheduler/ u_scheduler/u_oldest_any/
}

# The credit flags that the scheduler reads
eco_bind free_even [eco_net credit_free_even]
eco_bind free_odd  [eco_net credit_free_odd]

# The age counter and the registered pick run on the clock of the held
# line's valid flag
for {set bit 0} {$bit < 5} {incr bit} {
  eco_flop "age_q\[$bit\]" "u_scheduler/age_q\[$bit\]" u_scheduler/held_valid_q
}
eco_flop picked_q u_scheduler/picked_q u_scheduler/held_valid_q

# Last cycle's oldest candidates run on the clock of the scheduler's own
# read issue registers, which run every cycle
set neighbours {}
foreach {name bits} {read_row_even 8 read_row_odd 8 stage_offset 4 stage_slot 6} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend neighbours "u_scheduler/$name\[$bit\]"
  }
}
for {set i 0} {$i < $candidates} {incr i} {
  eco_flop "oldest_q\[$i\]" "u_scheduler/oldest_q\[$i\]" [lindex $neighbours $i]
}
