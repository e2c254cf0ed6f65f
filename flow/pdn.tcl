# Ramie-OIS power grid: M1 and M2 rails, M9 straps, via stacks between
set database $::env(RAMIE_FLOW)/2_1_floorplan.odb
source $::env(RAMIE_ROOT)/flow/load.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 covers two thirds of the core, SRAM groups included. The rails reach it through
# stacks two cuts wide, which keep M3 to M7 open for signals under the straps.
# M8 runs parallel to the rails and to the SRAM supply pins, so a wide M8 strap would
# cut off every rail and pin of the other net beneath it, and the grid leaves M8 out.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# SRAM supply pins
# Their M4 pins run east to west under the M9 straps and are reached by via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RAMIE_FLOW)/2_2_pdn.odb
