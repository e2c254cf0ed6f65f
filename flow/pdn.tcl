# Ramie-OIS power grid: M1 and M2 rails, M8 and M9 straps, via stacks between
set database $::env(RAMIE_FLOW)/2_1_floorplan.odb
source $::env(RAMIE_ROOT)/flow/load.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# M9 covers two thirds of the core, SRAM groups included. The rails reach it through
# stacks two cuts wide, which keep M3 to M7 open for signals under the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# M8 straps over the rows
# M8 runs along the rails, so a strap sits on a rail of its own net: 0.32 um wide, on every
# third rail of each net (1.62 um), VDD and VSS 0.81 um apart. That rail's stacks pass through
# the strap and the other net's stacks pass 0.09 um beside it. The straps form a grid of their
# own, built after the stacks, because pdngen drops every stack of a grid that crosses a strap
# of that grid, whatever its net. A strap's cuts to M9 lie in two rows, 0.114 um either side
# of the rail, so that they clear the stack's own cuts on the rail even where the two arrays
# are centred apart, as at a rail that ends under an M9 strap.
define_pdn_grid -name core_m8 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_m8 -layer M8 -width 0.32 -spacing 0.49 -pitch 1.62 -offset 0.27
add_pdn_connect -grid core_m8 -layers {M8 M9} -cut_pitch {0.114 0.228}

# SRAM supply pins
# Their M4 pins run east to west under the M9 straps and are reached by via stacks two cuts
# wide, where an M9 strap crosses them. M4 to M8 stacks under M8 straps laid along the pins
# (run 20 and the first try of run 21) got pads as long as the pins on M5 to M7, 8 to 17 um,
# and detailed routing over the macros stalled at 186 violations on M6. So the M8 straps
# stop at the SRAMs' halos, and M9 alone covers the SRAM groups.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# M3 pads of the rail stacks
# The stacks' M3 pads come out 34 nm tall, so their sides are short edges, which the kit
# keeps 25 nm from a wire's side (M1.S.2, which holds for M3 too). The router holds only
# its 18 nm there. Each pad is drawn 38 nm tall, so that its sides are long edges, which
# need the 18 nm alone.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set pad_height [expr {round(0.038 * [$block getDbUnitsPerMicron])}]
set pads_grown 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pads [dict create]
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M3"} {
          continue
        }
        set bounds [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $pads "$x $y"]} {
          lassign [dict get $pads "$x $y"] x1 y1 x2 y2
          lassign $bounds a1 b1 a2 b2
          set bounds [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        }
        dict set pads "$x $y" $bounds
      }
    }
    dict for {place bounds} $pads {
      lassign $bounds x1 y1 x2 y2
      if {$y2 - $y1 >= $pad_height} {
        continue
      }
      set middle [expr {($y1 + $y2) / 2}]
      odb::dbSBox_create $swire $m3 $x1 [expr {$middle - $pad_height / 2}] $x2 [expr {$middle + $pad_height / 2}] NONE
      incr pads_grown
    }
  }
}
puts "PDN: $pads_grown M3 pads grown to [expr {$pad_height / double([$block getDbUnitsPerMicron])}] um"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RAMIE_FLOW)/2_2_pdn.odb
