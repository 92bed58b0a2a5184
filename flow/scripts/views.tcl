# ---------------------------------------------------------------------------
# views.tcl  abstract, netlist and constraints for chip integration
# ---------------------------------------------------------------------------

set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/final.odb

# ---------------------------------------------------------------------------
# Constraints of the functional mode
# ---------------------------------------------------------------------------

# Written as the timer holds them, so port delays stand as numbers against
# their reference pins and the file needs nothing beside the netlist
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/avp_slice_func.sdc
set file [open $views/avp_slice_func.sdc]
set text [read $file]
close $file

# write_sdc leaves the units out; they are those of the flow's constraints
set file [open $views/avp_slice_func.sdc w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "wrote $views/avp_slice_func.sdc"

# The timing models are written without the input driving cells, because
# write_timing_model counts a driving cell into every arc
set text [string map [list "\\\n" " "] $text]
set file [open $::env(STAGE_DIR)/views_model.sdc w]
puts $file "set_units -time ps -capacitance fF"
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/avp_slice.lef
puts "wrote $views/avp_slice.lef"

# Taps, fill and decap cells carry no logic, so the netlist leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/avp_slice.v
puts "wrote $views/avp_slice.v"
