# ---------------------------------------------------------------------------
# eco_loop.tcl  useful skew at the flops that still miss setup
# ---------------------------------------------------------------------------

# Sourced by eco.tcl in its third round, in place of its slew and setup
# repair. After two rounds of repair the walker's key loop still misses setup
# into six flops of the ring (run R8: -20.0 ps into low_copy[2] of each of the
# four low copies, low_pointer[3] and low_pointer[2]), while the paths out of
# those flops have slack (+14.4 ps). The step takes the flops that miss setup
# at the slow corner from the timer, swaps the cells on the paths into them
# and out of them to their SL twins, which share their footprint, and gives
# each flop's clock pin a delay buffer, chosen for each flop among seven
# masters so that the smaller of its two slacks is largest. The resizer then
# sizes the cells of the paths into and out of the flops that stay under a
# margin, and the delays are chosen again. Hold repair follows in eco.tcl,
# which the later clock at the flops' scan inputs needs.
# With no flop under 0 ps the step changes nothing and sets loop_changed to 0.

# Paths out of the flops are swapped up to this slack, in ps, so that the
# clock delay can move slack from them to the paths into the flops. On run
# R8's database the estimates gave +1.9 ps out of the flops and the route
# ended at -1.7 ps on four of those paths with a 25 ps bound (trial R8E).
set loop_out_bound 40.0
# Clock delay buffers, from the shortest delay to the longest on run R8's
# database (12.8 to 23.5 ps at the slow corner for the first five)
set loop_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Slack, in ps, under which the resizer works on the paths into and out of
# the flops once their delays are chosen. The estimates that the choice uses
# lost 3.6 ps once routed on the paths out of the flops in trial R8E.
set loop_margin 15.0

proc annotate_slow {} {
  read_spef -corner slow $::env(STAGE_DIR)/$::input.spef
}
proc annotate_extracted {} {
  annotate_slow
  read_spef -corner fast $::env(STAGE_DIR)/$::input.spef
}

# Flops with a setup path under 0 ps at the slow corner in func mode. Only
# flops whose clock pin CLK is driven by the tree qualify; any other failing
# endpoint is named and left to the sign-off.
set loop_flops {}
set loop_names [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
  if {![regexp {^(DFF|SDF)} $master] || [get_pins -quiet -of_objects $cell -filter "name==CLK"] eq ""} {
    puts [format "loop: endpoint %s at %.1f ps is not a flop, left as it is" [get_full_name $pin] [get_property $path slack]]
    continue
  }
  set name [get_full_name $cell]
  if {![dict exists $loop_names $name]} {
    dict set loop_names $name 1
    lappend loop_flops $cell
  }
}
puts "loop: [llength $loop_flops] flops miss setup: [join [dict keys $loop_names] {, }]"
set loop_changed [expr {[llength $loop_flops] > 0}]

# Worst slack into one flop, and out of it to flops outside the set
proc slack_into {flop} {
  set path [lindex [find_timing_paths -to $flop -corner slow -path_delay max -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
proc slack_out {flop} {
  foreach path [find_timing_paths -from $flop -corner slow -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [dict exists $::loop_names [get_full_name $cell]]} {
      continue
    }
    return [get_property $path slack]
  }
  return 1e6
}
proc report_loop {label} {
  set into 1e6
  set out 1e6
  foreach flop $::loop_flops {
    set into [expr {min($into, [slack_into $flop])}]
    set out [expr {min($out, [slack_out $flop])}]
  }
  puts [format "loop %s: into %.1f ps, out %.1f ps, setup WNS %.1f ps" $label $into $out \
    [worst_slack -max -corner slow]]
}

# Each flop's two slacks with every master at all the buffers, and for each
# flop the master that leaves the larger of its two worst slacks. Only the
# slow corner is timed here; eco.tcl times both after the step.
proc choose_delays {label} {
  set choice [dict create]
  foreach master $::loop_masters {
    dict for {name buffer} $::delays {
      replace_cell [get_cells $buffer] $master
    }
    estimate_parasitics -placement
    annotate_slow
    set line [format "loop %s with %-20s" $label $master]
    foreach flop $::loop_flops {
      set name [get_full_name $flop]
      set into [slack_into $flop]
      set out [slack_out $flop]
      append line [format "  %6.1f/%6.1f" $into $out]
      if {![dict exists $choice $name] || min($into, $out) > [lindex [dict get $choice $name] 1]} {
        dict set choice $name [list $master [expr {min($into, $out)}]]
      }
    }
    puts $line
  }
  dict for {name buffer} $::delays {
    replace_cell [get_cells $buffer] [lindex [dict get $choice $name] 0]
  }
  estimate_parasitics -placement
  annotate_slow
  foreach flop $::loop_flops {
    set name [get_full_name $flop]
    puts [format "loop %s kept %-20s at %-50s into %6.1f ps, out %6.1f ps" $label \
      [lindex [dict get $choice $name] 0] $name [slack_into $flop] [slack_out $flop]]
  }
}

if {$loop_changed} {
  report_loop "as routed"

  # Flavour swaps on the paths into the flops that miss, and on the paths
  # out of them up to the bound. The paths out of each flop are searched on
  # their own: one search for the whole set takes only the worst path to each
  # endpoint, and left RVT cells on g_low[2].low_copy[2] to left_two, which
  # read -0.7 ps once routed in the trial with one search. A replaced cell
  # drops its nets' parasitics, so the next search follows a new reading.
  set swapped_into [swap_paths_to_slvt [find_timing_paths -to $loop_flops -corner slow -path_delay max \
    -group_path_count 400 -endpoint_path_count 20 -slack_max 0]]
  annotate_slow
  set swapped_out 0
  foreach flop $loop_flops {
    incr swapped_out [swap_paths_to_slvt [find_timing_paths -from $flop -corner slow -path_delay max \
      -group_path_count 400 -endpoint_path_count 1 -slack_max $loop_out_bound]]
    annotate_slow
  }
  annotate_extracted
  report_loop "after $swapped_into swaps into and $swapped_out out"

  # One delay buffer at each flop's clock pin, placed on the flop
  set delays [dict create]
  set index 0
  foreach flop $loop_flops {
    set inst [sta::sta_to_db_inst $flop]
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    set net [odb::dbNet_create $block loop_delay_net_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $loop_masters 0]] loop_delay_$index]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set delays [get_full_name $flop] [$buffer getName]
    incr index
  }

  choose_delays "first choice"

  # The paths that the delays leave under the margin are sized and swapped by
  # the resizer, which may touch only the cells on the paths into and out of
  # the flops; every other cell is held for the search and released after it
  # (A search frees the paths of the one before, so each set is read before
  # the next search.)
  set loop_cells [dict create]
  foreach {direction count} {to 20 from 5} {
    foreach path [find_timing_paths -$direction $loop_flops -corner slow -path_delay max \
                    -group_path_count 400 -endpoint_path_count $count -slack_max $loop_margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          dict set loop_cells [[sta::sta_to_db_inst $cell] getName] 1
        }
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $loop_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "loop: resizer search on [dict size $loop_cells] cells of the paths under $loop_margin ps"
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -repair_tns 100 -max_iterations 100 -setup_margin $loop_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  estimate_parasitics -placement
  annotate_slow
  report_loop "after the resizer"

  choose_delays "second choice"
  annotate_extracted
  report_loop "with the delays"
}
report_figures [eco_label "loop"]
