Release 1.0
===========

Release 1.0 is commit ``1aa39c1``. A new clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in 49
minutes and 36 seconds. ``make handoff`` then ran on that build, and
``signoff run --release`` on each level, each with its own output folder.

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 28 passed, open: electrical    no
``make signoff``, project scripts      9 of 10 passed, ``edge-ports`` failed (below)    \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed                      yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 29 passed, failed: electrical  no
``make handoff``                       all 40 views written, 10 min 22 s                \-
====================================== ================================================ ====================

The top's one open item is the port-buffer row that stands in
signoff/pending with a 'tool:' reason::

    OPEN  electrical   12 of 13 items passed, 234 s
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

A release admits nothing open, so the same item fails the top's release
run, and nothing else does::

    SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Wendover-LRB is therefore not signed off: the lane is, the top is
not, and the strip is handed over from this routed layout with that item
open.

The project's edge-port script, which stands in for that item, failed in
this run on 72 ports::

    FAIL: not buffered: dec_uop[668]: u_lane7 dec_uop[24] meets input163/A (HB1xp67_ASAP7_75t_R), not one buffer input alone

Each of those lane pins meets exactly one cell, but the lane's hold repair
now uses the kit's HB delay cells, and the script counted only cells named
``BUF*`` as buffers. The sign-off command's own port-buffer check passed on
the same lane pins. Commit ``9ff6384`` counts the HB cells as buffers, and
the script run again on this build then passed (2,432 ports checked, 0
unbuffered). Its bad-input test still fails as it must. The release
commit itself carries the old script. ``make signoff`` was not repeated at
the later commits, but ``make checks-edge-ports`` and its bad-input test
were run again on this build at ``35ce308`` and passed.

Report excerpts
---------------

The groups of the lane's run in ``make signoff``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  macros       7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 73 s
    PASS  corners      11 of 11 items passed, 76 s
    PASS  crossings    2 of 2 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 114 s
    PASS  bench        10 of 10 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  routing      6 of 6 items passed, 207 s
    PASS  clocks       10 of 10 items passed, 368 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          20 of 20 items passed, 368 s
    PASS  gatesim      14 of 14 items passed, 429 s
    PASS  drc          3 of 3 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 539 s
    PASS  power        3 of 3 items passed, 588 s
    PASS  ir           2 of 2 items passed, 617 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lrb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The groups of the top's run in ``make signoff``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  crossings    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 233 s
    OPEN  electrical   12 of 13 items passed, 234 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  corners      11 of 11 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  rtl          6 of 6 items passed, 273 s
    PASS  bench        16 of 16 items passed, 307 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 412 s
    PASS  routing      6 of 6 items passed, 432 s
    PASS  macros       11 of 11 items passed, 432 s
    PASS  power        4 of 4 items passed, 447 s
    PASS  ir           2 of 2 items passed, 655 s
    PASS  clocks       16 of 16 items passed, 1291 s
    PASS  constrained  19 of 19 items passed, 1291 s
    PASS  exceptions   3 of 3 items passed, 1291 s
    PASS  sdc          23 of 23 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  mutants      2 of 2 items passed, 1935 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lrb_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

All from this run unless the row says otherwise.

================================ ======================================= =======================================
Figure                           ``lrb_lane``                            ``lrb_top``
================================ ======================================= =======================================
Cells in synthesis               19,610                                  32,535 (189,352 over both levels)
Placed cells                     22,782                                  51,629
Utilization (project measure)    51.9% (3,644.3 of 7,024.0 um2)          \-
Setup, func, SS                  +80.0 ps                                +67.1 ps
Hold, func, SS                   +30.3 ps                                +15.4 ps
Hold, func, FF                   +4.5 ps (+15.1 ps register paths)       +8.5 ps
Setup / hold, shift              +3,890 / +15.1 ps                       +122.3 / +8.5 ps
Workload power                   3.31 mW                                 31.5 mW
Static IR drop at the workload   0.35% (2.42 mV), share 0.5%             0.71% (4.94 mV), share 1.9%
SLVT share                       0.1%                                    6.2% (whole design 1.4%)
Mutants caught, all / control    96.7% / 90%                             90% / 80%
Coverage, lines / branches       100% / 100%                             98.7% / 98.0%
DRC windows drawn                36 of 78, 0 markers judged              162 of 806, 0 markers judged
Router violations                0                                       0
================================ ======================================= =======================================

Flat timing of the top with all eight lanes on their sign-off parasitics
(``make checks``):

====== ======== ======== ======== ========
Mode   SS setup SS hold  FF setup FF hold
====== ======== ======== ======== ========
func   +51 ps   +28 ps   +320 ps  +10 ps
shift  +123 ps  +28 ps   +635 ps  +10 ps
====== ======== ======== ======== ========

The scan shift simulation passed through all 45 chains (the longest has
1,025 flops), the four-state reset check found no unknown control output
in 128 samples, and the clock-slew, port-clock, SLVT and utilization
scripts passed.

Static IR drop of the strip at 1.25 times the workload's power (``make
ir-maps IR_COMMIT=1aa39c1``), scaled from both levels' sign-off runs with
each lane's own drop added at its place, against the specification's 3% per
rail::

    rail  level     worst mV       %  limit %  at
    VDD   strip        5.550   0.793    3.000  u_lane3/clkbuf_0_clk (239.490, 64.530)
    VDD   bound        8.079   1.154    3.000  top worst plus lane worst
    VSS   strip        6.174   0.882    3.000  clkbuf_leaf_1_clk (133.974, 64.260)
    VSS   bound        9.196   1.314    3.000  top worst plus lane worst

The top's run gives each lane one voltage node, so the bound (top's worst
plus lane's worst, wherever they lie) is the figure to hold against the
limit.

What was not checked
--------------------

The DRC deck drew 36 of the lane's 78 windows and 162 of the top's 806,
so the rest of each die was not checked by it, and markers in the rules
that stock blocks break too (17,778 in the lane, 307,875 at the top) were
not judged. The remaining notes of both reports are listed in the README.
