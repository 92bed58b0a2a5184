# ---------------------------------------------------------------------------
# pdn.tcl  power grid: rails, M8 and M9 mesh, macro grids
# ---------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/2_floorplan.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# VDD and VSS straps alternate every half pitch on both mesh layers
set pitch  $::env(POWER_MESH_PITCH)
set width  1.6
set offset [expr {$pitch / 4}]
set spacing [expr {$pitch / 2 - $width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Narrow M7 straps gather the rails between the mesh straps. An M8 strap of
# the other supply would block a stack from the rails straight to M9, and the
# rows between macros are too short to meet a strap every 20 um.
set gather_pitch 5.04
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing [expr {$gather_pitch / 2 - 0.16}] \
  -pitch $gather_pitch -offset [expr {$gather_pitch / 4}]

# A wider cut pitch than pdngen's own keeps the V6 and V8 arrays at the
# spacing that the DRC deck wants
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Each macro's M4 supply stripes join the M7 straps that cross it
set halo $::env(MACRO_HALO)
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters   [lsort -unique $masters]
set regfiles  [lsearch -all -inline -glob $masters fakeregfile_*]
set memories  [lsearch -all -inline -not -glob $masters fakeregfile_*]

define_pdn_grid -macro -name macros -cells $memories \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.078

# A register file is only 8.36 um wide, so one or two gather straps of each
# supply cross it and carry its whole current along up to 10 um of 0.16 um
# M7 to the M8 straps. Wide M7 straps of its own replace the gather straps
# over it: three VDD and four VSS.
define_pdn_grid -macro -name regfiles -cells $regfiles \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo] -voltage_domains CORE

# All seven straps lie whole over the supply pins (0.048 to 8.312 um), so
# every M4 to M7 stack gets seven cuts. A strap past the pin ends gets five,
# and their 336 nm M5 pad is an even multiple of the minimum width (M5.W.3).
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.716 -pitch 2.52 -offset 0.44
add_pdn_connect -grid regfiles -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every supply pin and every rail must reach the block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/reports/grid_$net.rpt
}

write_stage $::env(STAGE_DIR)/3_pdn.odb
