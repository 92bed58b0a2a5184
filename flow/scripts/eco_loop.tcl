# ---------------------------------------------------------------------------
# eco_loop.tcl  useful skew at the walker's key loop flops
# ---------------------------------------------------------------------------

# Sourced by eco.tcl in its third round, in place of its slew and setup
# repair. The walker's key loop misses setup into the ring's low_copy[2] and
# low_pointer[3] flops, while the loop's next stage, out of those flops, has
# slack (run R8: -20.0 and +14.4 ps). The cells on the paths out of the flops
# with less than 25 ps take their SL twins, which share their footprint, and
# each flop's clock pin then gets a delay buffer whose delay balances the two
# sides. Hold repair follows in eco.tcl, which the later clock at the flops'
# scan inputs needs.

set loop_flops [get_cells {u_avw/u_ring/g_low*low_copy[2]* u_avw/u_ring/low_pointer[3]*}]
if {[llength $loop_flops] != 5} {
  error "expected 5 loop flops, found [llength $loop_flops]"
}

proc loop_slack {direction} {
  set paths [find_timing_paths -$direction $::loop_flops -corner slow -path_delay max \
    -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$direction eq "from" && [regexp {low_copy\[2\]|low_pointer\[3\]} $endpoint]} {
      continue
    }
    return [get_property $path slack]
  }
  error "no path $direction the loop flops"
}

proc annotate_extracted {} {
  read_spef -corner slow $::env(STAGE_DIR)/$::input.spef
  read_spef -corner fast $::env(STAGE_DIR)/$::input.spef
}

puts [format "loop before: into %.1f ps, out %.1f ps" [loop_slack to] [loop_slack from]]

# Flavour swaps on the paths out of the flops
set swapped [swap_paths_to_slvt [find_timing_paths -from $loop_flops -corner slow -path_delay max \
  -group_path_count 400 -endpoint_path_count 1 -slack_max 25]]
annotate_extracted
puts [format "loop after %d swaps: into %.1f ps, out %.1f ps" $swapped [loop_slack to] [loop_slack from]]

# One delay buffer at each flop's clock pin, placed on the flop
set delays {}
set index 0
foreach flop $loop_flops {
  set inst [sta::sta_to_db_inst $flop]
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set net [odb::dbNet_create $block loop_delay_net_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] loop_delay_$index]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend delays $buffer
  incr index
}

# The buffer whose delay leaves the larger of the two worst slacks is kept
set best ""
foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  foreach buffer $delays {
    replace_cell [get_cells [$buffer getName]] $master
  }
  estimate_parasitics -placement
  annotate_extracted
  set into [loop_slack to]
  set out [loop_slack from]
  puts [format "loop with %-20s into %6.1f ps, out %6.1f ps" $master $into $out]
  if {$best eq "" || min($into, $out) > [lindex $best 1]} {
    set best [list $master [expr {min($into, $out)}]]
  }
}
foreach buffer $delays {
  replace_cell [get_cells [$buffer getName]] [lindex $best 0]
}
estimate_parasitics -placement
annotate_extracted
puts [format "loop kept %s: into %.1f ps, out %.1f ps" [lindex $best 0] [loop_slack to] [loop_slack from]]
report_figures [eco_label "loop"]
