Release 1.3
===========

Release 1.3 is commit ``d25ac7b``. It builds the strip again from release
1.2's RTL for the 937.5 MHz grade (mode ``func938``, 1.0666 ns), signed off
beside ``func`` (800 MHz) and ``shift`` on one layout, in 1.2's outline, lane
outline, pins, bump pads and port list. Review rows R36 to R39 cover the
plan's findings for it. A new clone with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, and ``make handoff`` and
``signoff run --release`` on each level followed on that build, each with
its own output folder.

The first such run, on ``3c8716a``, failed one item of the top's ``sdc``
check: the fabric chain's ``scan_in[44]`` and ``scan_out[44]`` are on
``hclk``, whose func938 budgets are shares of its 2.5 ns period, and the SDC
gave them the core's shares. ``d25ac7b`` gives them the fabric's in sign-off
and keeps the core's in the flow, which leaves the routed layouts as they
were (the top's DEF is the same byte for byte). A new clone of ``d25ac7b``
then ran ``make signoff``. The disk filled during its top sign-off (DRC
draws of other jobs beside it), which stopped the top's run with
``No space left on device``, so ``make signoff`` was run again in the same
clone once space was freed. That second run rebuilt nothing of the flow,
whose results were already there from the same commit, and ran both levels'
sign-off and the project's scripts whole. Its figures are the ones below.

Releases 1.0 to 1.2 stay buildable from their own commits (runs/release.rst,
runs/release_1_1.rst, runs/release_1_2.rst).

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 28 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed, 23 min 55 s         yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 29 passed, 44 min 12 s         no
``make handoff``                       46 files, all listed views written, 19 min 36 s  \-
CI (``.ci/run`` on a new clone)        passed on ``1465a93``, 20 min 27 s               \-
====================================== ================================================ ====================

The second ``make signoff`` took 61 minutes (10:02 to 11:03), beside three
DRC draws. Each level's run checked all three modes. The lane's and top's
runs have one check fewer than in 1.2, since nothing is frozen. The release
runs also passed ``record``, which compared the figures that the clean run
recorded (the lane's 17 items and the top's 18 all held). The top's release
run fails on the port-buffer item alone, which a release does not admit as
open::

    SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the SDC of both levels in ``func``, ``func938`` and ``shift`` at each corner. The list
of views that it checks at ``d25ac7b`` names the ``func`` and ``shift`` ones,
and the later list names the ``func938`` ones too, which are in the folder.
CI ran on ``1465a93``, whose code and constraints equal ``d25ac7b``'s.

The top's one open item is again the port-buffer row that stands in
signoff/pending with a 'tool:' reason. It was read again on this layout and
is still true::

    OPEN  electrical   18 of 19 items passed
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

Wendover-LRB is therefore still not signed off: the lane is, in all three
modes, and the top is not, and the strip is handed over from this routed
layout with that item open.

Figures, release 1.3 against release 1.2
----------------------------------------

Release 1.2's figures come from its clean run at ``7b92bff`` and were taken at
800 MHz only. Slack is in ps, at SS for setup and at the worse corner for
hold, from the sign-off reports.

================================= ======================== ======================== ========================
Figure                            1.2 (``func``)           1.3 ``func``             1.3 ``func938``
================================= ======================== ======================== ========================
lane setup                        +81.3                    +94.0                    +72.9
lane hold (FF)                    +7.9                     +2.6                     +2.6
lane shift setup, hold            \-                       +3,894, +9.6             \-
top setup                         +45.4                    +166.8                   +28.3
top hold SS, FF                   +29.8, +9.6              +6.9, +0.9               +6.9, +0.9
top shift setup, hold             \-                       +140.3, +0.9             \-
flat setup SS, hold FF            +54, +7                  +165, +1                 +25, +1
flat shift setup, hold            +91, +7                  +141, +1                 \-
lane power                        3.26 mW                  3.30 mW (estimate)       3.86 mW
strip power                       31.36 mW                 31.6 mW (estimate)       37.03 mW
lane leakage (TT)                 0.005 mW                 0.013 mW                 0.013 mW
top's own leakage (TT)            0.061 mW                 0.093 mW                 0.093 mW
IR lane VDD, VSS                  0.411%, 0.417%           \-                       0.484%, 0.480% (limit 0.6%)
IR top VDD, VSS                   0.704%, 0.699%           \-                       0.797%, 0.766% (limit 1.8%)
================================= ======================== ======================== ========================

Power and IR are judged in ``func938`` only, with the workload's clock at
1.0666 ns. The ``func`` power of 1.3 is that run's dynamic power scaled by
800/937.5 with its leakage, an estimate. The strip's IR at 1.25 times the
workload is in the section below.

=================================== ================ ================
Figure                              1.2              1.3
=================================== ================ ================
lane synthesis cells                19,610           19,838
top synthesis cells                 32,636           32,761
cells over both levels              189,453          191,402
lane placed cells                   22,271           22,625
top placed cells                    52,765           53,086
lane utilization (project's script) 51.7%            51.8% (3,639.7 um2)
SLVT lane, top, overall             0.2%, 3.7%, 1.0% 2.1%, 6.4%, 3.0%
top timed endpoints, excepted       24,844, 3,596    37,270, 3,756
lane timed endpoints                20,352           30,528
stock DRC markers lane, top         19,386, 308,190  19,705, 306,068
spares lane, top (used)             128, 960 (0, 8)  128, 960 (0, 0)
spare distance lane, top            22.2, 17.9 um    22.0, 17.8 um
longest scan chain                  1,025            1,025
=================================== ================ ================

The timed endpoints count every mode, and 1.3 has three. Mutants and
coverage are those of 1.2's RTL and bench, which 1.3 keeps: lane 100% and
95%, top 90% and 85% in the default draw, lines and branches lane 100% and
100%, top 98.7% and 98.0%.

Strip IR
--------

``make handoff`` scales both sign-off runs' drop by 1.25 and adds each lane's
drop at its place in the top (``ir_summary.txt``):

====== ====================== ====================== ====================== ==========
Rail   Strip, 1.3             Top alone, 1.3         Lane alone, 1.3        Limit
====== ====================== ====================== ====================== ==========
VDD    1.027% (7.19 mV)       0.996% (6.97 mV)       0.606% (4.24 mV)       3% (2.25%, 0.75%)
VSS    0.996% (6.97 mV)       0.958% (6.71 mV)       0.600% (4.20 mV)       3% (2.25%, 0.75%)
====== ====================== ====================== ====================== ==========

The strip's worst VDD point is in lane 3 (cell ``_26884_``) and its worst VSS
point in lane 4. Simply adding the top's and a lane's worst points gives
1.602% and 1.558%. Release 1.2's strip map read 0.882% and 0.874% at 800 MHz.
The maps are doc/images/strip_ir_vdd.png and strip_ir_vss.png.

What was not run or stays open
------------------------------

The ``func`` power was not simulated. The top's port-buffer item stays open
as a limit of the sign-off command. The DRC draws beyond each run's default
sample are in run record *DRC window coverage of releases 1.1 to 1.3*. The
bench's model fault behind ``random`` seed 1 and the strict exit-map check are
listed misses.
