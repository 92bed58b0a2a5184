# ---------------------------------------------------------------------------
# view_power.tcl  power-aware netlist linked in OpenROAD
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_DIR)/avp_slice_power.v
link_design avp_slice

# Every standard cell reaches both supplies through its LEF supply pins. The
# SRAM views have no pg_pin, so the link drops the macros' VDD and VSS with
# STA-0201, and their connections are checked in the file itself.
set block [ord::get_db_block]
set macros {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  } else {
    incr cells
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    error "avp_slice_power.v has no net $supply"
  }
  set reached {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set reached [[$iterm getInst] getName] 1
    }
  }
  puts [format "%s reaches %d of %d standard cells" $supply [dict size $reached] $cells]
  if {[dict size $reached] != $cells} {
    error "$supply reaches [dict size $reached] of $cells standard cells"
  }
}

set file [open $::env(VIEWS_DIR)/avp_slice_power.v]
set text [read $file]
close $file
foreach name $macros {
  set start [string first "\\[string map {\\ {}} $name] " $text]
  set end [string first ";" $text $start]
  set connections [string range $text $start $end]
  if {$start < 0 || [string first ".VDD(VDD)" $connections] < 0 || [string first ".VSS(VSS)" $connections] < 0} {
    error "macro $name has no VDD or VSS connection in avp_slice_power.v"
  }
}
puts "VDD and VSS reach all [llength $macros] macros in the file"
