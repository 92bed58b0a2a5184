# ---------------------------------------------------------------------------
# cts.tcl  clock trees, timing repair and legal placement
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/5_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers.
# The trunks run on M5 (19 ohm/um), so the tree is sized for that layer.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en reaches every scan flop's SE pin, about 8,600 of them. Under its
# case analysis repair_design takes the net for a constant and leaves it
# unbuffered, with a slew of tens of nanoseconds in shift mode. The straps are
# lifted while the design is repaired; the constraints are read again below.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts every macro clock pin on a separate macro tree, which
# clocks the SRAMs far from the flops that they talk to and leaves their
# inputs with large hold misses. The pins leave the net while the register
# tree is built and are joined to it afterwards.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        dict lappend macro_pins [list [$inst getName] [$bterm getName]] $iterm
        $iterm disconnect
      }
    }
  }
}
puts "macros taken off the tree: [dict size $macro_pins]"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# About 8,400 core flops and 200 fabric flops on a 267 x 178 um L. A BUFx4
# leaf drives a cluster of at most 20 flops within 30 um, about 20 fF with its
# wire, which keeps the clock pin slew near 30 ps at TT against the 60 ps
# limit. BUFx8 and BUFx12 carry the levels above over the arms. Every flop
# and clock buffer is LVT, the first flavour, so the tree's delay is the same
# flavour as the flops it feeds. The root nets keep the default rule, because
# repair after the tree fails on the double spacing rule (ODB-0445).
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# The clock port behind a net and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Leaf nets of each clock: driven by a tree buffer, free of any clock gate,
# with flop clock pins among their loads
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [clock_root $net] clock gated
  if {$clock eq "" || $gated} {
    continue
  }
  lassign [$driver getLocation] leaf_x leaf_y
  dict lappend leaves $clock [list $net $leaf_x $leaf_y]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net above the nearest register leaf, so it sits at the depth of the
# flops around it. Hung straight on a leaf, the far macros were clocked up to
# 130 ps after those flops.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {key iterms} $macro_pins {
  lassign $key name clock
  set macro [$block findInst $name]
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set distance 1e12
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $net
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Pins face the logic, so the buffer stands 4 um out from the pin's edge
  set macro_box [$macro getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - 4 * $units}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 4 * $units}]
  }
  set base [regsub -all {[^A-Za-z0-9_]+} $name _]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$base]
  set net [odb::dbNet_create $block clknet_macro_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%-40s from %-36s leaf %5.1f um away" $name [$parent getName] [expr {$distance / double($units)}]]
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack {label} {
  puts [format "%-12s setup WNS %7.1f ps TNS %9.1f ps (slow)   hold WNS %7.1f ps TNS %9.1f ps (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}
report_slack "tree built"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Setup at the slow corner first, then hold at the fast corner. The SRAM
# inputs need 50 ps of hold, and the small margin covers the step from
# estimated to extracted parasitics.
repair_timing -setup -skip_pin_swap -repair_tns 100
report_slack "setup repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
report_slack "hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "legalised"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_DIR)/5_cts.odb
