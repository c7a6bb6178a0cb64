Change in metal only of release 1.5
===================================

Release 1.5 changes release 1.4's routed top in its metal layers alone. Two
spare inverters take the fabric reset out of the core-ready synchronizer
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
the fabric reset (``net10028``) with the inverted input. The first stage's
input is ``net10143``, the core's flag inverted (``rebuffer10143``), and the
second stage's is the first stage's QN (``_04171_``). With the reset gone
each D is just the inverse of that input, so an inverter takes each NAND2's
place. Cluster 12 lies 9.5 um from the flops and gives both.

=========================================================== ================= =====================
Pin                                                         Net in 1.4        Net in 1.5
=========================================================== ================= =====================
``spare_12_inv_a`` A                                        ``spare_12_tie_lo`` ``net10143``
``spare_12_inv_a`` Y                                        none              ``eco_ready_first_d``
``u_ready_sync.stage_first`` D                              ``_34233_``       ``eco_ready_first_d``
``_63793_`` Y (the first stage's NAND2)                     ``_34233_``       none
``spare_12_inv_b`` A                                        ``spare_12_tie_lo`` ``_04171_``
``spare_12_inv_b`` Y                                        none              ``eco_ready_second_d``
``u_ready_sync.stage_second`` D                             ``_34203_``       ``eco_ready_second_d``
``_63763_`` Y (the second stage's NAND2)                    ``_34203_``       none
=========================================================== ================= =====================

The two NAND2s stay in place with no load, and their output nets are
removed. ``flow/lrb_top/eco.tcl`` makes each move only after checking that
the pin is still on 1.4's net, so it stops on any other netlist. It routes
the five nets that gained or lost a pin again, with an incremental global
route and a detailed route, which ended with 0 violations. The stage took
37 s, and the stock flow's final stage then writes the database, DEF,
netlist and GDS. ``make lrb_top-eco-picture`` draws the change
(``doc/images/lrb_top_eco.png``).

Proof and checks
----------------

These ran on the development build of ``f66f2af``, before the clean run. The
release record gives the clean run's own.

* ``make eco-netlist-diff`` compares the changed top's netlist with the
  base's, cell by cell and pin by pin. All 53,720 cells and 208,210 pins were
  compared, and exactly the eight listed pin changes differ
  (``flow/lrb_top/eco_changes.txt``), so every unit outside the synchronizer
  keeps 1.4's cells and connections. ``make eco-netlist-diff-test`` drops one
  listed change and sees the comparison fail.
* The sign-off command, ``--only lock,design,bench,equiv,rtl,frozen,structure,crossings``
  on the top: all passed. ``equiv`` proves the changed netlist equal to the
  patched RTL's synthesis (``make lrb_top-eco-synth``), and ``rtl`` to the
  patched RTL. ``frozen`` gave 0 cells added, removed, resized or moved, and
  8 nets rerouted: the five that the script routed again, the two NAND2
  outputs that it removed, and ``port_buffer_ahb_hwdata_29_net``, whose wire
  the detailed router moved around a jog in window 26,9 to make room. The
  bench passed its 16 items on the patched copy.
* ``--only timing,layout,lvs`` on the top (power and IR aside, which need the
  lane's run): every timing group passed with the same slack as 1.4, setup
  +17.9 ps in ``func938`` and +141.1 ps in ``func`` at SS, hold +8.8 ps at FF
  and +30.2 ps at SS, shift +235.8 ps. The change's nets are on ``hclk`` at
  the synchronizer, far from any tight path.
* ``make checks-spares`` lists the two spares as used, each with an input
  off its tie net and a load, and checks the other 958 as before. The
  nearest unused inverter to any cell is now at most 26.0 um away, against
  the plan's 20 um, where cluster 12 stood nearest.

What was not done
-----------------

Six DRC draws on this layout checked every window that the change touches
with no marker (run record *DRC window coverage*, release 1.5). The new net
``eco_ready_second_d`` brings four markers in rules that stock blocks break
too (two M4.S.5 and two V5.M6.AUX.2), which the deck does not judge.

The synchronizer's flops were never on a scan chain, so the inverters are
reached only by functional patterns, as the NAND2s were. The lane was not
changed, so no window of it was touched.
