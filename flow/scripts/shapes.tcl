# ---------------------------------------------------------------------------
# shapes.tcl  outline, macros and cells by unit for pictures
# ---------------------------------------------------------------------------

read_db $::env(SHAPES_DB)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc write_box {channel kind name box} {
  global micron
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# ---------------------------------------------------------------------------
# Notch from the rows
# ---------------------------------------------------------------------------

# The die is a rectangle and only the rows form the L. The notch starts above
# the highest row that reaches the east core edge and right of the rows over
# it, each pushed out by the core margin so that it meets the die edge.
set east_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= [$core xMax]} {
    set east_top [expr {max($east_top, [$box yMax])}]
  }
}
set north_right [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $east_top} {
    set north_right [expr {max($north_right, [$box xMax])}]
  }
}
set notch [odb::Rect]
$notch init [expr {$north_right + [$die xMax] - [$core xMax]}] [expr {$east_top + [$die yMax] - [$core yMax]}] \
  [$die xMax] [$die yMax]

# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

set shapes [open $::env(SHAPES_OUT) w]
write_box $shapes die - $die
if {[$notch xMin] < [$die xMax] && [$notch yMin] < [$die yMax]} {
  write_box $shapes notch - $notch
}

# Filler, decap and tap cells stay out of the picture.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $shapes macro [$inst getName] [$inst getBBox]
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set unit top
  regexp {^(u_[a-z]+)[/.]} [$inst getName] -> unit
  write_box $shapes cell $unit [$inst getBBox]
  incr cells
}

# ---------------------------------------------------------------------------
# Marked instances
# ---------------------------------------------------------------------------

# A name is tried as written and with its brackets escaped, because the
# database keeps the backslashes of escaped bus indices.
set marked 0
set missing 0
if {[info exists ::env(SHAPES_MARK)] && $::env(SHAPES_MARK) ne ""} {
  set names [open $::env(SHAPES_MARK)]
  foreach name [split [read $names] "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\\[ \[ \\\] \] \[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "Warning: marked instance $name is not in the design"
      incr missing
      continue
    }
    write_box $shapes mark [$inst getName] [$inst getBBox]
    incr marked
  }
  close $names
}
close $shapes

puts [format "wrote %s: %d cells, %d marked, %d not found" $::env(SHAPES_OUT) $cells $marked $missing]
