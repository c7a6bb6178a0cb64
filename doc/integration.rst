Wendover-LRB integration notes
==============================

Wendover-LRB is delivered as one hard block, ``lrb_top``, with its eight
``lrb_lane`` partitions and 24 fakeram_32x46 macros placed inside it. There is
one block per core. It sits in the front end between the decoders (north) and
rename and dispatch (south), with the branch unit's inputs arriving from the
east and the control registers on the fabric's AHB-Lite bus from the west. The
ports, formats and register fields are specified in the Wendover-LRB interface
document, and these notes add what the chip and core integration needs.

Every figure below names the run it comes from. "Clean run ``623975a``" is the
whole ``make signoff`` on a clean checkout of that commit, release 1.1,
followed by ``make handoff`` on the same build (run record *Release 1.1*).
Release 1.2 (clean run ``7b92bff``, run record *Release 1.2*) changed only
the metal layers of 1.1's layouts, so its cells, places, fill, pins, bumps
and outline are 1.1's, and every figure of them below holds for it. Its
timing, power and IR figures equal 1.1's to the precision given here but
for the top's worst setup, +45.4 ps against +45.6 ps. Release 1.0's figures
are in its own record.

Release 1.3 is the strip built again from the RTL for a second speed grade,
937.5 MHz, in the same outline and with the same pins, bumps and ports. Its
figures come from its clean run ``d25ac7b`` (run record *Release 1.3*) and,
at the peak, from run record *Power at the peak, release 1.3*. Other figures
are still those of releases 1.1 and 1.2, as named.

Release 1.4 (clean run ``1c6dda4``) is the strip built again from an RTL that
clock-gates the registers that replay rarely loads (run records *Power
recovery at 937.5 MHz, release 1.4* and *RTL freeze*, section Release 1.4).
Its outline, pins, bumps, ports and port budgets are 1.3's, so nothing
changes at the block's boundary. The clock gates are inside both levels, and
the specification's Clocking section lists them. The clock trees were built
again around them. From 1.4 power and IR drop are judged at the peak
instead of over the whole workload run.

Release 1.5 (clean run ``add22cc``, run record *Release 1.5*) changed only
the metal of two gate inputs on 1.4's top, in the synchronizer that brings the
core's ready flag to ``hclk``, to fix the AHB port's answer when the two
resets overlap (section Resets). Its clock, power and IR figures were 1.4's.

Release 1.6 (clean run ``ffe4bb5``) is the strip built again from an RTL that
fixes three faults at the ports (run record *Three RTL faults of release 1.5
and their fixes*) and registers the map bus only on a beat, so the broadcast
to the lanes holds still between beats (review row R60). Its outline, pins,
bump pads, ports and port budgets are 1.4's, so nothing changes at the block's
boundary. The lane's RTL and flow are unchanged, and its final DEF is that of
1.4 and 1.5 byte for byte. The top is new from synthesis to routing, with
55 cells swapped to SLVT after routing (run record *Routed top of release 1.6
and the setup swap after routing*). So the clock, power, IR, SLVT, spare, scan
and open-item figures below are 1.6's, with 1.4's beside them where a
comparison helps. From 1.6 the workload run drives the renamer's map bus
between beats, as every other run does, so its power and IR figures are taken
with the bus moving. Earlier releases held it still in that run. From
``2e6811a`` (clean run of the same layouts, run record *Branch unit fields
between strobes*) the bench also drives junk on the branch unit's fields
between their strobes, which the interface allows, and the power and IR
sections give the figures both with those fields moving and with them held.
Nothing at the block's boundary changes; only the top's power and IR figures do.

Outline and orientation
-----------------------

The block is a rectangle of 612.9 x 122.58 um (75,129 um2), placed in R0 with
its long side east-west and its origin at the south-west corner. The outline
was fixed at RTL freeze. The top's wiring uses M1 to M7 and the lanes M1 to M6.
M8 carries the supply straps and M9 holds only the bump pads, so no chip
wiring may cross the block on any layer.

From west to east the strip holds lanes 0 to 3 (mirrored, MY), the top region
at x = 270.71 to 342.08 um and lanes 4 to 7 (R0). Each lane is 58.968 um wide
and runs the full height. The specification's Floorplan section gives every
region and channel.

Pins
----

Every signal pin is a 0.3 um stub at the die edge, 0.024 um wide, on a track
of its layer. The exact positions are in the block's LEF. Signals are listed
per port in the interface document's *Top-level ports* section.

============== ======= ====== ==================================== =============================================================
Edge           Pins    Layer  Position                             Ports
============== ======= ====== ==================================== =============================================================
north, lanes   824     M5     above lane ``s`` (x = 10 to 603 um)  ``dec_valid[s]``, slot ``s`` of ``dec_uop``, ``scan_in`` and
                                                                   ``scan_out`` of chains ``5s`` to ``5s + 4``
north, top     19      M5     x = 273.5 to 339.3 um                ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``dec_ready``,
                                                                   ``dec_continue``, ``dec_replay``, ``dec_resume_*``, chains 40 to 44
south, lanes   1,608   M5     below lane ``s`` (x = 10 to 603 um)  ``ren_valid[s]``, slot ``s`` of ``ren_uop``, entries ``8s`` to
                                                                   ``8s + 7`` of ``ren_exit_map``
south, top     174     M5     x = 271.9 to 340.9 um                ``ren_credit``, ``ren_exit_valid``, ``ren_exit_restore``,
                                                                   ``ren_exit_session``, ``ren_exit_iteration``, ``ren_map_*``,
                                                                   ``ren_release_*``
east           32      M4     y = 37.0 to 85.5 um, 1.54 to 1.58 um ``bru_*``
                              apart
west           115     M4     y = 36.4 to 86.0 um, 0.432 um apart  ``ahb_*``, ``hclk``, ``hresetn``
============== ======= ====== ==================================== =============================================================

The north and south pins over a lane stand straight above or below that lane's
own pins, so each slot's wiring goes across the edge without a jog. Their
spacing follows the lane's pins: mostly 0.576 um on the north edge and
0.288 um on the south edge, and never less than one M5 track (0.048 um). The
east and west pins lie in the band y = 36.24 to 86.24 um, where the top's
wiring crosses the lanes.

These ports have no buffer of the top's own, because the lanes run the full
height. Each one reaches a port buffer of its lane over a 0.5 um wire, and
that buffer is the load or the driver that the decoders and the renamer see.
The ``bru_*`` inputs are first registered about 133 um inside the block, in
the channel between ``u_lane5`` and ``u_lane6``.

Port budgets
------------

The budgets below are the maximum delays outside the block, as signed off in
the ``func`` mode at 800 MHz and the ``func938`` mode at 937.5 MHz
(``constraints/lrb_top.sdc``, and the specification's limits in
``signoff/lrb_top.limits.toml``). In ``func938`` the decoder and renamer
ports keep their share of the core period, while the branch unit's wires and
the fabric clock don't change with the grade. Minimum delays are 0 on every
port. Inputs are timed from a BUFx2 driver and outputs into a 4 fF load.

========= ====== ========== ============ ==========================================================================
Clock     Dir    ``func``   ``func938``  Ports
========= ====== ========== ============ ==========================================================================
``clk``   in     500 ps     426.6 ps     ``dec_valid``, ``dec_uop``
``clk``   out    560 ps     477.8 ps     ``dec_ready``, ``dec_continue``, ``dec_replay``, ``dec_resume_*``
``clk``   out    560 ps     477.8 ps     ``ren_valid``, ``ren_uop``, ``ren_map_request``
``clk``   out    625 ps     533.3 ps     ``ren_exit_*``
``clk``   in     500 ps     426.6 ps     ``ren_credit``, ``ren_map_valid``, ``ren_map_beat``, ``ren_map_data``, ``ren_release_*``
``clk``   in     690 ps     690 ps       ``bru_*``
``hclk``  in     1.25 ns    1.25 ns      ``ahb_*`` inputs
``hclk``  out    1.25 ns    1.25 ns      ``ahb_*`` outputs
``clk``   in     500 ps     426.6 ps     ``scan_in`` of chains 0 to 43, ``scan_en``, ``test_mode``
``clk``   out    560 ps     477.8 ps     ``scan_out`` of chains 0 to 43
``hclk``  in     500 ps     1,000 ps     ``scan_in[44]``
``hclk``  out    560 ps     1,120 ps     ``scan_out[44]``
========= ====== ========== ============ ==========================================================================

In the ``shift`` mode every port has 3 ns each way at a 10 ns period, with
chain 44 on ``hclk``. ``rst_n`` has no budget of its own. In every mode both
resets are bounded by 1,066.6 ps, one core period of the faster grade, into
the reset synchronizers and, in test mode, through their bypass. ``hresetn``
also resets the AHB slave's bus side directly, within the same bound, so its
release must come from a register on ``hclk`` and reach the block within the
``ahb_*`` input budget of 1.25 ns, as AHB-Lite requires. A release that
arrives later can let the slave's bus registers leave reset at different
edges.

Note that the budgets count from the clock edge as it arrives at the top's
registers (at the register nearest their mean arrival), and not from the edge
at the ``clk`` or ``hclk`` pin. They hold only if the neighbouring units'
registers are clocked at about the same time as the block's, that is, about
the insertion delay of the next section after the edge at the pin.

Clocks
------

One layout is signed off in three modes: ``func`` (800 MHz), ``func938``
(937.5 MHz, a period of 1.0666 ns) and ``shift`` (scan shift). The hand-off
SDC comes in all three.

======== ================ ============ ============= ============ ==========================================================
Port     Pin              ``func``     ``func938``   ``shift``    Notes
======== ================ ============ ============= ============ ==========================================================
``clk``  north, M5,       800 MHz      937.5 MHz     100 MHz      core clock, drives the lanes and the top
         x = 273.516 um
``hclk`` west, M4,        400 MHz      400 MHz       100 MHz      fabric clock of the AHB-Lite slave, asynchronous to ``clk``
         y = 85.596 um
======== ================ ============ ============= ============ ==========================================================

The block was timed with 35 ps of setup uncertainty on ``clk``, 75 ps on
``hclk`` and 10 ps of hold uncertainty on both, in every mode. Every crossing
between the two clocks is inside the block.

The insertion delays and spreads were measured on the final layouts by the
project's port-clock script (``make checks``) in the clean run of release 1.6
(``ffe4bb5``). Times are in ps from the clock pin, as a mean with the range in
parentheses.

============================================== ===================== ===================== =====================
Figure, release 1.6                            SS                    TT                    FF
============================================== ===================== ===================== =====================
``clk`` to the top's registers                 437.2 (411.9..455.2)  315.3 (297.2..326.1)  245.2 (230.3..256.9)
``clk`` to the eight lanes' clock pins         223.3 (206.4..242.4)  163.7 (153.0..175.1)  129.2 (123.1..136.3)
lane clock pin to the lane's registers         231.9 (219.1..244.0)  161.1 (151.8..171.1)  121.8 (113.7..130.5)
lane registers after the top's, mean           18.0                  9.5                   5.8
``hclk`` to the fabric registers               237.3 (234.7..238.7)  179.8 (176.0..182.0)  145.2 (140.6..148.2)
spread of the top's ``clk`` port registers     16.0                  9.2                   7.3
spread of a lane's port registers              17.9                  14.1                  11.9
spread of the ``hclk`` port registers          2.6                   4.0                   4.8
============================================== ===================== ===================== =====================

A spread is the largest distance of a port register from its clock's mean.
The script's limit is 62.5 ps on ``clk`` and 125 ps on ``hclk`` (5% of the
``func`` period, or 30 ps if that is more), and every spread of 1.6 is within
it, the largest being a lane's 17.9 ps at SS.

The core balances its clock against these figures, so here are release 1.4's
means (clean run ``1c6dda4``, which 1.5's clean run ``add22cc`` repeated to
the tenth of a picosecond) and how far each moved in 1.6:

============================================== ============= ============= =============
Figure, release 1.4 and change in 1.6          SS            TT            FF
============================================== ============= ============= =============
``clk`` to the top's registers                 431.9, +5.3   309.8, +5.5   239.8, +5.4
``clk`` to the eight lanes' clock pins         219.4, +3.9   161.1, +2.6   127.4, +1.8
lane clock pin to the lane's registers         231.9, 0.0    161.1, 0.0    121.8, 0.0
lane registers after the top's, mean           19.4, -1.4    12.4, -2.9    9.3, -3.5
``hclk`` to the fabric registers               260.7, -23.4  194.7, -14.9  155.1, -9.9
spread of the top's ``clk`` port registers     14.9, +1.1    9.0, +0.2     7.3, 0.0
spread of a lane's port registers              17.9, 0.0     14.1, 0.0     11.9, 0.0
spread of the ``hclk`` port registers          0.9, +1.7     0.6, +3.4     0.5, +4.3
============================================== ============= ============= =============

The top's clock trees are new in 1.6. Its ``clk`` registers are clocked
5.3 ps later than in 1.4 at SS (5.5 ps at TT and 5.4 ps at FF), and the
lanes' clock pins 3.9 ps later (2.6 and 1.8 ps). A lane's own tree is 1.4's,
so the lanes' registers now trail the top's by 1.4 to 3.5 ps less than in 1.4
(18.0 ps at SS). The ``hclk`` tree is shorter by 23.4 ps at SS, 14.9 ps at TT
and 9.9 ps at FF. Since the port budgets count from the top's registers, the
neighbouring units' registers must be clocked about 437 ps after the edge at
the ``clk`` pin at SS, instead of 432 ps in 1.4, and the fabric's registers
about 237 ps after the edge at the ``hclk`` pin, instead of 261 ps. The
spreads of the top's ``clk`` port registers and of the ``hclk`` ones grew by
4.3 ps at most, and a lane's are unchanged.

The sign-off command's own clock figures in the same run agree: a ``clk``
latency of 436.4 ps at SS against the script's 437.2 ps (431.9 ps in 1.4), a
``clk`` port skew of 18.2 ps at the top and 12.7 ps in a lane (15.5 and
12.7 ps), an ``hclk`` port skew of 2.8 ps, and a worst clock-pin slew at TT of
27.5 ps at the top and 27.8 ps in a lane (28.2 and 27.8 ps), against 60 ps.

Resets
------

=========== ================= ==================================================================
Port        Minimum length    Assertion and release
=========== ================= ==================================================================
``rst_n``   4 ``clk`` cycles  asynchronous, active low, released through a two-flop synchronizer
``hresetn`` 3 ``hclk`` cycles asynchronous assertion, active low, released synchronously to ``hclk`` (the slave's bus side takes it directly, the rest through a two-flop synchronizer)
=========== ================= ==================================================================

Both clocks must run during a reset. Either reset may be asserted on its own,
and the interface document's *Resets* section gives what each does alone. The
specification's *Resets* section derives the lengths. A domain leaves reset at
the second edge of its clock after the release, except the AHB slave's bus
side, which takes a transfer from the first ``hclk`` edge after it and holds it
with wait states until the handshake has left reset. ``dec_ready`` rises at the
earliest in the second cycle after that, and AHB transfers get ERROR until
the core's ready flag has crossed. ``test_mode`` bypasses both synchronizers
and must be held at 0 in functional operation.

Release 1.5 changes what the AHB port answers when the two resets overlap.
The fabric side's synchronizer of the core's ready flag had a reset to 1, so
a fabric reset that ended up to two fabric cycles after the flag rose let
the slave see the flag at once, and a read there got OKAY with the right
data. The interface gives ERROR for a transfer before the slave sees the flag,
and 1.5 answers ERROR: the synchronizer has no reset and follows the core's
flag through ``hresetn``. After ``hresetn`` alone every answer was 1.4's; from
release 1.6 a transfer at the first or second edge after the release takes
wait states and completes, where 1.5 answered OKAY and lost it. The
synchronizer's value is known only once both clocks have run through the
resets, as the rule above requires (run record *Overlapping resets against
the interface*).

Requirements on the core
------------------------

The decoders:

* present a group only when ``dec_ready`` is high, and put a captured loop in
  its slots aligned (body micro-op ``p`` in slot ``p mod 8``) if it is to be
  replayed,
* present nothing after a group that holds a loop end mark until
  ``dec_continue`` or a rising ``dec_replay`` answers it,
* present nothing while ``dec_replay`` is high, and resume where
  ``dec_resume_loop`` and ``dec_resume_redirect`` say in the first cycle in
  which it is low,
* put no loop end mark inside a body that is to be replayed except on its
  closing branch (the first end mark after a loop start closes the capture,
  whatever its loop identifier), and
* present no group of the new path for two cycles after the cycle in which
  ``bru_flush_valid`` or ``bru_valid`` is asserted.

The renamer:

* takes every presented group in its cycle and returns one ``ren_credit``
  pulse for each group it consumes (the buffer starts with 8 credits),
* answers ``ren_map_request`` with the eight ``ren_map_*`` beats once it has
  renamed every group presented before the request. A flush, or an exit
  mispredict that squashes the captured pass, ends an open request, also one
  raised in the cycle after the flush. The renamer sends no beat of it after
  the cycle in which ``bru_flush_valid``, or that ``bru_valid``, is asserted,
  and beats that come while no request is open are ignored,
* replaces its map with ``ren_exit_map`` on every ``ren_exit_valid`` strobe,
  and samples the map only in that cycle (between strobes the map can
  change, while ``ren_exit_restore``, ``ren_exit_session`` and
  ``ren_exit_iteration`` hold), and
* returns every pool tag it frees on ``ren_release_*``. The pool (register
  ``POOL``) belongs to the buffer, so the core's own free list must not hand
  out its tags, and no pool tag may be held when ``rst_n`` or a ``POOL`` write
  marks the pool free.

The branch unit:

* reports ``bru_valid`` only for a replayed loop-closing branch whose outcome
  differs from its predicted exit mark, with the session and iteration from its
  loop field and its own ``dest_tag`` on ``bru_tag``,
* counts a replayed group as received from the edge at which the renamer
  samples it, so a flush asserted in the next cycle names that group's session
  in its kill when the session has no surviving closing branch. The rule for
  received groups concerns naming alone: the renamer takes every presented
  group as usual, with its credit and tags, whenever a flush comes,
* sends ``bru_retire_valid`` when the last surviving closing branch of a session
  retires, and never for a session that a flush killed, whose session-end map
  carries iteration 0, or none of whose replayed groups it had received when a
  flush or restore stopped it (a group presented in the cycle of the flush or
  later is not received), which the buffer frees itself,
* sends ``bru_flush_valid`` on every core flush, with ``bru_flush_kill`` and
  ``bru_flush_session`` naming the oldest session that has no surviving closing
  branch, and
* may drive any value on a field outside the cycles of its strobe (the
  interface lists which strobe each east-edge field goes with), so the fields
  can come straight from a result bus that other branches share.

A kill that names a record which never became a session is outside the
interface. The core learns a session only from the loop fields of replayed
micro-ops, so it can't name, for example, a record whose capture start the
same flush denies. Release 1.6 answers such a kill as 1.4 did: the kill
follows the free record's age row, which is left from the last time the
record was held, and frees every live record that the row marks as younger.
A live session can then be lost, and its next capture takes another record
than the core expects (run record *Random regression of release 1.4*, cause
2, seed 18). Release 1.6 is limited to its three fixes, so a kill that names a
free record frees nothing only from a later release.

Control registers
-----------------

The block runs from its reset values, with the pool at tags 256 to 511. If
the core sets aside another block of tags for the buffer, the pool is moved
before captures are enabled.

=========== =========== ==========================================================================================================
Register    Reset       Setting
=========== =========== ==========================================================================================================
``CTRL``    0x0000_0005 captures enabled, confidence threshold 2, pair mode on (``PAIR_OFF`` at 0)
``POOL``    0x0008_0100 256 tags from tag 256, applied only with ``CTRL.ENABLE`` at 0, ``STATUS[7:4]`` at 0 and ``STATUS[3]`` at 1
``TAGWAIT`` 0x0000_0010 16 cycles before a session gives up on tags
=========== =========== ==========================================================================================================

To move the pool, clear ``CTRL.ENABLE``, wait until ``STATUS[7:4]`` reads 0
(every session retired or flushed) and ``STATUS[3]`` reads 1 (every pool tag
back from the renamer), write ``POOL`` and set ``CTRL.ENABLE`` again. A
live-out's pool tag comes back only when its register is written again, so the
core must first hold no pool tag in its map, for example by writing every
architectural register once with captures disabled. The
counters at 0x10 to 0x20 can be read and written at any time.

``CTRL.PAIR_OFF`` (bit 3, since release 1.2) is there to keep a fault in the
two-iterations-a-cycle schedule out of use. With it set, loops of four or
fewer micro-ops replay at one iteration a cycle (a four-micro-op loop at
4.00 micro-ops a cycle instead of 8.00). Software can write it at any time:
a session that is replaying keeps its schedule, and the bit takes effect at
the next session's start. Its reset value keeps the reset value of ``CTRL``
at 0x0000_0005.

Supply and bumps
----------------

VDD and VSS enter only through 24 bump pads on M9, which are the block's
supply pins. The pads sit on a 50 um grid in two rows, twelve a row, with
their origins rounded to the M9 tracks. Each pad is 14.8 um square, drawn as
six 1.6 um bars on a 2.64 um pitch to meet the M9 width rule. The centres
below are read from the top's final DEF in the clean run ``623975a`` (cell
origin plus 7.4 um), and the final DEF of release 1.6's clean run
``ffe4bb5`` places the pads at the same points.

===== ============ ========= ============================================================
Row   y (um)       Column    x of the centre (um)
===== ============ ========= ============================================================
0     36.316       0 to 11   31.436 + 50 x column: VDD at even columns, VSS at odd ones
1     86.316       0 to 11   31.436 + 50 x column: VSS at even columns, VDD at odd ones
===== ============ ========= ============================================================

So the south row runs VDD, VSS, VDD and so on from x = 31.436 um, the north
row starts with VSS, and every column holds both rails. Each rail's bumps are
100 um apart along a row.

The package must place one bump on every pad, centred on it and on the pad's
net, at the kit's 0.7 V. Nothing else of the block is on M9, and the block
expects no chip metal above it other than the bumps. The grid inside spreads
the current from the pads on M8 straps (1.6 um wide, VDD and VSS alternating
every 3 um) and carries it down through M7 to the lanes and the top's cells.
The block has no other supply connection.

Power and IR drop
-----------------

The power was taken by the sign-off command at the typical corner, with the
activity of the testbench's workload run (sustained replay of a four-micro-op
loop with all lanes emitting and all map copies updating). From release 1.4
the activity is counted only at the peak, the steady state of the first
replay session, which is cycles 830 to 890 of the sign-off's run on the
benches of releases 1.5 and 1.6, or 884.2 to 949.2 ns (cycles 835 to 895 on
1.4's bench, whose replay started five cycles later). Releases 1.0 to 1.3
counted the whole run, most of it outside replay (120 of its 1,067 cycles in
1.3), so their figures are run averages. In 1.6's bench the workload run
drives the renamer's map bus between beats, as every other run does, while
the benches of 1.5 and before held it still in that run. From ``2e6811a`` the
bench also drives junk on the branch unit's fields between their strobes in
every run, the workload included, as a branch unit whose fields come from a
shared result bus would. The activity comes
from a simulation without cell delays, so glitch power is left out. Since
release 1.3 power and IR are judged in ``func938``, the heavier mode, with
the SRAM estimate scaled to 0.41 mW a macro (0.35 mW at 800 MHz).

========================== ================================= ================================= ================================= ================================= =================================
Part, mW                   Release 1.6, peak, fields moving  Release 1.6, peak                 Release 1.4, peak                 Release 1.3, peak                 Release 1.3, run average
========================== ================================= ================================= ================================= ================================= =================================
one lane                   3.517 (macros 1.23, clock 0.744,  3.517 (macros 1.23, clock 0.744,  3.517 (macros 1.23, clock 0.744,  4.863 (macros 1.23, clock 0.934,  3.86 (macros 1.23, clock 0.88,
                           leakage 0.008)                    leakage 0.008)                    leakage 0.008)                    leakage 0.013)                    leakage 0.013)
eight lanes                28.14                             28.14                             28.14                             38.91                             30.91
top's own cells            6.003 (clock 1.687,               5.445 (clock 1.687,               5.598 (clock 1.952,               6.942 (clock 2.053,               6.12 (clock 2.10, leakage 0.093)
                           leakage 0.127)                    leakage 0.129)                    leakage 0.145)                    leakage 0.096)
leakage of the strip       0.194                             0.197                             0.213                             0.198                             0.196
strip                      34.14                             33.58                             33.73                             45.85                             37.03
strip at 1.25 times        42.67                             41.98                             42.17                             57.31                             46.3
========================== ================================= ================================= ================================= ================================= =================================

Every figure in the table is ``func938`` at 937.5 MHz. The first column comes
from the sign-off runs of the clean run ``2e6811a``, release 1.6's layouts
with the branch unit's fields moving, and is the figure to plan with. The
second comes from the sign-off runs of 1.6's clean run ``ffe4bb5``, on the
moving map bus with the branch fields held between resolutions.
Release 1.4's come from the sign-off runs of its clean run ``1c6dda4``,
release 1.3's peak from run record *Power at the peak, release 1.3* and its
run average from the clean run ``d25ac7b``. The strip is the top's own cells
and eight lanes, each lane counted with its own run's power. At the peak, 1.4
drew 27.7% less than 1.3 in a lane, 19.4% less in the top's own cells and
26.4% less for the strip. Release 1.6 draws exactly 1.4's power in a lane,
2.7% less in the top's own cells (its new clock tree takes 1.687 mW against
1.952 mW) and 0.4% less for the strip, with the branch fields held. Moving
them adds 0.558 mW to the top's own cells and nothing to a lane, nearly all
in the large repeaters that carry the fields from the east pins to the
east-edge registers between ``u_lane5`` and ``u_lane6`` and on to the control
logic (run record *Branch unit fields between strobes*). The lane keeps its figure on the
moving bus because the top now registers the bus only on a beat (review row
R60). Without that change the same run gave 4.599 mW a lane
(run record *Three RTL faults of release 1.5 and their fixes*).

Only ``func938`` was run. For ``func`` at 800 MHz we scale the dynamic power
by 800/937.5 and keep the leakage, which gives an estimate, not a run:

========================== ==================================
Part, 1.6, fields moving   ``func``, 800 MHz (mW, estimate)
========================== ==================================
one lane                   3.00
eight lanes                24.02
top's own cells            5.14
strip                      29.16
strip at 1.25 times        36.5
========================== ==================================

Leakage follows the share of SLVT cells, which synthesis and setup repair use
where the faster grade needs them, up to the specification's 28% of the cells.
In release 1.6 the share is 3.2% over the whole design (lane 0.9%, top
10.6%), against 3.7% (0.9% and 12.7%) in release 1.4 and 3.0% (2.1% and
6.4%) in release 1.3 (``make checks`` in each clean run). The top of 1.6
holds 5,651 SLVT cells of its 53,153, the 55 that were swapped after routing
included, so the strip's leakage at the peak fell from 1.4's 0.213 mW to
0.197 mW. The specification's Threshold mix section gives the share by level.

Releases 1.1 and 1.2 were judged at 800 MHz alone, over the whole run:

====================================== ========== ==========================================
Part (clean run ``623975a``)           Power (mW) Notes
====================================== ========== ==========================================
one lane                               3.26       macros 1.05 (estimate), clock 0.73, leakage 0.005
eight lanes                            26.10
top's own logic                        5.27       clock 1.85, leakage 0.06
strip at the workload                  31.36
strip at 1.25 times the workload       39.2       the load of the specification's IR target
====================================== ========== ==========================================

At 1.25 times the peak, release 1.6's strip draws about 61 mA with the
branch fields moving (60 mA with them held), or about 5.1 mA on each of the
twelve VDD bumps if they share it evenly (5.0 mA in 1.4).
Release 1.3 drew about 82 mA at 1.25 times its peak (6.8 mA a bump) and
release 1.1 about 56 mA at 1.25 times its run average (4.7 mA a bump).

The specification allows a static drop of 3% per rail at 1.25 times the peak
workload's power. Static drop scales with current, so at the peak's own power
the whole strip may drop 2.4%. The drops of the two levels add, since the
lanes take their supply from the top's grid. From release 1.4 we share the
limit as 0.9% for the lane and 1.5% for the top at the peak's power in
``func938`` (1.125% and 1.875% at 1.25 times). Releases 1.1 and 1.2 shared it
as 0.5% and 1.9% at 800 MHz, and release 1.3 as 0.6% and 1.8% in
``func938``, both over the whole run. Each level's figure comes from its own
sign-off run, with ideal supplies at the lane's 42 M6 pin shapes a rail and
at one M9 point on each of the top's 12 pads a rail.

======= ====== ================================= ====== ================= ================ ================== ==================
Level   Rail   Release 1.6, peak, fields         Share  Release 1.4,      Release 1.3,     Release 1.3,       Releases 1.1
               moving (held as in ffe4bb5)              peak              peak             run average        and 1.2, run
                                                                                                              average
======= ====== ================================= ====== ================= ================ ================== ==================
lane    VDD    0.370% (2.59 mV) (0.370%)         0.9%   0.370% (2.59 mV)  0.629%           0.484% (3.39 mV)   0.411% (2.88 mV)
lane    VSS    0.392% (2.74 mV) (0.392%)         0.9%   0.392% (2.74 mV)  0.619%           0.480% (3.36 mV)   0.417% (2.92 mV)
top     VDD    1.388% (9.71 mV) (0.890%)         1.5%   0.877% (6.14 mV)  0.830%           0.797% (5.58 mV)   0.704% (4.92 mV)
top     VSS    1.354% (9.48 mV) (0.845%)         1.5%   0.884% (6.19 mV)  0.891%           0.766% (5.36 mV)   0.699% (4.90 mV)
======= ====== ================================= ====== ================= ================ ================== ==================

Release 1.6's figures with the branch fields moving come from the sign-off
runs of the clean run ``2e6811a``, and those in brackets, with the fields
held, from the clean run ``ffe4bb5``; both on the moving map bus and on the
same layouts. 1.4's come from those of the clean run
``1c6dda4``. Release 1.3's peak comes from run record *Power at the peak,
release 1.3*, its run average from the clean run ``d25ac7b``, and the last
column from the clean run ``623975a`` at 800 MHz. Both of the lane's worst
points are at cell ``_19833_``, near (30.1, 61) um in the lane's own frame,
in 1.6 as in 1.4. With the branch fields moving, the top's worst point is
the clock buffer ``clkbuf_6_5__f_clk`` on both rails, at (476.9, 53.7) um for
VDD and (476.9, 53.5) um for VSS, in the channel between ``u_lane5`` and
``u_lane6`` beside the east-edge registers, where the repeaters of the
branch fields run. With the fields held it was ``clkbuf_2_0__f_clk`` at
(199.7, 60.8) um, between ``u_lane2`` and ``u_lane3``. The top keeps 0.11
points of its 1.5% share on VDD. At 1.25 times the peak the lane reads
0.462% and 0.490% against its 1.125%, and the top 1.735% and 1.693% against
its 1.875% (1.113% and 1.056% with the fields held). With the fields held,
against 1.4, the top's VDD drop rose by 0.013 points and its VSS drop fell by
0.039 points, and the lane's is unchanged. In 1.4 the top's drop was about that of 1.3 at its peak
although the strip drew 26% less, while the lane's drop fell by about two
fifths.

The strip's map at 1.25 times the peak, with each lane's drop added at its
place in the top's, is drawn by ``make ir-maps``. The worst points come from
``ir_summary.txt`` of ``make handoff``:

.. list-table::
   :header-rows: 1
   :widths: 6 17 17 17 17 12 14

   * - Rail
     - Release 1.6, peak, fields moving
     - Release 1.6, peak, fields held
     - Release 1.4, peak
     - Release 1.3, peak
     - Release 1.3, run average
     - Release 1.1, run average at 800 MHz
   * - VDD
     - 1.735% (12.14 mV), at the top's clock buffer ``clkbuf_6_5__f_clk``
     - 1.113% (7.79 mV), at the top's clock buffer ``clkbuf_2_0__f_clk``
     - 1.097% (7.68 mV), beside the top's clock buffer ``clkbuf_2_1__f_clk``
     - 1.315% (9.20 mV), at a leaf clock buffer of ``u_lane7``
     - 1.027% (7.19 mV), in ``u_lane3``
     - 0.882% (6.18 mV), at a leaf clock buffer of ``u_lane3`` on its inner edge
   * - VSS
     - 1.693% (11.85 mV), at the same clock buffer
     - 1.056% (7.39 mV), at the same clock buffer
     - 1.105% (7.74 mV), at the top's broadcast buffer ``broadcast_4_cmd_base_1``
     - 1.266% (8.86 mV), at a leaf clock buffer of ``u_lane4``
     - 0.996% (6.97 mV), in ``u_lane4``
     - 0.874% (6.12 mV), in the top's repair buffers at (133.6, 64.3) um

Every figure is against the specification's 3%. Release 1.6's with the
branch fields moving come from the hand-off of the clean run ``2e6811a``, and
with them held from the hand-off of 1.6's clean run ``ffe4bb5``, both on the
moving map bus, and 1.4's from the hand-off of the clean run ``1c6dda4``. Release 1.3's peak comes from run
record *Power at the peak, release 1.3*, its run average from the clean run
``d25ac7b`` and 1.1's from the clean run ``623975a``. In 1.6 both worst points
belong to the top alone, as in 1.4, so no lane's drop adds to them. With the
branch fields moving both lie at ``clkbuf_6_5__f_clk`` in the channel between
``u_lane5`` and ``u_lane6``, at (476.9, 53.7) um on VDD and (476.9, 53.5) um
on VSS; with them held, at ``clkbuf_2_0__f_clk`` in the channel between
``u_lane2`` and ``u_lane3``, at (199.7, 60.8) um and (199.7, 60.5) um. In 1.4 the VDD point
lay in the channel between ``u_lane4`` and ``u_lane5`` at (413.9, 62.9) um,
and the VSS point in the top region on the south edge at (323.1, 0) um.
Adding the worst points of the two levels instead gives 2.197% on VDD and
2.183% on VSS with the branch fields moving, 1.575% and 1.546% with them held
(1.559% and 1.595% in 1.4), an upper bound of the map.
The drop of the package and bumps comes on top of these figures. The maps
with the branch fields moving are ``strip_ir_vdd.png`` and
``strip_ir_vss.png`` in the hand-off of ``2e6811a`` and in ``doc/images``,
and
``doc/images/strip_ir_vdd_peak_1_3.png`` and ``strip_ir_vss_peak_1_3.png``
those of 1.3 at the peak.

DFT
---

Every flop is on a scan chain except the stages of the synchronizers and the
spare flops. The
block has 45 chains on ``scan_in[44:0]`` and ``scan_out[44:0]``. For shift,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_en`` also drives the test enable of every clock gate.

============ ========================== ========== ========================= ==================================
Chains       Pins                       Clock      Flops                     ``scan_out`` against ``scan_in``
============ ========================== ========== ========================= ==================================
0 to 39      north, above their lane    ``clk``    976, or 972 on ``5l + 4`` not inverted
40 to 43     north, top region          ``clk``    1,030                     not inverted
44           north, top region          ``hclk``   77                        inverted
============ ========================== ========== ========================= ==================================

Lane ``l`` holds chains ``5l`` to ``5l + 4``, whose pins stand above it.

The lengths were read from the final netlists by the project's scan shift
simulation (``make checks``) in the clean run ``ffe4bb5`` of release 1.6,
which shifted through all 45 chains (43,205 flops) with no mismatch and found
the 124 spare flops off them. The longest chain has 1,030 flops, so a full
load takes 1,030 shift cycles, or 10.30 us at 100 MHz. In release 1.1
(clean run ``623975a``) chains 40 to 42 held 1,025 flops and chain 43 held
1,023, and all four were inverted, so the length and the polarity of the
top's chains can change with every layout of the top.
A chain marked inverted passes an odd number of inversions, so its
``scan_out`` shows the complement of what was shifted in. The chains are
stitched again after the clock tree in the order of its leaves, so only the
delivered netlist gives their order.

Spare cells
-----------

Both levels carry spare cells in their base layers for a later fix in the
metal layers alone. They stand in clusters of 16 RVT cells each: two INVx1,
BUFx2, NAND2x1, NAND3x1, NOR2x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
XOR2x1, XNOR2x1, AO22x1 (a 2:1 mux with one of the inverters on the select),
an SDFHx1 flop and the TIELOx1 that ties the cluster's inputs low. The
specification's section Spare cells gives their rules.

A spare is named ``spare_NN_<function>``, where ``NN`` is the cluster number
from 00 and the function is one of ``inv_a``, ``inv_b``, ``buf``, ``nand2``,
``nand3``, ``nor2``, ``nor3``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``,
``xor2``, ``xnor2``, ``ao22``, ``flop`` and ``tie``. The tie cell drives net
``spare_NN_tie_lo``, which holds every input of the cluster except the flop's
CLK. The flop's CLK is on a leaf of the ``clk`` tree, and its QN is open.
The pattern ``spare_*`` names all of them.

======= ======== ====== ============================================================
Level   Clusters Cells  Cluster centres (um), numbered west to east, then south to north
======= ======== ====== ============================================================
lane    8        128    x = 14.74 and 44.23, y = 15.32, 45.97, 76.61 and 107.26 (00 to 07)
top     60       960    top region: x = 272.13, 294.97, 317.82 and 340.66 (00 to 19);
                        channels: x = 4.97 (20 to 24), 71.39 (25 to 29), 135.32 (30 to 34),
                        199.26 (35 to 39), 413.53 (40 to 44), 477.68 (45 to 49),
                        541.84 (50 to 54) and 608.09 (55 to 59);
                        y = 12.26, 36.77, 61.29, 85.81 and 110.32 in every column
======= ======== ====== ============================================================

Lane coordinates are in the lane's own R0 frame. Lanes 0 to 3 are mirrored
in the strip, so their clusters stand at the mirrored x. The detailed placer
puts each cell on a legal site near its cluster's centre, so the final DEF
gives the exact places. Each lane's clusters are the same in all eight
instances, so the strip holds 64 lane clusters and 60 of the top's.

Releases 1.3, 1.4 and 1.6 place the spares by the same rules. The spare-cell
check (``make checks-spares``) reads the figures below from the final
layouts, where every spare must be in place with its own master, its inputs
tied and its outputs open.

===== ======= ===================== =========== ================================= =====
Level Release Run                   Spares used Worst distance                    Limit
===== ======= ===================== =========== ================================= =====
lane  1.6     clean run ``ffe4bb5`` 0 of 128    22.0 um (``inv_b`` and ``aoi22``) 25 um
lane  1.4     clean run ``1c6dda4`` 0 of 128    22.0 um (``inv_b`` and ``aoi22``) 25 um
lane  1.3     clean run ``d25ac7b`` 0 of 128    22.0 um (``aoi22``)               25 um
lane  1.1     clean run ``623975a`` 0 of 128    22.2 um (``aoi22``)               25 um
top   1.6     clean run ``ffe4bb5`` 0 of 960    17.7 um (``flop``)                20 um
top   1.4     clean run ``1c6dda4`` 0 of 960    17.6 um (``inv_a``)               20 um
top   1.3     clean run ``d25ac7b`` 0 of 960    17.8 um (``inv_a``)               20 um
top   1.1     clean run ``623975a`` 0 of 960    17.9 um (``xor2``)                20 um
===== ======= ===================== =========== ================================= =====

The distance is to a spare of each function. The spares stand in 8 clusters
in a lane and 60 at the top, and they took 16.56 um2 in a lane and
124.22 um2 at the top in the clean runs of 1.1, 1.4 and 1.6.

Releases 1.3, 1.4 and 1.6 are built from the RTL, which holds the
``PAIR_OFF`` register and the exit fields' load that release 1.2 made from
spares, so every spare of their layouts is unused. Release 1.5's change in
metal used no spare either. In 1.6 all 128 of the lane and 960 of the top are
free for a later fix.

Release 1.2 was a change in metal only on release 1.1's routed layouts, and
it used eight of the top's spares and none of the lane's:

==================== ============================================================
Spare                Use in release 1.2
==================== ============================================================
``spare_05_nand2``   restore stage 4 and no flush, inverted (exit fields' load)
``spare_05_inv_a``   the same, true
``spare_00_flop``    the ``PAIR_OFF`` register (QN gives its inverse)
``spare_00_ao22``    its next value, inverted: hold or ``held_wdata[3]`` on a ``CTRL`` write
``spare_00_nor2``    its next value with the core reset
``spare_00_inv_b``   the core reset, inverted
``spare_00_oai21``   ``CTRL`` bit 3 into the read word, inverted
``spare_00_inv_a``   the same, true
==================== ============================================================

So 952 of the top's 960 spares and all 128 of each lane's were left. Cluster
00 had only its BUFx2, NAND2, NAND3, NOR3, AOI21, AOI22, OAI22, XOR2 and
XNOR2 left, and cluster 05 had no NAND2 and one inverter. The spare check
reports, for each function that the change used, the distance to the nearest
spare still unused.

The routed databases with the spares are saved by ``make eco-base`` (which
``make handoff`` runs) as ``build/eco_base/lrb_lane_eco_base.odb`` and
``lrb_top_eco_base.odb``, with their DEF and SDC, as the start of a further
change in metal only. Since release 1.3 these are the release's own
layouts, built from the RTL.

Fill
----

The rows are filled after routing, mostly with the kit's decap cells. Fill
is not counted in utilization, which takes the standard cells and taps
alone. The counts come from ``make fill-table`` on the final layouts of the
clean run ``623975a``.

========================== =============== =============== =============== ===============
Cells                      Lane, cells     Lane, um2       Top, cells      Top, um2
========================== =============== =============== =============== ===============
decap (DECAP*)             15,195          3,136.4         37,862          8,458.0
plain fillers (FILLER*)    11,224          232.9           26,320          561.9
taps                       1,365           39.8            8,856           258.2
standard cells             22,271          3,593.3         52,765          6,965.7
========================== =============== =============== =============== ===============

The lane's figures are for one lane.


A change in metal only may use the routing layers M1 to M6 in a lane and
M1 to M7 at the top, with their vias from V1 upward. The cells' own shapes
and every layer below M1, V0 included, stay as they are, and so does the
power grid. A spare flop is not on a scan chain, so a change
that uses one adds an unscanned register. Release 1.2's ``PAIR_OFF`` register
was such a flop: scan could neither load nor observe it, so the manufacturing
test did not cover it, its reset, write and read-back gates, or the
short-body gate that it drives. In release 1.3 the register comes from the
RTL and is on a chain like every other flop.

Estimates
---------

The fakeram_32x46 has only a typical timing view. Its timing is derated by 10%
at every corner, so every path through a macro is an estimate. Its power is
taken as the specification's 0.35 mW per macro at 800 MHz (8.4 mW for all 24)
and 0.41 mW at 937.5 MHz (9.8 mW), which are also estimates and enter every
power and IR figure above. The
macro has no layout in the kit, so the GDS holds it as a black box, and DRC
and LVS see it only as its LEF pins. Any layout of the macro has to be merged
by the integration flow at the instance positions in the block's DEF.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layouts of both levels, and ``make ir-maps`` draws the strip's IR maps.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Contents
     - File
   * - GDS of the strip
     - ``lrb_top`` with the eight lanes and the bump pads merged
     - ``lrb_top.gds``
   * - LEF of ``lrb_top``
     - outline, pins, obstructions and the M9 supply pads
     - ``lrb_top.lef``
   * - Liberty of ``lrb_top``
     - slow, typical and fast
     - ``lrb_top_slow.lib``, ``lrb_top_typical.lib``, ``lrb_top_fast.lib``
   * - Lane views
     - LEF, GDS and Liberty (slow, typical and fast) of ``lrb_lane``, for flat timing of the block
     - ``lrb_lane.lef``, ``lrb_lane.gds``, ``lrb_lane_slow.lib``, ``lrb_lane_typical.lib``, ``lrb_lane_fast.lib``, and ``fakeram_32x46.lib`` for the SRAM inside it
   * - Netlists
     - final Verilog of ``lrb_top`` and of ``lrb_lane``, with the stitched scan chains
     - ``lrb_top.v``, ``lrb_lane.v``
   * - SPEF
     - each level at each corner
     - ``L_CORNER.spef`` for each level ``L`` and corner (``slow``, ``typical``, ``fast``). The three files of a level are equal, since one set of RC rules serves every corner.
   * - SDC
     - each level in the ``func``, ``func938`` and ``shift`` modes, with every value in place
     - ``L_MODE_CORNER.sdc`` for each level, mode and corner, in ps and fF. A file is written for each corner because the port delays count from the registers' mean clock arrival, which differs by corner.
   * - IR maps and voltages
     - the strip at 1.25 times the workload, per rail
     - ``strip_ir_vdd.png``, ``strip_ir_vss.png`` with their data in ``strip_ir_vdd.csv`` and ``strip_ir_vss.csv``, the maps of each level alone (``lrb_top_ir_*.png``, ``lrb_lane_ir_*.png``) and ``ir_summary.txt``

Open items
----------

The lane is signed off. The top is not: its sign-off in the clean run
``ffe4bb5`` (release 1.6) ended in ``SIGNOFF OPEN`` on the port-buffer item
below, which the sign-off command cannot judge, as in every release since
1.0. The strip is handed over from that routed layout with these items
open.

The lane's utilization with its spares meets the 52% target. The project's
measure reads 50.8% in the clean run ``ffe4bb5`` (3,569.4 um2 of cells over
7,024.0 um2 of free core). The sign-off command's own measure, which counts
the macros, reads 52.2%.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Figure (run)
     - Reason and what stands in
   * - Port buffers at the top (sign-off ``electrical``)
     - 2,432 north and south ports with no buffer in the command's view (clean run ``ffe4bb5``)
     - The sign-off command reads each lane as a box and sees no buffer behind the lane pins. Every such port meets exactly one buffer or HB delay cell inside its lane, which ``make checks-edge-ports`` confirms from both netlists (2,432 checked, 0 unbuffered in the same run).
   * - DRC on a sample of windows
     - release 1.6: top 162 of 806 windows (clean run ``ffe4bb5``), lane 78 of 78 on the same layout in release 1.4 (run record *DRC window coverage of releases 1.1 to 1.5*, section Release 1.4)
     - The sign-off deck draws a sample of windows, and further seeds draw others. The lane's final DEF is 1.4's byte for byte, and every lane window of that layout was checked. The top's layout is new in 1.6, and only the clean run's own draw checked it, so 644 of its 806 windows were not checked. No draw found a marker. Markers of rules that stock blocks break too (298,135 at the top and 19,572 in a lane in the clean run ``ffe4bb5``) are not judged.
   * - Hold margin at FF
     - lane +3.0 ps, top +7.2 ps, +6.9 ps flat (clean run ``ffe4bb5``, every mode)
     - The lane passes with little margin. Its worst hold path at FF is the ``dec_valid`` to ``cap_slot_valid`` feed-through, which the lane's flow can't pad without the setup that its own estimate of that path keeps. The top's worst is a scan path inside ``u_control``, from ``copy_read_select[1]`` into ``u_capture.entry[7][0]``. The lane repairs hold with 10 ps since 1.3, to stay at 52%.
   * - The top's static IR drop at the peak
     - 1.388% on VDD and 1.354% on VSS against the 1.5% share, with the branch unit's fields moving between strobes (clean run ``2e6811a``); 0.890% and 0.845% with them held (clean run ``ffe4bb5``)
     - The worst point lies in the channel between ``u_lane5`` and ``u_lane6``, where the repeaters of the branch fields run to the east-edge registers. The junk draws every field bit at random in every cycle, so each bit toggles in about half of the cycles. The strip stays inside the specification's 3% at 1.25 times the peak (Power and IR drop).
   * - Lane global route
     - 61 gcell edges over the router's adjusted capacity by 62 tracks in all (flow log, clean run ``ffe4bb5``, as in 1.4; 200 in release 1.3, 50 in release 1.1); the top's 47 edges by 47 tracks (1,041 edges by 1,176 tracks in 1.4, 64 edges in 1.3)
     - All of those edges had free tracks and detailed routing ended with no violation. The denser placement that makes room for the spares leaves less routing room for a change in metal only.
   * - Longest scan chain
     - 1,030 flops on chains 40 to 43 (clean run ``ffe4bb5``)
     - The specification puts a chain at about 1,000 flops at most. The top's four core chains hold 1,030 flops each, which sets the tester's shift time. Spare flops are kept off the chains, so they add no length.
   * - Mutants at further draws
     - default draw of the clean run ``2e6811a``: top 93.3% of all mutants and 80% of control ones, lane 100% and 90% (``ffe4bb5``: top 93.3% and 85%; no. 101 survived in ``2e6811a`` with its proof undecided, and the bench of ``86f6738`` does not catch it either, run record *Branch unit fields between strobes*). At seeds 7 and 11, drawn on the bench of ``1bbbcb7`` with the released RTL: top 90% and 85% at both, lane 90% and 85% at seed 7, 90% and 90% at seed 11, 1.5's rates. The bench of ``8ee7bbb``, after the release, brings the top's seed 7 to 90% and 90% (run records *Release 1.6* and *Bench of release 1.6*)
     - Every draw passes both bars since 1.2's tests. At seeds 7 and 11 the top's control rate is one mutant below 1.4's 90%. Nos. 109 (every AHB transfer one ``hclk`` cycle later) and 105 (``dec_ready`` one cycle later after a restore) change timing that the interface leaves free, so no check it gives can catch them, and 1.4's bench killed them only through a fault of its model. At seed 7 the later bench's check of retire training on every predictor entry catches no. 100, so the rate there is 90% with no. 109 still surviving.
   * - Clock insertion moved at the top
     - the top's ``clk`` registers 5.3 ps and the lanes' clock pins 3.9 ps later at SS than in 1.4, the ``hclk`` registers 23.4 ps earlier (port-clock script, clean run ``ffe4bb5``)
     - The top's clock trees are new in 1.6. Every port budget counts from the port registers' mean arrival, so the block's timing holds, but the core must balance its clocks against the figures of the Clocks section, not 1.4's. The moves are much smaller than those from 1.3 to 1.4 (83.8 ps at SS for the top's registers).
   * - Exit map between strobes
     - the bench's strict map check fails on 1.1's and 1.2's RTL (run record *Bench checks of release 1.2*)
     - The lanes load their map copies two cycles before the strobe, so the renamer must sample ``ren_exit_map`` only with ``ren_exit_valid``. The exit fields hold since 1.2. Release 1.3 and every later release keep the rule, since a held map would change the lanes and add area that they lack at 52%.
   * - Spares left near the top's changed logic
     - nearest unused spare of a used function up to 37.4 um (spare check, clean run ``7b92bff``)
     - Release 1.2 used eight spares of clusters 00 and 05, so a later change near the ``CTRL`` register or the exit logic reaches further for an inverter, NOR2, AO22, OAI21 or flop. Releases 1.3, 1.4 and 1.6 are built from the RTL and 1.5 used no spare, so the spares of every later release are all unused (0 of 128 in the lane and 0 of 960 at the top in the clean run ``ffe4bb5``).
   * - Macro views
     - typical only, 0.35 mW estimate
     - Every figure that involves a macro is an estimate.
