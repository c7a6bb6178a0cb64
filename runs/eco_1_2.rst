Change in metal only of release 1.2
===================================

Release 1.2 changes release 1.1's routed layouts in their metal layers alone.
At the top, eight spare cells implement the two RTL changes (the exit fields
that hold between strobes, and ``CTRL.PAIR_OFF``). In the lane, one supply
via becomes legal. The cells, their places and the fill of both levels stay
1.1's, which the sign-off command's ``frozen`` check confirms against 1.1's
routed DEF.

The 1.1 base
------------

``make eco-base-1-1`` unpacks commit ``623975a`` into ``build/base_1_1`` and
runs that commit's own ``make lrb_lane-final lrb_lane-views lrb_top-final
eco-base`` there. It took 6 min 0 s. Its saved databases, DEFs and SDCs have
exactly the SHA-256 of the ones that release 1.1's clean run saved:

========================= ============================================
File                      SHA-256 (rebuilt base and release 1.1 alike)
========================= ============================================
``lrb_lane_eco_base.odb`` ``97125b08c5eeed9642a5b14305a8338e...``
``lrb_lane_eco_base.def`` ``03b29296f2e0740565a802bd7d23cc78...``
``lrb_top_eco_base.odb``  ``cd0589b929546e57435ce76a4773fe93...``
``lrb_top_eco_base.def``  ``de4606f108630bdc58355ba186db0d16...``
========================= ============================================

The GDS files do not have the SHA-256 of any earlier build, and no two builds
of 1.1 have the same one: the DRC coverage record quotes ``0176daa1334f...``
(lane) and ``798977921c12...`` (top) from one build, the release's clean run
gave ``0c1ddc82bce9...`` and ``92a3bbb2324b...``, and the rebuilt base
``3c27dca65cfb...`` and ``28fb3d8807c2...``. The GDS writer stamps the
library and each of its structures with the time it ran, and those 1,062
bytes (lane) are all that differs. ``make gds-digest``
(``flow/common/gds_digest.py``) hashes a GDS with those dates zeroed, and
gives the same digest for the rebuilt base and the coverage record's build:
lane ``54ee06c8ed56...`` (177 dated records), top ``2f86d6a61db3...``
(290). Its cases (``make gds-digest-test``) show it equal on two writes of one
layout and failing on a moved box and on a cut file.

The top
-------

No tool computes the patch, so it was worked out by hand on 1.1's final
netlist and then proved. In that netlist the exit fields' 15 registers read
``restoring[3]`` through four nets: ``net920`` (inverted, into
``rebuffer921`` and ``_50625_``) and ``net3654``/``net3655`` (true, through
``rebuffer3655``). Only ``_61561_``, the gate of the ``ren_exit_valid``
register, and ``_61501_`` (``dec_ready``) share them. The change gates the
stage with the flush (``net20546`` is ``!bru_flush_valid`` from the east-edge
register) and moves the fields' loads onto the gated stage, while the strobe
keeps the ungated one.

``CTRL`` bit 0 to 2 registers show the regfile's form: a synchronous reset
(``net9401``), the write of ``CTRL`` (``_21400_``, its inverse ``_21399_``)
and the held write data. The spare flop takes the same form for bit 3, with
``held_wdata[3]``'s QN (``_01678_``). Its QN (``PAIR_OFF`` inverted) replaces
the second copy of the body-length compare on the AO32 that loads
``short_body`` at a session's replay start, and joins the read word's
product of inverted terms for bit 3 when ``CTRL`` (``net7319`` low) is read.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output drives
   * - ``spare_05_nand2``
     - ``net3654``, ``net20546``
     - ``eco_exit_load_n``: ``rebuffer921``, ``_50625_``, ``spare_05_inv_a``
   * - ``spare_05_inv_a``
     - ``eco_exit_load_n``
     - ``eco_exit_load``: ``rebuffer3655`` (the fields' true stage)
   * - ``spare_00_flop``
     - ``eco_pair_off_d``
     - ``eco_pair_off_n`` (QN)
   * - ``spare_00_ao22``
     - ``_21399_``, QN, ``_21400_``, ``_01678_``
     - ``eco_pair_off_next_n``
   * - ``spare_00_inv_b``
     - ``net9401``
     - ``eco_core_reset``
   * - ``spare_00_nor2``
     - ``eco_pair_off_next_n``, ``eco_core_reset``
     - ``eco_pair_off_d``
   * - ``spare_00_oai21``
     - ``net7319``, QN, ``_21266_``
     - ``eco_ctrl_bit3_n``
   * - ``spare_00_inv_a``
     - ``eco_ctrl_bit3_n``
     - ``eco_ctrl_bit3``: ``_49783_`` A1

``_61561_`` A1 moves from ``net3655`` to ``net3654`` and ``_61440_`` A3 from
``net7103`` to ``eco_pair_off_n``. Clusters 05 (about 19 um from the
restore logic) and 00 (about 13 um from the regfile's ``CTRL`` bits) were
the nearest. ``flow/lrb_top/eco.tcl`` makes these moves, each after checking
that the pin is still on 1.1's net, so that it stops on any other netlist. It
routes the 21 touched nets again (the two clusters' tie nets among them) with
an incremental global route and a detailed route, which ended with 0
violations, and the stock flow's final stage then writes the database, DEF,
netlist and GDS.

The lane
--------

``flow/lrb_lane/eco.tcl`` replaces the one unenclosed via from the 24 nm M5
VSS strap to the M6 strap (run record *Lane grid marker*) with the kit's
VIA56, whose M5 encloses its cut. The strap stays, because it is the only
feed of the south edge's VSS rail in 1.1's grid. The script checks that the
strap and via are found exactly once and that both supplies stay whole.

Proof and checks
----------------

A trial of the sign-off groups on the changed layouts, before the release
run, gave at the top ``equiv`` (against the resynthesized 1.2 RTL), ``rtl``
and ``frozen`` passing, with the figures below, and every timing group
passing with setup +45.4 ps (1.1: +45.6) and hold +9.6 ps at FF (1.1: +9.6).
The lane passed its whole sign-off (``SIGNOFF PASS``, 30 passed, ``frozen``
with ``netlist`` among its items). The release record gives the clean run's
figures.

============ ============ ============== ============== ============ ===============
Level        Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
============ ============ ============== ============== ============ ===============
lane         0            0              0              0            1 (VSS)
top          0            0              0              0            22
============ ============ ============== ============== ============ ===============

The spare check (``make checks-spares``) lists the eight spares as used,
checks that each kept its master and place, has an input off its tie net and
drives a load, and checks the other 952 as before (unused, unresized, tied).
The plan's distance rule is judged on every spare site, as it is a property
of the base layers. For the functions that the change used, the distance to
the nearest spare still unused rose to 22.8 um (NAND2) to 37.4 um (flop)
against the 20 um of the plan.

What was not done
-----------------

The ``PAIR_OFF`` flop is a spare, so it is on no scan chain. Scan can't load
or observe it, and the manufacturing test does not reach it, its reset,
write and read-back gates or the gate on ``short_body``. Only functional
patterns (a ``CTRL`` write and read-back, a short loop) reach them. The
exit map itself still changes between strobes (run record *Bench checks of
release 1.2*), because the lanes load their copies two cycles before the
strobe, and a change at the top can't reach that.
