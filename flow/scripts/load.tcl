# ---------------------------------------------------------------------------
# load.tcl  shared set-up of the flow's own stages
# ---------------------------------------------------------------------------

# Read the libraries of both corners, a stage database, the constraints and
# the parasitic estimates
proc load_stage {database} {
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }

  read_db $database

  # A constraint that matches nothing stops the stage
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error $message
  }
  if {[regexp {not found} $warnings]} {
    error "$::env(SDC_FILE) names objects that do not exist"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(NUM_CORES)
}

# Write a database and tell its name
proc write_stage {database} {
  file mkdir [file dirname $database]
  write_db $database
  puts "wrote $database"
}
