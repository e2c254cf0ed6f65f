# Ramie-OIS placement: global placement, scan chains, pins, repair and legalization
set database $::env(RAMIE_FLOW)/2_2_pdn.odb
source $::env(RAMIE_ROOT)/flow/load.tcl
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Scan enable and test mode are left free in the flow (load.tcl says how), so that repair
# buffers their nets and the shift paths as well.
free_test_ports

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(RAMIE_ROOT)/flow/scan.tcl
set flow $::env(RAMIE_FLOW)
set reports $flow/reports
file mkdir $reports

# Routing layers
# Signals and clocks stay on M7 and below, because M8 and M9 carry the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree will run.
set_wire_rc -clock -layer M5
set_thread_count $::env(RAMIE_THREADS)
set density 0.60

# First placement without pins
global_placement -skip_io -density $density

# Scan chains by location
stitch_scan_chains

# Pins toward their cells
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 0.192
write_db $flow/3_1_place_skip_io.odb

# Timing-driven placement
# One timing pass at 30% overflow, where the placement has settled. Each pass rebuffers the
# whole netlist, about five minutes at this size, and a second pass did not fit the CI budget.
global_placement -timing_driven -density $density -timing_driven_net_reweight_overflow 30
write_db $flow/3_2_place_global.odb

# Spare cells
source $::env(RAMIE_ROOT)/flow/spares.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 15 -cap_margin 15
write_db $flow/3_3_resized.odb

# Legalization
detailed_placement

# Setup repair
# The RTL is judged at this stage, so the paths are repaired here as the tree stage
# will repair them, and the design is legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
# No mirroring pass: in runs 14 and 17, from identical inputs, it flipped one cell
# differently (_095901_, MX against R180), and global and detailed routing diverged from it.
detailed_placement
check_placement -verbose
write_db $flow/3_place.odb

# Reports
# Both corners stay loaded. Setup is reported at the slow corner and hold at the fast one.
proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

estimate_parasitics -placement
report_to 3_place_tns.txt { report_tns -digits 1 }
report_to 3_place_wns.txt { report_wns -digits 1 }
report_to 3_place_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 3_place_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 3_place_electrical.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_to 3_place_area.txt { report_design_area }
report_to 3_place_cells.txt { report_cell_usage -verbose }
report_tns -digits 1
report_wns -digits 1
