# ---------------------------------------------------------------------------
# check_floorplan.tcl  placed slice against floorplan and scan targets
# ---------------------------------------------------------------------------

# Run as: CHECK_DB=build/avp_slice/placed.odb openroad -exit scripts/check_floorplan.tcl
# With CHECK_STAGE=final the utilization is printed but not judged, since the
# target is the starting one and the tree and repair add cells.

set failures 0
set passes 0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

verdict settings [expr {[setting FLOORPLAN_UTILIZATION] == 0.52 && [setting SCAN_CHAINS] == 8}] \
  "utilization [setting FLOORPLAN_UTILIZATION], [setting SCAN_CHAINS] scan chains"
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}] [$die xMax] [$die yMax]]
lassign $notch notch_x notch_y

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Strict overlap of a box with the notch
proc in_notch {llx lly urx ury} {
  global notch
  lassign $notch nx ny nux nuy
  return [expr {$urx > $nx && $llx < $nux && $ury > $ny && $lly < $nuy}]
}

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.5) < 0.01}] [format "die %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# ---------------------------------------------------------------------------
# Utilization over the L
# ---------------------------------------------------------------------------

# The target holds at the floorplan after the scan swap; placement adds its
# repair buffers, so 1.5 points of tolerance
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$die xMax] - $notch_x}]] * [um [expr {[$die yMax] - $notch_y}]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * $used / $l_area}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage eq "final"} {
  puts [format "INFO  %-22s %.2f %% of %.1f um2, not judged after placement" utilization $utilization $l_area]
} else {
  verdict utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.2f %% of %.1f um2 (52 +- 1.5)" $utilization $l_area]
}

# ---------------------------------------------------------------------------
# Threshold voltage share
# ---------------------------------------------------------------------------

# Taps, fill and decap are not logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
verdict slvt_share [expr {$logic_cells > 0 && $slvt_share <= 35.0}] \
  [format "%d of %d cells SLVT, %.1f %% (at most 35)" $slvt_cells $logic_cells $slvt_share]

# ---------------------------------------------------------------------------
# Notch and keep-outs
# ---------------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend inside "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
        lappend inside "[$net getName] wire"
      }
    }
  }
}

# Routed signal wires are read back from a DEF, because the database's wire
# boxes are not reachable from Tcl. In an L, an axis-parallel segment that
# crosses the notch ends inside it, so the path points suffice.
set def_file [exec mktemp --suffix .def]
write_def $def_file
set channel [open $def_file]
set section ""
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(NETS|END NETS|SPECIALNETS|END SPECIALNETS)\M} $line -> section]} {
    continue
  }
  if {$section ne "NETS"} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $line] {
    if {$x ne "*"} {
      set point_x $x
    }
    if {$y ne "*"} {
      set point_y $y
    }
    if {[string is integer -strict $point_x] && [string is integer -strict $point_y]
        && [in_notch $point_x $point_y $point_x $point_y]} {
      lappend inside "$net_name wire"
      break
    }
  }
}
close $channel
file delete $def_file
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
verdict empty_notch [expr {[llength $inside] == 0}] "[llength $inside] objects inside [lrange $inside 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set open [lmap layer $routing {expr {$layer in $blocked ? [continue] : $layer}}]
set placement 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set placement 1
  }
}
verdict notch_keepout [expr {$placement && [llength $open] == 0}] "placement blockage $placement, unblocked layers {$open}"

# No standard cell within a macro's halo
set halo [expr {round([setting MACRO_HALO] * $dbu) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend crowded [$inst getName]
    }
  }
}
verdict macro_keepout [expr {[llength $crowded] == 0}] "[llength $crowded] cells within [setting MACRO_HALO] um of a macro [lrange $crowded 0 3]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set turned {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
verdict macro_orientation [expr {[llength $macros] == 15 && [llength $turned] == 0}] "[llength $macros] macros, not N or FN: $turned"

# ---------------------------------------------------------------------------
# Supply stacks
# ---------------------------------------------------------------------------

# The deck bars an M4 to M7 shape whose width across the layer's direction is
# an even multiple of the minimum, up to 20 minimum widths (M4.W.3 to
# M7.W.3). A stack's pads are merged by their centre. M4 pads inside a macro
# lie on its supply pins, whose height the macro sets.
set tech [[ord::get_db] getTech]
set pads [dict create]
proc add_pad {key layer x1 y1 x2 y2} {
  global pads
  if {[dict exists $pads $key]} {
    lassign [dict get $pads $key] layer x1_old y1_old x2_old y2_old
    lassign [list [expr {min($x1, $x1_old)}] [expr {min($y1, $y1_old)}] [expr {max($x2, $x2_old)}] [expr {max($y2, $y2_old)}]] x1 y1 x2 y2
  }
  dict set pads $key [list $layer $x1 $y1 $x2 $y2]
}
set stack_layers {M4 M5 M6 M7}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
        if {[$layer getName] in $stack_layers} {
          set key "[$net getName] [$layer getName] [expr {[$wire xMin] + [$wire xMax]}] [expr {[$wire yMin] + [$wire yMax]}]"
          add_pad $key $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $stack_layers} {
          continue
        }
        set x1 [expr {$x + [$box xMin]}]
        set y1 [expr {$y + [$box yMin]}]
        set x2 [expr {$x + [$box xMax]}]
        set y2 [expr {$y + [$box yMax]}]
        add_pad "[$net getName] [$layer getName] [expr {$x1 + $x2}] [expr {$y1 + $y2}]" $layer $x1 $y1 $x2 $y2
      }
    }
  }
}
set barred {}
dict for {key pad} $pads {
  lassign $pad layer x1 y1 x2 y2
  set minimum [$layer getWidth]
  set width [expr {[$layer getDirection] eq "VERTICAL" ? $x2 - $x1 : $y2 - $y1}]
  if {[$layer getName] eq "M4"} {
    set on_macro 0
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
        set on_macro 1
        break
      }
    }
    if {$on_macro} {
      continue
    }
  }
  if {$width <= 20 * $minimum && $width % (2 * $minimum) == 0} {
    lappend barred [format "%s %.3f um wide at (%.3f, %.3f)" [$layer getName] [um $width] \
      [um [expr {($x1 + $x2) / 2.0}]] [um [expr {($y1 + $y2) / 2.0}]]]
  }
}
verdict supply_stacks [expr {[llength $barred] == 0}] \
  "[dict size $pads] supply shapes on M4 to M7, [llength $barred] of an even multiple of the minimum width [lrange $barred 0 2]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Ingress on the notch's inner vertical edge, records on the west edge, the
# rest on the south edge under the notch; signal pins on M1 to M7
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend layers "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend layers "$name [[$shape getTechLayer] getName]"
      }
    }
    if {[string match in_* $name]} {
      set ok [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]
    } elseif {[string match rec_* $name]} {
      set ok [expr {[$box xMin] == [$die xMin]}]
    } else {
      set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $notch_x}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $layers] == 0}] "pins on other layers: [lrange $layers 0 4]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The next scan input or scan output on a net, through buffers
proc next_link {net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting] && [llength $seen] < 64} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set domain [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set domain [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
  }
}

set lengths {}
set chained [dict create]
set mixed {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set link [expr {$port eq "NULL" ? {} : [next_link [$port getNet]]}]
  set length 0
  set clocks {}
  set last ""
  while {[lindex $link 0] eq "flop"} {
    set flop [lindex $link 1]
    if {[dict exists $chained [$flop getName]]} {
      break
    }
    dict set chained [$flop getName] $chain
    lappend clocks [dict get $domain [$flop getName]]
    incr length
    set last [$flop getName]
    set link [next_link [[$flop findITerm QN] getNet]]
  }
  if {$link ne [list port "scan_out\[$chain\]"]} {
    lappend mixed "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[string match *first_stage* $last]} {
    lappend mixed "chain $chain ends on the synchroniser stage $last"
  }
  set expected [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
  if {[llength [lsort -unique $clocks]] > 1 || ($length && [lindex $clocks 0] ne $expected)} {
    lappend mixed "chain $chain is not all $expected"
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set fabric_flops [llength [lmap {name clock} $domain {expr {$clock eq "fabric_clk" ? $name : [continue]}}]]
verdict scan_chains [expr {[llength $mixed] == 0 && [dict size $chained] == [dict size $domain]}] \
  "lengths {$lengths}, [dict size $chained] of [dict size $domain] scan flops chained [lrange $mixed 0 2]"
verdict scan_balance [expr {$spread <= 1 && [lindex $lengths 7] == $fabric_flops}] \
  "core chains within $spread flop, chain 7 holds [lindex $lengths 7] of $fabric_flops fabric_clk flops"

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
