# ---------------------------------------------------------------------------
# gds.tcl  DEF for stream-out and the final netlist
# ---------------------------------------------------------------------------

read_db $::env(STAGE_DIR)/final.odb

# KLayout finds the cell LEFs relative to the DEF's folder, which is the
# folder that its technology file was generated for, so the DEF goes there
write_def $::env(RESULTS_DIR)/6_final.def

# Taps, fill and decap cells carry no logic, so the netlist leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_DIR)/final.v
puts "wrote $::env(STAGE_DIR)/final.v"
