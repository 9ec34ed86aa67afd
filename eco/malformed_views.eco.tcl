# ============================================================================
# malformed_views.eco.tcl : recipe of the malformed-view ECO (revision B)
# ============================================================================
# Sourced by flow/scripts/eco_revb.tcl on svd_top's routed database
# (eco/malformed_views.rtl.patch). The view registers take their beat
# straight from the ingress stage, so the data inputs of view_data,
# view_half, view_two and view_valid carry the beat's fields; the patch reads
# them there and drives the changed data inputs.

eco_patch eco/malformed_views.eco.v eco_malformed_views

set ingress u_view_ingress
foreach {input first} {len_a 0 index_a 64 len_b 128 index_b 192} {
  for {set bit 0} {$bit < 32} {incr bit} {
    eco_bind "$input\[$bit\]" [eco_d "$ingress/view_data\[[expr {$first + $bit}]\]"]
  }
}
eco_bind half      [eco_d $ingress/view_half]
eco_bind two       [eco_d $ingress/view_two]
eco_bind valid_run [eco_d $ingress/view_valid]
for {set bit 0} {$bit < 7} {incr bit} {
  eco_bind "count0_n\[$bit\]" [eco_qn "u_base_table0/buf_count\[$bit\]"]
  eco_bind "count1_n\[$bit\]" [eco_qn "u_base_table1/buf_count\[$bit\]"]
}

# Lengths of malformed views leave as 0, and the long-view count leaves
# them out
for {set bit 0} {$bit < 32} {incr bit} {
  eco_substitute_pin "$ingress/view_data\[$bit\]" D "len_a_out\[$bit\]"
  eco_substitute_pin "$ingress/view_data\[[expr {128 + $bit}]\]" D "len_b_out\[$bit\]"
}
for {set bit 0} {$bit < 2} {incr bit} {
  eco_substitute_pin "$ingress/long_increment\[$bit\]" D "long_increment_d\[$bit\]"
}

# STATUS.MALFORMED, read at bit 9
set regs u_reg_block
eco_bind reg_rst_n_n   [eco_qn $regs/rst_q_n]
eco_bind take_n        [eco_qn $regs/take]
eco_bind refuse_n      [eco_qn $regs/refuse]
eco_bind held_write_n  [eco_qn u_apb_port/held_write]
eco_bind held_wdata9_n [eco_qn "u_apb_port/held_wdata\[9\]"]
for {set bit 0} {$bit < 10} {incr bit} {
  eco_bind "held_address_n\[$bit\]" [eco_qn "u_apb_port/held_address\[$bit\]"]
}
eco_bind rdata9_d [eco_d "$regs/ack_rdata\[9\]"]
eco_substitute_pin "$regs/ack_rdata\[9\]" D rdata9_out

# ID. The APB port's state machine is recoded by synthesis, so the new
# constant's read path is copied from revision B's netlist as it stands.
eco_copy_cone "u_apb_port/apb_prdata\[0\]" D
eco_copy_cone "u_apb_port/apb_prdata\[1\]" D

# New registers, each beside the register of its RTL block
eco_flop malformed_q      $ingress/malformed      "$ingress/long_increment\[1\]"
eco_flop malformed_flag_q $regs/malformed_flag    $regs/overflow_flag
