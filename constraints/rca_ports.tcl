# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell $bus_driver -pin Y [get_ports {desc_tvalid desc_tdata* rec_tready}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# DESCRIPTOR BUS
set desc_inputs [get_ports {desc_tvalid desc_tdata*}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $desc_delay $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max $desc_delay [get_ports desc_tready]
set_output_delay {*}$outside -min 0 [get_ports desc_tready]

# RECORD BUS
set rec_outputs [get_ports {rec_tvalid rec_tdata*}]
set outside [at_mean_arrival $trace_clock]
set_input_delay {*}$outside -max $rec_delay [get_ports rec_tready]
set_input_delay {*}$outside -min 0 [get_ports rec_tready]
set_output_delay {*}$outside -max $rec_delay $rec_outputs
set_output_delay {*}$outside -min 0 $rec_outputs

# SCAN CHAINS
# Chains 0 to 14 are on the core tree and chain 15 on the trace tree. Each
# port gets 40% of its chain's clock period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival $core_clock]
set scan_delay [expr {0.4 * [get_property [get_clocks $core_clock] period]}]
set_input_delay {*}$outside -max $scan_delay $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_delay $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set trace_scan_in [get_ports {scan_in[15]}]
set trace_scan_out [get_ports {scan_out[15]}]
set outside [at_mean_arrival $trace_clock]
set scan_delay [expr {0.4 * [get_property [get_clocks $trace_clock] period]}]
set_input_delay {*}$outside -max $scan_delay $trace_scan_in
set_input_delay {*}$outside -min 0 $trace_scan_in
set_output_delay {*}$outside -max $scan_delay $trace_scan_out
set_output_delay {*}$outside -min 0 $trace_scan_out

# ASYNCHRONOUS INPUTS
# rate_sel and both resets have no clock outside the block. Each enters
# through a two-flop synchronizer, so its path is bounded in delay and its
# hold check is dropped.
set async_inputs [get_ports {rate_sel core_rst_n trc_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
