# ---------------------------------------------------------------------------
# eco_common.tcl  modes, figures and cell footprints of the ECO sessions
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

# Seconds since the previous figure line, in eco_times.txt, to show what the
# ECO sessions spend their time on
set ::step_start [clock seconds]
proc report_time {label} {
  set now [clock seconds]
  set out [open $::env(STAGE_DIR)/reports/eco_times.txt a]
  puts $out [format "%-22s %6d s" $label [expr {$now - $::step_start}]]
  close $out
  set ::step_start $now
}

proc report_figures {label} {
  report_time $label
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

# Masters with the same size, pins and obstructions on the routing and cut
# layers share one footprint. The L, R and SL flavours of a cell differ only
# in their threshold implant layers, so a flavour swap keeps the wires.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_shape [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [box_shape OBS $box]
  }
  return [lsort [lsearch -all -inline -not $shapes {}]]
}

proc box_shape {owner box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return [list $owner [[$box getTechVia] getName] [$box xMin] [$box yMin]]
  }
  if {[$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Footprint of every master, as the name of the first master that has it
proc build_footprints {} {
  set ::footprints [dict create]
  set ::footprint_of [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set shape [footprint $master]
      if {![dict exists $::footprints $shape]} {
        dict set ::footprints $shape [$master getName]
      }
      dict set ::footprint_of [$master getName] [dict get $::footprints $shape]
    }
  }
  puts "masters: [dict size $::footprint_of] in [dict size $::footprints] footprints"
}

# Pins of each signal net, with the footprint, place and orientation of their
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
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [dict get $::footprint_of [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Names of the nets that are new or whose signature changed
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Names of the signal nets with pins to join and no wire
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The RVT and LVT logic cells on some paths take their SLVT twins, which
# share their footprint. Returns the number of cells swapped.
proc swap_paths_to_slvt {paths} {
  set seen [dict create]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || [dict exists $seen [get_full_name $inst]]} {
        continue
      }
      dict set seen [get_full_name $inst] 1
      set master [get_property $inst ref_name]
      if {[regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base] && ![regexp {^(DFF|SDF|ICG)} $master]} {
        replace_cell $inst ${base}_ASAP7_75t_SL
        incr swapped
      }
    }
  }
  return $swapped
}
