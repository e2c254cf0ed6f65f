# Ramie-OIS leakage recovery on the routed database: higher threshold flavors where the slack allows
set flow $::env(RAMIE_FLOW)
set database $flow/5_3_eco.odb
source $::env(RAMIE_ROOT)/flow/load.tcl
set_thread_count $::env(RAMIE_THREADS)
set reports $flow/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

# The compute and register clocks share no period, which find_timing_paths repeats on every call.
suppress_message STA 1010

proc report_to {name script} {
  sta::redirect_file_begin $::reports/$name
  uplevel 1 $script
  sta::redirect_file_end
}

# Parasitics and constraints
read_spef -corner slow $flow/5_3_eco.spef
read_spef -corner fast $flow/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]
read_spef -corner slow $flow/5_3_eco.spef
read_spef -corner fast $flow/5_3_eco.spef

# Leakage at SS
# Each cell's leakage_power group without a when condition is its mean over input states.
proc read_leakage {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit : "1pW"} $text]} {
    error "$path: leakage not in pW"
  }
  set leakage {}
  set cell ""
  set pattern {cell \(([A-Za-z0-9_]+)\)|leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;}
  foreach {match name value} [regexp -all -inline $pattern $text] {
    if {$name ne ""} {
      set cell $name
    } elseif {$cell ne ""} {
      dict set leakage $cell [expr {$value * 1e-3}]
    }
  }
  return $leakage
}

set leakage {}
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    set leakage [dict merge $leakage [read_leakage $library/asap7sc7p5t_$file]]
  }
}

# Flavor pairs
# A swap keeps every wire only where both masters have one size, site, pin set, pin shapes
# and obstructions, so each pair in use is compared before it is allowed.
source $::env(RAMIE_ROOT)/flow/footprint.tcl

# An SLVT cell may later take the LVT to RVT step too, so that pair is checked as well.
set names {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  lappend names $name
  if {[regexp {^(.*)_SL$} $name -> stem] && [$db findMaster ${stem}_L] ne "NULL"} {
    lappend names ${stem}_L
  }
}
set higher {}
foreach name [lsort -unique $names] {
  if {[string match TAPCELL* $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor]} continue
  set target [$db findMaster $stem[dict get {SL L L R} $flavor]]
  if {$target eq "NULL"} continue
  if {[footprint [$db findMaster $name]] ne [footprint $target]} {
    puts "Leakage: $name and [$target getName] differ in layout, not swapped"
    continue
  }
  dict set higher $name [$target getName]
}
dict for {name target} $higher {
  foreach master [list $name $target] {
    if {![dict exists $leakage $master]} {
      error "no SS leakage for $master"
    }
  }
}
puts "Leakage: [dict size $higher] flavor pairs checked"

# Clock network
# Traced from the clock ports through every cell up to the register clock pins, since the
# timer's is_clock flag leaves out the register clock's tree.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_nets {}
set clock_cells {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} continue
    dict set clock_nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[$pin is_top_level_port]} continue
      set cell [$pin instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $registers $cell_name] || [dict exists $clock_cells $cell_name]} continue
      dict set clock_cells $cell_name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          lappend next [$output net]
        }
      }
    }
  }
  set front $next
}
puts "Leakage: clock network of [dict size $clock_cells] cells and [dict size $clock_nets] nets"

# Cells that may change
# The clock network stays as built: its buffers, gates and delay cells, and every cell with
# a pin on it apart from a register's own clock pin. A register's flavor sets the load on
# its clock net, and so the clock edge at every sink of that net. A flop may therefore
# change only where its clock net feeds flops alone, which moves no edge further down the
# tree, and the checks below cover the flops that share the net.
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    dict set flops [get_full_name $cell] 1
  }
}

# The port delays are timed from the clock pins of reference registers, so the flops on
# those clock nets keep their flavor, or every port path would move with them.
write_sdc $reports/5_4_leakage_start.sdc
set channel [open $reports/5_4_leakage_start.sdc]
set constraints [read $channel]
close $channel
set leaf_nets {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
  dict set leaf_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 0
}
puts "Leakage: [dict size $leaf_nets] clock nets of reference registers kept"

proc flops_only {net} {
  set name [get_full_name $net]
  if {![dict exists $::leaf_nets $name]} {
    set only 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[$pin is_top_level_port] || ![dict exists $::flops [get_full_name [$pin instance]]]} {
        set only 0
      }
    }
    dict set ::leaf_nets $name $only
  }
  return [dict get $::leaf_nets $name]
}

set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {![dict exists $higher $master] || [string match ICG* $master] || [dict exists $clock_cells $name]} continue
  if {[string match clock_* $name] || [string match clkbuf_* $name] || [string match clkload* $name]} continue
  set pins {}
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    set net [$pin net]
    if {$net eq "NULL" || ![dict exists $clock_nets [get_full_name $net]]} {
      lappend pins $pin
    } elseif {![dict exists $flops $name] || ![get_property $pin is_register_clock] || ![flops_only $net]} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    dict set candidates $name [list [sta::sta_to_db_inst $cell] $pins]
  }
}
set flop_count 0
foreach name [dict keys $candidates] {
  if {[dict exists $flops $name]} {
    incr flop_count
  }
}
puts "Leakage: [dict size $candidates] cells may change, $flop_count of them flops"

# Cells as they stand
proc logic_cells {} {
  set counts {SL 0 L 0 R 0}
  set total 0.0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} continue
    dict incr counts $flavor
    set total [expr {$total + [dict get $::leakage $name]}]
  }
  return [list $counts [expr {$total * 1e-6}]]
}

proc leakage_power {} {
  set power [sta::design_power [sta::find_scene slow]]
  set result {}
  foreach {group index} {total 2 sequential 6 combinational 10 clock 14 macro 18} {
    lappend result $group [format %.3f [expr {[lindex $power $index] * 1e3}]]
  }
  return $result
}

# A spare flop's clock pin is tied low and has no finite arrival.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc worst_slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

set cells_before [logic_cells]
set power_before [leakage_power]
set arrivals_before [clock_arrivals]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
report_to 5_4_leakage_power_before.txt { report_power -corner slow }
puts "Leakage: before, [worst_slacks], $slew_before slew and $capacitance_before capacitance violations"

# Endpoints under the margins
# Paths from and to the ports keep the ECO's 12 ps of setup, since their budgets count
# from a reference register up to 9 ps off the slow corner's own mean. Paths between
# registers keep 6 ps, which covers the few ps between this extraction and sign-off's.
# Hold keeps the ECO's 2 ps. Both corners are checked, and an endpoint that is under its
# margin already may not get any worse.
set setup_margin 12.0
set register_margin 6.0
set hold_margin 2.0

# Each check: a name, the path delay, the margin and the paths it covers
set checks [list \
  registers max $register_margin {} \
  inputs max $setup_margin [list -from [all_inputs -no_clocks]] \
  outputs max $setup_margin [list -to [all_outputs]] \
  hold min $hold_margin {}]

proc short_paths {delay margin scope} {
  find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 {*}$scope
}

proc short_ends {delay margin scope} {
  set ends {}
  foreach end [short_paths $delay $margin $scope] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}


# Each endpoint that ends under its floor, with its deficit, the cells of its worst path with
# their delays, and the cells next to the path: every cell on a net of a path cell. Those
# move the path by their pin loads, by the slew that a side input passes on to the output,
# and, on the clock nets of the first and last cells, by the clock edges. Path objects do
# not outlive a timing update, so only names are kept.
proc violations {} {
  set found {}
  foreach {check delay margin scope} $::checks {
    set floors [dict get $::floors $check]
    foreach end [short_paths $delay $margin $scope] {
      set end_pin [get_property $end endpoint]
      set pin [get_full_name $end_pin]
      set slack [get_property $end slack]
      set floor $margin
      if {[dict exists $floors $pin]} {
        set floor [dict get $floors $pin]
      }
      if {$slack >= $floor} continue
      set cells {}
      set insts {}
      set previous ""
      foreach point [get_property $end points] {
        set point_pin [$point pin]
        set arrival [$point arrival]
        if {![$point_pin is_top_level_port]} {
          set inst [$point_pin instance]
          set name [get_full_name $inst]
          if {![dict exists $cells $name]} {
            dict set cells $name 0.0
            lappend insts $inst
          }
          if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
            dict set cells $name [sta::time_sta_ui [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      set neighbors {}
      foreach cell_pin [get_pins -of_objects $insts] {
        if {[$cell_pin net] eq "NULL"} continue
        foreach net_pin [get_pins -of_objects [$cell_pin net]] {
          set name [get_full_name [$net_pin instance]]
          if {![dict exists $cells $name]} {
            dict set neighbors $name 1
          }
        }
      }
      lappend found [list $delay $end_pin [expr {$floor - $slack}] $cells [dict keys $neighbors]]
    }
  }
  return $found
}

# Setup short of the margins, by faster flavors
# The ECO's repair times the nets of its new clock buffers without wires, and after its
# reroute a few paths can end short of their margin: one endpoint at -8.0 ps and one at
# +1.1 ps in run 39. Each cell on such a path with a faster flavor of the same footprint
# takes it (RVT to LVT, LVT to SLVT), the cells of most delay first, until a fifth of their
# delays covers the deficit, and the paths are timed again, up to eight times. A pass that
# takes hold below its margin, or below where it stood, at either corner is undone, and
# the phase stops there. What is still short then keeps its slack as a floor below.
proc faster_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavor]} {
    return ""
  }
  set target [$::db findMaster $stem[dict get {R L L SL} $flavor]]
  if {$target eq "NULL" || [footprint $master] ne [footprint $target]} {
    return ""
  }
  return $target
}

proc worst_hold {} {
  expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}
}

set floors [dict create registers {} inputs {} outputs {} hold {}]
set hold_start [worst_hold]
set setup_swaps {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set failing [lmap violation [violations] {expr {[lindex $violation 0] eq "max" ? $violation : [continue]}}]
  if {[llength $failing] == 0} break
  set pass_swaps {}
  foreach violation $failing {
    lassign $violation delay end_pin deficit cells neighbors
    set gain 0.0
    foreach entry [lsort -real -decreasing -index 1 [lmap {name cell_delay} $cells {list $name $cell_delay}]] {
      if {$gain >= $deficit} break
      lassign $entry name cell_delay
      if {![dict exists $candidates $name] || [dict exists $pass_swaps $name]} continue
      set inst [lindex [dict get $candidates $name] 0]
      set target [faster_master $inst]
      if {$target eq ""} continue
      dict set pass_swaps $name [list $inst [$inst getMaster]]
      $inst swapMaster $target
      set gain [expr {$gain + 0.2 * $cell_delay}]
    }
  }
  set hold_now [worst_hold]
  if {$hold_now < min($hold_margin, $hold_start)} {
    dict for {name entry} $pass_swaps {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "Leakage: setup pass %d undone, hold would be %.1f ps" $pass $hold_now]
    break
  }
  dict for {name entry} $pass_swaps {
    lappend setup_swaps [list $name [[lindex $entry 1] getName] [[[lindex $entry 0] getMaster] getName]]
  }
  puts [format "Leakage: setup pass %d, %d endpoints short, %d cells one flavor faster, %s" $pass [llength $failing] [dict size $pass_swaps] [worst_slacks]]
}
puts "Leakage: [llength $setup_swaps] cells made faster for setup"

set floors {}
foreach {check delay margin scope} $checks {
  dict set floors $check [short_ends $delay $margin $scope]
  puts "Leakage: [dict size [dict get $floors $check]] $check endpoints under $margin ps"
}

# Drivers of the pins over their slew or capacitance limit
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  return $drivers
}

proc swap {name master} {
  if {![[lindex [dict get $::candidates $name] 0] swapMaster [$::db findMaster $master]]} {
    error "$name: no swap to $master"
  }
}

# A swap that is undone returns the cell to its flavor before the round, and the cell is then
# left alone. Swapping back is taken to win 0.3 of the cell's present delay. A step makes the
# cell itself 1.23 (SLVT to LVT) or 1.37 (LVT to RVT) times slower at SS, and its slower edge
# slows the next cell too. On a setup path the swaps with the least saving go first until
# that covers the deficit. The swaps next to the path go too where that falls short, and on
# a hold path, and those in the endpoint's fan-in where neither is found. After four such
# checks every swap on or next to a failing path goes, and after six the whole round.
proc undo {name} {
  set swap [dict get $::round $name]
  swap $name [lindex $swap 0]
  dict unset ::round $name
  dict set ::frozen $name 1
  incr ::undone
}

# Rounds
# Every SLVT cell gets its chance before any LVT cell. At SS that step saves about six times
# the leakage of the next (NAND2xp5: 26.4, 4.1 and 0.6 nW) and slows a cell less (1.23
# against 1.37 times).
set schedule {}
foreach flavor {SL L} {
  foreach threshold {200 120 80 55 40 30 22 16 12 9} {
    lappend schedule $flavor $threshold
  }
}
set frozen {}
set swaps {}
foreach {flavor threshold} $schedule {
  set ranked {}
  dict for {name candidate} $candidates {
    if {[dict exists $frozen $name]} continue
    lassign $candidate inst pins
    set master [[$inst getMaster] getName]
    if {![dict exists $higher $master] || ![string match *_$flavor $master]} continue
    set worst 1e30
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    if {$worst <= $threshold} continue
    set target [dict get $higher $master]
    lappend ranked [list $name $master $target [expr {[dict get $leakage $master] - [dict get $leakage $target]}]]
  }
  set ranked [lsort -real -decreasing -index 3 $ranked]

  # A round goes in chunks, so that a chunk that must be undone whole costs only its own
  # swaps. In run 23 one round of 7,122 swaps was undone whole after six checks. Below
  # 80 ps of slack the swaps of a chunk of 1,000 met on the same paths, and in run 28 up
  # to 98% of them were undone, so those rounds go in smaller chunks.
  set chunk_size [expr {$threshold >= 120 ? 1000 : ($threshold >= 55 ? 300 : 150)}]
  for {set first 0} {$first < [llength $ranked]} {incr first $chunk_size} {
    set round {}
    foreach entry [lrange $ranked $first [expr {$first + $chunk_size - 1}]] {
      lassign $entry name master target saving
      swap $name $target
      dict set round $name [list $master $target $saving]
    }
    set swapped [dict size $round]
    set undone 0

    for {set pass 1} {1} {incr pass} {
      set failing [violations]
      set drivers {}
      if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $capacitance_before} {
        set drivers [electrical_drivers]
        if {[dict size $drivers] == 0} {
          dict set drivers "" 1
        }
      }
      if {[llength $failing] == 0 && [dict size $drivers] == 0} break
      if {$pass > 6} {
        if {$pass > 7} {
          error "round $flavor above $threshold ps still fails with every swap undone"
        }
        set first_end [expr {[llength $failing] > 0 ? [get_full_name [lindex $failing 0 1]] : "none"}]
        puts "Leakage: chunk undone whole, [llength $failing] endpoints under their floors (first $first_end), [dict size $drivers] electrical drivers"
        foreach name [dict keys $round] {
          undo $name
        }
        continue
      }

      foreach name [dict keys $drivers] {
        if {[dict exists $round $name]} {
          undo $name
        }
      }
      foreach violation $failing {
        lassign $violation delay end_pin deficit cells neighbors
        set on_path {}
        dict for {name cell_delay} $cells {
          if {[dict exists $round $name]} {
            lappend on_path [list $name [lindex [dict get $round $name] 2] $cell_delay]
          }
        }
        set recovered 0.0
        foreach entry [lsort -real -increasing -index 1 $on_path] {
          lassign $entry name saving cell_delay
          if {$delay eq "max" && $pass <= 4 && $recovered >= $deficit} break
          undo $name
          set recovered [expr {$recovered + 0.3 * $cell_delay}]
        }
        if {$recovered >= $deficit && $delay eq "max" && $pass <= 4} continue
        set near 0
        foreach name $neighbors {
          if {[dict exists $round $name]} {
            undo $name
            incr near
          }
        }
        if {[llength $on_path] + $near > 0} continue
        foreach cell [get_fanin -to $end_pin -flat -only_cells] {
          set name [get_full_name $cell]
          if {[dict exists $round $name]} {
            undo $name
          }
        }
      }
    }

    dict for {name swap} $round {
      lappend swaps [list $name {*}$swap]
    }
    puts [format "Leakage: %-2s above %3d ps, %5d swaps, %5d undone, %d checks, worst %s, %.0f s" \
      $flavor $threshold $swapped $undone $pass [worst_slacks] [expr {[clock seconds] - $start_time}]]
  }
}

# Results
set cells_after [logic_cells]
set power_after [leakage_power]
set moved 0.0
dict for {name arrival} [clock_arrivals] {
  if {![dict exists $arrivals_before $name]} {
    error "Leakage: $name has a clock arrival after recovery but had none before"
  }
  set change [expr {abs($arrival - [dict get $arrivals_before $name])}]
  if {$change > $moved} {
    set moved $change
  }
}

set saving 0.0
foreach swap $swaps {
  set saving [expr {$saving + [lindex $swap 3]}]
}
puts "Leakage: [llength $swaps] swaps kept, [format %.3f [expr {$saving * 1e-6}]] mW at SS by the Liberty figures"
foreach {label cells} [list before $cells_before after $cells_after] {
  lassign $cells counts total
  set all [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  puts [format "Leakage: %-6s SLVT %5d  LVT %5d  RVT %5d  SLVT share %.1f%%  Liberty leakage %.3f mW" $label \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $all}] $total]
}
puts "Leakage: report_power leakage at SS in mW, before $power_before"
puts "Leakage: report_power leakage at SS in mW, after  $power_after"
puts [format "Leakage: register clock arrivals moved by at most %.2f ps" $moved]
puts "Leakage: after, [worst_slacks], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -corner slow -path_delay max -format slack_only -digits 1
report_checks -corner fast -path_delay max -format slack_only -digits 1
report_checks -corner slow -path_delay min -format slack_only -digits 1
report_checks -corner fast -path_delay min -format slack_only -digits 1

set swap_file [open $reports/5_4_leakage_swaps.txt w]
foreach swap [lsort -index 0 $swaps] {
  puts $swap_file [join [lrange $swap 0 2] " "]
}
close $swap_file
report_to 5_4_leakage_setup.txt { report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
report_to 5_4_leakage_hold.txt { report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 }
report_to 5_4_leakage_electrical.txt { report_check_types -max_slew -max_capacitance -violators }
report_to 5_4_leakage_power_after.txt { report_power -corner slow }

write_db $flow/5_4_leakage.odb
puts "Leakage: [expr {[clock seconds] - $start_time}] s"
