# ---------------------------------------------------------------------------
# view_model.tcl  Liberty model against flat timing at the ports
# ---------------------------------------------------------------------------

set views  $::env(VIEWS_DIR)
set stage  $::env(STAGE_DIR)
set corner $::env(VIEWS_CORNER)
set margin $::env(VIEWS_MARGIN)

source $stage/views_libraries.tcl
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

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
clean read_liberty $views/avp_slice_$corner.lib

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

# One instance of the model under a top with the block's own ports, so that
# the same constraints apply on both sides
set file [open $views/avp_slice.v]
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $file

set wrapper $stage/views_wrapper.v
set file [open $wrapper w]
puts $file "module avp_slice_top ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
  lassign $entry direction range name
  puts $file "  $direction [string trim "$range $name"];"
}
puts $file "  avp_slice u_block ([join [lmap entry $declarations {format ".%s(%s)" [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $file "endmodule"
close $file

clean read_verilog $wrapper
clean link_design avp_slice_top
clean read_sdc $stage/views_compare.sdc

# ---------------------------------------------------------------------------
# Port slack against the flat run
# ---------------------------------------------------------------------------

set flat {}
set file [open $stage/views_ports_$corner.txt]
while {[gets $file line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $file

# The asynchronous inputs are bounded by a maximum delay that ignores the
# clock latency, which no Liberty arc can carry
set asynchronous $::env(VIEWS_ASYNCHRONOUS)

set report [open $stage/reports/views_ports_$corner.txt w]
puts $report [format "%-20s %10s %10s %8s %10s %10s %8s" port "flat max" "model max" delta "flat min" "model min" delta]
set worst {max {0 ""} min {0 ""}}
set compared 0
set unconstrained 0
dict for {name slacks} $flat {
  set port [get_ports $name]
  set model [list [get_property $port slack_max] [get_property $port slack_min]]
  set row [list $name]
  foreach side {max min} flat_slack $slacks model_slack $model {
    if {$name in $asynchronous} {
      lappend row [format %.1f $flat_slack] [format %.1f $model_slack] excluded - - -
      puts [format "%s excluded: setup slack %.1f ps flat, %.1f ps in the model" $name $flat_slack $model_slack]
      break
    }
    if {![string is double -strict $flat_slack] || abs($flat_slack) > 1e20} {
      if {[string is double -strict $model_slack] && abs($model_slack) < 1e20} {
        error "$name: $side slack $model_slack in the model, unconstrained in the flat run"
      }
      lappend row - - -
      incr unconstrained
      continue
    }
    set delta [expr {$model_slack - $flat_slack}]
    lappend row [format %.1f $flat_slack] [format %.1f $model_slack] [format %+.1f $delta]
    if {abs($delta) > abs([lindex [dict get $worst $side] 0])} {
      dict set worst $side [list $delta $name]
    }
    incr compared
  }
  puts $report [format "%-20s %10s %10s %8s %10s %10s %8s" {*}$row]
}
close $report

foreach side {max min} {
  lassign [dict get $worst $side] delta name
  puts [format "ports at %-7s %s slack, model less flat: worst %+.1f ps at %s (margin %s ps)" \
    $corner [dict get {max setup min hold} $side] $delta $name $margin]
}
puts "$compared slacks compared, $unconstrained unconstrained on both sides"
foreach side {max min} {
  if {abs([lindex [dict get $worst $side] 0]) > $margin} {
    error "the $corner model departs from flat timing by more than $margin ps"
  }
}
