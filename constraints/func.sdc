# =============================================================================
# func.sdc
# Functional mode constraints, ps and fF
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1162.8 [get_ports core_clk]
create_clock -name host_clk -period 2000.0 [get_ports host_clk]

set_clock_uncertainty -setup 35.0 [get_clocks core_clk]
set_clock_uncertainty -hold  10.0 [get_clocks core_clk]
set_clock_uncertainty -setup 60.0 [get_clocks host_clk]
set_clock_uncertainty -hold  10.0 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories with a typical view only
# One lib cell at a time, because an empty list would make the derate global.
foreach memory [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}] {
    set_timing_derate -early 0.90 -cell_delay $memory
    set_timing_derate -late  1.10 -cell_delay $memory
}

# =============================================================================
# Mode
# =============================================================================
# Functional mode: scan muxes select the data input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

# =============================================================================
# Drivers and loads
# =============================================================================
# Timing views are written with TIMING_VIEW=1 and no drivers, because write_timing_model
# would add the clock driver's delay to every arc and show hold better than it is.
if {![info exists ::env(TIMING_VIEW)] || $::env(TIMING_VIEW) != 1} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk interfaces
# =============================================================================
set outside [at_mean_arrival core_clk]

# Counter events
set inputs  [get_ports {counter_event_data[*] counter_event_valid}]
set outputs [get_ports counter_event_ready]
set_input_delay  {*}$outside -max 580.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 580.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# Network acks
set inputs  [get_ports {ack_data[*] ack_valid}]
set outputs [get_ports ack_ready]
set_input_delay  {*}$outside -max 580.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 580.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# Transmit ports
set inputs  [get_ports {tx0_ready tx1_ready}]
set outputs [get_ports {tx0_data[*] tx0_valid tx1_data[*] tx1_valid}]
set_input_delay  {*}$outside -max 465.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 465.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# Scan chains 0 to 13 and the scan enable
# Scan ports carry no data in this mode. They keep 30% of the period outside,
# the share that they have in shift mode, so that a flow run with the scan
# enable left free repairs the chains at this period.
set inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                        scan_enable}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                        scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$outside -max 348.84 $inputs
set_input_delay  {*}$outside -min   0.0  $inputs
set_output_delay {*}$outside -max 348.84 $outputs
set_output_delay {*}$outside -min   0.0  $outputs

# =============================================================================
# host_clk interfaces
# =============================================================================
set outside [at_mean_arrival host_clk]

# Host commands
set inputs  [get_ports {host_cmd_tdata[*] host_cmd_tvalid host_cmd_tlast}]
set outputs [get_ports host_cmd_tready]
set_input_delay  {*}$outside -max 800.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 800.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# Host events
set inputs  [get_ports host_event_tready]
set outputs [get_ports {host_event_tdata[*] host_event_tvalid}]
set_input_delay  {*}$outside -max 800.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 800.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# Scan chains 14 and 15
set inputs  [get_ports {scan_in[14] scan_in[15]}]
set outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$outside -max 600.0 $inputs
set_input_delay  {*}$outside -min   0.0 $inputs
set_output_delay {*}$outside -max 600.0 $outputs
set_output_delay {*}$outside -min   0.0 $outputs

# =============================================================================
# Clock-domain crossings
# =============================================================================
# The clocks are asynchronous. Gray pointers, FIFO words and synchronizer
# inputs between them are bounded by the shorter period, 1162.8 ps, counted
# from the launching clock pin. A pointer then moves at most one step per
# core cycle at the far side, and its bits cannot pass each other.
set crossing_bound 1162.8

# Core to host crossings, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Core to host crossings, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Host to core crossings, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Host to core crossings, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# =============================================================================
# Asynchronous resets
# =============================================================================
# Each reset enters a synchronizer in its own domain. Its input delay is 0, so
# the bound below covers the wire from the pin, and one period of the domain
# lets a release reach the first stage within one cycle.
set_input_delay 0.0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
set_input_delay 0.0 {*}[at_mean_arrival host_clk] [get_ports host_rst_n]

# core_rst_n reaches the core reset synchronizer within one core period
set_max_delay 1162.8 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# host_rst_n reaches the host reset synchronizer within one host period
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports host_rst_n]
# host_rst_n is asynchronous, no hold check
set_false_path -hold -from [get_ports host_rst_n]
