# ---------------------------------------------------------------------------
# view_lef.tcl  abstract LEF of the L for the chip floorplan
# ---------------------------------------------------------------------------

read_db $::env(STAGE_DIR)/final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The die is the bounding box, and the notch is the placement blockage that
# holds its north-east corner
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no placement blockage holds the north-east corner of the die"
}
set outline [odb::subtractSet \
  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::newSetFromRect [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]]
set polygons [odb::getPolygons $outline]
if {[llength $polygons] != 1} {
  error "the outline less the notch gives [llength $polygons] polygons"
}
set corners [odb::getPoints [lindex $polygons 0]]
puts "outline [llength $corners] corners, notch [um [$notch xMin]] [um [$notch yMin]] [um [$notch xMax]] [um [$notch yMax]]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Supply pins are the M9 straps only. The M8 straps stay inside the block,
# under the M8 obstruction, because the top runs no M8 over it.
set supply_layer [$tech findLayer M9]
set pin_shapes {}
set keepout {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND} && $layer ne $supply_layer} {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

      # Pins stand clear of the obstruction by the layer's spacing at
      # their own width and length
      set width  [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set space  [$layer getSpacing $width $length]
      set clear  [odb::newSetFromRect [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      if {[dict exists $keepout [$layer getName]]} {
        set clear [odb::orSet [dict get $keepout [$layer getName]] $clear]
      }
      dict set keepout [$layer getName] $clear
    }
  }
  if {![llength $shapes]} {
    error "port [$bterm getName] has no pin shape"
  }
  dict set pin_shapes [$bterm getName] $shapes
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

set file [open $::env(VIEWS_DIR)/avp_slice.lef w]
puts $file "# Abstract of avp_slice, written by flow/scripts/view_lef.tcl from the final database"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file ""
puts $file "MACRO avp_slice"
puts $file "  CLASS BLOCK ;"
puts $file "  FOREIGN avp_slice 0 0 ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

foreach name [lsort -dictionary [dict keys $pin_shapes]] {
  set bterm [$block findBTerm $name]
  set type [$bterm getSigType]
  if {$type eq "SIGNAL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    set type CLOCK
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE $type ;"
  puts $file "    PORT"
  set layer ""
  foreach shape [lsort -index 0 [dict get $pin_shapes $name]] {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} {
      set layer $shape_layer
      puts $file "      LAYER $layer ;"
    }
    puts $file "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  puts $file "    END"
  puts $file "  END $name"
}

# Every metal from M1 to M9 is taken over the whole L, less a clearance
# around the pins, and nothing enters the notch
puts $file "  OBS"
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= 9} {
    lappend layers [list $level $layer]
  }
}
foreach entry [lsort -integer -index 0 $layers] {
  set layer [lindex $entry 1]
  set taken $outline
  if {[dict exists $keepout [$layer getName]]} {
    set taken [odb::subtractSet $outline [dict get $keepout [$layer getName]]]
  }
  puts $file "    LAYER [$layer getName] ;"
  foreach rect [odb::getRectangles $taken] {
    puts $file "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
  }
}

# The L closes the OBS, because a reader whose technology has no OVERLAP
# layer skips the rest of the section after it
puts $file "    LAYER OVERLAP ;"
puts $file "      POLYGON [join [lmap point $corners {list [um [$point getX]] [um [$point getY]]}]] ;"
puts $file "  END"
puts $file "END avp_slice"
puts $file ""
puts $file "END LIBRARY"
close $file
puts "wrote $::env(VIEWS_DIR)/avp_slice.lef"

# ---------------------------------------------------------------------------
# Pins by edge and layer
# ---------------------------------------------------------------------------

set counts {}
dict for {name shapes} $pin_shapes {
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set type [[$block findBTerm $name] getSigType]
  if {$type in {POWER GROUND}} {
    set edge "M9 straps"
  } elseif {$y0 == [$die yMin]} {
    set edge south
  } elseif {$x0 == [$die xMin]} {
    set edge west
  } elseif {$x1 == [$notch xMin] && $y0 >= [$notch yMin]} {
    set edge "notch, inner vertical"
  } else {
    error "pin $name lies on no edge of the L"
  }
  dict incr counts "$edge|$layer"
}
dict for {key count} $counts {
  lassign [split $key |] edge layer
  puts [format "pins %-24s %-4s %4d" $edge $layer $count]
}
