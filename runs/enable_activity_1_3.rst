Register enable activity at the peak, release 1.3
=================================================

We counted, for every register of both levels, how often it loads and how often
its value changes in the power window: the middle half of the workload's first
replay session, the window over which the testbench takes its throughput
figure. The RTL is release 1.3's (``93077c3``).

The RTL was elaborated by Yosys (``proc``, memories mapped to registers, then
``opt_dff``), which gives each register its clock and its load enable. The
elaborated netlist then replaced the RTL in the testbench, built by Verilator,
with a probe bound into ``lrb_top`` that counts at each register's own clock
edge. The workload ran with ``+verilator+seed+1 +test=workload
+period_ns=1.0666``, the stimulus of the sign-off's power check. The netlist
run repeats the RTL run exactly (``FIGURE cycles 1067``, ``replayed 960``,
8.00 micro-ops a cycle, ``BENCH PASS``), and every one of the 43,163 register
bits has a count. The run is ``make enable-activity``. It takes about 7.5
minutes, nearly all of it in building the two benches on four threads each.

The window is bench cycles [835, 896), 61 core clock edges from 889.577 ns,
with 26 fabric clock edges in it. The replay session runs from cycle 806 to 925.

In the tables, load is the share of clock edges at which a bit takes D (for a
gated register, the gate is open and the register's own enable is true).
Change is the share of edges at which the value of the register, or of one of
its enable groups, changes. Toggle is the share of edges at which a single bit
changes. Lane figures are per lane, averaged over the eight lanes. Banks are
sorted by bits times load, and the full lists are in the build folder
(``enable_activity.txt``).

Lane (4,867 register bits a lane)
---------------------------------

=========================== ====== ====== ====== ====== ===================================================
Bank                        Bits   Load % Change Toggle Clocking
=========================== ====== ====== ====== ====== ===================================================
``ren_uop_q``               128    100    100    5.6    every cycle
``s2_uop``                  128    100    100    5.6    every cycle
``u_skid`` entries (uop)    1,024  12.5   12.5   0.6    gated per entry (``push`` at the write pointer)
``north_uop_q``             92     100    0      0      every cycle
``pass_uop_q``              92     100    0      0      every cycle
``cmd_load_data_q``         72     100    0      0      every cycle
``cap_low_q``               44     100    0      0      every cycle
``dep_data_q``              40     100    0      0      every cycle
``u_map.map``               576    3.1    3.1    1.0    enable multiplexer, 64 entries: 2 load every cycle,
                                                        62 never
``cmd_iteration_q``         12     100    100    16.8   every cycle
``cmd_base_q``, ``_next_q`` 18     100    100    33     every cycle
``exit_map_q``              72     0      0      0      enable multiplexer
``u_map`` images            1,920  0      0      0      gated by the load beat of each checkpoint
``u_map.table_offset``,     576    0      0      0      gated by the offset-table beat
``table_written``
=========================== ====== ====== ====== ====== ===================================================

Top (4,223 register bits)
-------------------------

=================================== ====== ====== ====== ====== =============================================
Bank                                Bits   Load % Change Toggle Clocking
=================================== ====== ====== ====== ====== =============================================
``u_allocator.free``                256    100    100    4.7    every cycle
``u_allocator.pending``             256    100    100    4.7    every cycle
``u_allocator.mask_first``          256    100    100    2.3    enable multiplexer, enable always true
``u_allocator.mask_second``         256    100    100    2.3    enable multiplexer, enable always true
``u_control.cmd_load_data``         72     100    0      0      every cycle
``u_control.restore_iteration``     36     100    0      0      every cycle
``u_regfile.replayed``              32     100    100    6.0    enable multiplexer
``u_predictor.entry_valid``         16     100    0      0      every cycle
``u_sequencer.range_base``          72     12.5   3.7    3.7    enable multiplexer per range entry
``u_sequencer.range_offset``,       128    12.5   0      0      enable multiplexer per range entry
``range_stop``
``u_capture`` tables and words      1,651  0      0      0      gated (``stage_join``, ``group_valid``) or
                                                                enable multiplexer
``u_predictor`` entries and run     310    0      0      0      enable multiplexer
=================================== ====== ====== ====== ====== =============================================

Where the levers are
--------------------

In the lane the map copy is the main lever. Its 576 flops are
clocked every cycle and held by the multiplexer, but a body of four writes only
two entries, so 558 of them take a clock edge without loading. The exit-map
register adds 72 more that never load in replay. A further 399 bits a lane
(``north_uop_q``, ``pass_uop_q``, ``cmd_load_data_q``, ``cap_low_q``,
``dep_data_q`` and the small command fields) load every cycle but never change,
because the decoders are held and no capture or map beat runs in replay. They
have no enable today, so gating them needs one derived from the valid or
command that qualifies each of them.

At the top the allocator's four 256-bit bitmaps are clocked and loaded every
cycle, and only about 2 to 5% of their bits change. Gating them as whole
registers saves nothing in replay, since each changes somewhere in every cycle.
Only a split into groups that are enabled by the tags released and allocated in
the cycle would help. A larger and simpler lever is the 1,025 bits held by
enable multiplexers that never load in the window: the predictor entries (288),
the capture's ``dests_in_row`` and ``table_written`` (192), the session table
(108) and the register file's counters and data (192), plus the AHB data
registers on the fabric clock. ``cmd_load_data`` (72 bits)
and ``restore_iteration`` (36 bits) load every cycle and never change in
replay.

What was not done
-----------------

The counts are zero-delay and per clock edge, so glitches are not counted. Only
the workload's window was measured, and no other test. The clock gate enables
are quoted from the RTL text of each wrapper instance.

Release 1.4
-----------

``make enable-activity`` on 1.4's RTL (``9e29955``) repeats the run exactly
(``FIGURE cycles 1067``, ``replayed 960``, every register bit counted) and
shows the new gates open in these shares of the window's 61 edges:

=============================================== ====== ====== ========================================
Bank                                            Bits   Load % Gate enables (share of edges open)
=============================================== ====== ====== ========================================
lane map entries (``u_map.g_entry[*].tag``)     576    3.1    64, one an entry: 2 always open, 62 never
allocator free bits, 32 groups of 8             256    9.4    6.6 to 13.1, median 9.8
allocator pending bits, 32 groups of 8          256    9.4    6.6 to 13.1, median 8.2
sequencer range slots                           200    12.5   8, 11.5 to 13.1
predictor entries (tag, count, confidence)      288    0      16, none open
capture row figures and written bits            192    0      2, none open
=============================================== ====== ====== ========================================

The allocator's candidate masks (512 bits) still load in every edge and stay
on the free clock, as do the lane's port registers that load every edge and
never change here (340 bits a lane).
