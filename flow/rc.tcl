source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis; these follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed from M4 up, mostly on M5, where a wire has under half
# the resistance that the platform's clock estimate assumes.
set_wire_rc -clock -layer M5
