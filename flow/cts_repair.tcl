# Ramie-OIS timing repair on the built tree
set flow $::env(RAMIE_FLOW)
set database $flow/4_cts.odb
source $::env(RAMIE_ROOT)/flow/load.tcl

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_thread_count $::env(RAMIE_THREADS)
estimate_parasitics -placement

# Constraints with the tree
# Port budgets count from the mean register arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Scan enable and test mode stay free, so that the shift paths get hold repair too.
free_test_ports
set_propagated_clock [all_clocks]

estimate_parasitics -placement
puts "Before repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Setup
repair_timing -setup -setup_margin 0 -verbose

# Hold at both corners
# Hold is repaired to what sign-off asks and no further, and the ECO stage takes up what
# extraction then finds. The kit's delay cells are barred with the other xp cells, but
# for hold one HB4xp67 (48 ps at FF) serves where BUFx2 took three, so they are freed
# for this step only. The first call can stop with RSZ-0064 while the SRAM inputs are
# still short, and a second call from the new netlist completes them.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -verbose
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $delay_cells

# Setup again
# The hold buffers cost a few ps on some setup paths.
repair_timing -setup -setup_margin 0 -verbose

# Legalization
# No mirroring pass: in runs 14 and 17, from identical inputs, it flipped one cell
# differently (_095901_, MX against R180), and global and detailed routing diverged from it.
detailed_placement
check_placement -verbose
write_db $flow/4_2_cts_repair.odb

# Reports
set reports $flow/reports
file mkdir $reports

proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

estimate_parasitics -placement
report_to 4_2_cts_repair_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 4_2_cts_repair_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 4_2_cts_repair_electrical.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_to 4_2_cts_repair_area.txt { report_design_area }
report_to 4_2_cts_repair_cells.txt { report_cell_usage -verbose }
puts "After repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
