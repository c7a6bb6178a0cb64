Runs
====

One line a run that reached a stage worth recording. Slack is the worst at the
slow corner in the functional mode (``func938`` from release 1.3 on), in ps, from the flow's own report of that
stage unless the sign-off command is named. An STA 938 row times a routed
layout again in mode ``func938`` on its own sign-off parasitics. DRC is the detailed router's
count of violations on a route row, and on a sign-off or clean row the
sign-off deck's count of judged markers. The deck draws a sample of windows
(36 of the lane's 78 and 162 of the top's 806 in every run whose record gives
the count), so the rest of each die is not checked by it. Records of the runs
that decided something are beside this file. A trial row is a working copy
that was not committed as it stood, and its record says what it held. The
slack of a sign-off row with no DRC count comes from the slack, electrical
and clocks groups alone. A DRC draws row counts the judged markers over all
the draws in its record. On the release 1.1 layouts these were 14 draws at the
lane (every window) and 4 at the top (302 of 806 windows), on the release
1.2 layouts, the second pair of rows, 10 at the lane (every window) and 4 at
the top (322 of 806 windows), on the release 1.3 layouts, the third pair,
8 at the lane (every window) and 6 at the top (375 of 806 windows), and on
the release 1.4 layouts, the fourth pair, 10 at the lane (every window) and
4 at the top (317 of 806 windows). The last DRC draws row is of the release
1.5 top, changed in metal only, with 6 draws on the change's first version
and seed 9 again on the released one (385 of 806 windows, 482 with release
1.4's four). From release 1.4 the
power behind the goals is taken at the peak (run record *Power at the peak,
release 1.3*).

========== ========= ========== ================= ======== ======== ======= ======== ===== ============ =========================
Level      Commit    Stage      Cells             WNS      TNS      Hold    Overflow DRC   Area (um2)   Record
========== ========= ========== ================= ======== ======== ======= ======== ===== ============ =========================
lrb_lane   efff356   synthesis  18,073 (CP 2)     \-       \-       \-      \-       \-    \-           synthesis.rst
lrb_top    784bca9   synthesis  32,658 (own)      \-       \-       \-      \-       \-    \-           synthesis.rst
lrb_lane   616d649   placement  23,520            +138.0   0        -11.6   14 edges \-    3,512 cells  lane_place.rst
lrb_top    68ac550   placement  51,535            -171.2   -13,600  -11.5   \-       \-    11,235 cells top_place.rst
lrb_lane   07ffcaf   route      25,472            +49.4    0        +2.0    0        0     3,727 cells  lane_route.rst
lrb_lane   3e26027   sign-off   24,107 placed     +94.0    0        +12.4   \-       0     3,688 cells  lane_signoff.rst
lrb_top    5dd0c05   placement  52,986            +158.2   0        -7.8    \-       \-    11,398 cells top_place.rst
lrb_lane   06d3520   clean      24,107 placed     +94.0    0        +12.4   \-       0     3,688 cells  clean_rebuild.rst
lrb_top    a338ffb   route      60,188            +68.7    0        -3.7    0        0     \-           top_route.rst
lrb_lane   d6aaf60   sign-off   25,768 placed     +93.8    0        +1.7    \-       0     \-           lane_outline.rst
lrb_top    bda740b   route      60,065            +108.8   0        -1.9    0        0     \-           top_route2.rst
lrb_lane   6ea6529   sign-off   24,297 placed     +85.6    0        +1.6    \-       0     3,705 cells  lane_outline.rst
lrb_lane   9d2a1cd   clean      24,297 placed     +85.6    0        +1.6    \-       0     3,705 cells  clean_rebuild.rst
lrb_top    9d2a1cd   clean      51,222 placed     +59.5    0        +9.8    0        0     6,745 cells  clean_rebuild.rst
lrb_top    d7fa185   sign-off   51,109 placed     +86.8    0        +10.9   0        0     6,761 cells  top_signoff.rst
lrb_top    e1f253b   clean      51,109 placed     +86.8    0        +10.9   0        0     6,761 cells  clean_rebuild.rst
lrb_lane   trial     sign-off   23,741 placed     +82.9    0        +7.4    \-       \-    3,639 cells  lane_area_hold.rst
lrb_lane   trial     route      23,631 placed     +39.5    0        -14.5   \-       \-    3,678 cells  lane_area_placement.rst
lrb_lane   trial     sign-off   23,164 placed     +84.0    0        +7.0    \-       \-    3,632 cells  lane_area_hold.rst
lrb_lane   4dceb5a   sign-off   22,782 placed     +80.0    0        +4.5    \-       \-    3,605 cells  lane_area_synthesis.rst
lrb_lane   1aa39c1   clean      22,782 placed     +80.0    0        +4.5    \-       0     3,605 cells  release.rst
lrb_top    1aa39c1   clean      51,629 placed     +67.1    0        +8.5    0        0     6,806 cells  release.rst
lrb_top    32a5465   route      60,487            +62.9    0        +10.6   0        0     \-           top_dead_buffers.rst
lrb_lane   65dae30   sign-off   22,271 placed     +81.3    0        +7.9    \-       \-    3,593 cells  lane_spares.rst
lrb_lane   623975a   clean      22,271 placed     +81.3    0        +7.9    \-       0     3,593 cells  release_1_1.rst
lrb_top    623975a   clean      52,765 placed     +45.6    0        +9.6    0        0     6,966 cells  release_1_1.rst
lrb_lane   \-        DRC draws  \-                \-       \-       \-      \-       1     \-           drc_coverage.rst
lrb_top    \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_lane   b13bed9   route      23,561            +37.7    0        -12.2   \-       0     3,616 cells  lane_grid_marker.rst
lrb_lane   de58aea   metal fix  22,271 placed     \-       \-       \-      \-       0     3,593 cells  lane_grid_marker.rst
lrb_lane   \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_top    \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_lane   7b92bff   clean      22,271 placed     +81.3    0        +7.9    \-       0     3,593 cells  release_1_2.rst
lrb_top    7b92bff   clean      52,765 placed     +45.4    0        +9.6    0        0     6,966 cells  release_1_2.rst
lrb_lane   7b92bff   STA 938    22,271 placed     -81.6    -1,267   +7.9    \-       \-    3,593 cells  timing_938_release_1_2.rst
lrb_top    7b92bff   STA 938    52,765 placed     -109.4   -17,432  +9.6    \-       \-    6,966 cells  timing_938_release_1_2.rst
lrb_lane   trial     route      24,360            +46.7    0        -18.6   \-       0     3,654 cells  lane_area_1_3.rst
lrb_lane   trial     sign-off   \-                +59.0    0        +1.8    \-       \-    3,654 cells  lane_area_1_3.rst
lrb_top    b7140fa   sign-off   63,547            \-       \-       -6.7    \-       \-    12,554 cells top_938.rst
lrb_top    trial     route      \-                \-       \-       \-      1,323    11    \-           top_938.rst
lrb_lane   4cb5e9b   route      23,990            +49.5    0        -18.5   \-       0     3,640 cells  lane_area_1_3.rst
lrb_lane   4cb5e9b   sign-off   22,625 placed     +72.9    0        +2.6    \-       0     3,600 cells  lane_area_1_3.rst
lrb_top    bf076ee   route      61,966            +12.1    0        +0.4    64       0     12,440 cells top_938.rst
lrb_top    bf076ee   sign-off   61,966            +28.3    0        +0.9    \-       \-    12,440 cells top_938.rst
lrb_lane   \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_top    \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_lane   d25ac7b   clean      22,625 placed     +72.9    0        +2.6    200      0     3,600 cells  release_1_3.rst
lrb_top    d25ac7b   clean      53,086 placed     +28.3    0        +0.9    64       0     6,925 cells  release_1_3.rst
lrb_lane   9e29955   route      22,911            +46.2    0        -18.4   61       0     3,569 cells  power_recovery_1_4.rst
lrb_lane   9e29955   sign-off   21,546 placed     +64.4    0        +3.0    \-       0     3,530 cells  power_recovery_1_4.rst
lrb_top    9e29955   route      61,652            +14.4    0        +5.1    \-       0     12,483 cells power_recovery_1_4.rst
lrb_lane   \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_top    \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_lane   1c6dda4   clean      21,546 placed     +64.4    0        +3.0    61       0     3,530 cells  release_1_4.rst
lrb_top    1c6dda4   clean      53,712 placed     +17.9    0        +8.9    1,041    0     7,033 cells  release_1_4.rst
lrb_top    0c36cfd   ECO        53,712 placed     \-       \-       \-      \-       0     7,033 cells  eco_1_5.rst
lrb_top    f66f2af   sign-off   53,712 placed     +17.9    0        +8.8    \-       \-    7,033 cells  eco_1_5.rst
lrb_top    \-        DRC draws  \-                \-       \-       \-      \-       0     \-           drc_coverage.rst
lrb_top    add22cc   ECO        53,712 placed     \-       \-       \-      \-       0     7,033 cells  eco_1_5.rst
lrb_lane   add22cc   clean      21,546 placed     +64.4    0        +3.0    61       0     3,530 cells  release_1_5.rst
lrb_top    add22cc   clean      53,712 placed     +17.9    0        +8.8    1,041    0     7,033 cells  release_1_5.rst
lrb_top    6823212   route      61,687            -8.4     -27.9    +7.4    \-       0     12,469 cells top_route_1_6.rst
lrb_top    6823212   sign-off   61,687            -8.7     -27.4    +7.4    \-       \-    12,469 cells top_route_1_6.rst
lrb_top    eafea1f   route      61,687            +14.1    0        +7.4    \-       0     12,469 cells top_route_1_6.rst
lrb_top    eafea1f   sign-off   61,687            +15.3    0        +7.4    \-       \-    12,469 cells top_route_1_6.rst
lrb_top    ade31c2   route      61,654            +11.6    0        +3.3    \-       0     12,485 cells top_route_1_6.rst
lrb_top    ade31c2   sign-off   61,654            +10.6    0        +0.0    \-       \-    12,485 cells top_route_1_6.rst
lrb_top    68f464f   route      62,033            +14.4    0        +8.5    \-       0     12,527 cells top_route_1_6.rst
lrb_top    68f464f   sign-off   62,033            +13.7    0        +7.2    \-       \-    12,527 cells top_route_1_6.rst
lrb_lane   ffe4bb5   clean      21,546 placed     +64.4    0        +3.0    61       0     3,530 cells  release_1_6.rst
lrb_top    ffe4bb5   clean      53,153 placed     +13.7    0        +7.2    47       0     7,011 cells  release_1_6.rst
lrb_lane   2e6811a   clean      21,546 placed     +64.4    0        +3.0    \-       0     3,530 cells  bench_branch_fields.rst
lrb_top    2e6811a   clean      53,153 placed     +13.7    0        +7.2    \-       0     7,011 cells  bench_branch_fields.rst
========== ========= ========== ================= ======== ======== ======= ======== ===== ============ =========================
