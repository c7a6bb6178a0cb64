Change in metal only of release 1.5
===================================

Release 1.5 changes release 1.4's routed top in its metal layers alone. Two
pins move, and the fabric reset no longer reaches the core-ready synchronizer
(``u_ahb_slave.u_ready_sync``), the fix of run record *Overlapping resets
against the interface*. The lane is 1.4's, unchanged. The cells, their
places and the fill of both levels stay 1.4's, which the sign-off command's
``frozen`` check confirms against 1.4's routed DEF.

The 1.4 base
------------

The RTL, bench and flow scripts in the tree are 1.4's, so ``make eco-base``
rebuilds 1.4's routed databases from the RTL and saves them in
``build/eco_base``. The fix and its check are ``eco/ready_sync.patch``, which
``make eco-tree`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco``.
Both levels' design descriptions there name the copies, and the sign-off
configurations read those.

In the development build of ``f66f2af`` the lane's flow took 1 min 24 s and
the top's 3 min 36 s. The saved files have exactly the SHA-256 of the ones
that release 1.4's clean run saved:

========================= ==================================
File                      SHA-256 (rebuilt and release 1.4)
========================= ==================================
``lrb_lane_eco_base.def`` ``7914c0e8dd0ecc06a74ff1386d3a23f5...``
``lrb_lane_eco_base.odb`` ``34a6a00400dba19249adcd7b6baf6ad2...``
``lrb_top_eco_base.def``  ``80e90d662b8304a8188b9b5d3733d7b4...``
``lrb_top_eco_base.odb``  ``fe4f4896d5891edcad3742292caa2a6f...``
``lrb_top_eco_base.sdc``  ``21bb5534c507b350b7b47358bd41ba18...``
========================= ==================================

The change
----------

The patched RTL ties the synchronizer's reset high, so both stages simply
follow the core's ready flag. In 1.4's final netlist each stage is a
``DFFHQNx1`` that holds the true value of its stage, and its D is a NAND2 of
the fabric reset (``net10028``, a buffer of the synchronized ``hresetn``)
with the inverted input. The first stage's NAND2 (``_63793_``) takes
``net10143``, the core's flag inverted (``rebuffer10143``), and the second
stage's (``_63763_``) takes the first stage's QN (``_04171_``). With the
reset gone each D is just the inverse of that input. A NAND2 whose two inputs
share a net is that inverter, so the reset pin of each NAND2 moves onto its
other input's net:

======================================= ================== ===================
Pin                                     Net in 1.4         Net in 1.5
======================================= ================== ===================
``_63793_`` A (first stage's D)         ``net10028``       ``net10143``
``_63763_`` B (second stage's D)        ``net10028``       ``_04171_``
======================================= ================== ===================

No spare cell is used, and no cell is left without a load. A first version
of the change took two spare inverters of cluster 12 in place of the NAND2s
and left those without a load, which the spare-cell check of ``make
checks`` fails as dead cells. It was replaced before the release, and the
clean run's record gives only this one.

``flow/lrb_top/eco.tcl`` makes each move only after checking that the pin is
still on 1.4's net, so it stops on any other netlist. It routes the three
nets that gained or lost a pin again, with an incremental global route and a
detailed route, which ended with 0 violations in under a minute, and the
stock flow's final stage then writes the database, DEF, netlist and GDS. A
comparison of every net of the changed DEF with the base finds exactly those
three changed, all in windows 26,8 and 26,9 of the DRC grid.
``make lrb_top-eco-picture`` draws the change
(``doc/images/lrb_top_eco.png``).

Proof and checks
----------------

These ran on the development build before the clean run, whose record gives
its own.

* ``make eco-netlist-diff`` compares the changed top's netlist with the
  base's, cell by cell and pin by pin. All 53,720 cells and 208,210 pins were
  compared, and exactly the two listed pin changes differ
  (``flow/lrb_top/eco_changes.txt``), so every unit outside the synchronizer
  keeps 1.4's cells and connections. ``make eco-netlist-diff-test`` drops one
  listed change and sees the comparison fail.
* The sign-off command, ``--only lock,design,equiv,rtl,frozen,structure,crossings``
  on the top: all passed. ``equiv`` proves the changed netlist equal to the
  patched RTL's synthesis (``make lrb_top-eco-synth``), and ``rtl`` to the
  patched RTL. ``frozen`` gave 0 cells added, removed, resized or moved.
* On the first version, ``--only timing,layout,lvs`` gave every timing group
  with 1.4's slack, setup +17.9 ps in ``func938`` and +141.1 ps in ``func`` at
  SS, hold +8.8 ps at FF, shift +235.8 ps. The change's nets are on ``hclk``
  at the synchronizer, far from any tight path. The clean run times this
  version.
* ``make checks-spares`` finds all 960 spares unused and in place, as in 1.4.

What was not done
-----------------

The synchronizer's flops were never on a scan chain, so the two NAND2s are
reached only by functional patterns, as before. The lane was not changed, so
no window of it was touched. The six DRC draws of the coverage record ran on
the first version; the draw that covers windows 26,8 and 26,9 on this one is
in that record too.
