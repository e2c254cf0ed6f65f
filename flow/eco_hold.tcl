# Ramie-OIS second ECO round: hold that the first round's reroute left failing
set flow $::env(RAMIE_FLOW)
set database $flow/5_3_eco.odb
source $::env(RAMIE_ROOT)/flow/load.tcl
set_thread_count $::env(RAMIE_THREADS)
set reports $flow/reports
set block [ord::get_db_block]

# Extraction as in the first round
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X

read_spef -corner slow $flow/5_3_eco.spef
read_spef -corner fast $flow/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]
read_spef -corner slow $flow/5_3_eco.spef
read_spef -corner fast $flow/5_3_eco.spef

# The first round's repair times the nets of its new clock buffers without wires, so a
# leaf that got a slew buffer can come out several ps later than it saw. In run 29 that
# left hold at -8.9 ps on gyro input registers, so a second round follows in a session
# of its own on the first round's extraction.
set hold_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$hold_worst >= 0.0} {
  puts [format "ECO: hold at %.1f ps after the first round, no second round" $hold_worst]
  exit
}
puts [format "ECO: hold at %.1f ps after the first round, second round" $hold_worst]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

source $::env(RAMIE_ROOT)/flow/eco_reroute.tcl
reroute $before {} 2

proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

report_to 5_3_eco_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 5_3_eco_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 5_3_eco_electrical.txt { report_check_types -max_slew -max_capacitance -violators }
