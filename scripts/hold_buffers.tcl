# Hold buffers by endpoint class, with the clock arrivals behind each class
set database $::env(RAMIE_FLOW)/6_final.odb
if {[info exists ::env(HOLD_BUFFERS_DATABASE)]} {
  set database $::env(HOLD_BUFFERS_DATABASE)
}
set parasitics [file rootname $database].spef
if {[info exists ::env(HOLD_BUFFERS_PARASITICS)]} {
  set parasitics $::env(HOLD_BUFFERS_PARASITICS)
}
set files [list $database]
if {$parasitics ne "placement"} {
  lappend files $parasitics
}
foreach file $files {
  if {![file readable $file]} {
    error "HOLD BUFFERS: cannot read $file"
  }
}
source $::env(RAMIE_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# The compute and register clocks share no period, which find_timing_paths repeats on every call.
suppress_message STA 1010

# Parasitics and constraints
# The constraints pick their reference registers from the annotated clock arrivals, and
# the port loads they set are timed only once the parasitics are read again after them.
proc load_parasitics {} {
  if {$::parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef -corner slow $::parasitics
    read_spef -corner fast $::parasitics
  }
}

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Scan enable and test mode stay free, as in the repair, so that the shift paths are timed.
free_test_ports
set_propagated_clock [all_clocks]
load_parasitics
sta::worst_slack_cmd min
sta::worst_slack_cmd max

# Hold buffers and cells
# repair_timing -hold names every buffer it inserts hold<N>, and no other step of the flow
# makes a name with that prefix, so the name picks out exactly the hold buffers still in the
# netlist. A hold buffer that a later repair resized keeps its name, and one that it removed
# is gone. Fill, taps and the SRAMs are left out of the cell count.
set hold_buffers {}
set hold_masters {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr cells
  }
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  if {![regexp {^hold[0-9]+$} $name]} {
    error "HOLD BUFFERS: $name starts with hold but is not a name that repair_timing gives"
  }
  set cell [lindex [get_lib_cells */$master] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    error "HOLD BUFFERS: $name is a $master, not a buffer"
  }
  dict set hold_buffers $name $inst
  dict incr hold_masters $master
}
if {![dict size $hold_buffers]} {
  error "HOLD BUFFERS: $database has no hold buffer (no instance named hold<N>)"
}
set master_counts {}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  lappend master_counts "$master $count"
}
puts "HOLD BUFFERS: $database with $parasitics parasitics"
puts "HOLD BUFFERS: masters [join $master_counts {, }]"

# Clock branches
# Same rule as the clock tree check: the clock is traced from each clock port through
# buffers, inverters and clock gates, and a compute sink belongs to the branch of the last
# root gate (u_gate_<branch>) above it, or to always-on without one.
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

# Clock gates are kept as sinks too, since their enables are hold endpoints.
proc trace {net clock gates} {
  global register_pins sram_pins sinks
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set sinks $name [list $clock $gates]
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
    }
  }
}

set sinks {}
foreach clock {clk reg_clk} {
  trace [[$block findBTerm $clock] getNet] $clock {}
}

proc branch {name} {
  global sinks root_gates
  if {![dict exists $sinks $name]} {
    return ""
  }
  lassign [dict get $sinks $name] clock gates
  if {$clock eq "reg_clk"} {
    return reg_clk
  }
  set branch always-on
  foreach gate $gates {
    if {[dict exists $root_gates $gate]} {
      set branch [dict get $root_gates $gate]
    }
  }
  return $branch
}

# Chains
# A chain starts at a hold buffer whose input no other hold buffer drives and takes in every
# hold buffer below it. It leaves at the outputs whose nets reach anything but hold buffers.
proc signal_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getInst]]
    }
  }
  return {}
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chains {}
dict for {name inst} $hold_buffers {
  set input [buffer_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL"} {
    error "HOLD BUFFERS: cannot trace $name, its input is not connected"
  }
  set driver [signal_driver [$input getNet]]
  if {![llength $driver]} {
    error "HOLD BUFFERS: cannot trace $name, nothing drives [[$input getNet] getName]"
  }
  lassign $driver kind start driver_inst
  if {$kind eq "pin" && [dict exists $hold_buffers [$driver_inst getName]]} {
    continue
  }
  if {$kind eq "port"} {
    set start_kind "input port"
  } elseif {[[$driver_inst getMaster] isBlock]} {
    set start_kind "SRAM output"
  } elseif {[regexp {^(S?DFF|SDF|ASYNC_DFF)} [[$driver_inst getMaster] getName]]} {
    set start_kind "register output"
  } else {
    set start_kind "logic output"
  }

  set members {}
  set exits {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    lappend members [$buffer getName]
    set output [$buffer getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set leaves [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold_buffers [$load getName]]} {
        lappend queue $load
      } else {
        incr leaves
      }
    }
    if {$leaves} {
      lappend exits [get_pins "[$buffer getName]/[[$output getMTerm] getName]"]
    }
  }
  if {![llength $exits]} {
    error "HOLD BUFFERS: cannot trace the chain from $name ($start), it reaches no load"
  }
  dict set chains $name [list $start $start_kind $members $exits]
}

set chained 0
dict for {head chain} $chains {
  incr chained [llength [lindex $chain 2]]
}
if {$chained != [dict size $hold_buffers]} {
  error "HOLD BUFFERS: chains hold $chained of [dict size $hold_buffers] hold buffers, some form a loop"
}

# Endpoint classes
# Every timed hold path through a chain is taken at the fast corner, one for each endpoint.
# The launch clock pin is the pin before the startpoint on the path, the capture clock pin
# is the end of the path's target clock. Both corners' arrivals are then read at those pins,
# early at the launch and late at the capture, as a hold check takes them.
proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The class, with the launch and capture branches where both ends are registers
proc classify {start end launch capture} {
  set end_iterm [expr {[$end is_top_level_port] ? "" : [sta::sta_to_db_pin $end]}]
  set start_iterm [expr {[$start is_top_level_port] ? "" : [sta::sta_to_db_pin $start]}]
  if {$end_iterm ne "" && [[[$end_iterm getInst] getMaster] isBlock]} {
    return [list "SRAM input [[$end_iterm getInst] getName]"]
  }
  if {$start_iterm eq ""} {
    set port [get_full_name $start]
    if {$port eq "scan_en"} {
      return [list "scan enable port"]
    }
    return [list [expr {[string match scan_in* $port] ? "scan input port" : "input port"}]]
  }
  if {$end_iterm eq ""} {
    return [list "output port"]
  }
  set launch_branch [branch [pin_name $launch]]
  set capture_branch [branch [pin_name $capture]]
  if {$launch_branch eq "" || $capture_branch eq ""} {
    return [list unclassified]
  }
  set start_master [[[$start_iterm getInst] getMaster] getName]
  set end_master [[[$end_iterm getInst] getMaster] getName]
  set flop {^(S?DFF|SDF|ASYNC_DFF)}
  if {[[[$start_iterm getInst] getMaster] isBlock]} {
    set kind "SRAM output"
  } elseif {[string match ICG* $end_master]} {
    set kind "clock gate enable"
  } elseif {![regexp $flop $start_master] || ![regexp $flop $end_master]} {
    return [list unclassified]
  } elseif {[string match SDF* $end_master] && [[$end_iterm getMTerm] getName] eq "SI"} {
    set kind "scan shift"
  } else {
    set kind register
  }
  if {$kind in {"scan shift" register}} {
    set kind "$kind, [expr {$launch_branch eq $capture_branch ? "one branch" : "across branches"}]"
  }
  return [list $kind $launch_branch $capture_branch]
}

# Arrival of a rising clock edge at a pin, in ps, early or late, with the constraints' derates
proc clock_arrival {pin clock corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> tag_corner tag_clock]} {
      continue
    }
    if {$tag_corner ne $corner || $tag_clock ne $clock} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# A chain that feeds endpoints of several classes counts, with all its buffers, under the
# class of its endpoint with the least hold slack, since that path is the one the buffers
# were sized for. Every endpoint still counts under its own class, and the buffers of every
# chain that reaches a class are shown beside it as well.
set endpoints {}
set chain_class {}
set mixed 0
set reaching {}
set unclassified {}
set capture_mismatches {}
dict for {head chain} $chains {
  lassign $chain start start_kind members exits
  set path_ends [find_timing_paths -path_delay min -corner fast -through $exits \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $path_ends]} {
    error "HOLD BUFFERS: cannot trace the chain from $head ($start), no timed hold path passes through it"
  }
  set worst ""
  set classes {}
  foreach path_end $path_ends {
    set end [$path_end pin]
    set end_name [get_full_name $end]
    set path [$path_end path]
    set start_pin [get_property $path_end startpoint]
    set launch $start_pin
    if {![$start_pin is_top_level_port]} {
      set pins [$path pins]
      set next [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
      if {$next eq "" || [$next is_top_level_port]
          || [[sta::sta_to_db_pin $next] getInst] ne [[sta::sta_to_db_pin $start_pin] getInst]} {
        error "HOLD BUFFERS: no launch clock pin before [get_full_name $start_pin] on the path to $end_name"
      }
      set launch $next
    }
    set target [$path_end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
      error "HOLD BUFFERS: the hold path to $end_name has no capture clock"
    }
    set capture [$target pin]
    regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> launch_clock
    set capture_clock [get_name [$path_end target_clk]]

    # The capture arrival read at the pin must be the one the timer used on the path.
    # The timer takes the reference pin of an output delay early in a hold check.
    set capture_side [expr {[$end is_top_level_port] ? "min" : "max"}]
    set capture_time [clock_arrival $capture $capture_clock fast $capture_side]
    set path_time [expr {[$path_end target_clk_delay] * 1e12}]
    if {$capture_time eq "" || abs($capture_time - $path_time) > 0.05} {
      lappend capture_mismatches [format "%s at %s: %s ps at the pin, %.2f ps on the path" \
        $end_name [get_full_name $capture] $capture_time $path_time]
    }

    set class [classify $start_pin $end $launch $capture]
    set name [lindex $class 0]
    set slack [expr {[$path_end slack] * 1e12}]
    set record [list $slack [get_full_name $start_pin] $launch $launch_clock $capture $capture_clock $capture_side]
    if {![dict exists $endpoints $name $end_name] || $slack < [lindex [dict get $endpoints $name $end_name] 0]} {
      dict set endpoints $name $end_name $record
    }
    if {$name eq "unclassified"} {
      dict set unclassified $end_name [get_full_name $start_pin]
    }
    dict set classes $name 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $class]
    }
  }
  if {[dict size $classes] > 1} {
    incr mixed
  }
  foreach name [dict keys $classes] {
    dict incr reaching $name [llength $members]
  }
  dict set chain_class $head [lindex $worst 1]
}
if {[llength $capture_mismatches]} {
  foreach mismatch [lrange $capture_mismatches 0 19] {
    puts "HOLD BUFFERS: capture clock of $mismatch"
  }
  error "HOLD BUFFERS: [llength $capture_mismatches] capture clock arrivals read at the pin differ from the timer's paths"
}

# Counts by class and by branch pair
set counts {}
set pairs {}
set branches {}
dict for {head class} $chain_class {
  lassign $class name launch_branch capture_branch
  set size [llength [lindex [dict get $chains $head] 2]]
  dict incr counts $name,buffers $size
  dict incr counts $name,chains
  if {$launch_branch ne ""} {
    set kind [lindex [split $name ,] 0]
    dict incr pairs $kind,$launch_branch,$capture_branch $size
    dict set branches $launch_branch 1
    dict set branches $capture_branch 1
  }
}
set start_kinds {}
dict for {head chain} $chains {
  dict incr start_kinds [lindex $chain 1]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set names [lsort -unique [concat [dict keys $endpoints] [lmap class [dict values $chain_class] {lindex $class 0}]]]
set order [lsearch -all -inline $names "SRAM input *"]
foreach name {"scan shift, one branch" "scan shift, across branches" "scan enable port" "scan input port" "input port"
    "output port" "register, one branch" "register, across branches" "SRAM output" "clock gate enable" unclassified} {
  if {$name in $names} {
    lappend order $name
  }
}
if {[llength $order] != [llength $names]} {
  error "HOLD BUFFERS: classes [join $names {, }] are not all in the table order"
}

foreach {end start} [lrange $unclassified 0 39] {
  puts "HOLD BUFFERS: unclassified endpoint $end from $start"
}
set hold_count [dict size $hold_buffers]
puts [format "HOLD BUFFERS: %d hold buffers in %d chains, %d logic cells, %.1f%% of the cells" \
  $hold_count [dict size $chains] $cells [expr {100.0 * $hold_count / $cells}]]
set kind_counts {}
dict for {kind count} $start_kinds {
  lappend kind_counts "$count at ${kind}s"
}
puts "HOLD BUFFERS: chains start [join $kind_counts {, }]"
puts "HOLD BUFFERS: $mixed chains feed endpoints of more than one class and count under their least-slack endpoint"

# Branch pairs of the register and scan shift chains
set branch_names [lsort [dict keys $branches]]
foreach kind {register "scan shift"} {
  puts "HOLD BUFFERS: $kind chain buffers, launch branch by row, capture branch by column"
  puts [format "HOLD BUFFERS:   %-10s %s" "" [join [lmap branch $branch_names {format %9s $branch}] ""]]
  foreach launch_branch $branch_names {
    set row {}
    foreach capture_branch $branch_names {
      set key $kind,$launch_branch,$capture_branch
      lappend row [format %9d [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : 0}]]
    }
    puts [format "HOLD BUFFERS:   %-10s %s" $launch_branch [join $row ""]]
  }
}

# Table
# Endpoint figures are for each endpoint's least-slack hold path through a chain.
puts "HOLD BUFFERS: buffers and chains by least-slack endpoint, reaching: buffers of every chain with an endpoint in the class"
puts "HOLD BUFFERS: clock arrivals in ps (mean, min, max) of a rising edge as the hold check takes them, with the derates, before CRPR"
set header [format "HOLD BUFFERS: %-40s %-6s %7s %6s %8s %9s  %7s %7s %7s  %7s %7s %7s  %14s  %9s" \
  class corner buffers chains reaching endpoints launch min max capture min max capture-launch "min slack"]
set rule "HOLD BUFFERS: [string repeat - [expr {[string length $header] - 14}]]"
puts $header
puts $rule
foreach name $order {
  set buffers [expr {[dict exists $counts $name,buffers] ? [dict get $counts $name,buffers] : 0}]
  set chain_count [expr {[dict exists $counts $name,chains] ? [dict get $counts $name,chains] : 0}]
  set records [expr {[dict exists $endpoints $name] ? [dict get $endpoints $name] : {}}]
  foreach corner {fast slow} {
    set launches {}
    set captures {}
    set differences {}
    set slacks {}
    dict for {end_name record} $records {
      lassign $record slack start launch launch_clock capture capture_clock capture_side
      set launch_time [clock_arrival $launch $launch_clock $corner min]
      set capture_time [clock_arrival $capture $capture_clock $corner $capture_side]
      if {$launch_time eq "" || $capture_time eq ""} {
        error "HOLD BUFFERS: no $corner corner clock arrival at the launch or capture of the path to $end_name"
      }
      lappend launches $launch_time
      lappend captures $capture_time
      lappend differences [expr {$capture_time - $launch_time}]
      lappend slacks $slack
    }
    if {[llength $launches]} {
      set figures [lmap value [concat [summary $launches] [summary $captures] [lindex [summary $differences] 0]] {format %.1f $value}]
      set slack_text [expr {$corner eq "fast" ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : ""}]
    } else {
      set figures [lrepeat 7 -]
      set slack_text ""
    }
    puts [format "HOLD BUFFERS: %-40s %-6s %7d %6d %8d %9d  %7s %7s %7s  %7s %7s %7s  %14s  %9s" \
      $name $corner $buffers $chain_count [dict get $reaching $name] [dict size $records] {*}$figures $slack_text]
  }
}
puts $rule
puts [format "HOLD BUFFERS: %-40s %-6s %7d %6d" total "" $hold_count [dict size $chains]]

if {[dict size $unclassified]} {
  error "HOLD BUFFERS: [dict size $unclassified] endpoints fit no class"
}
