Release 1.2
===========

Release 1.2 is commit ``7b92bff``. It is release 1.1's routed layout of both
levels changed in the metal layers alone (run record *Change in metal only
of release 1.2*): at the top, eight spare cells make the exit fields hold
between strobes and add ``CTRL.PAIR_OFF`` (review rows R32 and R33), and in
the lane one supply via becomes legal, which removes the V5.M5.EN.1 marker
(R34). A new clone of it, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in 117 minutes and 30 seconds, with mutant and
DRC draws of other jobs running beside it. That run first rebuilt 1.1's
layouts from the files of ``623975a`` and then made each level's change.
``make handoff`` then ran on that build, and ``signoff run --release`` on
each level, each with its own output folder.

Releases 1.0 (``1aa39c1``) and 1.1 (``623975a``) stay buildable from their
own commits, and their records are runs/release.rst and
runs/release_1_1.rst.

Verdicts
--------

====================================== ================================================ ====================
Run                                    Verdict                                          Signed off
====================================== ================================================ ====================
``make signoff``, ``lrb_lane``         ``SIGNOFF PASS``, 29 passed                      yes
``make signoff``, ``lrb_top``          ``SIGNOFF OPEN``, 29 passed, open: electrical    no
``make signoff``, project scripts      10 of 10 passed                                  \-
``signoff run --release``, lane        ``SIGNOFF PASS``, 30 passed                      yes
``signoff run --release``, top         ``SIGNOFF FAIL``, 30 passed, failed: electrical  no
``make handoff``                       all 40 views written, 16 min 27 s                \-
CI (``.ci/run`` on a new clone)        passed, 92 min 6 s (beside the other runs)       \-
====================================== ================================================ ====================

CI ran with an empty HOME at a low priority beside the release runs, hence
its time. Both levels' runs now include ``frozen``, which 1.1 did not have, hence one
more check passed than in 1.1.

The top's one open item is again the port-buffer row that stands in
signoff/pending with a 'tool:' reason. It was read again on this layout and
is still true::

    OPEN  electrical   12 of 13 items passed, 1689 s
        fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]

A release admits nothing open, so the same item fails the top's release
run, and nothing else does (its ``record`` check compared the 18 figures
that the clean run recorded, and all held)::

    SIGNOFF FAIL lrb_top (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

Wendover-LRB is therefore still not signed off: the lane is, the top is
not, and the strip is handed over from this routed layout with that item
open.

The base
--------

The rebuilt 1.1 base has the release's own database, DEF and SDC, byte for
byte (SHA-256 of ``lrb_lane_eco_base.odb`` ``97125b08c5ee...``,
``lrb_top_eco_base.odb`` ``cd0589b92954...``, DEFs ``03b29296f2e0...`` and
``de4606f10863...``). Its GDS files differ from every earlier build of 1.1
only in the dates that the GDS writer stamps, and ``make gds-digest`` gives
the same digest for them as for the build that the 1.1 DRC coverage record
names (lane ``54ee06c8ed56...``, top ``2f86d6a61db3...``). The changed
layouts of this run are equal to the trial ones in the ECO record, DEF for
DEF, and GDS for GDS but for those dates.

Frozen
------

Both levels' sign-off configurations name 1.1's routed DEF as the start of
``[frozen]``, with ``base_layers``, ``pins`` and ``outline`` kept at both
levels and ``netlist`` too in the lane. The check passed at both:

============ ============ ============== ============== ============ ===============
Level        Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
============ ============ ============== ============== ============ ===============
lane         0            0              0              0            1
top          0            0              0              0            22
============ ============ ============== ============== ============ ===============

``equiv`` at the top compared the changed netlist with the 1.2 RTL's
resynthesized netlist, and ``rtl`` with the 1.2 RTL. Both passed.

Spare cells
-----------

The spare check found the eight spares that the change used
(``spare_05_nand2``, ``spare_05_inv_a``, ``spare_00_flop``,
``spare_00_ao22``, ``spare_00_nor2``, ``spare_00_oai21``,
``spare_00_inv_a``, ``spare_00_inv_b``) with their masters and places, each
with an input off its tie net and a load. It checked the other 952 of the
top and all 128 of the lane as unused, unresized and tied. Its bad-input
tests fail as before, and two new ones (a used spare still tied, a name
that the layout lacks) fail too.

=================================== =============== ===============
Figure (spare-cell check)           ``lrb_lane``    ``lrb_top``
=================================== =============== ===============
spares used by the change           0               8
spares left                         128             952
worst distance to a spare, limit    22.2 um, 25     17.9 um, 20
=================================== =============== ===============

The distance is judged over every spare site, as in 1.1. To the nearest
spare still unused, for the functions that the change used, it is now
22.8 um (NAND2), 33.9 and 34.1 um (the two inverters), 35.0 um (NOR2),
35.1 um (AO22), 37.3 um (OAI21) and 37.4 um (flop) at the top.

The ``PAIR_OFF`` flop is on no scan chain, so scan can't reach it or the
gates around it (run record *Change in metal only of release 1.2*). The scan
shift simulation counted 124 spare flops off the chains (the ``PAIR_OFF`` flop among them) and
shifted through all 45 chains with no mismatch; the longest chain is still
1,025 flops.

Figures beside release 1.1
--------------------------

Both columns come from the clean-checkout runs of their releases.

========================================== ============================== ==============================
Figure                                     1.1 (``623975a``)              1.2 (``7b92bff``)
========================================== ============================== ==============================
lane utilization (project / sign-off)      51.7% / 53.1%                  51.7% / 53.1%
lane setup, worst (func, SS)               +81.3 ps                       +81.3 ps
lane hold, worst (func, SS / FF)           +34.7 / +7.9 ps                +34.7 / +7.9 ps
top setup, worst (func, SS)                +45.6 ps                       +45.4 ps
top setup, shift SS                        +90.5 ps                       +90.8 ps
top hold, worst (func, SS / FF)            +29.8 / +9.6 ps                +29.8 / +9.6 ps
flat timing, func SS setup / hold          +54 / +30 ps                   +54 / +30 ps
flat timing, func FF setup / hold          +323 / +7 ps                   +323 / +7 ps
flat timing, shift SS setup / hold         +91 / +30 ps                   +91 / +30 ps
flat timing, shift FF setup / hold         +657 / +7 ps                   +657 / +7 ps
lane power, IR drop (0.5% share)           3.26 mW, 0.417% (2.92 mV)      3.26 mW, 0.417% (2.92 mV)
top power, IR drop (1.9% share)            31.36 mW, 0.704% (4.92 mV)     31.36 mW, 0.704% (4.92 mV)
strip IR at 1.25 times, VDD (map / bound)  0.882% / 1.394%                0.882% / 1.394%
strip IR at 1.25 times, VSS (map / bound)  0.874% / 1.396%                0.874% / 1.396%
SLVT share, lane / top / design            0.2 / 3.7 / 1.0%               0.2 / 3.7 / 1.0%
top synthesis (resynthesized RTL)          32,679 cells                   32,636 cells
placed cells, lane / top                   22,271 / 52,765                22,271 / 52,765
top timed endpoints, excepted              24,842, 3,594                  24,844, 3,596
mutants caught, lane (all / control)       100 / 95%                      100 / 95%
mutants caught, top (all / control)        90 / 85%                       90 / 85%
coverage, top (lines / branches)           98.7 / 98.0%                   98.7 / 98.0%
DRC judged markers (sign-off draw)         0 / 0                          0 / 0
DRC stock markers, lane / top              19,386 / 308,181               19,386 / 308,190
longest scan chain                         1,025                          1,025
========================================== ============================== ==============================

The layouts' cells and places are 1.1's, so every figure of the base layers
is unchanged. The top's worst setup path is the same input path as in 1.1
(``ren_release_tag[38]`` to ``free[192]``), now 0.2 ps less, because the
port budget counts from another reference register (run record *Top setup
trace*). The two new endpoints are the ``PAIR_OFF`` flop's, and the two new
excepted ones are timed by the reset's maximum delay, as every register with
the core reset in its logic is. The strip's IR is unchanged to the
microvolt. The top's synthesis, which the equivalence check compares
with, is of the 1.2 RTL and so differs from 1.1's. The lane's drc draw found
no judged marker at either level. The top's draw counted nine more stock
markers (rules that stock blocks break too, not judged), which were not
located.

What was not checked
--------------------

The sign-off command's notes are as in 1.1: the macro is a black box, the
equivalence and RTL checks hold the test controls at 0, LVS traces metal to
pins without a device deck, and one set of RC rules serves every corner.
The default DRC draw checks 36 of the lane's 78 windows and 162 of the top's
806. Further draws on these layouts are in runs/drc_coverage.rst. The
mutant draws at seeds 7 and 11 (runs/mutants.rst) are not part of
``make signoff``. Their one open survivor, top seed 7 no. 14, is a case that
the interface leaves open (a fabric reset that overlaps the core reset's
window).

The exit map still changes between strobes, as the interface now says, and
a check that holds it to the fields' rule (``exit_map_hold``) fails on both
1.1's and 1.2's RTL and is not in the runs list (run record *Bench checks of
release 1.2*). The ``PAIR_OFF`` flop and the gates around it are not
reached by scan.
