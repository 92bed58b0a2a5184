# ---------------------------------------------------------------------------
# eco.tcl  slew, setup and hold repair on the routed database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1

source flow/scripts/load.tcl

# The first round starts from the routed database and its extraction, the
# second and third from the previous round's result and its extraction
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set input 6_route
  set suffix ""
} else {
  set input final
  set suffix "_$round"
}
load_stage $::env(STAGE_DIR)/$input.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The platform gives M8 and M9 no resistance; these are the extraction rules'
# values, so that estimates on the supply layers do not stop the stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------------------
# Modes, figures and footprints
# ---------------------------------------------------------------------------

source flow/scripts/eco_common.tcl
build_footprints

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

# Filler cells leave first, so that new and resized cells find room. The
# global router records every net that the repair touches from here on.
remove_fillers
global_route -start_incremental

# Nets that the repair changes fall back to placement estimates; every other
# net keeps the extracted values. One set of rules serves both corners.
estimate_parasitics -placement
read_spef -corner slow $::env(STAGE_DIR)/$input.spef
read_spef -corner fast $::env(STAGE_DIR)/$input.spef

if {$round == 1} {
  file delete $reports/eco.txt
  file delete $reports/eco_times.txt
}
proc eco_label {name} {
  return [expr {$::round == 1 ? $name : "$name $::round"}]
}
report_figures [eco_label "before"]
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $reports/electrical_before$suffix.txt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set signatures_before [net_signatures $block]
set unwired_before [unwired_nets $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The third round gives each tie load a tie cell of its own, and the flops
# that still miss setup a later clock, instead of repairing; with neither to
# do it leaves final.odb as it is
if {$round == 3} {
  # Synthesis leaves one tie cell of each kind in a module, which can drive
  # macro pins across the whole die, and the slew repair leaves tie nets alone
  set tie_masters [dict create]
  set ties_before 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^TIE(HI|LO)x} [$master getName]]} {
      dict set tie_masters [$master getName] $master
      incr ties_before
    }
  }
  dict for {name master} $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells $name] 0] library]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        repair_tie_fanout $library/$name/[$mterm getName]
      }
    }
  }
  estimate_parasitics -placement
  read_spef -corner slow $::env(STAGE_DIR)/$input.spef
  read_spef -corner fast $::env(STAGE_DIR)/$input.spef
  set ties_after 0
  foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]} {
      incr ties_after
    }
  }
  puts "tie cells: $ties_before before, $ties_after after"

  source flow/scripts/eco_loop.tcl
  if {!$loop_changed && $ties_after == $ties_before} {
    puts "round 3: no tie net to split and no flop misses setup, final.odb kept"
    exit
  }
} else {
  # Sign-off extracts the wires again and times a typical corner too, and the
  # rerouted nets keep only estimates here, so slew and capacitance are
  # repaired to 90% of the Liberty limits
  repair_design -slew_margin 10 -cap_margin 10
  report_figures [eco_label "design"]

  # A net with many loads is timed far too fast on placement estimates, and a
  # changed driver or load routes the whole net again (a resized load on the
  # 104 loads of u_avw/u_descend_shift/net28051 left a repair at -23.0 ps on
  # estimates and -43.8 ps after the route). The setup repair keeps off every cell on such nets and only swaps
  # and sizes cells, because a buffer or clone that takes over a held cell's
  # pin stops it (ODB-0370). Slew and hold repair may still buffer these nets.
  set held {}
  set held_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms <= 51} {
      continue
    }
    incr held_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  puts "setup repair keeps off $held_nets nets of more than 50 loads, [llength $held] cells"

  # Removing a buffer merges two routed nets, which the incremental global
  # router cannot join on a detailed-routed database (GRT-0703), so the search
  # only swaps and sizes, and is bounded. The nets that it changes are timed on
  # estimates until they are routed again, and R5's repair to +0.3 ps came back
  # at -19.7 ps once routed, so setup is repaired to a margin of 20 ps. The
  # second round starts from the first one's extraction, where most nets carry
  # their routed values.
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -repair_tns 100 -max_iterations 300 -setup_margin 20
  foreach object $held {
    $object setDoNotTouch 0
  }
  report_figures [eco_label "setup"]
}

# Hold in each mode at both corners, since the scan input misses at the slow
# corner too. The tree stage left 12 ps of margin, and this one covers the
# step from the estimates on repaired nets to their extracted values.
foreach mode {func capture shift} {
  read_mode $mode
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
}
read_mode func
report_figures [eco_label "hold"]

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

# Cells that kept their footprint are locked, so only new and resized cells
# move
set locked {}
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} {
    continue
  }
  set before [dict get $masters_before $name]
  if {[dict get $footprint_of $before] eq [dict get $footprint_of $master]} {
    if {$before ne $master} {
      incr flavours
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells that changed only their threshold flavour: $flavours"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Filler and decap cells go in before the wires, as in the routing stage
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

# repair_timing removes the wires of the nets around every cell that it
# tries, whether the move is kept or not (1,595 nets after 20 iterations on
# run R6's final database). Such nets carry no wire here, so the nets to route
# again are counted by their missing wires. Round 2 of run R6 counted only
# changed nets that still had a wire, and read 0.
set signatures_after [net_signatures $block]
set changed [changed_nets $signatures_before $signatures_after]
set stripped [llength [lmap name [unwired_nets $block] {expr {$name in $unwired_before ? [continue] : $name}}]]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets changed: [llength $changed], nets whose wires the repair had removed: $stripped"

# ---------------------------------------------------------------------------
# Wires that end on a pin at a worker edge
# ---------------------------------------------------------------------------

# The detailed router cuts wires at the edges of its workers, 7 GCells square
# and aligned to the grid in its first pass, and drops the piece of a cut wire
# that lies over the net's own pin. The wire then ends on the pin exactly at
# the edge. The first incremental pass visits every worker, and one that sees
# such an end without any of the pin's access points inside it stops with
# DRT-1231 (net31497 at u_ext/address_byte[0][5] SE on run R3's database,
# 11 um from the nearest changed cell). These nets are routed again as well.
proc on_own_pin {iterm layer x y} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$x >= $left + $x1 && $x <= $left + $x2 && $y >= $bottom + $y1 && $y <= $bottom + $y2} {
        return 1
      }
    }
  }
  return 0
}

set gcells [$block getGCellGrid]
set edges_x [dict create]
set edges_y [dict create]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
for {set i 0} {$i < [llength $grid_x]} {incr i 7} {
  dict set edges_x [lindex $grid_x $i] 1
}
for {set i 0} {$i < [llength $grid_y]} {incr i 7} {
  dict set edges_y [lindex $grid_y $i] 1
}

set edge_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set ends {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
        lappend ends [list [$decoder getLayer] $x $y]
      }
    }
  }
  set hit ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach end $ends {
      lassign $end layer x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && [on_own_pin $iterm $layer $x $y]} {
        set hit "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$hit ne ""} {
      break
    }
  }
  if {$hit ne ""} {
    puts "wire of [$net getName] ends on $hit at a worker edge"
    odb::dbWire_destroy $wire
    incr edge_nets
  }
}
puts "nets ending on a pin at a worker edge: $edge_nets to route again"
set rerouted [llength [lmap name [unwired_nets $block] {expr {$name in $unwired_before ? [continue] : $name}}]]
puts "nets to route again: $rerouted"

global_route -end_incremental -congestion_report_file $reports/congestion_eco$suffix.rpt
report_time [eco_label "global route"]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# A DRT-1231 stop that the search above did not foresee costs only the wire of
# the named pin's net. Removing every signal wire instead, as run R3 did,
# routed the whole block again and lost most of the setup repair.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_drc$suffix.rpt \
      -output_maze $reports/eco_maze$suffix.log \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error $message
  }
  set split [string last / $pin]
  set owner [string range $pin 0 [expr {$split - 1}]]
  set term [string range $pin [expr {$split + 1}] end]
  if {$owner eq "PIN"} {
    set net [[$block findBTerm $term] getNet]
  } else {
    set net [[[$block findInst $owner] findITerm $term] getNet]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error $message
  }
  odb::dbWire_destroy $wire
  puts "attempt $attempt stopped with DRT-1231 at $pin: wire of [$net getName] removed"
}
report_time [eco_label "detailed route"]

check_antennas
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database is written ahead of any parasitic extraction, which drops the
# router's patches
write_stage $::env(STAGE_DIR)/final.odb
report_time [eco_label "checks, write"]

# ---------------------------------------------------------------------------
# Slack on extracted parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef -corner slow $::env(STAGE_DIR)/final.spef
read_spef -corner fast $::env(STAGE_DIR)/final.spef
report_figures [eco_label "after"]
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $reports/electrical_after$suffix.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $reports/paths_eco$suffix.txt
