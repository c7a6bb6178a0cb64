# Layer RC for placement and routing estimates, with the supply layers above M7

source $::env(TOP_ROOT)/flow/common/layer_rc.tcl

# The top's long wires cross the lanes on M6 in the corridor and the channels
# on M7, and its short ones in the top region hardly feel resistance, so
# signal wires take M6's values rather than the platform's blend of the
# lower layers.
set_wire_rc -signal -layer M6

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
