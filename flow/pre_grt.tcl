# ============================================================================
# pre_grt.tcl   Clock net rules before global routing
# ============================================================================

# The tree's upper nets carry a double-spacing rule. With it, global
# routing left over a hundred overflows in the crossbar spine after 30
# rounds, then dropped the rule of one clock net per further 30 rounds.
# The rule is taken off every net here, so clock nets route at the
# default spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 944 "Non-default rule taken off $cleared nets."
