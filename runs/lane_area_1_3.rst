Lane area at the faster grade
=============================

The lane must stay at 52% of the 7,024 um2 outside its macros, which is
3,652.5 um2 of cells and taps. Release 1.2 used 3,633.1 um2, so the faster
grade had about 19.5 um2 (review row R37). Release 1.3 adds no register, since
its RTL is 1.2's, so all of the growth is in what synthesis and the layout
add for 1,066.6 ps.

The first build from the RTL at 1,066.6 ps (the flow as in 1.2, with the
func938 constraints) routed with setup met at sign-off (+59.0 ps in func938)
but came to 3,654.5 um2, 52.03%. We split its area by class with
``make lrb_lane-area``:

========================= ============= ================ ================
Class (um2, final)        Release 1.2   1.3, first build 1.3, committed
========================= ============= ================ ================
logic (with spares)       2,962.9       2,978.4          2,981.1
scan flops                356.1         356.1            356.1
taps                      39.8          39.8             39.8
port buffers              44.0          42.0             41.6
repair_design buffers     96.7          63.9             70.0
clock tree                53.7          52.3             52.3
hold: macro inputs        1.2           6.8              5.5
hold: north inputs        4.7           5.3              3.8
hold: scan paths          35.2          33.9             26.2
hold: others              38.8          49.6             44.5
timing repair             0.0           26.4             18.9
total                     3,633.1       3,654.5          3,639.7
utilization               51.7%         52.03%           51.8%
========================= ============= ================ ================

Synthesis at the shorter period gave 17.6 um2 more logic (2,960.5 against
2,943.7), and setup repair added 26.4 um2 of buffers and larger cells where
1.2 needed none. Hold took 16.4 um2 more, because the faster cells that
synthesis and repair chose shortened the short paths too: 96 um2 of hold
buffers with the 15 ps margin. Fewer slew buffers gave 32.8 um2 back.

Three changes were tried on that build and did not help:

============================================ ============ =====================================================
Trial                                        Total (um2)  Outcome
============================================ ============ =====================================================
threshold swaps alone before the setup       3,654.7      the tree stage's repair fell from 18.0 to 10.0 um2,
repair after the tree                                     but global route's repair and slew repair added it back
power recovery after the tree's repairs      \-           the repair undid itself because it cost hold slack;
                                                          the flow's own recovery after global route stops with
                                                          several corners loaded (STA-0103)
setup margin 10 ps instead of 20             3,661.8      more slew buffers took the place of the repair's
============================================ ============ =====================================================

The hold margin was the lever with a cause behind it. It stood at 15 ps to
cover the 4 to 6 ps by which flat timing reads hold inside a block worse than
the block alone. At 10 ps that is still covered, and the hold buffers fall by
16 um2, most of them on scan paths. The lane came to 3,639.7 um2 (51.8%), the
same to the digit in two separate builds of the same files. Sign-off's slack,
clocks and electrical groups passed in all three modes on it, with the
``dec_valid`` to ``cap_slot_valid`` feed-through at +2.6 ps at FF (the flow
can't add hold delay there without taking the setup slack that its own
estimate of that path has).

We also tried a larger north hold margin (-25 ps instead of -20) with the
10 ps flow margin, after the first top build missed hold at lane 2's
``dec_valid`` pin. It cost 3.4 um2 and made the lane's own feed-through miss
hold at FF by 3.5 ps, so the north margin stays at -20 ps and the top's lane
clock trim takes care of its side (see the top's route hook).

Net of 1.2, release 1.3 adds 6.6 um2 to the lane: logic +18.2, setup repair
+18.9 and macro-input hold +4.3 um2, against slew buffers -26.7, scan-path
hold -9.0, north-input hold -0.9, port buffers -2.4 and clock tree -1.4 um2,
with other hold strings +5.7 um2. The project's utilization check on the
release build gives the figure that counts (run record *Release 1.3*).
