Release 1.5
===========

Release 1.5 is commit ``add22cc``. It closes the random regression of the
top bench and fixes the one RTL fault that the triage found, the AHB answer
when a fabric reset overlaps a core reset, by a change in metal only on
release 1.4's routed top. The core keeps 1.4's base layers, outline, pins,
bump pads, clocks and budgets. Review rows R46 to R50 cover the plan. The
run records are *Random regression of release 1.4* (triage, bench
corrections, mutants), *Overlapping resets against the interface* (the RTL
fault and its check), *Change in metal only of release 1.5* and *DRC window
coverage of releases 1.1 to 1.5*.

A new clone with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which builds 1.4's routed layouts
from the RTL, saves them (``make eco-base``), applies ``eco/`` to a copy of
the RTL and bench, synthesizes that copy, makes the change in metal on the
top and signs off both levels, then runs the project's scripts. ``make
handoff`` followed, and then ``signoff run --release`` on each level, side by
side, each with its own output folder.

The clone was of ``add22cc``. An earlier clean run, of ``f6d20fc``, ended
its ``make signoff`` with both levels' sign-off as below but the project's
spare check failing on the first version of the change: its two spare
inverters had left the synchronizer's NAND2s without a load
(``FAIL: _63763_: dead cell (NAND2xp67_ASAP7_75t_R), no output has a load``).
That run was stopped during its hand-off, and ``add22cc`` makes the change
with the NAND2s themselves (run record *Change in metal only of release 1.5*).
The second clone had a new build folder of its own, and no process of the
first was left running.

Release 1.4 stays buildable from its own commit ``1c6dda4``.

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 29 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed, 12 min              yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 30 passed, 41 min              no
``make handoff``                       46 files, all listed views written, 15 min       \-
====================================== ================================================ ====================

``make signoff`` took 60 minutes (22:39:52 to 23:39:52) at eight jobs: the
lane's flow to its views 2 minutes, the lane's sign-off 9 minutes (22:41 to
22:50), the top's flow from the RTL, the base, the patched synthesis and the
change in metal 4 minutes, the top's sign-off 44 minutes (22:54 to 23:38) and
the scripts a minute. The run was not alone on the machine: a DRC draw of the
development build's top (seed 9, four threads) ran beside it until 23:17. Each level checked all three modes and
its ``goals``::

    PASS  goals        2 of 2 items passed
        power_mw: 3.517 (at most 4.37)
    PASS  goals        4 of 4 items passed
        power_mw: 33.734 (at most 41.26)

The top's ``frozen`` check compares its final layout with 1.4's routed DEF as
``make eco-base`` rebuilt it (SHA-256 ``80e90d662b83...``, the one that 1.4's
clean run saved)::

    PASS  frozen       3 of 3 items passed
        base_layers: 0 changes
        pins: 0 changes
        outline: 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

and ``equiv`` proves its netlist equal to the patched RTL's synthesis, ``rtl``
to the patched RTL. ``make eco-netlist-diff`` in the same clone compared it
with 1.4's netlist::

    netlist_diff: 53720 cells and 208210 pins compared, 2 changes listed, 2 found

and ``make eco-netlist-diff-test`` failed the comparison with one change left
out of the list, as it must. The lane's DEF is 1.4's byte for byte
(``7914c0e8dd0e...``), so its configuration freezes nothing.

The bench, from the two reports::

    lrb_lane  PASS  bench        11 of 11 items passed
    lrb_top   PASS  bench        16 of 16 items passed
              figures: bench_replay_uops_per_cycle=8 bench_cycles=1042 bench_recovery_cycles=5

The workload run now takes 1,042 cycles (1,048 on 1.4's bench), since the
environment acts on late copies of the clocks. Its replay moved five cycles
earlier, and the power window with it (cycles 830 to 890, 884.2 to
949.2 ns, by the same rule as 1.4's). Measured in that window before any
other change, 1.4's layouts gave the same power as in 1.4's window: 3.517 mW
a lane and 5.598 mW for the top's own cells.

The release runs (23:54 to 00:35, side by side, with nothing else heavy on
the machine) passed ``record`` against the figures that the clean run
recorded (the lane's 17 items and the top's 18 all held), ``frozen`` and
``goals`` again. The top's release run fails on the port-buffer item alone,
which a release does not admit as open::

    SIGNOFF FAIL lrb_top (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The top's one open item is again the port-buffer row that stands in
signoff/pending with a 'tool:' reason. It was read again on this layout and
is still true::

    OPEN  electrical   18 of 19 items passed
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

Wendover-LRB is therefore still not signed off: the lane is, in all three
modes, and the top is not, and the strip is handed over from this routed
layout with that item open.

The random regression
---------------------

``make regression`` runs the ``random`` run over seeds 1 to 1,000 in the
sign-off command's Verilator build and 1 to 200 in the project's simulator,
four seeds side by side. On the released design (the patched copy in
``build/eco``, ``REGRESSION_DESIGN=build/eco/designs/lrb_top.json``), with the
final bench of ``add22cc``, every seed passed::

    simulator  verilator
    time       1602 s wall (423 s build), 4709 s of runs, longest seed 7.5 s
    result     1000 of 1000 seeds pass, 0 fail

and in the project's simulator (``build/regression_15/<its name>/summary.txt``)::

    time       161 s wall (0 s build), 640 s of runs, longest seed 4.7 s
    result     200 of 200 seeds pass, 0 fail

It ran on the development build beside the clean run's first sign-off, so
its times are upper bounds.

============= ======== ================== ================== ==================
Simulator     Seeds    1.4 RTL and bench  1.4 RTL, corrected Released design
                                          bench
============= ======== ================== ================== ==================
Verilator     1-1,000  107 fail           0 fail             0 fail
Project's     1-200    22 fail            0 fail             0 fail
============= ======== ================== ================== ==================

Figures, release 1.5 against release 1.4
----------------------------------------

Release 1.4's figures come from its clean run at ``1c6dda4``. Slack is in ps,
at SS for setup and at the worse corner for hold, from the sign-off reports
and the project's flat timing.

================================= ======================== ======================== ========================
Figure                            1.4 (``func``, ``func938``) 1.5 ``func``          1.5 ``func938``
================================= ======================== ======================== ========================
lane setup                        +93.4, +64.4             +93.4                    +64.4
lane hold (FF)                    +3.0, +3.0               +3.0                     +3.0
lane shift setup, hold            +3,893, +8.9             +3,893, +8.9             \-
top setup                         +141.1, +17.9            +141.1                   +17.9
top hold SS, FF                   +30.2, +8.9              +30.2, +8.8              +30.2, +8.8
top shift setup, hold             +235.8, +8.9             +235.8, +8.8             \-
flat setup SS, hold FF            +137/+14, +8             +137, +8                 +14, +8
flat shift setup, hold            +236, +8                 +236, +8                 \-
lane power, peak                  3.517 mW                 \-                       3.517 mW (goal 4.37)
strip power, peak                 33.734 mW                \-                       33.734 mW (goal 41.26)
IR lane VDD, VSS (peak)           0.370%, 0.392%           \-                       0.370%, 0.392% (0.9%)
IR top VDD, VSS (peak)            0.877%, 0.884%           \-                       0.877%, 0.884% (1.5%)
================================= ======================== ======================== ========================

The top's hold at FF reads +8.849 ps in both releases' reports; 1.4's record
rounded it to +8.9. Every timing figure is 1.4's, since the change lies on
the fabric clock's synchronizer, far from any tight path.

=================================== ======================== ========================
Figure                              1.4                      1.5
=================================== ======================== ========================
lane synthesis cells                18,934                   18,934
top synthesis cells                 33,848                   35,039 (patched RTL)
lane placed cells                   21,546                   21,546
top placed cells                    53,712                   53,712
lane utilization (project's script) 50.8% (3,569.4 um2)      50.8% (3,569.4 um2)
SLVT lane, top, overall             0.9%, 12.7%, 3.7%        0.9%, 12.7%, 3.7%
top timed endpoints, excepted       37,537, 3,886            37,537, 3,882
stock DRC markers lane, top         19,572, 305,484          19,572, 305,484
spares lane, top (used)             128, 960 (0, 0)          128, 960 (0, 0)
spare distance lane, top            22.0, 17.6 um            22.0, 17.6 um
longest scan chain                  1,025                    1,025
mutants lane, default (all, ctrl)   100%, 90%                100%, 90%
mutants lane, seeds 7 and 11        90/85, 90/90             90/85, 90/90
mutants top, default (all, ctrl)    93.3%, 85%               93.3%, 85%
mutants top, seeds 7 and 11         90/90, 90/90             90/85, 90/85
coverage lane, top (lines/branches) 100/100, 98.8/98.0       100/100, 98.8/98.0
bench runs, total (Verilator)       15.4 s                   18.8 s, then 9.55 s on a quieter machine
=================================== ======================== ========================

The top's synthesis figure is that of the patched RTL, which the sign-off's
equivalence compares the layout with and which never reaches the layout. It
has 1,191 cells more than 1.4's synthesis of the same units: synthesis
estimated the patched copy's latest path 51 ps worse and mapped for it. The
layout's cells are 1.4's. The excepted endpoints fell by four. The change
takes the fabric reset, and with it the reset inputs and ``test_mode``'s
bypass that the exceptions name, out of the two synchronizer flops' D cones,
which is the likely cause; it was not traced.

The mutant draws at seeds 7 and 11 ran on the released bench and design in
the development build (run record *Random regression of release 1.4*,
section on the map reads). The top's control rate there is one mutant under
1.4's: nos. 109 and 105, which 1.4's bench killed only through its model
fault, change timing that the interface leaves free. Every other mutant that
1.4's bench killed in the six draws is killed.

Time of the checks: the corrected bench took the twelve runs from 15.4 to
18.8 s in the sign-off command's Verilator build, most of it in the new
random draws and the late clock copies; the overlap sweep adds 0.14 s to the
``resets`` run and the map reads 0.32 s to ``bodies``. Measured back to back
on a quieter machine, the twelve runs take 9.55 s. The 40 s budget holds.

Clock insertion
---------------

From the port-clock script in ``make checks``, the same as 1.4's to the
tenth of a picosecond at SS: the top's registers 431.9 ps, the lanes' clock
pins 219.4 ps, the lane's registers 231.9 ps after its pin, ``hclk`` to the
fabric registers 260.7 ps. Review row R43 stays unmet at SS, as 1.4
published it, since a change in metal can't move the tree; the next release
in the base layers restores it.

Hand-off and strip IR
---------------------

``make handoff`` took 14 min 46 s and wrote 46 files into ``build/handoff``:
the strip's GDS with the lanes and bump pads merged, the LEF and Liberty
views of both levels, the final netlists, SPEF at each corner, the SDC of
both levels in ``func``, ``func938`` and ``shift`` at each corner, the IR
maps with their voltage data, and 1.4's routed databases again
(``make eco-base``). It scales both sign-off runs' drop by 1.25 and adds each
lane's drop at its place in the top (``ir_summary.txt``), with the same
result as 1.4's::

    rail  level     worst mV       %  limit %  at
    VDD   strip        7.677   1.097    3.000  FILLER_233_7664 (413.910, 62.910)
    VDD   bound       10.912   1.559    3.000  top worst plus lane worst
    VSS   strip        7.736   1.105    3.000  broadcast_4_cmd_base_1 (323.136, 0.000)
    VSS   bound       11.165   1.595    3.000  top worst plus lane worst

DRC windows
-----------

The sign-off runs passed drc on their default draws. Six draws on the first
version of the change and seed 9 again on the released one checked every
window that the change touches (26,8 and 26,9 on the released top) and, with
1.4's four, 343 of the 487 target windows and 482 of the die's 806, with no
marker (run record *DRC window coverage of releases 1.1 to 1.5*, section
Release 1.5). The development build's top on which seed 9 ran has the clean
run's DEF byte for byte, and its GDS equals the clean run's but for dates
(``make gds-digest``). 144 target windows stay unchecked, five of them drawn
by no seed read so far.

What was not run or stays open
------------------------------

The ``func`` power was not simulated. The top's port-buffer item stays open
as a limit of the sign-off command, the top's clock insertion misses R43 at
SS, and the strict exit-map check is a listed miss. A kill that names a
record which never became a session is outside the interface, and the RTL's
answer to it (a live record freed through the free record's age row) waits
for a release in the base layers. CI (``.ci/run``) was not run on this
commit in the session; the platform's CI judges the landing.

