# Ramie-OIS clock tree: trunk, root gates, branch trees, SRAM clock buffers and balancing
set flow $::env(RAMIE_FLOW)
set database $flow/3_place.odb
if {[info exists ::env(CTS_INPUT)]} {
  set database $::env(CTS_INPUT)
}
set output_database $flow/4_cts.odb
if {[info exists ::env(CTS_OUTPUT)]} {
  set output_database $::env(CTS_OUTPUT)
}
source $::env(RAMIE_ROOT)/flow/load.tcl
source $::env(RAMIE_ROOT)/flow/scan.tcl
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Scan enable and test mode stay free as in placement, so the root and leaf gates
# keep both enables and the shift paths are repaired later.
free_test_ports

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_thread_count $::env(RAMIE_THREADS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file dirname $output_database]/reports
file mkdir $reports

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "CTS: no master $name"
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer from input net to a new output net, placed at x y in DBU
proc new_buffer {name cell input x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # The net takes a name of its own, since a netlist cannot hold a wire and a cell of one name.
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $inst
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Clock gates
# Every compute gate, tree buffer and trunk buffer is SLVT, and the gates get a stronger
# drive. In LVT the eleven stages from the pin to the latest flop took 420 ps, against a
# cap of 350. The root gates drive a branch tree from the die centre, and the leaf gates
# a local tree, so the gate delay counts twice on most register paths.
set root_gate_cell ICGx8DC_ASAP7_75t_SL
set leaf_gate_cell ICGx4_ASAP7_75t_SL
set port_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach cell [get_cells u_gate_*] {
  set inst [$block findInst [get_full_name $cell]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $port_net} {
    error "CTS: [$inst getName] is no clock gate on clk"
  }
  if {[string match u_gate_control* [$inst getName]]} {
    set control_gate $inst
  } else {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3 || ![info exists control_gate]} {
  error "CTS: expected the control gate and three root gates at the centre, found [llength $root_gates] and [info exists control_gate]"
}
set all_root_gates [concat [list $control_gate] $root_gates]

set leaf_gates {}
foreach net [concat [list $port_net] [lmap gate $all_root_gates {[$gate findITerm GCLK] getNet}]] {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [lsearch -exact $all_root_gates $inst] < 0} {
      lappend leaf_gates $inst
    }
  }
}
foreach inst $all_root_gates {
  $inst swapMaster [master $root_gate_cell]
}
foreach inst $leaf_gates {
  $inst swapMaster [master $leaf_gate_cell]
}
puts "CTS: [llength $all_root_gates] root gates as $root_gate_cell, [llength $leaf_gates] leaf gates as $leaf_gate_cell"

# Leaf gate clones by location
# Synthesis gives one gate to each enable, however far its registers lie apart. In run 24
# one residual gate drove 281 registers over 116 by 59 um through three buffer levels, and
# its long branch wires set the latest sink: 22 ps later after routing than the placement
# estimate. A gate whose registers span more than 60 um (width plus height), or number
# more than 150, is split in halves across its longer side until every part fits, and each
# part gets its own copy of the gate, on the same clock and enables, at its centroid.
set clone_span [expr {60.0 * $micron}]
set clone_sinks 150
set clone_least 16

proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_by_location {iterms} {
  lassign [span_of $iterms] width height
  set count [llength $iterms]
  if {($width + $height <= $::clone_span && $count <= $::clone_sinks) || $count < 2 * $::clone_least} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap iterm $iterms {
    set position [$iterm getAvgXY]
    list [lindex $position $axis] [$iterm getId] $iterm
  }]
  set ordered [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {$count / 2}]
  concat [split_by_location [lrange $ordered 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $ordered $half end]]
}

set clone_count 0
set cloned_gates 0
foreach gate $leaf_gates {
  set registers [loads [[$gate findITerm GCLK] getNet]]
  set macros [lmap iterm $registers {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]
  if {[llength $registers] == 0 || [llength $macros] > 0} {
    continue
  }
  set parts [split_by_location $registers]
  if {[llength $parts] == 1} {
    continue
  }
  incr cloned_gates
  lassign [centroid [lindex $parts 0]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] leaf_gate_clone_$clone_count]
    incr clone_count
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set clone_output [new_net [$clone getName]_out]
    [$clone findITerm GCLK] connect $clone_output
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $clone_output
    }
    lassign [centroid $part] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    lappend leaf_gates $clone
  }
}
puts "CTS: $cloned_gates leaf gates split by location into $clone_count more copies"

# Root gates
# The three branch gates sit together at the die centre, where the trunk ends.
set die [$block getDieArea]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]
set row_height [expr {round(0.27 * $micron)}]
foreach inst $root_gates offset {-2 0 2} {
  $inst setLocation $centre_x [expr {$centre_y + $offset * $row_height}]
}

# Trunk
# A strong buffer right at the pin keeps the port's BUFx2 driving cell lightly loaded.
# One more, 4 um short of the centre, drives the root gates. A third stage at the middle
# cost about 31 ps against the 20 ps that the 47 um of M5 wire it saves would take.
set trunk_cell BUFx16f_ASAP7_75t_SL
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set trunk_start_x [expr {[$core xMin] + round(1.0 * $micron)}]
set trunk_end_x [expr {$centre_x - round(4.0 * $micron)}]
set sinks [loads $port_net]
set trunk [new_buffer clock_trunk_0 $trunk_cell $port_net $trunk_start_x $pin_y]
foreach iterm $sinks {
  $iterm disconnect
}
set trunk [new_buffer clock_trunk_1 $trunk_cell [[$trunk findITerm Y] getNet] $trunk_end_x $centre_y]
set trunk_net [[$trunk findITerm Y] getNet]
foreach inst $root_gates {
  [$inst findITerm CLK] connect $trunk_net
}

# West trunk
# The control and always-on branches load the west third, so they have a trunk of their
# own from the clock pin. Fed from the end of the trunk at the die centre (run 17), the
# clock crossed the die twice and this side set the latest sink. Fed from the first trunk
# buffer, it slowed the trunk by 20 ps. Its buffer is smaller than the trunk's, since both
# load the port's driver.
set west [new_buffer clock_west BUFx8_ASAP7_75t_SL $port_net $trunk_start_x [expr {$pin_y + 4 * $row_height}]]
set west_net [[$west findITerm Y] getNet]

# Control gate at the centroid of its loads
lassign [centroid [loads [[$control_gate findITerm GCLK] getNet]]] x y
$control_gate setLocation [expr {round($x)}] [expr {round($y)}]
[$control_gate findITerm CLK] connect $west_net

# Always-on tap
set always_on_sinks {}
foreach iterm $sinks {
  if {[lsearch -exact $all_root_gates [$iterm getInst]] < 0} {
    lappend always_on_sinks $iterm
  }
}
lassign [centroid $always_on_sinks] x y
set always_on_tap [new_buffer clock_always_on BUFx12_ASAP7_75t_SL $west_net $x $y]
set always_on_net [[$always_on_tap findITerm Y] getNet]
foreach iterm $always_on_sinks {
  $iterm connect $always_on_net
}

# Branch nets
# Each branch net keeps its leaf gates, and gets a register feed buffer for its own
# registers and one buffer for each SRAM clock pin. The three kinds of load are then
# balanced against each other by delay buffers ahead of them.
set branch_nets [list always-on $always_on_net]
foreach inst $all_root_gates {
  regexp {u_gate_([a-z]+)} [$inst getName] -> branch
  lappend branch_nets $branch [[$inst findITerm GCLK] getNet]
}

set group_roots {}
set feeds {}
set sram_count 0
foreach {branch net} $branch_nets {
  set registers {}
  set srams {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $iterm
    } elseif {![is_gate $inst]} {
      lappend registers $iterm
    }
  }
  lassign [centroid $registers] x y
  set source $net
  if {$branch eq "always-on"} {
    set source $west_net
  }
  set feed [new_buffer clock_registers_$branch BUFx12_ASAP7_75t_SL $source $x $y]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[$feed findITerm Y] getNet]
  }
  dict set group_roots [$feed getName] $branch
  lappend feeds $feed
  foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y
    set buffer [new_buffer clock_sram_$sram_count BUFx12_ASAP7_75t_SL $net $x $y]
    incr sram_count
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    dict set group_roots [$buffer getName] $branch
  }
  puts "CTS: branch $branch, [llength $registers] registers, [llength $srams] SRAM clock pins"
}
detailed_placement

# The tree builder moves the driver of a net it builds toward that net's loads. The
# trunk, the gates at its end and the branch buffers are held where they were placed.
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_} [$inst getName]] || [lsearch -exact $all_root_gates $inst] >= 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Tree
# Every branch net, register net and gated net gets its own tree, and nothing is built
# over the trunk. The tree gets no non-default rule, because repair_timing on such a
# tree stops with ODB-0445.
set register_port_net [[$block findBTerm reg_clk] getNet]
set tree_nets [lmap feed $feeds {[[$feed findITerm Y] getNet] getName}]
foreach {branch net} [concat $branch_nets [list register $register_port_net]] {
  lappend tree_nets [$net getName]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] || [string match clock_registers_* [$inst getName]]} {
      lappend tree_nets [[[$inst getFirstOutput] getNet] getName]
    }
  }
}
set tree_nets [lsort -unique $tree_nets]
puts "CTS: [llength $tree_nets] nets for the tree builder"

# Clusters of up to 24 sinks within 30 um: with 12 within 20, a leaf gate of 180 flops
# had three buffer levels below it at 30 to 47 ps each, where two serve.
# The builder adds no dummy loads, since on the ungated branch they toggle on every cycle.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  -distance_between_buffers 40 \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Balancing
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]

# STA pins of the registers by odb pin, since their names carry escaped brackets
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}

proc sta_pin {iterm} {
  if {[dict exists $::register_pins $iterm]} {
    return [dict get $::register_pins $iterm]
  }
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Slow-corner late arrival of the rising clk edge at a pin, in ps
proc arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    if {$corner eq "slow" && $clock eq "clk"} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc is_pass_through {inst} {
  if {[is_gate $inst]} {
    return 1
  }
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Latest arrival at the registers and SRAM pins below an input pin
proc latest_below {iterm} {
  set inst [$iterm getInst]
  if {![is_pass_through $inst]} {
    return [arrival [sta_pin $iterm]]
  }
  set latest ""
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach next [loads [$output getNet]] {
    set time [latest_below $next]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# The loads that start a group below a branch net: leaf gates, register feeds and SRAM buffers
proc groups_below {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[is_gate $inst] || [dict exists $::group_roots [$inst getName]] || ![is_pass_through $inst]} {
      lappend found $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[groups_below [$output getNet]]
    }
  }
  return $found
}

# A buffer that also drives other buffers is no leaf: its delay would move their
# registers too.
proc drives_registers_only {inst} {
  foreach iterm [loads [[$inst getFirstOutput] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [is_pass_through [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Tree buffers below the stage that sets insertion delay
# The builder names its tree buffers clkbuf_* and its balancing buffers delaybuf_*.
proc tree_buffers_below {net {through_gates 1}} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set buffer [regexp {^(clkbuf|delaybuf)_} [$inst getName]]
    set gate [expr {$through_gates && [is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {$buffer || $gate} {
      if {$buffer} {
        lappend found $inst
      }
      lappend found {*}[tree_buffers_below [[$inst getFirstOutput] getNet] $through_gates]
    }
  }
  return $found
}

# LVT and RVT away from the latest sink
# At SS and 100 C a BUFx24 leaks 862 nW in SLVT, 135 nW in LVT and 20 nW in RVT, and each
# step up in threshold adds about 6 to 8 ps a stage. Every leaf buffer that drives
# registers only goes to LVT. A leaf gate whose latest register is more than 20 ps before
# the latest sink goes to LVT with its whole tree, and one more than 40 ps before it to
# RVT, where the slower cells only replace delay buffers. The gates near the latest sink
# keep SLVT, so the swaps leave the insertion delay where it is.
estimate_parasitics -placement
sta::worst_slack_cmd max
set latest_gate ""
set gate_times {}
foreach inst $leaf_gates {
  set time [latest_below [$inst findITerm CLK]]
  if {$time ne ""} {
    dict set gate_times [$inst getName] $time
    if {$latest_gate eq "" || $time > $latest_gate} {
      set latest_gate $time
    }
  }
}
if {$latest_gate eq ""} {
  error "CTS: no arrival below any leaf gate"
}
set flavour_of {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [drives_registers_only $inst]} {
    dict set flavour_of $inst L
  }
}
set gate_counts {L 0 R 0}
foreach inst $leaf_gates {
  if {![dict exists $gate_times [$inst getName]]} {
    continue
  }
  set early [expr {$latest_gate - [dict get $gate_times [$inst getName]]}]
  if {$early > 40.0} {
    set flavour R
  } elseif {$early > 20.0} {
    set flavour L
  } else {
    continue
  }
  $inst swapMaster [master ICGx4_ASAP7_75t_$flavour]
  dict incr gate_counts $flavour
  foreach buffer [tree_buffers_below [[$inst findITerm GCLK] getNet]] {
    dict set flavour_of $buffer $flavour
  }
}
set buffer_counts {L 0 R 0}
dict for {inst flavour} $flavour_of {
  $inst swapMaster [master [regsub {_SL$} [[$inst getMaster] getName] _$flavour]]
  dict incr buffer_counts $flavour
}
puts [format "CTS: latest leaf gate sink %.1f ps; leaf gates %d LVT and %d RVT; tree buffers %d LVT and %d RVT" \
  $latest_gate [dict get $gate_counts L] [dict get $gate_counts R] [dict get $buffer_counts L] [dict get $buffer_counts R]]

# Always-on tap tree in BUFx12 LVT
# Down to the always-on leaf gates it runs on every cycle, and the builder's three BUFx24
# SLVT there took 73 uW of the trial run's 994 uW at idle.
set tap_buffers [tree_buffers_below [[[$block findInst clock_always_on] findITerm Y] getNet] 0]
foreach inst $tap_buffers {
  $inst swapMaster [master BUFx12_ASAP7_75t_L]
}
foreach name {clock_always_on clock_registers_always-on} {
  [$block findInst $name] swapMaster [master BUFx12_ASAP7_75t_L]
}
puts "CTS: [llength $tap_buffers] always-on tap tree buffers and the tap and register feed as BUFx12_ASAP7_75t_L"

# reg_clk tree in BUFx6f LVT
# It runs at 200 MHz on every cycle and has about 100 sinks on the west edge, where the
# builder's BUFx24 SLVT took 67 uW at idle in run 21. Its balancing buffers go too.
set register_clock_buffers [tree_buffers_below [[$block findBTerm reg_clk] getNet]]
foreach inst $register_clock_buffers {
  $inst swapMaster [master BUFx6f_ASAP7_75t_L]
}
puts "CTS: [llength $register_clock_buffers] reg_clk tree buffers as BUFx6f_ASAP7_75t_L"

# Ungated register tree in BUFx12 LVT
# The always-on branch runs on every cycle, and in run 17 its two trees of BUFx24 SLVT took
# 0.79 mW of the 3.77 mW at idle at SS. The tree of the ungated registers is early by
# 130 ps, so there a BUFx12 LVT, at about a third of the power, only replaces padding.
set register_buffers [tree_buffers_below [[[$block findInst clock_registers_always-on] findITerm Y] getNet]]
foreach inst $register_buffers {
  $inst swapMaster [master BUFx12_ASAP7_75t_L]
}
puts "CTS: [llength $register_buffers] ungated register tree buffers as BUFx12_ASAP7_75t_L"

# Timing of the tree
proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc latest_sink {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set time [arrival $pin]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# Tree buffers sized to their load
# The builder takes BUFx24 for most tree nets, each gated net's root among them, though at
# the 10 to 30 fF of a leaf a BUFx12f is as fast for 40% of the energy a cycle. Each tree
# buffer, leaves first, each register feed and the always-on taps take the first cell of the
# list below, no larger and of no lower threshold than its own, that keeps the registers
# below it within 10 ps of the latest sink (or no later than they were) and the slew at its
# loads within 40 ps at SS (or no worse than it was). RVT comes first, since most of the
# tree is off at idle, where its leakage counts, and RVT leaks a seventh of LVT. Early
# branches are then slowed by their own buffers, and need less padding.
set size_order {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set flavour_order {R L SL}
set slew_bound 40.0

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [loads [[$inst getFirstOutput] getNet]] {
    set slew [get_property [sta_pin $iterm] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# A swapped cell's nets lose their estimated wires until they are estimated again, and
# the timer then reads them as bare pin loads, 6 ps early on a leaf.
proc resize {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set timed [sta::find_net [$net getName]]
      if {$timed eq "NULL" || $timed eq ""} {
        error "CTS: net [$net getName] not found by the timer"
      }
      est::estimate_parasitic_net $timed
    }
  }
  sta::find_timing_cmd 0
}

update_timing
set latest_before [latest_sink]
set sizing_start [clock seconds]
set sizing {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clock_registers_|clock_always_on$|clock_west$)} [$inst getName]]} {
    lappend sizing [list [llength [tree_buffers_below [[$inst getFirstOutput] getNet] 0]] [$inst getName] $inst]
  }
}
set resized {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $sizing]] {
  set inst [lindex $entry 2]
  set original [$inst getMaster]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} [$original getName] -> size flavour]} {
    continue
  }
  set largest [lsearch -exact $size_order $size]
  set highest [lsearch -exact $flavour_order $flavour]
  set candidates {}
  foreach candidate_flavour [lrange $flavour_order 0 $highest] {
    foreach candidate_size [lrange $size_order 0 $largest] {
      lappend candidates [master ${candidate_size}_ASAP7_75t_$candidate_flavour]
    }
  }
  set position [expr {[llength $candidates] - 1}]
  set time [latest_below [$inst findITerm A]]
  if {$position <= 0 || $time eq ""} {
    continue
  }
  set time_limit [expr {max($time, $latest_before - 10.0)}]
  set slew_limit [expr {max($slew_bound, [worst_load_slew $inst])}]
  # Bisection over the list up to the present cell, which always fits
  set low 0
  set high $position
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    resize $inst [lindex $candidates $middle]
    set new_time [latest_below [$inst findITerm A]]
    if {$new_time ne "" && $new_time <= $time_limit && [worst_load_slew $inst] <= $slew_limit} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set chosen [lindex $candidates $high]
  if {$chosen ne [$inst getMaster]} {
    resize $inst $chosen
  }
  if {$chosen ne $original} {
    dict incr resized "[$original getName] to [$chosen getName]"
  }
}
update_timing
dict for {change count} $resized {
  puts "CTS: sized $count $change"
}
puts [format "CTS: latest sink %.1f ps before sizing, %.1f ps after, %d s" $latest_before [latest_sink] [expr {[clock seconds] - $sizing_start}]]

# Balancing window
# Early groups are padded toward 30 ps short of the latest sink, never up to the latest.
# Padding every group to the latest branch and leaves to their 90th percentile (run 17)
# put two delay buffers, 104 ps, on the latest paths and took the routed tree to 384 ps
# against the cap of 350. One delay buffer adds 45 to 52 ps at SS, so a group ends within
# about half a buffer of the target, and leaves are judged by their earliest register.
set window 30.0
set leaf_window 45.0
set delay_cell BUFx2_ASAP7_75t_R
set delay_step 48.0
set delay_count 0
proc delay_count_for {time target} {
  if {$time >= $target} {
    return 0
  }
  expr {int(($target - $time) / $::delay_step + 0.5)}
}

proc delay_pin {iterm count} {
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
  set pin [sta_pin $iterm]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] -location $location \
      -buffer_name clock_delay_$::delay_count -net_name clock_delay_$::delay_count
    incr ::delay_count
  }
  return $count
}

# Delay buffers between a leaf gate and its tree, where they toggle only while the gate
# is open. Ahead of the gate, 210 of them ran on every cycle in the always-on branch.
proc delay_gate {inst count} {
  set output [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  set location [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
  for {set i 0} {$i < $count} {incr i} {
    set pins [lmap iterm [loads $output] {sta_pin $iterm}]
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -location $location \
      -buffer_name clock_delay_$::delay_count -net_name clock_delay_$::delay_count
    incr ::delay_count
  }
  return $count
}

# The ungated registers of the always-on branch hang on the trunk through their own feed,
# so that feed counts as one more branch.
proc branch_inputs {} {
  set inputs {}
  foreach {branch net} $::branch_nets {
    set driver [[$net getFirstOutput] getInst]
    dict set inputs $branch [list $net [expr {[is_gate $driver] ? [$driver findITerm CLK] : [$driver findITerm A]}]]
  }
  set feed [$::block findInst clock_registers_always-on]
  dict set inputs always-on-registers [list [[$feed findITerm Y] getNet] [$feed findITerm A]]
  return $inputs
}

proc groups {} {
  set found {}
  dict for {branch entry} [branch_inputs] {
    lassign $entry net input
    if {$branch eq "always-on-registers"} {
      lappend found [list $branch $input]
      continue
    }
    foreach iterm [groups_below $net] {
      lappend found [list $branch $iterm]
    }
  }
  return $found
}

# Across branches, at the root gates, the always-on tap and the register feed
# A branch more than 40 ps early gets one delay buffer at a time, timed again after each,
# as long as it stays short of the latest branch. Behind a root gate the buffer goes after
# the gate, where it stops with the branch.
set reference ""
for {set round 0} {$round < 8} {incr round} {
  update_timing
  set branch_latest {}
  foreach group [groups] {
    lassign $group branch iterm
    set time [latest_below $iterm]
    if {$time ne "" && (![dict exists $branch_latest $branch] || $time > [dict get $branch_latest $branch])} {
      dict set branch_latest $branch $time
    }
  }
  # The first round's latest branch is the reference, so that a padded branch that lands
  # past it does not pull the others after it.
  if {$reference eq ""} {
    set reference [tcl::mathfunc::max {*}[dict values $branch_latest]]
  }
  set added 0
  dict for {branch entry} [branch_inputs] {
    set time [dict get $branch_latest $branch]
    puts [format "CTS: round %d, branch %s latest %.1f ps" $round $branch $time]
    if {$time < $reference - 40.0 && $time + $delay_step < $reference} {
      set input [lindex $entry 1]
      if {[is_gate [$input getInst]]} {
        incr added [delay_gate [$input getInst] 1]
      } else {
        incr added [delay_pin $input 1]
      }
    }
  }
  if {$added == 0} {
    break
  }
}

# Groups below the branches: leaf gates, register feeds, SRAM buffers and single registers
foreach pass {1 2} {
  update_timing
  set times {}
  foreach group [groups] {
    lassign $group branch iterm
    set time [latest_below $iterm]
    if {$time ne ""} {
      lappend times [list $time $iterm $branch]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $times {lindex $entry 0}]]
  set target [expr {$latest - $window}]
  set added 0
  foreach entry $times {
    lassign $entry time iterm branch
    set count [delay_count_for $time $target]
    if {$count == 0} {
      continue
    }
    set inst [$iterm getInst]
    set gate_loads [expr {[is_gate $inst] ? [llength [loads [[$inst findITerm GCLK] getNet]]] : 0}]
    if {$gate_loads > 0 && $gate_loads <= 2} {
      incr added [delay_gate $inst $count]
    } else {
      incr added [delay_pin $iterm $count]
    }
  }
  puts [format "CTS: group pass %d, %d groups, latest %.1f ps, target %.1f ps, %d delay buffers" $pass [llength $times] $latest $target $added]
}

# Leaf buffers
# Below a gate the tree's leaves still spread by up to 90 ps, and within one leaf by up to
# 30 ps. A leaf whose earliest register is more than 45 ps before the latest sink is padded
# by whole buffers toward that bound, as far as its latest register stays 5 ps short of the
# latest sink.

proc leaf_times {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![drives_registers_only $inst]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $times $name]} {
      dict set times $name [list $time $time]
    }
    lassign [dict get $times $name] earliest latest
    dict set times $name [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
  }
  return $times
}

# Registers on a tree buffer that also drives other buffers get a buffer of their own,
# which then counts as a leaf.
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [drives_registers_only $inst]} {
    continue
  }
  set pins {}
  foreach iterm [loads [[$inst getFirstOutput] getNet]] {
    if {[dict exists $register_pins $iterm]} {
      lappend pins [dict get $register_pins $iterm]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [[$inst getFirstOutput] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name clkbuf_split_$split_count -net_name clock_split_$split_count
  incr split_count
}
puts "CTS: $split_count tree buffers with registers beside other buffers"

foreach pass {1 2} {
  update_timing
  set latest [latest_sink]
  set target [expr {$latest - $leaf_window}]
  set times [leaf_times]
  set added 0
  dict for {name range} $times {
    lassign $range earliest leaf_latest
    if {$earliest >= $target} {
      continue
    }
    set count [expr {int(ceil(($target - $earliest) / $delay_step))}]
    set room [expr {int(floor(($latest - 5.0 - $leaf_latest) / $delay_step))}]
    incr added [delay_pin [[$block findInst $name] findITerm A] [expr {max(0, min($count, $room))}]]
  }
  puts [format "CTS: leaf pass %d, %d leaf buffers, latest sink %.1f ps, target %.1f ps, %d delay buffers" $pass [dict size $times] $latest $target $added]
}
# Single registers
# A register feed without a tree below it drives registers up to 40 ps apart, so a register
# still more than the leaf window early gets delay buffers of its own, as far as it stays
# 5 ps short of the latest sink.
update_timing
set latest [latest_sink]
set added 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set time [arrival $pin]
  if {$time eq "" || $time >= $latest - $leaf_window} {
    continue
  }
  set count [expr {int(ceil(($latest - 40.0 - $time) / $delay_step))}]
  set room [expr {int(floor(($latest - 5.0 - $time) / $delay_step))}]
  incr added [delay_pin $iterm [expr {max(0, min($count, $room))}]]
}
puts [format "CTS: single registers, latest sink %.1f ps, %d delay buffers" $latest $added]

update_timing
puts [format "CTS: latest sink %.1f ps" [latest_sink]]

# Scan chains by leaf clock
# The chains were stitched by location before the tree, so neighbours in a chain hang on
# different leaf nets, and in run 28 two thirds of the 4,648 hold buffers sat on shift
# paths into a later leaf. Each leaf net's flops now go whole to the chain that held most
# of them, and follow each other there, leaf nets in the order of their centroids along
# the chain's run east and back west. Only the links between leaf nets can still need
# hold buffers. A synchronizer's stages stay together, as stitched.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {[string match BUF* $master] && ![string match clk* [$inst getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach entry [chain_loads $output] {
          lappend found [list {*}$entry $inst]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc link_length {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# The driver of every input pin and output port but the scan inputs and scan outputs
proc pin_drivers {} {
  set drivers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] > 0 && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        continue
      }
      dict set drivers "[$inst getName]/$pin" $driver
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        dict set drivers "port [$bterm getName]" $driver
      }
    }
  }
  return $drivers
}
set drivers_before [pin_drivers]

# Chains as stitched, from each scan input to its scan output
set chains {}
set chain_buffers {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set found [chain_loads $net]
    set flop_entries [lsearch -all -inline -index 0 $found flop]
    set port_entries [lsearch -all -inline -index 0 $found port]
    foreach entry $found {
      lappend chain_buffers {*}[lrange $entry 2 end]
    }
    if {[llength $flop_entries] == 1 && [llength $port_entries] == 0} {
      set inst [[lindex $flop_entries 0 1] getInst]
      if {[llength $flops] == 0} {
        set head [[$inst findITerm SI] getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flop_entries] == 0 && [llength $port_entries] == 1 && [llength $flops] > 0} {
      # The scan output moves with its own port buffer, the one next to the port. A buffer
      # further up may also drive logic, which must stay on its flop.
      set entry [lindex $port_entries 0]
      set tail [lindex $entry 1]
      if {[llength $entry] > 2} {
        set port_buffer [lindex $entry 2]
        set scan_port_net [[$port_buffer getFirstOutput] getNet]
        if {[llength [$scan_port_net getITerms]] == 1} {
          set tail [$port_buffer findITerm A]
        }
      }
      break
    } else {
      error "CTS: scan chain $chain forks or breaks after [llength $flops] flops"
    }
  }
  lappend chains [list $head $tail $flops]
}
set chain_count [llength $chains]

# Each leaf net to the chain that holds most of its flops
set votes {}
set index 0
foreach entry $chains {
  foreach inst [lindex $entry 2] {
    dict incr votes "[leaf_of $inst] $index"
  }
  incr index
}
set home {}
dict for {key count} $votes {
  lassign $key leaf index
  if {![dict exists $home $leaf] || $count > [lindex [dict get $home $leaf] 1]
      || ($count == [lindex [dict get $home $leaf] 1] && $index < [lindex [dict get $home $leaf] 0])} {
    dict set home $leaf [list $index $count]
  }
}

# Segments to their new chains
set members {}
set flop_count 0
foreach entry $chains {
  set segment {}
  foreach inst [concat [lindex $entry 2] {{}}] {
    if {[llength $segment] > 0 && ($inst eq "" || [follower [lindex $segment end]] ne $inst)} {
      dict lappend members [lindex [dict get $home [leaf_of [lindex $segment 0]]] 0] $segment
      set segment {}
    }
    if {$inst ne ""} {
      lappend segment $inst
      incr flop_count
    }
  }
}

set links_before 0
set links_after 0
set length_before 0
set length_after 0
set placed 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] head tail flops
  if {![dict exists $members $index]} {
    error "CTS: scan chain $index keeps no leaf net"
  }
  set segments [dict get $members $index]

  # Runs east and west, split at the chain's median row
  set ys [lsort -integer [lmap segment $segments {lindex [[lindex $segment 0] getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set ordered {}
  foreach run {east west} {
    set groups {}
    foreach segment $segments {
      lassign [[lindex $segment 0] getLocation] x y
      if {($run eq "east") == ($y < $middle)} {
        dict lappend groups [leaf_of [lindex $segment 0]] [list $x $segment]
      }
    }
    set keyed {}
    dict for {leaf group} $groups {
      set sum 0.0
      foreach member $group {
        set sum [expr {$sum + [lindex $member 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $group]}] $leaf $group]
    }
    set direction [expr {$run eq "east" ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 0 [lsort -index 1 $keyed]] {
      foreach member [lsort -integer $direction -index 0 [lindex $group 2]] {
        lappend ordered {*}[lindex $member 1]
      }
    }
  }
  if {[llength $ordered] > $scan_chain_limit} {
    error "CTS: scan chain $index would hold [llength $ordered] flops"
  }
  incr placed [llength $ordered]

  foreach list [list $flops $ordered] name {before after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set previous [lindex $list [expr {$i - 1}]]
      set current [lindex $list $i]
      incr length_$name [link_length $previous $current]
      if {[leaf_of $previous] ne [leaf_of $current]} {
        incr links_$name
      }
    }
  }

  # Each scan input to its new predecessor's output
  set previous $head
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts "CTS: scan chain $index has [llength $ordered] flops, [llength $flops] before"
}
if {$placed != $flop_count} {
  error "CTS: the scan chains hold $placed of $flop_count flops after reordering"
}

# Buffers that served only an old link
set removed 0
set pending [lsort -unique $chain_buffers]
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set buffer_output [[$inst getFirstOutput] getNet]
    if {[llength [$buffer_output getITerms]] > 1 || [llength [$buffer_output getBTerms]] > 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer_output
    incr removed
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $pending [$iterm getInst]] < 0} {
        lappend next [$iterm getInst]
      }
    }
  }
  set pending [lmap inst $next {expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}
# Every other pin must keep its driver.
set drivers_after [pin_drivers]
dict for {pin driver} $drivers_before {
  if {[dict exists $drivers_after $pin] && [dict get $drivers_after $pin] ne $driver} {
    error "CTS: reordering the scan chains moved $pin from $driver to [dict get $drivers_after $pin]"
  }
}
set micron_length [expr {1.0 / $micron}]
puts [format "CTS: %d scan chains, links between leaf nets %d before and %d after, link length %.0f um before and %.0f um after, %d buffers removed" \
  $chain_count $links_before $links_after [expr {$length_before * $micron_length}] [expr {$length_after * $micron_length}] $removed]

detailed_placement
check_placement -verbose

# Timing with the tree
# Port budgets follow the mean register arrival once the tree is built, so the constraints are read again.
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $output_database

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
