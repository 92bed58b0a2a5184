# ---------------------------------------------------------------------------
# timing_model.tcl  parasitics and Liberty model of one corner
# ---------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/final.odb
read_sdc $::env(STAGE_DIR)/views_model.sdc
set_propagated_clock [all_clocks]

# One set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/avp_slice_$corner.spef
read_spef $views/avp_slice_$corner.spef
puts "wrote $views/avp_slice_$corner.spef"

write_timing_model -library_name avp_slice_$corner -cell_name avp_slice $views/avp_slice_$corner.lib
puts "wrote $views/avp_slice_$corner.lib"
