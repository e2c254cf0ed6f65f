# Ramie-OIS hand-off views of one corner: late and early Liberty, and at the slow corner the abstract LEF and the constraints as timed
set flow $::env(RAMIE_FLOW)
set corner $::env(RAMIE_CORNER)
set process [dict get {slow SS fast FF} $corner]
set views $flow/views
file mkdir $views

# One corner a session
# With both corners loaded, the fast model took the slow clock-to-output, which hides hold
# misses at the top. So each corner's libraries are read in a session of their own.
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner

foreach vt {L R SL} {
  read_liberty $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $library/$macro.lib
}

read_db $flow/6_final.odb
read_spef $flow/6_final.spef

# Constraints without the port drivers
# A driving cell on the ports would be counted into every arc of the model on top of the
# transition that the parent gives it (about 25 ps on the clock port), so set_driving_cell
# is skipped while the functional constraints are read. The written constraints have no
# drivers either, since the parent drives the ports.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
read_spef $flow/6_final.spef

if {$corner eq "slow"} {
  write_sdc -digits 4 $views/ramie_ois_func.sdc

  # Routing blockage over the whole block
  # The writer bloats each layer to the outline of its shapes, which leaves the strips between
  # the rows and the die edge open. The signal layers are closed over the whole die in this
  # session's copy of the database, which is not written back.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }

  # Supply pins on every M8 and M9 strap
  # pdngen pins only the layers that the grid's -pins option names, so any other strap on
  # M8 or M9 is added to the net's pin here.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [$block findBTerm [$net getName]]
    set pinned {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set added NULL
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getName] ni {M8 M9} || $shape in $pinned} continue
        if {$added eq "NULL"} {
          set added [odb::dbBPin_create $bterm]
          $added setPlacementStatus FIRM
        }
        odb::dbBox_create $added $layer {*}[lrange $shape 1 end]
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $views/ramie_ois.lef
  puts "VIEWS: $views/ramie_ois_func.sdc"
  puts "VIEWS: $views/ramie_ois.lef"
}

# The model holds the tree's insertion delay, so no source latency is added to it.
set_clock_latency -source 0 [all_clocks]
source $::env(RAMIE_ROOT)/scripts/timing_model.tcl
