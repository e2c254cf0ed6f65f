# Compute clock insertion delay and skew at every register and SRAM clock pin, slow corner
set database $::env(RAMIE_FLOW)/4_cts.odb
if {[info exists ::env(CLOCK_TREE_DATABASE)]} {
  set database $::env(CLOCK_TREE_DATABASE)
}
source $::env(RAMIE_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Limits in ps
set insertion_limit 350.0
set skew_limit 80.0
set gate_levels_limit 2

# Sink classes
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc trace {net clock gates} {
  global register_pins sram_pins root_gates sinks other_loads gate_pins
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
foreach clock {clk reg_clk} {
  trace [[$block findBTerm $clock] getNet] $clock {}
}

# Slow-corner late arrival of the rising edge, in ps, or empty without a propagated clock
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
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
    }
  }
  $paths finish
  return $latest
}

# Arrivals at every compute sink
set failures {}
set compute_sinks {}
dict for {name entry} $sinks {
  lassign $entry clock gates
  if {$clock eq "clk"} {
    dict set compute_sinks $name $gates
  }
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

set branches {}
set sram_report {}
set deepest 0
dict for {name gates} $compute_sinks {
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
    set pin [dict get $sram_pins $name]
  } else {
    set pin [dict get $register_pins $name]
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend failures "$name has no propagated arrival of clk"
    continue
  }
  dict lappend branches $branch [list $time $name]
  dict lappend branches all [list $time $name]
  if {[dict exists $sram_pins $name]} {
    lappend sram_report [format "CLOCK TREE: SRAM %-40s %-9s %6.1f ps" $name $branch $time]
  }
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
foreach line $sram_report {
  puts $line
}

# Figures by branch
set sink_count [dict size $compute_sinks]
puts "CLOCK TREE: $database"
puts "CLOCK TREE: compute sinks $sink_count ([llength [dict keys $sram_pins]] SRAM clock pins in the design), most clock gates on a path $deepest"
foreach branch {always-on residual grid remap all} {
  if {![dict exists $branches $branch]} {
    puts "CLOCK TREE: branch $branch has no sink"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $branches $branch]]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  puts [format "CLOCK TREE: %-9s sinks %5d  insertion max %6.1f ps  min %6.1f ps  spread %5.1f ps  latest %s" \
    $branch [llength $ranked] $high $low [expr {$high - $low}] $high_pin]
}

if {$sink_count == 0} {
  lappend failures "no compute sink found"
}
if {[dict exists $branches all]} {
  set ranked [lsort -real -index 0 [dict get $branches all]]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  set skew [expr {$high - $low}]
  puts [format "CLOCK TREE: insertion max %.1f ps at %s" $high $high_pin]
  puts [format "CLOCK TREE: insertion min %.1f ps at %s" $low $low_pin]
  puts [format "CLOCK TREE: skew %.1f ps" $skew]
  if {$high > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f ps" $high $insertion_limit]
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
