# ---------------------------------------------------------------------------
# view_flat.tcl  netlist, parasitics and constraints read in OpenSTA
# ---------------------------------------------------------------------------

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set sdc    $::env(VIEWS_SDC)

source $::env(STAGE_DIR)/views_libraries.tcl
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# A warning on a view fails the read
proc clean {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "$args: $message"
  }
  if {[regexp -nocase {warning|error|not found} $warnings]} {
    error "$args: warnings"
  }
  puts "clean: $args"
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ---------------------------------------------------------------------------

clean read_verilog $views/avp_slice.v
clean link_design avp_slice

# The kit has one set of extraction rules; the typical corner takes the slow file
set spef [dict get {slow slow typical slow fast fast} $corner]
clean read_spef $views/avp_slice_$spef.spef
clean read_sdc $sdc

# A driver without parasitics must drive nothing (an unread input or a
# dummy clock load)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  # The netlist names each port's net after the port
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is not in the netlist"
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > [llength $pin]} {
    lappend loaded $name
  }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $loaded]} {
  error "$spef parasitics miss loaded drivers: [lrange $loaded 0 4]"
}
puts "parasitics on every loaded driver, $unannotated drivers without a load"

# Slack and limits as the delivered constraints give them
if {![info exists ::env(VIEWS_PORTS)]} {
  puts "mode $mode at $corner, [file tail $sdc]"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -violators -max_slew -max_capacitance -max_fanout -format end
}

# ---------------------------------------------------------------------------
# Port slack
# ---------------------------------------------------------------------------

# Worst setup and hold slack of the paths through each port, for the
# comparison with the Liberty model
if {[info exists ::env(VIEWS_PORTS)]} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set file [open $::env(VIEWS_PORTS) w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      puts $file [list $name unread unread]
    } else {
      puts $file [list $name [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  close $file
  puts "wrote $::env(VIEWS_PORTS)"
}
