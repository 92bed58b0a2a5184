# ---------------------------------------------------------------------------
# report.tcl  utilization, region density and slack of one mode
# ---------------------------------------------------------------------------

set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/5_place.odb
estimate_parasitics -placement

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Slack at the slow corner
# ---------------------------------------------------------------------------

set out [open $reports/timing_$mode.txt w]
puts $out [format "%-10s %-6s %10s %12s %10s" clock check wns_ps tns_ps failing]
foreach clock {core_clk fabric_clk} {
  foreach {check delay} {setup max hold min} {
    set corner [expr {$check eq "setup" ? "slow" : "fast"}]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $out [format "%-10s %-6s %10.1f %12.1f %10d" $clock $check $worst $total $failing]
  }
}
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout} \
  -format full_clock_expanded > $reports/paths_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 3 >> $reports/paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.txt

# Endpoints with no check in this mode; one bounded by set_max_delay alone
# is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set found [sta::redirect_string_end]
set out [open $reports/unconstrained_$mode.txt w]
foreach line [split $found "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning*" $pin]} {
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $pin]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    puts $out $pin
  }
}
close $out

if {$mode ne "func"} {
  exit
}

# ---------------------------------------------------------------------------
# Utilization over the L and density by arm
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set margin  [microns [expr {[$core xMin] - [$die xMin]}]]
set notch_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set notch_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set arms [dict create \
  west_arm  [list [microns [$core xMin]] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [microns [$core yMax]]] \
  south_arm [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [expr {$notch_y - $margin}]]]

proc arm_of {x y} {
  global arms
  dict for {arm box} $arms {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      return $arm
    }
  }
  return notch
}

set row_area [dict create west_arm 0.0 south_arm 0.0 notch 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set arm [arm_of [microns [$box xMin]] [microns [$box yMin]]]
  dict set row_area $arm [expr {[dict get $row_area $arm] + [microns [$box dx]] * [microns [$box dy]]}]
}

set cells [dict create west_arm 0.0 south_arm 0.0 notch 0.0]
set unit_area [dict create]
set cell_area 0.0
set cells_total 0
set cells_slvt 0
set tap_area 0.0
set macro_area 0.0
set shapes [open $reports/shapes.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set unit top
  regexp {^(u_[a-z]+)[/.]} [$inst getName] -> unit
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    set kind tap
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells_total
    if {[string match *_SL [$master getName]]} {
      incr cells_slvt
    }
    set kind cell
    set arm [arm_of [microns [$box xMin]] [microns [$box yMin]]]
    dict set cells $arm [expr {[dict get $cells $arm] + $area}]
    if {![dict exists $unit_area "$unit $arm"]} {
      dict set unit_area "$unit $arm" 0.0
    }
    dict set unit_area "$unit $arm" [expr {[dict get $unit_area "$unit $arm"] + $area}]
  }
  puts $shapes [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $unit \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $shapes [format "pin\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
puts $shapes [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $shapes [format "notch\t-\t%.3f\t%.3f\t%.3f\t%.3f" $notch_x $notch_y [microns [$die xMax]] [microns [$die yMax]]]
close $shapes

set l_area [expr {[microns [$core dx]] * [microns [$core dy]] - ([microns [$die xMax]] - $notch_x) * ([microns [$die yMax]] - $notch_y)}]
set out [open $reports/layout.txt w]
puts $out [format "%-34s %10.1f" "L of the rows (um2)" $l_area]
puts $out [format "%-34s %10.1f" "standard cells (um2)" $cell_area]
puts $out [format "%-34s %10.1f" "tap cells (um2)" $tap_area]
puts $out [format "%-34s %10.1f" "macros (um2)" $macro_area]
puts $out [format "%-34s %10.2f" "utilization over the L (%)" [expr {100 * ($cell_area + $macro_area) / $l_area}]]
puts $out [format "%-34s %10.2f" "with taps (%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $l_area}]]
foreach arm {west_arm south_arm} {
  puts $out [format "%-34s %10.2f" "cell density of the $arm (%)" \
    [expr {100 * [dict get $cells $arm] / [dict get $row_area $arm]}]]
}
puts $out [format "%-34s %10.1f" "cell area in the notch (um2)" [dict get $cells notch]]
puts $out [format "%-34s %10d" "standard cells" $cells_total]
puts $out [format "%-34s %10.2f" "SLVT share of the cells (%)" [expr {100.0 * $cells_slvt / $cells_total}]]
puts $out ""
puts $out [format "%-8s %12s %12s" unit west_arm south_arm]
foreach unit {top u_ing u_hdr u_avw u_ext u_txt u_out u_reg} {
  set row {}
  foreach arm {west_arm south_arm} {
    lappend row [expr {[dict exists $unit_area "$unit $arm"] ? [dict get $unit_area "$unit $arm"] : 0.0}]
  }
  puts $out [format "%-8s %12.1f %12.1f" $unit {*}$row]
}
close $out
