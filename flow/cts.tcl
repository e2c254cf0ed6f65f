# Ramie-OIS clock tree: root gates, tree, SRAM clock pins and timing with propagated clocks
set flow $::env(RAMIE_FLOW)
set database $flow/3_place.odb
if {[info exists ::env(CTS_INPUT)]} {
  set database $::env(CTS_INPUT)
}
set output $flow/4_cts.odb
if {[info exists ::env(CTS_OUTPUT)]} {
  set output $::env(CTS_OUTPUT)
}
source $::env(RAMIE_ROOT)/flow/load.tcl
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Scan enable and test mode stay free as in placement, so the root and leaf gates
# keep both enables and the shift paths are repaired later.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_thread_count $::env(RAMIE_THREADS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file dirname $output]/reports
file mkdir $reports

# Root gates
# The three branch gates sit together at the die centre, where the trunk from the west clock pin ends.
# A gate the placer left within 10 um of the centre stays where it is.
set die [$block getDieArea]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach cell [get_cells u_gate_*] {
  set inst [$block findInst [get_full_name $cell]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} {
    error "CTS: [$inst getName] is no clock gate on clk"
  }
  lappend root_gates $inst
}
if {[llength $root_gates] != 3} {
  error "CTS: expected three root clock gates, found [llength $root_gates]"
}

set row_height [expr {round(0.27 * $micron)}]
set moved 0
foreach inst $root_gates offset {-1 0 1} {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($micron)}]
  puts [format "CTS: %s at %.1f um from the centre" [$inst getName] $distance]
  if {$distance > 10.0} {
    $inst setLocation $centre_x [expr {$centre_y + $offset * 2 * $row_height}]
    incr moved
  }
}
if {$moved} {
  detailed_placement
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, apart from the registers.
# Each SRAM clock pin is taken off its net here and joined afterwards to the leaf net of the
# nearest register on the same clock net, so it is balanced with the register tree.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set register_pins $iterm 1
  }
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found sram_x sram_y
    set nearest ""
    set best 1e30
    foreach other [$net getITerms] {
      if {![dict exists $register_pins $other]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      error "CTS: no register shares the clock net [$net getName] of [get_full_name $pin]"
    }
    lappend sram_pins [list $iterm [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $sram_pins] SRAM clock pins set aside"

# Tree
# The tree gets no non-default rule, because repair_timing on such a tree stops with ODB-0445.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

foreach entry $sram_pins {
  lassign $entry iterm register pin_name
  set net [[[$block findInst $register] findITerm $pin_name] getNet]
  puts "CTS: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$net getName] of $register"
  $iterm connect $net
}

detailed_placement
check_placement -verbose

# Timing with the tree
# Port budgets follow the mean register arrival once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $output

# Reports
proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

report_to 4_cts_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 4_cts_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 4_cts_skew.txt { report_clock_skew -digits 1 }
report_to 4_cts_cells.txt { report_cell_usage -verbose }
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
