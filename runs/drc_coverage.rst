DRC window coverage of releases 1.1 to 1.5
==========================================

The sign-off deck checks a sample of each die's 10 um windows, 36 of the
lane's 78 and 162 of the top's 806 in every run, and ``--seed`` draws
another sample.

``flow/common/drc_windows.py`` reads the run folders and prints the tables
below (``make drc-windows DRC_RUNS="..."``). A window's clip keeps the die
area and every shape that touches the window, whole, so its top cell spans
the whole die. The script therefore places each clip by the smallest box
that meets all its routed shapes (M2 to M9, V1 to V9) and names it by the
tile of the 10 um grid that holds the box's centre. Tiles are counted from
the south-west corner, by column (west to east) and row (south to north),
from 0. The script fails on a folder without clips, a report without the
window count, or a grid that does not give that count
(``make drc-windows-test``).

Given the level's final DEF and the LEF of what it places (``DRC_DEF`` and
``DRC_LEFS``), the script also counts the windows checked in each region of
the die. The partitions that stand the die's full height split the strip
into gaps. The widest gap holds the top logic (``top``) and the others are
channels (``channel``, the die's west and east ends included). ``edge`` is
the ring of tiles along the die's four sides, ``bump`` holds the tiles under
a bump pad, and each partition (``u_lane0`` to ``u_lane7``) has the tiles
that it meets. A tile belongs to every region that it meets, so the regions
overlap. The script fails where a region listed in ``DRC_NEED`` has a window
that no run checked, and lists those windows.

Release 1.1
-----------

We ran the drc group with further seeds on the release 1.1 layouts until
every lane window had been checked at least once, and ran four draws at the
top side by side. The lane's GDS has SHA-256
``0176daa1334f...`` and the top's ``798977921c12...``, as every run's
report gives them. Each run had its own output folder under OUT, outside
the build folder that holds the layouts::

    signoff run signoff/lrb_lane.toml --only drc --seed N --out OUT/lane_seedN -j 2
    signoff run signoff/lrb_top.toml --only drc --seed N --out OUT/top_seedN -j 2

Lane
~~~~

Every lane window was checked, in 14 runs. The deck found one marker, in the
south-west corner window that only seed 57 drew.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
1     36      36    36      0          18,544        606
2     36      14    50      0          19,137        606
3     36      6     56      0          17,860        648
4     36      6     62      0          18,897        664
5     36      1     63      0          19,186        670
6     36      1     64      0          19,155        666
7     36      3     67      0          19,946        846
28    36      3     70      0          17,949        899
27    36      2     72      0          19,609        936
21    36      1     73      0          18,652        1,269
37    36      1     74      0          19,190        1,277
41    36      2     76      0          18,772        1,183
57    36      1     77      1          18,954        1,193
62    36      1     78      0          18,627        1,188
===== ======= ===== ======= ========== ============= ============

Run times are wall-clock times on a machine shared with other jobs, with up
to four lane and four top runs of these side by side, so they grew from
606 s to about 1,200 s as the load rose.

The draw is not uniform. After seeds 1 to 6 the union stood at 64, where
uniform draws of 36 would have left about two windows out, and the middle
rows had mostly been drawn three to six times while the south row had been
drawn once. Each run cuts all its clips within its first half minute, and a
seed always draws the same windows (seed 3 cut again gave exactly its first
36). Seeds 8 to 70 were therefore started one at a time, their clips read,
and stopped before the deck ran. Those starts checked nothing. They only
chose the seeds that were then run whole (27, 28, 21, 37, 41, 57 and 62).
Over the 70 seeds the draws per window were as follows, with the south edge
at the bottom and the west edge on the left:

======= ===== ===== ===== ===== ===== =====
Row     0     1     2     3     4     5
======= ===== ===== ===== ===== ===== =====
12      5     9     18    10    5     9
11      8     26    23    16    13    15
10      16    30    43    25    21    9
9       23    35    37    31    23    2
8       25    42    39    42    36    10
7       43    52    54    52    51    38
6       35    52    53    54    54    46
5       47    59    67    51    58    33
4       43    51    59    56    47    45
3       42    52    47    57    47    49
2       27    43    52    49    48    37
1       2     23    32    24    30    1
0       1     4     2     1     3     1
======= ===== ===== ===== ===== ===== =====

Uniform draws would give each window about 32. The four windows of the
south corners were drawn once or twice in 70 seeds, so the default draw of
``make signoff`` is unlikely to reach a fault there.

The lane marker
~~~~~~~~~~~~~~~

Seed 57 failed::

    FAIL  drc          3 of 4 items passed, 1192 s
            fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (7.36, 2.67) in lrb_lane; stock blocks have none

The marker box is (7.344, 2.524) to (7.368, 2.812) um, on the net VSS. The
grid holds there a single M5 wire of VSS, 24 nm wide, from 23 nm below the
die edge up to the top of the southernmost M6 strap (y 2.524 to 2.812), at
``( 7356 -23 ) ( 7356 2812 )`` in the final DEF. It meets the strap through
a via of rule ``M6_M5widePWR1p152`` with a 24 by 288 nm cut and no enclosure
(``via5_6_24_288_1_1_58_322``), and goes down to the M2 rail at y = 2.7 um
through a VIA45, VIA34 and VIA23 stack, with like stacks to the rails
below it. The cut is as wide as the wire, so M5 encloses it by nothing on
either side. Every other M5 wire of either supply is a 216 nm strap at the
5.4 um pitch. The wire is absent from the
tap-cell stage and present from the power-grid stage on (a DEF written from
each stage's database), and it lies between the south pins ``ren_uop[23]``
(x = 7.212 um) and ``ren_uop[24]`` (x = 7.500 um), which stood at the die
edge while the grid was built. No command of the lane's grid scripts draws a
24 nm M5 wire, so it comes from the grid builder itself. Which of its steps
made it was not traced further. The release 1.0 lane has the same wire, so
its sign-off passed DRC on a sample that left this window out. The design
was not changed.

Because the top places the lane GDS eight times, the same shape stands once
in each lane copy, at x = 61.55, 125.48, 189.42 and 253.36 um (lanes 0 to 3,
flipped) and 359.44, 423.37, 487.74 and 551.68 um (lanes 4 to 7), all at
y = 2.67 um.

Stock markers
~~~~~~~~~~~~~

Markers in rules that stock blocks also break are counted and not judged.
Over the 14 lane runs they fell in 11 rules, against 9 in the default draw of
release 1.0. One of the two new rules, LIG.LISD.S.7 (8 to 28 markers a
run), falls on TIELOx1 tie cells, of which the lane has 8 in release 1.1 and
none in release 1.0. The other, V3.M4.AUX.2, showed only in seed 57, with 6
markers on the via stacks of the VSS wire above (x = 7.356 um, one at each M2
rail from y = 0 to 2.7 um). The top's draws gave 307,117 to 314,515 such
markers in 15 rules.

Top
~~~

Four draws ran side by side, started at 20:41 and 20:45 and finished
between 22:28 and 22:38. All four passed with no marker, and together they
checked 302 of the 806 windows.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
1     162     162   162     0          307,117       6,455
2     162     56    218     0          314,515       6,524
3     162     46    264     0          312,093       6,783
4     162     38    302     0          310,935       6,529
===== ======= ===== ======= ========== ============= ============

The top's draw also favours some windows, those of its own logic in the
middle of the strip. 84 windows were drawn by all four seeds and 154 by only
one. By the part of the strip that holds a window's centre:

====================================== ======== =======
Part of the strip                      Windows  Checked
====================================== ======== =======
Top logic, x = 257 to 356 um           130      123
Lanes                                  624      155
Die edges and channels                 52       24
All                                    806      302
====================================== ======== =======

Not covered
~~~~~~~~~~~

At the lane level nothing was left out: all 78 windows were checked, on the
same lane GDS that the top places.

At the top, 504 windows were not checked by these four draws, and
``make drc-windows DRC_RUNS="build/top_seed1 ..."`` lists them. Of those, 469
lie over the lanes. The lane's own shapes there were checked at the lane
level, but the top's shapes above and around them (its M7 wiring, the M8 and
M9 grid and the wires to the lane pins) were not. The others are 28 windows
at the die's east and west edges and in the channels, and 7 at the edges of
the top logic (column 29 row 4, column 30 row 12, and rows 0, 1, 2, 11 and
12 of column 35, which runs from x = 346.0 to 355.9 um). None of the eight
windows that hold a copy of the lane's V5.M5.EN.1 marker (row 0 of columns
6, 12, 19, 25, 36, 42, 49 and 55) was drawn, so the top's deck has not shown
that marker yet.

Not run: more top draws (four draws took the two hours given), and any check
of a change to the lane's power grid, since the design was not changed.

Release 1.2
-----------

Release 1.2 changes each level's release 1.1 layout in its metal layers
alone (run record *Change in metal only of release 1.2*). We ran the drc
group on the 1.2 layouts with copies of the two sign-off configurations that
name them, ten draws of the lane one at a time and four of the top side by
side, with two threads each. The commands were those above, with the copies
in place of the configurations.

Each of the 14 seeds cut its clips on exactly the tiles that it cut on
release 1.1, so the seeds were chosen from the clips of the release 1.1
layouts. Seeds 1 to 100 of the lane and 0 to 56 of the top had been started
there, their clips read and the runs stopped before the deck ran. Those
starts checked nothing.

===== ======================= ======================== ========================
Level GDS SHA-256             Dates zeroed             Given by
===== ======================= ======================== ========================
lane  ``048e11b795b311be...`` ``cf3dc71d118beebb...``  reports of seeds 20 to 96
top   ``dfa3ddc56e16a307...`` ``d459dcf9e307aa8d...``  ``sha256sum``
===== ======================= ======================== ========================

The reports of lane seeds 4 and 19 and of the four top runs list no input,
because their configurations named the layouts by paths outside the
checkout. Their hashes were taken from the files, which were not written
again while the runs went on. The GDS writer dates every build, so a later
build of the same layout has another SHA-256. ``make gds-digest`` gives the
digests with the dates zeroed, and those of the clean-checkout
``make signoff`` at ``7b92bff`` are the same.

Lane
~~~~

The ten seeds are the smallest set of the 100 whose clips hold all 78
windows (an integer program over the clip listings, solved to optimality).
Every window was checked and the deck found no marker.

===== ======= ===== ======= ========== ============= ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Same seed 1.1 Run (s)
===== ======= ===== ======= ========== ============= ============= ============
4     36      36    36      0          18,897        18,897        890
19    36      17    53      0          18,000        \-            700
20    36      9     62      0          18,114        \-            824
21    36      5     67      0          18,652        18,652        825
27    36      2     69      0          19,609        19,609        834
28    36      4     73      0          17,949        17,949        976
49    36      1     74      0          19,181        \-            970
57    36      1     75      0          18,954        18,954        840
62    36      2     77      0          18,627        18,627        822
96    36      1     78      0          19,042        \-            891
===== ======= ===== ======= ========== ============= ============= ============

Seed 57 draws the south-west corner window, where release 1.1 had the
V5.M5.EN.1 marker. Its run now passes::

    PASS  drc          3 of 3 items passed, 840 s
            note: 18954 markers lie in 11 rules that stock blocks break too, and are not judged

The change in metal gave the narrow VSS strap the kit's VIA56 to the M6
strap (run record *Lane grid marker*). That via's cut, (7.344, 2.652) to
(7.368, 2.684) um, carries a V5.M6.AUX.2 marker, one of the 1,895 that the
rule gives on 24 by 32 nm V5 cuts in this draw, and the strap's via stacks
keep their six V3.M4.AUX.2 markers. Both rules are stock rules. Where a seed
ran on both releases, its stock markers are equal in number. They fell in 10
rules in every run, and V3.M4.AUX.2 made the 11th in seed 57 alone, as in
release 1.1.

Run times are wall-clock times on a machine shared with other jobs, the
four top runs among them until seed 49.

Top
~~~

The target at the top is every window over the top logic, over the
channels, along the die's four edges (pins and bump pads) and over lanes 3
and 4, one lane of each orientation, since the top's shapes over the lanes
repeat lane by lane. That is 487 of the 806 windows. Seeds 13, 30, 45 and
56 are the four of the 57 whose clips hold the most of them with every
window of the top logic among them (an integer program, solved to
optimality). All four runs passed with no marker. They started together
and took 91 to 95 minutes.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
13    162     162   162     0          308,899       5,465
30    162     69    231     0          311,633       5,688
45    162     50    281     0          311,815       5,477
56    162     41    322     0          310,860       5,600
===== ======= ===== ======= ========== ============= ============

The stock markers fell in the same 15 rules in each run. By region, with
release 1.1's four draws (seeds 1 to 4) for comparison:

=========== ======== ============ ============
Region      Windows  1.1, 1 to 4  1.2, batch 1
=========== ======== ============ ============
top         130      123          130
channel     169      70           75
edge        146      44           53
bump        128      54           55
u_lane0     78       19           25
u_lane1     91       21           27
u_lane2     91       33           26
u_lane3     91       33           41
u_lane4     91       29           34
u_lane5     91       26           30
u_lane6     91       30           27
u_lane7     91       23           19
needed      487      231          254
all         806      302          322
=========== ======== ============ ============

The target is not reached, and ``make drc-windows`` with
``DRC_NEED=top,channel,edge,u_lane3,u_lane4`` fails::

        needed      487      254   233  (top,channel,edge,u_lane3,u_lane4)
    drc_windows: 233 of the 487 windows of top,channel,edge,u_lane3,u_lane4 were not checked: 0,0 0,1 0,2 ...

Four draws can't reach it. In the 57 seeds whose clips were read, five of
the 487 windows are never drawn (column 0 row 10, column 14 row 0, column 24
row 3, column 25 row 6 and column 55 row 0), and the other 482 need 34 of
those seeds at the least (again an integer program, solved to optimality).
The draw favours the middle of the strip, and 28 of the 487 windows were
drawn by only one of the 57 seeds.

Not covered
~~~~~~~~~~~

The lane was checked whole on its 1.2 layout, which the top places in all
eight lane copies. At the top, 233 windows of the target and 484 of the
die's 806 were not checked. None of the eight windows with a copy of the
lane's former marker (row 0 of columns 6, 12, 19, 25, 36, 42, 49 and 55) was
drawn, so the top's deck has not looked at the changed via in place. Column
55 row 0 was never drawn in the 57 seeds.

Not run: further top draws. By their release 1.1 clips, the next four
seeds of the same integer program (5, 26, 29 and 36) would raise the
target's checked windows to 336 of 487.

Release 1.3
-----------

Release 1.3 builds both levels again from the RTL for the faster grade, on
the die of the earlier releases, from ``bf076ee``. We ran the drc group on
those layouts with the two sign-off configurations as committed, eight draws
of the lane and three of the top, two threads each. The commands were those
of release 1.1. The top's deck takes the lane GDS as checked by the lane's
own sign-off run on the same file, in which drc and lvs passed. Every report
gives the GDS hashes, and both files were the same when the runs ended.

===== ======================= =========================
Level GDS SHA-256             Given by
===== ======================= =========================
lane  ``e4b21383ffd5d84d...`` reports of all 8 draws
top   ``8d067ba833c55b0b...`` reports of all 3 draws
===== ======================= =========================

The seeds of release 1.2 don't draw the same windows here. Release 1.2
changed the metal alone and each seed drew exactly its release 1.1 tiles,
but on the rebuilt layouts the same seeds on the same dies give other
samples, so a draw is not fixed by the seed and the die size alone. Within
one layout it is: each of the eight lane seeds run whole checked exactly the
windows whose clips its stopped start had cut. Seeds were therefore chosen
again from clips of the 1.3 layouts. Those starts were stopped before the
deck ran and checked nothing.

Lane
~~~~

Release 1.2's ten seeds cut 77 of the 78 windows on the 1.3 lane, all but
column 3 row 12 on the north edge. We then read the clips of seeds 1 to 38
as well, 42 seeds in all. Only seed 22 draws that window. The smallest sets
of the 42 whose clips hold all 78 windows have eight seeds (an exhaustive
search over the clip listings), and of the two such sets we ran the one that
keeps seven of release 1.2's seeds (19, 21, 22, 28, 49, 57, 62 and 96; the
other has 38 in place of 21). Every window was checked and the deck found no
marker.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
22    36      36    36      0          19,188        665
57    36      18    54      0          19,063        671
19    36      10    64      0          18,684        595
21    36      4     68      0          18,836        595
28    36      3     71      0          18,274        725
49    36      5     76      0          19,427        707
62    36      1     77      0          18,789        726
96    36      1     78      0          19,202        745
===== ======= ===== ======= ========== ============= ============

The stock markers fell in the same 10 rules in every run: V2.M3.AUX.2 (9,128
to 9,511 a run), LIG.S.4-5, M1.S.2, V5.M6.AUX.2, M4.S.5, M5.S.5, M4.S.3,
M4.S.4, LIG.LISD.S.7 and V0.S.1. V3.M4.AUX.2, which release 1.2 showed in
seed 57 alone on the via stacks of the narrow VSS strap, is gone. The
rebuilt grid has no such strap, since every M5 wire of either supply in the
final DEF is a 216 nm strap, and seed 57 draws the south-west corner window
(column 0 row 0) on 1.3 too. The lane's default draw in its own sign-off run
gave 19,705 stock markers in the same 10 rules.

Each run had two threads, one or two lane runs at a time beside the top
runs and other jobs on the machine.

Top
~~~

Seeds 13, 30, 45 and 56 were started side by side as whole runs, and their
clips were read once cut. On the 1.3 top they cut 315 windows where they had cut
322 on 1.2, and 128 of the 130 windows of the top region where they had cut
all of it. Column 27 row 5 and column 30 row 9 of the top logic were in none
of the four samples. Four draws at two threads each would have held every
thread we had for about 75 minutes, with the lane's 78 windows still to
check in the time given. Seed 45, whose clips added the
fewest windows of the top region that no other seed held (two), was
therefore stopped 13 minutes in, with no report, and its threads given to
the lane draws. The other three
ran whole, started together, and passed with no marker.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
13    162     162   162     0          308,202       4,465
30    162     64    226     0          310,988       4,609
56    162     48    274     0          309,807       4,559
===== ======= ===== ======= ========== ============= ============

The stock markers fell in the same 15 rules in each run, over nine tenths of
them in the via rules V7.M8.AUX.2 (157,191 to 159,015 a run), V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2 and V2.M3.AUX.2. By region, with release 1.2's
first four draws for comparison:

=========== ======== ============ ============== ==============
Region      Windows  1.2, batch 1 1.3, 4 samples 1.3, checked
=========== ======== ============ ============== ==============
top         130      130          128            126
channel     169      75           71             60
edge        146      53           52             42
bump        128      55           54             51
u_lane0     78       25           24             22
u_lane1     91       27           26             20
u_lane2     91       26           26             16
u_lane3     91       41           42             38
u_lane4     91       34           33             28
u_lane5     91       30           28             24
u_lane6     91       27           26             21
u_lane7     91       19           19             15
needed      487      254          248            222
all         806      322          315            274
=========== ======== ============ ============== ==============

The column *1.3, 4 samples* counts the windows in the clips of seeds 13, 30,
45 and 56, and *1.3, checked* those of the three runs that finished.
``make drc-windows`` with ``DRC_NEED=top,channel,edge,u_lane3,u_lane4``
fails on those three::

        needed      487      222   265  (top,channel,edge,u_lane3,u_lane4)
    drc_windows: 265 of the 487 windows of top,channel,edge,u_lane3,u_lane4 were not checked: 0,0 0,1 0,2 ...

Not covered
~~~~~~~~~~~

The lane was checked whole on its 1.3 layout, which the top places in all
eight lane copies. At the top, 532 of the die's 806 windows were not
checked, 265 of them in the target. Four lie in the top region: column 27
row 5 and column 30 row 9, which none of the four seeds draws, and column 33
row 12 and column 34 row 0, which only seed 45 draws. The top's shapes over
the lanes, in the channels and along the die's edges were checked in part
only, as the table gives.

We also read the clips of top seeds 0 to 9, which with the four above make
14 seeds. Column 27 row 5 is drawn only by seed 4, column 30 row 9 by seeds 1
and 6, and column 34 row 0 only by seed 45. Added to the three runs, seeds
45, 4 and 6 would check all 130 windows of the top region, 279 of the 487 in
the target and 375 of the 806, and no two seeds of the 14 reach all 130 (an
exhaustive search over the clip listings). 112 windows of the target were in
none of the 14 samples.

Seeds 45, 4 and 6 were then run whole, side by side at two threads each
beside the release runs, and passed with no marker. With them every window
of the top region is checked, and the target as a whole is still not reached:

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
13    162     162   162     0          308,202       4,465
30    162     64    226     0          310,988       4,609
56    162     48    274     0          309,807       4,559
45    162     41    315     0          310,231       4,407
4     162     31    346     0          310,659       4,444
6     162     29    375     0          308,037       4,383
===== ======= ===== ======= ========== ============= ============

=========== ======== ==============
Region      Windows  1.3, 6 draws
=========== ======== ==============
top         130      130
channel     169      84
edge        146      60
bump        128      62
u_lane0     78       30
u_lane1     91       30
u_lane2     91       35
u_lane3     91       47
u_lane4     91       41
u_lane5     91       42
u_lane6     91       33
u_lane7     91       25
needed      487      279
all         806      375
=========== ======== ==============

``make drc-windows`` passes with ``DRC_NEED=top`` and fails with
``DRC_NEED=top,channel,edge,u_lane3,u_lane4``, on 208 of the 487 windows.
The unchecked ones lie in the channels, along the die's edges and over
lanes 3 and 4, where the top's wires over the lanes were checked only in
part. No two of the 14 seeds whose clips we read reach all of them, and 112
were in none of those samples.

Release 1.4
-----------

Release 1.4 builds both levels again from the RTL of ``9e29955``, which
gates the clocks of banks that the peak's power report showed clocked every
replay cycle, on the die of the earlier releases. Its clean run is of
``1c6dda4``, whose lane is the same as the development build of ``9e29955``
(DEF and netlist the same byte for byte, and the GDS the same but for the
dates that the GDS writer stamps, by ``make gds-digest``). Its top differs
from that build's by the fabric chain's scan budgets in the flow. We ran the
drc group with the two sign-off configurations as committed: ten lane draws
on the development build's lane, two threads each, and four top draws on the
clean run's top, three threads each. The commands were those of release 1.1.

===== ======================= ===================================
Level GDS SHA-256             Given by
===== ======================= ===================================
lane  ``979e735039bd9863...`` reports of all 10 draws (clean run's file
                              ``625c4c55885e8ba4...``, equal but for dates)
top   ``66b626de467e290f...`` reports of all 4 draws
===== ======================= ===================================

The sign-off runs of the clean run passed drc on their default draws, the
lane's in ``make signoff`` and its release run, the top's likewise.

As on release 1.3, the seeds of the last release don't draw the same
windows on a rebuilt layout, so the seeds were chosen again from the clips
of stopped starts on the 1.4 layouts. Those starts were stopped once their
clips were cut, before the deck ran, and checked nothing.

Lane
~~~~

Release 1.3's eight seeds cut 74 of the 78 windows on the 1.4 lane. They
miss column 2 row 0, column 3 row 0, column 2 row 8 and column 5 row 9. We
read the clips of seeds 1 to 72, 74 and 96, 74 seeds in all. Column 5 row 9
is drawn only by seed 63, and three corner windows of the south row by one
seed each (column 0 by seed 57, column 3 by seed 27, column 5 by seed 62).
The smallest sets of the 74 whose clips hold all 78 windows have ten seeds
(an exact branch-and-bound search over the clip listings). Of the 85 such
sets we ran one that keeps seven of release 1.3's seeds. Every window was
checked and the deck found no marker. Each run checked exactly the windows
that its stopped start had cut.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
57    36      36    36      0          18,506        746
63    36      14    50      0          18,894        757
27    36      12    62      0          19,297        651
21    36      2     64      0          18,952        656
62    36      1     65      0          18,359        723
7     36      4     69      0          19,866        710
49    36      2     71      0          19,644        942
19    36      4     75      0          18,242        915
96    36      2     77      0          18,808        810
22    36      1     78      0          19,517        785
===== ======= ===== ======= ========== ============= ============

The stock markers fell in the same 10 rules in every run, those of release
1.3: V2.M3.AUX.2 (9,099 to 9,633 a run), LIG.S.4-5, M1.S.2, V5.M6.AUX.2,
M4.S.5, M5.S.5, V0.S.1, LIG.LISD.S.7, M4.S.3 and M4.S.4. The lane's default
draw in its own sign-off run gave 19,572 in the same 10 rules. Every M5 wire
of either supply in the final DEF is still a 216 nm strap.

The runs went two at a time, beside the top's seed starts and draws and a
sign-off run of another build, so the later ones took longer.

Top
~~~

The seeds were chosen from clips of stopped starts on the development
build's top (seeds 0 to 13, 30, 45 and 56, 17 seeds). Release 1.3's four
seeds 13, 30, 45 and 56 held 128 of the 130 windows of the top region there.
Column 35 row 0 is drawn only by seed 56 and column 35 row 11 only by seed
13, so every set of four that holds the whole top region has both. Of the
2,380 sets of four, eight held all 130 (an exhaustive search), and seeds 12,
13, 30 and 56 held the most of the 487 target windows among them. On the
clean run's top, whose flow moved a few cells for the fabric chain's scan
budgets, the same four seeds cut all 130 windows of the top region and 253
of the target, 317 of the die's 806. They then ran whole, side by side, three
threads each, after the release runs had ended, and checked exactly the
windows of their clips.

All four passed with no marker, started together at 17:04 and finished
between 17:52 and 17:54.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
12    162     162   162     0          303,209       2,848
13    162     61    223     0          306,820       2,887
30    162     57    280     0          308,769       2,951
56    162     37    317     0          308,556       2,927
===== ======= ===== ======= ========== ============= ============

The stock markers fell in 14 or 15 rules a run, those of release 1.3, and
the top's default draws in its sign-off and release runs passed as well.

By region, with release 1.3's six draws for comparison:

=========== ======== ============== ==============
Region      Windows  1.3, 6 draws   1.4, 4 draws
=========== ======== ============== ==============
top         130      130            130
channel     169      84             77
edge        146      60             55
bump        128      62             55
u_lane0     78       30             26
u_lane1     91       30             23
u_lane2     91       35             19
u_lane3     91       47             41
u_lane4     91       41             36
u_lane5     91       42             30
u_lane6     91       33             30
u_lane7     91       25             22
needed      487      279            253
all         806      375            317
=========== ======== ============== ==============

``make drc-windows`` with ``DRC_NEED=top`` passes on the four runs, and with
``DRC_NEED=top,channel,edge,u_lane3,u_lane4`` it fails::

        needed      487      253   234  (top,channel,edge,u_lane3,u_lane4)
    drc_windows: 234 of the 487 windows of top,channel,edge,u_lane3,u_lane4 were not checked: 0,0 0,1 0,2 ...

Not covered
~~~~~~~~~~~

The lane was checked whole on its 1.4 layout, which the top places in all
eight lane copies. At the top, 489 of the die's 806 windows were not
checked, 234 of them in the target: the channels, the die's edges and the
top's wiring over lanes 3 and 4. Every window of the top region was checked.
The four draws of the development build's top, stopped 29 minutes in, are
not counted. Not run: further top draws beyond these four.

Release 1.5
-----------

Release 1.5 changes release 1.4's routed top in its metal layers alone: two
spare inverters of cluster 12 now drive the D pins of the core-ready
synchronizer's two flops in ``u_ahb_slave.u_ready_sync`` (run record
*Overlapping resets against the interface (release 1.5)*). We ran the drc
group on the changed top of ``f66f2af``, six draws, two at a time with six
threads each, from a copy of its layouts. The command was::

    signoff run signoff/lrb_top.toml --only drc --seed N --out OUT/top_seedN -j 6

===================== ======================= ==========================================
File                  SHA-256                 Note
===================== ======================= ==========================================
top GDS               ``b239eb841beed8ab...`` reports of all 6 draws
top DEF               ``1bc7f5093aadc30f...`` reports of all 6 draws
lane GDS              ``8eebb339cbafad5d...`` release 1.4's (``625c4c55885e8ba4...``)
                                              but for dates, by ``make gds-digest``
base DEF              ``80e90d662b8304a8...`` release 1.4's top DEF
===================== ======================= ==========================================

The copy was taken when the change was ready, and its top GDS and DEF were
still equal to the build's when the draws had ended.

Windows that the change touches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the changed DEF with the base, net by net and cell by cell, on
the grid of ``drc_windows.py`` (tiles of 9.885 by 9.429 um). No cell moved,
and the special nets are the same. Eight nets changed: the seven of the
change list (``flow/lrb_top/eco_changes.txt``, the cluster's tie net
``spare_12_tie_lo`` among them) and ``port_buffer_ahb_hwdata_29_net``,
which the router moved aside in one place (its M5 segment at
x = 264.108 um is split by an M3 and M4 jog between y = 90.876 and
91.260 um). The windows that hold a changed cell or any wire of those nets
are these seven:

=========== ============================================================ ============================
Window      What it holds                                                Checked by 1.5 draws
=========== ============================================================ ============================
26,8        ``net10143``                                                 5, 9, 3, 8, 0, 45
26,9        both synchronizer flops, the two unloaded NAND2s, the new    9, 45
            D nets, ``_04171_``, ``net10143``, the port buffer's jog
            and the removed wires of ``_34233_`` and ``_34203_``
26,10       ``port_buffer_ahb_hwdata_29_net``, unchanged wire            9, 0
26,11       ``port_buffer_ahb_hwdata_29_net``, unchanged wire            5, 3
26,12       ``port_buffer_ahb_hwdata_29_net``, unchanged wire            5
27,8        ``net10143``, ``spare_12_tie_lo``                            5, 9, 3, 8, 0, 45
27,9        both spare inverters, the new D nets, ``_04171_``,           5, 9, 3, 8, 0, 45
            ``net10143``, ``spare_12_tie_lo``
=========== ============================================================ ============================

An XOR of the two GDS files, layer by layer over the whole die, found
differences in M2 to M7 and V1 to V6 within (263.78, 84.08) to
(273.58, 92.27) um, in windows 26,8, 26,9, 27,8 and 27,9 alone. The GDS of
the base was the rebuilt one, equal to release 1.4's but for dates. Every
one of the seven windows was checked by at least one 1.5 draw.

Seeds
~~~~~

First we started seeds 12 and 56 on the changed top and stopped them once
their 162 clips were cut, before the deck ran. Each cut exactly the tiles of
its release 1.4 run, with the same window extents, so the change in metal
kept each seed's draw. Those two starts checked nothing. The union below
also found no window whose extent differs between a 1.4 run and a 1.5 run.

The other seeds were chosen from the clips of the 17 seeds that release 1.4
had read (seeds 0 to 13, 30, 45 and 56). Those clips were cut on 1.4's
development build, and on the changed top the six seeds run here drew 0 to 3
windows other than their listings (seed 45 none). Seeds 5 and 9 ran first,
as the pair of the 13 seeds not run in 1.4 that held all seven windows of
the change with the most target windows that 1.4 left unchecked. The next
pairs (3 and 8, then 0 and 45) were again those with the most such windows,
counted on the clips of the runs already made. Every run checked exactly the
windows that its clips, read four minutes in, held.

===== ======= ===== ======= ========== ============= ============
Seed  Drawn   New   Union   Markers    Stock markers Run (s)
===== ======= ===== ======= ========== ============= ============
5     162     162   162     0          309,506       1,945
9     162     60    222     0          306,236       1,955
3     162     51    273     0          309,073       1,705
8     162     46    319     0          308,856       1,694
0     162     34    353     0          305,486       2,390
45    162     32    385     0          309,548       2,367
===== ======= ===== ======= ========== ============= ============

All six passed with no marker. The stock markers fell in the same 15 rules
in each run, those of release 1.4. Within the changed area there are four
more stock markers than 1.4's runs gave on the same windows, all on the new
net ``eco_ready_second_d``: two M4.S.5 at the end of its M4 wire
(270.965, 86.33 um) and two V5.M6.AUX.2 on its two V5 cuts
(264.108, 91.02 and 265.836, 87.18 um). Both are rules that stock blocks
break, and the sign-off deck does not judge them.

The draws ran from 20:01 to 21:43, three pairs one after another with twelve
threads in all, beside other jobs. That is 1.7 hours of wall time and 20.1
thread-hours, and the two stopped starts took four minutes more. To keep the
clips on disk small, each pair's clips were compressed with gzip in place
once it had ended, which the window count reads unchanged.

By region, with release 1.4's four draws and the union of both releases:

=========== ======== ============ ============ =============
Region      Windows  1.4, 4 draws 1.5, 6 draws 1.4 and 1.5
=========== ======== ============ ============ =============
top         130      130          126          130
channel     169      77           85           116
edge        146      55           60           84
bump        128      55           62           78
u_lane0     78       26           27           41
u_lane1     91       23           33           42
u_lane2     91       19           41           51
u_lane3     91       41           43           55
u_lane4     91       36           48           61
u_lane5     91       30           31           47
u_lane6     91       30           34           52
u_lane7     91       22           39           46
needed      487      253          282          343
all         806      317          385          482
=========== ======== ============ ============ =============

``make drc-windows`` with ``DRC_NEED=top,channel,edge,u_lane3,u_lane4`` on
release 1.4's four runs and the six of release 1.5 fails::

        needed      487      343   144  (top,channel,edge,u_lane3,u_lane4)
    drc_windows: 144 of the 487 windows of top,channel,edge,u_lane3,u_lane4 were not checked: 0,0 0,1 0,2 0,4 ...

The six draws added 90 of the 234 target windows that 1.4 had left
unchecked. A union over two layouts is fair here because the two differ
only in the four windows of the change, which 1.5 checked.

The released change
~~~~~~~~~~~~~~~~~~~

The six draws above ran on the first version of the change, which used two
spare inverters and left the two NAND2s without a load. That version failed
the project's spare check, and the released change (``add22cc``) instead
moves one input pin of each NAND2 onto its other input's net (run record
*Change in metal only of release 1.5*). Its DEF differs from the base in
three nets alone (``net10028``, ``net10143`` and ``_04171_``), whose every
wire lies in windows 26,8 and 26,9. Outside those two windows the released
top equals release 1.4's top: the first version's other windows (26,10 to
26,12, 27,8 and 27,9) hold 1.4's metal again, which 1.4's draws checked as
part of the whole top region. The counts above therefore stand for the
released top, but for windows 26,8 and 26,9.

Seed 9 draws both. It ran again on the released change in the development
build of ``add22cc`` (top GDS ``cedec510318194fe...``, DEF
``4c9c89aa3eeef678...``), with four threads, beside the clean run's top
sign-off, from 22:40 to 23:17:

===== ======= ========== ============= ============ ==============================
Seed  Drawn   Markers    Stock markers Run (s)      Windows of the change checked
===== ======= ========== ============= ============ ==============================
9     162     0          306,232       2,229        26,8 and 26,9
===== ======= ========== ============= ============ ==============================

It drew the same 162 windows as its run on the first version and passed
with no marker, and its stock markers fell in the same 15 rules. The four
stock markers of the first version's net ``eco_ready_second_d`` are gone
with that net. ``make drc-windows`` on 1.4's four runs, the six above and
this one gives again 343 of the 487 target windows and 482 of 806.
The development build's top has the clean run's DEF byte for byte
(``4c9c89aa3eeef678...``), and its GDS equals the clean run's
(``fe4dc91a3e9e2b88...``) but for the dates that the GDS writer stamps
(``make gds-digest``, 321 dated records).

Not covered
~~~~~~~~~~~

The lane was not drawn again. The top places release 1.4's lane GDS, equal
to the file that 1.4's lane draws checked whole but for dates. At the top,
144 target windows and 324 of the die's 806 windows were not checked by
either release: 53 in the channels, 62 along the die's edges, 36 over lane 3
and 30 over lane 4 (the regions overlap), and none in the top region. Among
them are the five target windows that no seed of the 57 read in release 1.2
draws: column 0 row 10, column 14 row 0, column 24 row 3, column 25 row 6
and column 55 row 0. Of the eight windows with a copy of the lane's former
marker (row 0 of columns 6, 12, 19, 25, 36, 42, 49 and 55), column 19 was
checked by seed 12 of release 1.4 and column 49 by seed 8 here, both with
no marker, and the other six are still unchecked at the top.

Not run: a fourth pair (seeds 1 and 7 would have added about 21 target
windows by their 1.4 clips). Free disk had fallen to 13 GB with the other
jobs, under the 30 GB that we keep free, and the pair would have ended
close to the time set for this work. No further seeds were read on the
changed top beyond seeds 12 and 56.
