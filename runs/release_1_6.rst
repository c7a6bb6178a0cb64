Release 1.6
===========

Release 1.6 is commit ``ffe4bb5``. It fixes three faults of release 1.5's
RTL at the ports (a leaked session record at a flush, an exit strobe after a
flush, AHB transfers lost right after ``hresetn``), holds the map bus
broadcast still between beats, and measures power and IR with the workload's
renamer driving the map bus between beats, as every other bench run does.
Both levels are built again from the RTL in 1.5's outline, pins, bump pads,
ports and port budgets. The lane's RTL and flow are unchanged, and its final
DEF is 1.4's and 1.5's byte for byte (SHA-256 ``7914c0e8dd0e...``). The top is
new, with its last setup misses closed by an SLVT swap after routing. Review
rows R51 to R60 cover the plan. The run records are *Three RTL faults of
release 1.5 and their fixes*, *Bench of release 1.6* and *Routed top of
release 1.6 and the setup swap after routing*.

A new clone of ``ffe4bb5`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, then ``make handoff``, then
``signoff run --release`` on each level side by side, each with its own
output folder. The lock was copied in first and left the clone unchanged.
The routed top's DEF equals the development build's
(``9455da264314...``), and so does the routed picture.

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 28 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed, 22 min              yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 29 passed, 49 min              no
``make handoff``                       46 files, all listed views written, 22 min       \-
====================================== ================================================ ====================

``make signoff`` took 68 minutes (15:27 to 16:35) at eight jobs: the lane's
flow to its views 2 minutes, the lane's sign-off 11 minutes (15:29 to
15:40), the top's flow 4 minutes, the top's sign-off 49 minutes (15:44 to
16:34) and the scripts 2 minutes. Beside it ran the random regression (four
threads, until about 15:45) and, in other clones, sign-off runs of the
bench's function and mutant groups at three jobs each. Each level checked all three modes and
its ``goals``::

    PASS  goals        2 of 2 items passed
        power_mw: 3.517 (at most 4.37)
    PASS  goals        4 of 4 items passed
        power_mw: 33.581 (at most 41.26)

The release runs held every recorded figure (record 17 of 17 at the lane and
18 of 18 at the top). The top's release run failed on the port-buffer item
alone, which ``make signoff`` reports as open, since a release admits nothing
open::

    FAIL  electrical   18 of 19 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: electrical

The two release runs ran side by side with ``make ci`` of a later commit
(``1007b62``, two jobs for each level's bench), which passed in 41 minutes
under that load.

Figures
-------

========================================= ===================== =====================
Figure                                    Release 1.5           Release 1.6
========================================= ===================== =====================
lane setup, ``func938`` / ``func`` (ps)   +64.4 / +93.4         +64.4 / +93.4
lane hold, FF (ps)                        +3.0                  +3.0
top setup, ``func938`` / ``func`` (ps)    +17.9 / +141.1        +13.7 / +147.7
top hold, FF (ps)                         +8.8                  +7.2
top setup in ``shift`` (ps)               +235.8                +263.8
flat setup, ``func938`` / ``func`` (ps)   +14 / +137            +8 / +141
flat hold, FF (ps)                        +8                    +7
lane power at the peak (mW)               3.517 (bus still)     3.517 (bus moving)
strip power at the peak (mW)              33.734 (bus still)    33.581 (bus moving)
lane IR drop, VDD / VSS                   0.370% / 0.392%       0.370% / 0.392%
top IR drop, VDD / VSS                    0.877% / 0.884%       0.890% / 0.845%
SLVT share, lane / top / design           0.9% / 12.7% / 3.7%   0.9% / 10.6% / 3.2%
top synthesis cells                       35,039                33,509
top placed cells                          53,712                53,153
cells over both levels                    186,427               184,918
top cell area (um2)                       7,032.8               7,011.5
top wire length (um)                      608,165               588,881
longest core scan chain at the top        1,025                 1,030
top clock insertion at SS, mean (ps)      431.9                 437.2
========================================= ===================== =====================

Release 1.5's figures are its clean run's (``add22cc``), on 1.4's layouts.
Coverage is 98.78% of lines and 98.01% of branches at the top and 100% and
100% at the lane. The default mutant draw catches 93.3% of all mutants and
85% of control ones at the top and 100% and 90% at the lane, 1.5's rates.

Mutant draws at seeds 7 and 11
------------------------------

The draws ran on the bench of ``1bbbcb7`` (the released RTL, and a bench
whose later commits add checks only), each with ``--only
lock,design,bench,mutants --seed N`` and three jobs:

======= ======= ============ ============ ===================================
Level   Seed    All          Control      Release 1.5
======= ======= ============ ============ ===================================
top     7       90% (27/30)  85% (17/20)  90%, 85%
top     11      90% (27/30)  85% (17/20)  90%, 85%
lane    7       90% (27/30)  85% (17/20)  90%, 85%
lane    11      90% (27/30)  90% (18/20)  90%, 90%
======= ======= ============ ============ ===================================

Of the 23 survivors 19 change no output under any input that the interface
allows (judged by reading the RTL and the draw's netlist, not proved). Three
change timing that the interface leaves free: top nos. 109 and 105, as in
1.5, and top seed 7's no. 15 (the acknowledge synchronizer's first stage
reset to 0), which takes a wait state off a transfer right after
``hresetn``. One is a gap in the bench: top seed 7's no. 100 makes a retire
skip predictor entry 7's confidence, and the released bench trained entries
13 and 14 only. The bench of ``8ee7bbb``, committed after the release, trains
every entry and catches it: the top's draw at seed 7 then gives 90% of all
and 90% of control mutants, and the default draws of both levels keep their
rates and coverage (run record *Bench of release 1.6*).

Not checked
-----------

The sign-off's DRC sample covered 36 of the lane's 78 windows and 162 of the
top's 806. The lane is 1.4's, whose every window earlier draws checked. No
further draw was run on the new top. The random regression ran on the
bench of ``1bbbcb7``, whose ``random`` run the release keeps byte for byte.
