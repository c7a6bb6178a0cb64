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
them. It targets ASAP7 with the kit's fakeram_32x46 macro. One layout serves
two speed grades, 800 MHz and 937.5 MHz (see Clocking).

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
Level           Instances                Cells (first synthesis)    Contents
=============== ======================== ========================== =====================================================
``lrb_lane``    8, ``u_lane0`` to        20,199 each at             micro-op store, offset table, map copy with checkpoint
                ``u_lane7``              ``CHECKPOINTS`` = 3        images, tag generation, skid queue, exit map slice,
                                                                    pass-through
``lrb_top``     1                        32,658 of its own          capture, sequencer, tag allocator, exit predictor,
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

A lane reads its macros for a replay row only when its ``cmd_lanes`` bit is
set, and only lanes 0 to 3 read for a short-body copy, so rows that were never
written stay out of the read data. A capture write is made only for a valid
slot. Macro C takes its row from ``dep_row`` alone, even when a capture write
into A and B (at ``cmd_row``) falls in the same cycle, because a long capture
would otherwise write its dependence entries into the capture row.

Offset table
~~~~~~~~~~~~

64 entries of ``{written, offset[7:0]}``, one per architectural register, give
the last writer of each register within the body. They are loaded by the
session-start beats 8 to 15 and used in pair mode (second iteration's loop
carried sources), for the map update and for the image entries. The table is
clocked through one gate that opens on those beats, and keeps its value between
session starts.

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

The map copy has three sources, in priority order: a restore, a map load beat
and the iteration update. The adders are shared between the update and the
restore, which differ only in where the base and offset come from. Each entry
is clocked through its own clock gate, whose enable is the entry's load
condition: a restore, the map load beat that carries the entry, or an update
while the entry's offset table bit is written. An entry that none of these
names gets no clock edge and keeps its value.

The base reaches the adders through AND gates, one set for each group of
eight entries (entries ``8g`` to ``8g + 7``). Group ``g`` passes the base in a
restore cycle, or when an update meets a written entry of the group, and
otherwise its adders see base 0. Every restore opens every group, because a
restore takes a sum wherever its image's flag is set, whatever the offset table
holds by then. Isolating per group costs 72 gates a lane, where isolating each
entry would cost about 512.

In replay a loop body writes only a few registers while the base changes
every cycle. In the workload's four-micro-op loop, 2 of the 64 entries load in
a replay cycle. In release 1.3, where every entry was held by a multiplexer and
every adder followed the base, the map's 576 flops took 0.677 mW and its sums
0.620 mW at the peak, of the lane's 3.633 mW outside the macros.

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
and is clocked through one gate that opens on the map beats for that image.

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
                     else ``map[src]``, and 0 when the source is not valid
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
a ninth row or pops an empty queue. A pop loads the output register, whose valid bit
drives ``ren_valid`` for exactly one cycle and is cleared in every cycle
without a pop. Each entry is clocked through its own gate, which opens on a
push to that entry.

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

The top sees the slot through two inner-edge ports. ``cap_data`` is a register
loaded at every edge with the slot's valid bit and fields 91:48 (or with a
copy word, see Short-body copy), so the top gets them in the cycle after the
group is taken. ``cap_slot_valid`` is the
slot's ``dec_valid`` fed through the lane unregistered, and the top takes its
groups from these eight bits. The ``dec_valid`` ports stand above the lanes,
where the top's wiring may not cross, so this is the only route to the top
region.

Top level
---------

Capture
~~~~~~~

Capture starts at a taken group whose slot 0 holds a loop start mark with loop
identifier ``X`` when all of these hold:

* ``CTRL.ENABLE`` is set,
* no capture, session start or replay is in progress,
* a session record is free in the cycle before the start group is taken (a
  retire counts if it is sampled at least two edges earlier), and the
  lowest-numbered free record is taken,
* the predictor entry of ``X`` is valid with a matching tag, its confidence is
  at least ``CTRL.THRESHOLD`` and its predicted count ``P`` is at least 2, and
* no flush is sampled at the same edge.

The record is taken at capture start and ``CAPTURES`` counts up. Group ``g``
of the capture is written into row ``g`` with ``cmd_capture``.

The top sees a group's contents only on ``cap_data``, in the cycle after the
group is taken, while ``cmd_capture`` and ``cmd_row`` for that group are
registered at the edge that takes it. Outside a capture the top therefore marks
every taken group with ``cmd_capture`` and row 0. The group after one whose
lane 0 ``cap_data`` shows a loop start mark goes to row 1, a decision made from
that single bit in the cycle it arrives. The full start condition is evaluated
from the registered ``cap_data`` one cycle later, in time for the third group.
A row written for a group that starts no capture is simply overwritten later,
and no replay reads the macros while this happens. Note that a loop start group
straight after a declined start sits in row 1, so it cannot start a capture
itself. The next loop start group in row 0 can. The captured
pass must be aligned, with body micro-op ``p`` in slot ``p mod 8``. Every
group must be full except the one holding the loop end mark, whose valid slots
are exactly 0 to ``e`` (``e`` being the slot of the loop end mark). Capture
aborts on any of these:

* a group that breaks the alignment rule,
* a loop start mark in any later group, or a second one in the group that
  holds the loop end mark,
* a 33rd group (a body over 256 micro-ops), which aborts the capture at the
  edge that takes it and is not written,
* ``2D`` larger than the pool, or
* a flush or a restore.

An abort frees the record and counts in ``ABORTS``, so ``CAPTURES`` is always
``ABORTS + SESSIONS`` plus one while a capture or session start is in progress.
The body length is ``N = 8(rows - 1) + e + 1``. The captured pass always flows
south unrenamed, whether or not capture succeeds, and the renamer renames it
with its own free list.

Dependence analysis uses a last-writer table ``lw[64] = {written, offset}``,
cleared at capture start, and the counter ``D``. The offsets in ``lw`` are
stored in 7 bits, because a capture with ``D`` over 128 fails the ``2D``
check against the largest pool and always aborts. For micro-op ``p`` in body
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

Each stage's registers are clocked only when a group or copy word passes
through them. The C1 register's gate opens for a taken group or a copy word,
and the C3 outputs' gate for a C2 entry or a copy word. The offsets of ``lw``,
the C2 entries and the body figures (destinations per row, ``N``, and whether
the closing branch writes a register and at which offset) load on the gate
that opens as a group joins the body at C2 (``stage_join``). The written bits
of ``lw`` have a gate of their own, which opens on ``stage_join`` or reset,
because they are the only gated capture registers with a reset.

Short-body copy
~~~~~~~~~~~~~~~

A body of four or fewer micro-ops sits in row 0 of lanes 0 to 3. For pair mode
lanes 4 to 7 need the same row, so after the dependence entries are written the
top issues ``cmd_copy`` three times on consecutive cycles (selects 0, 1 and 2).
Each lane 0 to 3 puts the macro word on ``cap_data`` one cycle after its
read, and the top writes it into row 0 of the same macro of lane ``l + 4``
over ``dep_*``. The writes land after all three reads, so no lane reads and writes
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
pair          ``N <= 4``: row 0 every cycle, iteration ``j`` on lanes 0 to ``N - 1`` and ``j + 1`` on lanes 4 to ``N + 3``, the final row single when ``P - 1`` is odd
============= ===========================================================================================

Pair mode is used only while ``CTRL.PAIR_OFF`` is 0. The sequencer samples
the bit with the session's shape when the replay starts, and with the bit at 1
a short body is replayed in single mode (one row of ``N`` lanes an iteration).
The short-body copy still runs, so the session start takes as long either way.

Every iteration needs its tag range at its first row, and a pair row needs both
ranges. If only the first range is found, the row is issued single. A row is
issued when the skid queue has room for it and its tags are there.

The top keeps a mirror of the skid queues that counts every row from its
command until its pop. A replayed row counts from the edge that registers its
command and a pass-through row from the edge after, so that ``dec_valid``
never reaches a counter. In the cycle between, the pass-through command in the
command register is added to the count. A replay row is issued while the
mirror holds at most seven rows. ``dec_ready`` is registered high only while it
holds at most six, because a group can still be taken at the edge that
registers ``dec_ready``. ``REPLAYED`` counts the micro-ops of every issued
row. The sequencer also drives ``cmd_pop`` whenever the queue holds a row and a
credit is left, for pass-through and replay alike.

The tag range of every row between its command and its pop is kept in eight
slots, written in turn as rows issue and read in turn as they pop, so that the
allocator learns which pending tags have been presented. Each slot is clocked
through its own gate, which opens while the registered write pointer names the
slot.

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
been presented south. A row counts as presented once its pop has been issued,
and leaves the bitmap one cycle after the pop. A flush or restore registered at
E1 frees every pending tag at E2, once the row popped at E0 has left the
bitmap. This covers rows in the pipeline, in the skid queues and the not yet
issued rows of the current iteration. Tags granted at E1 to a row that is then
not sent are pending too and are freed with them, and nothing is allocated in
the cycle between. Tags of micro-ops that were presented are freed by the
core.

Both bitmaps are clocked in 32 groups of eight bits, with one gate for a
group's free bits and one for its pending bits. A group's free gate opens on
reset, an applied ``POOL`` write, the release of the pending tags at E2, a bit
of either registered candidate range in the group, or a tag released into the
group. Its pending gate opens on the same reset and clear terms, a bit of
either candidate range in the group, or a presented row that meets a pending
bit of the group. A grant can take only tags of the two candidate ranges,
which are registered a cycle ahead, so they stand in for the grants and no
grant path reaches a gate enable.

Capture aborts when ``2D`` exceeds the pool, so two consecutive ranges never
overlap. If no range is found for the next iteration within ``TAGWAIT`` cycles,
counted from the first failed attempt, the session ends at the iteration
boundary by a tag stop (see Tag stop). The core never waits on the pool.

Exit predictor
~~~~~~~~~~~~~~

The predictor has 16 entries indexed by loop identifier bits 3:0 and tagged
with bits 7:4. An entry is ``{valid, tag, count[11:0], confidence[1:0]}``, and
all entries are invalid after reset. ``P`` is the entry's count.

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
* A replay start, a flush or a restore makes the run inactive without an
  update. The count
  saturates at 4095.

A flush wins over a run end as it does over a capture start. A run end decided
from the group taken one edge before a flush's E0 makes no training update.

Replayed sessions train the entry through the branch unit instead. A retire of
a session that was never restored adds one to the confidence. A restore with
``bru_exit`` = 0 sets the confidence to 0. A retire, or a restore with
``bru_exit`` = 0, changes the entry only while it is valid with the session's
tag. A restore with ``bru_exit`` = 1 at iteration ``k`` writes the whole entry,
``{1, tag, k + 1, 0}``.

Updates from a restore or a retire are registered and reach the table a cycle
after the restore or retire is applied at E1. When a retire, the end of a
decode run and a restore hit one entry in the same cycle, the restore wins,
then the run end, then the retire. Each field takes the value of the
highest-ranked update that writes it.

Each entry's tag, count and confidence are clocked through a gate of the
entry's own. It opens while the last taken group was a loop end group and the
run's loop identifier indexes the entry, since only then can a run end on it,
and when a registered retire or restore update names the entry. These fields
have no reset, because the valid bits guard them. The 16 valid bits keep their
reset and stay on the free-running clock.

With the reset ``CTRL`` value (``THRESHOLD`` = 2), a loop that runs five
iterations every time is written with count 5 at its first run, reaches
confidence 2 at its third, and is captured at the start of its fourth.

Session records
~~~~~~~~~~~~~~~

There is one record per checkpoint image.

=================== ======================================================
Field               Meaning
=================== ======================================================
live                record in use, shown in ``STATUS[7:4]``
loop                loop identifier, for predictor training
``N``, ``D``, ``P`` body length, destinations per iteration, predicted count
branch offset       closing branch's destination offset, or none
restored, ``k``     the record has been restored, and to which iteration
age                 order among the live records
=================== ======================================================

A record is taken at capture start and freed by an abort, a flush or restore
that kills it, a retire, or a tag stop before the first iteration. A record
killed by a restore at E1 is cleared a cycle later, at E2, to keep the restore
decision off the live bits. It is masked out of the live bits from E1 on, so
a resolution for it in that cycle is ignored.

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
frees record ``bru_flush_session`` and every younger one. No exit map is sent
after the flush, because the renamer rebuilds its own map, except the restored
map of a resolution sampled in the same cycle as the flush, which is strobed at
its E4 and replaces the rebuilt one. A flush that stops a session before the
core has received any of its replayed groups also frees that session's record
(see *A session that never sends a closing branch*).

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
starts no request until the synchronized acknowledge reads 0. The ready flag's
synchronizer has no reset, so it follows the core's flag through ``hresetn``,
and a fabric reset that overlaps a core reset can't show the slave a flag that
the core has not raised. It settles within two ``hclk`` edges, inside
``hresetn``'s minimum of three. Release 1.4 reset it to 1, which answered OKAY
to a read up to two fabric cycles after the flag rose when the two resets
overlapped. Release 1.5 removes that reset by a change in metal. The registers,
the access rules and the outcome of each collision are listed in the interface
document.

A ``POOL`` write is applied only while ``CTRL.ENABLE`` is 0, no record is live
and every pool tag is back in the free bitmap (``STATUS[3]``, registered from
the allocator). It then pulses ``pool_reset``, which clears the pending bitmap
and moves the pointer to 0. Waiting for the whole pool matters because a
session's live-outs stay mapped in the renamer after its record is freed: a
rewrite of the same pool would hand those tags out again, and a moved pool
would ignore their later releases.

East-edge registers
~~~~~~~~~~~~~~~~~~~

Every ``bru_*`` input is registered (``lrb_east_edge``) in the 5 um channel
between ``u_lane5`` and ``u_lane6`` (x = 474.98 to 480.38 um), 133 um from the
east edge and 133 um from the top region. The inputs arrive 690 ps into the
cycle, so the registers cannot sit much farther than that from the east pins,
while the recovery logic after them needs about 765 ps of the next cycle. Half
way between the two, each path gets about half of the wire. The gates that drive the registers' D pins
(the reset gating of the valid bits) are held in the channel with them,
because left free they follow the reset net to the top region and take the
branch unit's wire there and back. The registered copies (edge E0) cross
lanes 5 and 4 in their corridors to the top region.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` each go through ``lrb_reset_sync``, which asserts
asynchronously and releases on the second edge of its clock. Every other flop,
including those in the lanes, uses the synchronized reset as a synchronous
input, since the kit's scan flops have no asynchronous reset. The AHB slave's
bus side (its state, ``ahb_hreadyout``, ``ahb_hresp`` and the request) is the
exception. It takes ``hresetn`` itself as its synchronous reset, since
AHB-Lite releases it after an ``hclk`` edge and a master may start a transfer
at the next one. The synchronized reset still holds the acknowledge
synchronizer at 1, so the slave holds such a transfer with wait states until
the handshake side has left reset. In
``test_mode`` the synchronizer is bypassed, so the tester drives the reset
directly. The bypass is built from kit cells in the wrapper (an AO22 and an
inverter on ``test_mode``), so that every path from the reset port other than
through the two stages is gated by ``test_mode``. A multiplexer left to
synthesis came out as an OA222 with a consensus term through which the port
reached every core flop even with ``test_mode`` low, and the crossing check
could not tell it from an unsynchronized reset.

Operation
---------

Edges are numbered from the one at which the top registers a command (S0 for
a replayed row, C0 for a taken group). The lane registers every input bus at its
edge one cycle later, except the address and enable of a replay or copy read,
which go straight from the port to the macros so that the word is out in the
next cycle.

Pass-through pipeline
~~~~~~~~~~~~~~~~~~~~~

====== ======================================== ================================================
Edge   Top                                      Lane
====== ======================================== ================================================
t      group taken, ``cmd_pass`` registered     slot register loaded
t+1                                             command registered, pass stage holds the slot
t+2    earliest ``cmd_pop`` for this row        S2 register loaded with zero tags, capture write into A and B
t+3                                             pushed into the skid queue, pop registered
t+4                                             output register loaded from the queue head
t+5                                             renamer samples the group
====== ======================================== ================================================

A group therefore reaches the renamer four cycles after it is taken when a
credit is free. The groups taken at ``t`` are the same ones on all eight lanes
(``dec_ready`` and any ``dec_valid``), and an invalid slot travels as an invalid
entry of the row.

Replay pipeline
~~~~~~~~~~~~~~~

====== ===== ============================================================================================
Edge   Stage Work
====== ===== ============================================================================================
e0     S0    sequencer picks the row and iteration pair, bases from the allocator, command registered
e1     S1    command crosses the corridor, macros capture the row address, lane registers the command
e2     S2    macro words, map reads and tag sums, S2 register loaded, map rewritten if ``cmd_last``
e3     S3    S2 register pushed into the skid queue
e4           output register loaded from the head (pop registered in the top at e2 or later)
====== ===== ============================================================================================

A replayed row reaches the renamer at the same point as a pass-through group.
The latency costs a cycle at session start and nothing in throughput.

Example: a 4-micro-op loop in pair mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the loop of the Function section (``N`` = 4, ``D`` = 3) with ``P`` = 9 and
the reset pool (base 256, 256 tags, pointer 0). The renamer's map after the
captured pass holds r1 = 40, r2 = 41, r3 = 42 and the live-in r4 = 77.
Iterations 1 to 8 go out as four pair rows, and the last one carries
``cmd_exit_mark`` = ``2'b10``.

====== ================================================================
Edge   Top command register (S0)
====== ================================================================
e0     row 0, pair, iterations 1 and 2, bases 256 and 259, lanes 0xFF, last
e1     iterations 3 and 4, bases 262 and 265
e2     iterations 5 and 6, bases 268 and 271
e3     iterations 7 and 8, bases 274 and 277, exit mark on the second
====== ================================================================

The S2 register at e2 holds iterations 1 and 2.

====== ========= ==================== ======================================================
Lane   Iteration Destination tag      Source tags
====== ========= ==================== ======================================================
0      1         256 (r1)             r2 = 41 (map)
1      1         257 (r3)             r3 = 42 (map), r1 = 256 (local)
2      1         258 (r2)             r2 = 41 (map)
3      1         256 (base)           r2 = 258 (local), r4 = 77 (map)
4      2         259 (r1)             r2 = 258 (first iteration of the row)
5      2         260 (r3)             r3 = 257 (first iteration), r1 = 259 (local)
6      2         261 (r2)             r2 = 258 (first iteration)
7      2         259 (base)           r2 = 261 (local), r4 = 77 (map)
====== ========= ==================== ======================================================

At e2 the map is rewritten from base 259 (r1 = 259, r3 = 260, r2 = 261), so in
the next cycle lane 0 of iteration 3 reads r2 = 261 and lane 4 of iteration 4
reads r2 = ``tag(262, 2)`` = 264. Eight micro-ops leave every cycle.

Capture
~~~~~~~

Capture runs at decode speed, one group a cycle, through the C0 to C5 stages of
the capture pipeline. The loop end group closes the capture. Its alignment is checked in C2
like any group, and ``2D`` is checked against the pool a cycle later, from the
registered ``D``. Meanwhile every captured group also passes through to the
renamer.

Session start
~~~~~~~~~~~~~

Once the loop end group's dependence entries are written, and the short-body
copy is done for ``N <= 4``, a successful capture starts the session:

#. The top sends the eight offset table beats (``cmd_load_beat`` 8 to 15)
   from ``lw`` on consecutive cycles.
#. Once they are done and the captured pass has drained (skid queues empty,
   nothing in flight and the last group presented), it pulses
   ``ren_map_request``.
#. Each ``ren_map`` beat, in whatever order the renamer sends them, is
   forwarded as a map beat (``cmd_load_beat`` 0 to 7) with ``cmd_checkpoint``
   set to the session. Each lane loads the map entries and forms the image
   entries.
#. After the eighth map beat ``SESSIONS`` counts up, ``dec_replay`` rises at
   the edge that samples the eighth beat, and the first row of iteration 1 is
   issued, at the earliest in the next cycle.

The renamer's map at this point holds the last writers of iteration 0 and the
live-ins, which is exactly what iteration 1's loop-carried and live-in sources
need. A flush or restore during the session start frees the record and gives
no answer, since the decoders follow the core's redirect.

Exit
~~~~

After the last row of iteration ``P - 1`` has been issued, the top sends
``cmd_exit`` no earlier than the next cycle, so that the exit register reads
the map after that row's update. Once the last replayed group has been
presented, the top in one cycle strobes ``ren_exit_valid`` (restore 0, the
session, iteration ``P - 1``) and lets ``dec_replay`` fall with both resume
bits low, and the decoders resume at the loop exit. The record stays live until
the session's last closing branch retires. A flush sampled at the edge that
registers the strobe (e5 below) masks it at the port in that cycle. The exit
fields keep the last map sent and ``dec_replay`` falls with
``dec_resume_redirect``, since the renamer has already rebuilt its map.

====== ===========================================================
Edge   Work
====== ===========================================================
e0     last row of iteration ``P - 1`` in S0
e1     ``cmd_exit`` registered (earliest)
e2     map rewritten by the last row, lane holds ``cmd_exit``
e3     exit registers loaded
e4     last group in the output registers (earliest)
e5     ``ren_exit_valid`` strobed, ``dec_replay`` falls (earliest)
====== ===========================================================

Tag stop
~~~~~~~~

When no range has been found for the next iteration for ``TAGWAIT`` cycles (a
value of 0 acts as 1), the session ends after the last iteration that got tags,
in the same way as a normal exit but with ``dec_resume_loop`` = 1 and
``ren_exit_iteration`` set to that iteration. The decoders resume at the loop
start. Pending tags of the abandoned iteration are freed. If not even
iteration 1 got tags, no closing branch was sent, so the top strobes the
renamer's own map with iteration 0 and frees the record at once.

Flush
~~~~~

====== ==============================================================================================
Edge   Work
====== ==============================================================================================
E0     ``bru_flush_*`` sampled by the east-edge registers, the group taken at E0 already in flight
E1     ``cmd_flush`` registered with no row, the group taken at E1 dropped, ``dec_ready`` low,
       ``dec_replay`` low with ``dec_resume_redirect`` if a session was replaying, records killed
E2     lanes hold ``cmd_flush``, pending tags freed
E3     S2 registers invalid, skid queues empty, no pop, ``dec_ready`` may rise
====== ==============================================================================================

No group is taken at E2 or E3, so the first group of the new path is taken at
E4 at the earliest. The top sends no pop with ``cmd_flush``, but a group popped
by a command registered at E0 is still presented in the cycle that ends at E3
and spends its credit as usual.

Recovery
~~~~~~~~

====== ============================================================================================
Edge   Work
====== ============================================================================================
E0     ``bru_*`` sampled by the east-edge registers
E1     record matched, ``base(k)`` by one subtraction, ``cmd_restore``, ``cmd_flush``, ``cmd_base`` and
       ``cmd_checkpoint`` registered, younger sessions killed
E2     lanes register the restore, top registers ``cmd_exit``, pending tags freed, pointer rolled back
E3     every map copy holds the restored map, pipeline and skid queues empty
E4     exit registers loaded, top registers ``ren_exit_valid`` (restore 1, session, ``k``), ``dec_replay``
       falls with ``dec_resume_redirect`` if the session or a killed one was replaying. A flush
       sampled at E1 to E3 cancels the strobe, and one sampled at E4 masks it at the port in the
       cycle after E4. The exit fields then show the last map sent
E5     renamer samples the restored map
====== ============================================================================================

Recovery takes 5 cycles from the edge that samples ``bru_valid`` to the edge at
which the renamer samples the map, against the bound of 6. A count of 4, with
the lanes acting on the restore straight from the corridor, would leave out the
lane-edge command register at E2. That register is needed because the restore command may reach a lane
400 ps into the cycle (its input budget), and the 64 restore selections and
9-bit sums of the map copy would not fit behind it. The groups taken at E0 and E1 are dropped and ``dec_ready`` is
low from E1 to E3, as for a flush.

A second resolution one cycle later is handled one cycle later in the same
way. The top may register its ``cmd_restore`` together with the first one's
``cmd_exit``, because a lane with both reads the exit map from the flops before
the restore lands. The renamer then sees two strobes in consecutive cycles and
the second map is final.

Example: a restore after the pool wraps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is 384 to 511 (``POOL.BASE`` = 384, ``SIZE_LOG2`` = 7, mask 127), the
loop is that of the Function section with ``D`` = 3, and iteration 3 got base
510, so its tags are 510, 511 and 384. The session's image holds r1 =
``{1, 0}``, r2 = ``{1, 2}``, r3 = ``{1, 1}`` and r4 = ``{0, 77}``. Iteration 3's
closing branch falls through while it carried no exit mark, and the branch unit
sends ``bru_iteration`` = 3, ``bru_exit`` = 1 and ``bru_tag`` = 510.

* The branch writes no register, so ``base(3)`` = 510.
* r1 = ``tag(510, 0)`` = 510, r3 = ``tag(510, 1)`` = 511, r2 = ``tag(510, 2)``
  = 384 | (512 & 127) = 384, r4 = 77.
* The pointer goes back to (510 + 3) & 127 = 1, so the next range starts at 385.
* The predictor entry gets count 4 and confidence 0.

Had the closing branch written a register at offset 2, ``bru_tag`` would be
384 and the recovery unit would compute 384 | ((384 - 2) & 127) = 510. No
division or knowledge of skipped ranges is needed, which is why the branch's
own tag comes back on ``bru_tag``.

Rules at the boundary with the core
-----------------------------------

Five cases between the buffer and the core need a rule that the RTL, the
reference model and the testbench all follow.

Which closing branch was predicted to exit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every replayed closing branch looks alike to the branch unit unless it is told
which one the buffer predicted as the last. The buffer sets the predicted exit
mark (loop field bit 90) on the closing branch of iteration ``P - 1`` only. The
branch unit reports ``bru_valid`` when the mark and the outcome disagree: a
marked branch that is taken, or an unmarked one that falls through. A tag
stop's last iteration carries no mark, so a branch that is taken there is
correct and the decoders, sent to the loop start, are on the right path.

The decoders wait for an answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the decoders ran on after a loop end group, micro-ops of the next iteration
would be decoded and then replayed as well. After presenting a group that holds
a loop end mark, the decoders therefore present nothing until the buffer
answers with ``dec_continue`` or a rising ``dec_replay``. Every taken loop end
group gets exactly one answer unless a flush or restore comes first:

* ``dec_continue`` two edges after the group is taken, when no capture is in
  progress (including the case that capture could not start because no record
  or checkpoint was free),
* ``dec_continue`` three edges after the edge that registers the abort, when
  the capture that the group ends has aborted. For an end group that breaks the
  alignment rule that is ``t+5``, with ``t`` the edge that takes the group, and
  for ``2D`` larger than the pool, which is checked a cycle later, it is
  ``t+6``. An end group taken after its capture has already aborted is
  answered two edges after it is taken,
* a rising ``dec_replay`` at the end of a successful session start.

The testbench checks the one-answer rule on every loop end group and the
two-edge timing of the first case.

A late wrong-path resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a restore to iteration ``k``, closing branches of iterations after ``k``
are on the wrong path, and their resolutions can still arrive. The record keeps
the oldest iteration it was restored to. A resolution for that session at that
iteration or a later one is ignored, and so is any resolution for a younger
session, since those were killed. A resolution for an older iteration restores
again.

A session that never sends a closing branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is freed only by a retire, a flush that kills it or a restore of an
older session, so a session whose last closing branch can never retire would
hold its checkpoint for good. The buffer frees a session itself when it ends
before any closing branch was sent (a tag stop before iteration 1), and when a
flush or restore stops it before the core has received any of its replayed
groups, since the core learns a session only from those groups. A group counts
as received when the renamer samples it at an edge before the flush's E0, so a
group presented in the cycle in which ``bru_flush_valid`` is asserted, or
later, does not count. A row popped at edge ``P`` is sampled at ``P+3``. For every
other session ``ren_exit_iteration`` tells the core the last iteration emitted,
and the core sends ``bru_retire_valid`` when the last surviving closing branch
of the session retires, which after a restore is that of iteration ``k``.

Where the decoders resume after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a flush or a restore ends a replaying session, neither the loop exit nor
the loop start is the right place to resume. ``dec_replay`` then falls with
``dec_resume_redirect`` = 1, and the decoders follow the core's redirect. The
resume bits are read in the first cycle in which ``dec_replay`` is low.

Clocking
--------

The same layout is signed off in three modes. ``func`` is the 800 MHz grade.
``func938`` is the 937.5 MHz grade, at which the core's clock runs 1:1 with the
DFI clock of LPDDR5X-7500 controllers, and its period is rounded to the faster
side. ``shift`` is scan shift.

======== ========== ============ ============= ============ ============= ============
Clock    Port       ``func``     ``func938``   ``shift``    Setup         Hold
                                                            uncertainty   uncertainty
======== ========== ============ ============= ============ ============= ============
core     ``clk``    1.25 ns      1.0666 ns     10 ns        35 ps         10 ps
fabric   ``hclk``   2.5 ns       2.5 ns        10 ns        75 ps         10 ps
======== ========== ============ ============= ============ ============= ============

The two clocks are asynchronous. The only crossings are the handshake's
``req``, ``ack`` and ready flag through ``lrb_sync``, the address and data that
the handshake qualifies, and the paths from ``rst_n`` and ``hresetn`` into the
two reset synchronizers. Each is bounded by a maximum delay of 1,066.6 ps, one
core period of the faster grade, in every mode, with latency ignored and hold
unchecked, so the qualified buses settle before the synchronized strobe can
use them. Both clocks run at 100 MHz in scan shift, with ``scan_en`` and
``test_mode`` at 1. The lanes run on ``clk`` only.

Registers that load rarely are clocked through clock gates. Every gate is the
kit's integrated clock gate (ICGx1, RVT) behind ``lrb_clock_gate``, with
``scan_en`` on its test enable, so scan shift clocks every register. The
enables are described with each unit.

============== ======================================== =======
Level          Bank                                     Gates
============== ======================================== =======
``lrb_lane``   offset table                             1
``lrb_lane``   checkpoint images, one an image          3
``lrb_lane``   skid queue, one an entry                 8
``lrb_lane``   map copy, one an entry                   64
``lrb_top``    capture C1, C2 and C3 registers          3
``lrb_top``    ``lw`` offsets and body figures          1
``lrb_top``    ``lw`` written bits                      1
``lrb_top``    allocator, free and pending per group    64
``lrb_top``    exit predictor, one an entry             16
``lrb_top``    sequencer tag-range slots                8
============== ======================================== =======

A lane has 76 gates and the top 93 of its own. The map, the allocator, the
predictor, the sequencer's slots and the ``lw`` written bits were gated in
release 1.4, where the peak's power showed banks clocked in every replay cycle
that load rarely.

The kit's scan flops have no asynchronous reset, so a register with a
synchronous reset or clear needs an edge to take it. Every gate's enable
therefore carries its register's reset and clear terms, as the allocator's
bitmaps and the ``lw`` written bits do. The other gated registers have no
reset. A gate sits ahead of its flops in the clock tree, so its enable must
settle earlier than their data by the insertion delay between them.

The faster grade
~~~~~~~~~~~~~~~~

The decoders and the renamer move to the faster grade together with the strip,
so the budgets at the north and south ports keep their share of the core
period. The branch unit's resolution crosses the core on wires that don't
shrink with the period, so ``bru_*`` keeps its 690 ps, which leaves about
340 ps to the east-edge registers once the uncertainty is taken off. The AHB
side stays on the unchanged fabric clock and keeps 1.25 ns each way.

===================================================== ========== ============ ==================
Ports of ``lrb_top``                                  ``func``   ``func938``  Budget
===================================================== ========== ============ ==================
``dec_*`` and ``ren_*`` inputs, ``scan_in``           500 ps     426.6 ps     40% of the period
``dec_*`` outputs, ``ren_valid``, ``ren_uop``,        560 ps     477.8 ps     44.8% of the period
``ren_map_request``, ``scan_out``
``ren_exit_*``                                        625 ps     533.3 ps     50% of the period
``bru_*``                                             690 ps     690 ps       fixed
``ahb_*``, each way                                   1.25 ns    1.25 ns      fixed
===================================================== ========== ============ ==================

The fabric chain's ``scan_in[44]`` and ``scan_out[44]`` are on ``hclk``, so
in ``func938`` their shares are of its 2.5 ns period (1,000 ps in, 1,120 ps
out), in sign-off and, from release 1.4, in the flow too. The SDC computes
each share from the period instead of holding a rounded figure. For example, 50% of 1,066.6 ps is 533.3 ps, and an output delay of
533 ps would fall 0.3 ps short of the budget and fail the sign-off's port
check (R38).

Resets
------

The interface document gives the minimum lengths (``rst_n`` 4 ``clk`` cycles,
``hresetn`` 3 ``hclk`` cycles) and the effect of each reset alone. Here is
where the lengths come from.

``rst_n`` clears the core domain through the synchronous resets, which need only
one edge once the synchronizer's output has fallen. The length is set by the
crossing. The fabric side has to see the core's ready flag low through its own
two-flop synchronizer whatever the phase of ``hclk``, so that an outstanding
transfer is answered with ERROR rather than waiting for an acknowledge that the
reset cleared. Four core cycles at 800 MHz are 5 ns, two fabric cycles,
which is more than one ``hclk`` period plus the sampling window. The ready flag then stays low
until the synchronized request has been seen low after the release, for the
time given under Control registers in the interface document.

``hresetn`` clears the fabric side, which drops its request at the first
``hclk`` edge of the reset (at most 2.5 ns). The core sees the request fall
through its synchronizer within three core edges (3.75 ns) and drops its
acknowledge. Three fabric cycles (7.5 ns) cover that, so when the slave leaves
reset the core side has already settled and the slave only waits for the
acknowledge to read low through its synchronizer.

The lengths count in cycles of each domain's own clock and hold in both
grades. In ``func938`` four core cycles are 4.27 ns, which is still more than
one ``hclk`` period plus the sampling window, and three core edges take
3.2 ns, well inside the 7.5 ns of a fabric reset.

A reset of one domain alone leaves the other running. A core reset answers
AHB transfers with ERROR and keeps ``dec_ready`` low, and a fabric reset leaves
sessions, counters and the registers untouched.

DFT
---

Every flop is scanned except the synchronizer stages of ``lrb_sync`` and
``lrb_reset_sync``. Chains hold one clock domain each and at most about 1,000
flops. Scan ports stand in the RTL with ``scan_out`` tied low. The flow
stitches the chains by location after the first global placement, and again
after the clock tree in the order of the tree's leaves, with the flops of one
leaf net following each other. Most links then join registers on one leaf
buffer and need no hold buffer. No chain ends on a synchronizer's first stage
(a flop whose D comes straight from a flop of the other clock).

=================== ========== ================= ===============================================
Chains              Ports      Domain            Contents (flops at ``CHECKPOINTS`` = 3)
=================== ========== ================= ===============================================
0 to 39             5 a lane   ``clk``           lane ``l`` on chains ``5l`` to ``5l + 4``, 4,876 flops, about 975 a chain
40 to 43            4          ``clk``           top: capture, allocator, predictor, records, registers, east-edge registers, about 4,100 flops
44                  1          ``hclk``          AHB slave, 77 flops
=================== ========== ================= ===============================================

Chain 44's ``scan_in`` and ``scan_out`` are timed on ``hclk`` in shift mode,
since its flops are on that clock. A lane's flops are the checkpoint images
(1,920), the skid queue (1,040), the map copy (576), the offset table (576),
the ``cap_data`` register (46) and about 720 in the slot, pass, command,
dependence, S2, output and exit registers. The plan gave a lane four chains,
which at three checkpoints would hold about 1,220 flops each, so a lane has
five chains and the design 45 in all.

Every clock gate is held open by ``scan_en`` (see Clocking), so every gated
flop shifts. ``test_mode`` bypasses both reset synchronizers, so the tester
controls the resets directly, and it is held at 0 in functional mode.

In shift mode the bypass takes ``rst_n`` and ``hresetn`` straight from the
port to the reset of every register in their domains, and that path is
bounded by 1,066.6 ps like the paths into the synchronizers. The top's flow
sets no case analysis on ``test_mode`` and times none of the paths that start
at it, since the port is static. Its repairs then see the bypass in the
functional mode that the flow closes, and not only sign-off in shift mode.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
later fix in logic can be made by changing the metal layers alone. A cluster
holds what a small control fix needs, such as a register bit, a gated
condition or a counter stage. Every cluster at both levels has the same 16
RVT cells, so the SLVT share does not move. The cells have x1 drive because
the flow bars the fractional drives.

=========== ==================== ===============================================
Function    Cell                 Use
=========== ==================== ===============================================
``inv_a``   INVx1                inversion, or the select complement of a mux
``inv_b``   INVx1                as ``inv_a``
``buf``     BUFx2                a buffer or a delay
``nand2``   NAND2x1              two-input gating
``nand3``   NAND3x1              three-input gating
``nor2``    NOR2x1               two-input gating
``nor3``    NOR3x1               three-input gating
``aoi21``   AOI21x1              a gated condition with an override
``oai21``   OAI21x1              as ``aoi21``, the other polarity
``aoi22``   AOI22x1              a two-way select, inverted
``oai22``   OAI22x1              as ``aoi22``, the other polarity
``xor2``    XOR2x1               a counter bit or a compare
``xnor2``   XNOR2x1              as ``xor2``, inverted
``ao22``    AO22x1               a 2:1 mux, with ``inv_a`` on the select
``flop``    SDFHx1               a register bit, the registers' own cell
``tie``     TIELOx1              ties the cluster's inputs low
=========== ==================== ===============================================

A cluster's cells are named ``spare_NN_<function>``, with the cluster number
``NN`` counted from 00, and the tie cell drives net ``spare_NN_tie_lo``. The
pattern ``spare_*`` names every spare. A cluster takes 2.07 um2.

Every input of the gates, and the flop's D, SI and SE, are tied low by the
cluster's tie cell, and every output is left open. The gates and the tie cell
are dont_touch, so repair, resizing and removal leave them alone through the
clock tree, routing and fill. The flop's CLK is on the register clock ``clk``
from before the clock tree, so the tree builder drives it as one of its sinks,
and a change that uses it needs no new clock wiring. The flop carries no
dont_touch, because that stops the tree builder. The spare-cell check confirms
instead that it is present, unresized and unconnected.

Spare flops are not on the scan chains. A spare's SI and SE are tied, so using
one never touches a chain, and the chains keep their lengths. The top's
longest chain already holds 1,025 flops. A change that uses a spare flop must
count it as an unscanned register.

The clusters are inserted after the first global placement, at the centres
of a regular grid over each placeable region, and the detailed placer puts
them on legal sites within a few microns of those centres. The distance rule
is that every standard cell of the level has a spare of each function within
the stated distance, centre to centre.

======= =========================================================== ======== ======= ========= ==========
Level   Grid of cluster centres                                     Clusters Cells   Area      Distance
======= =========================================================== ======== ======= ========= ==========
lane    the whole lane, 2 by 4 (29.5 x 30.6 um)                     8        128     16.6 um2  25 um
top     top region and its side channels, 4 by 5 (22.8 x 24.5 um);  60       960     124.2 um2 20 um
        each lane channel and end channel, 1 by 5 (24.5 um)
======= =========================================================== ======== ======= ========= ==========

The lane's spares count in its utilization, which must stay at or under 52%,
so its count is what fits, and its distance is 25 um. The top has no such
limit, and its count follows from the 20 um rule, about 1.9% of its cells.

A change in metal only may use the routing layers and their vias (M1 to M6
in a lane, M1 to M7 at the top, V1 upward). The cells' own shapes and
everything below M1, including V0, stay as they are.

Memories
--------

The fakeram_32x46 is 6.08 x 11.2 um, single port, with every pin on one edge on
M4. Its only view is typical, with 218 ps clock to data and 50 ps setup and
hold, so it carries the 10% derate for a typical-only view, and every figure
that rests on its timing or power is an estimate. It has no GDS, so DRC and LVS
see it as a black box.

The kit's Liberty for the macro also holds clock-pin energy and leakage worth
2.15 mW at 800 MHz. The flow and the sign-off therefore read a run-time copy of
the macro's Liberty with its power groups removed, and our estimate stands as
the whole SRAM power. It is 0.35 mW per macro at 800 MHz and scales with
frequency to 0.41 mW at 937.5 MHz (0.35 x 937.5 / 800). Power and IR are
judged in ``func938``, so 0.41 mW is the figure they use. No copy of the
Liberty is kept in the repository.

Floorplan
---------

The block is a 5:1 strip of 612.9 x 122.58 um, long side east-west, whose size
follows from the lane's cell area and the top region's width (see Outline).
The outline is fixed at RTL freeze. Lanes run the full height, and the top
region sits in the middle so that the broadcast reaches four lanes each way.

============ ===================== =================================================================
Region       x (um)                Contents
============ ===================== =================================================================
west channel 0 to about 10         AHB pins, repair buffers
lanes 0 to 3 about 10 to 260.71    58.968 um each, about 5 um channels between them, mirrored (MY)
channel      260.71 to 270.71      repeaters, track jogs, lane 3's pin escape
top region   270.71 to 342.08      top logic, ``clk`` and ``rst_n`` entry
channel      342.08 to 352.08      as on the west side
lanes 4 to 7 352.08 to about 602.9 58.968 um each, about 5 um channels between them, unmirrored (R0)
east channel about 602.9 to 612.9  ``bru_*`` pins, repair buffers
============ ===================== =================================================================

Lanes 0 to 3 are counted from the west edge and lanes 4 to 7 from the east
edge, with 10 um end channels, 5 um between neighbouring lanes and 10 um beside
the top region. Each lane is then moved, away from the top region, to the
nearest site at which its M5 pins fall on the top's M5 tracks, so the channel
edges differ from the nominal ones by a fraction of a micron. For example, the
channel between ``u_lane5`` and ``u_lane6`` runs from x = 474.98 to
480.38 um. That channel also holds the east-edge registers.

Lanes 0 to 3 are mirrored about the y axis so that every lane's inner edge faces
the top region. The narrow channels between neighbouring lanes are needed
because a wire for lane 2 arrives over lane 3 on M6 and has to drop to lane 2's
M4 pin outside both lanes. Repeaters and the jogs between tracks also go in the
channels. Every channel is at most 10 um.

Lane
~~~~

The lane is 58.968 x 122.58 um, 1,092 sites by 454 rows. Its abstract is
drawn in R0, with its inner edge on the west side and its outer edge on the
east side.

* ``dec_*`` pins are on the north edge under the slot's decoder, west of the
  macro column, and ``ren_*`` pins on the south edge. ``scan_in`` and
  ``scan_out`` are on the north edge under their top-level ports, each chain's
  pair above the middle of the band of flops that it stitches. These 304 pins
  stand 0.5 um inside the edge, and the abstract leaves their M5 tracks open
  out to the edge, so the top draws a wire of its own from each port to its
  pin. Each of them meets one of the lane's port buffers right behind the
  pin, because the top has no room for a cell between the die edge and a
  full-height lane.
* The abstract's obstruction keeps a hole round every pin that is wider than
  the pin by the spacing the kit gives a wire beside a wide shape (0.072 um
  on M4 to M6), since the router treats the obstruction as wide metal.
* ``cmd_*``, ``dep_*``, ``cap_data``, ``cap_slot_valid``, ``clk``, ``rst_n``,
  ``lane_index``, ``scan_en`` and ``test_mode`` (254 pins) are on the inner
  edge on M4, inside the corridor's band. That is about 0.2 um, or four M4
  tracks, a pin. ``cap_slot_valid`` is at the top of the band, nearest its
  north pin, to keep the feed-through short.
* The three macros are stacked in one column at the north-east corner, against
  the outer edge, from y = 88.80 to 122.56 um, just above the corridor band.
  They are in R0 so that their pins face the lane's logic. Each origin sits on
  the 0.048 um M4 track grid. The macros' M4 obstructions count as wide metal,
  which needs 72 nm of spacing, so the column pitch is 11.28 um. The
  dependence macro is lowest, nearest the map copy and tag sums. A 2 um soft
  blockage 0.5 um west of the column keeps room for hold buffers at the macro
  inputs.
* The map copy, offset table and checkpoint images sit at mid-height next to
  the inner-edge pins. The slot registers are along the north edge and the
  skid queue and output registers along the south edge.
* Lane signals route on M1 to M6. The M6 band from y = 36.24 to 86.24 um is
  the corridor, kept free of lane routing and of M6 straps. It is centred in
  the lane's height with its foot on the lane's M6 track grid (61.29 - 25 =
  36.29 um, down to the track at 36.24 um). The lane still places cells and
  routes M1 to M5 under it.

The top reads the band from the lane abstract's M6 obstruction as its widest
gap, y = 36.24 to 86.24 um, and places its west and east pins, channel fences
and M6 steering in it. The lane's abstract blocks M6 outside its own band, so
that abstract decides where the top's wires may run over a lane.

Routing layers
~~~~~~~~~~~~~~

Top signals use M1 to M7, with M6 over a lane only inside its corridor and M7
in the channels and over the top region. M8 and M9 carry only power. Inside a
lane the top's wires stay on M6, so a wire for a farther lane passes over the
nearer lanes' M4 pins without touching them.

Power grid
----------

The supply enters only through bumps on a 50 um pitch. Two rows fall on the
strip, one pitch apart and centred in its height, at y = 36.29 and 86.29 um.
Twelve sites fit in a row, centred on the strip from x = 31.45 to 581.45 um,
and a pad cell is placed at each, with its origin rounded to the M9 tracks. VDD and VSS alternate along a row and between the rows, so every
column holds both rails and each rail's bumps are 100 um apart along a row.

======== ============================================================================================
Layer    Use
======== ============================================================================================
M9       a 14.8 um pad at each bump site, six 1.6 um bars on a 2.64 um pitch to meet the M9 width rule, and nothing else
M8       east-west straps 1.6 um wide, VDD and VSS alternating every 3 um over the whole strip, with V8 vias under every pad to the straps of its own net
M7       over the lanes, 0.544 um straps at a 4.32 um pitch down to the lanes' M6 supply pins, and in the top region and every channel a VDD and VSS pair about every 5 um
M6       in a lane, straps outside the corridor as its supply pins, and in the top region 0.288 um straps at 4.32 um, kept out of the corridor band in the channels
M5       north-south straps, 0.216 um at 5.4 um in a lane and 0.12 um at 2.16 um in the top region
M1, M2   standard-cell rails
======== ============================================================================================

An M9 strap down a column would short the rails at every bump, so M9 holds only
the pads and M8 does the spreading. The M8 straps are offset so that no pad
edge falls inside a strap, and every strap under a pad is either fully under it
or clear of it. The pad bars are the block's supply pins and are drawn a second
time as M9 wiring of their net, because sign-off takes its feed points on a
net's wires and not on cell pins.

The lanes cut the top's cell rails, so the cells in a channel (repeaters and
the east-edge registers) reach the grid only through the channel's own M7
pair. A 5 um channel holds exactly one pair and keeps about three quarters of
its M7 tracks for the top's vertical wiring. The flow stops if a channel lacks
an M7 strap of either net.

Inside the lane, the M6 pairs (0.288 um straps at a 5.4 um pitch) fill the
bands above and below the corridor, with the pair nearest the corridor 0.5 um
from its edge. Every cell is then within about 25 um of an M6 pair, and the
0.216 um M5 straps carry the corridor band's current that far. Release 1.2's
routed lane dropped about 0.4% at the 800 MHz workload's power (see IR drop
for its share).

The lane's south pins stand on the die edge, closer to the M5 straps' ends
than the wide-metal spacing allows, so the grid is built with them lifted
and they are put back before their inset. Every VSS strap then reaches the
south edge rail through a full via stack, and no M5 supply wire is narrower
than the 0.216 um straps. Releases 1.0 and 1.1 were built with the pins in
place, which fed that rail through one 24 nm strap (R34).

Derivations
-----------

Outline
~~~~~~~

The outline comes from the lane's cell area and the top region's width. At
``CHECKPOINTS`` = 3 the first synthesis gives 2,966 um2 of cells a lane, and
the swap to scan flops adds 352 um2. Taps, port buffers, repair, the clock tree
and hold buffers add about 10%, so the final lane holds some 3,650 um2. At the
52% target (cell area over the core area less the macros) that needs
7,020 um2 of core, and with the three macros (204 um2) a lane takes about
7,224 um2.

A 35 um top region was too small. The top's first placement filled it and the
channels to 90.2%, so the top region is now about 71 um wide. The strip's
length is then ``L = 8W + 141`` um for lane width ``W``, made up of 70 um of
channels (20 um at the ends, 20 um beside the top region and 30 um between
neighbouring lanes) and about 71 um of top region. Its height is ``H = L/5``,
so ``W x (8W + 141) / 5 = 7,224`` gives ``W`` = 58.96 um and ``H`` =
122.5 um. On the kit's placement grid (0.054 um sites, 0.27 um rows) the lane
becomes 1,092 sites by 454 rows, or 58.968 x 122.58 um.

The flow then derives the strip from the lane. Its length is five lane
heights, 612.9 um or 11,350 sites, and the top region gets what the eight
lanes and the 70 um of channels leave, 612.9 - 8 x 58.968 - 70 = 71.156 um.
Once the lanes are on the top's M5 tracks, the top region runs from
x = 270.712 to 342.080 um (71.37 um).

The final lane layout of release 1.0 is at 51.9% utilization by this
measure (3,644 um2 of cells and taps), against the 52% target. Sign-off's own
measure, which counts the macros with the cells, reads 53.2% on the same
layout. The first routed lanes came out at 53.3%. The 100 um2 that brought
them under the target came from hold strings of the kit's delay cells, from
placement that keeps no trial buffers, and from the lane's synthesis taking
the longer search for area, with the outline unchanged.

Release 1.1 adds eight spare clusters (16.6 um2) to the lane and places it
at a density of 0.70, which shortens its wires and saves some 30 um2 of
repair and hold buffers. Its final layout is at 51.7% (3,633 um2 of cells,
taps and spares), and 53.1% by sign-off's measure.

The faster grade keeps the outline, so 52% of the 7,024 um2 outside the
macros, 3,652.5 um2, leaves only 19.5 um2 over release 1.2's 3,633 um2 for
every register, upsized cell and clock buffer that the faster grade adds
(R37). Its hold repair alone took
the lane over the target with the 15 ps hold margin used until then. The
lane's flow therefore repairs hold with 10 ps, which still covers the 4 to
6 ps by which flat timing reads hold inside a block worse than the block
alone. Release 1.3's lane is at 51.8% (3,639.7 um2) by the project's
measure.

Corridor
~~~~~~~~

The widest point is lane 3, which has the west side's broadcast, three lanes'
private buses and the whole AHB interface passing over it. The per-bit list in
the interface document counts it.

=========================================== ======= ======
Wiring over lane 3                          Wires   Tracks
=========================================== ======= ======
broadcast ``cmd_*``, one bus                146     146
``dep_*`` of lanes 0 to 2                   162     162
``cap_data`` of lanes 0 to 2                138     138
``cap_slot_valid`` of lanes 0 to 2          3       3
``clk`` to lanes 0 to 2, shielded           3       9
synchronized ``rst_n``, ``scan_en``,        3       3
``test_mode``
AHB inputs with a load, and outputs         82      82
``hclk`` (shielded) and ``hresetn``         2       4
total                                       539     547
=========================================== ======= ======

The east side over lane 4 carries the same broadcast and private buses, the 32
registered ``bru_*`` signals from the channel between lanes 5 and 6, a clock
branch and a scan segment to that channel, 490 wires and 498 tracks, so the
west side sets the width. ASAP7's M6 pitch is 0.064 um. At no more than 75% of
its tracks the corridor needs 547 / 0.75 = 729 tracks, or 46.7 um. We make it
50 um (781 tracks, 70% used). If a placement's congestion map shows the
corridor over 75%, the capture buses carry a row in two beats. The top's
placement on this outline found the widest section at 62.3%, so the buses keep
their single beat.

IR drop
~~~~~~~

The requirement allows 3% per rail at 1.25 times the peak workload's power,
and the peak is sustained replay. Power and IR are therefore judged in the
steady state of the first replay session, the window of the testbench's
throughput figure. In the workload run with Verilator's seed 1, which the
sign-off's power check uses, that is cycles 830 to 890, or 884.2 to 949.2 ns
at the simulated period of 1.066 ns. Release 1.4's bench replayed five cycles
later, and its window was cycles 835 to 895 (889.5 to 954.5 ns).

Static drop scales with current, so at the peak's own power the whole design
may drop 3% / 1.25 = 2.4%. The drops of the two levels add, and we share them
as 1.125% for the lane and 1.875% for the top at 1.25 times the peak, which is
0.9% (6.3 mV of 0.7 V) for the lane and 1.5% (10.5 mV) for the top at the
peak's power. Both are judged in ``func938``, the heavier mode, with the SRAM
estimate of 0.41 mW a macro. The lane's share is the smaller because its grid
is short, with every cell within about 25 um of an M6 supply pin, while the
top carries the current of all eight lanes from two bump rows. The strip's own
map, with each lane's drop added at its place, is the measure of the
requirement.

Releases 1.0 to 1.3 judged IR over the whole workload run, most of it outside
replay, and split the 2.4% as 0.5% lane and 1.9% top up to release 1.2 and as
0.6% and 1.8% in release 1.3.

Release 1.3's strip drew 45.8 mW at the peak, about 5.5 mA on each of the
twelve VDD bumps. Each bump feeds about 100 x 63 um of the strip. Spread by M8
and M7 at an effective 1 ohm a square, its farthest point is about one square
away with the load spread along the path, so the drop is a few mV before vias
and the top region's own rails, against 10.5 mV.

Port budgets of the lane
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's budgets follow from the top's port budgets and the corridor. The
replay command's path from the top's register to the farthest lane's edge
register is budgeted at about 400 ps of the 1,250 ps cycle.

============================================= ======
Part of the corridor path (SS, estimate)      ps
============================================= ======
clock to output of the top's register         60
buffer and two repeaters in the channels      90
about 220 um of M6 in three segments          60
lane pin to edge register                     40
setup                                         30
uncertainty                                   35
5% derate                                     15
clock skew between the top and the lane       70
total                                         400
============================================= ======

Up to the lane's pin the path takes about 290 ps, which we round up to a
400 ps input budget. That leaves about 800 ps for the replay row's macro
address, which goes from the pin to the three macros inside the lane against
55 ps of setup (50 ps and the typical-view derate). The corridor's wires don't
shrink with the period, so the budget stays 400 ps in ``func938``, and the
macro address then has about 610 ps.

The lane's other budgets add a fixed allowance to the top's budget at the same
port, or take a fixed part of the lane's own path from the period. Both
allowances keep their picoseconds in the faster grade, so the SDC computes
these budgets from the period. The ``func938`` column gives them rounded down
to 0.1 ps, as the sign-off configuration of the lane holds them.

=============================== ===== ========== ============ ===================================================
Lane ports                      Dir   ``func``   ``func938``  Derivation
=============================== ===== ========== ============ ===================================================
``cmd_*``, ``dep_*``,           in    0.40 ns    0.40 ns      corridor path up to the pin, with margin
``rst_n``, ``lane_index``,
``scan_en``, ``test_mode``
``cap_data``                    out   0.90 ns    0.7166 ns    the period less 350 ps, since lane 0's loop start
                                                              bit is used in the cycle it arrives
``dec_valid``, ``dec_uop``      in    0.55 ns    0.4766 ns    the top's input budget (40%) and 50 ps for the
                                                              wire to the inset pin
``cap_slot_valid``              out   0.50 ns    0.3899 ns    the period less the north budget, 35 ps of
                                                              uncertainty and the lane's 165 ps
``ren_valid``, ``ren_uop``      out   0.61 ns    0.5278 ns    the top's output budget (44.8%) and 50 ps for the
                                                              wire to the die edge
``ren_exit_map``                out   0.675 ns   0.5833 ns    the top's exit budget (50%) and 50 ps for the wire
``scan_in``                     in    0.50 ns    0.4266 ns    the top's scan port budget, straight above
``scan_out``                    out   0.56 ns    0.4778 ns    the top's scan port budget, straight above
=============================== ===== ========== ============ ===================================================

``cap_data`` has the tightest output budget. The top makes its row 1 decision
from lane 0's loop start bit in the cycle that the bit arrives (see Capture),
so every ``cap_data`` bit must reach the lane's pin within about 350 ps of the
clock edge, which leaves 900 ps outside the lane (716.6 ps in ``func938``). A
path from the macro through the copy multiplexer to the pin would take about
380 ps, so ``cap_data`` always leaves a register, and a copy word comes out
one cycle after its read.

``cap_slot_valid`` is the slot's ``dec_valid``, fed through the lane from its
north pin to the inner edge. It keeps the 550 ps of ``dec_valid`` before the
lane and gets 500 ps after it for the corridor and the top's take decision.
That leaves the lane about 165 ps once the 35 ps of uncertainty is taken off.
The lane keeps its 165 ps in ``func938``, so 390 ps are left after it, and
the whole 183.4 ps by which the period falls is taken outside the lane.

Minimum delays are 0 on every lane port, as at the top, except on the north
inputs (``dec_valid``, ``dec_uop`` and, in shift mode, ``scan_in``), which
take -20 ps. The top has no room for a hold buffer between those ports and the
lane pins, while its clock reaches the eight lanes with a spread, so the lane
repairs hold on them with that margin. Scan shift uses 3 ns each way at
10 ns. The flat timing of the top with all eight lanes checks that the
budgets hold together.

Cell budget
~~~~~~~~~~~

The plan put a lane at about 23,000 cells at ``CHECKPOINTS`` = 2 and the top at
about 16,000 of its own, 8 x 23,000 + 16,000 = 200,000 in all. Each checkpoint
adds 640 flops to every lane, with their write and read selection. After the
first synthesis we set ``CHECKPOINTS`` to the value from 1 to 4 that brings the
total nearest 200,000. No logic is added or removed to reach a size.

The first synthesis of each level (standard cells at the slow corner, macros
not counted) gave:

=============== ============ ============ ==============================
``CHECKPOINTS`` Lane         Top (own)    Whole design (8 lanes and top)
=============== ============ ============ ==============================
2               18,073       32,658       177,242
3               20,199       32,658       194,250
4               22,740       32,658       214,578
=============== ============ ============ ==============================

``CHECKPOINTS`` is therefore 3. The lane came out below the plan's estimate and
the top about twice above it, mostly in the dependence analysis (the 64-entry
last-writer table read by 24 sources and written by 8 destinations a cycle) and
the allocator's 256-bit bitmaps with their range masks. The top's count was
taken at 2 checkpoints, and its session records grow only a little with a
third. The counts of every synthesis are recorded in the runs table.

Threshold mix
~~~~~~~~~~~~~

SLVT cells may make up at most 28% of the cells at each level and over the
whole design, for the core's leakage budget. Synthesis maps every cone with
the RVT, LVT and SLVT libraries at the faster grade's period, so the faster
flavours go to the cones that need them to meet it. RVT is the first library, so
flops, the clock tree, ties and fill are RVT, and so are the spare cells.

An SLVT cell has its RVT cell's footprint and is about a third faster at SS.
Setup repair therefore swaps thresholds, at no cost in area, as well as
sizing cells and adding buffers. Hold repair uses RVT buffers and the kit's
HB delay cells, so that a path that only needs delay takes no leaky cell.
Release 1.2 used 0.2% SLVT in the lane and 1.0% over the whole design.

============= =============================================
Level         SLVT share of the cells, release 1.3
============= =============================================
lane          2.1% (466 of 22,625)
top           6.4% (3,411 of 53,086)
whole design  3.0% (7,139 of 234,086, eight lanes and the top)
============= =============================================

Verification figures
--------------------

The testbench's workload run is sustained replay of the 4-micro-op loop with
all lanes emitting and all map copies updating. It prints
``FIGURE replay_uops_per_cycle X`` over its steady-state window, which must be
8. Every run that injects exit mispredicts prints ``FIGURE recovery_cycles N``,
its worst case from the edge sampling ``bru_valid`` to the renamer's sampling
edge, which is 5 in this design against the bound of 6. The sign-off's power
check counts activity only in the throughput window (see IR drop), while
releases 1.0 to 1.3 counted the whole run. The allocator's choice of range depends on when
releases arrive, so the reference model takes each iteration's base from the
iteration itself (its first destination tag, or the closing branch's tag) and
checks every other tag against it, together with the rule that a range is
taken only when all of its tags are free.
