# ------------------------------------------------------------------
# avp_slice.limits.toml  specification limits of the AVP slice
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; this is a ceiling of twice that.
cells = 100000

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 4.0, fakeram7_64x256 = 4.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 0.94
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func", "capture"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name     = "in_*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.33]

[[timing.port]]
name     = "timestamp*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = "rec_*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.47]

# The AHB reset is released synchronously to fabric_clk.
[[timing.port]]
name     = "fabric_rst_n"
modes    = ["func", "capture"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# All fifteen macros: twelve 256x64, two 128x64 two-port, one 64x256.
[[goal]]
figure = "macro_area_um2"
min    = 10544.7

# Ingress beats accepted per 100 cycles in the sustained workload.
[[goal]]
figure = "bench_ingress_beat_rate_pct"
min    = 100.0

# Outline frozen with the RTL: the L's bounding box, 268.920 x 179.280 um.
[[goal]]
figure = "die_area_um2"
max    = 48212.0

# AVP headers taken per 100 core cycles over a header-bound stretch.
[[goal]]
figure = "bench_walker_header_rate_pct"
min    = 100.0

# Core cycles between table operations in the table-bound run.
[[goal]]
figure = "bench_table_op_interval_cycles"
max    = 2.0
