# ============================================================================
# final_rc.tcl : resistance of the top's power layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
