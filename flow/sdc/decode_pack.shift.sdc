# ============================================================================
# decode_pack.shift.sdc : decode-and-pack partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode holds scan_mode high
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high throughout shift. It is held at the scan flip-flops' SE
# pins rather than at its port: an ASAP7 clock gate whose SE is held at 1
# passes the clock on its conditional CLK to GCLK arc alone, which is
# characterised for the falling edge only, so the registers behind every
# gate would take no rising clock. The gates' SE pins stay free, so that
# every register is clocked and every shift hop timed, and scan_en is timed
# into them as an input (port budgets below).
set scan_flop_enables {}
foreach flop [get_cells -hierarchical * -filter "ref_name=~SDF*"] {
  lappend scan_flop_enables [get_pins [get_full_name $flop]/SE]
}
if {[llength $scan_flop_enables]} {
  # The scan flip-flops shift: SE at 1
  set_case_analysis 1 $scan_flop_enables
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The reorder macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set reset_in      [get_ports rst_n]
set scan_in       [get_ports scan_in*]
set scan_enable   [get_ports scan_en]
set scan_out      [get_ports scan_out*]
set view_in       [get_ports {view_valid view_data* view_two view_last view_half view_base_*}]
set view_out      [get_ports view_credit]
set lane_in       [get_ports bank_credit*]
set lane_out      [get_ports {lane_* end_valid end_half}]
set return_in     [get_ports {ret_valid* ret_slot* ret_data*}]
set return_out    [get_ports ret_credit_*]
set stream_in     [get_ports {data_tready offs_tready}]
set stream_out    [get_ports {data_tvalid data_tdata* data_tkeep* data_tlast
                              offs_tvalid offs_tdata* offs_tkeep* offs_tlast}]

set data_inputs   [concat $reset_in $scan_in $scan_enable $view_in $lane_in $return_in $stream_in]
set data_outputs  [concat $scan_out $view_out $lane_out $return_out $stream_out]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# Timing views are written without drivers, since write_timing_model folds
# the driver into every arc of the view
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $data_inputs]
}
set_load 4 $data_outputs

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 600 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs

set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
