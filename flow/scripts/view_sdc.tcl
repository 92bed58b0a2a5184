# ---------------------------------------------------------------------------
# view_sdc.tcl  constraints of one mode as plain values
# ---------------------------------------------------------------------------

set mode  $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

# All three corners are loaded, so that each port budget counts from the
# register nearest the mean clock arrival at every corner
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    $::env(FAST_LIB_FILES)]
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach library $files {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_DIR)/final.odb
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $views/avp_slice_slow.spef
}

# ---------------------------------------------------------------------------
# Flow constraints of the mode
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  error $message
}
if {[regexp {not found} $warnings]} {
  error "$::env(SDC_FILE) names objects that do not exist in mode $mode"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Written as the timer holds them
# ---------------------------------------------------------------------------

# Port delays come out as numbers against their reference registers, and the
# file needs no script of the flow to be read
set written $::env(STAGE_DIR)/views_$mode.tmp
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# write_sdc leaves the units out; they are those of the flow's constraints
set header [join [list \
  "# Constraints of avp_slice in mode $mode, written by flow/scripts/view_sdc.tcl" \
  "# from flow/avp_slice.sdc on the final database" \
  "set_units -time ps -capacitance fF"] \n]
set file [open $views/avp_slice_$mode.sdc w]
puts $file $header
puts -nonewline $file $text
close $file
puts "wrote $views/avp_slice_$mode.sdc"

# ---------------------------------------------------------------------------
# Constraints of the timing models
# ---------------------------------------------------------------------------

# The models are written without the input driving cells, because
# write_timing_model counts a driving cell into every arc. For the comparison
# with the models, whose arcs count from the clock pins, the port delays
# lose their reference registers and the design name is left free.
if {$mode eq "func"} {
  set lines [split [string map [list "\\\n" " "] $text] \n]
  set model   [open $::env(STAGE_DIR)/views_model.sdc w]
  set compare [open $::env(STAGE_DIR)/views_compare.sdc w]
  puts $model   "set_units -time ps -capacitance fF"
  puts $compare "set_units -time ps -capacitance fF"
  foreach line $lines {
    if {[string match set_driving_cell* $line]} {
      continue
    }
    puts $model $line
    if {[string match current_design* $line]} {
      continue
    }
    puts $compare [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {}]
  }
  close $model
  close $compare
}
