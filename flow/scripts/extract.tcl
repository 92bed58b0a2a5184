# ---------------------------------------------------------------------------
# extract.tcl  parasitics of a routed database
# ---------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own that writes no database
read_db $::env(STAGE_DIR)/$::env(EXTRACT_STAGE).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(EXTRACT_STAGE).spef
puts "wrote $::env(STAGE_DIR)/$::env(EXTRACT_STAGE).spef"
