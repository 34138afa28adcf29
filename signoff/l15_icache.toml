# ============================================================================
# l15_icache.toml   Sign-off configuration of the L1.5 instruction cache
# ============================================================================

include = ["signoff/l15_icache.limits.toml", "signoff/l15_icache.power.toml"]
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
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

# AR fields that the interface description fixes: line-aligned addresses,
# two-beat bursts of 32 bytes, ID {bank, 2'b00} and constant attributes
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_arid[0]", "axi_arid[1]",
          "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache",
          "axi_arprot", "axi_arqos"]
reason = "fixed AR fields: line-aligned address, one two-beat INCR burst of 32-byte beats, ID {bank, 2'b00}, constant cache, protection and QoS attributes"

# One refill is open per bank, so the ID's entry bits are always zero, and
# EXOKAY counts as OKAY.
[[allow]]
what   = "unread_input"
names  = ["axi_rid[0]", "axi_rid[1]", "axi_rresp[0]"]
reason = "R beats are routed by the bank bits of the ID alone, and only rresp[1] separates an error from OKAY or EXOKAY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Handshake levels between clk and ring_clk, each into a two-flop sync_cell
[[crossing]]
scheme = "synchroniser"
from   = ["u_invalidate_control.busy", "u_ring_node.code_base_request",
          "u_ring_node.inv_all_request", "u_ring_node.parity_request",
          "u_ring_node.inject_request", "u_ring_node.inject_request_ring",
          "u_ring_node.g_inject_clk[*].u_sync_inject_request.q",
          "u_ring_node.u_sync_code_base_request.q", "u_ring_node.u_sync_inv_all_request.q",
          "u_ring_node.u_sync_parity_request.q"]
reason = "request and acknowledge levels of the ring handshakes, each into a two-flop sync_cell"

# The code base and the parity counts cross as held words.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.code_base_hold", "u_ring_node.parity_hold"]
reason = "held from the request until its acknowledge returns, and loaded on the far side only on the rising edge of the synchronized request"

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

# The heaviest functional load: all banks reading every cycle with refills
# landing. The shift load has a configuration of its own.
[power]
mode     = "func"
workload = "test=workload"
