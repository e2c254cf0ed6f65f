# Ramie-OIS ECO on the routed database: repair on extracted parasitics, then reroute what changed
set flow $::env(RAMIE_FLOW)
set database $flow/5_route.odb
source $::env(RAMIE_ROOT)/flow/load.tcl
set_thread_count $::env(RAMIE_THREADS)
set reports $flow/reports
file mkdir $reports
set block [ord::get_db_block]

proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

# Extraction
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/5_3_eco_start.spef

proc read_parasitics {} {
  read_spef -corner slow $::flow/5_3_eco_start.spef
  read_spef -corner fast $::flow/5_3_eco_start.spef
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]
read_parasitics

puts "ECO: routed, extracted"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_start_electrical.txt

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock pins over the slew bar
# A few leaf buffers of the tree stand far from their registers (50 um in run 10), and
# those clock pins missed the 60 ps bar at TT, where slew is wire-bound and reads within
# 2 ps of SS. Each such group of pins gets a buffer of its own at its centroid, and the
# repair below takes up the 15 to 20 ps that this adds to their clock.
set slew_limit 55.0
set late_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend late_pins [[$iterm getNet] getName] $pin
  }
}
set slew_count 0
set micron [$block getDbUnitsPerMicron]
dict for {name pins} $late_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins] / $micron}] [expr {$sum_y / [llength $pins] / $micron}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name clock_slew_$slew_count -net_name clock_slew_$slew_count
  puts "ECO: [llength $pins] clock pins of $name over $slew_limit ps get clock_slew_$slew_count"
  incr slew_count
}

# Repair
# Margins as at global route, then legalization of what changed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "ECO: $changed cells new, moved or resized"

# Reroute
# The routed database keeps no guides, so an incremental route left most nets without
# them and the detailed router stopped on thousands of unvisited pins. Every signal
# wire is removed and the whole design routed again from a new global route, with the
# route stage's layer adjustments.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 30 -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.txt
write_db $flow/5_3_eco.odb

# Timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/5_3_eco.spef
read_spef -corner slow $flow/5_3_eco.spef
read_spef -corner fast $flow/5_3_eco.spef
puts "ECO: rerouted, extracted"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_to 5_3_eco_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 5_3_eco_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 5_3_eco_electrical.txt { report_check_types -max_slew -max_capacitance -violators }
