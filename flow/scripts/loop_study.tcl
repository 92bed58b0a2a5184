# ---------------------------------------------------------------------------
# loop_study.tcl  skew and flavour study of the walker's key loop
# ---------------------------------------------------------------------------

# Times the final database as routed, then swaps to SLVT every cell on the
# paths that leave the loop's failing flops with less than 25 ps, and reports
# the slack left on each side of those flops and their hold margins. A clock
# delay of d at the flops moves the slack into them by +d and out of them to
# other flops by -d, so the two sides bound the delay that closes both. The
# database is not written.

source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
load_stage $::env(STAGE_DIR)/final.odb
read_spef $::env(STAGE_DIR)/final.spef
set_propagated_clock [all_clocks]

set flops [get_cells {u_avw/u_ring/g_low*low_copy[2]* u_avw/u_ring/low_pointer[3]*}]
if {[llength $flops] != 5} {
  error "expected 5 loop flops, found [llength $flops]"
}

proc worst {direction} {
  global flops
  set path [lindex [find_timing_paths -$direction $flops -corner slow -path_delay max -group_path_count 1] 0]
  return [format "%.1f ps (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst path from the flops to a flop outside the set, which a common delay
# at the set moves
proc worst_outside {} {
  global flops
  foreach path [find_timing_paths -from $flops -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {low_copy\[2\]|low_pointer\[3\]} $endpoint]} {
      return [format "%.1f ps (%s)" [get_property $path slack] $endpoint]
    }
  }
  error "no path from the loop flops to another flop"
}

puts "as routed, into the flops:   [worst to]"
puts "as routed, out to other flops: [worst_outside]"

# ---------------------------------------------------------------------------
# Flavour swap on the paths out of the flops
# ---------------------------------------------------------------------------

set paths [find_timing_paths -from $flops -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 25]
set swapped [swap_paths_to_slvt $paths]
puts "paths out of the flops under 25 ps: [llength $paths], cells swapped to SLVT: $swapped"

# A replaced cell drops the parasitics of the nets on its pins, and the
# flavours share one footprint, so the extracted file holds again
read_spef $::env(STAGE_DIR)/final.spef
puts "after the swap, into the flops:   [worst to]"
puts "after the swap, out to other flops: [worst_outside]"

# ---------------------------------------------------------------------------
# Hold margins that a later clock at the flops uses up
# ---------------------------------------------------------------------------

foreach pin {D SI} {
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -to [get_pins -of_objects $flops -filter "name==$pin"] -corner $corner -path_delay min -group_path_count 1] 0]
    puts [format "hold into the flops' %s pins, %s corner: %.1f ps" $pin $corner [get_property $path slack]]
  }
}
