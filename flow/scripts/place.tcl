# ---------------------------------------------------------------------------
# place.tcl  global placement, scan stitching and setup repair
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/4_scan.odb
set stage_start [clock seconds]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Region guides
# ---------------------------------------------------------------------------

# The placer takes a region as a fence that no other cell may enter, which
# leaves repair buffers nowhere to go, so the floorplan's regions guide the
# start instead: each unit's cells begin spread over a box in its region, and
# global placement goes on from there. Fractions are of the die.
#                   x     y      width  height
set guides [dict create \
  u_ing          {  0.42  0.62   0.06   0.30 } \
  u_hdr          {  0.34  0.58   0.08   0.30 } \
  u_avw          {  0.04  0.54   0.30   0.18 } \
  u_txt          {  0.50  0.04   0.46   0.20 } \
  u_ext          {  0.04  0.30   0.28   0.18 } \
  u_out          {  0.04  0.28   0.14   0.20 } \
  u_reg          {  0.32  0.28   0.16   0.18 } \
]

set die [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]
expr {srand(1)}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_[a-z]+)[/.]} [$inst getName] -> unit] || ![dict exists $guides $unit]} {
    continue
  }
  lassign [dict get $guides $unit] x y width height
  set x [expr {round(($x + rand() * $width) * $die_width)}]
  set y [expr {round(($y + rand() * $height) * $die_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches meets a buffer first. buffer_ports leaves out the
# clocks, the inputs under case analysis and the ports without loads, so the
# straps get theirs by insert_buffer. Each buffer starts at its pin, and
# global placement keeps it there. The scan ports are buffered as the chains
# are stitched.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Whether a port's net reaches any cell other than a buffer
proc port_unbuffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The centre of a port's pin in microns
proc port_location {bterm} {
  set box [$bterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set clock_ports {core_clk fabric_clk}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || [string match scan_* $name] && $name ne "scan_en"} {
    continue
  }
  if {![port_unbuffered $bterm]} {
    continue
  }
  set net [$bterm getNet]
  insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9_]+} $name _]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      lassign [port_location $bterm] x y
      $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
      $buffer setPlacementStatus PLACED
      puts "port buffer [$buffer getName] on $name"
    }
  }
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The match table's 32 entries compare the walker's key, and the compare
# decides the walker's next key in the same cycle. The table's write data and
# read-back, about 150 nets, reach the register block, against about 70 to the
# walker, so global placement put the table by the register block, 180 um from
# the walker's key logic (run R4: -157.4 ps at placement, and neither a start
# guide nor timing-driven net weights up to 10 kept it near). The stage
# therefore places twice. The first session places freely and writes where
# the table's cells went. The second session spreads that arrangement evenly
# over a box beside the walker's key logic, fixes it there for global
# placement, and frees it afterwards for repair and legalisation. Both
# sessions start from the same guides.
set match_box {40.0 60.0 80.0 98.0}
set match_seed $::env(STAGE_DIR)/match_seed.tsv
set units [$block getDbUnitsPerMicron]

proc match_table_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match u_avw/u_match/* [$inst getName]] ? $inst : [continue]}
  }
}

if {[info exists ::env(PLACE_SEED)]} {
  global_placement -skip_initial_place -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  set seed [open $match_seed w]
  foreach inst [match_table_cells] {
    puts $seed "[$inst getName]\t[join [$inst getLocation] \t]"
  }
  close $seed
  puts "match seed: [llength [match_table_cells]] cells written to $match_seed"
  exit
}

set seed [open $match_seed]
set rows {}
while {[gets $seed line] >= 0} {
  lappend rows [split $line \t]
}
close $seed

# Cells that the first session's timing-driven placement added are not here
set seeded {}
set seeded_area 0.0
foreach row $rows {
  lassign $row name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend seeded [list $inst $x $y $area]
  set seeded_area [expr {$seeded_area + $area}]
}

# A linear map of the seed's spread (89 x 56 um in run R8b) into the box
# squeezed it unevenly and clamped the outer 3% onto the box's edges, so half
# the box stayed empty and fixed cells filled the other half to up to 3.8
# times its area, which global placement cannot relieve (runs R8a and R8b diverged).
# The cells are therefore ranked instead: by x into columns of equal area,
# and by y within each column, stacked in proportion to their area. Neighbours
# stay neighbours and every part of the box is filled alike.
lassign $match_box box_x0 box_y0 box_x1 box_y1
set column_width 0.54
set columns [expr {int(($box_x1 - $box_x0) / $column_width)}]
set groups [dict create]
set filled 0.0
foreach cell [lsort -integer -index 1 $seeded] {
  set column [expr {min($columns - 1, int($filled / $seeded_area * $columns))}]
  dict lappend groups $column $cell
  set filled [expr {$filled + [lindex $cell 3]}]
}
set match_cells {}
dict for {column members} $groups {
  set column_area 0.0
  foreach cell $members {
    set column_area [expr {$column_area + [lindex $cell 3]}]
  }
  set x [expr {$box_x0 + ($column + 0.5) * ($box_x1 - $box_x0) / $columns}]
  set stacked 0.0
  foreach cell [lsort -integer -index 2 $members] {
    lassign $cell inst - - area
    set y [expr {$box_y0 + ($stacked + $area / 2.0) / $column_area * ($box_y1 - $box_y0)}]
    set stacked [expr {$stacked + $area}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
      [expr {round($y * $units - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus FIRM
    lappend match_cells $inst
  }
}

# Timing-driven placement resizes and buffers as it goes, so a few of the
# table's synthesis buffers are gone from the first session; they stay free
# here. A seed that misses most of the table is an error.
set table_cells [llength [match_table_cells]]
if {[llength $match_cells] < 0.8 * $table_cells} {
  error "match seed places [llength $match_cells] of the table's $table_cells cells"
}
puts "match table: [llength $match_cells] of $table_cells cells fixed in the box $match_box um"

# The resizer's changes during timing-driven placement are undone here, as
# repair follows below. Kept, they added 7% area to the south arm at 0.2
# overflow, and the placer pushed its cells into the notch, which doubled the
# wirelength and left a flop that legalisation could not place (run R8b).
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

foreach inst $match_cells {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A chain may not end on a synchroniser's first stage, whose only load must
# be its second stage, nor on a flop that samples a flop of the other clock or
# a pin that has no clock. Its ends also avoid flops behind a clock gate:
# OpenSTA passes no edge through a gate whose test enable is held high, so
# such an end would be untimed in shift mode.
proc chain_end {flop domain} {
  global clock_of
  set clock [[$flop findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  if {[string match *first_stage* [$flop getName]]} {
    return 0
  }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "core_rst_n"} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists clock_of([$driver getName])]} {
      return [expr {$clock_of([$driver getName]) eq $domain}]
    }
  }
  return 1
}

# The nearest flop to an end of the chain that may stand there, moved to it
proc settle_end {members domain from_end} {
  set order [expr {$from_end ? [lreverse $members] : $members}]
  set index 0
  while {$index < [llength $order] && ![chain_end [lindex $order $index] $domain]} {
    incr index
  }
  if {$index == [llength $order]} {
    error "no flop of the $domain chain may end it"
  }
  set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
  return [expr {$from_end ? [lreverse $order] : $order}]
}

# Serpentine order in bands a few rows high, so that each link is short
proc serpentine {flops} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove what drove a scan output while the RTL tied it low
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer beside a scan port from one net to another, made if not given
proc scan_port_buffer {input name bterm {output ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_buffered]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] port_buffer_$name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  return $output
}

array set clock_of {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {core_clk fabric_clk}} {
      error "scan flop [$inst getName] has no clock port ($source)"
    }
    set clock_of([$inst getName]) $source
    lappend flops $inst
  }
}

set core_flops   [serpentine [lmap flop $flops {expr {$clock_of([$flop getName]) eq "core_clk" ? $flop : [continue]}}]]
set fabric_flops [serpentine [lmap flop $flops {expr {$clock_of([$flop getName]) eq "fabric_clk" ? $flop : [continue]}}]]

# Chains 0 to 6 share the core_clk flops within one flop; chain 7 takes every
# fabric_clk flop
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {[llength $core_flops] / $core_chains + ($chain < [llength $core_flops] % $core_chains)}]
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}
lappend chains $fabric_flops

set chain 0
foreach members $chains {
  set domain [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]

  set members [settle_end [settle_end $members $domain 0] $domain 1]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [scan_port_buffer [$scan_in getNet] scan_in_$chain $scan_in]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_output $scan_out
  set net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $net
  scan_port_buffer $previous scan_out_$chain $scan_out $net

  puts [format "chain %d  %-10s %5d flops  first %s  last %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}

# ---------------------------------------------------------------------------
# Buffering and legal placement
# ---------------------------------------------------------------------------

# scan_en reaches every scan flop's SE pin and every clock gate, about 8,600
# pins. Under its case analysis repair_design takes the net for a constant
# and leaves it unbuffered, so the straps are lifted while the design is
# repaired and the constraints are read again after it.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts "global placement and scan stitching: [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Setup is repaired here as in the stock flow's post-placement step; hold
# waits for the clock tree
puts "design repair done at [expr {[clock seconds] - $stage_start}] s"
repair_timing -setup -skip_pin_swap
puts "setup repair done at [expr {[clock seconds] - $stage_start}] s"
detailed_placement
check_placement -verbose

# Ports left without a buffer, and the slack at the slow corner
set unbuffered [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports && [port_unbuffered $bterm] ? [$bterm getName] : [continue]}
}]
puts "ports without a buffer: [llength $unbuffered] $unbuffered"
estimate_parasitics -placement
puts [format "placed: setup WNS %.1f ps TNS %.1f ps (slow)" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

# Buffers from repair join the supplies, and every supply pin must reach the
# block pins
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_DIR)/5_place.odb
