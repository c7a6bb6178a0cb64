Release 1.4
===========

Release 1.4 is commit ``1c6dda4``. It measures power and IR at the peak, the
steady state of the first replay session, and takes power back at 937.5 MHz
with clock gates in five units (run records *Power at the peak, release 1.3*
and *Power recovery at 937.5 MHz, release 1.4*), in 1.3's outline, lane
outline, pins, bump pads, port list and cycle behaviour. One layout is signed
off in ``func``, ``func938`` and ``shift``. Review rows R40 to R45 cover the
plan's findings for it. A new clone with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, and ``make handoff`` and
``signoff run --release`` on each level followed on that build, each with its
own output folder.

The first clean run, of ``079df81``, was stopped during its top sign-off,
since the flow still gave the fabric chain's scan ports the core's shares in
``func938``. ``1c6dda4`` gives them the fabric's, as sign-off does, and a new
clone of it ran ``make signoff``. Its lane passed, and its top sign-off
stopped at once with ``SIGNOFF ERROR: ... holds files that signoff did not
write``: processes of the stopped run had written tracebacks into the new
build folder, which had the old one's path. The project's scripts then
failed for want of the top's run. The stray folder was moved aside, and the
rest of ``make signoff`` was run in the same clone as it runs it
(``make signoff-lrb_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, then
``make checks``), with the flow's results of the same commit already there.
The lane's sign-off of that clone is the one given below.

Releases 1.0 to 1.3 stay buildable from their own commits (runs/release.rst,
runs/release_1_1.rst, runs/release_1_2.rst, runs/release_1_3.rst).

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 28 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed, 17 min              yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 29 passed, 81 min              no
``make handoff``                       46 files, all listed views written, 19 min 30 s  \-
====================================== ================================================ ====================

The lane's sign-off took 17 minutes (13:44 to 14:01), the top's 75 minutes
(14:08 to 15:23), and the scripts a minute more. The run did not have the
machine to itself: DRC draws of the lane and mutant draws ran beside the
lane's sign-off, and four DRC draws of the top of a development build beside
the top's for its first 50 minutes, until they were stopped. Those draws took
free space on the disk down to 35 GB; the run never stopped for it. The
hand-off had nothing else beside it, and the release runs only the drawing
of the levels' IR maps and of the corridor picture in the same clone (a few
minutes, with no large files). Each level's run
checked all three modes and its ``goals``, the power goal among them::

    PASS  goals        2 of 2 items passed
        power_mw: 3.517 (at most 4.37)
    PASS  goals        4 of 4 items passed
        power_mw: 33.734 (at most 41.26)

The release runs also passed ``record``, which compared the figures that the
clean run recorded (the lane's 17 items and the top's 18 all held), and
``goals`` again. The top's release run fails on the port-buffer item alone,
which a release does not admit as open::

    SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the SDC of both levels in ``func``, ``func938`` and
``shift`` at each corner, the strip's IR maps at 1.25 times the peak, and
saved 1.4's routed databases (``make eco-base``).

The top's one open item is again the port-buffer row that stands in
signoff/pending with a 'tool:' reason. It was read again on this layout and
is still true::

    OPEN  electrical   18 of 19 items passed
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

Wendover-LRB is therefore still not signed off: the lane is, in all three
modes, and the top is not, and the strip is handed over from this routed
layout with that item open.

Power and IR excerpts
---------------------

From the two sign-off reports (``power`` and ``ir`` checks)::

    lrb_lane  PASS  power  annotated 100 % (at least 95), of 95322 pins
                           3.517 mW on the run +test=workload +period_ns=1.0666, mode func938, corner TT
              note: activity is counted from 889.5 to 954.5 ns of the run's 1137.5
    lrb_lane  PASS  ir     drop/VDD 0.36971 % (at most 0.9), 2.59 mV at _19833_ (30.078, 60.75)
                           drop/VSS 0.39186 % (at most 0.9), 2.74 mV at _19833_ (30.078, 61.02)
    lrb_top   PASS  power  annotated 100 % (at least 95), of 212346 pins
                           33.73 mW on the run +test=workload +period_ns=1.0666, mode func938, corner TT
              note: each lrb_lane counts with the 3.517 mW of its own run
    lrb_top   PASS  ir     drop/VDD 0.87743 % (at most 1.5), 6.14 mV at clkbuf_2_1__f_clk (413.856, 62.91)
                           drop/VSS 0.88414 % (at most 1.5), 6.19 mV at broadcast_4_cmd_base_1 (323.136, 0)

Figures, release 1.4 against release 1.3
----------------------------------------

Release 1.3's figures come from its clean run at ``d25ac7b``, its power and IR
both as the run average that 1.3 judged and at the peak (run record *Power at
the peak, release 1.3*, its layouts measured again). Slack is in ps, at SS for
setup and at the worse corner for hold, from the sign-off reports.

================================= ======================== ======================== ========================
Figure                            1.3                      1.4 ``func``             1.4 ``func938``
================================= ======================== ======================== ========================
lane setup                        +94.0, +72.9 (func938)   +93.4                    +64.4
lane hold (FF)                    +2.6                     +3.0                     +3.0
lane shift setup, hold            +3,894, +9.6             +3,893, +8.9             \-
top setup                         +166.8, +28.3 (func938)  +141.1                   +17.9
top hold SS, FF                   +6.9, +0.9               +30.2, +8.9              +30.2, +8.9
top shift setup, hold             +140.3, +0.9             +235.8, +8.9             \-
flat setup SS, hold FF            +165/+25 (func938), +1   +137, +8                 +14, +8
flat shift setup, hold            +141, +1                 +236, +8                 \-
lane power, run average           3.86 mW                  \-                       \-
lane power, peak                  4.863 mW                 3.00 mW (estimate)       3.517 mW (goal 4.37)
strip power, run average          37.03 mW                 \-                       \-
strip power, peak                 45.848 mW                28.8 mW (estimate)       33.734 mW (goal 41.26)
lane leakage (TT)                 0.013 mW                 0.008 mW                 0.008 mW
top's own leakage (TT)            0.093 mW                 0.145 mW                 0.145 mW
IR lane VDD, VSS (average)        0.484%, 0.480%           \-                       \-
IR lane VDD, VSS (peak)           0.629%, 0.619%           \-                       0.370%, 0.392% (0.9%)
IR top VDD, VSS (average)         0.797%, 0.766%           \-                       \-
IR top VDD, VSS (peak)            0.830%, 0.891%           \-                       0.877%, 0.884% (1.5%)
================================= ======================== ======================== ========================

Power and IR are judged in ``func938`` only, at the peak. The ``func`` power
of 1.4 is that run's dynamic power scaled by 800/937.5 with its leakage, an
estimate. The top's drop at the peak moved little (0.830% and 0.891% to
0.877% and 0.884%) while the strip's power fell by 26%. Why was not traced.

=================================== ======================== ========================
Figure                              1.3                      1.4
=================================== ======================== ========================
lane synthesis cells                19,838                   18,934
top synthesis cells                 32,761                   33,848
cells over both levels              191,402                  185,257
lane placed cells                   22,625                   21,546
top placed cells                    53,086                   53,712
lane utilization (project's script) 51.8% (3,639.7 um2)      50.8% (3,569.4 um2)
SLVT lane, top, overall             2.1%, 6.4%, 3.0%         0.9%, 12.7%, 3.7%
top timed endpoints, excepted       37,270, 3,756            37,537, 3,886
lane timed endpoints                30,528                   30,720
stock DRC markers lane, top         19,705, 306,068          19,572, 305,484
spares lane, top (used)             128, 960 (0, 0)          128, 960 (0, 0)
spare distance lane, top            22.0, 17.8 um            22.0, 17.6 um
longest scan chain                  1,025                    1,025
clock gates lane, top (own)         12, 4                    76, 93
mutants lane (all, control)         100%, 95%                100%, 90%
mutants top (all, control)          90%, 85%                 93.3%, 85%
coverage lane, top (lines/branches) 100/100, 98.7/98.0       100/100, 98.8/98.0
=================================== ======================== ========================

The draws at seeds 7 and 11 are in run record *RTL freeze* (lane 90/85 and
90/90, top 90/90 and 90/90).

Clock insertion
---------------

From the port-clock script in ``make checks`` (mean of the registers, ps from
the clock pin), on 1.3's final layouts and on this run:

=========================================== ========== ========== ========== ==========
Figure                                      1.3 SS     1.4 SS     1.3 FF     1.4 FF
=========================================== ========== ========== ========== ==========
``clk`` to the top's registers              515.7      431.9      286.1      239.8
``clk`` to the lanes' clock pins            297.3      219.4      163.1      127.4
lane clock pin to the lane's registers      229.0      231.9      121.5      121.8
``hclk`` to the fabric registers            271.9      260.7      166.2      155.1
=========================================== ========== ========== ========== ==========

The lane kept its insertion. The top's registers see the clock 83.8 ps
earlier at SS, over the script's bound of 62.5 ps, so review row R43 is not
met at SS (run record *Power recovery at 937.5 MHz*).

Strip IR
--------

``make handoff`` scales both sign-off runs' drop by 1.25 and adds each lane's
drop at its place in the top (``ir_summary.txt``)::

    rail  level     worst mV       %  limit %  at
    VDD   strip        7.677   1.097    3.000  FILLER_233_7664 (413.910, 62.910)
    VDD   top          7.677   1.097    1.875  FILLER_233_7664 (413.910, 62.910)
    VDD   lane         3.235   0.462    1.125  _19833_ (30.078, 60.750)
    VDD   bound       10.912   1.559    3.000  top worst plus lane worst
    VSS   strip        7.736   1.105    3.000  broadcast_4_cmd_base_1 (323.136, 0.000)
    VSS   top          7.736   1.105    1.875  broadcast_4_cmd_base_1 (323.136, 0.000)
    VSS   lane         3.429   0.490    1.125  _19833_ (30.078, 61.020)
    VSS   bound       11.165   1.595    3.000  top worst plus lane worst

Release 1.3 at its peak read 1.315% and 1.266% on the same maps, and 1.027%
and 0.996% at its run average. The strip's worst points now lie in the top's
own logic (the channel between lanes 4 and 5, and the broadcast buffers at
the top region's south edge), not in a lane. The maps are
doc/images/strip_ir_vdd.png and strip_ir_vss.png, and 1.3's at its peak
strip_ir_vdd_peak_1_3.png and strip_ir_vss_peak_1_3.png.

DRC windows
-----------

Every lane window was checked in ten draws with no marker (run record *DRC
window coverage of releases 1.1 to 1.3*, section Release 1.4). Four top
draws on this run's top, side by side after the release runs, checked all
130 windows of the top region, 253 of the 487 target windows and 317 of the
die's 806, with no marker. The other 234 target windows lie in the channels,
along the die's edges and over lanes 3 and 4.

What was not run or stays open
------------------------------

The ``func`` power was not simulated. The top's port-buffer item stays open
as a limit of the sign-off command. The top's clock insertion misses R43 at
SS. The bench's model fault behind ``random`` seed 1 and the strict exit-map
check are listed misses. CI (``.ci/run``) was not run on this commit in the
session. The platform's CI of the release 1.3 landing passed; the targets
that ``make ci`` runs were checked on this commit by a dry run of make only,
and the lane's equivalence at global placement by a run of its own (exit 0).
