# ============================================================================
# port_depth.tcl : cells between each port and its first or last register
# ============================================================================
# Run with sta on a level's synthesized netlist at the slow corner:
#   LEVEL=svd_top NETLIST=.../1_2_yosys.v VIEWS=build/flow DIRECTION=in \
#     sta -no_splash -exit runs/trials/port_depth.tcl
# DIRECTION=in counts from each input port to every register it reaches,
# DIRECTION=out from every register to each output port. Each line gives the
# port, the timed paths and the most cells on one of them (worst path per
# endpoint or startpoint, so a deeper path that is faster is not counted).
set level     $::env(LEVEL)
set direction $::env(DIRECTION)
set lf        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach f [list asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
                  asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lf/$f
  }
}
read_liberty $lf/fakeram_256x128.lib
read_liberty $lf/fakeregfile_128x64.lib
if {$level eq "svd_top"} {
  read_liberty $::env(VIEWS)/gather_bank/views/gather_bank_slow.lib
  read_liberty $::env(VIEWS)/decode_pack/views/decode_pack_slow.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc [file join [file dirname [info script]] .. .. flow sdc $level.func.sdc]

set ports [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
foreach port $ports {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to $port -group_path_count 200 -endpoint_path_count 200 \
                 -unique_paths_to_endpoint]
  }
  set most 0
  foreach path $paths {
    set cells 0
    # The launching register's own output is not counted
    foreach point [lrange [get_property $path points] [expr {$direction eq "out" ? 2 : 0}] end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr cells
      }
    }
    set most [expr {max($most, $cells)}]
  }
  puts "DEPTH [get_full_name $port] paths=[llength $paths] cells=$most"
}
