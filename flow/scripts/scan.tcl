# ---------------------------------------------------------------------------
# scan.tcl  swap every flop for its mux-D scan twin
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace fails on ASAP7, so the swap is done here. SDFHx1 to x3 have the
# pins of DFFHQNx1 to x3 plus SI and SE, and also drive QN. The odb cannot swap
# masters of different pin counts, so each flop is rebuilt under its own name
# with its D, CLK and QN nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|SDFH)} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    error "no scan twin for [$inst getName] ($name)"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

write_stage $::env(STAGE_DIR)/4_scan.odb
