Gated map with a body that writes all eight groups
==================================================

Release 1.4 clocks each entry of the lane's map copy only when it loads, and
isolates the sums per group of eight entries. The workload's loop writes two
registers, so its gain is the best case. We measured the lane again on a loop
whose body writes registers in all eight groups, on release 1.3's routed lane
and on release 1.4's, with the same stimulus and window. Neither run is part
of the sign-off configuration or the runs table.

Stimulus and window
-------------------

The locked testbench has no directed run with such a body. The ``bodies``
run writes registers 1 to 7 and 9 (groups 0 and 1), and its cross-row loop
writes 16 to 30 (groups 2 and 3). The sweep loops write every register but
replay at most two iterations. The ``random`` run draws bodies over a window
of all 64 registers in about one loop of three, so we searched seeds 1 to 220
with a probe bound into ``lrb_tb`` that logs, at each core clock edge, lane 4's
``u_map.table_written``, its update, restore and load, and the replayed
micro-ops at the renamer port. Lane 4 is the lane that the power check
measures.

Seed 59 gives a body of 32 micro-ops (four rows) that writes 21 registers,
with at least one in every group (``table_written`` 0x1b428044085adb04). Its
first session replays 11 iterations from cycle 3616 to 3659, and the renamer
receives 8 replayed micro-ops in every cycle from 3619 to 3662. The window is
the 40 core clock edges from cycle 3619 (3858.387 ns) to 3658, which hold 10
map updates. The session is 44 cycles long, so a middle half as in the
workload's window would be only 22 cycles, and we took the whole steady part
instead. The run passes the testbench (``BENCH PASS``) on both releases' RTL
and on both netlists, with the same counters and ``FIGURE cycles 50239``, and
the probe log is the same for both releases' RTL cycle by cycle.

Each layout was measured by the sign-off command's power check alone, from a
temporary copy of ``signoff/lrb_lane.toml`` in its own tree with only the
power keys changed:

.. code-block:: toml

   [power]
   workload = "+test=random +seed=59 +period_ns=1.0666"
   from_ns = 3858.3
   to_ns = 3900.9

.. code-block:: text

   signoff run signoff/probe_all_groups.toml --only power --out <folder>

Both runs pass the check (``3 of 3 items passed``) with the note that
activity is counted from 3858.3 to 3900.9 ns of the run's 53,555.

Results
-------

One lane, ``func938``, TT, 40 cycles at 1.066 ns.

=============== ============ ============ ============ =======
Group (mW)      Release 1.3  Release 1.4  Change       Change
=============== ============ ============ ============ =======
Clock network   0.9341       0.7684       -0.1657      -17.7%
Sequential      2.2787       1.7628       -0.5158      -22.6%
Combinational   2.0802       2.2859       +0.2056      +9.9%
Macros          1.3248       1.3191       -0.0058      -0.4%
Leakage         0.0117       0.0075       -0.0042      -35.7%
Total           6.6178       6.1361       -0.4816      -7.3%
=============== ============ ============ ============ =======

The named cells of the map copy (``u_map``, its flops and clock gates) draw
0.829 mW on 1.3 and 0.343 mW on 1.4. On 1.4, 5.25 entries load per cycle on
average (21 entries at each of 10 updates in 40 cycles). The clock pins of the
map toggle 1,153 times a cycle on 1.3 and 223 times on 1.4, which is the 64
gates' clocks plus 5.26 entries of nine flops, so the activity agrees with the
probe.

The gain is 0.48 mW a lane (7.3%). The flops and the clock tree save
0.68 mW, and 0.21 mW of it is lost in the combinational logic. The sum
isolation causes the loss. With a body of four rows the base steps once per
iteration, and on 1.3 each sum changes once. On 1.4 every group is opened for
the update cycle and closed again, so each sum swings from its isolated value
to the new tag and back, twice per iteration. The map flops' D pins toggle
156 times a cycle on 1.4 against 23 on 1.3, and the pins of unnamed
(combinational) cells 6,051 times against 5,859.

What this does not show
-----------------------

Only one body and one window were run. The isolation costs one extra swing
of each open group's sums per iteration, so the loss per cycle depends on how
often the body updates. A body of eight micro-ops that writes all eight groups
would update every cycle, keep every group open and lose nothing on the sums,
but it would also load eight entries every cycle. We did not run such a body,
and no run of the testbench contains one. Longer sessions of seeds 109 and
216 (81 and 82 cycles, 22 and 36 registers written, 2.4 and 2.6 entries a
cycle) were found but not measured. The map's share of the combinational power
is inferred from pin toggles, since the unnamed cells have no unit in the
power report. Activity has no cell delays, so glitches on the sums are not
counted, and the macro figures rest on the SRAM estimate. Neither layout was
timed or checked otherwise in these runs.
