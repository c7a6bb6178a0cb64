Spare cells in the lane, and its placement density
===================================================

Release 1.0 left the lane at 3,644.3 um2 of cells, 51.9% of its free core,
8 um2 under the 52% target. Each spare cluster takes 2.07 um2, and the
specification asks for at least four clusters a lane, so the spares alone
would have used all of that room. The first layouts with spares showed more
than that. Every change to the placement moved the area of repair and hold
buffers by up to 7 um2 either way, and the lane came out at 52.1 to 52.3%
with four to six clusters.

Cause. We split the area by class (``make lrb_lane-area``) for each trial.
Logic and scan flops barely move, since synthesis is already at its smallest
(the longer searches, ``max`` effort, four tries or the area goal, gave 3,126.9
to 3,129.1 um2 against 3,129.1). The repair that recovers power has nothing to
take either, because most cells already have the smallest drive that the flow
allows. The movement was in the cells that the layout adds, and those follow
wire length. At a placement density of 0.55 the placer spread the lane's
logic over nearly the whole core, and the clock tree, the slew repair and the
hold strings were all longer for it.

Change (flow/lrb_lane/config.mk). ``PLACE_DENSITY`` goes from 0.55 to 0.70,
and the lane takes eight clusters on a 2 by 4 grid. The hold and setup
margins stay as they were (15 and 20 ps).

========================= ==================== ===================
Class (um2, final)        Density 0.55, 6 cl.  Density 0.70, 8 cl.
========================= ==================== ===================
logic (with spares)       2,957.9              2,962.9
scan flops                355.9                356.1
taps                      39.8                 39.8
port buffers              42.8                 44.0
slew and load repair      89.2                 96.7
clock tree                61.5                 53.7
hold buffers              99.6                 79.9
setup repair              16.2                 0.0
total                     3,663.1              3,633.1
utilization               52.2%                51.7%
========================= ==================== ===================

The trials that led there, each a whole lane layout with the area table of
its final database (cl. is clusters, margins in ps):

=========================================================== ============ ===========
Trial                                                       Cell area    Utilization
=========================================================== ============ ===========
6 cl., density 0.55                                         3,663.1      52.2%
6 cl., 0.55, power recovery after the tree (23 cells sized) 3,660.7      52.1%
6 cl., 0.55, HB delay cells for hold after global route     3,660.0      52.1%
4 cl., 0.55                                                 3,670.2      52.3%
4 cl., 0.55, hold repaired only after global route          3,659.3      52.1%
4 cl., 0.55, hold margin 10                                 3,644.7      51.9%
4 cl., 0.50, hold margin 10                                 3,667.0      52.2%
4 cl., 0.60, hold margin 10                                 3,633.2      51.7%
4 cl., 0.70, hold margin 10                                 3,616.8      51.5%
4 cl., 0.65                                                 3,656.7      52.1%
4 cl., 0.70                                                 3,626.6      51.6%
4 cl., 0.75                                                 3,633.0      51.7%
6 cl., 0.70                                                 3,613.2      51.4%
8 cl., 0.60                                                 3,653.9      52.0%
8 cl., 0.65                                                 3,643.5      51.9%
8 cl., 0.70 (kept)                                          3,633.1      51.7%
=========================================================== ============ ===========

A smaller hold margin would also have saved area, but it gives away the
picoseconds that flat timing of the whole design takes from hold inside a
lane, so it was not kept. Density above 0.70 gave nothing more.

The denser lane is harder to route. Global routing ends with 50 gcell edges
over their adjusted capacity by 52 tracks (release 1.0: 14 edges by 14
tracks), all of them with tracks left for detailed routing, which finishes
with no violation. The worst spot is
just below the corridor band, at (34.2, 37.6) um.

Partial sign-off of the final lane (``signoff run --only
slack,electrical,clocks,power``): setup +81.3 ps and hold +7.9 ps (1.0: +80.0
and +4.5), power 3.26 mW (1.0: 3.31), all four groups passed. The eight
clusters are 128 cells and 16.6 um2, every standard cell has a spare of each
function within 22.2 um, and the lane's utilization with them is 51.7%. The
figures of the whole sign-off are in the release 1.1 record.
