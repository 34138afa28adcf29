# ==========================================================================
# l15_icache.limits.toml   Sign-off limits of the L1.5 instruction cache
# ==========================================================================

kind = "block"
kit  = "asap7"

# The planned 52,000 instances, of which sign-off allows 1.5 times.
cells = 52000

# --------------------------------------------------------------------------
# Static IR drop
# --------------------------------------------------------------------------

# 3% per rail at 1.25 times the workload's power. Static drop is linear in
# current, so the bar at the workload's own power is 3% / 1.25.
[limits]
ir_drop_pct = 2.4

# SRAM power for IR, active every cycle (estimates).
[power.macro_mw]
fakeram7_256x256  = 4.0
fakeregfile_64x64 = 1.5

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------------------
# Clocks by mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# 400 MHz test clock at the port
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.030]

# Four shift groups at 100 MHz each, edges 2.5 ns apart
[[timing.clock]]
name           = ["shift_group*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["*"]
uncertainty_ns = [0.010, 0.030]

# --------------------------------------------------------------------------
# Port budgets by interface and mode
# --------------------------------------------------------------------------

# Core fetch, fill and back-invalidation ports
[[timing.port]]
name      = ["fetch_*", "fill_*", "binv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4 read master
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Resets and test controls in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Test modes keep each interface's share of its clock's period.
[[timing.port]]
name       = ["fetch_*", "fill_*", "binv_*"]
modes      = ["capture", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["axi_*"]
modes      = ["capture", "shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name       = ["ring_in_*", "ring_out_*"]
modes      = ["capture", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["capture", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name   = ["clk", "ring_clk"]
modes  = ["func", "capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
modes   = ["func", "capture", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Two line fills per cycle with no bank conflict
[[goal]]
figure = "bench_fill_bytes_per_cycle"
min    = 128

# First beat within 8 cycles of the fetch request
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 8
