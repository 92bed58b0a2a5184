# ---------------------------------------------------------------------------
# eco.tcl  UNMATCHED_DROP added to the routed release 1.2 layout
# ---------------------------------------------------------------------------

set ::clock_tree_built 1

source flow/scripts/load.tcl
load_stage $::env(ECO_START_DIR)/final.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
file delete $reports/eco.txt

source flow/scripts/eco_common.tcl
build_footprints

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_START_DIR)/final.spef
read_spef -corner fast $::env(ECO_START_DIR)/final.spef
report_figures "start"

set signatures_before [net_signatures $block]
set unwired_before [unwired_nets $block]
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------------------
# Registers and nets by name
# ---------------------------------------------------------------------------

# Flops keep the RTL's register name ahead of the '$' that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set split [string first {$} $name]
  if {$split > 0 && [$inst findITerm QN] ne "NULL"} {
    dict set registers [string map {\\ ""} [string range $name 0 [expr {$split - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_of {name} {
  return [pin_net [register $name] QN]
}

proc input_of {name} {
  return [pin_net [register $name] D]
}

# The core reset reaches its loads through a buffer tree. Each new cell takes
# the copy whose loads lie nearest to its own loads.
proc buffered_copies {net} {
  set copies [list $net]
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        lappend copies $out
        lappend waiting $out
      }
    }
  }
  return $copies
}

proc nearest_copy {copies x y} {
  set best ""
  set best_distance inf
  foreach net $copies {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc location_of {name} {
  return [[register $name] getLocation]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains run from each flop's QN to the next SI, through buffers at most
proc next_flop {net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return ""
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_of [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$flop ne ""} {
    dict set chain_of [$flop getName] $chain
    incr length
    set flop [next_flop [pin_net $flop QN]]
  }
  lappend chain_lengths $length
}
puts "scan chain lengths at the start: $chain_lengths"

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

# The new register sits beside the CONTROL register that it shares a write
# with. It is stitched in ahead of the nearest flop of a core chain that is
# one shorter than the longest, so the core chains stay within one flop.
set drop_name {u_reg.u_core/cfg_unmatched_drop$_SDFFE_PP0P_}
lassign [location_of u_reg.u_core/cfg_scan_enable] anchor_x anchor_y
set longest [tcl::mathfunc::max {*}[lrange $chain_lengths 0 6]]
set successor ""
set best_distance inf
dict for {name chain} $chain_of {
  if {$chain > 6 || [lindex $chain_lengths $chain] == $longest} {
    continue
  }
  set inst [$block findInst $name]
  if {[string match *first_stage* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$distance < $best_distance} {
    set successor $inst
    set best_distance $distance
  }
}
set chain [dict get $chain_of [$successor getName]]
puts [format "new register joins chain %d ahead of %s, %.1f um from CONTROL" $chain [$successor getName] \
  [expr {$best_distance / 1000.0}]]

set core_reset [buffered_copies [$block findNet core_rst]]

# Cell list: name, master, and the net of each pin. A net is an existing one
# (an object) or a new one, named by a word and "_out", since a net must not
# share its name with a cell in the netlists. The flop's QN reaches the table
# 130 um away, so a buffer drives its far loads (a 412 ps slew without it).
# An answer misses exactly when it writes no key, so the drop joins the
# decision behind the key-write select in one SLVT gate. Decoded from the
# status select instead, in two gates, the path from the key macros ended
# at update_record with 2.1 ps to spare at SS.
set drop_qn   new:u_reg.u_core/eco_drop_n
set cells [list \
  [list $drop_name SDFHx1_ASAP7_75t_L \
     [list CLK [pin_net $successor CLK] SE [pin_net $successor SE] SI [pin_net $successor SI] \
           D new:u_reg.u_core/eco_drop_next QN $drop_qn]] \
  [list u_reg.u_core/eco_drop_buffer BUFx4_ASAP7_75t_L \
     [list A $drop_qn Y new:u_reg.u_core/eco_drop_far]] \
  [list u_reg.u_core/eco_index_low AND5x1_ASAP7_75t_L \
     [list A [output_of {u_reg.u_fabric.cross_index[0]}] B [output_of {u_reg.u_fabric.cross_index[1]}] \
           C [output_of {u_reg.u_fabric.cross_index[2]}] D [output_of {u_reg.u_fabric.cross_index[4]}] \
           E [output_of {u_reg.u_fabric.cross_index[5]}] Y new:u_reg.u_core/eco_index_low]] \
  [list u_reg.u_core/eco_index_bit3 INVx1_ASAP7_75t_L \
     [list A [output_of {u_reg.u_fabric.cross_index[3]}] Y new:u_reg.u_core/eco_index_bit3]] \
  [list u_reg.u_core/eco_control AND2x2_ASAP7_75t_L \
     [list A new:u_reg.u_core/eco_index_low B new:u_reg.u_core/eco_index_bit3 Y new:u_reg.u_core/eco_control]] \
  [list u_reg.u_core/eco_request INVx1_ASAP7_75t_L \
     [list A [output_of u_reg.u_core/u_request_sync.sync_out] Y new:u_reg.u_core/eco_request]] \
  [list u_reg.u_core/eco_write INVx1_ASAP7_75t_L \
     [list A [output_of u_reg.u_fabric.cross_write] Y new:u_reg.u_core/eco_write]] \
  [list u_reg.u_core/eco_control_write AND4x1_ASAP7_75t_L \
     [list A new:u_reg.u_core/eco_control B new:u_reg.u_core/eco_request C [output_of u_reg.u_core/ack] \
           D new:u_reg.u_core/eco_write Y new:u_reg.u_core/eco_control_write]] \
  [list u_reg.u_core/eco_control_hold INVx1_ASAP7_75t_L \
     [list A new:u_reg.u_core/eco_control_write Y new:u_reg.u_core/eco_control_hold]] \
  [list u_reg.u_core/eco_drop_mux AO22x1_ASAP7_75t_L \
     [list A1 new:u_reg.u_core/eco_control_write A2 [output_of {u_reg.u_fabric.cross_wdata[3]}] \
           B1 new:u_reg.u_core/eco_control_hold B2 new:u_reg.u_core/eco_drop_far Y new:u_reg.u_core/eco_drop_mux]] \
  [list u_reg.u_core/eco_drop_reset NOR2x1_ASAP7_75t_L \
     [list A reset:u_reg.u_core/cfg_scan_enable B new:u_reg.u_core/eco_drop_mux Y new:u_reg.u_core/eco_drop_next]] \
  [list u_reg.u_core/eco_drop INVx1_ASAP7_75t_L \
     [list A new:u_reg.u_core/eco_drop_far Y new:u_reg.u_core/eco_drop]] \
  [list u_reg.u_core/eco_read_bit3 AO21x1_ASAP7_75t_L \
     [list A1 new:u_reg.u_core/eco_control A2 new:u_reg.u_core/eco_drop B [input_of {u_reg.u_core/core_rdata[3]}] \
           Y new:u_reg.u_core/eco_read_bit3]] \
  [list u_txt/eco_unmatched_status NOR3x1_ASAP7_75t_L \
     [list A [output_of {u_txt/update_status[2]}] B [output_of {u_txt/update_status[0]}] \
           C [output_of u_txt/update_valid] Y new:u_txt/eco_unmatched_status]] \
  [list u_txt/eco_unmatched_reset INVx1_ASAP7_75t_L \
     [list A reset:u_txt/ev_unmatched Y new:u_txt/eco_unmatched_reset]] \
  [list u_txt/eco_unmatched_event AND4x1_ASAP7_75t_L \
     [list A new:u_txt/eco_unmatched_status B [output_of {u_txt/update_status[1]}] \
           C [output_of u_txt/slot_phase] D new:u_txt/eco_unmatched_reset Y new:u_txt/eco_unmatched_event]] \
  [list u_txt/eco_lookup_scan INVx1_ASAP7_75t_L \
     [list A [output_of u_txt/lookup_scan] Y new:u_txt/eco_lookup_scan]] \
  [list u_txt/eco_keep_any OR5x1_ASAP7_75t_L \
     [list A new:u_reg.u_core/eco_drop_far B [output_of u_txt/slot_phase] C [output_of u_txt/lookup_valid] \
           D [output_of u_txt/lookup_answer] E new:u_txt/eco_lookup_scan Y new:u_txt/eco_keep_any]] \
  [list u_txt/eco_record OA21x2_ASAP7_75t_SL \
     [list A1 [input_of u_txt/update_key_write] A2 new:u_txt/eco_keep_any B [input_of u_txt/update_record] \
           Y new:u_txt/eco_record]] \
]

# Existing pins that move to new nets
set rewired [list \
  [list [$successor getName] SI $drop_qn] \
  [list [[register {u_reg.u_core/core_rdata[3]}] getName] D new:u_reg.u_core/eco_read_bit3] \
  [list [[register u_txt/ev_unmatched] getName] D new:u_txt/eco_unmatched_event] \
  [list [[register u_txt/update_record] getName] D new:u_txt/eco_record] \
]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

set new_nets [dict create]
proc net_of {word} {
  if {[string match new:* $word]} {
    set name "[string range $word 4 end]_out"
    if {![dict exists $::new_nets $name]} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  if {[string match reset:* $word]} {
    lassign [location_of [string range $word 6 end]] x y
    return [nearest_copy $::core_reset $x $y]
  }
  return $word
}

# Each new cell starts at the mean place of the placed cells on its nets.
# Reset, clock and scan enable nets reach across the block and are left out.
proc start_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set added {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin word} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [net_of $word]
  }
  lappend added $inst
}

set waiting {}
foreach change $rewired {
  lassign $change inst_name pin word
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $word]
  lappend waiting [$old getName]
  puts "$inst_name/$pin moves from [$old getName] to [[$iterm getNet] getName]"
}

# Gates that now drive nothing are removed, back to the first one that still
# has a load
set removed {}
while {[llength $waiting]} {
  set waiting [lassign $waiting name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [$driver findITerm QN] ne "NULL" || [[$driver getMaster] isBlock]
      || [llength [lsearch -all -inline -not [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 0]] != 1} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend waiting {*}$inputs
}
foreach cell $removed {
  puts "removed [lindex $cell 0] ([lindex $cell 1]), its output no longer loaded"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Every start cell is locked, so detailed placement moves only the new cells.
# Filler cells within a few rows of a new cell's start place give way.
set window 2000
set fillers_removed {}
lassign [$successor getLocation] x y
set drop [$block findInst $drop_name]
$drop setLocation $x $y
$drop setPlacementStatus PLACED
set waiting [lsearch -all -inline -not -exact $added $drop]
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set place [start_place $inst]
    if {$place eq ""} {
      lappend later $inst
      continue
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} {
    error "no placed neighbour for [lmap inst $later {$inst getName}]"
  }
  set waiting $later
}
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $window && abs($oy - $y) <= $window / 2} {
      lappend fillers_removed [list [$other getName] [[$other getMaster] getName]]
      odb::dbInst_destroy $other
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "added %-50s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

# The clock net that the new flop joins is routed again too, and it is not a
# signal net, so the count takes the changed nets and then any other net that
# lost its wire
set signatures_after [net_signatures $block]
set rerouted [changed_nets $signatures_before $signatures_after]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [unwired_nets $block] {
  if {$name ni $unwired_before && $name ni $rerouted} {
    lappend rerouted $name
  }
}
puts "nets to route: [llength $rerouted], [join $rerouted {, }]"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -output_maze $reports/eco_maze.log \
  -droute_end_iter 64 \
  -verbose 1
check_antennas
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement_before $name]} {
    lassign [dict get $placement_before $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      puts "moved: $name"
    }
  }
}
set out [open $reports/eco_cells.txt w]
puts $out "start cells moved: $moved"
puts $out "cells added: [llength $added] logic"
foreach inst $added {
  puts $out "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $out "cells removed: [llength $removed] logic, [llength $fillers_removed] filler"
foreach cell [concat $removed $fillers_removed] {
  puts $out "  removed [lindex $cell 0] [lindex $cell 1]"
}
puts $out "nets routed again: [llength $rerouted]"
close $out
set out [open $reports/eco_added.txt w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

write_stage $::env(STAGE_DIR)/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef -corner slow $::env(STAGE_DIR)/final.spef
read_spef -corner fast $::env(STAGE_DIR)/final.spef
report_figures "after"
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $reports/electrical_after.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $reports/paths_eco.txt
report_checks -path_delay max -corner slow -group_path_count 3 -through [get_nets {u_txt/eco_record_out u_reg.u_core/eco_drop_next_out u_reg.u_core/eco_read_bit3_out u_txt/eco_unmatched_event_out}] \
  -format full_clock_expanded > $reports/paths_eco_new.txt
report_checks -path_delay min -corner fast -through [get_nets {u_txt/eco_record_out u_reg.u_core/eco_drop_next_out u_reg.u_core/eco_read_bit3_out u_txt/eco_unmatched_event_out}] \
  -format full_clock_expanded >> $reports/paths_eco_new.txt
