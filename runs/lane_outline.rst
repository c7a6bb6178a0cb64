Lane pins and abstract for the top's router
===========================================

The top could not be routed on the committed lane abstract. Its last run
left 4,114 M4 spacing markers, 65 end-of-line markers and 54 shorts between
its wires and the lane's obstructions, and sign-off's parasitics item failed
on 2,432 top ports (the ``dec_*``, ``ren_*`` and lane scan ports) whose net
was whole only because the port's shape abutted the lane pin's shape at the
die edge. This pass changes the lane's pins and abstract for both, and gives
the lane's north inputs a hold margin that the top has no room to add. The
lane keeps its frozen outline of 1,092 sites by 454 rows (58.968 x 122.58 um).

Abstract holes
--------------

Each pin's hole in the abstract's obstruction was a minimum spacing wider than
the pin (0.024 um on M4 and M5). The kit's spacing table gives a wire beside a
wide shape 0.072 um on M4 to M6, and the router treats the obstruction as
such a shape, so every wire that reached a pin broke the rule. The abstract
script now widens each hole by the spacing that the layer's table gives a
shape as wide as the die, found by query (0.018 um on M1 to M3, 0.072 um on
M4 to M6). A short check on the written LEF measures the distance from every
pin shape on M4 to M6 to the nearest obstruction on its layer:

::

    previous LEF   M4: nearest obstruction 0.024 um from a pin (cap_data[12]), required 0.072 um
                   642 pin shapes checked, 642 closer than the required spacing
    this pass      M4: nearest obstruction 0.072 um from a pin (cap_data[10]), required 0.072 um
                   M5: nearest obstruction 0.072 um from a pin (dec_uop[0]), required 0.072 um
                   M6: nearest obstruction 0.072 um from a pin (VDD), required 0.072 um
                   642 pin shapes checked, 0 closer than the required spacing

Inset pins
----------

The 304 north and south pins (``dec_*``, ``scan_in``, ``scan_out`` and
``ren_*``) now stand 0.5 um inside the lane's edge, and the abstract's hole
for each of them runs out to the edge. The top's router must then draw a
wire from its port at the die edge to the lane pin, and sign-off extracts
that wire. In the lane a routing blockage covers each pin's track from the
edge to a wide spacing short of the pin, so the lane's own wiring leaves that
track free. A scan of the final DEF found no wire or via of another net on or
within 0.024 um of those tracks.

Three things had to be settled on the way.

* The pins move after the power grid is built. With the pins already inset,
  the grid builder kept its M5 straps clear of them, which cut the straps
  below the pins and left the rails of the first three rows off the grid
  (``Cut off from the main part of net VSS: 2 part(s) with 10 cell ...``).
  Moved afterwards, 35 of the 304 pins fell within the wide spacing of a
  strap and were moved to the nearest free track.
* The last chain's scan pins stood over the macro column, and inset they fell
  on the macro (no access point for ``scan_out[4]``). They now stand a micron
  west of the column.
* With the blockage touching the pin, the router took every pin for a short
  and ended with 1,293 markers (``Violations left: 608 Lef58EolKeepOut on
  M5, 352 Lef58SpacingEndOfLine on M5, 304 Short on M5, 24 Corner Spacing on
  M5, 5 Cut Spacing on V4``). Sign-off's routing item failed on the last five,
  each a one-track jog of the pin's wire with two V4 cuts 0.048 um apart
  (``fail rules/Lef58CutSpacingTable/V4: 5 ... ren_uop[21] at 6.612 0.924 um``).
  The blockage now stops 0.072 um short of the pin, and the lane routes with
  no marker left.

The floorplan check now allows a pin rule an inset and fails on a pin that
stands further in than that. Its bad case holds one south pin 1.5 um inside
the edge.

North hold margin
-----------------

The top has no room for a hold buffer between its ports and the lane's north
pins, and its last runs missed hold at the ``dec_uop`` lane pins by 3.7 ps at
SS and 9.5 ps at FF. The lane's constraints therefore give ``dec_valid``,
``dec_uop`` and, in the shift mode, ``scan_in`` a minimum input delay of
-20 ps, and the flow repairs hold on them with that margin. With the margin
and the inset pins the lane grew from 25,472 to 25,643 standard cells
(3,727.3 to 3,752.2 um2). The worst hold path is now the slot valid's
feed-through from ``dec_valid`` to ``cap_slot_valid``, which carries the same
20 ps and leaves +2.6 ps at FF in sign-off. The flow's own final report reads
that path at -19.0 ps, because it counts the launch and the capture from two
different registers (112.3 and 135.6 ps of clock delay), while sign-off counts
both from the register nearest the mean clock arrival.

Widened outline, reverted
-------------------------

A first run of this pass widened the lane to 1,115 sites (60.21 um) so that
its final utilization would meet the 52% target, and the abstract's holes
were widened there first. It reached 3,720.9 um2 of cells and 51.9%, with
+44.1 ps of setup slack in the flow's final report, and its sign-off passed
the slack, parasitics and routing items but failed electrical on the slew of
17 scan-enable pins (0.3225 ns against 0.32 ns) before it was stopped. The
outline was put back because the strip's 5:1 outline and the lanes' full
height are fixed at RTL freeze. The lane's utilization stays a listed miss.

Results
-------

=============================== ================== ================== ==================
Figure                          Before             Widened (reverted) This pass
=============================== ================== ================== ==================
Outline (um)                    58.968 x 122.58    60.21 x 122.58     58.968 x 122.58
Standard cells                  25,472             25,217             25,643
Cell area, project measure      3,727.3 um2        3,720.9 um2        3,752.2 um2
Utilization, project measure    53.1%              51.9%              53.4%
Setup slack, func, SS           +94.0 ps           not recorded       +76.3 ps
Hold slack, func, FF            +12.4 ps           not recorded       +2.6 ps
Setup slack, shift, SS          +3,894 ps          not recorded       +3,895 ps
Router and DRC markers          0, 0               \-, not run        0, 0
Static drop at the workload     0.36%              not run            0.35%
Power at the workload           3.32 mW            not run            3.31 mW
Nearest obstruction to a pin    0.024 um           0.072 um           0.072 um
North and south pins            at the edge        at the edge        0.5 um inside
=============================== ================== ================== ==================

Slack, drop and power are sign-off's. They rest on the macro's typical-only
timing view and its 0.35 mW power estimate, so they are estimates. The DRC
count of this pass is over the 36 of the lane's 78 windows that the deck drew
(below), and the rest of the die was not checked by it. The
setup slack fell by 17.7 ps on the worst path, from a micro-op macro's read
data (``u_uop_high``) through the tag adders into ``s2_uop``. That path gets
no pin, blockage or constraint from this pass. The lane was synthesized
again because its constraints changed, to the same 20,247 cells, and we read
the loss as the spread of a new placement and tree around the inset pins
and the extra hold buffers. The hold slack is the 20 ps margin's, as above.

The whole sign-off, ``signoff run signoff/lrb_lane.toml -j 4`` on commit
``e0fe763``, passed:

::

    PASS  routing      6 of 6 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 316 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  drc          3 of 3 items passed, 806 s
            note: the deck ran on 36 of the die's 78 windows; --seed draws others
            note: 17168 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 819 s
    SIGNOFF PASS lrb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The static drop map of this run at the workload's power is
``doc/images/lrb_lane_ir.png``, drawn in full red at the lane's share of
3.5 mV (0.5% of 0.7 V).

The lane's utilization (53.4% by the project's measure, against 52%) stays a
listed miss. Not run in this pass: flat timing of the top with the new lane
views, and the top's route to the inset pins, which is the test of the holes
and the inset. The views from placement and from the final layout were both
written one corner a session.

Corner pins, lane metal in the holes, scan_in margin and macro vias
-------------------------------------------------------------------

The top's first route on this abstract stopped in global routing with no
access point for 40 pins. Five lane pins stand within 0.2 um of the lane's
west or east edge (``dec_valid``, ``ren_valid``, ``ren_uop[0]``,
``ren_exit_map[70]`` and ``ren_exit_map[71]``), and for them the abstract
script opened the hole towards the side edge, which was the nearest. M5 is
vertical, so the obstruction still ran between each pin and its north or
south edge, as in these rectangles of the LEF::

    M5  (0, 0, 0.192, 0.428)  (0, 122.152, 0.192, 122.58)  (58.44, 0, 58.968, 0.428)

An inset pin's hole now always runs to the nearer of the north and south
edges. A short check on the written LEF takes every inset pin's column out to
its edge, widened by the layer's minimum spacing, and fails where it meets
the obstruction. On the previous LEF it failed on exactly those five pins
(``FAIL inset pin ren_valid M5: column (48, 0, 72, 584) blocked by (0, 0,
192, 428)``, in nm), and on the new one all 304 inset pins have an open
column.

The top's DRC also found four M4.S.2 pairs at the lanes' inner edge. A top
wire of another net ran into a widened hole up to the lane's edge, where the
lane's own M4 on the next track started 0.036 um inside the edge, against
0.040 um from end to end. The abstract had no shape there, since the hole is
open. The script now reads every wire and via of the final layout, and each
lane shape of another net that reaches into a pin's hole goes into the
obstruction at its own size. It is not bloated, because the router takes an
obstruction wider than 0.024 um as wide metal and would then close the
neighbouring pin's track. A wire that leaves a pin of its own net is left
open, since it can only be reached through that pin. The same check, read
against the final DEF, found 90 lane shapes of other nets in the holes and
all 90 under the obstruction. The previous layout had 70 such shapes, and
its LEF covered none of them.

The top also missed hold at FF into ``u_lane6``'s ``scan_in[31]`` by 4 to
6 ps. The lane's timing views are written from the functional constraints,
where ``scan_in`` still had a minimum input delay of 0, so the lane had not
repaired its scan inputs with the north margin. ``scan_in`` now has the
-20 ps minimum in both modes. The fast view now asks at most 37.4 ps of hold
at a ``scan_in`` pin.

Finally, the top's DRC found M4.W.3 markers in the lane on the M4-to-M5 vias
over the macros' supply bars. The grid builder stretches each via's M4
landing to the bar, 0.096 um or 4 times the minimum width, and the rule
forbids an even multiple. Neither a single cut row nor another cut pitch
changed that, because the landing always filled the bar. After the grid is
built, the 87 vias are now replaced by vias with one row of cuts on a landing
of 0.072 um. The grid check still finds every shape connected. The rule on
its own over the lane's whole GDS (the sign-off deck only reads some windows)
gave 174 markers before and none after, and the other M4, M5 and V4 rules
found no new class.

The lane was synthesized again for the new constraints and rerun from the
floorplan, its views were written one corner a session, and the whole
sign-off, ``signoff run signoff/lrb_lane.toml -j 4``, passed on the result:

::

    PASS  slack        36 of 36 items passed, 162 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  drc          3 of 3 items passed, 815 s
            note: the deck ran on 36 of the die's 78 windows; --seed draws others
            note: 17111 markers lie in 9 rules that stock blocks break too, and are not judged
    SIGNOFF PASS lrb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================== ================== ==================
Figure                          Before             This pass
=============================== ================== ==================
Standard cells                  25,643             25,768
Cell area, project measure      3,752.2 um2        3,753.9 um2
Utilization, project measure    53.4%              53.4%
Setup slack, func, SS           +76.3 ps           +93.8 ps
Hold slack, func, FF            +2.6 ps            +1.7 ps
Setup slack, shift, SS          +3,895 ps          +3,894 ps
Hold slack, shift, FF           not recorded       +13.4 ps
Router and DRC markers          0, 0               0, 0
Static drop at the workload     0.35%              0.35%
M4.W.3 markers, whole GDS       174                0
Inset pins without an open hole 5                  0
Lane shapes open in a hole      70                 0
=============================== ================== ==================

Slack and drop are sign-off's and rest on the macro's typical-only view and
power estimate, so they are estimates. The DRC count is over the 36 of 78
windows that the deck drew, while the M4.W.3 count is over the whole GDS. The worst hold path is still the slot
valid's feed-through from ``dec_valid`` to ``cap_slot_valid``. Not run in
this pass: the top's flow and route on the new abstract, which is the test of
all three abstract fixes, and the layout pictures, which still show the
previous lane.
