# ---------------------------------------------------------------------------
# avp_slice.sdc  constraints of the AVP slice by mode
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

#                   core_clk  fabric_clk  scan_en  test_mode
set mode_table {
  func     {        940       2000        0        0 }
  capture  {        940       2000        0        1 }
  shift    {      10000      10000        1        1 }
}
if {![dict exists $mode_table $mode]} {
  error "unknown mode $mode"
}
lassign [dict get $mode_table $mode] core_period fabric_period scan_enable test_enable

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# ---------------------------------------------------------------------------
# Test mode straps
# ---------------------------------------------------------------------------

# Scan enable selects the scan path of every scan flop and opens every clock gate
set_case_analysis $scan_enable [get_ports scan_en]

# Test mode hands both domain resets to the reset pins, bypassing the synchronisers
set_case_analysis $test_enable [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ingress from the reassembler
set ingress_inputs [get_ports {in_valid in_data[*] in_start in_end in_count[*] in_meta[*]}]
set_input_delay  {*}$core_outside -max 330 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 330 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]

# records to the DMA block
set_output_delay {*}$core_outside -max 470 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core_outside -max 470 [get_ports rec_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rec_ready]

# timestamp
set_input_delay  {*}$core_outside -max 420 [get_ports {timestamp[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {timestamp[*]}]

# ---------------------------------------------------------------------------
# fabric_clk interfaces
# ---------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

# AHB-Lite slave, with the AHB reset released on fabric_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# interrupt
set_output_delay {*}$fabric_outside -max 1000 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0    [get_ports irq]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside   -max 2000 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0    $core_scan_inputs
set_output_delay {*}$core_outside   -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0    $core_scan_outputs
set_input_delay  {*}$fabric_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {scan_out[7]}]

if {$mode ne "shift"} {
  # With scan_en low the scan flops ignore their scan inputs, and the tester
  # reads no scan output, so these ports carry no data outside shift mode
  set_false_path -from [get_ports {scan_in[*]}]
  # Same reason as above, for the scan outputs
  set_false_path -to [get_ports {scan_out[*]}]
}

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------

# core_rst_n has no clock at the pin. One core period bounds it to the reset
# synchroniser, or to the domain reset in the test modes, and hold is left to
# the synchroniser.
set_max_delay 940 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not timed on the asynchronous reset, see above
set_false_path -hold -from [get_ports core_rst_n]

# ---------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. The register handshake holds its data stable
# until the synchronised request or acknowledge samples it, so one core
# period bounds the skew between the data bits and the request.
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound in the other direction, for the staged match entry and write data
set_max_delay 940 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# In the test modes the AHB reset pin bypasses the synchroniser of its core
# copy and clears the core handshake directly. The bound counts from the
# fabric_clk edge, so it holds the pin's input delay plus one core period.
set_max_delay 1940 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same reason as above, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
