# Compute clock insertion delay and skew at every register and SRAM clock pin, routed and extracted, slow corner
set database $::env(RAMIE_FLOW)/6_final.odb
if {[info exists ::env(CLOCK_TREE_DATABASE)]} {
  set database $::env(CLOCK_TREE_DATABASE)
}
set parasitics [file rootname $database].spef
if {[info exists ::env(CLOCK_TREE_PARASITICS)]} {
  set parasitics $::env(CLOCK_TREE_PARASITICS)
}
set files [list $database]
if {$parasitics ni {placement extracted}} {
  lappend files $parasitics
}
foreach file $files {
  if {![file readable $file]} {
    puts "CLOCK TREE: cannot read $file"
    puts "CLOCK TREE CHECK FAILED"
    exit 1
  }
}
source $::env(RAMIE_ROOT)/flow/load.tcl

# Parasitics and constraints
# The parasitics go in ahead of the constraints, since the port budgets follow the annotated clock arrivals.
# A database of an earlier stage is judged on the flow's placement estimate or on its own extraction.
switch $parasitics {
  placement {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extracted {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    read_spef -corner slow $parasitics
  }
}
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Limits in ps
# The insertion limit holds both nominal and with sign-off's 5% late derate.
set insertion_limit 350.0
set skew_limit 80.0
set gate_levels_limit 2

# Stage budgets in ps
# The branch budget covers everything below the root gate, leaf gates and their trees
# included, since the three add up to the insertion limit.
set trunk_budget 110.0
set root_gate_budget 60.0
set branch_budget 180.0

# Sink classes
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  # A spare flop's clock stays on its group's tie net until a metal change puts it to use.
  set net [$iterm getNet]
  if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
    continue
  }
  dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sram_pins "[$inst getName]/[get_name $pin]" $pin
    }
  }
}

set root_gates {}
foreach cell [get_cells u_gate_*] {
  set name [get_full_name $cell]
  regexp {u_gate_([a-z]+)} $name -> branch
  dict set root_gates $name $branch
}

# Clock network trace
# Buffers and inverters pass the clock on, clock gates pass it from CLK to GCLK and count as a level.
# Any other load on the network is listed, since no sink can hide behind it.
proc is_buffer {master} {
  global buffer_masters
  if {![info exists buffer_masters($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set buffer_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $buffer_masters($master)
}

proc is_inverter {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc trace {net clock gates} {
  global register_pins sram_pins root_gates sinks other_loads gate_pins clock_nets
  dict set clock_nets [$net getName] $clock
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set gate_pins [$inst getName] $clock
      set next [output_net $inst]
      if {$next ne ""} {
        trace $next $clock [concat $gates [list [$inst getName]]]
      }
    } elseif {[dict exists $register_pins $name] || [dict exists $sram_pins $name]} {
      dict set sinks $name [list $clock $gates]
    } elseif {[is_buffer $master]} {
      set next [output_net $inst]
      if {$next ne ""} {
        trace $next $clock $gates
      }
    } else {
      dict set other_loads $name $clock
    }
  }
}

set sinks {}
set other_loads {}
set gate_pins {}
set clock_nets {}
foreach clock {clk reg_clk} {
  trace [[$block findBTerm $clock] getNet] $clock {}
}

# Parasitics on the clock network
# Only the drivers of the clock nets are held to it. The dummy loads that the tree builder
# leaves have no net on their outputs and are always listed as unannotated.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  lappend failures "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  }
}
set clock_drivers 0
dict for {name clock} $clock_nets {
  set net [$block findNet $name]
  set drivers [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach driver $drivers {
    incr clock_drivers
    if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
      lappend failures "$driver drives $clock without extracted parasitics"
    }
  }
}
puts "CLOCK TREE: [dict size $clock_nets] clock nets, $clock_drivers drivers checked against [dict size $unannotated] unannotated or partly annotated drivers"

# Slow-corner late arrival of a rising clk edge at a pin, in ps, or empty without a propagated clock
proc arrival {pin {transition rise}} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    if {$corner ne "slow" || $clock ne "clk"} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set ::latest_path_pins [$path pins]
    }
  }
  $paths finish
  return $latest
}

# Compute sinks and their branches
set compute_sinks {}
set sink_branch {}
set deepest 0
dict for {name entry} $sinks {
  lassign $entry clock gates
  if {$clock ne "clk"} {
    continue
  }
  set branch always-on
  foreach gate $gates {
    if {[dict exists $root_gates $gate]} {
      set branch [dict get $root_gates $gate]
    }
  }
  set deepest [expr {max($deepest, [llength $gates])}]
  if {[llength $gates] > $gate_levels_limit} {
    lappend failures "$name sits behind [llength $gates] clock gates"
  }
  if {[dict exists $sram_pins $name]} {
    dict set compute_sinks $name [dict get $sram_pins $name]
  } else {
    dict set compute_sinks $name [dict get $register_pins $name]
  }
  dict set sink_branch $name $branch
}
foreach name [concat [dict keys $register_pins] [dict keys $sram_pins]] {
  if {[dict exists $gate_pins [file dirname $name]] || [dict exists $sinks $name]} {
    continue
  }
  lappend failures "$name is reached from no clock port"
}
dict for {name clock} $other_loads {
  lappend failures "$name is an unexpected load on the $clock network"
}

proc sink_arrivals {} {
  global compute_sinks failures
  sta::worst_slack_cmd max
  set times {}
  dict for {name pin} $compute_sinks {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend failures "$name has no propagated arrival of clk"
      continue
    }
    dict set times $name $time
  }
  return $times
}

# Derated arrivals, for information only
set derated [sink_arrivals]

# Nominal arrivals
# The constraints' OCV derates are analysis margins, not part of the tree, so they are
# removed before the insertion delay is measured.
unset_timing_derate
set nominal [sink_arrivals]

set branches {}
dict for {name time} $nominal {
  dict lappend branches [dict get $sink_branch $name] [list $time $name]
  dict lappend branches all [list $time $name]
}

# Root gates
dict for {name branch} $root_gates {
  set input [arrival [get_pins $name/CLK]]
  set output [arrival [get_pins $name/GCLK]]
  if {$input eq "" || $output eq ""} {
    lappend failures "root gate $name has no propagated arrival"
    continue
  }
  puts [format "CLOCK TREE: root gate %-24s clock pin %6.1f ps, output %6.1f ps, gate %5.1f ps" \
    $name $input $output [expr {$output - $input}]]
}
dict for {name pin} $sram_pins {
  if {[dict exists $nominal $name]} {
    puts [format "CLOCK TREE: SRAM %-40s %-9s %6.1f ps, derated %6.1f ps" \
      $name [dict get $sink_branch $name] [dict get $nominal $name] [dict get $derated $name]]
  }
}

# Figures by branch
set sink_count [dict size $compute_sinks]
puts "CLOCK TREE: $database with $parasitics"
puts "CLOCK TREE: compute sinks $sink_count ([dict size $sram_pins] SRAM clock pins in the design), most clock gates on a path $deepest"
foreach branch {always-on residual grid remap all} {
  if {![dict exists $branches $branch]} {
    lappend failures "branch $branch has no sink"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $branches $branch]]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  puts [format "CLOCK TREE: %-9s sinks %5d  insertion max %6.1f ps  min %6.1f ps  spread %5.1f ps  latest %s" \
    $branch [llength $ranked] $high $low [expr {$high - $low}] $high_pin]
}

# Stages to the latest sink of each branch
# The trunk ends at the first cell past the trunk buffers and their delay buffers, which is
# the root gate of a gated branch and the always-on tap or register feed of the always-on one.
# The clock pin's arrival is zero, and the driving cell that the constraints put on the port
# shows up in the first wire of the trunk.
proc stage_line {label pin time stage delay budget {part ""}} {
  global stage_buffers
  set time_text [expr {$time eq "" ? "" : [format "%7.1f" $time]}]
  set delay_text [expr {$delay eq "" ? "" : [format "%7.1f" $delay]}]
  set budget_text [expr {$budget eq "" ? "" : [format "%6.0f" $budget]}]
  set buffer_text ""
  if {$part ne ""} {
    lassign [dict get $stage_buffers $part] count total
    set buffer_text [format "%2d %6.1f" $count $total]
  }
  puts [format "CLOCK TREE: %-18s %-50s %7s  %-22s %7s  %6s  %9s" $label $pin $time_text $stage $delay_text $budget_text $buffer_text]
}

foreach branch {always-on residual grid remap} {
  if {![dict exists $branches $branch]} {
    continue
  }
  lassign [lindex [lsort -real -index 0 [dict get $branches $branch]] end] sink_time sink
  set ::latest_path_pins {}
  arrival [dict get $compute_sinks $sink]
  set path_pins [lreverse $::latest_path_pins]
  if {[llength $path_pins] < 2 || [get_full_name [lindex $path_pins end]] ne [get_full_name [dict get $compute_sinks $sink]]} {
    lappend failures "no clock path to $sink"
    continue
  }

  # Arrival at every pin on the path, with the edge turned at each inverter
  set transition rise
  set cells {}
  set points {}
  foreach pin [lreverse $path_pins] {
    set inst ""
    if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "" && $iterm ne "NULL"} {
      set inst [[$iterm getInst] getName]
      if {[$iterm getIoType] eq "INPUT" && [is_inverter [[[$iterm getInst] getMaster] getName]]} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
    }
    set time [arrival $pin $transition]
    if {$time eq ""} {
      lappend failures "no arrival at [get_full_name $pin] on the path to $sink"
      set time 0.0
    }
    set points [linsert $points 0 [list [get_full_name $pin] $inst $time]]
  }

  set clock_pin ""
  set trunk_end ""
  set root_output ""
  set leaf_input ""
  set leaf_output ""
  set delay_count 0
  set delay_total 0.0
  set stage_buffers [dict create trunk {0 0.0} tree {0 0.0} leaf {0 0.0}]
  set part trunk
  set previous ""
  puts "CLOCK TREE: path to $sink ($branch)"
  foreach point $points {
    lassign $point name inst time
    if {$inst eq ""} {
      set clock_pin $point
      continue
    }
    set master [[[$block findInst $inst] getMaster] getName]
    if {$previous ne "" && [lindex $previous 1] eq $inst} {
      set cell_delay [expr {$time - [lindex $previous 2]}]
      puts [format "CLOCK TREE:   %-48s %-26s in %6.1f  out %6.1f  cell %5.1f" \
        $inst $master [lindex $previous 2] $time $cell_delay]
      if {[string match clock_delay_* $inst]} {
        incr delay_count
        set delay_total [expr {$delay_total + $cell_delay}]
        lassign [dict get $stage_buffers $part] count total
        dict set stage_buffers $part [list [incr count] [expr {$total + $cell_delay}]]
      }
      if {$trunk_end ne "" && [lindex $trunk_end 1] eq $inst} {
        set root_output $point
        set part tree
      }
      if {$leaf_input ne "" && [lindex $leaf_input 1] eq $inst} {
        set leaf_output $point
        set part leaf
      }
    } elseif {$trunk_end eq "" && ![regexp {^clock_(trunk|delay)_} $inst] && $point ne [lindex $points end]} {
      set trunk_end $point
    } elseif {$root_output ne "" && $leaf_input eq "" && [string match ICG* $master]} {
      set leaf_input $point
    }
    set previous $point
  }
  set sink_point [lindex $points end]

  if {$clock_pin eq "" || $trunk_end eq "" || $root_output eq ""} {
    lappend failures "the path to $sink has no trunk end or root gate"
    continue
  }
  set root_cell [lindex $trunk_end 1]
  if {$branch ne "always-on" && [dict get $root_gates $root_cell] ne $branch} {
    lappend failures "the trunk of $branch ends at $root_cell, not its root gate"
  }
  set trunk_delay [expr {[lindex $trunk_end 2] - [lindex $clock_pin 2]}]
  set root_delay [expr {[lindex $root_output 2] - [lindex $trunk_end 2]}]
  set below_root [expr {[lindex $sink_point 2] - [lindex $root_output 2]}]

  puts [format "CLOCK TREE: stages of %s to %s, nominal %.1f ps, derated %.1f ps" \
    $branch $sink $sink_time [dict get $derated $sink]]
  puts [format "CLOCK TREE: %-18s %-50s %7s  %-22s %7s  %6s  %9s" point pin arrival stage delay budget "delay buf"]
  stage_line "clock pin" [lindex $clock_pin 0] [lindex $clock_pin 2] "" "" ""
  stage_line "trunk end" [lindex $trunk_end 0] [lindex $trunk_end 2] "pin to trunk end" $trunk_delay $trunk_budget trunk
  stage_line [expr {$branch eq "always-on" ? "tap output" : "root gate output"}] [lindex $root_output 0] \
    [lindex $root_output 2] [expr {$branch eq "always-on" ? "tap" : "root gate"}] $root_delay $root_gate_budget
  if {$leaf_input ne "" && $leaf_output ne ""} {
    set tree_delay [expr {[lindex $leaf_input 2] - [lindex $root_output 2]}]
    set leaf_delay [expr {[lindex $leaf_output 2] - [lindex $leaf_input 2]}]
    set below_leaf [expr {[lindex $sink_point 2] - [lindex $leaf_output 2]}]
    stage_line "leaf gate CLK" [lindex $leaf_input 0] [lindex $leaf_input 2] "branch tree" $tree_delay "" tree
    stage_line "leaf gate GCLK" [lindex $leaf_output 0] [lindex $leaf_output 2] "leaf gate" $leaf_delay ""
    stage_line "sink" [lindex $sink_point 0] [lindex $sink_point 2] "tree below leaf gate" $below_leaf "" leaf
    stage_line "" "" "" "tree plus leaf gate" [expr {$tree_delay + $leaf_delay}] ""
  } else {
    stage_line "leaf gate CLK" "none" "" "" "" ""
    stage_line "sink" [lindex $sink_point 0] [lindex $sink_point 2] "tree, no leaf gate" $below_root "" tree
  }
  stage_line "" "" "" "root output to sink" $below_root $branch_budget
  puts [format "CLOCK TREE: %s path has %d delay buffers, %.1f ps in their cells" $branch $delay_count $delay_total]
}

# Latest and earliest sinks
if {[dict exists $branches all]} {
  set ranked [lsort -real -index 0 [dict get $branches all]]
  foreach {title list} [list latest [lreverse [lrange $ranked end-9 end]] earliest [lrange $ranked 0 9]] {
    puts "CLOCK TREE: $title sinks"
    foreach entry $list {
      lassign $entry time name
      puts [format "CLOCK TREE:   %6.1f ps  derated %6.1f ps  %-9s %s" \
        $time [dict get $derated $name] [dict get $sink_branch $name] $name]
    }
  }
}

if {$sink_count == 0} {
  lappend failures "no compute sink found"
}
if {[dict exists $branches all]} {
  set ranked [lsort -real -index 0 [dict get $branches all]]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  set derated_ranked [lsort -real -stride 2 -index 1 $derated]
  set skew [expr {$high - $low}]
  puts [format "CLOCK TREE: insertion max %.1f ps at %s, derated late %.1f ps" $high $high_pin [dict get $derated $high_pin]]
  puts [format "CLOCK TREE: insertion min %.1f ps at %s, derated late %.1f ps" $low $low_pin [dict get $derated $low_pin]]
  puts [format "CLOCK TREE: derated late arrival max %.1f ps at %s" [lindex $derated_ranked end] [lindex $derated_ranked end-1]]
  puts [format "CLOCK TREE: skew %.1f ps" $skew]
  if {$high > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f ps" $high $insertion_limit]
  }
  if {[lindex $derated_ranked end] > $insertion_limit} {
    lappend failures [format "derated insertion delay %.1f ps over %.0f ps" [lindex $derated_ranked end] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "CLOCK TREE: $failure"
  }
  if {[llength $failures] > 20} {
    puts "CLOCK TREE: and [expr {[llength $failures] - 20}] more"
  }
  puts "CLOCK TREE CHECK FAILED"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
