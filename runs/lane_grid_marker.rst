Lane grid marker V5.M5.EN.1
===========================

The drc group at seed 57 found one marker in the lane, in every copy and
already in release 1.0 (run record *DRC window coverage of releases 1.1 to
1.3*, section Release 1.1)::

    fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (7.36, 2.67) in lrb_lane; stock blocks have none

It sits on a 24 nm M5 VSS strap between the south pins ``ren_uop[23]``
(x = 7.212 um) and ``ren_uop[24]`` (x = 7.500 um), which runs from the die
edge up to the southernmost M6 strap. Its via to that strap has a 24 by
288 nm cut, as wide as the strap, so M5 encloses the cut on no side.

Cause
-----

The 201 south pins stand at the die edge, 288 nm apart on M5, while the grid
is built, and the pin inset moves them 0.5 um inward only afterwards. The
grid builder keeps every M5 strap a wide-metal spacing (72 nm) clear of a pin,
so each of the eleven VSS straps was cut above the pins and began at the rail
at y = 0.54 um. Every via from the straps to the VSS rail along the south edge
(y = 0, half of it below the die) failed, and that rail was cut off from the
grid with all of row 0's cells on it. The builder then built the grid again
with an extra strap for the cut-off rail. It placed it in the gap between
two pins and narrowed it to the M5 minimum width to keep the spacing. That
strap and a single-cut via stack at each VSS rail up to y = 2.7 um were the
only feed of the edge rail. Seen in the release 1.1 grid stage, the eleven
VSS straps start at y = 0.528 um and the narrow one at y = -0.023 um::

    + ROUTED M5 24 + SHAPE STRIPE ( 7356 -23 ) ( 7356 2812 )
    NEW M5 0 + SHAPE STRIPE ( 7356 2668 ) via5_6_24_288_1_1_58_322

The north edge has the same rail, but its pins leave gaps over five of the
VSS straps, which reach it.

Fix in the grid script
----------------------

``flow/lrb_lane/pdn.tcl`` takes the south pins' shapes off before the grid is
built, and ``flow/lrb_lane/pdn_done.tcl`` puts them back before the pin
inset. The eleven VSS straps then run down to the edge rail and meet it with
the same via stack as every other rail, and no strap is added. Nothing else of
the grid moves. In a build from the current RTL at commit ``b13bed9`` the
grid stage differs from release 1.1 only in the VSS straps' south ends and the
missing narrow strap, the grid stage reports no cut-off rail, and the pins and
routing blockages after the inset, and the pins of the final layout, are
exactly those of release 1.1. Like the north ends of the straps, the south
ends now reach 12 nm past the die edge to enclose the rail's via.

The floorplan check (``make lrb_lane-ci``) now holds every M5 and M6 supply
wire to the width of the straps (0.216 and 0.288 um). On the release 1.1
database at global placement it fails with the one fault, and on the build
from the current RTL it passes::

    FAULT: VSS wire on M5 0.024 um wide at (7.344, -0.023), narrower than 0.216
    lrb_lane 3_3_place_gp: 1 floorplan faults

    lrb_lane 3_3_place_gp: floorplan rules hold

Fix in metal
------------

Release 1.2 keeps release 1.1's base layers, so the narrow strap stays,
because it is still the edge rail's only feed. Taking it out cut the edge rail
and its 56 cells (fill included) off VSS in a trial. ``flow/lrb_lane/eco.tcl``
replaces only its via to M6 with the kit's default M5 to M6 via (VIA56), whose
24 by 32 nm cut lies inside both the narrow strap and the M6 strap, with M5
reaching 128 nm past the cut to the north and further to the south. The script
finds the strap as the one M5 supply wire narrower than the straps, checks
that it is VSS, lies between ``ren_uop[23]`` and ``ren_uop[24]`` and reaches
the south edge, and finds exactly one unenclosed M5 to M6 via on it. Any other
count stops it. It then checks that VDD and VSS are each in one piece and
writes the database.

The script reads ``ECO_BASE_ODB`` and writes ``ECO_OUT_ODB``. On a copy of
the release 1.1 routed database the DEF written before and after differs in
that one via alone. The GDS merged from that DEF differs from release 1.1's
on V5 alone, where the cut shrinks from 2.524 to 2.812 um to 2.652 to 2.684 um
in y. Run again on its own output, or on a grid built by the fixed script,
the script stops because it finds no such via or no narrow strap.

Results
-------

=================================== ================ ================== ==================
Figure                              Release 1.1      From RTL, b13bed9  Metal fix on 1.1
=================================== ================ ================== ==================
M5 supply wires under 0.216 um      1 (VSS, 24 nm)   0                  1 (kept)
VSS straps on the south edge rail   0 of 11          11 of 11           0 of 11
V5 cut at (7.356, 2.668) um         24 x 288 nm      none               24 x 32 nm
Static drop VDD, VSS                0.411%, 0.417%   0.401%, 0.400%     0.411%, 0.417%
drc group, seed 57: judged markers  1                0                  0
drc group, seed 57: stock markers   18,954           19,151             18,954
=================================== ================ ================== ==================

The change in metal leaves the drop exactly as it was, and the deck at seed 57,
which draws the same 36 windows as before, finds nothing in the south-west
corner but the stock rules' markers::

    PASS  drc          3 of 3 items passed, 943 s
            note: 18954 markers lie in 11 rules that stock blocks break too, and are not judged

Both sign-off runs on the change in metal used a copy of the lane's
sign-off configuration that named the patched DEF and GDS, and ran the drc
group and, apart, the grid and ir groups. The build from RTL ran the same
groups with the lane's own configuration. It ran with two threads rather
than the flow's four, so its placement and routing are not those of a
standard build, and its figures compare in kind only (worst setup +37.7 ps,
3,615.9 um2 of cells, no router violation). Its worst drop is at mid-height,
like release 1.1's, where the change does not reach.

Not run: the other sign-off groups on either layout, the seeds other than 57,
and the top's deck over the lanes. Release 1.2 builds the lane by the change
in metal on release 1.1's database, so the grid script's fix takes effect
only in a build from the RTL (continuous integration and any later base
layers).
