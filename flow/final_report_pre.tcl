# =============================================================================
# final_report_pre.tcl
# Resistance of the top's mesh layers for the drop analysis
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
