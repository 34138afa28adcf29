# ============================================================================
# l15_icache_shift.toml   Power and IR drop of the scan shift load
# ============================================================================

include = ["signoff/l15_icache.limits.toml", "signoff/l15_icache.power.toml"]
name    = "l15_icache-shift"
design  = "design.json"

# The flow variant whose results are judged (make VARIANT=...)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/l15_icache/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/l15_icache/$variant/6_final.odb"
gds   = "build/flow/results/asap7/l15_icache/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l15_icache_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/l15_icache_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l15_icache_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

# The platform's model of this register file has other ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by the flow"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Random patterns shifted through every chain at 400 MHz, one group an edge
[power]
mode     = "shift"
workload = "test=shift"
