# ---------------------------------------------------------------------------
# ir_preview.tcl  static drop of the power-grid database from the macros' loads
# ---------------------------------------------------------------------------

# An estimate for choosing the grid before placement, not a sign-off figure:
# only the macros draw current (their Liberty power plus the 4 mW of the
# limits file, doc/spec.rst section 17.2), the supply enters on every M9 strap
# of the net, and the sheet resistances are sign-off's. Usage:
#   IR_DB=build/avp_slice/3_pdn.odb IR_NET=VDD openroad -exit -no_splash flow/scripts/ir_preview.tcl

set macro_watts [dict create \
  fakeregfile_128x64 0.0099 \
  fakeram_256x64     0.0070 \
  fakeram7_64x256    0.0070]

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set loaded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
    incr loaded
  }
}
if {$loaded != 15} {
  error "$loaded macros loaded, 15 expected"
}

# The M9 straps become the net's only pin
set net [$block findNet $::env(IR_NET)]
set sources {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $sources]} {
  error "no M9 strap on $::env(IR_NET)"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$source
}
$pin setPlacementStatus FIRM
puts "$::env(IR_NET): $loaded macros, [llength $sources] M9 straps as sources"
analyze_power_grid -net $::env(IR_NET)
