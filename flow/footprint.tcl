# A master's layout footprint: size, site, pins with their shapes, and obstructions
# The implant layers are what sets the threshold flavors apart, so those obstructions are
# left out: two flavors with one footprint swap without any change to the wires.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shape [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "IMPLANT"} continue
    lappend shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shape
}
