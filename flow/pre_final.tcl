# ============================================================================
# pre_final.tcl   Power mesh resistance before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis. These are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
