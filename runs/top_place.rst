Top placement on the 5:1 outline
================================

The lane became 1,092 sites by 454 rows (58.968 x 122.58 um), and the strip
keeps its 5:1 shape by widening the top region instead of the lanes. The
floorplan script now takes the strip length as five lane heights on the site
grid and gives the top region what the lanes and the 70 um of channels leave.
It prints the derivation (``2_1_floorplan.log``)::

   Strip 612.900 um = 5 x 122.580 um lane height, 11350 sites of 0.054 um
   Top region 71.156 um = 612.900 - 8 x 58.968 lane width - 70 um of channels
   top      x  270.712 to  342.080 um

The lanes snap to the first site that puts their M5 pins on the top's tracks,
so the top region comes out at 71.37 um. The bump rows are recentred at
y = 36.29 and 86.29 um, 25 um either side of mid-height, and the corridor band
runs from 36.288 to 86.288 um.

East-edge registers
-------------------

On the old outline the worst path ran from the east-edge registers to
``u_control``, with about 576 ps of wire from the east channel before 22
levels of recovery logic. The ``bru_*`` inputs arrive 690 ps into the cycle, so
their registers must stay within about 150 um of the east pins, while the
path onward needs about 765 ps for its logic. We moved the registers into the
5 um channel between ``u_lane5`` and ``u_lane6`` (x = 474.98 to 480.38 um),
which is 133 um from the east edge and 133 um from the top region, so the two
halves of the trip share the wire.

The first placement on the new outline missed by 561 ps all the same. The
registers were in the channel, but synthesis names only the registers after
their module, so the AND gates that apply the reset to the three valid bits
were free and followed the reset net into the top region. The branch unit's
wire went there and back::

   bru_valid (in)                      x 612.2   690.0
   _61591_/Y (AND2x6_ASAP7_75t_SL)      x 342.3  1438.7
   u_east_edge.e0_valid$_SDFF_PP0_/D    x 475.6  1730.4   slack -561.4

The same run showed two further faults. The broadcast chains had marked their
root nets as untouchable, and some of those nets also feed the top's own cells
(219 loads on the synchronized reset, 30 to 80 on each pool mask bit), which
the repair then could not buffer. And the placement step repairs only slew, so
long inputs such as ``dec_valid[7]`` crossed four lanes on small buffers spaced
for slew (600 ps from the pin to the top region, slack -412 ps).

The fixes, all in the top's flow:

* The sole driver of each east-edge register's D pin joins the channel fence
  with the register.
* A broadcast net with more than four loads of its own gets a root repeater
  that drives the chains, and the net itself stays free for repair.
* A setup repair runs after the placement step's design repair, before
  legalization.
* Placement estimates take M6's resistance for signal wires, since the top's
  long wires run on M6 in the corridor and M7 in the channels.
* The broadcast fences cover only the part of each channel that faces the
  corridor, with soft blockages above and below it. Filling the whole channel,
  the global placer had put 146 repeaters and the east-edge cells below the
  corridor, and global routing could not bring 356 nets back up the 5 um
  channel (176% at x = 480, y = 26 um).

Results
-------

Slow corner, functional mode, from ``3_place.figures.txt``:

============================================= ======== ======= ========= ========== ========= ========
Run                                           Cells    Util.   WNS (ps)  TNS (ps)   Hold (ps) Corridor
============================================= ======== ======= ========= ========== ========= ========
old outline (592.758 x 118.53, 35 um top)     51,535   90.2%   -171.2    -13,621.5  -11.5     62.5%
new outline, east-edge cells as placed        55,515   66.7%   -561.4    -13,042.5  -11.7     \-
new outline with the fixes                    52,986   65.9%   +158.2    0          -7.8      62.3%
============================================= ======== ======= ========= ========== ========= ========

Before its setup repair, the fixed run read -126 ps over 642 endpoints; the
repair took it to +72 ps, and legalization left it better. Utilization is the
standard-cell area over the top region, the channels and the lane channels
(17,303 um2 of core less the lanes).

The interfaces that set the outline (``3_place.top_paths.txt``, lanes on their
views of the same hour)::

   bru_* to u_east_edge                            183.8 ps
   u_east_edge to the top region                   196.3 ps
   u_lane0 cap_data to u_control                   361.9 ps

Lane 0's ``cap_data`` now leaves a register in the lane, which took that path
from -81 ps on the old outline to +362 ps.

The corridor report (``3_place.corridor.txt``) finds the widest section over
lane 3 at 62.3% of the 775 M6 tracks and over lane 4 at 60.9%, against the 75%
limit, so the capture buses keep their single beat.

Open points
-----------

The lane abstract of this run leaves its M4 and M5 obstructions 0.024 um from
the pins. The kit spaces a wide shape 0.072 um from a wire, and the router
takes every obstruction as wide, so no lane pin had an access point at global
route. The placement and routing here used a copy of the abstract with the
holes widened to 0.072 um. The ports that meet a lane pin now take that pin's
shape and their nets are kept from repair, since the lane's obstructions leave
no room for a wire there.
