# ---------------------------------------------------------------------------
# baseline.tcl  clock, cell and flavour figures of a database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/scripts/load.tcl

set database $::env(BASELINE_DB)
set report   $::env(BASELINE_OUT)
if {![file exists $database]} {
  error "no database $database"
}
load_stage $database
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir [file dirname $report]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A routed database is timed on extracted parasitics, read from BASELINE_SPEF
# or extracted here with the platform's rules. Placement estimates serve a
# database before routing only when BASELINE_PARASITICS asks for them.
set mode [expr {[info exists ::env(BASELINE_PARASITICS)] ? $::env(BASELINE_PARASITICS) : "extracted"}]
if {$mode eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} elseif {$mode ne "extracted"} {
  error "BASELINE_PARASITICS is $mode, not extracted or placement"
} elseif {[info exists ::env(BASELINE_SPEF)] && $::env(BASELINE_SPEF) ne ""} {
  set spef $::env(BASELINE_SPEF)
  if {![file exists $spef]} {
    error "no parasitics file $spef"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted here"
} else {
  error "[file tail $database] is not routed: give BASELINE_SPEF, or BASELINE_PARASITICS=placement"
}

# Every arrival and slew below is read after a full timing update
worst_slack -max
worst_slack -min

# ---------------------------------------------------------------------------
# Timing of one pin at one corner
# ---------------------------------------------------------------------------

# A pin property gives the worst arrival over both corners. A path's tag
# names its corner, transition and clock ("4 slow ^max core_clk ^ (clock
# prop) ..."), so the rising clock arrival of one corner is picked from them.
proc clock_arrival {pin clock corner min_max} {
  set arrival ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \^(max|min) (\S+) \^ \(clock prop\)} [$path tag] -> scene - name]} {
        continue
      }
      if {$scene ne $corner || $name ne $clock} {
        continue
      }
      set value [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || ($min_max eq "max" ? $value > $arrival : $value < $arrival)} {
        set arrival $value
      }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    error "no $min_max arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return $arrival
}

# Worst rise or fall transition at one corner, in ps
proc corner_slew {pin corner} {
  set worst ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf [sta::find_scenes $corner] max 0 3]
      if {![regexp {^\s*(-?[0-9.]+(e[-+]?[0-9]+)?)} $text -> value]} {
        error "transition of [get_full_name $pin] at the $corner corner reads \"$text\""
      }
      set value [expr {[sta::time_ui_sta $value] * 1e12}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "no transition at [get_full_name $pin]"
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# From each clock port through every cell that is not a flop or a macro.
# Hold buffers on a clock net would count as clock buffers here.
set clock_cells [dict create]
set clock_loads {}
set macro_loads {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock $clock has no net at [get_full_name $source]"
    }
    lappend queue [$bterm getNet]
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
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend clock_loads $pin
    if {[$master isBlock]} {
      lappend macro_loads $pin
      continue
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock pins of flops and macros
# ---------------------------------------------------------------------------

# Flops by the timer's clock at their pins, macros by the clock nets, since
# the timer takes only one clock pin of a two-port register file as a
# register's
set clocks {core_clk fabric_clk}
set sinks [dict create]
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "[get_full_name $pin] has no instance in the database"
    }
    if {![[$inst getMaster] isBlock]} {
      dict lappend sinks "$clock flops" $pin
    }
  }
  if {![dict exists $sinks "$clock flops"]} {
    error "no flop clock pins on $clock"
  }
}
if {![llength $macro_loads]} {
  error "no macro clock pins on the clock nets"
}
foreach name $macro_loads {
  set pin [get_pins $name]
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1} {
    error "$name has [llength $clock] clocks"
  }
  dict lappend sinks "[get_full_name $clock] macros" $pin
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Flops whose data pin lies in the fan-out of a functional input, and flops
# that start a path to a functional output, in the functional mode. Clock
# ports, inputs under case analysis (scan_en, test_mode) and inputs without
# an input delay (core_rst_n) are not functional inputs. The scan ports carry
# data only in shift mode and are left out too.
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match scan_* $name]} {
    continue
  }
  set pin [sta::get_port_pin $port]
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    continue
  }
  set clocked 0
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {![string match "* unclocked *" [[$paths next] tag]]} {
        set clocked 1
      }
    }
    $paths finish
  }
  if {$clocked} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  error "no functional inputs or outputs found"
}

set flop_names [dict create]
foreach clock $clocks {
  foreach pin [dict get $sinks "$clock flops"] {
    dict set flop_names [get_full_name [get_cells -of_objects $pin]] $clock
  }
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $data_pins [get_full_name $pin]] && [dict exists $flop_names $name]} {
    dict set input_flops $name 1
  }
}
foreach pin [get_fanin -flat -startpoints_only -to $outputs] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set name [get_full_name $cell]
  if {[dict exists $flop_names $name]} {
    dict set output_flops $name 1
  }
}
foreach clock $clocks {
  foreach pin [dict get $sinks "$clock flops"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set port 0
    if {[info exists input_flops] && [dict exists $input_flops $name]} {
      dict lappend sinks "$clock input_flops" $pin
      set port 1
    }
    if {[info exists output_flops] && [dict exists $output_flops $name]} {
      dict lappend sinks "$clock output_flops" $pin
      set port 1
    }
    if {$port} {
      dict lappend sinks "$clock port_flops" $pin
    }
  }
  foreach set {input_flops output_flops} {
    if {![dict exists $sinks "$clock $set"]} {
      error "no $set on $clock"
    }
  }
}

# ---------------------------------------------------------------------------
# Clock cells and hold buffers
# ---------------------------------------------------------------------------

proc area {inst} {
  set master [$inst getMaster]
  set micron [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

set counts [dict create]
foreach kind {buffers inverters gates loads other hold} {
  dict set counts $kind [list 0 0.0]
}
proc add_cell {kind inst} {
  lassign [dict get $::counts $kind] count total
  dict set ::counts $kind [list [incr count] [expr {$total + [area $inst]}]]
}

# The tree builder balances light branches with dummy loads (clkload*),
# cells whose outputs connect to nothing
dict for {name inst} $clock_cells {
  set master [[$inst getMaster] getName]
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {!$driving} {
    add_cell loads $inst
  } elseif {[regexp {^ICG} $master]} {
    add_cell gates $inst
  } elseif {[regexp {^(BUF|HB)} $master]} {
    add_cell buffers $inst
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    add_cell inverters $inst
  } else {
    add_cell other $inst
  }
}

# Hold repair names its buffers hold followed by a number
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    add_cell hold $inst
  }
}
foreach kind {buffers gates hold} {
  if {[lindex [dict get $counts $kind] 0] == 0} {
    error "no $kind found in [file tail $database]"
  }
}

# ---------------------------------------------------------------------------
# Report: clock arrivals
# ---------------------------------------------------------------------------

set out [open $report w]
puts $out "Baseline of [file tail $database], parasitics $parasitics"
puts $out ""
puts $out "Clock arrivals in ps: late arrivals at SS, early arrivals at FF, rising"
puts $out "edge. Skew is the longest less the shortest arrival of the set."
puts $out "Input flops take data from one of [llength $inputs] functional inputs, output"
puts $out "flops launch to one of [llength $outputs] functional outputs, and port flops"
puts $out "are either."
puts $out ""
puts $out [format "%-10s %-12s %6s  %8s %8s %7s  %8s %8s %7s" \
  clock sinks count ss_short ss_long ss_skew ff_short ff_long ff_skew]
foreach clock $clocks {
  foreach set {flops macros input_flops output_flops port_flops} {
    if {![dict exists $sinks "$clock $set"]} {
      continue
    }
    set pins [dict get $sinks "$clock $set"]
    set slow [lsort -real [lmap pin $pins {clock_arrival $pin $clock slow max}]]
    set fast [lsort -real [lmap pin $pins {clock_arrival $pin $clock fast min}]]
    puts $out [format "%-10s %-12s %6d  %8.1f %8.1f %7.1f  %8.1f %8.1f %7.1f" \
      $clock $set [llength $pins] \
      [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
      [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
  }
}

# ---------------------------------------------------------------------------
# Report: clock transition
# ---------------------------------------------------------------------------

set limit 45.0
set groups [dict create]
foreach clock $clocks {
  foreach set {flops macros} {
    if {[dict exists $sinks "$clock $set"]} {
      dict lappend groups "[string trimright $set s] clock pins" {*}[dict get $sinks "$clock $set"]
    }
  }
}
foreach name $clock_loads {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock net load $name not found by the timer"
  }
  dict lappend groups "clock net loads" $pin
}

puts $out ""
puts $out "Clock transition at SS, worst of rise and fall, against $limit ps."
puts $out ""
puts $out [format "%-18s %6s %6s %9s  %s" pins count over worst_ps worst_pin]
dict for {group pins} $groups {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [corner_slew $pin slow]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%-18s %6d %6d %9.1f  %s" $group [llength $pins] $over $worst $worst_pin]
}

# ---------------------------------------------------------------------------
# Report: clock cells and hold buffers
# ---------------------------------------------------------------------------

puts $out ""
puts $out "Cells of the clock network (from the clock ports to the flops and"
puts $out "macros) and the buffers of hold repair (named hold*). Dummy loads are"
puts $out "cells on a clock net whose outputs connect to nothing."
puts $out ""
puts $out [format "%-18s %6s %10s" cells count area_um2]
foreach {kind label} {buffers "clock buffers" inverters "clock inverters" gates "clock gates" loads "dummy loads" other "other clock cells" hold "hold buffers"} {
  lassign [dict get $counts $kind] count total
  puts $out [format "%-18s %6d %10.2f" $label $count $total]
}

# ---------------------------------------------------------------------------
# Report: SLVT by unit
# ---------------------------------------------------------------------------

# Taps, fill, decap and ties are not logic cells; macros are left out
set units {u_ing u_hdr u_avw u_txt u_ext u_out u_reg top}
set shares [dict create]
foreach unit [concat $units all] {
  dict set shares $unit [list 0 0 0.0 0.0]
}
proc add_share {unit slvt area} {
  lassign [dict get $::shares $unit] cells slvt_cells total slvt_area
  incr cells
  set total [expr {$total + $area}]
  if {$slvt} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
  dict set ::shares $unit [list $cells $slvt_cells $total $slvt_area]
}

set classes [open [file rootname $report]_cells.tsv w]
puts $classes "instance\tmaster\tclass"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set class physical
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    set class register
  } else {
    set class logic
  }
  puts $classes "[string map {\\ {}} $name]\t$master_name\t$class"
  if {$class in {macro physical}} {
    continue
  }
  set unit top
  regexp {^(u_[a-z]+)[/.]} $name -> unit
  if {$unit ni $units} {
    set unit top
  }
  set slvt [string match *_ASAP7_75t_SL $master_name]
  add_share $unit $slvt [area $inst]
  add_share all $slvt [area $inst]
}
close $classes

puts $out ""
puts $out "SLVT cells (masters ending in _SL) by unit, without macros, taps, fill,"
puts $out "decap and ties. Top holds every cell outside the seven units."
puts $out ""
puts $out [format "%-6s %7s %7s %7s  %10s %10s %7s" unit cells slvt cell_% area_um2 slvt_um2 area_%]
foreach unit [concat $units all] {
  lassign [dict get $shares $unit] cells slvt_cells total slvt_area
  if {!$cells} {
    error "no cells in $unit"
  }
  puts $out [format "%-6s %7d %7d %7.1f  %10.1f %10.1f %7.1f" $unit $cells $slvt_cells \
    [expr {100.0 * $slvt_cells / $cells}] $total $slvt_area [expr {100.0 * $slvt_area / $total}]]
}
close $out
puts "wrote $report"
