Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` was last run on a fresh
clone of commit ``e1f253b``, laid beside the locked limits, with an empty
build folder. It took 47 minutes and exited 0::

    SIGNOFF PASS lrb_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN lrb_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open item is the port-buffer item, listed with its 'tool:' reason. DRC
passed at both levels on the sample of windows that the deck drew, 36 of the
lane's 78 and 162 of the top's 806, and the rest of each die was not checked
by it. Every project script passed, and every figure equals the working copy's sign-off of
``d7fa185`` (top setup +86.8 ps at SS, hold +10.9 ps at FF, IR drop 0.61%;
flat timing +60 ps setup at SS and +6 ps hold at FF), so the recorded rows in
``runs/signoff.csv`` are the same. The sections below record the first such
run, at ``9d2a1cd``.

First run, at 9d2a1cd
---------------------

``make signoff`` was run once on a fresh clone of commit ``9d2a1cd``, laid
beside the specification's locked limits so that the lock check compares
them, with an empty build folder. It ran synthesis and the flow of both
levels to GDS, the lane's final views, the sign-off command on the lane and
then on the top, and then the project's own scripts (``make checks``). It
took 65 minutes of wall time, with the flow at four threads and the sign-off
command at eight jobs, and ``SIGNOFF_FLAGS=--record`` wrote the figures of
both levels into the clone's ``runs/signoff.csv``.

::

    SIGNOFF PASS lrb_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL lrb_top (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    make signoff failed: lrb_top

Every project script passed on the rebuilt layouts: the scan shift through all
5 lane chains and all 45 chains of the whole design, the four-state reset
simulation, lane utilization, SLVT share, flat timing, port-register skew and
insertion delay, clock slew, and the edge ports.

What failed at the top
----------------------

Three of the four failing groups failed only because their pending rows had
nothing left under them. Hold now passes at every corner and DRC finds
nothing in the windows it drew (this run's record kept no count of them, and
the top's later runs drew 162 of the die's 806), and ``--record`` wrote the top's row, so the rows for hold, DRC and
the record no longer held a miss::

    fail pending/hold/*: nothing fails under the pending row lrb_top:slack:hold/*: remove the row
    fail pending/*: nothing fails under the pending row lrb_top:drc:*: remove the row
    fail pending/*: nothing fails under the pending row lrb_top:record:*: remove the row

The one real miss was slew on the ``test_mode`` net::

    fail slew/func/SS: 8 pins over; worst broadcast_3_test_mode/A 0.3565 ns (at most 0.32), u_fabric_reset_sync.u_test_mode_inverter/A 0.3565 ns (at most 0.32)

The broadcast script kept that net from repair, because it carries the
repeater chains to the lanes, and gave it no root repeater, because it feeds
only four of the top's own cells. So the port drove both inner channels
itself. Commit ``d7fa185`` gives every broadcast net that a port drives a root
repeater, and the port then gets its buffer. The whole sign-off of that commit
in the working copy is in *Top sign-off* (top_signoff.rst). The clean
rebuild was not repeated at that commit.

Figures of the rebuilt layouts
------------------------------

========================================= ============ ============
Figure                                    Lane         Top
========================================= ============ ============
Setup slack, functional, SS               +85.6 ps     +59.5 ps
Hold slack, worst corner                  +1.6 ps (FF) +9.8 ps (FF)
Cells in synthesis                        20,247       32,542
Cell area (sign-off's measure)            3,705.4 um2  6,744.7 um2
Power at the workload                     3.29 mW      31.3 mW
Static IR drop                            0.39%        0.65%
========================================= ============ ============

The lane's figures equal those of the working copy's lane sign-off exactly,
so the flow repeats at a fixed thread count.

Flat timing of the top with all eight lanes, each lane's netlist and SPEF
under its instance path, on the sign-off command's own extraction:

====== ====== ============ ============
Mode   Corner Setup slack  Hold slack
====== ====== ============ ============
func   SS     +50 ps       +27 ps
func   FF     +329 ps      +5 ps
shift  SS     +128 ps      +27 ps
shift  FF     +662 ps      +5 ps
====== ====== ============ ============

Earlier rebuild of the lane alone
---------------------------------

Before the top could be routed on the committed abstract, the lane alone was
rebuilt and signed off from a fresh clone of commit ``06d3520`` by
``make signoff-lrb_lane``, in 23.5 minutes at four threads::

    SIGNOFF PASS lrb_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its figures equalled those of the working copy's lane sign-off of that time
(3,687.5 um2 of cells, +94.0 ps of setup slack and +12.4 ps of hold slack).

