# ---------------------------------------------------------------------------
# cts.tcl  clock trees, timing repair and legal placement
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/5_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers.
# The trunks run on M5 (19 ohm/um), so the tree is sized for that layer.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# Placement buffered scan_en as a net of its own. The straps are lifted again
# while the design is repaired, so that its tree stays within the slew limit
# after legalisation; the constraints are read again below.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts every macro clock pin on a separate macro tree, which
# clocks the SRAMs far from the flops that they talk to and leaves their
# inputs with large hold misses. The pins leave the net while the register
# tree is built and are joined to it afterwards.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        dict lappend macro_pins [list [$inst getName] [$bterm getName]] $iterm
        $iterm disconnect
      }
    }
  }
}
puts "macros taken off the tree: [dict size $macro_pins]"

# ---------------------------------------------------------------------------
# Walker branch
# ---------------------------------------------------------------------------

# The walker's header loop closes in one cycle through its own registers. On
# the stock tree they hung from six branches, and R3's worst path launched
# 73 ps after it captured. The walker's ungated flops move to a net of their
# own under one root buffer at their centre, so the builder gives them a
# compact subtree of their own and sees its root as one sink of the main tree.
set walker_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core_net [[$block findBTerm core_clk] getNet]
set walker_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![string match u_avw/* $name] || [string match u_avw/u_match* $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend walker_sinks $iterm
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set walker_root [odb::dbInst_create $block $walker_master clkbuf_walker_root]
set walker_net [odb::dbNet_create $block clknet_walker]
$walker_net setSigType CLOCK
[$walker_root findITerm A] connect $core_net
[$walker_root findITerm Y] connect $walker_net
foreach iterm $walker_sinks {
  $iterm disconnect
  $iterm connect $walker_net
}
set count [llength $walker_sinks]
$walker_root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$walker_root setPlacementStatus PLACED
puts "walker flops on their own branch: $count"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# About 8,400 core flops and 200 fabric flops on a 267 x 178 um L. A BUFx4
# leaf drives a cluster of at most 20 flops within 30 um, about 20 fF with its
# wire, which keeps the clock pin slew near 30 ps at TT against the 60 ps
# limit. BUFx8 and BUFx12 carry the levels above over the arms. Every flop
# and clock buffer is LVT, the first flavour, so the tree's delay is the same
# flavour as the flops it feeds. The root nets keep the default rule, because
# repair after the tree fails on the double spacing rule (ODB-0445).
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# The clock port behind a net and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Whether a clock net lies below the walker's root. The walker's subtree is
# balanced on its own, so no macro joins it.
proc under_walker {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    if {[$driver getName] eq "clkbuf_walker_root"} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaf nets of each clock: driven by a tree buffer, free of any clock gate,
# outside the walker's subtree, with flop clock pins among their loads
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [clock_root $net] clock gated
  if {$clock eq "" || $gated || [under_walker $net]} {
    continue
  }
  lassign [$driver getLocation] leaf_x leaf_y
  dict lappend leaves $clock [list $net $leaf_x $leaf_y]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net above the nearest register leaf, so it sits at the depth of the
# flops around it. Hung straight on a leaf, the far macros were clocked up to
# 130 ps after those flops.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {key iterms} $macro_pins {
  lassign $key name clock
  set macro [$block findInst $name]
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set distance 1e12
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $net
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Pins face the logic, so the buffer stands 4 um out from the pin's edge
  set macro_box [$macro getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - 4 * $units}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 4 * $units}]
  }
  set base [regsub -all {[^A-Za-z0-9_]+} $name _]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$base]
  set net [odb::dbNet_create $block clknet_macro_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%-40s from %-36s leaf %5.1f um away" $name [$parent getName] [expr {$distance / double($units)}]]
}

# ---------------------------------------------------------------------------
# Leaves behind the clock gates
# ---------------------------------------------------------------------------

# The builder splits each gated net into leaves by region, but one match
# entry's flops lie scattered among the others, so a leaf buffer can stand
# far from its flops, or reach a few flops 60 um apart. Such leaves reached
# 70 ps of clock pin slew at TT after routing. Each gated leaf is cut into
# groups of at most 30 um half perimeter and 16 flops, about the register
# tree's clusters, and each group gets a copy of the leaf buffer at its
# centre, driven from the same parent net, so every flop keeps its depth in
# the tree.
set group_span [expr {30 * $units}]
set group_size 16

# Half perimeter of a list of {iterm x y}
proc span {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Halves along the longer side until every group is small and compact
proc split_sinks {sinks limit size} {
  if {[llength $sinks] <= 1 || ([span $sinks] <= $limit && [llength $sinks] <= $size)} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $size] \
    [split_sinks [lrange $sorted $half end] $limit $size]]
}

set gated_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[lindex [clock_root $net] 1]} {
    lappend gated_leaves [list $net $driver $sinks]
  }
}

set split 0
set added 0
foreach leaf $gated_leaves {
  lassign $leaf net driver sinks
  set groups [split_sinks $sinks $group_span $group_size]
  set parent [[$driver findITerm A] getNet]
  set first 1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$first} {
      set buffer $driver
      set first 0
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_gated_$added]
      set group_net [odb::dbNet_create $block clknet_gated_$added]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr added
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr split [expr {[llength $groups] > 1}]
}
puts "gated leaves: [llength $gated_leaves], split: $split, buffers added: $added"

# ---------------------------------------------------------------------------
# Subtree latency
# ---------------------------------------------------------------------------

# The builder balances a subtree below a clock gate or the walker root from an
# estimate of its delay, which left the walker 65 ps early and the gated
# groups up to 55 ps late or 30 ps early at placement. Each subtree is set
# against the mean arrival of the free core flops at the slow corner. A late
# one moves up one level of the tree if that brings it nearer, and an early
# one gets BUFx4 delay buffers ahead of its root.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Core flops by the root of their subtree
set free_pins {}
set subtrees [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[get_full_name [get_property $pin clocks]] ne "core_clk"} {
    continue
  }
  set root ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] || $driver eq ""} {
      break
    }
    if {[$driver getName] eq "clkbuf_walker_root" || [string match ICG* [[$driver getMaster] getName]]} {
      set root [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$root eq ""} {
    lappend free_pins $pin
  } else {
    dict lappend subtrees $root $pin
  }
}
set target [mean_arrival $free_pins]
puts [format "free core flops %d, mean arrival %.1f ps at the slow corner" [llength $free_pins] $target]

# Each subtree's root pin and the mean arrival of its flops. The parasitics
# are estimated again once for each round of changes, not for each subtree.
proc root_pin {block name} {
  set root [$block findInst $name]
  set iterm [$root findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$root findITerm CLK]
  }
  return $iterm
}

set before [dict create]
dict for {name pins} $subtrees {
  dict set before $name [mean_arrival $pins]
}

# Late subtrees one level up
set moved [dict create]
dict for {name pins} $subtrees {
  set iterm [root_pin $block $name]
  set upper [net_driver [$iterm getNet]]
  if {[dict get $before $name] > $target + 6.0 && $upper ne "" && [$upper findITerm A] ne "NULL"} {
    dict set moved $name [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$upper findITerm A] getNet]
  }
}
estimate_parasitics -placement
set undone 0
dict for {name net} $moved {
  set arrival [mean_arrival [dict get $subtrees $name]]
  if {abs($arrival - $target) >= abs([dict get $before $name] - $target)} {
    set iterm [root_pin $block $name]
    $iterm disconnect
    $iterm connect $net
    dict unset moved $name
    incr undone
  }
}
if {$undone} {
  estimate_parasitics -placement
}

# Early subtrees: one delay buffer each, then as many more as that buffer's
# delay says
set ::delay_master BUFx4_ASAP7_75t_L
set ::delay_count 0
set added [dict create]
proc add_delay {block name count} {
  set units [$block getDbUnitsPerMicron]
  set iterm [root_pin $block $name]
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  lassign [[$block findInst $name] getLocation] x y
  set base [regsub -all {[^A-Za-z0-9_]+} $name _]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_master -net [get_nets [[$iterm getNet] getName]] \
      -load_pins $pin -buffer_name clkbuf_delay_${base}_$::delay_count \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr ::delay_count
  }
}
set first [dict create]
dict for {name pins} $subtrees {
  set arrival [mean_arrival $pins]
  if {$arrival < $target - 6.0} {
    dict set first $name $arrival
    add_delay $block $name 1
    dict set added $name 1
  }
}
estimate_parasitics -placement

# A first buffer that overshoots further than the subtree was early comes out
# again (run R4: the walker went from 6 ps early to 15 ps late). A buffer
# ahead of a gate inside a unit takes the unit's path in its name.
proc remove_delay {block name} {
  set iterm [root_pin $block $name]
  set buffer [net_driver [$iterm getNet]]
  if {$buffer eq "" || ![string match *clkbuf_delay_* [$buffer getName]]} {
    error "no delay buffer ahead of $name"
  }
  set input [[$buffer findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set removed 0
dict for {name arrival} $first {
  if {abs([mean_arrival [dict get $subtrees $name]] - $target) >= abs($arrival - $target)} {
    remove_delay $block $name
    dict unset first $name
    dict unset added $name
    incr removed
  }
}
if {$removed} {
  estimate_parasitics -placement
}
set more 0
dict for {name arrival} $first {
  set now [mean_arrival [dict get $subtrees $name]]
  set step [expr {max($now - $arrival, 5.0)}]
  set count [expr {min(int(round(($target - $now) / $step)), 10)}]
  if {$count > 0} {
    add_delay $block $name $count
    dict incr added $name $count
    incr more
  }
}
if {$more} {
  estimate_parasitics -placement
}

dict for {name pins} $subtrees {
  puts [format "%-52s %4d flops %6.1f -> %6.1f ps, moved up %d, delay buffers %d" \
    $name [llength $pins] [dict get $before $name] [mean_arrival $pins] \
    [dict exists $moved $name] [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
}

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack {label} {
  puts [format "%-14s setup WNS %7.1f TNS %9.1f (slow)  hold WNS %7.1f TNS %9.1f (fast) WNS %7.1f (slow) ps" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_slack "tree built"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Setup in the functional mode at the slow corner first
repair_timing -setup -skip_pin_swap -repair_tns 100
report_slack "setup repair"

# ---------------------------------------------------------------------------
# SLVT on the worst paths
# ---------------------------------------------------------------------------

# R3's walker loop ran mostly through LVT and RVT cells while SLVT stood at
# 21.8% of the cells against the 35% limit. Each logic cell on a setup path
# within 15 ps of failing takes its SLVT twin, while SLVT stays under 30% of
# the logic cells. Flops and clock cells keep their flavour.
proc logic_cell_count {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $logic $slvt]
}

lassign [logic_cell_count $block] logic_cells slvt_cells
set slvt_limit [expr {int(0.30 * $logic_cells)}]
set swapped 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 4000 -endpoint_path_count 1 -slack_max 15] {
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq "" || $slvt_cells >= $slvt_limit} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base] || [regexp {^(DFF|SDF|ICG)} $cell]} {
      continue
    }
    set twin [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst $twin
    incr slvt_cells
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped, SLVT now $slvt_cells of $logic_cells"
report_slack "slvt"

# Hold in each mode in turn, at both corners, with a margin for the step
# from estimated to extracted parasitics. Each mode's constraints are read
# over the last ones. Shift mode drops the functional mode's false paths on
# the scan ports, and leaves scan_en free: a clock gate whose test enable is
# held high passes no edge in OpenSTA, which would leave the flops behind the
# gates untimed.
set sdc_file $::env(SDC_FILE)
foreach mode {func capture shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
  if {$mode eq "shift"} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  report_slack "$mode"
  repair_timing -hold -hold_margin 12 -max_buffer_percent 30
  report_slack "$mode hold"
  if {$mode eq "shift"} {
    report_checks -path_delay min -from [get_ports {scan_in[*]}] -format end -group_path_count 8
    report_checks -path_delay min -to [get_ports {scan_out[*]}] -format end -group_path_count 8
  }
}

# Back to the functional mode, where hold buffers may have cost setup. Buffer
# removal stays off so that the hold buffers remain.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
report_slack "func setup"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "legalised"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_DIR)/5_cts.odb
