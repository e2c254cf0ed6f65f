# Clock cell flavors on the routed tree
# The tree stage balances the tree on placement estimates. Routed, a clock wire can run
# far longer than its estimate: where the loads of a tree net lie on both sides of an
# SRAM, the router takes the wire round the SRAM's end. In run 38 that added about 60 ps
# to the latest sinks (insertion 375 ps against 315 ps on the estimate), and the tree
# stage had made those very paths RVT, since the estimate put them early.
# So every branch of the compute clock is timed again here on the extracted wires, and
# its cells take another threshold flavor of the same footprint, which changes no wire,
# or, where that is not enough, a larger buffer:
# - A sink later than the late bound, or a port register later than the port bound past
#   the mean arrival, has the lowest cell of its path that can go one step faster (RVT to
#   LVT to SLVT, or else the next larger buffer) made so, as long as no sink below that
#   cell is near the early bound. This repeats, timed again after each round, until no
#   sink is late or no step helps.
# - An SLVT cell whose sinks all end well inside the late bound then goes to LVT, for its
#   leakage, and back to SLVT if a sink below it comes within the margin.
# Expects: $block, the extracted parasitics and the constraints loaded, and
# $port_registers, the port registers' instances. Leaves $clock_flavor_resized, the
# cells whose footprint changed, and $clock_flavor_nets, the nets whose loads changed,
# which the caller routes again.

# Bounds in ps at SS with the constraints' derates, against the cap of 350 ps, which the
# clock tree check holds with the 5% late derate as well. The margin covers the reroute
# of the changed nets after this stage.
set clock_late_bound 336.0
set clock_early_bound [expr {$clock_late_bound - 80.0}]
set clock_port_bound 38.0
set clock_leakage_margin 12.0

source $::env(RAMIE_ROOT)/flow/footprint.tcl

# The other flavor's master, where it exists and has the same footprint, or empty
proc clock_flavor_swap {master target} {
  set found [[ord::get_db] findMaster $target]
  if {$found eq "NULL" || [footprint $master] ne [footprint $found]} {
    return ""
  }
  return $found
}

proc clock_flavor_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
    return [clock_flavor_swap $master $stem[dict get {R L L SL} $flavor]]
  }
  return ""
}

# The next larger buffer of the same flavor, or empty
set clock_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc clock_flavor_larger {master} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $::clock_buffer_sizes $size]
  if {$index < 0 || $index == [llength $::clock_buffer_sizes] - 1} {
    return ""
  }
  set found [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavor]
  expr {$found eq "NULL" ? "" : $found}
}

proc clock_flavor_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
    return [clock_flavor_swap $master ${stem}L]
  }
  return ""
}

# Slow-corner late arrival of the rising clk edge at a pin, in ps
proc clock_flavor_arrival {pin} {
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

# The compute clock's tree from the port: each cell's parent cell and its sinks below
proc clock_flavor_trace {net parent} {
  global clock_cell_parent clock_sink_parent clock_sink_pins
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin"
    if {[dict exists $clock_sink_pins $name]} {
      dict set clock_sink_parent $name $parent
    } elseif {([string match ICG* $master] && $pin eq "CLK") || ([string match BUF* $master] && $pin eq "A")} {
      dict set clock_cell_parent $inst $parent
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        clock_flavor_trace [$output getNet] $inst
      }
    }
  }
}

set clock_sink_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set clock_sink_pins "[$inst getName]/[get_property $pin lib_pin_name]" $pin
    }
  }
}
set clock_cell_parent {}
set clock_sink_parent {}
clock_flavor_trace [[$block findBTerm clk] getNet] ""

# Sinks below each cell
set clock_cell_sinks {}
dict for {name parent} $clock_sink_parent {
  for {set cell $parent} {$cell ne ""} {set cell [dict get $clock_cell_parent $cell]} {
    dict lappend clock_cell_sinks $cell $name
  }
}
puts "Clock flavors: [dict size $clock_cell_parent] cells and [dict size $clock_sink_parent] sinks on the compute clock"

proc clock_flavor_times {} {
  global clock_sink_parent clock_sink_pins
  sta::worst_slack_cmd max
  set times {}
  dict for {name parent} $clock_sink_parent {
    set time [clock_flavor_arrival [dict get $clock_sink_pins $name]]
    if {$time ne ""} {
      dict set times $name $time
    }
  }
  return $times
}

proc clock_flavor_range {times cell} {
  set low ""
  set high ""
  foreach name [dict get $::clock_cell_sinks $cell] {
    if {![dict exists $times $name]} continue
    set time [dict get $times $name]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  return [list $low $high]
}

proc clock_flavor_summary {label times} {
  set values [dict values $times]
  puts [format "Clock flavors: %s, sinks %d, latest %.1f ps, earliest %.1f ps" $label [llength $values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

set port_sinks {}
foreach inst $port_registers {
  set name [get_full_name $inst]
  if {[dict exists $clock_sink_parent $name/CLK]} {
    dict set port_sinks $name/CLK 1
  }
}
set mean [mean_clock_arrival clk slow]
set times [clock_flavor_times]
clock_flavor_summary "routed, mean [format %.1f $mean] ps" $times

# Late sinks
# The lowest cell on a late sink's path that can go one flavor step faster does, all such
# cells of a round at once, since a flavor keeps the cell's input load. Where no cell on
# the path has a faster flavor left, the lowest cell that is no largest buffer is tried
# one size larger, one at a time: a larger buffer loads its driver more, and in the first
# trial on run 38's routed tree half of such steps made the latest sink later. A size step
# stays only if the latest sink below the cell's driver comes earlier. Its wires are then
# routed again with the rest of the changes.
set faster_count 0
set larger_count 0
set clock_flavor_resized {}

proc clock_flavor_late {times} {
  global clock_late_bound clock_port_bound port_sinks mean
  set late {}
  dict for {name time} $times {
    set bound $clock_late_bound
    if {[dict exists $port_sinks $name]} {
      set bound [expr {min($bound, $mean + $clock_port_bound)}]
    }
    if {$time > $bound} {
      lappend late $name
    }
  }
  return $late
}

proc clock_flavor_latest {times cell} {
  if {$cell eq ""} {
    return [tcl::mathfunc::max {*}[dict values $times]]
  }
  lindex [clock_flavor_range $times $cell] 1
}

for {set round 0} {$round < 40} {incr round} {
  set late [clock_flavor_late $times]
  if {[llength $late] == 0} break
  set flavors {}
  set sizes {}
  foreach name $late {
    set flavor_cell ""
    set size_cell ""
    for {set cell [dict get $clock_sink_parent $name]} {$cell ne ""} {set cell [dict get $clock_cell_parent $cell]} {
      lassign [clock_flavor_range $times $cell] low high
      if {$low ne "" && $low < $clock_early_bound + 15.0} continue
      if {[clock_flavor_faster [$cell getMaster]] ne ""} {
        set flavor_cell $cell
        break
      }
      if {$size_cell eq "" && [clock_flavor_larger [$cell getMaster]] ne ""} {
        set size_cell $cell
      }
    }
    if {$flavor_cell ne ""} {
      dict set flavors $flavor_cell 1
    } elseif {$size_cell ne ""} {
      dict incr sizes $size_cell
    }
  }
  if {[dict size $flavors] > 0} {
    foreach cell [dict keys $flavors] {
      $cell swapMaster [clock_flavor_faster [$cell getMaster]]
      incr faster_count
    }
    set times [clock_flavor_times]
    clock_flavor_summary "round $round, [llength $late] late sinks, [dict size $flavors] cells one flavor faster" $times
    continue
  }
  # Size steps, the cells with the most late sinks first
  set accepted 0
  set tried 0
  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {cell count} $sizes {list [$cell getName] $count $cell}]]] {
    set cell [lindex $entry 2]
    if {$tried >= 8} break
    incr tried
    set parent [dict get $clock_cell_parent $cell]
    set before_latest [clock_flavor_latest $times $parent]
    set master [$cell getMaster]
    $cell swapMaster [clock_flavor_larger $master]
    set trial [clock_flavor_times]
    if {[clock_flavor_latest $trial $parent] < $before_latest - 0.5} {
      set times $trial
      dict set clock_flavor_resized [$cell getName] 1
      incr larger_count
      incr accepted
    } else {
      $cell swapMaster $master
    }
  }
  set times [clock_flavor_times]
  clock_flavor_summary "round $round, [llength $late] late sinks, $accepted of $tried buffers one size larger" $times
  if {$accepted == 0} break
}

# SLVT cells with room, for leakage
# The trunk and the root gates stay SLVT, since every branch hangs on them.
set slower_count 0
foreach cell [lsort -command {apply {{a b} {expr {[llength [dict get $::clock_cell_sinks $a]] - [llength [dict get $::clock_cell_sinks $b]]}}}} [dict keys $clock_cell_sinks]] {
  if {[regexp {^(clock_trunk|clock_west|u_gate_)} [$cell getName]]} continue
  set master [$cell getMaster]
  set slower [clock_flavor_slower $master]
  if {$slower eq ""} continue
  lassign [clock_flavor_range $times $cell] low high
  if {$high eq "" || $high > $clock_late_bound - $clock_leakage_margin - 4.0} continue
  set port_late 0
  foreach name [dict get $clock_cell_sinks $cell] {
    if {[dict exists $port_sinks $name] && [dict exists $times $name] && [dict get $times $name] > $mean + $clock_port_bound - $clock_leakage_margin} {
      set port_late 1
    }
  }
  if {$port_late} continue
  $cell swapMaster $slower
  set trial [clock_flavor_times]
  lassign [clock_flavor_range $trial $cell] low high
  set port_late 0
  foreach name [dict get $clock_cell_sinks $cell] {
    if {[dict exists $port_sinks $name] && [dict exists $trial $name] && [dict get $trial $name] > $mean + $clock_port_bound} {
      set port_late 1
    }
  }
  if {$high > $clock_late_bound - $clock_leakage_margin || $port_late} {
    $cell swapMaster $master
    continue
  }
  set times $trial
  incr slower_count
}
# Late groups onto an earlier net of their branch
# Where every cell on the path is as fast as it goes, the wires set the latest sink: in
# the first trial on run 38's routed tree the residual register feed crossed an SRAM twice
# on the way to one leaf buffer, whose ten registers stayed 28 ps past the bound. Such a
# tree buffer gets its clock from a new buffer fed by another buffer's output net behind
# the same clock gates, within 60 um and with no SRAM in the box between the two, since
# the router goes round an SRAM: the one that moves its latest sink inside the bound by
# the least, as long as its earliest sink stays clear of the early bound. The new
# buffer's delay with its input wire is taken as 35 ps and 0.2 ps a um; the nets have no
# wires until they are routed again with the rest of the changes, so this comes last,
# after the flavors, and the ECO's repair and the sign-off extraction time it.
set clock_flavor_nets {}
set regrouped 0
set regroup_cell BUFx6f_ASAP7_75t_R
proc clock_flavor_gates {cell} {
  set gates {}
  for {} {$cell ne ""} {set cell [dict get $::clock_cell_parent $cell]} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend gates [$cell getName]
    }
  }
  return $gates
}

proc clock_flavor_output_arrival {cell} {
  set pin [sta::find_pin "[$cell getName]/[expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]"]
  clock_flavor_arrival $pin
}

proc clock_flavor_distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {(abs($xa - $xb) + abs($ya - $yb)) / double([$::block getDbUnitsPerMicron])}
}

proc clock_flavor_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set clock_flavor_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_flavor_macros [$inst getBBox]
  }
}
proc clock_flavor_crosses_macro {a b} {
  set halo [expr {2 * [$::block getDbUnitsPerMicron]}]
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  foreach box $::clock_flavor_macros {
    if {min($xa, $xb) < [$box xMax] + $halo && max($xa, $xb) > [$box xMin] - $halo
        && min($ya, $yb) < [$box yMax] + $halo && max($ya, $yb) > [$box yMin] - $halo} {
      return 1
    }
  }
  return 0
}

proc clock_flavor_below {cell other} {
  for {} {$other ne ""} {set other [dict get $::clock_cell_parent $other]} {
    if {$other eq $cell} {
      return 1
    }
  }
  return 0
}

set groups {}
foreach name [clock_flavor_late $times] {
  for {set cell [dict get $clock_sink_parent $name]} {$cell ne ""} {set cell [dict get $clock_cell_parent $cell]} {
    if {[string match clkbuf_* [$cell getName]]} {
      dict set groups $cell 1
      break
    }
  }
}
set moves {}
foreach group [dict keys $groups] {
  set gates [clock_flavor_gates [dict get $clock_cell_parent $group]]
  set old_net [[$group findITerm A] getNet]
  set input_arrival [clock_flavor_arrival [sta::find_pin "[$group getName]/A"]]
  lassign [clock_flavor_range $times $group] low high
  set needed [expr {$high - ($clock_late_bound - $clock_leakage_margin)}]
  set best ""
  foreach cell [dict keys $clock_cell_parent] {
    if {$cell eq $group || [clock_flavor_below $group $cell] || [string match ICG* [[$cell getMaster] getName]]} continue
    if {[string match clock_sram_* [$cell getName]] || [$cell getFirstOutput] eq "NULL" || [[$cell getFirstOutput] getNet] eq $old_net} continue
    set distance [clock_flavor_distance $cell $group]
    if {$distance > 60.0 || [clock_flavor_gates $cell] ne $gates || [clock_flavor_crosses_macro $cell $group]} continue
    set arrival [clock_flavor_output_arrival $cell]
    if {$arrival eq ""} continue
    set shift [expr {$input_arrival - $arrival - 35.0 - 0.2 * $distance}]
    if {$shift < $needed || $low - $shift < $clock_early_bound + 10.0} continue
    if {$best eq "" || $shift < [lindex $best 1]} {
      set best [list $cell $shift $distance]
    }
  }
  if {$best eq ""} {
    puts [format "Clock flavors: %s, sinks %.1f to %.1f ps, no earlier net within reach" [$group getName] $low $high]
    continue
  }
  lappend moves [list $group {*}$best $low $high]
}
# Groups that take one source and lie within 40 um of each other share one buffer at their
# centroid, so that the source drives one more wire, not one for each group.
set shared {}
foreach move $moves {
  lassign $move group source
  set placed 0
  foreach key [dict keys $shared] {
    lassign [dict get $shared $key] key_source members
    if {$key_source ne $source} continue
    set xs {}
    set ys {}
    foreach member [concat $members [list $group]] {
      lassign [$member getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span <= 40.0} {
      dict set shared $key [list $source [concat $members [list $group]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set shared [dict size $shared] [list $source [list $group]]
  }
}
foreach move $moves {
  lassign $move group source shift distance low high
  puts [format "Clock flavors: %s, sinks %.1f to %.1f ps, from %s, %.0f um, about %.1f ps earlier" \
    [$group getName] $low $high [[[$source getFirstOutput] getNet] getName] $distance $shift]
}
dict for {key entry} $shared {
  lassign $entry source members
  set source_net [[$source getFirstOutput] getNet]
  set pins [lmap member $members {$member findITerm A}]
  lassign [clock_flavor_centroid $pins] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $regroup_cell] clock_regroup_$regrouped]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set new_net [odb::dbNet_create $block clock_regroup_${regrouped}_out]
  $new_net setSigType CLOCK
  [$buffer findITerm Y] connect $new_net
  dict set clock_flavor_nets [$source_net getName] $source_net
  dict set clock_flavor_nets [$new_net getName] $new_net
  foreach member $members {
    set old_net [[$member findITerm A] getNet]
    dict set clock_flavor_nets [$old_net getName] $old_net
    [$member findITerm A] disconnect
    [$member findITerm A] connect $new_net
  }
  puts "Clock flavors: clock_regroup_$regrouped on [$source_net getName] drives [join [lmap member $members {$member getName}] {, }]"
  incr regrouped
}

set times [clock_flavor_times]
clock_flavor_summary "$faster_count flavor steps faster, $larger_count buffers larger, $regrouped tree buffers moved, $slower_count SLVT cells to LVT" $times

# Sinks still late, with the cells on their paths
set still_late [clock_flavor_late $times]
puts "Clock flavors: [llength $still_late] sinks later than their bound"
foreach name [lrange [lsort -command {apply {{a b} {expr {[dict get $::times $b] > [dict get $::times $a] ? 1 : -1}}}} $still_late] 0 9] {
  set cells {}
  for {set cell [dict get $clock_sink_parent $name]} {$cell ne ""} {set cell [dict get $clock_cell_parent $cell]} {
    set cells [linsert $cells 0 "[$cell getName] [[$cell getMaster] getName]"]
  }
  puts [format "Clock flavors:   %s %.1f ps: %s" $name [dict get $times $name] [join $cells ", "]]
}
