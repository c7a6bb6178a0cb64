Wendover-LRB specification
==========================

Wendover-LRB is the loop replay buffer of our 8-wide out-of-order core. It sits
in the front end as a long strip between the decoders (north) and rename and
dispatch (south). When the frontend marks a predicted loop, the buffer records
one pass of it, works out where every register source of the body comes from,
and then replays the body while the decoders are held. Replayed micro-ops leave
the buffer already renamed, up to eight a cycle, so the renamer only has to
accept them. A trip-count predictor decides when a replay session stops, the
branch unit later confirms or corrects that exit, and a wrong exit restores the
rename map from checkpoints.

The ports, formats and the command bus between the two levels are fixed in the
Wendover-LRB interface document. This document describes what happens behind
them. It targets ASAP7 at 800 MHz with the kit's fakeram_32x46 macro.

Function
--------

A loop body is up to 256 micro-ops. During capture every source of every body
micro-op is classified as one of three kinds:

* a producer earlier in the same iteration, at a known offset,
* the last writer of the register in the previous iteration, or
* a live-in, which the body never writes.

Each replayed iteration takes a contiguous range of ``D`` physical tags from a
pool, where ``D`` is the number of body micro-ops that write a register. The
first tag of the range is the iteration's base, and the micro-op with
destination offset ``o`` gets ``tag(base, o)``. The first kind of source is
therefore also ``tag(base, o)``, the second is the previous iteration's tag,
and the third is read from a copy of the rename map. Nothing in replay needs
the renamer's free list.

Take a short loop as an example, with ``D`` = 3.

===== ============================ ============ ==================================
Body  Micro-op                     Dest offset  Sources
===== ============================ ============ ==================================
p0    ``r1 = load [r2]``           0            r2 from the previous iteration
p1    ``r3 = r3 + r1``             1            r3 from the previous iteration, r1 at offset 0
p2    ``r2 = r2 + 8``              2            r2 from the previous iteration
p3    ``bne r2, r4`` (closing)     none         r2 at offset 2, r4 live-in
===== ============================ ============ ==================================

If iteration 5 gets base 300, p1 of iteration 5 writes tag 301 and reads r1 as
tag 300 and r3 as iteration 4's p1 tag. The closing branch writes no register,
so it carries its iteration's base (300) in its destination tag field, which is
what the branch unit sends back if the exit was mispredicted.

Throughput is eight micro-ops a cycle for bodies of four micro-ops (two
iterations a cycle) and for bodies that are a multiple of eight, as long as
credits and tags last and the unresolved sessions don't outnumber checkpoints.

Levels and size
---------------

=============== ======================== ========================== =====================================================
Level           Instances                Cells (estimate)           Contents
=============== ======================== ========================== =====================================================
``lrb_lane``    8, ``u_lane0`` to        23,000 each at             micro-op store, offset table, map copy with checkpoint
                ``u_lane7``              ``CHECKPOINTS`` = 2        images, tag generation, skid queue, exit map slice,
                                                                    pass-through
``lrb_top``     1                        16,000 of its own          capture, sequencer, tag allocator, exit predictor,
                                                                    session records, recovery, control registers,
                                                                    east-edge registers, reset synchronizers
=============== ======================== ========================== =====================================================

``CHECKPOINTS`` (package ``lrb_pkg``, planned 2, accepted 1 to 4) is the number
of checkpoint images per map copy and the only size parameter. It is also the
number of session records, and a session's number, its record index and its
image index are the same 2-bit value. The lane takes it from the package and
has no module parameters, so the hardened lane is placed eight times without
overrides. Its value is chosen after the first synthesis (see Cell budget).

Replay lane
-----------

Lane ``l`` owns slot ``l`` of every group. Its data path runs from the north
edge (slot register) through the macros and the tag logic at mid-height to the
skid queue and output register at the south edge.

Micro-op store
~~~~~~~~~~~~~~

Three fakeram_32x46 macros sit behind the wrapper ``lrb_sram_32x46``.

======== ===================== ===================================
Macro    Select value          Contents of row ``r``
======== ===================== ===================================
A        0                     bits 45:0 of body micro-op ``8r + l``
B        1                     bits 91:46 of body micro-op ``8r + l``
C        2                     dependence entry of micro-op ``8r + l``
======== ===================== ===================================

A lane never reads and writes one macro in the same cycle. Capture writes A and
B only while no session replays, and the dependence and copy writes into C (and
into A and B of lanes 4 to 7) are spaced by the top so that they never meet a
read. The kit's simulation model ORs a write into the stored word, so the
testbench uses our own model of the macro.

Offset table
~~~~~~~~~~~~

64 entries of ``{written, offset[7:0]}``, one per architectural register, give
the last writer of each register within the body. They are loaded by the
session-start beats 8 to 15 and used in pair mode (second iteration's loop
carried sources), for the map update and for the image entries. The table is
clock gated and keeps its value between session starts.

Map copy
~~~~~~~~

Every lane keeps its own copy of the 64-entry, 9-bit rename map in flops. It
has three read ports, one for each source of the lane's micro-op, and 64
adders. At the end of S2 of a row that ends an iteration (``cmd_last``), every
entry whose offset table entry is written is rewritten to
``tag(last_base, offset)``, where ``last_base`` is ``cmd_base_next`` in pair
mode and ``cmd_base`` otherwise. Reads in S2 see the old value, so the next
iteration's first row, one cycle later, sees the new one. The bases come from
the lane's own command register, so the one-cycle update loop never leaves the
lane. Until the first iteration of a session ends, the map holds the renamer's
values from the session start.

The map copy has four sources, in priority order: a restore, a map load beat,
the iteration update, and hold. The adders are shared between the update and
the restore, which differ only in where the base and offset come from.

Checkpoint images
~~~~~~~~~~~~~~~~~

Each lane has ``CHECKPOINTS`` images of 64 entries of 10 bits. An entry is
``{1, offset}`` for a register that the session's body writes and ``{0, tag}``
for one it doesn't, where the tag is the renamer's value at session start. The
map beats of a session start write the image named by ``cmd_checkpoint``, and
because the offset table beats always come first, each entry can be formed as
the beat arrives.

A restore to iteration ``k`` rebuilds the map in one cycle from the image alone::

    map[r] = image[s][r].written ? tag(base(k), image[s][r].offset) : image[s][r].tag

Because the image holds its own offsets, the restore is correct even when a
later session has reloaded the offset table with another loop. Each image is
640 flops, about 2,300 to 2,600 cells a lane with its write and read selection,
and is clock gated.

Tag generation
~~~~~~~~~~~~~~

In S2 the lane works out the tags of its micro-op from the registered command,
the macro word and the map. In pair mode lanes 4 to 7 emit the second iteration.

==================== ===========================================================================
Signal               Value
==================== ===========================================================================
half                 ``cmd_pair & lane_index[2]``
my base              ``half ? cmd_base_next : cmd_base``
emits                ``cmd_lanes[l]``
iteration            ``cmd_iteration + half``
exit mark            ``cmd_exit_mark[half]``, written only on the closing branch
destination tag      ``dest_valid ? tag(my base, dest_offset)``, else my base on the closing branch, else 0
source tag           ``src_local ? tag(my base, src_offset)``
                     else, if half and the offset table entry is written, ``tag(cmd_base, offset)``
                     else ``map[src]``; 0 when the source is not valid
loop field           ``[91]`` = 1, ``[90]`` = exit mark, ``[89:88]`` = ``cmd_session``, ``[87:76]`` = iteration
==================== ===========================================================================

The middle case of the source tag covers a loop-carried source of the second
iteration of a pair row, whose producer is in the first iteration of the same
row and has not reached the map yet.

Skid queue and output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skid queue holds eight 128-bit entries, each with the slot's valid bit.
Every lane pushes every valid row and pops on every ``cmd_pop``, so the eight
queues always hold the same rows and a row leaves the strip as one group. The
top keeps its own count of occupied entries and rows in flight and never pushes
a ninth row or pops an empty queue. A pop loads the output register, which
drives ``ren_valid`` and ``ren_uop`` for exactly one cycle and is cleared in
every cycle without a pop. The entries are clock gated per entry.

Exit map slice
~~~~~~~~~~~~~~

On ``cmd_exit`` the lane copies map entries ``8l`` to ``8l + 7`` into its exit
register at the next edge. The register drives ``ren_exit_map`` and holds
between exits. ``lane_index`` is tied at the top and selects the slice.

Pass-through
~~~~~~~~~~~~

Outside replay the lane registers its slot at every edge, moves it one stage on
and, when the top marks the group with ``cmd_pass``, loads it into the S2
register with all four tags zero and the loop field as the decoders wrote it.
From there it goes through the skid queue like a replayed row. With
``cmd_capture`` the same word is also written into row ``cmd_row`` of macros A
and B.

Top level
---------

Capture
~~~~~~~

Capture starts at a taken group whose slot 0 holds a loop start mark with loop
identifier ``X`` when all of these hold:

* ``CTRL.ENABLE`` is set,
* no capture, session start or replay is in progress,
* a session record is free (the lowest-numbered free record is taken),
* the predictor entry of ``X`` is valid with a matching tag, its confidence is
  at least ``CTRL.THRESHOLD`` and its predicted count ``P`` is at least 2, and
* no flush arrives in the same cycle.

The record is taken at capture start and ``CAPTURES`` counts up. Group ``g``
of the capture is written into row ``g`` with ``cmd_capture``. The captured
pass must be aligned, with body micro-op ``p`` in slot ``p mod 8``. Every
group must be full except the one holding the loop end mark, whose valid slots
are exactly 0 to ``e`` (``e`` being the slot of the loop end mark). Capture
aborts on any of these:

* a group that breaks the alignment rule,
* a loop start mark in any group after the first, or any loop start mark other
  than in slot 0 of the first,
* a 33rd row (a body over 256 micro-ops),
* ``2D`` larger than the pool, or
* a flush or a restore.

An abort frees the record and counts in ``ABORTS``, so ``CAPTURES`` is always
``ABORTS + SESSIONS`` plus one while a capture or session start is in progress.
The body length is ``N = 8(rows - 1) + e + 1``. The captured pass always flows
south unrenamed, whether or not capture succeeds, and the renamer renames it
with its own free list.

Dependence analysis uses a last-writer table ``lw[64] = {written, offset}``,
cleared at capture start, and the counter ``D``. For micro-op ``p`` in body
order, each valid source reads ``lw[src]`` as left by every earlier micro-op,
including earlier slots of the same group, and gets ``local = written`` and
``offset``. Then, if ``p`` writes a register, it gets ``dest_offset = D``,
``lw[dest]`` becomes ``{1, D}`` and ``D`` counts up. A micro-op without a
destination gets ``dest_offset`` 0. At the end ``lw`` is the body's offset
table, and the top also keeps ``N``, ``D``, ``X``, ``P``, and the closing
branch's destination offset if it writes a register.

The analysis is pipelined so that a group can arrive every cycle.

====== ======= ===================================================================================
Stage  Edge    Work
====== ======= ===================================================================================
C0     t       group taken, lane slot registers loaded, top command register gets ``cmd_pass``, ``cmd_capture`` and ``cmd_row``
C1     t+1     ``cap_data`` of all eight lanes registered in the top
C2     t+2     in one cycle: 24 ``lw`` reads, forwarding from earlier slots of the group, destination offsets from ``D`` plus a prefix count, ``lw`` and ``D`` written, entries registered
C3     t+3     ``dep_*`` output registers (select 2, row of the group)
C4     t+4     lane registers ``dep_*``
C5     t+5     dependence entry written into macro C
====== ======= ===================================================================================

Keeping the ``lw`` read and write in the same stage means the next group needs
no bypass. Forwarding inside the group is a 6-bit compare against up to seven
earlier destinations in parallel with the 64-way table read.

Short-body copy
~~~~~~~~~~~~~~~

A body of four or fewer micro-ops sits in row 0 of lanes 0 to 3. For pair mode
lanes 4 to 7 need the same row, so after the dependence entries are written the
top issues ``cmd_copy`` three times on consecutive cycles (selects 0, 1 and 2).
Each lane 0 to 3 puts the macro word on ``cap_data`` in the next cycle, and the
top writes it into row 0 of the same macro of lane ``l + 4`` over
``dep_*``. The writes land after all three reads, so no lane reads and writes
one macro in the same cycle. The copy takes about ten cycles and only
delays the session start.

Sequencer
~~~~~~~~~

The sequencer replays iterations 1 to ``P - 1`` (iteration 0 is the captured
pass) and puts the predicted exit mark on iteration ``P - 1``.

============= ===========================================================================================
Mode          Rows
============= ===========================================================================================
single        ``N > 4``: ``ceil(N/8)`` rows per iteration, row ``r`` with ``cmd_lanes`` bit ``l`` set when ``8r + l < N``
pair          ``N <= 4``: row 0 every cycle, iteration ``j`` on lanes 0 to ``N - 1`` and ``j + 1`` on lanes 4 to ``N + 3``; the final row is single when ``P - 1`` is odd
============= ===========================================================================================

Every iteration needs its tag range at its first row, and a pair row needs both
ranges. If only the first range is found, the row is issued single. A row is
issued when the skid queue has room for it (occupancy plus rows in flight below
eight) and its tags are there. ``REPLAYED`` counts the micro-ops of every issued
row. The sequencer also drives ``cmd_pop`` whenever the queue holds a row and a
credit is left, for pass-through and replay alike.

Tag allocator
~~~~~~~~~~~~~

The pool is ``2**SIZE_LOG2`` tags (16 to 256) aligned to its size, set in
``POOL``. The allocator keeps a 256-bit free bitmap, indexed by ``tag & mask``,
and an 8-bit pointer. After reset or an applied ``POOL`` write every bit is free
and the pointer is 0.

The range of ``D`` tags at the pointer is taken when every tag in it is free.
Its bits are cleared, the base is ``POOL.BASE | pointer`` and the pointer moves
on by ``D`` modulo the pool size. If any tag in the range is held, the pointer
still moves on by ``D`` and the allocator tries again in the next cycle, so it
steps past held tags instead of waiting on them. A body with ``D`` = 0 always
succeeds with the base at the pointer. In pair mode the allocator looks at the
range at the pointer and the one after it in the same cycle. It checks ranges
one cycle ahead of the sequencer, with the bits being taken in that cycle
excluded, and registers the result.

``ren_release_*`` returns tags by identity, up to eight a cycle, because
register lifetimes are not first-in first-out. A released tag inside the pool
sets its free bit at the next edge. A tag outside the pool, or one that is
already free, is ignored, and two slots with one tag free it once.

A pending bitmap marks tags that have been allocated but whose micro-op has not
been presented south. A row counts as presented once its pop has been issued. At
a flush or a restore the buffer frees every pending tag, which covers rows in
the pipeline, in the skid queues and the not yet issued rows of the current
iteration. Tags of micro-ops that were presented are freed by the core.

Capture aborts when ``2D`` exceeds the pool, so two consecutive ranges never
overlap. If no range is found for the next iteration within ``TAGWAIT`` cycles,
counted from the first failed attempt, the session ends at the iteration
boundary by a tag stop (see Tag stop). The core never waits on the pool.

Exit predictor
~~~~~~~~~~~~~~

The predictor has 16 entries indexed by loop identifier bits 3:0 and tagged
with bits 7:4. An entry is ``{valid, tag, count[11:0], confidence[1:0]}``; all
entries are invalid after reset. ``P`` is the entry's count.

It trains on taken groups that are not dropped, by counting loop end marks in a
run of one loop:

* A loop end group of loop ``X`` adds one to the run's count if a run of ``X``
  is active and otherwise starts a run of ``X`` with count 1.
* A group whose slot 0 holds ``X``'s loop start right after a loop end group of
  ``X`` continues the run.
* Any other taken group right after a loop end group of ``X`` ends the run. If
  the entry is valid with a matching tag and the same count, its confidence
  counts up, saturating at 3. Otherwise the entry is written as
  ``{1, tag, count, 0}``.
* A replay start or a flush makes the run inactive without an update. The count
  saturates at 4095.

Replayed sessions train the entry through the branch unit instead. A retire of
a session that was never restored adds one to the confidence. A restore with
``bru_exit`` = 1 at iteration ``k`` sets the count to ``k + 1`` and the
confidence to 0. A restore with ``bru_exit`` = 0 sets the confidence to 0.

With the reset ``CTRL`` value (``THRESHOLD`` = 2), a loop that runs five
iterations every time is written with count 5 at its first run, reaches
confidence 2 at its third, and is captured at the start of its fourth.

Session records
~~~~~~~~~~~~~~~

There is one record per checkpoint image.

=================== ======================================================
Field               Meaning
=================== ======================================================
live                record in use; ``STATUS[7:4]`` shows the live bits
loop                loop identifier, for predictor training
``N``, ``D``, ``P`` body length, destinations per iteration, predicted count
branch offset       closing branch's destination offset, or none
restored, ``k``     the record has been restored, and to which iteration
age                 order among the live records
=================== ======================================================

A record is taken at capture start and freed by an abort, a flush or restore
that kills it, a retire, or a tag stop before the first iteration.

Recovery
~~~~~~~~

A ``bru_valid`` sampled at E0 for session ``s`` and iteration ``k`` is ignored
if record ``s`` is not live, or if ``s`` has already been restored to an
iteration ``k' <= k``. Otherwise it restores:

* ``base(k) = POOL.BASE | ((bru_tag - branch offset) & mask)``, with no
  subtraction when the closing branch writes no register,
* every session younger than ``s`` is killed and its record freed,
* capture, session start and replay stop, the pipeline and skid queues are
  flushed and pending tags are freed, exactly as for a flush,
* the allocator pointer goes back to ``(base(k) + D) & mask``,
* the record is marked restored at ``k``, ``RESTORES`` counts up and the
  predictor is updated, and
* the lanes rebuild their maps from image ``s`` and send the exit map.

The cycle-by-cycle sequence is given under Operation.

Flush
~~~~~

``bru_flush_valid`` stops capture, session start and replay, empties the
pipeline and the skid queues, drops the groups taken at E0 and E1, frees the
pending tags and makes the predictor's run inactive. With ``bru_flush_kill`` it
frees record ``bru_flush_session`` and every younger one. No exit map is sent,
because the renamer rebuilds its own map after a flush.

Retire
~~~~~~

``bru_retire_valid`` frees record ``bru_retire_session`` and, if the record was
never restored, adds one to the predictor's confidence for its loop. A
resolution and a retire of one session in the same cycle take effect in that
order.

Control registers and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file (``lrb_regfile``) runs on ``clk``. The AHB-Lite slave
(``lrb_ahb_slave``) runs on ``hclk`` and hands each transfer over by a
four-phase request and acknowledge handshake through two-flop synchronizers
(``lrb_sync``). Address, write data and direction are held stable from the
request until the acknowledge, and read data from the acknowledge until the
request falls, so only ``req``, ``ack`` and the core side's ready flag need
synchronizers. ``ahb_hreadyout`` is low while a transfer crosses.

The core side's ready flag is 0 in reset and becomes 1 once the synchronized
request has been seen low, so a request left over from before a reset is never
taken. The fabric side answers ERROR, with the two-cycle response that AHB-Lite
requires, when the ready flag reads 0 at a new transfer or falls while a
request is outstanding, and then drops the request. After ``hresetn`` the slave
starts no request until the synchronized acknowledge reads 0. The registers,
the access rules and the outcome of each collision are listed in the interface
document.

A ``POOL`` write is applied only while ``CTRL.ENABLE`` is 0 and no record is
live, and it then pulses ``pool_reset`` to mark every pool tag free.

East-edge registers
~~~~~~~~~~~~~~~~~~~

Every ``bru_*`` input is registered in the east channel (``lrb_east_edge``),
because the top region is about 270 um away and the port leaves 560 ps of the
cycle. The registered copies (edge E0) cross the lanes 4 to 7 in their
corridors to the top region.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` each go through ``lrb_reset_sync``, which asserts
asynchronously and releases on the second edge of its clock. Every other flop,
including those in the lanes, uses the synchronized reset as a synchronous
input, since the kit's scan flops have no asynchronous reset. In
``test_mode`` the synchronizer is bypassed, so the tester drives the reset
directly.
