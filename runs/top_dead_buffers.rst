Top: buffers without loads after global routing
===============================================

Release 1.0's top layout held 12 buffers whose output nets had no load
(``wire20873`` to ``wire20875``, ``wire20912`` to ``wire20914``,
``wire20921`` to ``wire20923`` and ``wire20930`` to ``wire20932``). Two of
them (``wire20930`` and ``wire20932``) sat behind a ``load_slew`` buffer that
drove nothing else. The flat timing listed their 12 outputs among its
unannotated drivers, since a net without a load has no wire.

Cause
-----

We opened each saved stage of the release build and listed the buffers whose
output reaches no load. The clock tree's database (``4_cts``) had none, and
the global route's (``5_1_grt``) had all 12, which the later stages kept.
In the clock tree's database the 28 nets concerned are already unread lane
outputs, bits 38 to 43 and 45 of ``cap_data`` on lanes 4 to 7, each holding
the lane pin alone. The repair that the stock flow runs after global routing
also sharpens the edges of nets at a hardened block, where the driver's slew
is over about 71 ps, and it judges the slew at the driver pin, which a lane
output has even with no load because of the pin's own capacitance (12.2 fF
on ``cap_data[40]``). On the clock tree's placement the unread bits had
these slews at the lane pin:

=============== ======================== ========================
Bits            Slew (ps)                Buffer
=============== ======================== ========================
38, 40, 41      87.5, 103.9, 82.0        yes, on all four lanes
39, 42, 43, 45  47.3, 61.0, 49.4, 28.8   no
=============== ======================== ========================

The buffers' outputs drive nothing, and no later step removes a buffer for
that.

Fix
---

The hook after global routing (``flow/lrb_top/global_route_done.tcl``) now
removes every buffer or inverter whose output net has no load, and then the
one that fed only it, before its own repair of the test controls. Spares
and cells kept from repair are left alone. The changed nets are routed
incrementally.

A first fix kept such nets from the repair instead, by marking every net
that leaves a lane without a load before global routing. It left no buffer
without a load, but the repair then took another course (5,953 buffers in
place of 5,979, and other swaps of flavour), and the routed top's setup
slack fell from +62.5 to +53.1 ps on paths from ``ren_release_tag`` into
the tag allocator, which have nothing to do with these nets. We dropped it.

Run
---

Both columns are the top rebuilt from release 1.0's clock-tree database
(``make lrb_top-orfs T=clean_route``, then global and detailed routing and
the final stage), with the flow's own reports at the slow corner (hold at
the fast one). Before the fix the rebuild wrote a final DEF identical to the
release's.

================================ ================== ==================
Figure                           Before             After
================================ ================== ==================
Global route, standard cells     60,492             60,478
Global route, setup / hold       +52.0 / +10.6 ps   +52.0 / +10.6 ps
Routed, standard cells           60,509             60,487
Routed, setup / hold             +62.5 / +10.5 ps   +62.9 / +10.6 ps
Routed, standard-cell area       12,321.3 um2       12,318.9 um2
Router violations                0                  0
Buffers without a load, final    12                 0
================================ ================== ==================

The hook's log line::

    Buffers without loads removed: 14

The lane-clock trim after detailed routing still added no delay buffers, and
its slew repair routed 15 nets again where the release routed 25.

On the new layout, ``signoff run signoff/lrb_top.toml --only
slack,electrical`` and the flat timing (``make checks-flat-timing``, with the
lane's release sign-off output) gave:

======================================= ============ ============
Figure                                  Release      After
======================================= ============ ============
Sign-off setup slack (worst)            +67.1 ps     +69.0 ps
Sign-off hold slack (worst)             +8.5 ps      +9.8 ps
Flat setup, func SS                     +51.4 ps     +47.2 ps
Flat setup, shift SS                    +123 ps      +127 ps
Flat hold, FF                           +10.3 ps     +10.7 ps
Flat unannotated drivers                692          680
Flat top cells without a load           12           0
======================================= ============ ============

The electrical group kept its one open item, the port buffers, and passed
its other 12. The flat func setup path is the same in both
(``ren_release_tag[56]`` into ``u_control.u_allocator.free[195]``), with
its data path within 0.5 ps. It lost 4.2 ps because the mean clock arrival
at the top's port registers, from which the input budget counts, moved
6.3 ps later while the capturing register's clock moved 2.2 ps.

Not run on this layout: the rest of the sign-off command's groups (DRC,
LVS, IR drop, parasitics and clocks among them) and the project's other
scripts. The lane did not change.
