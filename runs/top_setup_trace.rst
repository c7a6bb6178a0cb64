Top: setup loss on the release-tag inputs from release 1.0 to 1.1
==================================================================

The top's worst setup slack at SS in the functional mode fell from +67.1 ps
in release 1.0 (``1aa39c1``) to +45.6 ps in release 1.1 (``623975a``). The
1.1 worst path runs from ``ren_release_tag[38]`` to the allocator's
``free[192]``. The same path had +125.4 ps in 1.0, so it lost 79.8 ps, and
1.0's own worst path (``ren_release_tag[56]`` to ``free[195]``) gained 3.3 ps
and now has +70.4 ps. The loss is in the base layers. A hold buffer ahead of
the port buffer costs 21.4 ps, a different synthesis of the allocator's
release logic costs 46.1 ps, and the clock costs 16.0 ps net of the input
budget's own move. A smaller setup time gives back 3.6 ps.

Method
------

Both builds are the clean-checkout ``make signoff`` runs of their commits.
The 1.1 figure is the sign-off command's own setup report (func, SS). The
1.0 report lists only the five worst paths of each clock, so we timed the path again on
both builds with OpenSTA in OpenROAD, as the sign-off timing step sets it
up. We read the run's final layout database, its extracted SS parasitics and
``constraints/lrb_top.sdc`` with ``SIGNOFF_MODE=func``, then propagated the
clocks, set on-chip variation and read the parasitics again::

    report_checks -from [get_ports {ren_release_tag[38]}] \
      -to [get_pins {u_control.u_allocator.free[192]$_SDFF_PP1_/D}] \
      -format full_clock_expanded -fields {fanout cap slew input_pins}

This gives the sign-off command's worst slack in both builds (+67.1 and
+45.6 ps) with the same reference registers. Places come from the final
DEF, and earlier places from the saved databases of each placement and
routing stage.

Path stages
-----------

Times are in ps and capacitance in fF at SS. Delay includes the wire into
the cell. Arrival counts from the clock edge at the source, so the data
starts at the reference register's late clock arrival plus the 500 ps input
delay. The port ``ren_release_tag[38]`` is on the south edge at x = 324.5 um
in both builds.

=========== ========= == ==== ==== ===== ====== =========== ========= == ==== ==== ===== ====== ===========
Step        1.0 cell  Fo Cap  Slew Delay Arr.   Place (um)  1.1 cell  Fo Cap  Slew Delay Arr.   Place (um)
=========== ========= == ==== ==== ===== ====== =========== ========= == ==== ==== ===== ====== ===========
input pin   port      1  0.60 10.8 2.1   1026.0 324.5, 0.0  port      1  0.61 10.8 2.1   1001.7 324.5, 0.0
hold buffer \-                                              BUFx2_L   1  0.55 8.8  21.4  1023.1 324.4, 0.3
port buffer BUFx4_R   3  4.47 25.8 46.4  1072.3 324.1, 0.5  BUFx4_R   6  4.64 25.7 46.3  1069.5 324.5, 0.0
inverter    INVx1_L   2  1.02 19.8 17.2  1089.6 310.0, 2.7  INVx2_L   5  2.88 23.3 18.5  1087.9 325.1, 2.7
range logic AO221x1_L 1  0.64 17.2 28.5  1118.1 310.1, 2.7  AO221x1_L 1  0.70 18.0 29.6  1117.5 325.0, 2.4
range logic OA331x1_L 1  0.62 17.7 34.8  1152.9 310.1, 3.0  OA331x1_L 1  0.66 18.0 35.2  1152.8 325.0, 1.9
range logic OA331x1_L 1  0.64 17.7 35.0  1187.9 309.6, 3.2  OA331x1_L 1  0.51 16.4 34.2  1186.9 325.0, 1.4
range logic AND5x1_SL 3  1.86 28.8 40.3  1228.2 309.6, 4.0  AND5x1_SL 2  1.79 28.1 39.8  1226.7 325.6, 1.4
range logic AND3x1_L  2  1.32 23.3 33.6  1261.8 309.6, 4.3  AND3x1_L  4  2.25 34.1 39.1  1265.9 325.6, 1.6
tail 1      BUFx2_L   3  5.01 35.5 35.0  1296.8 309.6, 5.4  OA211x2_R 2  1.26 20.9 48.2  1314.1 325.4, 3.5
tail 2      AND3x1_L  2  1.23 23.0 35.7  1332.5 303.5, 19.7 INVx1_R   2  2.91 34.6 25.6  1339.7 325.8, 3.8
tail 3      INVx1_R   1  1.91 24.8 21.5  1354.0 303.3, 20.0 BUFx3_R   5  8.05 36.7 50.3  1390.0 321.4, 9.2
tail 4      BUFx3_R   6  8.96 40.1 47.6  1401.6 297.0, 21.9 \-
tail 5      OA332x1_R 1  1.08 28.3 71.1  1472.7 296.7, 33.8 OA332x1_R 1  0.58 22.9 65.1  1455.1 302.0, 8.6
tail 6      AND4x1_L  1  1.20 15.4 27.5  1500.2 294.1, 34.0 OA211x2_R 1  0.82 21.0 58.7  1513.9 301.2, 9.2
tail 7      OAI21x1_R 1  1.41 36.6 15.0  1515.2 293.7, 34.0 AND3x1_R  1  0.93 14.6 30.6  1544.4 301.0, 11.3
tail 8      \-                                              INVx1_R   1  0.72 15.4 14.1  1558.5 299.7, 12.2
D pin       SDFHx1_R               0.2   1515.4 287.6, 34.0 SDFHx1_R               0.1   1558.6 298.3, 12.4
=========== ========= == ==== ==== ===== ====== =========== ========= == ==== ==== ===== ====== ===========

Cell names drop the library's ``_ASAP7_75t`` part. The 1.0 buffers in tail
1 and tail 4 are ``rebuffer8250`` and ``rebuffer8531``. In 1.1 the hold
buffer is ``hold13925`` and the buffer in tail 3 is ``load_slew20257``.

Slack by part
-------------

======================================== ========== ========== ===========
Part (ps)                                1.0        1.1        Slack change
======================================== ========== ========== ===========
reference register, late clock arrival   523.9      499.6      +24.3
input delay                              500.0      500.0      0
input pin and port buffer                48.5       48.4       0.0
hold buffer                              \-         21.4       -21.4
inverter and five range gates            189.5      196.4      -7.0
tail to the D pin                        253.6      292.7      -39.1
capture clock arrival, early             460.6      420.3      -40.2
setup time                               34.8       31.2       +3.6
clock uncertainty                        35.0       35.0       0
slack                                    +125.4     +45.6      -79.8
======================================== ========== ========== ===========

The reference register is the one nearest the mean clock arrival at the
top's registers, from which the input budget counts. It is
``u_control.u_capture.dep_low[1][30]`` in 1.0 and
``u_control.u_capture.table_offset[34][0]`` in 1.1.

What moved
----------

The data path is 67.5 ps longer. The first seven cells are the same logic
with about the same delays, but 1.1 has a ``BUFx2`` hold buffer ahead of the
port buffer, and its tail is another netlist. In 1.0 the tail ends with
``OA332``, ``AND4`` and ``OAI21``, and in 1.1 with ``OA332``, ``OA211x2``,
``AND3`` and an inverter. From the ``OA332`` input to the D pin that is
166.0 ps against 111.1 ps, while the buffered part before it is 15.8 ps
faster. Both tails stand in the synthesized netlists as they are, so the
timing repair did not build them. The RTL
and the synthesis constraints did not change between the releases, but the
lane's slow Liberty view did, because the lane was rebuilt with its spare
cells, and the top's synthesis reads it. Synthesis then wrote a netlist of
32,687 cells against 32,543. A rebuild of ``623975a`` wrote the 1.1 netlist
again, byte for byte, so the change follows from the inputs.

Global placement then put the allocator elsewhere. The 256 ``free``
registers sat in a block from y = 4.6 to 48.1 um in 1.0 and in a band from
y = 1.1 to 15.9 um along the south edge in 1.1, already in the global
placement database, before the spare cells exist. Over the whole group the
median setup slack from the release tags fell from +120.4 to +85.6 ps, and
56 of the 256 registers are under +70 ps against 1 in 1.0.

The hold buffer ``hold13925`` first appears in the clock-tree stage's
database, so the hold repair after the tree put it in. In 1.1, 25 hold
buffers sit on release-tag inputs, eight of them ahead of the port buffer
(bits 23, 25, 31, 33, 34, 38, 47 and 56), against one in 1.0 (bit 2, after
its port buffer). The repair judged hold on placement estimates with setup
slack to spare (the stage ended at +86.4 ps). On the final layout the port's
worst hold at FF is +45.8 ps with the buffer, and in 1.0 it was +38.8 ps
with none.

The clock costs 16.0 ps. With the late and early arrivals split into their
mean and their spread, the capture register was 6.0 ps later than the
reference in 1.0 and is 3.8 ps earlier in 1.1, which costs 9.9 ps. The
spread between early and late that the check charges, with no credit for the
shared tree, grew from 69.3 to 75.4 ps. The whole tree became faster (mean
arrival 488.9 against 460.2 ps), and the clock-tree stage built 338 buffers
on ``clk`` against 256, with one more level on this branch. The 60 spare
flops hang on that tree. Their own arrivals (mean 451.0 ps) move the mean
by 0.1 ps only, but we cannot tell how much of the tree's new shape they
caused without a build that leaves them out.

The following did not move the path.

* Spare clusters. ``spare_01`` lies 1.6 um west of ``free[192]`` and
  ``spare_02`` beside the 23 um wire from ``load_slew20257``, but the spares
  are placed after global placement, and no cell of the path moved more
  than 1.3 um between the global and the detailed placement.
* Detours. In 1.1 every net of the path is routed within 1.2 um of its
  bounding box (the longest, ``net19767``, 25.0 um against 23.8 um). In 1.0
  the worst was ``net8531``, 2.2 um over.
* The buffers without loads. The global route hook took out 21 in 1.1, none
  on this path.
* Sizing. The cells common to both paths have the same sizes and threshold
  voltages, except the first inverter (``INVx2`` in 1.1, with five loads
  against two).

For the next build from the RTL
-------------------------------

These changes were not tried.

* Keep the clock-tree stage's hold repair from buffering the south inputs
  ahead of their port buffers, and judge their hold after global routing.
  In 1.0 the same port met hold at FF by +38.8 ps at sign-off with no
  buffer.
* Let synthesis see the clock spread that sign-off charges on the input
  budget (63 to 79 ps on this path) by tightening the south input delay in
  the synthesis constraints alone, with that reason written beside it.
  Synthesis should then build the release cone for speed, so that its
  depth drifts less with changes elsewhere, such as the lane's views.

On the 1.2 layout
-----------------

The sign-off timing report of the change in metal only, as first built on
1.1's base, gives the same worst path at +45.4 ps. Its data path and the
capture clock are within 0.2 ps of 1.1's, cell for cell. The reference
register is now ``u_control.u_capture.table_offset[21][6]``, whose late
clock arrival is 499.8 ps against 499.6 ps, which accounts for the 0.2 ps.
Nothing that the change touched lies on the path.

Not checked
-----------

We did not time the layout without ``hold13925``, so its own delay at FF,
which the port's hold slack would lose, is not given. The tree's new shape
was not traced to the spare flops. The 1.2 figure is from the layout as
first built, before the release run.
