# ---------------------------------------------------------------------------
# views.tcl  parasitics and netlists for chip integration
# ---------------------------------------------------------------------------

set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/final.odb

# Libraries of each corner, for the OpenSTA sessions that read the views back
set file [open $::env(STAGE_DIR)/views_libraries.tcl w]
puts $file [list set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    $::env(FAST_LIB_FILES)]]
close $file

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so the slow and the fast file hold
# the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $views/avp_slice_$corner.spef
  puts "wrote $views/avp_slice_$corner.spef"
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Taps, fill and decap cells carry no logic and have no Liberty view, so both
# netlists leave them out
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

# Supply ports and the VDD and VSS pin of every cell and macro
write_verilog -include_pwr_gnd -remove_cells $physical $views/avp_slice_power.v
puts "wrote $views/avp_slice_power.v"
