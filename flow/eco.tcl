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

proc centroid {pins} {
  set micron [$::block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins] / $micron}] [expr {$sum_y / [llength $pins] / $micron}]]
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

# Port registers
set port_inputs [get_ports {gyro_valid gyro_data* hall_valid hall_data* act_ready line_blank line_row* line_start scan_in* rst_n}]
set port_outputs [get_ports {gyro_ready hall_ready act_valid act_data* coord_* line_ready line_identity scan_out*}]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [[get_property $path endpoint] instance]
}
foreach path [find_timing_paths -to $port_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    lappend port_registers [$start instance]
  }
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
# The buffers go in ahead of the flavors below, which then time the tree with them. Their
# new nets have no wires until the reroute, which the flavors' margin covers, and the
# timer's objects are looked up afresh after the insertion (pins kept across insert_buffer
# crashed run 16).
# A group has at most a few registers close together, so a BUFx6f serves, at half the
# internal power of the BUFx12f of earlier runs: on the always-on branch one of those drew
# 7.6 uW at idle in run 38.
set slew_count 0
dict for {name pins} $late_pins {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins -location [centroid $pins] \
    -buffer_name clock_slew_$slew_count -net_name clock_slew_$slew_count
  puts "ECO: [llength $pins] clock pins of $name over $slew_limit ps get clock_slew_$slew_count"
  incr slew_count
}

source $::env(RAMIE_ROOT)/flow/clock_flavors.tcl
# A flavor swap keeps the footprint and every wire, so only resized and new cells count as changed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $clock_flavor_resized $name]} {
    dict set before $name [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Port registers toward the mean
# Port budgets count from the mean clock arrival, and a port register may stand at most
# 5% of the period from it. The always-on servo leaf reached 46 ps early at SS in run 13,
# so port registers more than 36 ps early get a clock buffer of their own, one for each
# leaf net, which moves them about 20 ps later.
set mean [mean_clock_arrival clk slow]
set early_limit 36.0
set early_pins {}
set checked {}
foreach inst $port_registers {
  set name [get_full_name $inst]
  if {[dict exists $checked $name] || [string match ICG* [get_property $inst ref_name]]} continue
  dict set checked $name 1
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} continue
    set offset [expr {[sta::time_sta_ui [dict get $arrivals clk slow]] - $mean}]
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {$offset < -$early_limit && ![string match clock_slew_* $net_name]} {
      dict lappend early_pins $net_name $pin
      puts "ECO: port register $name at [format %.1f $offset] ps from the mean"
    }
  }
}
puts "ECO: [dict size $checked] port registers, mean arrival [format %.1f $mean] ps at SS"

# The port buffers go in once every port register is measured.
set early_count 0
dict for {name pins} $early_pins {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [centroid $pins] \
    -buffer_name clock_port_$early_count -net_name clock_port_$early_count
  incr early_count
}

# Tie cells one a load
# repair_design leaves tie nets alone, and the reset synchronizers' inputs, on one tie net
# with four other loads, reached 338 ps of slew against 320 ps in run 26 after routing.
# Every load of a shared tie net beyond the first gets a tie cell of its own beside it.
set shared_ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  # A spare group shares its tie by design, and only a metal change rewires it.
  if {[lsearch -not -glob [lmap iterm $loads {[$iterm getInst] getName}] spare_*] < 0} {
    continue
  }
  if {[llength $loads] > 1} {
    lappend shared_ties [list $inst $loads]
  }
}
set tie_nets {}
set tie_count 0
foreach entry $shared_ties {
  lassign $entry inst loads
  set net [[$inst getFirstOutput] getNet]
  dict set tie_nets [$net getName] $net
  foreach iterm [lrange $loads 1 end] {
    set tie [odb::dbInst_create $block [$inst getMaster] tie_split_$tie_count]
    set tie_net [odb::dbNet_create $block tie_split_${tie_count}_out]
    [$tie getFirstOutput] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lassign [$iterm getAvgXY] found x y
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    incr tie_count
  }
}
puts "ECO: [dict size $tie_nets] shared tie nets, $tie_count tie cells added"

# Constraints again
# The reference registers are chosen anew for the changed clocks. With both corners
# loaded, the register nearest the mean at both is up to 9 ps off the slow corner's own
# mean, which sign-off uses for setup, so setup repair keeps a margin of 12 ps.
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]
read_parasitics

# Repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 12 -verbose
# Hold gets the delay cells as in the repair after the tree. Its margin of 2 ps is left
# for the reroute of the changed nets, which comes after the repair.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -verbose
set_dont_use $delay_cells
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
source $::env(RAMIE_ROOT)/flow/eco_reroute.tcl
reroute $before [dict merge $tie_nets $clock_flavor_nets] 1

report_to 5_3_eco_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 5_3_eco_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 5_3_eco_electrical.txt { report_check_types -max_slew -max_capacitance -violators }
