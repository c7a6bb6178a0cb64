# Spares used by release 1.5's change in metal (flow/lrb_top/eco.tcl): none,
# since the change moves two pins of the synchronizer's own gates
