# ============================================================================
# svd_top.shift.sdc : decoder top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode holds scan_mode high
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high throughout shift. It is held at the scan flip-flops' SE
# pins, the scan-out gates and the partitions' scan_en pins rather than at
# its port: an ASAP7 clock gate whose SE is held at 1 passes the clock on its
# conditional CLK to GCLK arc alone, which is characterised for the falling
# edge only, so the registers behind every gate would take no rising clock.
# The top's gates' SE pins stay free, so that every register is clocked and
# every shift hop timed, and scan_en is timed into them as an input (port
# budgets below). Each partition's own shift mode does the same inside it;
# where the partitions are read as netlists (flat timing), their flip-flops
# are among the scan flip-flops.
set scan_flop_enables {}
foreach flop [get_cells -hierarchical * -filter "ref_name=~SDF*"] {
  lappend scan_flop_enables [get_pins [get_full_name $flop]/SE]
}
# The scan-out gates pass each chain to its port while scan_en is 1. Chain
# 2's port is timed against apb_clk, which a clk-referenced scan_en would
# reach only under the handshake's 1 ns bound below. The gates take scan_en
# on B, behind its port buffer.
foreach pin [get_pins -quiet scan_out_gate_*/B] {
  lappend scan_flop_enables $pin
}
foreach partition [get_cells *] {
  if {[get_property $partition ref_name] in {gather_bank decode_pack}
      && ![get_property $partition is_hierarchical]} {
    lappend scan_flop_enables [get_pins [get_full_name $partition]/scan_en]
  }
}
if {[llength $scan_flop_enables]} {
  # The scan flip-flops, the scan-out gates and the partitions shift:
  # scan_en at 1 on each
  set_case_analysis 1 $scan_flop_enables
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set clock_in      [get_ports {clk apb_clk}]
set reset_in      [get_ports {rst_n apb_rst_n}]
set view_in       [get_ports {view_tvalid view_tdata* view_tkeep* view_tlast}]
set view_out      [get_ports view_tready]
set dma_in        [get_ports {dma_tvalid dma_tdata* dma_tlast}]
set dma_out       [get_ports dma_tready]
set data_in       [get_ports data_tready]
set data_out      [get_ports {data_tvalid data_tdata* data_tkeep* data_tlast}]
set offs_in       [get_ports offs_tready]
set offs_out      [get_ports {offs_tvalid offs_tdata* offs_tkeep* offs_tlast}]
set apb_in        [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out       [get_ports {apb_prdata* apb_pready apb_pslverr}]
# Chain 2 holds the apb_clk registers, the other chains the clk registers
set scan_in       [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14]}]
set scan_out      [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in   [get_ports {scan_in[2]}]
set scan_enable   [get_ports scan_en]
set apb_scan_out  [get_ports {scan_out[2]}]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat $clock_in $reset_in $view_in $dma_in $data_in $offs_in $apb_in $scan_in $apb_scan_in \
          $scan_enable]
set_load 4 [concat $view_out $dma_out $data_out $offs_out $apb_out $scan_out $apb_scan_out]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------
# The functional budgets stand in shift mode too
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 400 $view_in
set_input_delay  {*}$outside -min 0   $view_in
set_output_delay {*}$outside -max 400 $view_out
set_output_delay {*}$outside -min 0   $view_out

set_input_delay  {*}$outside -max 550 $dma_in
set_input_delay  {*}$outside -min 0   $dma_in
set_output_delay {*}$outside -max 550 $dma_out
set_output_delay {*}$outside -min 0   $dma_out

set_input_delay  {*}$outside -max 450 [concat $data_in $offs_in]
set_input_delay  {*}$outside -min 0   [concat $data_in $offs_in]
set_output_delay {*}$outside -max 450 [concat $data_out $offs_out]
set_output_delay {*}$outside -min 0   [concat $data_out $offs_out]

# Tester side of the chains, a fifth of the shift period
set_input_delay  {*}$outside -max 2000 $scan_in
set_input_delay  {*}$outside -min 0    $scan_in
set_output_delay {*}$outside -max 2000 $scan_out
set_output_delay {*}$outside -min 0    $scan_out

# The tester's scan enable, which reaches the top's clock gates, budgeted as
# the chains' inputs
set_input_delay  {*}$outside -max 2000 $scan_enable
set_input_delay  {*}$outside -min 0    $scan_enable

# ----------------------------------------------------------------------------
# Port budgets, apb_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival apb_clk]

set_input_delay  {*}$outside -max 5000 $apb_in
set_input_delay  {*}$outside -min 0    $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0    $apb_out

# Tester side of the APB chain, as for the other chains
set_input_delay  {*}$outside -max 2000 $apb_scan_in
set_input_delay  {*}$outside -min 0    $apb_scan_in
set_output_delay {*}$outside -max 2000 $apb_scan_out
set_output_delay {*}$outside -min 0    $apb_scan_out

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The APB handshake passes toggles through two-stage synchronizers and
# qualifies held words with them, so its paths are bounded to one core period
# rather than timed between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Acknowledge toggle, read data and error flag, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# No hold relation, acknowledge side
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asserted without a clock and released through synchronizers,
# so the pins are bounded to one core period instead of given a budget.
set_max_delay 1000 -ignore_clock_latency -from $reset_in
# No hold relation for an asynchronous pin
set_false_path -hold -from $reset_in
