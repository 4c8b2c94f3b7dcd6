# =============================================================================
# lublin_cfar_shift.sdc  Scan shift mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0
set port_budget  [expr {0.25 * $shift_period}]

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Mode
# =============================================================================

# Shift mode holds scan_en and test_mode high, so the chains shift, the reset
# synchronizers are bypassed and the clock gates are held open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# clk ports
# =============================================================================

set core_edge [at_mean_arrival clk]

# Streams, held by the tester while the chains shift
set core_inputs [get_ports {pix_valid pix_data* pix_first pix_last rec_ready}]
set core_outputs [get_ports {pix_ready rec_valid rec_data* rec_first rec_last}]
set_input_delay  {*}$core_edge -max $port_budget $core_inputs
set_input_delay  {*}$core_edge -min 0.0          $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0          $core_outputs

# Scan chains 0 to 7 and scan controls
set core_scan_inputs [get_ports {scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max $port_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0          $core_scan_inputs
set_output_delay {*}$core_edge -max $port_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0          $core_scan_outputs

# =============================================================================
# ring_clk ports
# =============================================================================

set ring_edge [at_mean_arrival ring_clk]

# Configuration ring and scan chain 8
set ring_inputs [get_ports {ring_din ring_load scan_in[8]}]
set ring_outputs [get_ports {ring_dout scan_out[8]}]
set_input_delay  {*}$ring_edge -max $port_budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0          $ring_inputs
set_output_delay {*}$ring_edge -max $port_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0.0          $ring_outputs

# =============================================================================
# Asynchronous reset inputs
# =============================================================================

# With test_mode at 1, rst_n drives every core reset directly past its
# synchronizer. The tester changes it only between shifts, so one shift
# period bounds it.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# The pin is not clocked, so there is no hold to keep.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n drives every ring reset directly in the same way.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ring_rst_n]
# The pin is not clocked, so there is no hold to keep.
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Configuration crossing, ring_clk to clk and back
# =============================================================================

# The crossing wires are those of the functional mode, so they keep the
# functional bound of one core period.
set core_period 8.51

# The four-phase request passes the core's two-flip-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_ring.config_request*] -to [get_cells u_config.u_request_sync.first_stage*]
# The synchronizer resolves the request's timing, so there is no hold to keep.
set_false_path -hold \
    -from [get_cells u_ring.config_request*] -to [get_cells u_config.u_request_sync.first_stage*]

# The acknowledge passes the ring's two-flip-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_config.config_acknowledge*] -to [get_cells u_ring.u_acknowledge_sync.first_stage*]
# The synchronizer resolves the acknowledge's timing, so there is no hold to keep.
set_false_path -hold \
    -from [get_cells u_config.config_acknowledge*] -to [get_cells u_ring.u_acknowledge_sync.first_stage*]

# The 326 held bits stay stable from the request's rise until the
# synchronized acknowledge falls.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_ring.held_frame*] -to [get_clocks clk]
# The held bits do not change while the core samples them, so there is no hold to keep.
set_false_path -hold \
    -from [get_cells u_ring.held_frame*] -to [get_clocks clk]
