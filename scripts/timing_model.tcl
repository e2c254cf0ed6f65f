# Late and early Liberty models of the block from its own timing at one corner, sourced by flow/views.tcl

# Table points
# Input slews stand for the parent's drive and the loads for its port loads. The data slews are
# paired with the loads, since no path runs from an input port to an output port.
set clock_slews {10 20 40 80}
set data_slews {5 10 20 40 80}
set loads {2 5 10 20 40}
set spef $flow/6_final.spef

# Ports by role
set clock_ports {}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set clock_port_objects [get_ports $clock_ports]
if {[llength [find_timing_paths -from $data_inputs -to $outputs -unconstrained]]} {
  error "a path runs from an input port to an output port, so data slews and loads can't share a table axis"
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Input checks through the port's slack
# The worst path from each port at the first table point gives the check's clock and the constant
# that turns the port's slack into a setup or hold value: the period less uncertainty for a
# register, or the limit of a set_max_delay. Later points read only the slack and arrival at the
# port, which is far faster than a path search from every port.
set_load [lindex $loads 0] $outputs
read_spef $spef
set_input_transition [lindex $clock_slews 0] $clock_port_objects
set_input_transition [lindex $data_slews 0] $data_inputs
set check_clock {}
set check_offset {}
set check_first {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
    if {![llength $ends]} continue
    # An asynchronous input, bounded only by set_max_delay, may reach synchronizers of both clocks
    # (rst_n does). Its check is then modelled on the clock of its worst path, the first end.
    set bounded_only 1
    foreach end $ends {
      if {![$end is_path_delay]} {
        set bounded_only 0
      }
    }
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if {$clock eq "NULL" || $clock eq ""} continue
      set clock [get_name $clock]
      if {[dict exists $check_clock $name] && [dict get $check_clock $name] ne $clock} {
        if {$bounded_only} continue
        error "$name is captured by [dict get $check_clock $name] and $clock; the model has one clock a port"
      }
      dict set check_clock $name $clock
    }
    set end [lindex $ends 0]
    set start [lindex [get_property $end points] 0]
    set launch [get_property $start arrival]
    set inside [expr {[picoseconds [$end data_arrival_time]] - $launch}]
    set margin [picoseconds [$end margin]]
    set capture [picoseconds [$end target_clk_delay]]
    set slack [picoseconds [$end slack]]
    if {$side eq "max"} {
      set value [expr {$inside + $margin - $capture}]
      dict set check_offset $name $side [expr {$value + $launch + $slack}]
    } else {
      set value [expr {$capture + $margin - $inside}]
      dict set check_offset $name $side [expr {$value - $launch + $slack}]
    }
    dict set check_first $name $side $value
  }
  if {[dict exists $check_offset $name] && ![dict exists $check_clock $name]} {
    error "no path from $name reaches a clocked endpoint"
  }
}

# Table values at one point
# Setup and hold count from the clock at the block's pin to the data at the port, derates and
# setup or hold times included. Clock-to-output counts from the clock's edge at its pin, so the
# latest and the earliest arrival at the port are the late and the early arc.
proc read_point {} {
  global data_inputs outputs check_offset values
  foreach port $data_inputs {
    set name [get_full_name $port]
    if {![dict exists $check_offset $name]} continue
    set pin [sta::get_port_pin $port]
    dict for {side offset} [dict get $check_offset $name] {
      set kind [dict get {max setup min hold} $side]
      foreach rf {rise fall} {
        set slack [get_property $pin slack_${side}_$rf]
        if {abs($slack) > 1e9} {
          dict lappend values [list $kind $name $rf] none
          continue
        }
        set launch [get_property $pin arrival_${side}_$rf]
        if {$side eq "max"} {
          dict lappend values [list $kind $name $rf] [expr {$offset - $launch - $slack}]
        } else {
          dict lappend values [list $kind $name $rf] [expr {$offset + $launch - $slack}]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach side {max min} {
      set kind [dict get {max late min early} $side]
      foreach rf {rise fall} {
        set end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
        if {$end eq ""} {
          dict lappend values [list $kind $name $rf] none
          dict lappend values [list ${kind}_slew $name $rf] none
          continue
        }
        dict set values [list clock $name] [get_name [get_property $end startpoint_clock]]
        dict lappend values [list $kind $name $rf] [picoseconds [$end data_arrival_time]]
        dict lappend values [list ${kind}_slew $name $rf] [get_property $port slew_${side}_$rf]
      }
    }
  }
}

# Insertion delay over each clock's register clock pins
proc read_insertion {} {
  global values
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    foreach rf {rise fall} {
      set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_$rf}]]
      set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_$rf}]]
      dict lappend values [list insertion_early $name $rf] $early
      dict lappend values [list insertion_late $name $rf] $late
    }
  }
}

# Table points, load first
# A port load set after the parasitics counts only once they are read again, so the parasitics
# are read once a load.
set values {}
foreach load $loads data_slew $data_slews {
  if {$load != [lindex $loads 0]} {
    set_load $load $outputs
    read_spef $spef
  }
  set_input_transition $data_slew $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port_objects
    read_point
    if {$load == [lindex $loads 0]} {
      read_insertion
    }
  }
}

# First point against the path search
# The worst path is the larger of the rise and fall values, for setup and for hold alike.
dict for {name sides} $check_first {
  dict for {side value} $sides {
    set kind [dict get {max setup min hold} $side]
    set first {}
    foreach rf {rise fall} {
      set number [lindex [dict get $values [list $kind $name $rf]] 0]
      if {$number ne "none"} {
        lappend first $number
      }
    }
    if {![llength $first] || abs([tcl::mathfunc::max {*}$first] - $value) > 0.01} {
      error "$kind of $name: [join $first { and }] ps from the port's slack, $value ps from its worst path"
    }
  }
}

# Pin capacitance as the parent's driver sees it
# An input's net is lumped, wire and pin loads together, the least in the early model and the
# most in the late one. Outputs have none, since their tables count the parent's load alone.
set capacitance {}
foreach port $outputs {
  dict set capacitance [get_full_name $port] {0 0}
}
foreach port [concat $clock_port_objects $data_inputs] {
  set name [get_full_name $port]
  if {[get_nets -quiet $name] eq ""} {
    error "no net named as port $name"
  }
  with_output_to_variable text [list report_net -digits 4 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> least most]} {
    error "no total capacitance for $name"
  }
  if {$most eq ""} {
    set most $least
  }
  dict set capacitance $name [list $least $most]
}

# Liberty writer
# Values are stored load by load, each with its clock slews, so a table row is one clock slew.
proc table_values {numbers rows} {
  set columns [expr {[llength $numbers] / $rows}]
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend line [format %.3f [lindex $numbers [expr {$column * $rows + $row}]]]
    }
    lappend lines "\"[join $line {, }]\""
  }
  return [join $lines ", \\\n            "]
}

proc complete {key} {
  global values
  if {![dict exists $values $key]} {
    return {}
  }
  set numbers [dict get $values $key]
  set found [lsearch -all -exact $numbers none]
  if {[llength $found] == [llength $numbers]} {
    return {}
  }
  if {[llength $found]} {
    error "[join $key { }] is timed at some table points only"
  }
  return $numbers
}

proc pin_text {name direction kind} {
  global values capacitance check_clock clock_ports clock_of_port clock_slews
  set index [dict get {late 1 early 0} $kind]
  set lines [list "    pin(\"$name\") \{" "      direction : $direction;"]
  lappend lines "      capacitance : [format %.4f [lindex [dict get $capacitance $name] $index]];"
  if {$name in $clock_ports} {
    lappend lines "      clock : true;"
    foreach type {early late} timing_type {min_clock_tree_path max_clock_tree_path} {
      lappend lines "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : $timing_type;"
      foreach rf {rise fall} {
        set numbers [complete [list insertion_$type [dict get $clock_of_port $name] $rf]]
        lappend lines "        cell_$rf\(insertion\) \{" "          values([table_values $numbers 1]);" "        \}"
      }
      lappend lines "      \}"
    }
  } elseif {$direction eq "input"} {
    foreach check {hold setup} {
      set tables {}
      foreach rf {rise fall} {
        set numbers [complete [list $check $name $rf]]
        if {[llength $numbers]} {
          lappend tables "        ${rf}_constraint(check) \{" "          values([table_values $numbers [llength $clock_slews]]);" "        \}"
        }
      }
      if {[llength $tables]} {
        lappend lines "      timing() \{" "        related_pin : \"[dict get $check_clock $name]\";" \
          "        timing_type : ${check}_rising;" {*}$tables "      \}"
      }
    }
  } else {
    set tables {}
    foreach rf {rise fall} {
      set delays [complete [list $kind $name $rf]]
      set slews [complete [list ${kind}_slew $name $rf]]
      if {[llength $delays]} {
        lappend tables "        cell_$rf\(delay\) \{" "          values([table_values $delays [llength $clock_slews]]);" "        \}"
        lappend tables "        ${rf}_transition(delay) \{" "          values([table_values $slews [llength $clock_slews]]);" "        \}"
      }
    }
    if {[llength $tables]} {
      lappend lines "      timing() \{" "        related_pin : \"[dict get $values [list clock $name]]\";" \
        "        timing_type : rising_edge;" {*}$tables "      \}"
    }
  }
  lappend lines "    \}"
  return [join $lines "\n"]
}

proc write_model {path library kind note} {
  global clock_slews data_slews loads clock_port_objects data_inputs outputs
  set handle [open $path w]
  puts $handle "library ($library) \{
  comment : \"$note\";
  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1, ff);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_temperature : [dict get {SS 100 FF 0} $::process];
  nom_voltage : [dict get {SS 0.63 FF 0.77} $::process];

  lu_table_template (delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"[join $clock_slews {, }]\");
    index_2 (\"[join $loads {, }]\");
  \}
  lu_table_template (check) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 (\"[join $clock_slews {, }]\");
    index_2 (\"[join $data_slews {, }]\");
  \}
  lu_table_template (insertion) \{
    variable_1 : input_net_transition;
    index_1 (\"[join $clock_slews {, }]\");
  \}"

  # Bus types
  set buses {}
  foreach port [concat $data_inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
      dict lappend buses $base $bit
    }
  }
  dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $handle "  type ($base) \{
    base_type : array;
    data_type : bit;
    bit_width : [llength $bits];
    bit_from : $high;
    bit_to : $low;
    downto : true;
  \}"
  }

  puts $handle "\n  cell (ramie_ois) \{"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  puts $handle "    area : [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]];"
  puts $handle "    is_macro_cell : true;"
  set grouped {}
  foreach port [concat $clock_port_objects $data_inputs $outputs] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend grouped $base [list $name $direction]
    } else {
      puts $handle [pin_text $name $direction $kind]
    }
  }
  dict for {base members} $grouped {
    set direction [lindex $members 0 1]
    puts $handle "    bus ($base) \{\n      bus_type : $base;\n      direction : $direction;"
    foreach member $members {
      puts $handle [pin_text [lindex $member 0] $direction $kind]
    }
    puts $handle "    \}"
  }
  puts $handle "  \}\n\}"
  close $handle
  puts "VIEWS: $path"
}

# Late and early models
# OpenSTA reads one delay a timing arc, so the earliest clock-to-output goes into a file of its own
# that the parent reads with read_liberty -min.
set mode "functional mode only: scan_en and test_mode held at 0 and without arcs; time scan mode flat from ramie_ois.v and ramie_ois.spef"
set derated "Arcs carry the block's on-chip variation derates, so the parent sets a derate of 1.0 on the instance"
write_model $views/ramie_ois_$process.lib ramie_ois_$process late \
  "$mode. Latest clock-to-output, read with read_liberty -max beside ramie_ois_${process}_early.lib. $derated."
write_model $views/ramie_ois_${process}_early.lib ramie_ois_${process}_early early \
  "$mode. Earliest clock-to-output, read with read_liberty -min beside ramie_ois_$process.lib. $derated."
