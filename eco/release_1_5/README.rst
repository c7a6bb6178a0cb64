Release 1.5's change in metal
=============================

Release 1.5 fixed the AHB slave's ready synchronizer by moving two pins on
release 1.4's routed top, with the RTL and bench fix carried as
``ready_sync.patch``. Release 1.6 is built again from the RTL, which holds
that fix, so these files are no longer part of the build or of CI.

They run at commit ``add22cc``, where they stand at their original paths:
``eco/ready_sync.patch``, ``flow/common/eco.mk`` (included by the Makefile,
targets ``eco-tree``, ``lrb_top-eco-synth``, ``lrb_top-eco``,
``eco-netlist-diff``, ``lrb_top-eco-picture`` and ``eco-check-test``),
``flow/common/eco_design.py``, ``flow/common/netlist_diff.py``,
``flow/lrb_top/eco.tcl``, ``flow/lrb_top/eco_changes.txt``,
``flow/lrb_top/eco_picture.tcl`` and ``flow/lrb_top/spares_used.txt``.
The run record is ``runs/eco_1_5.rst``.
