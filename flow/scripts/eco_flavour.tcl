# ---------------------------------------------------------------------------
# eco_flavour.tcl  threshold flavour round on the routed, extracted database
# ---------------------------------------------------------------------------

# The ECO's setup repair works on placement estimates for the nets that it
# changes, and the detailed route then takes some of it back (run R5: +0.3 ps
# on estimates, -19.7 ps once extracted). The L, R and SL flavours of a cell
# share one footprint, so a flavour swap changes no wire: this round times
# the routed database on its own extracted parasitics, swaps the logic cells
# of the paths that miss by less than a margin to their SL twins, and checks
# every mode again. Flops, clock gates and the cells of the clock network
# keep their flavour.

set ::clock_tree_built 1

source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
load_stage $::env(STAGE_DIR)/final.odb

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
build_footprints

# A cell replaced in the timer drops the parasitics of the nets on its pins,
# which then time with their pin loads alone (seen in a trial on estimates:
# 14.2 fF fell to 1.1 fF). The wires do not change, so the extracted file is
# read again after every set of swaps.
proc annotate {} {
  read_spef -corner slow $::env(STAGE_DIR)/final.spef
  read_spef -corner fast $::env(STAGE_DIR)/final.spef
}
annotate

# Setup target at the slow corner, in ps. Sign-off extracts the wires again;
# its slack on run R5 equalled this session's to 0.1 ps.
set target 10.0
# A cell is swapped only if every hold path through it keeps this much
# slack in every mode at both corners, in ps. Several swapped cells can lie
# on one hold path, so the check below restores cells until no hold path
# ends under the floor, or under its slack before the round where that was
# less.
set hold_guard 20.0
set hold_floor 5.0
# Share of SL cells among all cells, against the specification's 35%
set slvt_limit 0.30
set rounds 6

# ---------------------------------------------------------------------------
# Cells of the clock network
# ---------------------------------------------------------------------------

# From each clock port through buffers, inverters and clock gates to the
# flops and macros. Names are kept without escapes, as the timer's are below.
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} $master]} {
      continue
    }
    dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "clock network cells: [dict size $clock_cells]"
if {![dict size $clock_cells]} {
  error "no clock network found"
}

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

# Taps, fill and decap are not logic cells
proc cell_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc worst {path_delay corner} {
  return [worst_slack [expr {$path_delay eq "setup" ? "-max" : "-min"}] -corner $corner]
}

# Setup in both functional modes, hold in every mode at both corners
proc slacks {} {
  set result [dict create]
  foreach mode {func capture shift} {
    read_mode $mode
    if {$mode ne "shift"} {
      dict set result "$mode setup slow" [worst setup slow]
    }
    foreach corner {slow fast} {
      dict set result "$mode hold $corner" [worst hold $corner]
    }
  }
  read_mode func
  return $result
}

proc print_slacks {label values} {
  set line [format "%-18s" $label]
  dict for {key value} $values {
    append line [format "  %s %.1f" $key $value]
  }
  puts $line
}

set before [slacks]
print_slacks "before" $before
report_figures "flavour before"

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

lassign [cell_counts $block] cell_count slvt_count
set slvt_most [expr {int($slvt_limit * $cell_count)}]
puts "cells $cell_count, SL $slvt_count, at most $slvt_most"

# Name of the SL twin of a logic cell that shares its footprint, or ""
proc twin_of {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [regexp {^(DFF|SDF|ICG)} $master]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {![dict exists $::footprint_of $twin] || [dict get $::footprint_of $twin] ne [dict get $::footprint_of $master]} {
    return ""
  }
  return $twin
}

# Worst hold slack through any pin of each cell over every mode, in ps, for
# a dictionary of names and instances
proc hold_slacks {cells} {
  set result [dict create]
  dict for {name inst} $cells {
    dict set result $name 1e9
  }
  foreach mode {func capture shift} {
    read_mode $mode
    dict for {name inst} $cells {
      foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < [dict get $result $name]} {
          dict set result $name $slack
        }
      }
    }
  }
  read_mode func
  return $result
}

set swapped [dict create]
set guarded 0
for {set round 1} {$round <= $rounds} {incr round} {
  set candidates [dict create]
  set missing 0
  set line [format "round %d:" $round]
  set met 1
  foreach mode {func capture} {
    read_mode $mode
    set wns [worst setup slow]
    append line [format "  %s setup %.1f ps" $mode $wns]
    if {$wns < $target} {
      set met 0
    }
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
      incr missing
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
          continue
        }
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[dict exists $clock_cells $name] || [dict exists $candidates $name]} {
          continue
        }
        set twin [twin_of $inst]
        if {$twin ne ""} {
          dict set candidates $name [list $inst $twin]
        }
      }
    }
  }
  read_mode func
  append line "  endpoints under $target ps: $missing, cells to swap: [dict size $candidates]"
  puts $line
  if {$met || ![dict size $candidates]} {
    break
  }
  set holds [hold_slacks [dict map {name entry} $candidates {lindex $entry 0}]]
  set count 0
  dict for {name entry} $candidates {
    lassign $entry inst twin
    if {[dict get $holds $name] < $hold_guard} {
      incr guarded
      continue
    }
    if {$slvt_count >= $slvt_most} {
      break
    }
    dict set swapped $name [list $inst [get_property $inst ref_name]]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    incr slvt_count
    incr count
  }
  annotate
  if {$count == 0} {
    break
  }
}
puts "cells swapped to SL: [dict size $swapped], kept for hold: $guarded, SL now $slvt_count of $cell_count"

# ---------------------------------------------------------------------------
# Hold check
# ---------------------------------------------------------------------------

# A swapped cell on a hold path under the floor takes its old flavour back,
# until no such path is left
set restored 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set count 0
  foreach mode {func capture shift} {
    read_mode $mode
    foreach corner {slow fast} {
      set floor [expr {min($hold_floor, [dict get $before "$mode hold $corner"])}]
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 4 -slack_max $floor] {
        foreach point [get_property $path points] {
          set inst [get_cells -quiet -of_objects [get_property $point pin]]
          if {$inst eq ""} {
            continue
          }
          set name [string map {\\ {}} [get_full_name $inst]]
          if {[dict exists $swapped $name]} {
            replace_cell $inst [lindex [get_lib_cells */[lindex [dict get $swapped $name] 1]] 0]
            dict unset swapped $name
            incr count
            incr slvt_count -1
          }
        }
      }
    }
  }
  annotate
  puts "hold pass $pass: $count cells restored"
  incr restored $count
  if {$count == 0} {
    break
  }
}
read_mode func
set after [slacks]
print_slacks "after" $after
puts "cells given their old flavour back for hold: $restored"
dict for {key value} $after {
  if {[string match "* hold *" $key] && $value < min($hold_floor, [dict get $before $key])} {
    error "hold $key at $value ps after the flavour round, [dict get $before $key] before"
  }
}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  > $::env(STAGE_DIR)/reports/hold_flavour.txt

set out [open $::env(STAGE_DIR)/reports/eco_flavour.txt w]
puts $out "flavour round on final.spef: [dict size $swapped] cells to SL, $guarded kept for hold, $restored restored; SL $slvt_count of $cell_count"
dict for {name entry} $swapped {
  lassign $entry inst master
  puts $out [format "%-60s %s -> %s" $name $master [get_property $inst ref_name]]
}
close $out

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

# No wire changed, so the database is written as it stands, and the figures
# are taken on the same parasitics
report_figures "flavour"
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $::env(STAGE_DIR)/reports/electrical_flavour.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $::env(STAGE_DIR)/reports/paths_flavour.txt
write_stage $::env(STAGE_DIR)/final.odb
