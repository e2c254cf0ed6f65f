# Scan flops, leaf clock gate test enables and chains, all by database edits
set scan_chain_limit 500

# The clock port that a clock pin's net traces back to, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_enable_net {} {
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "SCAN: the design has no scan_en port"
  }
  return [$bterm getNet]
}

# Tie cells and port buffers left with no load
proc remove_idle_ties {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        continue
      }
      set idle 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set idle 0
        }
      }
      if {$idle} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# Swap every DFFHQN for the SDFH of its drive and threshold voltage, and move the
# test enable of every clock gate that synthesis tied low onto scan_en.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "SCAN: no scan twin for $name"
    }
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  set rewired 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
      incr rewired
    }
  }

  remove_idle_ties
  puts "SCAN: $swapped flops swapped to scan flops, $rewired clock gate test enables moved to scan_en"
}

# The scan flop that follows inst when its output feeds nothing but the data input of
# one other scan flop, as in a synchronizer. Such pairs stay adjacent in a chain so that
# the first stage keeps a single load and never ends a chain.
proc follower {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[$load getInst] eq $inst || [[$load getMTerm] getName] ne "D" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  return [$load getInst]
}

# Chains by location after global placement. Each clock domain gets chains in
# proportion to its flops, cut into horizontal bands that run east and come back west.
proc stitch_scan_chains {} {
  global scan_chain_limit
  set block [ord::get_db_block]

  set domains [dict create]
  set domain_of [dict create]
  set followed [dict create]
  set led [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "SCAN: [$inst getName] has a clock that reaches no clock port"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
  }

  # A link counts only within one clock domain, since a chain never leaves its domain.
  dict for {inst root} $domain_of {
    set next [follower $inst]
    if {$next ne "" && [dict get $domain_of $next] eq $root} {
      dict set followed $inst $next
      dict set led $next $inst
    }
  }

  # Segments of flops that stay in order. Flops on a ring of such links start where the
  # first pass left them.
  set segments [dict create]
  set sizes {}
  set flop_count 0
  set visited [dict create]
  dict for {root insts} $domains {
    foreach pass {open ring} {
      foreach inst $insts {
        if {[dict exists $visited $inst] || ($pass eq "open" && [dict exists $led $inst])} {
          continue
        }
        set segment {}
        set next $inst
        while {$next ne "" && ![dict exists $visited $next]} {
          lappend segment $next
          dict set visited $next 1
          set next [expr {[dict exists $followed $next] ? [dict get $followed $next] : ""}]
        }
        lassign [[lindex $segment 0] getLocation] x y
        dict lappend segments $root [list $x $y [llength $segment] $segment]
      }
    }
    lappend sizes [list [llength $insts] $root]
    incr flop_count [llength $insts]
  }

  set port_count 0
  while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
    incr port_count
  }

  # Chains for each domain, the largest first and taking what rounding leaves. The register
  # clock's flops thus form the last chain, whose ports the constraints time on reg_clk.
  set order [lmap size [lsort -integer -decreasing -index 0 $sizes] {lindex $size 1}]
  set shares [dict create]
  set assigned 0
  foreach size $sizes {
    lassign $size count root
    set share [expr {max(int(ceil(double($count) / $scan_chain_limit)), int(round(double($port_count) * $count / $flop_count)))}]
    dict set shares $root $share
    incr assigned $share
  }
  set largest [lindex $order 0]
  dict set shares $largest [expr {[dict get $shares $largest] + $port_count - $assigned}]

  set chain 0
  foreach root $order {
    set share [dict get $shares $root]
    set target [expr {double([llength [dict get $domains $root]]) / $share}]
    set done 0
    set band {}
    set bands {}
    foreach segment [lsort -real -index 1 [dict get $segments $root]] {
      lappend band $segment
      incr done [lindex $segment 2]
      if {[llength $bands] < $share - 1 && $done >= round($target * ([llength $bands] + 1))} {
        lappend bands $band
        set band {}
      }
    }
    lappend bands $band
    foreach band $bands {
      stitch_band $block $chain $band
      incr chain
    }
  }

  remove_idle_ties
  puts "SCAN: $flop_count flops in $chain chains"
}

# One chain from scan_in[index] to scan_out[index] through a band of segments
proc stitch_band {block index band} {
  set ys [lsort -real [lmap segment $band {lindex $segment 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set east {}
  set west {}
  foreach segment $band {
    if {[lindex $segment 1] < $middle} {
      lappend east $segment
    } else {
      lappend west $segment
    }
  }
  set ordered [concat [lsort -real -index 0 $east] [lsort -real -decreasing -index 0 $west]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  foreach segment $ordered {
    foreach inst [lindex $segment 3] {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
      incr length
    }
  }

  # The output port leaves its tie and takes the last flop's net.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  if {$length == 0 || $length > $::scan_chain_limit} {
    error "SCAN: chain $index has $length flops"
  }
  puts "SCAN: chain $index has $length flops"
}
