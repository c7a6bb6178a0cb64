Power at the peak, release 1.3
==============================

Releases 1.0 to 1.3 took power and IR over the whole workload run, 1,067
cycles at 1.066 ns of which 120 replay, so their figures were run averages.
The requirements put the peak at sustained replay of the four-micro-op loop
with all lanes emitting and all map copies updating, and judge IR at 1.25
times it. From release 1.4 the power check counts activity only in the peak
window, and release 1.3's routed layouts were measured again there, with no
flow change, as the baseline of 1.4's goals.

The window
----------

The window is the steady state of the first replay session, the one over
which the testbench takes its throughput figure. ``run_workload`` keeps the
cycles of every group that carries a replayed micro-op and takes the middle
half of them::

    first = replay_cycle_at[0];
    last = replay_cycle_at[replay_cycle_at.size() - 1];
    low = first + (last - first) / 4;
    high = last - (last - first) / 4;

The sign-off's power check runs the workload in Verilator with
``+verilator+seed+1``. A probe bound into the bench (not part of it) printed
the session's cycles there: replay from cycle 806 to 925, so the window is
cycles 835 to 895, 61 cycles. The bench's ``cycle`` counts clock edges. The
simulated period is 1.066 ns, since each half period of 0.5333 ns rounds to
533 ps, so edge *k* falls at 0.533 + (*k* - 1) x 1.066 ns, edge 835 at
889.577 ns and edge 896 at 954.603 ns. Both configurations set::

    from_ns = 889.5
    to_ns = 954.5

which counts the 61 edges from 835 and the logic's response to each. The
annotation bar holds there: 100% of the lane's 99,127 pins and of the top's
208,919 were annotated, against 95%. The project's simulator draws other
random numbers for the same seed, and its replay runs from cycle 801 to 920,
so the window belongs to the stimulus of the sign-off run.

What was run
------------

On commit 407dfa4 (1.3's RTL, with the new window), with the layouts of
release 1.3 (d25ac7b, DEF equal to the release's clean build):

* ``signoff run signoff/lrb_lane.toml --record``: SIGNOFF PASS, 28 passed.
  The first whole run failed only ``record`` (power 4.8632 mW against the
  recorded 3.8634), so it was run again with ``--record`` to give the top a
  passing lane run.
* ``signoff run signoff/lrb_top.toml --only power,ir`` with that lane run:
  both passed.
* The strip's IR maps at 1.25 times that power (``flow/handoff/strip_ir.py``
  as ``make ir-maps`` runs it), ``doc/images/strip_ir_vdd_peak_1_3.png`` and
  ``strip_ir_vss_peak_1_3.png``.

Power
-----

TT, ``func938``, with the SRAM estimate of 0.41 mW a macro in both figures.
The strip is the top's own cells plus eight lanes, each counted with its own
run's power.

========================= ========== ========== ========== ==========
mW                        Lane peak  Lane run   Strip peak Strip run
========================= ========== ========== ========== ==========
Total (``power_mw``)      4.8632     3.8634     45.8477    37.0321
Clock network             0.9335     0.8839     2.0527     2.1045
Sequential                1.7989     1.5947     3.2792     3.2870
Combinational             0.9007     0.1542     1.6106     0.7334
Macros                    1.2300     1.2306     38.9053    30.9072
Leakage                   0.0128     0.0129     0.0960     0.0930
Internal                  2.4425     1.9374     4.6024     4.3619
Switching                 1.1779     0.6832     2.2440     1.6700
========================= ========== ========== ========== ==========

The strip's groups other than macros are the top's own cells, and its macro
figure holds the eight lanes. The peak is 1.259 times the run average in the
lane and 1.238 times in the strip, under the plan's estimate of 1.6 to 1.9,
because the clocks and the SRAM estimate are the same in both and the
registers that replay does not load are clocked in every cycle of the run.
What grows is the logic that replay drives: the lane's combinational power
rises from 0.154 to 0.901 mW.

By unit, from ``make power-units`` on the two runs (the cells outside the
macros; an unnamed cell counts with the registers that its outputs reach):

======================== ======= ======= ======= =======
Lane unit                mW      Clock   Seq.    Comb.
======================== ======= ======= ======= =======
Map (``u_map``)          1.298   0.001   0.677   0.620
Clock tree               0.927   0.927
Rename output (``ren``)  0.281           0.158   0.123
Skid queue               0.231   0.005   0.198   0.028
S2 stage                 0.226           0.160   0.066
Command register         0.200           0.184   0.016
North and pass registers 0.211           0.211
Exit map register        0.082           0.082
Other registers          0.128           0.128
Port buffers             0.048                   0.048
All                      3.633   0.934   1.799   0.901
======================== ======= ======= ======= =======

======================== ======= ======= ======= =======
Top unit (own cells)     mW      Clock   Seq.    Comb.
======================== ======= ======= ======= =======
Allocator                2.369           1.306   1.063
Clock tree               2.051   2.051
Sequencer                0.424           0.351   0.073
Predictor                0.409           0.406   0.003
Port buffers             0.390                   0.390
Control (own registers)  0.356           0.335   0.021
Capture                  0.334   0.001   0.287   0.046
Register file            0.306           0.298   0.008
Sessions                 0.148           0.147   0.001
Other                    0.155           0.150   0.005
All                      6.942   2.053   3.279   1.611
======================== ======= ======= ======= =======

The map's 576 flops take 0.677 mW and its 64 pool sums 0.620 mW of the
lane's 3.633 mW outside the macros, while only 2 of its 64 entries load in a
replay cycle (run record *Register enable activity at the peak, release
1.3*). At the top the allocator's bitmaps and candidate masks (1,024 flops)
take 1.306 mW.

IR drop
-------

============ ========== ========== ========== ===================
Level, rail  Peak %     Run %      Limit %    Worst point
============ ========== ========== ========== ===================
Lane, VDD    0.629      0.484      0.9        lane clock buffer
Lane, VSS    0.619      0.480      0.9        lane clock buffer
Top, VDD     0.830      0.797      1.5        load_slew11360
Top, VSS     0.891      0.766      1.5        broadcast_3_cmd_base_2
============ ========== ========== ========== ===================

At 1.25 times the peak the strip's maps, each lane's drop added at its place,
give 9.20 mV on VDD (1.315%) and 8.86 mV on VSS (1.266%) against 3%. The
top alone gives 1.037% and 1.114% against its 1.875%, the lane 0.786% and
0.773% against 1.125%, and the simple sum of the worst points 1.823% and
1.888%. Release 1.3 therefore meets every share and the strip's 3% at the
peak as well. Its run-average figures at 1.25 times were 1.027% and 0.996%.

Goals of release 1.4
--------------------

Each configuration has a goal on ``power_mw`` at 0.9 times this baseline,
rounded down to 0.01 mW: 4.37 mW for the lane (0.9 x 4.8632) and 41.26 mW
for the strip (0.9 x 45.8477).

Not done
--------

Glitch power is not counted (the activity has no cell delays), and the SRAM
power is the estimate. The release 1.2 layouts were not measured at the
peak.
