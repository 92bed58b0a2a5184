# ---------------------------------------------------------------------------
# floorplan.tcl  L outline, macros, taps and pins
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(SYNTH_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Size of the L
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx} [$master getName]]} {
      incr flops
    }
  }
}

# Utilization counts cells after the scan swap and macros over the rows of
# the L. The core keeps one margin from the die and from the notch, and the
# die is a 3:2 box grown in steps of two rows until the L is large enough.
set scanned_area [expr {$cell_area + $flops * $::env(SCAN_FLOP_EXTRA_AREA)}]
set l_area [expr {($scanned_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set row_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)
set height [expr {80 * 2 * $row_height}]
while 1 {
  set width [expr {round(1.5 * $height / (2 * $site_width)) * 2 * $site_width}]
  set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4}]
  if {$core_l >= $l_area} {
    break
  }
  set height [expr {$height + 2 * $row_height}]
}
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

puts [format "synthesized cells %.1f um2, %d flops, scan swap adds %.1f um2" $cell_area $flops [expr {$scanned_area - $cell_area}]]
puts [format "macros %.1f um2, L of rows %.1f um2 for %.1f um2, die %.3f x %.3f um, notch %.3f x %.3f um" \
  $macro_area $core_l $l_area $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)

# Edges of the L's rows
set west   $margin
set south  $margin
set north  [expr {$height - $margin}]
set east   [expr {$width - $margin}]
set arm_east  [expr {$notch_x - $margin}]
set arm_north [expr {$notch_y - $margin}]

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

# A polygon die does not survive the DEF to GDS step, so the die is the
# bounding box and the north-east quarter is emptied: rows stop one margin
# short of it, and every layer is blocked there for placement and routing.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $arm_north + 0.001} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {(round($arm_east * $dbu) - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Macros are found by master and by the role and way in their instance names
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeregfile_128x64 {
      set role [expr {[regexp -nocase {high} $name] ? "ingress_high" : "ingress_low"}]
    }
    fakeram7_64x256 {
      set role fifo
    }
    fakeram_256x64 {
      if {![regexp -nocase {way[^0-9/]*([0-3])} $name -> way]} {
        error "no way index in macro $name"
      }
      if {[regexp -nocase {key} $name]} {
        set role key_$way
      } elseif {[regexp -nocase {high} $name]} {
        set role record_high_$way
      } elseif {[regexp -nocase {low} $name]} {
        set role record_low_$way
      } else {
        error "no role in macro $name"
      }
    }
    default {
      continue
    }
  }
  if {[dict exists $macros $role]} {
    error "macros [dict get $macros $role] and $name both hold $role"
  }
  dict set macros $role $name
}
if {[dict size $macros] != 15} {
  error "found [dict size $macros] of the 15 macros: [dict keys $macros]"
}

proc macro_size {role} {
  global block macros
  set master [[$block findInst [dict get $macros $role]] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Snap to the placement site and row grid; place_macro then puts the pins on track
proc place {role x y orientation} {
  global macros
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [dict get $macros $role] -location [list $x $y] -orientation $orientation
}

set halo $::env(MACRO_HALO)
lassign [macro_size fifo] fifo_width fifo_height
lassign [macro_size key_0] ram_width ram_height
lassign [macro_size ingress_low] file_width file_height

# Record macros, a pair per way facing one channel. Ways 0 and 1 run along
# the south edge east of the FIFO, which sits in the south-west corner facing
# east; ways 2 and 3 run along the north edge of the west arm.
set channel [expr {min(10.0, ($arm_east - $west - $fifo_width - 4 * $ram_width - 3 * $halo) / 3)}]
if {$channel < 5.0} {
  error "record macro channel of $channel um is too narrow"
}
place fifo $west $south MY
set x [expr {$west + $fifo_width + $channel}]
foreach way {0 1} {
  place record_low_$way $x $south MY
  set x [expr {$x + $ram_width + $channel}]
  place record_high_$way $x $south R0
  set x [expr {$x + $ram_width + 2 * $halo}]
}
set x $west
foreach way {2 3} {
  place record_low_$way $x [expr {$north - $ram_height}] MY
  set x [expr {$x + $ram_width + $channel}]
  place record_high_$way $x [expr {$north - $ram_height}] R0
  set x [expr {$x + $ram_width + 2 * $halo}]
}

# Key macros in a row under the notch, two mirrored pairs each facing a
# compare channel
set key_channel [expr {min(20.0, ($east - $notch_x - 4 * $ram_width - 3 * $halo) / 2)}]
set x [expr {$notch_x + $halo}]
set y [expr {$arm_north - $ram_height}]
foreach pair {{0 1} {2 3}} {
  lassign $pair west_key east_key
  place key_$west_key $x $y MY
  set x [expr {$x + $ram_width + $key_channel}]
  place key_$east_key $x $y R0
  set x [expr {$x + $ram_width + 2 * $halo}]
}

# Ingress register files at the east end of the west arm, pins facing west
set x [expr {$arm_east - $halo - $file_width}]
set y [expr {$notch_y + ($north - $notch_y - 2 * $file_height - 2 * $halo) / 2}]
place ingress_low  $x $y R0
place ingress_high $x [expr {$y + $file_height + 2 * $halo}] R0

# A macro that leaves the core, enters the notch, overlaps another, misses
# the manufacturing grid or turns away from N and FN stops the stage
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set placed {}
foreach role [lsort [dict keys $macros]] {
  set inst [$block findInst [dict get $macros $role]]
  set box [$inst getBBox]
  puts [format "%-14s %-48s %-4s %9.3f %9.3f" $role [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
  lassign [$inst getOrigin] origin_x origin_y
  set faults {}
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    lappend faults "in the notch"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    error "illegal macro [$inst getName]: [join $faults {, }]"
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Rows shorter than the power grid's M7 strap pitch could miss a strap of one
# supply, so such slivers between macros are left to routing
tapcell \
  -row_min_width 5.4 \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Ingress pins on the notch's inner vertical edge, on M6 over the register
# files, one every eighth track. They are fixed, so the pin placer below
# leaves them where they are.
set ingress [lsort -dictionary [lmap port [get_ports in_*] {get_full_name $port}]]
set layer [$tech findLayer M6]
set pitch [microns [$layer getPitch]]
set step [expr {8 * $pitch}]
set length 0.256
set span [expr {[llength $ingress] * $step}]
set y [expr {$notch_y + ($height - $notch_y - $span) / 2}]
set y [expr {0.016 + round(($y - 0.016) / $pitch) * $pitch}]
# The deck bars M6 shapes whose width is an even multiple of the minimum
# (M6.W.3, 34 markers at these pins in run R2), so the pins are three wide
foreach name $ingress {
  place_pin -pin_name $name -layer M6 -location [list [expr {$notch_x - $length / 2}] $y] \
    -pin_size [list $length [expr {3 * [microns [$layer getWidth]]}]]
  set y [expr {$y + $step}]
}

# Records on the west edge; AHB-Lite, timestamp, interrupt, clocks, resets and
# test on the south edge under the notch
set records [lmap port [get_ports rec_*] {get_full_name $port}]
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $ingress && $name ni $records} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $records -region left:*
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $notch_x $width]
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks

write_stage $::env(STAGE_DIR)/2_floorplan.odb
