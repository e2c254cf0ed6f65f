# Ramie-OIS scan mode, in ps and fF

# Clocks
set test_period 10000
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name reg_clk -period $test_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test mode
# Test mode is held for the whole session, while scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Ports on the compute clock
# The register clock's flops form the last chain, so that chain's ports are timed on reg_clk.
set port_budget [expr {0.4 * $test_period}]
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set compute_inputs [list line_blank line_row* line_start gyro_valid gyro_data* hall_valid hall_data* act_ready scan_en]
set compute_outputs [list coord_* line_ready line_identity gyro_ready hall_ready act_valid act_data*]
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend compute_inputs "scan_in\[$chain\]"
  lappend compute_outputs "scan_out\[$chain\]"
}
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max $port_budget [get_ports $compute_inputs]
set_input_delay {*}$compute -min 0 [get_ports $compute_inputs]
set_output_delay {*}$compute -max $port_budget [get_ports $compute_outputs]
set_output_delay {*}$compute -min 0 [get_ports $compute_outputs]

# Ports on the register clock
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports [list reg_req reg_we reg_addr* reg_wdata* "scan_in\[$last_chain\]"]]
set register_outputs [get_ports [list reg_ack reg_rdata* "scan_out\[$last_chain\]"]]
set_input_delay {*}$register -max $port_budget $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $port_budget $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Register-port crossings
# Capture still crosses between the two functional domains through their synchronizers, so the paths from
# the registers of one clock to those of the other keep the functional bound of one compute cycle, and
# between the clocks no hold is checked, as the tester's two clocks need not be aligned. The bound names
# the registers, not the clocks: scan_en enters the flops of both domains and is timed at its port budget
# within the test period, which a bound from the compute clock would cut to one compute cycle.
set compute_registers [all_registers -clock clk]
set register_registers [all_registers -clock reg_clk]
set_max_delay 909 -ignore_clock_latency -from $register_registers -to $compute_registers
set_max_delay 909 -ignore_clock_latency -from $compute_registers -to $register_registers
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert at the pin with no clock, so the pin's paths are bounded to one compute cycle with no hold check.
# In test mode the pins also reach the outputs through the outputs' reset terms (a valid or last flag is held low
# in reset), which functional mode takes from the synchronizer's flop. The tester moves a reset pin only between
# patterns and never strobes an output in the same test cycle, so those paths are not timed.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
