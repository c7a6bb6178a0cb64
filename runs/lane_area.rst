Lane area by class
=================

The lane's outline is fixed at RTL freeze (58.968 x 122.58 um, 7,024 um2 of
core beside the three macros), so the specification's 52% utilization allows
3,652 um2 of cells with the taps. The final layout at e1f253b held 3,745 um2
(53.3%). Before changing anything we split that area by class at each saved
stage with ``make lrb_lane-area`` (flow/common/area_table.py). It reads the
synthesized netlist and the DEF of each stage, sorts cells by the names that
synthesis and each repair give them, and follows every string of hold buffers
through its nets to the pin it ends on. A string that ends on a macro pin is
counted for the macro inputs, one that starts at a north input port
(``dec_valid``, ``dec_uop``, ``scan_in``) for the north inputs' -20 ps
margin, one that ends on a scan-in pin for the scan paths, and the rest as
others. Scan flops count at the area of the plain flop that synthesis chose,
and the difference stands as the scan swap.

Baseline, e1f253b (cell area in um2, cells in parentheses):

======================= ============== ============== ============== ============== ==============
Class                   Synthesis      Placement      Tree           Global route   Final
======================= ============== ============== ============== ============== ==============
Logic                   2,977 (20,247) 2,978 (20,203) 2,978 (20,203) 2,979 (20,198) 2,979 (20,198)
Scan swap               \-             356 (4,876)    356 (4,876)    356 (4,876)    356 (4,876)
Taps                    \-             40 (1,365)     40 (1,365)     40 (1,365)     40 (1,365)
Port buffers            \-             42 (550)       42 (550)       44 (550)       44 (550)
repair_design buffers   \-             6 (86)         0.3 (4)        0.4 (5)        0.4 (5)
Clock tree              \-             \-             62 (272)       62 (272)       62 (272)
Hold, macro inputs      \-             \-             2 (28)         3 (33)         3 (33)
Hold, north inputs      \-             \-             8 (111)        9 (114)        9 (114)
Hold, scan paths        \-             \-             30 (393)       40 (510)       40 (510)
Hold, others            \-             \-             74 (920)       98 (1,139)     98 (1,139)
Timing repair           \-             111 (1,425)    111 (1,425)    115 (1,476)    115 (1,476)
Total                   2,977          3,533          3,704          3,745          3,745
Utilization (%)         42.4           50.3           52.7           53.3           53.3
======================= ============== ============== ============== ============== ==============

Two classes stand out. Hold buffers take 150 um2 in 1,796 cells, all BUFx2
and BUFx3, because the platform's list of barred cells (``*xp*``) also bars
the kit's HB delay cells. Only 9 um2 of them come from the north inputs'
margin and 3 um2 from the macro inputs, so neither a smaller margin nor a
later macro clock would gain much. Timing repair takes 111 um2 already at
placement. The placement log shows where it comes from::

    [INFO GPL-1013] Total timing-driven delta area: 106.35 (+3.15%)

Timing-driven placement keeps the buffers of its trial repairs, although
the lane ends 85 ps inside the period at sign-off. The logic itself is
2,977 um2, and synthesis ran at its default effort.

Three attempts followed, one for each of these causes. Each is recorded on
its own: lane_area_hold.rst, lane_area_placement.rst and
lane_area_synthesis.rst. All three are kept together in the committed flow.
The final column below is the flow's own final layout at 4dceb5a. The
clean-checkout sign-off of that commit is in release.rst.

======================= ============== ============== ============== ==============
Class (final layout)    e1f253b        Hold cells     + placement    + synthesis
======================= ============== ============== ============== ==============
Logic                   2,979 (20,198) 2,980 (20,155) 2,983 (20,235) 2,945 (19,591)
Port buffers            44 (550)       33 (514)       44 (550)       44 (550)
repair_design buffers   0.4 (5)        0.3 (4)        84 (703)       76 (648)
Clock tree              62 (272)       58 (320)       66 (327)       64 (319)
Hold, all causes        150 (1,796)    91 (1,396)     90 (1,231)     98 (1,386)
Timing repair           115 (1,476)    120 (1,352)    10 (118)       22 (288)
Total                   3,745          3,679          3,672          3,644
Utilization (%)         53.3           52.4           52.3           51.9
======================= ============== ============== ============== ==============

The second column is the first form of the hold attempt, which freed the
delay cells for the whole layout and failed sign-off's slew check (see
lane_area_hold.rst). The committed form frees them for hold repair alone,
and was run only together with the placement change.

A fourth start, a power recovery after global routing (the flow's
RECOVER_POWER), stopped at once with an error in the flow's own report
step (``STA-0103 there are several scenes: name one with -scene``) and
changed nothing. It is not counted among the attempts.
