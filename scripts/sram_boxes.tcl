# Macro boxes, routing layers and supply nets of a database, for scripts/ir_groups.py
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Routing layers
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "layer [$layer getName] [$layer getRoutingLevel]"
  }
}

# Supply nets
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts "net [$net getName] [$net getSigType]"
  }
}

# Macros, with the highest layer of their pins and obstructions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set top 0
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  set box [$inst getBBox]
  puts [format "macro %s %.4f %.4f %.4f %.4f %d" [$inst getName] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] $top]
}
