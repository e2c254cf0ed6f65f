# Ramie-OIS functional mode, in ps and fF

# Clocks
set compute_period 909
set register_period 5000
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan held off
# Shift and test muxes are idle in functional mode, so scan_en and test_mode are tied by case analysis.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {coord_* line_ready line_identity}]
set_load 10 [get_ports {gyro_ready hall_ready act_valid act_data* reg_ack reg_rdata* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.05 -cell_check

# The SRAMs have only a typical view, so their arcs carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

source /opt/signoff/sdc.tcl

# Coordinate stream and line timing
set compute [at_mean_arrival clk]
set_output_delay {*}$compute -max 360 [get_ports {coord_*}]
set_output_delay {*}$compute -min 0 [get_ports {coord_*}]
set_input_delay {*}$compute -max 410 [get_ports {line_blank line_row* line_start}]
set_input_delay {*}$compute -min 0 [get_ports {line_blank line_row* line_start}]
set_output_delay {*}$compute -max 410 [get_ports {line_ready line_identity}]
set_output_delay {*}$compute -min 0 [get_ports {line_ready line_identity}]

# Gyro, Hall and actuator streams
set stream_inputs [get_ports {gyro_valid gyro_data* hall_valid hall_data* act_ready}]
set stream_outputs [get_ports {gyro_ready hall_ready act_valid act_data*}]
set_input_delay {*}$compute -max 500 $stream_inputs
set_input_delay {*}$compute -min 0 $stream_inputs
set_output_delay {*}$compute -max 500 $stream_outputs
set_output_delay {*}$compute -min 0 $stream_outputs

# Scan and test ports
# The register clock's flops form the last chain, so that chain's ports are timed on reg_clk.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set compute_scan_inputs [list scan_en test_mode]
set compute_scan_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend compute_scan_inputs "scan_in\[$chain\]"
  lappend compute_scan_outputs "scan_out\[$chain\]"
}
set test_budget [expr {0.4 * $compute_period}]
set_input_delay {*}$compute -max $test_budget [get_ports $compute_scan_inputs]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_inputs]
set_output_delay {*}$compute -max $test_budget [get_ports $compute_scan_outputs]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_outputs]

# Register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports [list reg_req reg_we reg_addr* reg_wdata*]]
set register_outputs [get_ports [list reg_ack reg_rdata*]]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
set register_scan_budget [expr {0.4 * $register_period}]
set_input_delay {*}$register -max $register_scan_budget [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$register -max $register_scan_budget [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$last_chain\]"]

# Register-port crossings
# The request and acknowledge pass two-flop synchronizers and the address and data are held under them,
# so only the wire and cell delay between the clocks is bounded, to one compute cycle, and hold is not checked.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert at the pin with no clock and are released through a synchronizer in each domain they reach,
# so the pin's paths are bounded to one compute cycle and have no hold check.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
