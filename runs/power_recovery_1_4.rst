Power recovery at 937.5 MHz, release 1.4
========================================

Release 1.3's peak (run record *Power at the peak, release 1.3*) was 4.8632 mW
a lane and 45.8477 mW for the strip, in ``func938`` at TT. Release 1.4's goals
are 10% under it, 4.37 and 41.26 mW. The enable activity of 1.3 (run record
*Register enable activity at the peak, release 1.3*) showed where the power
went to registers that replay does not load: the lane's map copy (576 flops,
2 of 64 entries loading a cycle, its 64 sums following the base every cycle),
and at the top the allocator's bitmaps, the predictor's table, the capture's
row figures and the sequencer's range slots. Release 1.4 clock-gates those
banks in the RTL and is built again from it with the same flow, outline,
pins and bump pads. Every gate is proved to leave the unit's behaviour as in
1.3 (``make unit-equivalence``), and the locked bench passes unchanged.

Levers
------

We took the plan's levers in its order and stopped after the first two,
since they met both goals by a wide margin:

1. Clock gating from the enable activity, on five units (commit ``9e29955``,
   review rows R41 to R45). Each change has the power report's lines as its
   reason, given below.
2. Data gating of the lane's pool sums, per group of eight entries (R41,
   R42).
3. Sizing down and RVT off the critical cones was not tried. The flow already
   takes RVT first and swaps thresholds only where setup needs them.
4. The clock tree was left to the tree builder. Its power fell with the
   sinks that gating removed, and no level was taken out by hand (R43).

The figures below are from the sign-off runs of release 1.4's clean run
(``1c6dda4``, run record *Release 1.4*) against those of 1.3's layouts at the
peak, per lane and for the top's own cells (``make power-units``). The clean
run's lane is byte-identical to the development build of ``9e29955`` that the
levers were judged on (DEF and netlist compared). Its top differs from that
build by the fabric chain's scan budgets in the flow (``1c6dda4``), which
moved the top's repairs and clock tree a little: the development top's own
cells took 5.380 mW, the release's 5.598 mW.

======================== ========= ========= ========= =================================
Lane, mW at the peak     1.3       1.4       Change    Lever
======================== ========= ========= ========= =================================
Map flops                0.677     0.052     -0.625    gates per entry
Map gates                0.001     0.024     +0.023    64 new gates
Map sums and muxes       0.620     0.098     -0.522    base isolated per group of eight
Clock tree               0.927     0.715     -0.212    576 sinks behind 64 gates
Rest of the lane         1.408     1.398     -0.010
Macros (estimate)        1.230     1.230     0
Total (``power_mw``)     4.863     3.517     -1.346    -27.7%
======================== ========= ========= ========= =================================

======================== ========= ========= ========= =================================
Top's own cells, mW      1.3       1.4       Change    Lever
======================== ========= ========= ========= =================================
Allocator                2.369     1.897     -0.472    bitmaps per group of eight tags
Predictor                0.409     0.087     -0.322    table per entry
Capture                  0.334     0.113     -0.221    row figures and written bits
Sequencer                0.424     0.238     -0.186    range slots per slot
Clock tree               2.051     1.907     -0.144    sinks behind the gates
Rest of the top          1.355     1.356     +0.001
Total                    6.942     5.598     -1.344    -19.4%
======================== ========= ========= ========= =================================

With eight lanes the strip went from 45.848 to 33.734 mW at the peak, 26.4%
under 1.3 and under the goal of 41.26 mW.

The allocator's flops fell from 1.306 to 0.810 mW: its bitmaps change in
every replay cycle, but in a few groups of eight tags only. Its candidate
masks (512 flops, 0.60 mW) load in every replay cycle and were left as they
were. Leakage of the top rose from 0.096 to 0.145 mW, with SLVT at 12.7% of
its cells against 6.4%. Which paths took the added SLVT cells was not
traced.

The reasons, as the power report of 1.3's peak gave them:

* ``u_map``: 576 flops at 0.677 mW and the sums at 0.620 mW, while the
  enable activity showed 2 of 64 entries loading in a replay cycle.
* ``u_control.u_allocator``: 1,024 flops at 1.306 mW, the free and pending
  bitmaps clocked in every cycle with a few of their groups changing.
* ``u_control.u_predictor``: 288 table flops at 0.406 mW that load only at a
  run's end, a retire or a restore, none in the window.
* ``u_control.u_capture``: 0.287 mW of flops that load only as a row joins a
  body, none in the window.
* ``u_control.u_sequencer``: 0.351 mW of flops, the eight range slots of
  which one is written a cycle.

Area
----

The lane's area by class, from ``make lrb_lane-area`` on the final layouts
(um\ :sup:`2`):

=============================== ========= ========= =========
Class                           1.3       1.4       Change
=============================== ========= ========= =========
Logic                           2,981.1   2,930.2   -50.9
Scan swap                       356.1     356.2     +0.1
Taps                            39.8      39.8      0
Port buffers                    41.6      44.1      +2.5
Repair buffers                  70.0      62.7      -7.3
Clock tree                      52.3      55.8      +3.5
Hold, macro inputs              5.5       0.9       -4.6
Hold, north inputs              3.8       0.7       -3.1
Hold, scan paths                26.2      25.2      -1.0
Hold, others                    44.5      41.6      -2.9
Timing repair                   18.9      12.2      -6.7
Total                           3,639.7   3,569.4   -70.3
Utilization (project's script)  51.8%     50.8%
=============================== ========= ========= =========

The logic line holds the 64 new gates (64 x 0.262 = 16.8 um\ :sup:`2`) and
the isolating AND gates on the base (72 gates by the RTL, which synthesis
may merge), and has lost the entries' 576 hold multiplexers, so it fell by
50.9 um\ :sup:`2` in all. The lane has 52% at 3,652.5 um\ :sup:`2`, so 83.1
um\ :sup:`2` are now left. The top's standard-cell area went from 12,440.1 to
12,548.0 um\ :sup:`2` (flow figures of the final layouts).

A body that writes every group
------------------------------

The workload's loop writes two registers, so its gain is the best case. A
probe run on a body of 32 micro-ops that writes 21 registers in all eight
groups (run record *Gated map with a body that writes all eight groups*)
gave 6.618 mW a lane on 1.3 and 6.136 mW on 1.4, 7.3% less. There the
isolated sums swing twice an iteration and cost 0.21 mW of the 0.68 mW that
the clocks and registers save.

Not done
--------

Sizing down and threshold recovery off the critical cones, and the clock
tree's own sizing, were not tried. The lane's port registers that load every
cycle but never change in the window (``north_uop_q``, ``pass_uop_q``,
``cmd_load_data_q``, ``cap_low_q``, ``dep_data_q``, 340 bits, 0.40 mW)
and the exit map register were left on the free clock, because a gate would
move the port registers' clock insertion (R43). The top's candidate masks
were left as they were.

Clock insertion (R43)
---------------------

The port-clock script (``make checks``) on 1.3's final layouts and on the
clean run of 1.4, in ps from the clock pin (mean of the registers):

=========================================== ======== ======== ======== ========
Figure                                      1.3 SS   1.4 SS   1.3 FF   1.4 FF
=========================================== ======== ======== ======== ========
``clk`` to the top's registers              515.7    431.9    286.1    239.8
``clk`` to the eight lanes' clock pins      297.3    219.4    163.1    127.4
lane clock pin to the lane's registers      229.0    231.9    121.5    121.8
lane registers after the top's, mean        10.6     19.4     -1.5     9.3
``hclk`` to the fabric registers            271.9    260.7    166.2    155.1
=========================================== ======== ======== ======== ========

The lane's own tree kept its insertion (+2.9 ps at SS). The top's did not:
its registers now see the clock 83.8 ps earlier at SS, 59.4 ps at TT and
46.3 ps at FF, and the lanes' clock pins 77.9, 50.8 and 35.7 ps earlier. The
top's tree now reaches about 1,100 of its flops through 89 new gates rather
than directly. Which of the tree builder's choices shortened it was not
traced. The script's bound is 5% of
the ``func`` period, 62.5 ps, so the move at SS is over it, and R43's rule
that every port register keeps 1.3's insertion is not met at SS. Every port
budget counts from the mean arrival of the port registers, so the
sign-off's timing holds (flat and top hold at FF +8 ps and +8.9 ps, against
+1 and +0.9 in 1.3), but the core must balance its clock against the new
figures, which the integration notes give. A fix would add the lost delay
back at the root of the top's tree (a buffer chain ahead of the tree) and
time flat and shift hold again. It was not made in this release.
