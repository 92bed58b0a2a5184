# ---------------------------------------------------------------------------
# view_read.tcl  abstract and timing models read back in OpenROAD
# ---------------------------------------------------------------------------

set views $::env(VIEWS_DIR)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}

# ---------------------------------------------------------------------------
# Abstract with the kit's technology
# ---------------------------------------------------------------------------

# The kit's technology LEF has no OVERLAP layer, so this read drops the L
# with ODB-0176 and keeps the rest
read_lef $::env(TECH_LEF)
read_lef $views/avp_slice.lef
set master [[ord::get_db] findMaster avp_slice]
if {$master eq "NULL"} {
  error "avp_slice.lef holds no macro avp_slice"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "macro avp_slice, class %s, %.3f x %.3f um, %d pins" \
  [$master getType] $width $height [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}

# ---------------------------------------------------------------------------
# Outline from the OVERLAP shape
# ---------------------------------------------------------------------------

# A run-time copy of the kit's technology LEF with its OVERLAP layer, which
# the kit leaves in a comment, reads the L in a database of its own
set tech_copy $::env(STAGE_DIR)/views_tech_overlap.lef
set source [open $::env(TECH_LEF)]
set text [read $source]
close $source
if {![regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" text]} {
  error "the kit's technology LEF holds no OVERLAP layer in a comment"
}
set copy [open $tech_copy w]
puts -nonewline $copy $text
close $copy

set overlap_db [odb::dbDatabase_create]
odb::read_lef $overlap_db $tech_copy
odb::read_lef $overlap_db $views/avp_slice.lef
set overlap_master [$overlap_db findMaster avp_slice]
set outline {}
foreach box [$overlap_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "OVERLAP"} {
    set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set outline [expr {$outline eq "" ? $rect : [odb::orSet $outline $rect]}]
  }
}
if {$outline eq ""} {
  error "avp_slice.lef has no OVERLAP shape"
}
set polygons [odb::getPolygons $outline]
if {[llength $polygons] != 1 || [llength [odb::getPoints [lindex $polygons 0]]] != 6} {
  error "the OVERLAP shape is not one L"
}
set corners [lmap point [odb::getPoints [lindex $polygons 0]] {list [$point getX] [$point getY]}]
set box_set  [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set notch_set [odb::subtractSet $box_set $outline]
set notch [lindex [odb::getRectangles $notch_set] 0]
puts [format "OVERLAP: an L of %d corners, notch %.3f %.3f %.3f %.3f" [llength $corners] \
  [expr {double([$notch xMin]) / $dbu}] [expr {double([$notch yMin]) / $dbu}] \
  [expr {double([$notch xMax]) / $dbu}] [expr {double([$notch yMax]) / $dbu}]]
if {[$notch xMax] != [$master getWidth] || [$notch yMax] != [$master getHeight]} {
  fault "the notch is not the north-east corner of the box"
}

proc area {set} {
  global dbu
  set sum 0.0
  foreach rect [odb::getRectangles $set] {
    set sum [expr {$sum + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
  }
  return $sum
}
puts [format "area of the L %.1f um2" [area $outline]]

# ---------------------------------------------------------------------------
# Obstructions and pins against the notch
# ---------------------------------------------------------------------------

proc in_notch {box} {
  global notch
  return [expr {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax] \
    && [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]}]
}

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    fault "obstruction on $layer in the notch"
  }
  set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $covered $layer]} {
    set rect [odb::orSet [dict get $covered $layer] $rect]
  }
  dict set covered $layer $rect
}
foreach level {1 2 3 4 5 6 7 8 9} {
  set layer M$level
  if {![dict exists $covered $layer]} {
    fault "no obstruction on $layer"
    continue
  }
  puts [format "obstruction %-3s %5.1f%% of the L" $layer [expr {100 * [area [dict get $covered $layer]] / [area $outline]}]]
}

set edges {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[in_notch $box]} {
        fault "pin $name in the notch"
      }
      if {$type in {POWER GROUND}} {
        set edge "supply strap"
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]} {
        set edge notch
      } else {
        fault "pin $name on no edge of the L"
        continue
      }
      dict incr edges "$edge $layer $type"
    }
  }
  if {$type ni {POWER GROUND}} {
    lappend signal_pins $name
  }
}
dict for {key count} $edges {
  puts [format "pin shapes %-28s %4d" $key $count]
}
if {![dict exists $edges "supply strap M9 POWER"] || ![dict exists $edges "supply strap M9 GROUND"]} {
  fault "no M9 supply pin of VDD and VSS"
}

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

foreach corner {slow typical fast} {
  set path $views/avp_slice_$corner.lib
  sta::redirect_string_begin
  set failed [catch {read_liberty $path} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "$path: $message"
  }
  if {[regexp -nocase {warning|error} $warnings]} {
    fault "$path read with warnings"
  }

  set cell [get_lib_cells avp_slice_$corner/avp_slice]
  set missing {}
  foreach name $signal_pins {
    if {![llength [get_lib_pins -quiet avp_slice_$corner/avp_slice/$name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fault "$path lacks [llength $missing] LEF pins, first [lrange $missing 0 4]"
  }

  set file [open $path]
  set text [read $file]
  close $file
  set arcs   [regexp -all {timing\(\)} $text]
  set marked [regexp -all {sram_view : "typical only";} $text]
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature
  puts [format "model %-7s cell %s, %.2f V, %s C, %d arcs, %d marked as SRAM estimates, all %d LEF signal pins present" \
    $corner [get_name $cell] $voltage $temperature $arcs $marked [expr {[llength $signal_pins] - [llength $missing]}]]
}

if {[llength $faults]} {
  error "[llength $faults] faults in the abstract or the models"
}
puts "abstract and models read back clean"
