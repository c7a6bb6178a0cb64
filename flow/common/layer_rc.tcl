# Layer RC for placement and routing estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at about 51 ohm/um. The tree routes on M4
# and above, mostly M5 (19 ohm/um), so clock nets take M5's values.
set_wire_rc -clock -layer M5
