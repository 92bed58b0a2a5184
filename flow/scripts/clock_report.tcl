# ---------------------------------------------------------------------------
# clock_report.tcl  insertion delay and skew of each clock
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/scripts/load.tcl
set database $::env(STAGE_DIR)/$::env(CLOCK_REPORT_STAGE).odb
load_stage $database
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(STAGE_DIR)/reports/clocks_$::env(CLOCK_REPORT_STAGE).spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# ---------------------------------------------------------------------------
# Clock pins of flops and macros
# ---------------------------------------------------------------------------

# Sign-off measures skew over the registers alone. The SRAM clock pins are
# listed beside them, because the macros launch and capture the table paths.
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
    set pins {CLK}
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
    set pins {clk wclk rclk}
  } else {
    continue
  }
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend sinks "[get_full_name $clocks] $kind" $pin
  }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Late arrivals come from the slow corner and early ones from the fast
# corner, the corners of the setup and hold checks
proc spread {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set out [open $reports/clocks_$::env(CLOCK_REPORT_STAGE).txt w]
puts $out "clock arrivals at [file tail $database], parasitics $parasitics, in ps"
puts $out ""
puts $out [format "%-10s %-8s %6s  %8s %8s %8s %8s  %8s %8s %8s %8s" \
  clock sinks count slow_min slow_mean slow_max slow_skew fast_min fast_mean fast_max fast_skew]
foreach clock {core_clk fabric_clk} {
  set flops  [expr {[dict exists $sinks "$clock flop"] ? [dict get $sinks "$clock flop"] : {}}]
  set macros [expr {[dict exists $sinks "$clock macro"] ? [dict get $sinks "$clock macro"] : {}}]
  foreach {label pins} [list flops $flops macros $macros all [concat $flops $macros]] {
    if {![llength $pins]} {
      continue
    }
    lassign [spread $pins arrival_max_rise] slow_min slow_mean slow_max
    lassign [spread $pins arrival_min_rise] fast_min fast_mean fast_max
    puts $out [format "%-10s %-8s %6d  %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f %8.1f" \
      $clock $label [llength $pins] \
      $slow_min $slow_mean $slow_max [expr {$slow_max - $slow_min}] \
      $fast_min $fast_mean $fast_max [expr {$fast_max - $fast_min}]]
  }
}

# Clock pin slew of the flops, worst over both corners. Sign-off holds it at
# TT, where it is lower than at the slow corner.
puts $out ""
puts $out [format "%-10s %8s %9s  %s" clock pins slew_max worst_pin]
foreach clock {core_clk fabric_clk} {
  if {![dict exists $sinks "$clock flop"]} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [dict get $sinks "$clock flop"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > 45.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%-10s %8d %9.1f  %s (%d over 45 ps)" $clock [llength [dict get $sinks "$clock flop"]] $worst $worst_pin $over]
}

# Each macro against the mean of the flops of its clock
set core_flops [dict get $sinks "core_clk flop"]
lassign [spread $core_flops arrival_max_rise] - slow_mean -
lassign [spread $core_flops arrival_min_rise] - fast_mean -
puts $out ""
puts $out [format "%-44s %10s %10s" "core_clk macro pin" slow_offset fast_offset]
foreach pin [lsort [lmap pin [dict get $sinks "core_clk macro"] {get_full_name $pin}]] {
  puts $out [format "%-44s %10.1f %10.1f" $pin \
    [expr {[get_property [get_pins $pin] arrival_max_rise] - $slow_mean}] \
    [expr {[get_property [get_pins $pin] arrival_min_rise] - $fast_mean}]]
}
close $out

report_clock_skew -setup -corner slow > $reports/clock_skew_$::env(CLOCK_REPORT_STAGE).txt
report_clock_skew -hold -corner fast >> $reports/clock_skew_$::env(CLOCK_REPORT_STAGE).txt
