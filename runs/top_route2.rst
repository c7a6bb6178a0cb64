Top route with wired lane ports
===============================

The last whole sign-off of the top failed on the nets between the top's
north and south ports and the lane pins. Each such port took its lane pin's
own shape at the die edge, so the 2,432 nets were whole only because the two
shapes touched. They had no wire, and no room for a buffer. From the first
whole run::

   fail SS: 2432 of 54553 loaded nets have no or partial parasitics (unrouted or open?): dec_uop[0], ...
   fail hold/func/FF: -0.009455 ns (at least 0), dec_uop[278] to u_lane3/dec_uop[2]; 224 of 10707 endpoints miss

The lane now sets its north and south pins 0.5 um inside its edge and leaves
a hole in its abstract from each pin out to the edge. The top puts each port
on the die edge straight above or below its pin, on the pin's M5 track, and
the router draws the stub between them. These nets still get no buffer,
since the stub lies over the lane. The lane's north inputs instead carry
20 ps of hold margin in the lane's own constraints.

Port bands, tried and dropped
-----------------------------

We first tried a band of eight standard-cell rows (2.16 um) between the die
edge and the lanes, north and south, with one buffer per lane-facing port in
it. This needs a die of 634.50 x 126.90 um, with the lanes 2.16 um off the
die edge. It was placed on a trial abstract of a 60.21 um lane:

============================= ===========
Figure                        Band trial
============================= ===========
Cells at placement            56,507
Utilization                   57.1%
Setup at placement            +65.7 ps
Hold at placement             -9.6 ps
Band buffers                  2,392 + 40
Worst corridor cross-section  55.6%
============================= ===========

The detailed placer keeps cells out of soft blockages, so the bands' own
blockages pushed 744 of the buffers into the channels until they were
removed ahead of legalization. Hold figures on that trial mean little,
since the placed lane's views carry no clock tree. The bands were dropped
because the outline is fixed at RTL freeze and the lanes must stand at full
height.

Corridor
--------

The corridor is now read from the lane abstract's M6 obstruction, as its
widest gap. It runs from 36.24 to 86.24 um. The top had computed it from
mid-height on its own 0.064 um grid, which put it at 36.288 um, 48 nm above
the lane's. The top's west and east pins, channel fences and M6 grid
steering follow it. The corridor report reads 62.9% at the worst lane cross
section, against 75%.

Route
-----

The committed abstract stops global routing at 40 pins::

   [ERROR DRT-0073] No access point for u_lane0/dec_valid (lrb_lane). 40 pins have none
   (lrb_lane/dec_valid, ren_exit_map[70], ren_exit_map[71], ren_uop[0], ren_valid, FN and N: 4 each)

These five pins lie within 0.2 um of the lane's west or east edge. Their M5
holes run sideways to that edge (M5 is vertical), while above or below the
pin the obstruction still reaches the north or south edge. The run below
therefore used a copy of the abstract with those three corner rectangles
opened toward the north and south edges. The committed flow routes once the
abstract opens them so.

============ ======== ======= ========= ======== ========= ========== ========
Stage        Cells    Util.   WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC
============ ======== ======= ========= ======== ========= ========== ========
placement    52,581   66.7%   +118.2    0        -12.3     \-         \-
clock tree   53,056   67.1%   +86.7     0        -0.6      \-         \-
global route 60,064   71.1%   +22.9     0        -23.6     0          \-
route        60,065   71.1%   +108.8    0        -1.9      0          0
============ ======== ======= ========= ======== ========= ========== ========

Cells are standard cells without fill, and slack is the flow's own at the
slow corner (hold at the fast one). DRC is the detailed router's count, since
the sign-off deck did not run on this layout. The global route's repair added 6,374
buffers and 427 hold buffers, and the second slew repair (below) 554
buffers. After detailed routing, all 2,432 ports stood on the die edge with
a wire to their lane pins, which the flow now checks. The hold miss left is
``scan_in[31]`` into ``u_lane6``, whose lane pin has no margin in the lane's
views (see below).

Lane clocks
-----------

The lane clocks are still needed. Without them, lanes 0, 6 and 7 missed hold
into the lane after the clock tree (-5.0, -5.1 and -13.2 ps on the
placement's wires), while their outputs had 34 to 40 ps to spare. Two
changes came out of this pass:

* The first layout hung lane 7 from the root of the tree, 270 um away, and
  sign-off read 326 ps of slew at the new buffer against 320. That buffer
  now stands halfway, in the nearest channel or the top region, so it
  splits the wire.
* After routing, the trim counted its delay buffers as the slack difference
  over 35 ps, rounded. A lane at +20.5 ps in and +0.7 ps out then got a
  buffer that left its inputs at -1.5 ps. It now adds a buffer only when
  the smaller of the two slacks grows.

============ ====================== ========================= ===============
Lane         After the tree         After routing             Delay buffers
============ ====================== ========================= ===============
u_lane0      +9.6 / +16.5           +27.0 / -8.6              1
u_lane1      +12.5 / +19.6          +21.0 / +5.3              0
u_lane2      +17.2 / +15.1          +22.4 / +3.9              0
u_lane3      +19.1 / +17.4          +24.3 / +6.1              0
u_lane4      +17.9 / +18.4          +23.2 / +7.0              0
u_lane5      +12.0 / +19.8          +22.5 / +3.9              0
u_lane6      +9.9 / +13.4           +5.8 / +10.2              0
u_lane7      +5.9 / +14.9           +16.4 / +1.2              0
============ ====================== ========================= ===============

(hold into the lane / out of it, ps, fast corner, the flow's own timer.)

The hold miss that is left sits at the lanes' ``scan_in`` pins, which ask
75 ps of hold in the lane's fast view. The lane's constraints give
``scan_in`` its 20 ps of margin only in the shift mode, while its views
carry the functional mode's constraints, so the margin does not reach the
top.

Slew after the global route
---------------------------

The first sign-off of this layout found 41 scan flops of ``u_allocator``
at 342 ps of slew on ``scan_en`` against 320, behind a BUFx2 that the
global route's timing repair had added. The flow times the functional mode,
where case analysis holds ``scan_en`` at 0, and the timer then gives that
net a slew of 20 ps, so no repair saw it. The flow now repairs slew once
more after the global route's timing repair, with the case analysis on
``scan_en`` and ``test_mode`` lifted and 10% to spare, and then repairs
timing again. Without that last timing repair the new buffers cost about
40 ps of setup (+54.7 to +13.8 ps).

Layout markers
--------------

The 96 ``M4.W.3`` markers of the last sign-off are not in the top's grid.
They lie in the lane's own cell, on the lane grid's M4 to M5 vias over the
macros' supply bars (``via4_5_216_96``). The via's M4 landing is 0.096 um
high, four times the minimum width, and so is the bar of the macro's LEF,
which sign-off draws for the empty macro. The top's own stacks
(``VIA45_1_2_58_58``) show none. A run of the kit's two M4 rules over the
whole merged GDS of the new layout found that via cell again, and nothing of
the top's grid.

The same run found four ``M4.S.2`` pairs, all where a top wire ends at a
lane's inner edge next to a pin (x = 132.8, 196.8, 352.1 and 480.4 um).
The lane's own metal on that track starts 0.036 um inside the edge, under
the widened hole, where the kit wants 0.040 um. The old markers were of the
same kind, so they recur until the abstract keeps its obstruction over lane
metal that near the edge, or the lane keeps its metal back from it.

Sign-off
--------

The fast groups ran on this layout with a private copy of the
configuration that names the patched abstract:

.. list-table::
   :header-rows: 1

   * - Check
     - Last whole run
     - This layout
   * - parasitics
     - 2,432 nets without parasitics
     - pass (the pending row now has nothing under it)
   * - routing
     - 4,114 M4 spacing, 65 end-of-line, 54 short markers
     - pass (the pending row now has nothing under it)
   * - electrical
     - 2,432 ports without a buffer
     - the same 2,432 ports, open under their pending row
   * - electrical, slew
     - pass
     - pass, after 342 ps on ``scan_en`` in the first try
   * - slack
     - hold -3.7 ps (SS), 16 endpoints
     - setup +117.3 ps; hold +36.4 ps at SS, -4.0 ps at FF from ``scan_in[31]`` into ``u_lane6``, 4 endpoints by 5.8 ps in all
   * - ir
     - feed points off the nets' wires, then 0.67%
     - pass, 0.65% (4.55 mV) at the unchanged feed points
   * - placement, structure, equiv, grid, macros
     - structure and equiv failed on ``scan_out[40]``, since mended
     - pass

The ``parasitics`` and ``routing`` groups fail only because their pending
rows no longer have anything under them. The layout in
``build/lrb_top/results`` is this one.

Not run
-------

The route with the committed abstract, which its corner holes stop, so no
layout of the committed flow exists yet. The whole sign-off and its ``drc``
group were not run, and the two M4 rules above are the only layout rules
checked on this layout. The figures rest on the lane's views, which are an
abstract of its routed layout.
