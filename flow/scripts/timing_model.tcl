# ---------------------------------------------------------------------------
# timing_model.tcl  Liberty model of one corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/final.odb
read_sdc $::env(STAGE_DIR)/views_model.sdc
set_propagated_clock [all_clocks]

# One set of extraction rules serves every corner
read_spef $views/avp_slice_slow.spef

set model $::env(STAGE_DIR)/avp_slice_$corner.model
write_timing_model -library_name avp_slice_$corner -cell_name avp_slice $model

# ---------------------------------------------------------------------------
# Arcs through the SRAM macros
# ---------------------------------------------------------------------------

# The macros have a typical view only. An input whose paths end at a macro
# pin, or an output whose paths start at a macro, has arcs that rest on it.

# Escapes are dropped from the database's and the timer's names alike
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}
if {![dict size $macros]} {
  error "no SRAM macro found in the final database"
}

proc macro_of {pin} {
  global macros
  set name [string map {\\ {}} [get_full_name $pin]]
  set instance [file dirname $name]
  if {[string first / $name] >= 0 && [dict exists $macros $instance]} {
    return $instance
  }
  return ""
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set through {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set instance [macro_of $pin]
    if {$instance ne ""} {
      dict set through [get_full_name $port] $instance 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set instance [macro_of $pin]
    if {$instance ne ""} {
      dict set through [get_full_name $port] $instance 1
    }
  }
}

# ---------------------------------------------------------------------------
# Marked model
# ---------------------------------------------------------------------------

# Each arc of such a pin gets the user attribute sram_view and a comment
# naming the macros; the header says what the attribute means
set note "Timing model of avp_slice at the $corner corner, from the final database.\
 Arcs that carry the attribute sram_view pass an SRAM macro that has a typical\
 Liberty view only, so their values are estimates."
set file [open $model]
set lines [split [read $file] \n]
close $file
file delete $model

set file [open $views/avp_slice_$corner.lib w]
set pin ""
set marked 0
set noted 0
foreach line $lines {
  if {[regexp {^\s*comment\s*:\s*"";} $line]} {
    puts $file "  comment : \"$note\";"
    puts $file "  define (sram_view, timing, string);"
    incr noted
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  puts $file $line
  if {[regexp {^(\s*)timing\(\) \{} $line -> indent] && [dict exists $through $pin]} {
    set names [lmap instance [lsort [dict keys [dict get $through $pin]]] {
      format "%s (%s)" $instance [dict get $macros $instance]
    }]
    puts $file "$indent  /* estimate: passes [join $names {, }] */"
    puts $file "$indent  sram_view : \"typical only\";"
    incr marked
  }
}
close $file
if {$noted != 1} {
  error "the model has no empty library comment to hold the note"
}

puts "pins through a macro: [llength [dict keys $through]] ([join [lsort [dict keys $through]] { }])"
puts "arcs marked as estimates: $marked"
puts "wrote $views/avp_slice_$corner.lib"
