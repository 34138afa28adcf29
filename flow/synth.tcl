# ============================================================================
# synth.tcl   Wrapper hierarchy kept through synthesis
# ============================================================================

# The slang frontend names each elaborated module after its instance
# (clock_gate$l15_icache.u_clock_control.u_root_gate_0), so wrappers are
# matched by prefix. Keeping them holds the instance paths that the SDC,
# the crossing check and the macro placement name (u_clock_control/
# u_root_gate_0/u_icg), since a flattened level joins its name with a dot.
foreach wrapper $::env(SYNTH_WRAPPERS) {
  setattr -mod -set keep_hierarchy 1 "${wrapper}\$*"
}
