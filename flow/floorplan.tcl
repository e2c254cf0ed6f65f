# Ramie-OIS floorplan: scan flops, outline, macros, pins and taps
set database $::env(RAMIE_FLOW)/1_synth.odb
source $::env(RAMIE_ROOT)/flow/load.tcl
source $::env(RAMIE_ROOT)/flow/scan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Scan flops
# The core is sized over the cells as they enter placement, so the scan flops go in first.
swap_scan_flops

# Outline
# 54% of the core holds the cells, the taps and the SRAMs, in a rectangle 1.5 wide to 1 tall.
set utilization 0.54
set aspect 1.5
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set width 0.0
set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $taps + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
  set taps [expr {$height / $row_height * ($width / $tap_distance + 1) * $tap_area}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "FLOORPLAN: cells %.0f um2, taps %.0f um2, macros %.0f um2, core at 54%% %.2f x %.2f um" \
  $cell_area $taps $macro_area $width $height]

# Frozen outline
# The outline was fixed at RTL freeze from the cells then, and the parent's floorplan
# holds the block at that size, so the utilization moves a little with the cells. The
# placed design is held to 54% within one point, as the floorplan check holds it.
set frozen_width 189.108
set frozen_height 126.09
set frozen_utilization [expr {100.0 * ($cell_area + $taps + $macro_area) / ($frozen_width * $frozen_height)}]
if {abs($frozen_utilization - 54.0) > 1.0} {
  error [format "FLOORPLAN: the cells fill %.1f%% of the frozen outline, more than one point off 54%%" $frozen_utilization]
}
set width $frozen_width
set height $frozen_height
puts [format "FLOORPLAN: frozen core %.2f x %.2f um at %.1f%%" $width $height $frozen_utilization]

# The margin carries the pins and is a whole number of sites and rows.
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set width [expr {[$core xMax] / double($micron) - $left}]

# Macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Every SRAM pin is on the west edge in M4. The origin sits on the 48 nm M4 track
# pitch, so the pins land on tracks, and x at or east of the request on the site grid.
# The result is the east edge.
proc place_sram {name x y orientation} {
  global left micron
  set x [expr {$left + ceil(($x - $left) / 0.054 - 1e-6) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getBBox] xMax] / double($micron)}]
}

set log_rams [macros_of fakeram_256x128]
set mesh_rams [macros_of fakeram7_256x32]
set warp_ram [macros_of fakeregfile_64x64]
if {[llength $log_rams] != 2 || [llength $mesh_rams] != 4 || [llength $warp_ram] != 1} {
  error "FLOORPLAN: expected 2 log, 4 mesh and 1 warp-line SRAMs"
}

# Position log, back to back against the north edge of the west region
set log_width 16.72
set log_height 84.0
set log_x [expr {$left + (0.3 * $width - 2 * $log_width) / 2}]
set log_y [expr {floor(($top - $log_height) / 0.048) * 0.048}]
set log_east [place_sram [lindex $log_rams 0] $log_x $log_y R0]
place_sram [lindex $log_rams 1] $log_east $log_y MY

# Mesh banks, one stacked pair each side of the grid logic against the south edge
set mesh_width 8.36
set mesh_height 42.0
# A stacked pair stands 0.96 um apart: abutted, the M4 shapes along the two edges broke
# the deck's M4 spacing at the pin columns.
set mesh_gap 0.96
set mesh_y [expr {ceil($bottom / 0.048) * 0.048}]
set upper_y [expr {$mesh_y + $mesh_height + $mesh_gap}]
set west_x [expr {$left + 0.3 * $width}]
set east_x [expr {$left + 0.6 * $width - $mesh_width}]
place_sram [lindex $mesh_rams 0] $west_x $mesh_y MY
place_sram [lindex $mesh_rams 1] $west_x $upper_y MY
place_sram [lindex $mesh_rams 2] $east_x $mesh_y R0
place_sram [lindex $mesh_rams 3] $east_x $upper_y R0

# Warp line on the grid's east side against the north edge, pins toward the lanes
set warp_height 28.0
place_sram [lindex $warp_ram 0] $east_x [expr {floor(($top - $warp_height) / 0.048) * 0.048}] MY

# Pins
# Coordinates and line timing face the resampler on the east edge, all else the fabric on the west.
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match coord_* $name] || [string match line_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
# The compute clock enters at the middle of the west edge, the shortest way to the
# root gates near the centre of the die. Its pin keeps the minimum M4 width, because
# the kit bars an M4 shape whose height is an even multiple of it (M4.W.3).
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
set west_pins [lsearch -all -inline -not -exact $west_pins clk]
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 0.192

# Taps, with rows cut 2 um clear of every SRAM
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

write_db $::env(RAMIE_FLOW)/2_1_floorplan.odb
