# Layer RC for placement and routing estimates, with the supply layers above M7

source $::env(TOP_ROOT)/flow/common/layer_rc.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
