Release 1.1
===========

Release 1.1 is commit ``623975a``. It adds spare cells to the base layers of
both levels, for fixes in the metal layers alone, and closes the findings of
the review of release 1.0 (R25 to R31 of the review table). A new clone of
it, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` in 68 minutes and 43 seconds, with DRC draws of another job
running beside it. ``make handoff`` then ran on that build, and ``signoff run
--release`` on each level, each with its own output folder.

Release 1.0 (``1aa39c1``) stays buildable from its own commit, and its
record is runs/release.rst.

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 28 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 28 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 29 passed                      yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 29 passed, failed: electrical  no
``make handoff``                       all 40 views written, 18 min 2 s                 \-
====================================== ================================================ ====================

The top's one open item is again the port-buffer row that stands in
signoff/pending with a 'tool:' reason. It was read again on this layout and
is still true::

    OPEN  electrical   12 of 13 items passed, 267 s
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

A release admits nothing open, so the same item fails the top's release
run, and nothing else does::

    SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Wendover-LRB is therefore still not signed off: the lane is, the top is
not, and the strip is handed over from this routed layout with that item
open.

Spare cells
-----------

=================================== =============== ===============
Figure (spare-cell check)           ``lrb_lane``    ``lrb_top``
=================================== =============== ===============
clusters                            8               60
cells                               128             960
area                                16.56 um2       124.22 um2
worst distance to a spare, limit    22.2 um, 25     17.9 um, 20
standard cells measured             22,143          51,805
cells whose outputs drive nothing   0               0
=================================== =============== ===============

Every spare was found in place with its own master, its inputs on its
cluster's tie net (the flop's CLK on the clock tree) and its outputs open.
The scan shift simulation counted 124 spare flops off the chains (60 at the
top's level and 8 in each lane) and shifted through all 45 chains with no
mismatch. ``make eco-base``, which ``make
handoff`` runs, saved each level's routed database, DEF and SDC as
``build/eco_base/L_eco_base.*``, the start of later changes in metal only.

Figures beside release 1.0
--------------------------

Both columns come from the clean-checkout runs of their releases.

========================================== ============================== ==============================
Figure                                     1.0 (``1aa39c1``)              1.1 (``623975a``)
========================================== ============================== ==============================
lane utilization (project measure)         51.9% (3,644.3 um2)            51.7% (3,633.1 um2)
lane utilization (sign-off measure)        53.2%                          53.1%
lane setup, worst (func, SS)               +80.0 ps                       +81.3 ps
lane hold, worst (func, SS / FF)           +30.3 / +4.5 ps                +34.7 / +7.9 ps
lane hold, register paths (FF)             +15.1 ps                       +13.1 ps
top setup, worst (func, SS)                +67.1 ps                       +45.6 ps
top hold, worst (func, SS / FF)            +15.4 / +8.5 ps                +29.8 / +9.6 ps
flat timing, func SS setup / hold          +51 / +28 ps                   +54 / +30 ps
flat timing, func FF setup / hold          +320 / +10 ps                  +323 / +7 ps
flat timing, shift SS setup / hold         +123 / +28 ps                  +91 / +30 ps
flat timing, shift FF setup / hold         +635 / +10 ps                  +657 / +7 ps
lane power, IR drop (0.5% share)           3.31 mW, 0.35% (2.42 mV)       3.26 mW, 0.417% (2.92 mV)
top power, IR drop (1.9% share)            31.5 mW, 0.71% (4.94 mV)       31.4 mW, 0.704% (4.92 mV)
strip IR at 1.25 times, VDD (map / bound)  0.79% / 1.15%                  0.88% / 1.39%
strip IR at 1.25 times, VSS (map / bound)  0.88% / 1.31%                  0.87% / 1.40%
SLVT share, lane / top / design            0.1 / 6.2 / 1.4%               0.2 / 3.7 / 1.0%
cells over both levels                     189,352                        189,496
placed cells, lane / top                   22,782 / 51,629                22,271 / 52,765
mutants caught, lane (all / control)       96.7 / 90%                     100 / 95%
mutants caught, top (all / control)        90 / 80%                       90 / 85%
coverage, top (lines / branches)           98.7 / 98.0%                   98.7 / 98.0%
DRC windows drawn (sign-off draw)          lane 36 of 78, top 162 of 806  the same draw
DRC stock markers, lane / top              17,778 / 307,875               19,386 / 308,181
longest scan chain                         1,025                          1,025
========================================== ============================== ==============================

The lane's worst setup and FF hold are on the ``dec_valid`` to
``cap_slot_valid`` feed-through, as in 1.0. The top's worst setup is now an
input path, ``ren_release_tag[38]`` to the allocator's ``free[192]``, timed
against the port budget from the mean clock arrival at the port registers.
It lost 21.5 ps against 1.0 with the spare clusters on the tree and the
dead buffers gone. We did not trace the loss further. The lane's drop rose
with its denser placement, and its worst point is the leaf clock buffer at
(1.89, 61.29) um on the inner edge.

The flat timing left 2,539 drivers without parasitics at each corner and
mode: 1,860 spare outputs, 632 lane and 14 top adder carry outputs, and 33
unread inputs. None is a cell with no load (1.0: 12).

What was not checked
--------------------

The DRC deck drew the same 36 lane and 162 top windows as in 1.0 and found
no marker in them. Further draws on the same layouts (runs/drc_coverage.rst)
checked all 78 lane windows and 302 of the top's 806. They found one marker
that the default draw misses, V5.M5.EN.1 on a 24 nm M5 VSS wire that the
grid builder leaves in the lane's south-west corner, which stands in every
lane copy and was already in release 1.0. It is open in this release. The
other notes of the sign-off command are as in 1.0: the macro is a black box, the equivalence and RTL
checks hold the test controls at 0, LVS traces metal to pins without a
device deck, and one set of RC rules serves every corner. The top's
mutants left survivors 0, 17, 19, 92, 95 and 106, which are equivalent at
the top's ports (runs/mutants.rst), and the lane's left control survivor 102.

CI
--

``make ci`` on a new clone of the release commit failed in the lane's
floorplan check at global placement, which counted the eight spare flops as
flops missing from the chains (``FAULT: 4876 of 4884 flops are on the
chains``). That check is not part of ``make signoff`` and does not touch the
layout. Commit ``9a49029`` counts spare flops apart, and ``make ci`` was run
again on it (``.ci/run`` with an empty HOME, passed in 20 minutes 27 seconds).
