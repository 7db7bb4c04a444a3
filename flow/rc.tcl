source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock nets are routed on M4 and above, not at the platform's average
set_wire_rc -clock -layer M5
