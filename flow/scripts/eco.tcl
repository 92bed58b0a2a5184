# ---------------------------------------------------------------------------
# eco.tcl  slew, setup and hold repair on the routed database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/6_route.odb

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
# Modes and figures
# ---------------------------------------------------------------------------

# A new read of the constraints replaces clocks, delays and case analysis but
# keeps earlier exceptions, so the false paths that the other modes put on
# the scan ports are taken off first
proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_figures {label} {
  read_mode shift
  set shift_slow [worst_slack -min -corner slow]
  set shift_fast [worst_slack -min -corner fast]
  read_mode func
  set line [format "%-8s func setup WNS %6.1f TNS %9.1f (slow)  func hold WNS %6.1f (fast)  shift hold WNS %6.1f (slow) %6.1f (fast)  slew over %4d  cap over %4d" \
    $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] $shift_slow $shift_fast \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  set out [open $::env(STAGE_DIR)/reports/eco.txt a]
  puts $out $line
  close $out
}

# Pins of each signal net, with the master, place and orientation of their
# cells; a net whose entry changes gets its wires removed and routed again
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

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
read_spef -corner slow $::env(STAGE_DIR)/6_route.spef
read_spef -corner fast $::env(STAGE_DIR)/6_route.spef

file delete $reports/eco.txt
report_figures "before"
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $reports/electrical_before.txt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set signatures_before [net_signatures $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

repair_design
report_figures "design"

# Removing a buffer merges two routed nets, which the incremental global
# router cannot join on a detailed-routed database (GRT-0703). The worst
# paths are in the walker's offset loop, which repair cannot close, so the
# search is bounded.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100 -max_iterations 300
report_figures "setup"

# Hold in each mode at both corners, since the scan input misses at the slow
# corner too. The tree stage left 12 ps of margin, and this one covers the
# step from the estimates on repaired nets to their extracted values.
foreach mode {func capture shift} {
  read_mode $mode
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
}
read_mode func
report_figures "hold"

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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

set signatures_after [net_signatures $block]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets changed: $rerouted routed ones to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the repair did not touch. Removing only the named nets stopped twice more
# on run R1's database, so the second attempt removes every signal wire and
# routes the whole block again from the kept guides.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_drc.rpt \
      -output_maze $reports/eco_maze.log \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 2 || ![regexp {DRT-1231} $log]} {
    error $message
  }
  set removed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "attempt $attempt stopped with DRT-1231: $removed signal nets to route again"
}

check_antennas
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database is written ahead of any parasitic extraction, which drops the
# router's patches
write_stage $::env(STAGE_DIR)/final.odb

# ---------------------------------------------------------------------------
# Slack on extracted parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef -corner slow $::env(STAGE_DIR)/final.spef
read_spef -corner fast $::env(STAGE_DIR)/final.spef
report_figures "after"
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $reports/electrical_after.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $reports/paths_eco.txt
