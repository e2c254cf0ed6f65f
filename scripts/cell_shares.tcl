# SLVT share of the cells and share of flops behind a clock gate
set database $::env(RAMIE_FLOW)/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} {
  puts "CELL SHARES FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Limits in percent
set slvt_limit 28.0
set gated_limit 90.0

# Logic cells
# Fill, taps and the SRAMs are left out of the count.
set cells 0
set slvt 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(S?DFF|SDF|ASYNC_DFF)} $name]} {
    lappend flops $inst
  }
}

# Clock gates above each flop
# The clock is traced up through buffers and inverters. A flop counts as gated when an
# ICG lies on that path, and as free when the path reaches a port or any other cell.
proc behind_gate {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return 0
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
}

set gated 0
set unclocked 0
foreach inst $flops {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    incr unclocked
    continue
  }
  incr gated [behind_gate $clock]
}

set failures {}
if {$cells == 0 || [llength $flops] == 0} {
  lappend failures "no logic cells or no flops in $database"
} else {
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set gated_share [expr {100.0 * $gated / [llength $flops]}]
  puts [format "CELL SHARES: %d logic cells, %d SLVT, share %.1f%% (at most %.0f%%)" $cells $slvt $slvt_share $slvt_limit]
  puts [format "CELL SHARES: %d flops, %d behind a clock gate, share %.1f%% (at least %.0f%%)" [llength $flops] $gated $gated_share $gated_limit]
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
  }
  if {$gated_share < $gated_limit} {
    lappend failures [format "gated flops %.1f%% under %.0f%%" $gated_share $gated_limit]
  }
}
if {$unclocked > 0} {
  lappend failures "$unclocked flops without a CLK pin"
}
if {[llength $failures] > 0} {
  puts "CELL SHARES FAIL: [join $failures {; }]"
  exit 1
}
puts "CELL SHARES PASS"
