# Blonde-CFM functional mode

# Pixel clock
create_clock -name pclk -period 8.695 [get_ports pclk]

# Register clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# Margins and on-chip variation
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_en low, because the functional mode never shifts and every clock gate then follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the reset synchronizers and memory enables only leave their functional paths in test.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports in_*]

source /opt/signoff/sdc.tcl

# Fetch stream
set pixel_clock [at_mean_arrival pclk]
set fetch_inputs [get_ports {in_valid in_data* in_first in_frame in_last}]
set_input_delay {*}$pixel_clock -max 4.3 $fetch_inputs
set_input_delay {*}$pixel_clock -min 0.0 $fetch_inputs
set_output_delay {*}$pixel_clock -max 4.3 [get_ports in_ready]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports in_ready]

# Waveform engine stream
set_input_delay {*}$pixel_clock -max 3.1 [get_ports out_ready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports out_ready]
set waveform_outputs [get_ports {out_valid out_data* out_lane_valid* out_lane_first* out_frame}]
set_output_delay {*}$pixel_clock -max 3.1 $waveform_outputs
set_output_delay {*}$pixel_clock -min 0.0 $waveform_outputs

# Register port
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_clock -max 9.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_clock -max 9.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Scan chains
# Bound the scan inputs as asynchronous pins by one pixel clock period. The tester parks them in this mode, and scan_en keeps them out of every flop's data.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports scan_in*]
# Drop the hold check from the scan inputs, because they are parked in this mode.
set_false_path -hold -from [get_ports scan_in*]
# Bound the chain outputs by one pixel clock period, because nothing samples them in this mode.
set_max_delay -ignore_clock_latency 8.695 -to [get_ports scan_out*]
# Drop the hold check to the chain outputs, because nothing samples them in this mode.
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Bound the pixel reset pin to its synchronizer by one pixel clock period. Assertion is asynchronous, so only the wire counts.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports pclk_rst_n]
# Drop the removal check from the pixel reset pin, because its synchronizer retimes the release.
set_false_path -hold -from [get_ports pclk_rst_n]
# Bound the register reset pin to its synchronizer by one register clock period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports reg_rst_n]
# Drop the removal check from the register reset pin, because its synchronizer retimes the release.
set_false_path -hold -from [get_ports reg_rst_n]

# Configuration transfer
set transfer_copy [get_cells u_xfer.copy_*]
set shadows [get_cells {u_xfer.coefficients* u_xfer.phase0* u_xfer.row_step* u_xfer.gain* u_xfer.width*}]
# Bound the transfer copy to the shadows by one pixel clock period. The copy is stable from the request's rise until the acknowledge returns, and through a register reset, in which no update is performed, until the pixel side has seen the request fall. The shadows load at least two pixel clock cycles after the request reaches its synchronizer.
set_max_delay -ignore_clock_latency 8.695 -from $transfer_copy -to $shadows
# Drop the hold check on the transfer copy, because the copy holds for the whole handshake.
set_false_path -hold -from $transfer_copy -to $shadows

# Request synchronizer
set request_sync [get_pins u_xfer.u_req_sync.stage1_reg/D]
# Bound the request into its pixel-side synchronizer by one pixel clock period, so the copy always settles before the synchronized request.
set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_xfer.req_reg] -to $request_sync
# Drop the hold check into the request synchronizer, whose first stage may go metastable by design.
set_false_path -hold -from [get_cells u_xfer.req_reg] -to $request_sync

# Acknowledge and status synchronizers
set acknowledge_sync [get_pins u_xfer.u_ack_sync.stage1_reg/D]
set configured_sync [get_pins u_xfer.u_configured_sync.stage1_reg/D]
# Bound the acknowledge into its register-side synchronizer by one pixel clock period, to keep the handshake's turnaround.
set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_xfer.ack_reg] -to $acknowledge_sync
# Drop the hold check into the acknowledge synchronizer, whose first stage may go metastable by design.
set_false_path -hold -from [get_cells u_xfer.ack_reg] -to $acknowledge_sync
# Bound the configured flag into its register-side synchronizer by one pixel clock period.
set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_xfer.configured_reg] -to $configured_sync
# Drop the hold check into the configured flag's synchronizer, whose first stage may go metastable by design.
set_false_path -hold -from [get_cells u_xfer.configured_reg] -to $configured_sync
