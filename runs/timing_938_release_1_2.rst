Release 1.2 layouts timed at 937.5 MHz
======================================

Before any change for the faster grade we timed release 1.2's routed layouts
(commit ``7b92bff``) in mode ``func938`` (1,066.6 ps) on their own sign-off
parasitics. Both levels miss setup at SS. The lane is 81.6 ps short and the
top 109.4 ps short, and hold at FF still passes. The lane's gap is 20 ps
smaller than the plan's estimate, because its func worst (+81.3 ps) was the
``dec_valid`` to ``cap_slot_valid`` port path, whose budgets scale with the
period and so keep their slack. The top's gap is 44 ps larger than the
estimate. Its worst paths are not at the ports but inside the control logic,
which had only about 74 ps in hand at 800 MHz and loses the whole 183.4 ps.

Method
------

Each level was timed alone with OpenSTA (``sta``), as the sign-off timing step
sets it up. We read the Liberty of all three threshold flavours at the corner
and the macro view, the sign-off netlist (``layout/final.v``) and its
parasitics (``SS.spef`` or ``FF.spef``), then ``constraints/lrb_L.sdc`` with
``SIGNOFF_MODE=func938`` and ``::clock_tree_built`` set. Clocks were
propagated, on-chip variation set and the parasitics read again. The top
reads the lane as its Liberty view (``lrb_lane_slow.lib`` or
``lrb_lane_fast.lib``). ``flow/common/endpoint_slacks.tcl`` writes the slack
of every endpoint and the paths within 183.4 ps of the worst, and
``make slack-histograms HIST_BUILD=... HIST_NAME=slack_938_1_2`` draws the
pictures from them.

As a check of the setup, mode ``func`` gives +81.3 ps at the lane, exactly
the sign-off figure, and +46.0 ps at the top against the sign-off command's
+45.4 ps.

Results by level
----------------

============ ======== ============== ========== ============== =================
Level        Mode     Setup SS (ps)  TNS (ps)   Failing        Hold (ps)
============ ======== ============== ========== ============== =================
lrb_lane     func     +81.3          0          0              +7.9 FF (1.2)
lrb_lane     func938  -81.6          -1,267     44 of 10,176   +7.9 FF
lrb_top      func     +46.0          0          0              +9.6 FF (1.2)
lrb_top      func938  -109.4         -17,432    628 of 12,497  +9.6 FF
lrb_top      shift    -92.6          -1,444     \-             \-
flat strip   func     +54            \-         \-             +7 FF, +30 SS
flat strip   func938  -110           \-         \-             +7 FF, +30 SS
flat strip   shift    -92            \-         \-             +7 FF, +30 SS
============ ======== ============== ========== ============== =================

The flat rows come from ``checks/flat_timing.py``, which now times
``func938`` too, pointed at the 1.2 build with ``--saved-copy``. The flat
worst in ``func938`` is the top's own allocator path (-109.6 ps), and the
flat hold worst is ``dec_uop[144]`` into lane 1's ``north_uop_q`` at FF.

The ``shift`` rows are new failures of the 1.3 constraints rather than of
the grade. Resets are now bounded at 1,066.6 ps in every mode, and in shift
``test_mode`` sends ``rst_n`` past the synchronizer through the bypass into
the allocator's synchronously reset ``free`` bitmap, which arrives at
1,140 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_control.u_allocator.free[23]$_SDFF_PP1_
    Path Group: path delay
           1140.1   data arrival time
    1066.6 1066.6   max_delay
           -92.5   slack (VIOLATED)

Slack histograms
----------------

Counts of endpoints in 10 ps bins at ``func938`` SS, up to 183.4 ps above the
worst. The pictures are ``doc/images/slack_938_1_2_lane.png`` and
``doc/images/slack_938_1_2_top.png``.

The lane has 10,176 timed endpoints and the top 12,497.

=============== ========= =============== =========
Lane slack (ps) Endpoints Top slack (ps)  Endpoints
=============== ========= =============== =========
-90 to -80              1 -110 to -100            1
-80 to -70              1 -100 to -90             4
-70 to -60              1 -90 to -80             12
-60 to -50              2 -80 to -70              8
-50 to -40              3 -70 to -60             21
-40 to -30             12 -60 to -50             35
-30 to -20              7 -50 to -40             74
-20 to -10             13 -40 to -30             90
-10 to 0                4 -30 to -20            112
0 to 10                15 -20 to -10            153
10 to 20               23 -10 to 0              118
20 to 30               23 0 to 10               182
30 to 40               20 10 to 20              174
40 to 50               19 20 to 30              210
50 to 60               10 30 to 40              234
60 to 70               14 40 to 50              273
70 to 80               11 50 to 60              217
80 to 90               10 60 to 70              200
90 to 100              14 70 to 80              151
100 to 110             18 80 and up           10228
110 and up           9955
=============== ========= =============== =========

Path classes
------------

Every endpoint whose worst path lies within 183.4 ps of the level's worst
(208 in the lane, 2,187 at the top) was put into a class by its start and
end group. Each row gives the class's worst path, split into the launch
(clock to output of the register or macro, or the input delay), the cells
and the wires after it, the stage count and the count of RVT, LVT and SLVT
cells. The RVT column is the share of the path's cell delay in RVT cells.

===== ======================================================================== =================== ====== ===== ====== ===== ===== ====== ====== ====
Class Path                                                                     Endpoints (failing) Worst  Gain  Launch Cells Wires Stages R/L/SL RVT 
===== ======================================================================== =================== ====== ===== ====== ===== ===== ====== ====== ====
L1    micro-op macro read -> map offset read -> pool sum -> S2                 27 (22)             -81.6  81.6  240    714   160   16     5/8/3  48% 
L2    map update loop (cmd base, restore, checkpoint -> map flops)             167 (21)            -50.7  50.7  84     882   60    18     16/2/0 95% 
L3    lane index -> pair half select -> pool sum -> S2                         3 (1)               -22.4  22.4  146    833   11    14     11/3/0 78% 
L4    map load -> map flops                                                    10 (0)              +57.9  0     111    761   36    12     9/3/0  72% 
L5    dec_valid -> cap_slot_valid (port to port)                               1 (0)               +81.3  0     722    79    4     3      1/0/2  39% 
T1    allocator internal (present range, free bitmap -> free bitmap, masks)    452 (42)            -109.4 109.4 91     958   9     24     14/9/1 65% 
T2    sequencer row -> row offset                                              3 (3)               -97.1  97.1  102    943   8     22     22/0/0 100%
T3    allocator free bitmap -> sequencer counts and ranges                     101 (25)            -94.1  94.1  99     916   11    24     14/6/4 58% 
T4    capture internal (word, row, table -> offset table, entries)             796 (172)           -87.0  87.0  77     952   23    26     5/16/5 27% 
T5    east-edge resolution registers -> control, sequencer, predictor, capture 366 (101)           -86.0  86.0  95     927   40    30     5/18/7 23% 
T6    sequencer read slot -> allocator present range                           6 (4)               -84.4  84.4  90     963   11    24     24/0/0 100%
T7    bru_* ports -> east-edge registers                                       31 (22)             -83.6  83.6  1189   315   16    9      9/0/0  100%
T8    capture word -> control, sessions, predictor                             94 (46)             -76.5  76.5  83     896   21    24     10/9/5 52% 
T9    ren_release_tag port -> allocator free bitmap                            229 (205)           -64.1  64.1  926    552   7     15     8/6/1  61% 
T10   core reset synchronizer -> allocator, top                                7 (4)               -51.2  51.2  94     897   26    22     14/8/0 67% 
T11   control registers -> allocator, register file                            10 (4)              -25.2  25.2  93     869   17    20     18/2/0 90% 
T12   predictor internal                                                       78 (0)              +12.5  0     91     813   11    19     13/5/1 78% 
T13   other                                                                    14 (0)              +28.5  0     99     783   20    18     7/6/5  47% 
===== ======================================================================== =================== ====== ===== ====== ===== ===== ====== ====== ====

Two lane paths in short (SS, ps, delay and arrival)::

    u_uop_high.u_macro/rd_out[14]  (fakeram_32x46) 239.8  430.7  fanout 72, 72.4 fF
    _23183_/A (CKINVDCx20_ASAP7_75t_L)     wire  126.0  556.8
    _23217_/Y (AND2x6_ASAP7_75t_R)               90.8  687.7  fanout 65
    _23269_ AO32 .. _23312_ OR5 (map read mux)  ~230    927.4
    _23416_ .. _23979_ FAx1 carry chain (6)     ~250   1206.8
    s2_uop[116]$_DFF_P_/D                               1305.0  required 1223.3  slack -81.6

    cmd_restore_q$_SDFF_PP0_/QN                         328.6
    load_slew6809 .. load_slew6812 (4 buffers)   264.1  633.5
    _27610_ AO32, _27624_ OR2                    118.0  763.1
    _27625_ .. _27661_ FAx1 carry chain (7, RVT)  407   1170.0
    u_map.map[223]$_DFFE_PP_/D                          1271.0  required 1220.0  slack -50.7

Two top paths::

    u_control.u_allocator.present_start_q[0]/QN (RVT)   590.3
    rebuffer, AO32, OA331, OA332 x2, AO221, AO21   ...   958.4
    rebuffer8301 .. 8303 (3 buffers)                    1076.0
    OR2x4, INVx8, AO21x2, OA331, OR4x1, AO331 (RVT)      1413.0
    hold21447, hold21725 (BUFx2_R)               61.0   1474.0
    _60383_ OR4x1, hold21251 (BUFx2_R)           84.0   1558.0
    u_control.u_allocator.free[251]/D          required 1448.0  slack -109.4

    ren_release_tag[38]                                  925.8  (input delay 426.6 after the clock)
    hold13925 (BUFx2_L), port_buffer (BUFx4_R)   67.8    995.7
    11 stages of AO/OA/AND, 8 of them RVT        489.3  1485.0
    u_control.u_allocator.free[192]/D          required 1421.0  slack -64.1

Hold buffers sit on the worst setup path of 241 of the top's 628 failing
endpoints. On the allocator's worst path they cost 93 ps of the 109.4.

Planned fix by class
--------------------

Threshold mix and sizing come first everywhere, since every failing class
has most of its time in cells and most paths carry RVT cells. Where a class
has another cause in its report, that is fixed first.

======= ============================================================================
Class   Planned fix and reason
======= ============================================================================
L1      Buffer the macro read data before SLVT. ``rd_out[14]`` drives 72 pins and
        loses 126 ps in the wire to its first inverter, which no swap reaches, so
        repair must split that net and the map read mux must be placed at the
        macro's pins. Then SLVT on the read mux and the pool-sum carry chain
        (343 ps of RVT, 272 ps of LVT). A register after the read data is the
        fallback only, as its 138 flops do not fit the lane's 19.5 um2.
L2      SLVT on the map update adders and the restore select. 95% of the 882 ps
        of cells is RVT. The four-buffer broadcast of ``cmd_restore_q`` (264 ps)
        is resized or cloned by the map copy's rows.
L3      SLVT on the pair-half select and the pool sum (78% RVT, 22 ps needed).
T1      Take the hold buffers off the allocator's setup paths, then SLVT. Three
        BUFx2 hold cells cost 93 ps of the 109.4 ps, so hold repair must be run
        with a setup margin on these endpoints. The rest (65% RVT) is SLVT.
T2, T6  SLVT. The sequencer's row and read-slot cones are all RVT, 22 to 24
        stages, and a third of 943 ps is three times the gain they need.
T3, T8  SLVT on the free-bitmap count and capture word cones (58% and 52% RVT).
T4      SLVT on the capture's offset-table write. This cone is mostly LVT
        already (27% RVT), so the gain per swap is smaller and it takes the
        largest number of cells (796 endpoints). If the swap does not reach
        it, the dependence analysis gets an RTL change with its own review row.
T5      SLVT, then the floorplan. The resolution registers sit in the east
        channel, 40 ps of wire from the control logic, and the cone is only 23%
        RVT. Recovery has one cycle spare (5 of 6), so a copy of ``e0_iteration``
        registered next to the control logic is the RTL fallback.
T7      SLVT on the nine RVT stages between the ``bru_*`` pins and the east-edge
        registers. The 690 ps budget does not scale with the period.
T9      Remove the hold buffer ahead of ``ren_release_tag``'s port buffer
        (21.5 ps), then SLVT (61% RVT). Registering the released tags at the
        south edge is the RTL fallback, if the bench and the pool accounting
        allow the extra cycle.
T10     SLVT on the reset synchronizer's fan-out into ``free``, and a reset
        tree of its own sized for 1,066.6 ps. The same tree carries the
        ``shift`` mode's ``rst_n`` bypass path, which misses the new bound by
        92.5 ps.
T11     SLVT (90% RVT, 25 ps needed).
======= ============================================================================

SLVT trial
----------

To size the threshold lever we swapped, in an STA session only, every cell
on the worst path of each failing endpoint to its SLVT twin (the same cell
name with ``_SL``, so the same footprint), timed again and repeated on what
still failed. Nothing was written back. Flops on those paths were swapped
too.

=========== ======= ================ ================= =================
Level       Round   Cells swapped    Setup SS (ps)     Failing
=========== ======= ================ ================= =================
lrb_lane    0       0                -81.6             44
lrb_lane    1       428              -18.9             2
lrb_lane    2       435              -7.3              2
lrb_lane    3       440              +1.6              0
lrb_top     0       0                -109.4            628
lrb_top     1       3,873            -13.2             31
lrb_top     2       4,115            +1.0              0
=========== ======= ================ ================= =================

With the same swaps, hold at FF goes from +7.9 to +7.0 ps in the lane and
from +9.6 to -2.8 ps at the top, on three capture paths (``u_capture.entry`` to ``dep_low`` and ``dep_high``, -2.8, -2.0 and -1.0 ps) at the top. The swaps would bring SLVT in the lane from 42 to
482 of 22,271 cells (2.2%), at the top from 1,943 to 6,058 of 52,765 (11.5%),
and over the strip from 1.0% to 4.3%, well inside the 28%. The trial keeps
the routed wires and the present sizes, so it says how far threshold alone
reaches. It leaves no margin, and the lane's first round stops at -18.9 ps on
the macro read path, whose 126 ps wire from ``rd_out[14]`` is untouched by a
swap.

Not run
-------

Only STA was run. No leakage or power was computed for the trial, the swaps
were not placed or legalized, and the trial was not checked at TT or in
``shift``. The macro has only a typical view, so every path from its read
data is an estimate. No sign-off command was run on these layouts in
``func938``.
