# Spare cells for metal-only changes, one group at each point of a grid over the core
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "SPARES: the database already holds spare cells ([$inst getName])"
  }
}

# Cells the flow may use
# The resizer keeps the dont-use list of load.tcl, and its report is the one place to read it back.
sta::redirect_string_begin
rsz::report_dont_use
set dont_use [regexp -all -inline {[A-Za-z0-9]+_ASAP7_75t_[A-Z]+} [sta::redirect_string_end]]
if {[llength $dont_use] == 0} {
  error "SPARES: the dont-use list could not be read"
}

# Spare masters
# Each kind takes the narrowest RVT master of its function that the flow may use. The kit has
# no MUX2 in any flavour, so a mux is made from the AOI22 and the two inverters.
set kinds {
  nand2 NAND2 nor2 NOR2 inv_a INV inv_b INV aoi21 AOI21 oai21 OAI21 tie TIELO
  aoi22 AOI22 oai22 OAI22 xor2 XOR2 buf BUF flop DFFHQN
}
set masters {}
foreach {kind stem} $kinds {
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp "^${stem}x\[0-9a-z\]+_ASAP7_75t_R\$" $name] || $name in $dont_use
          || [get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      if {$best eq "" || [$master getWidth] < [$best getWidth]} {
        set best $master
      }
    }
  }
  if {$best eq ""} {
    error "SPARES: no usable RVT master for $kind ($stem)"
  }
  dict set masters $kind $best
}
set group_size [dict size $masters]
set group_width 0
dict for {kind master} $masters {
  incr group_width [$master getWidth]
}

# Size of the set
# Spares and ties together make about 1% of the logic cells.
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
  }
}
set groups [expr {max(1, int(round(0.01 * $cells / $group_size)))}]

# Keep-outs: SRAMs with their halos, and placement blockages
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by height
# The tap step cut the rows 2 um short of every SRAM, and the macros carry no halo of their
# own, so a group must also fit on one row segment.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Grid
# The pitch starts from the free core area shared out among the groups, and shrinks by 2%
# until enough points are clear of the keep-outs. Of the grids tried, the one whose count
# comes nearest the wanted number of groups is kept.
set core_width [$core dx]
set core_height [$core dy]
set free_area [expr {double($core_width) * $core_height}]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set overlap_x [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
  set overlap_y [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    set free_area [expr {$free_area - double($overlap_x) * $overlap_y}]
  }
}
set pitch [expr {sqrt($free_area / $groups)}]
set nearest {}
while 1 {
  set columns [expr {max(1, int(round($core_width / $pitch)))}]
  set rows [expr {max(1, int(round($core_height / $pitch)))}]
  set pitch_x [expr {double($core_width) / $columns}]
  set pitch_y [expr {double($core_height) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x - $group_width / 2.0}]
      set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      set x0 [expr {[$core xMin] + int(round(($x - [$core xMin]) / $site_width)) * $site_width}]
      set y0 [expr {[$core yMin] + int(floor(($y - [$core yMin]) / $row_height)) * $row_height}]
      set x1 [expr {$x0 + $group_width}]
      set y1 [expr {$y0 + $row_height}]
      set clear 1
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set clear 0
        }
      }
      set orientation ""
      if {[dict exists $segments $y0]} {
        foreach segment [dict get $segments $y0] {
          lassign $segment sx0 sx1 row_orientation
          if {$sx0 <= $x0 && $x1 <= $sx1} {
            set orientation $row_orientation
          }
        }
      }
      if {$clear && $orientation ne ""} {
        lappend points [list $column $row $x0 $y0 $orientation]
      }
    }
  }
  set miss [expr {abs([llength $points] - $groups)}]
  if {$nearest eq "" || $miss < [lindex $nearest 0]} {
    set nearest [list $miss $columns $rows $pitch_x $pitch_y $points]
  }
  if {[llength $points] >= $groups} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
  if {$pitch < $group_width} {
    error "SPARES: no grid leaves $groups points clear of the SRAMs"
  }
}
lassign [lrange $nearest 1 end] columns rows pitch_x pitch_y points

# Groups
# Every input, the flop's clock too, is tied low by the group's own tie cell, and the outputs
# stay open. The flop gets no dont_touch, since the tree builder stops on a dont_touch
# register (ODB-0370).
set spares {}
foreach point $points {
  lassign $point column row x y orientation
  set prefix spare_${column}_${row}
  set low [odb::dbNet_create $block ${prefix}_low]
  dict for {kind master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$kind eq "tie"} {
      [$inst getFirstOutput] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    lappend spares $inst
  }
}
global_connect
foreach inst $spares {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts [format "SPARES: %d logic cells, %d groups of %d (%s), %d cells, %.2f%%" $cells [llength $points] \
  $group_size [join [lmap master [dict values $masters] {$master getName}] " "] [llength $spares] \
  [expr {100.0 * [llength $spares] / $cells}]]
set micron [$block getDbUnitsPerMicron]
puts [format "SPARES: grid %d x %d, pitch %.2f x %.2f um, %d of %d points clear of the SRAMs" $columns $rows \
  [expr {$pitch_x / $micron}] [expr {$pitch_y / $micron}] [llength $points] [expr {$columns * $rows}]]
