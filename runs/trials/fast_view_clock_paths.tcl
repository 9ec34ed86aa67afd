# ============================================================================
# fast_view_clock_paths.tcl : the top's clock arrivals beside its timing view
# ============================================================================
# A probe, not a flow step. It times the top's final database at one corner
# through the partitions' hand-off views of that corner, as views.tcl does
# for the top's own view, and prints the clock arrival at every register
# clock pin of the top, at each partition's clock pin, and at the clock pins
# of the registers that capture from an input port, then writes the top's
# timing model again from the same session, so that its clock-tree-path
# attributes can be read beside the measured arrivals.
#
#   LIBS="<cell Liberty files of the corner>" CORNER=fast \
#   HANDOFF=build/flow/handoff/A ODB=.../svd_top/.../6_final.odb \
#   OUT=/tmp/probe openroad -no_init -no_splash -threads 1 -exit \
#     runs/trials/fast_view_clock_paths.tcl
foreach library $::env(LIBS) { read_liberty $library }
foreach level {gather_bank decode_pack} {
  read_liberty $::env(HANDOFF)/$level/${level}_$::env(CORNER).lib
}
read_db $::env(ODB)
read_sdc flow/sdc/svd_top.func.sdc
read_spef $::env(HANDOFF)/svd_top/svd_top.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# Arrivals are read after a timing update
report_checks -path_delay min -format end -group_path_count 1

proc stats {label pins} {
  set n 0; set sum 0.0; set most 0.0; set least 1e9; set at ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    incr n; set sum [expr {$sum + $arrival}]
    if {$arrival > $most} { set most $arrival; set at [get_full_name $pin] }
    if {$arrival < $least} { set least $arrival }
  }
  if {$n == 0} { error "no arrival at any $label" }
  puts [format "PROBE %s: %d pins, mean %.1f ps, min %.1f ps, max %.1f ps (%s)" \
          $label $n [expr {$sum / $n}] $least $most $at]
}

stats "register clock pins of the top" [get_pins -hierarchical */CLK]
foreach pin [get_pins {u_bank*/clk u_decode_pack/clk}] {
  puts [format "PROBE partition clock pin %s: %.1f ps" [get_full_name $pin] \
          [get_property $pin arrival_max_rise]]
}
set clock_pins {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 \
                -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} { lappend clock_pins $pin }
  }
}
stats "clock pins of the input ports' capturing registers" [lsort -unique $clock_pins]
file mkdir $::env(OUT)
write_timing_model -library_name svd_top_$::env(CORNER) $::env(OUT)/svd_top_$::env(CORNER).lib
