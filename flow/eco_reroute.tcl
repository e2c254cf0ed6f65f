# Reroute of the nets that an ECO round changed
# A detailed route on a database that keeps its wires routes every net again over them.
# So the nets of new, moved and resized cells lose their wires and get a global route of
# their own, every other net keeps the guides of the route stage, and the detailed route
# then starts from no wires and those guides, which keeps most nets where they were.
proc reroute {before extra_nets round} {
  set touched $extra_nets
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: round $round, [dict size $touched] nets touched"

  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -congestion_iterations 30 -congestion_report_file $::reports/5_3_eco_congestion_$round.rpt -verbose

  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route \
    -output_drc $::reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $::reports/5_3_eco_antennas.txt

  # The database is written straight after the router, because extract_parasitics drops
  # the router's patches (the sign-off command's layout notes, routing section). Runs 30
  # and 31 wrote it after extraction and lost them: thousands of M2 minimum-area and V1
  # enclosure markers that the router had not reported.
  write_db $::flow/5_3_eco.odb

  # Timing after the reroute
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::flow/5_3_eco.spef
  read_spef -corner slow $::flow/5_3_eco.spef
  read_spef -corner fast $::flow/5_3_eco.spef
  read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
  free_test_ports
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::flow/5_3_eco.spef
  read_spef -corner fast $::flow/5_3_eco.spef
  puts "ECO: round $round rerouted, extracted"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

