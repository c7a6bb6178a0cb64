Top at the faster grade
=======================

Release 1.2's top timed at 1,066.6 ps missed setup by 109.4 ps, mostly inside
the control logic (run record *Release 1.2 layouts timed at 937.5 MHz*). Built again
from the same RTL with the func938 constraints as the flow's default mode,
the top met setup in the flow's first build, with SLVT cells on the long
cones. Four builds, each judged by sign-off's slack, clocks and electrical
groups, settled the rest. Each took 5 to 24 minutes from synthesis to GDS.

First build
-----------

The flow as in 1.2, with the new constraints (``b7140fa``). The flow's own
final report gave setup +26.5 ps and 10.9% SLVT cells. Sign-off met setup in
func and func938 and failed in two places::

    fail hold/func938/SS: -0.006738 ns (at least 0), dec_valid[2] to u_lane2/dec_valid; 1 of 10709 endpoints miss
    fail setup/shift/SS: -0.10714 ns (at least 0), hresetn to u_ahb_slave.ahb_hrdata[5]$_SDFFE_PP0P_/D; 32 of 10709 endpoints miss

The hold miss is the north input into lane 2, which has no room for a hold
buffer at the top. The trim after routing measured that lane at -9.9 ps into
it and +33.5 ps out of it, after routing had moved its clock some 22 ps later
than placement's estimate, but the trim can only add delay to a lane's
clock. The shift miss is the reset synchronizers' test-mode bypass, which
takes ``hresetn`` and ``rst_n`` straight to every register's reset in shift
mode. That path is now bounded at 1,066.6 ps in every mode, and the flow never
timed it, since its default mode held ``test_mode`` at 0.

Fixes:

- The top's SDC leaves ``test_mode`` free when the flow reads it, so the
  flow's repairs see the bypass. Sign-off and the hand-off name their mode
  and still hold it by case analysis.
- The lane clock trim after routing can also take delay buffers out of a
  lane's clock hang, when the inputs miss hold more than the outputs.

Second and third builds
-----------------------

With ``test_mode`` free alone, the flow also repaired hold on ``test_mode``'s
own paths (input delay 0 at the minimum), with 1,411 hold buffers at global
route where 1.1 had 693. Global route was left with 1,323 gcell edges over
capacity (1.1 had 637), and detailed routing ended with 11 violations and
shorts, which extraction refused (RCX-0577). We stopped it there.
``test_mode`` is static in every mode, so the flow now takes none of its own
paths (``set_false_path -from test_mode`` in the flow's reading only).

The third build routed, and the trim took one of two delay buffers out of
lane 5's hang and one of three out of lane 6's, and then stopped on a cell
that it had destroyed and still held in its list of locked cells. The
removal now runs before the cells are locked, and each removal must gain at
least 5 ps, since it routes the clock pin's net again (lane 6's gained
0.4 ps).

Fourth build
------------

At ``bf076ee`` the top took 7.4 minutes. Global route left 64 gcell edges
over capacity, with free tracks in each, and detailed routing ended clean.
After routing every lane clock stood at 12.0 to 25.3 ps of hold into the lane
and 12.7 to 21.8 ps out of it, so the trim changed nothing. Sign-off's slack
group passed all 63 items:

========= ================ ================ ===============
Mode      Setup SS (ps)    Hold SS (ps)     Hold FF (ps)
========= ================ ================ ===============
func      +166.8           +6.9             +0.9
func938   +28.3            +6.9             +0.9
shift     +140.3           +6.9             +0.9
========= ================ ================ ===============

The worst hold at FF is inside the top, from ``cmd_load_beat`` to the capture
``word`` register, a path whose setup is among the faster grade's longest,
so hold repair left it at the margin's edge. The same layout, built again
from a clean checkout, is the release (run record *Release 1.3*).

============================ =============== =============== ===============
Figure (flow's final report) Release 1.1     First build     Fourth build
============================ =============== =============== ===============
standard cells               61,645          63,547          61,966
cell area (um2)              12,480.9        12,553.7        12,440.1
utilization                  72.1%           72.6%           71.9%
RVT / LVT / SLVT             89.8/7.0/3.2%   75.2/13.9/10.9% 83.9/10.5/5.5%
============================ =============== =============== ===============
