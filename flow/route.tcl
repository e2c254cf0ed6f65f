# Ramie-OIS routing: global route, repair on routed estimates, antennas, detailed route
set flow $::env(RAMIE_FLOW)
set database $flow/4_2_cts_repair.odb
source $::env(RAMIE_ROOT)/flow/load.tcl

set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_thread_count $::env(RAMIE_THREADS)
set reports $flow/reports
file mkdir $reports

proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

# Routing layers
# Signals and clocks stay on M7 and below, because M8 and M9 carry the supplies.
# M1 holds the cell pins and is reached only for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# A trial at 0.25 on every layer had no overflow and 38% use on M2, the fullest layer.
# M2 and M3 are reduced further, which moves longer nets up and leaves more of the
# lower tracks to pin access, where ASAP7's detailed routing spends its time.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Global route, before repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics
# Each repair runs on the finished global route and only the legalization sits between
# the incremental brackets. With a repair inside them, GRT-0229 stopped the run on an
# underflowed edge usage.
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Run 9 lost 4 ps of setup between these estimates and extraction, so setup keeps a
# margin. Hold is repaired to sign-off's own bar with the delay cells, as after the tree,
# and the ECO stage repairs what extraction then finds (7 ps of hold in run 9).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt -verbose

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.txt

estimate_parasitics -global_routing
report_to 5_1_grt_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 5_1_grt_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
puts "Global route, after repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -corner slow -path_delay max -format slack_only -digits 1
report_checks -corner fast -path_delay min -format slack_only -digits 1
write_db $flow/5_1_grt.odb

# Detailed route
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports/5_2_antennas.txt
write_db $flow/5_route.odb
report_design_area
