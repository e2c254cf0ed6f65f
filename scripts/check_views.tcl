# Flat timing of the final netlist and a parent around the block's Liberty, one corner a session (sta)
set views $::env(CHECK_VIEWS)
set process $::env(CHECK_PROCESS)
set sdc $::env(CHECK_SDC)

# Kit and SRAM libraries, then the block's model
# The model is read before any netlist. A cell found in a library read earlier wins at link
# time, so the parent's instance then links to the model and not to the netlist's module.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
read_liberty -max $views/ramie_ois_$process.lib
read_liberty -min $views/ramie_ois_${process}_early.lib

# Model ports
foreach library [list ramie_ois_$process ramie_ois_${process}_early] {
  set model [get_lib_cells $library/ramie_ois]
  set ports [$model liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        puts "LIBPORT $library [get_name $bit] [get_property $bit direction]"
      }
      $bits finish
    } else {
      puts "LIBPORT $library [get_name $port] [get_property $port direction]"
    }
  }
  $ports finish
}

# Port delays as the constraints give them
# Each delay's reference register is recorded with its clock. In the parent, input delays
# grow and output delays shrink by the reference register's insertion delay, since the
# budgets count from the clock at the block's registers and the model counts from its pin.
set reference {}
set shift {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay

proc shifted_delay {command sign args} {
  global reference shift
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    dict set reference $clock [get_full_name [lindex $args [expr {$at + 1}]]]
  }
  if {[dict exists $shift $clock]} {
    if {"-max" in $args} {
      set offset [dict get $shift $clock late]
    } elseif {"-min" in $args} {
      set offset [dict get $shift $clock early]
    } else {
      error "a port delay on $clock without -max or -min can't be moved to the block's registers"
    }
    set index [lsearch -regexp $args {^-?[0-9.]+$}]
    lset args $index [expr {[lindex $args $index] + $sign * $offset}]
  }
  $command {*}$args
}

proc set_input_delay {args} {
  shifted_delay sdc_set_input_delay 1 {*}$args
}

proc set_output_delay {args} {
  shifted_delay sdc_set_output_delay -1 {*}$args
}

# Worst slack of every port but the clocks
proc port_slacks {label} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
      puts "CLOCKPORT $label [get_full_name $source]"
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $key $port -path_delay $side]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "SLACK %s %s %s %.3f" $label $side $name [get_property $path slack]]
      }
    }
  }
}

# Flat timing
read_verilog $views/ramie_ois.v
link_design ramie_ois
read_spef $views/ramie_ois.spef
set ::clock_tree_built 1
read_sdc $sdc

# A load set after the parasitics counts only once they are read again.
read_spef $views/ramie_ois.spef
port_slacks flat

# Insertion delay at every register and SRAM clock pin
# Late arrival of the rising edge after the clock's edge at the port, its driving cell included.
set macro_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
foreach clock {clk reg_clk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$clock eq "clk"} {
    foreach pin $macro_clock_pins {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  dict for {name pin} $sinks {
    lappend arrivals [list $name [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set total [tcl::mathop::+ 0.0 {*}[lmap entry $arrivals {lindex $entry 1}]]
  puts [format "INSERTION %s %d %.3f %s %.3f %s %.3f" $clock [llength $arrivals] \
    [lindex $arrivals end 1] [lindex $arrivals end 0] [lindex $arrivals 0 1] [lindex $arrivals 0 0] \
    [expr {$total / [llength $arrivals]}]]
}

# Insertion delay of each reference register
# It is taken from the clock net's first load, so that the port's driving cell, which the
# parent adds again ahead of the model, is left out.
foreach clock [dict keys $reference] {
  set pin [get_pins [dict get $reference $clock]]
  set entry [lindex [get_pins -of_objects [get_nets $clock]] 0]
  set late [expr {[get_property $pin arrival_max_rise] - [get_property $entry arrival_max_rise]}]
  set early [expr {[get_property $pin arrival_min_rise] - [get_property $entry arrival_min_rise]}]
  dict set shift $clock [dict create late $late early $early]
  puts [format "REFERENCE %s %s %.3f %.3f" $clock [get_full_name $pin] $late $early]
}
if {[dict size $shift] == 0} {
  error "the constraints name no reference register"
}

# Parent around the model
# The parent reads the block's functional constraints whole, drivers, loads, uncertainty and
# derates included. The model's arcs already carry the block's derates, so the instance is
# derated by 1.0, as the integration notes ask of a parent.
read_verilog $::env(CHECK_PARENT)
link_design parent
if {[get_property [get_cells u_block] liberty_cell] eq "NULL"} {
  error "the parent's u_block did not link to the model"
}

# The sign-off SDC procedures remember the flat netlist's pins, which the new link has freed.
set ::clock_arrival::referenced {}
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach type {-cell_delay -cell_check} {
  foreach side {-early -late} {
    set_timing_derate $type $side 1.0 [get_cells u_block]
  }
}
port_slacks parent
puts "DONE $process"
