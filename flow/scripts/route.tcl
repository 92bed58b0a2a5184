# ---------------------------------------------------------------------------
# route.tcl  global and detailed routing with fill
# ---------------------------------------------------------------------------

# The tree exists, so the port budgets count from its mean arrival
set ::clock_tree_built 1

source flow/scripts/load.tcl
load_stage $::env(STAGE_DIR)/5_cts.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

proc report_slack {label} {
  puts [format "%-14s setup WNS %7.1f ps TNS %9.1f ps (slow)   hold WNS %7.1f ps TNS %9.1f ps (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Signals never rise above M7, because M8 and M9 hold the supply mesh. Clocks
# start at M4, where the SRAM clock pins are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

pin_access

# Without -allow_congestion the router stops when any edge stays over its
# capacity, because detailed routing needs zero overflow. The database is kept
# for the congestion picture.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_stage $::env(STAGE_DIR)/6_groute_failed.odb
  error "global route overflow: $message"
}

estimate_parasitics -global_routing
report_slack "global route"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $reports/paths_groute.txt

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------

# Incremental global routing stopped with GRT-0228 (an edge usage of 65535)
# after this repair in run R2, so the repaired design is routed again whole
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_slack "repaired"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Filler and decap cells go in before the wires, so the router sees their
# rails and no cell added after it can come too close to a wire. Every row is
# filled, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Global routes and fill are kept, so detailed routing can start again here
write_stage $::env(STAGE_DIR)/6_groute.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -droute_end_iter 64 \
  -verbose 1

# The ASAP7 technology LEF states no antenna rule, so nothing is repaired;
# the check still runs on the routed nets
check_antennas

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database is written ahead of any parasitic extraction, which drops the
# router's patches
write_stage $::env(STAGE_DIR)/6_route.odb

# ---------------------------------------------------------------------------
# Slack on extracted parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/6_route.spef
read_spef $::env(STAGE_DIR)/6_route.spef
report_slack "routed"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap} \
  -format full_clock_expanded > $reports/paths_route.txt
