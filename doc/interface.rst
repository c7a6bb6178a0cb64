Wendover-LRB interface
======================

This document gives everything that is seen at the ports and registers of the
two levels, ``lrb_top`` and the hardened ``lrb_lane``. The behaviour behind the
ports is described in the specification. Every port of ``lrb_top`` is on the
core clock ``clk`` unless it is marked as a fabric port (``hclk``). Buses that
carry one field per slot or per lane put slot or lane ``s`` at ``[W*s +: W]``.

Micro-op formats
----------------

Decoded micro-op (92 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ======================= ==================================================
Bits     Field                   Meaning
======== ======================= ==================================================
47:0     payload                 opcode, immediates and flags, carried unchanged
53:48    ``src0``                architectural register of source 0
54       ``src0_valid``          source 0 reads a register
60:55    ``src1``                architectural register of source 1
61       ``src1_valid``
67:62    ``src2``                architectural register of source 2
68       ``src2_valid``
74:69    ``dest``                architectural destination register
75       ``dest_valid``          the micro-op writes ``dest``
91:76    loop field              see below
======== ======================= ==================================================

The loop field has two forms, told apart by bit 91.

======== ================================ ==========================================
Bits     Decoder form (bit 91 = 0)        Replayed form (bit 91 = 1)
======== ================================ ==========================================
76       loop start mark                  iteration bit 0
77       loop end mark                    iteration bit 1
85:78    loop identifier (8 bits)         iteration bits 9:2
87:86    zero                             iteration bits 11:10
89:88    zero                             session (2 bits)
90       zero                             predicted exit mark
91       0                                1 (replayed mark)
======== ================================ ==========================================

The micro-op that carries the loop start mark is the first of the loop body,
and the one that carries the loop end mark is the loop-closing branch, the last
of the body. The buffer writes the replayed form into every micro-op that it
replays. The predicted exit mark is set only on the loop-closing branch of the
iteration that the buffer predicts to be the last one of the session. The
branch unit compares the branch's outcome with this mark: a closing branch that
carries the mark and is taken (the loop goes on), or that carries no mark and
falls through (the loop exits), is an exit mispredict and is reported on
``bru_*``.

Renamed micro-op (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ==================== =======================================================
Bits     Field                Meaning
======== ==================== =======================================================
91:0     micro-op             the decoded micro-op, loop field in replayed form if replayed
100:92   ``dest_tag``         physical tag of the destination
109:101  ``src0_tag``         physical tag read by source 0
118:110  ``src1_tag``
127:119  ``src2_tag``
======== ==================== =======================================================

A micro-op that passes through unrenamed (bit 91 is 0) has all four tags zero.
In a replayed micro-op, a tag field whose register field is not valid is zero,
with one exception: a loop-closing branch that writes no register carries its
iteration's base in ``dest_tag``.

Tag arithmetic
~~~~~~~~~~~~~~

The tag pool is a block of ``2**SIZE_LOG2`` tags (16 to 256) whose base is
aligned to its size (register ``POOL``). With ``mask = 2**SIZE_LOG2 - 1`` the
tag at offset ``off`` from a base ``b`` is::

    tag(b, off) = (b & ~mask) | ((b + off) & mask)

so a range of ``D`` tags wraps within the pool. Each iteration of a session
takes one range of ``D`` tags, where ``D`` is the number of destination-writing
micro-ops of the body, and its first tag is the iteration's base.

Dependence entry (46 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture writes one dependence entry per body micro-op into the lane that holds
the micro-op, at the same row.

======== ==================== =======================================================
Bits     Field                Meaning
======== ==================== =======================================================
7:0      ``src0_offset``      offset of the producer in this iteration
8        ``src0_local``       1: the producer is earlier in this iteration; 0: read the map
17:9     source 1             as source 0
26:18    source 2             as source 0
34:27    ``dest_offset``      offset of this micro-op's destination within the iteration
45:35    zero
======== ==================== =======================================================

Top-level ports (``lrb_top``)
-----------------------------

North edge, decoders
~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ========================================================
Port                     Dir   Width   Description
======================== ===== ======= ========================================================
``dec_valid``            in    8       slot holds a micro-op
``dec_uop``              in    736     decoded micro-ops, slot ``s`` at ``[92*s +: 92]``
``dec_ready``            out   1       a group is taken at an edge where ``dec_ready`` and any ``dec_valid`` are high
``dec_continue``         out   1       one-cycle answer to a loop-end group: the decoders go on
``dec_replay``           out   1       high while replay holds the decoders
``dec_resume_loop``      out   1       valid when ``dec_replay`` falls: resume at the loop start (tag stop)
``dec_resume_redirect``  out   1       valid when ``dec_replay`` falls: follow the core's redirect (flush or exit mispredict)
======================== ===== ======= ========================================================

When ``dec_replay`` falls with both resume bits low, the decoders resume at the
loop's exit. ``dec_resume_loop`` and ``dec_resume_redirect`` are never high
together.

After the decoders present a group that holds a loop end mark, they present no
further group until the buffer answers. The answer is ``dec_continue`` (go on
decoding) or a rising ``dec_replay`` (replay holds the decoders). Every
loop-end group that is taken gets exactly one answer, unless a flush (see
below) comes first, in which case it gets none and the decoders follow the
core's redirect.

South edge, renamer
~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ========================================================
Port                      Dir   Width   Description
========================= ===== ======= ========================================================
``ren_valid``             out   8       slot holds a micro-op; a group is presented for one cycle
``ren_uop``               out   1024    renamed micro-ops, slot ``s`` at ``[128*s +: 128]``
``ren_credit``            in    1       one group credit returned
``ren_exit_valid``        out   1       one-cycle strobe: ``ren_exit_*`` hold a map
``ren_exit_restore``      out   1       1: restored map after an exit mispredict; 0: map at the end of a session
``ren_exit_session``      out   2       session of the map
``ren_exit_iteration``    out   12      last iteration that the map includes
``ren_exit_map``          out   576     map entry ``r`` (architectural register r) at ``[9*r +: 9]``
``ren_map_request``       out   1       one-cycle request for the renamer's map at session start
``ren_map_valid``         in    1       a beat of the renamer's map
``ren_map_beat``          in    3       beat number ``b``: entries ``8b`` to ``8b+7``
``ren_map_data``          in    72      entry ``8b+i`` at ``[9*i +: 9]``
``ren_release_valid``     in    8       one released tag per slot
``ren_release_tag``       in    72      released tags, slot ``s`` at ``[9*s +: 9]``
========================= ===== ======= ========================================================

The buffer holds 8 group credits after reset, one for each group of the
renamer's input queue. Presenting a group spends a credit and every
``ren_credit`` pulse returns one. Presenting an exit map spends none.

``ren_exit_restore``, ``ren_exit_session`` and ``ren_exit_iteration`` hold
their values between strobes of ``ren_exit_valid``. A restore that a flush
cancels in its last cycle gives no strobe and leaves them unchanged (since
release 1.2; in 1.1 they were rewritten without a strobe). ``ren_exit_map`` is
valid only in the cycle of a strobe, and the renamer must sample it only then.
The lanes load their map copies two cycles before the strobe, so a restore
that a flush cancels one or two cycles before its strobe still loads the
restored map, and the map can also change in the cycles between a restore
and its strobe. Release 1.3 keeps this rule. A map that held between strobes
would need the lanes to load their map copies only at the strobe, which
changes the lanes and adds area that a lane at 52% utilization does not have,
while a renamer that samples the map at the strobe gains nothing from it. ``ren_exit_map`` is unknown after reset until the first
map is loaded, since it is data and not reset. A session-end map is
strobed after the session's last replayed group has been presented and before
the first group that the decoders send after it. The renamer answers
``ren_map_request`` with the eight beats, in any order and with any gaps, after
it has renamed every group presented before the request. A flush, or an exit
mispredict that squashes the captured pass, ends an open request, also one
raised in the cycle after the flush. The renamer sends no beat of it after the
cycle in which ``bru_flush_valid``, or that ``bru_valid``, is asserted, and
beats that come while no request is open are ignored.

East edge, branch unit
~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ========================================================
Port                      Dir   Width   Description
========================= ===== ======= ========================================================
``bru_valid``             in    1       an exit mispredict of a replayed loop-closing branch
``bru_session``           in    2       the branch's session (from its loop field)
``bru_iteration``         in    12      the branch's iteration (from its loop field)
``bru_exit``              in    1       1: the loop exits after this iteration; 0: it goes on
``bru_tag``               in    9       the branch's ``dest_tag``
``bru_flush_valid``       in    1       core flush
``bru_flush_session``     in    2       with ``bru_flush_kill``: the oldest session with no surviving closing branch
``bru_flush_kill``        in    1       kill ``bru_flush_session`` and every younger session
``bru_retire_valid``      in    1       the session's last surviving replayed closing branch has retired
``bru_retire_session``    in    2
========================= ===== ======= ========================================================

The buffer reads each field only in a cycle of its strobe: ``bru_session``,
``bru_iteration``, ``bru_exit`` and ``bru_tag`` with ``bru_valid``,
``bru_flush_kill`` with ``bru_flush_valid``, ``bru_flush_session`` with both
``bru_flush_valid`` and ``bru_flush_kill``, and ``bru_retire_session`` with
``bru_retire_valid``. In every other cycle they may carry any value, such as
the next branch's fields on a shared result bus, and a restore's exit map
takes its session and iteration from the cycle of ``bru_valid`` alone.

The last surviving closing branch of a session is, for the core, the youngest
replayed closing branch of that session that has not been squashed, once the
session has ended. The buffer tells the core the last iteration it emitted on
``ren_exit_iteration``. The core sends no retire for a session that a flush
killed, nor for one whose session-end map carries iteration 0 (a tag stop
before any closing branch was sent), which the buffer frees itself. It sends
``bru_valid`` only for closing branches whose outcome
differs from their predicted exit mark.

The core knows a session only from replayed groups that the renamer sampled
at an edge before a flush's E0. A group presented in the cycle in which the
core asserts ``bru_flush_valid``, or later (such as one popped at E0), counts
as not received. When a flush or restore stops a session none of whose groups
was received, the buffer frees its record at E1, and the core names no such
session in ``bru_flush_session`` and sends no retire for it.

West edge, control registers (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ===============================================
Port                Dir   Width   Description
=================== ===== ======= ===============================================
``hclk``            in    1       fabric clock, 400 MHz
``hresetn``         in    1       fabric reset, active low
``ahb_hsel``        in    1
``ahb_haddr``       in    32      bits 7:0 are decoded
``ahb_htrans``      in    2
``ahb_hwrite``      in    1
``ahb_hsize``       in    3       only word (2) transfers are supported
``ahb_hburst``      in    3       ignored: every beat is handled as a single transfer
``ahb_hprot``       in    4       ignored
``ahb_hwdata``      in    32
``ahb_hready``      in    1
``ahb_hrdata``      out   32
``ahb_hreadyout``   out   1
``ahb_hresp``       out   1       0 OKAY, 1 ERROR
=================== ===== ======= ===============================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ===============================================
Port                Dir   Width   Description
=================== ===== ======= ===============================================
``clk``             in    1       core clock, 800 or 937.5 MHz
``rst_n``           in    1       core reset, active low, asynchronous assertion
``scan_en``         in    1       scan shift enable
``test_mode``       in    1       test mode: reset synchronizers bypassed
``scan_in``         in    45      chains 0 to 39 in the lanes (five a lane, lane ``l`` has 5l to 5l+4), 40 to 43 core chains of the top, 44 the fabric chain
``scan_out``        out   45
=================== ===== ======= ===============================================

Speed grades
~~~~~~~~~~~~

One part serves two speed grades. ``clk`` runs at 800 MHz in mode ``func`` or
at 937.5 MHz in mode ``func938`` (a period of 1.0666 ns), and ``hclk`` at
400 MHz in both. The cycle behaviour at every port and register is the same in
both grades, and so is everything else in this document. Only the delay
budgets outside the block differ. In ``func938`` the decoder and renamer ports
keep their share of the core period (inputs 40%, outputs 44.8% and
``ren_exit_*`` 50%), while ``bru_*`` keeps 690 ps and ``ahb_*`` 1.25 ns each
way. The integration notes give every budget of both grades in picoseconds.

Control registers
-----------------

The registers sit on the core clock and are reached from the AHB-Lite slave
through a request and acknowledge handshake. Addresses are byte addresses in
``ahb_haddr[7:0]``; only aligned word transfers are supported. Every transfer
takes wait states while it crosses.

======= ============== ====== ================ ==========================================================
Offset  Register       Access Reset            Fields
======= ============== ====== ================ ==========================================================
0x00    ``CTRL``       RW     0x0000_0005      [0] ``ENABLE`` new captures allowed; [2:1] ``THRESHOLD`` confidence needed to capture; [3] ``PAIR_OFF`` short bodies replay one iteration a cycle
0x04    ``POOL``       RW     0x0008_0100      [8:0] ``BASE``; [19:16] ``SIZE_LOG2``, 4 to 8
0x08    ``TAGWAIT``    RW     0x0000_0010      [7:0] cycles the allocator may wait for a range before a tag stop (a write of 0 is stored as 1). A write takes effect at once, also during a wait, which ends at once if it has already lasted that long
0x0C    ``STATUS``     RO     0x0000_0008      [0] capturing; [1] session starting; [2] replaying; [3] pool idle; [7:4] live bit of each session record, record r at bit 4 + r
0x10    ``CAPTURES``   RW     0                captures started
0x14    ``ABORTS``     RW     0                captures aborted
0x18    ``SESSIONS``   RW     0                replay sessions started
0x1C    ``REPLAYED``   RW     0                micro-ops replayed
0x20    ``RESTORES``   RW     0                exit mispredicts that restored the map
======= ============== ====== ================ ==========================================================

Other offsets read as zero and ignore writes. Bits not listed read as zero.
``CTRL.PAIR_OFF`` (since release 1.2) is sampled when a replay session starts,
in the cycle that its last map beat arrives. While it is 1, a body of four or
fewer micro-ops replays one iteration a cycle on lanes 0 to ``N - 1``, as a
longer body does, at ``N`` micro-ops a cycle instead of ``2N``. A write during
a session changes nothing until the next session starts, so no session
changes its schedule midway. It is meant to keep a fault in the pair schedule
out of use, and costs the throughput of short loops only.
``POOL.BASE`` bits below the pool size read as zero. A write to ``POOL`` takes
effect only while ``CTRL.ENABLE`` is 0, no session record is live and the pool
is idle (``STATUS[3]``: every pool tag is free, none held by the renamer and
none pending), and it then also moves the allocation pointer to the pool's
first tag. At other times it is ignored, because the renamer could still map
registers to the old pool's tags. Software therefore waits for ``STATUS[3]``
before it moves the pool. A ``SIZE_LOG2`` outside 4 to 8 is ignored in the same
way. The counters wrap.

``STATUS`` follows the buffer's state one cycle after it changes. Bit 0 covers
the short-body copy as well as capture, and bit 2 covers the end of a session
until its exit map is sent.

Transfer outcomes:

* A well-formed transfer holds ``ahb_hreadyout`` low for 5 or 6 ``hclk``
  cycles at a steady phase between the clocks, and for 6 or 7 when it follows
  straight on another transfer, because the slave first waits for the previous
  acknowledge to fall, with one more when a synchronizer resolves late near an
  edge coincidence.
* A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` not
  zero, gets a two-cycle ERROR response and has no effect.
* A transfer while the core domain is in reset, or whose handshake is
  outstanding when the core domain enters reset, gets an ERROR response. A
  write that the core domain had already taken when its reset began may have
  taken effect before the reset cleared it. The slave decides at its own
  edges: ERROR if it sees the ready flag low before or with the acknowledge,
  OKAY if it saw the acknowledge first.
* The core's ready flag rises 3 ``clk`` edges after the core domain leaves
  reset, and the slave sees it 2 to 3 ``hclk`` cycles later. A transfer in
  that window also gets ERROR, so an access in the first cycle after a core
  reset ends always does.
* ``ahb_hreadyout`` and ``ahb_hresp`` are registers. They go to high and OKAY
  at the first ``hclk`` edge after ``hresetn`` falls and stay there while it is
  low, and no transfer is taken meanwhile. The slave's bus side leaves reset
  with ``hresetn`` itself, which AHB-Lite releases after an ``hclk`` edge, so a
  transfer sampled at the first edge after the release is taken. While the
  fabric reset synchronizer still holds the handshake (its first two edges), it
  takes wait states until the handshake has left reset, and then completes as
  usual, with its effect. At a steady phase between the clocks that is up to
  three more wait states than usual for a transfer sampled at the first edge,
  two more at the second and one more at the third.
* A write to a counter in the cycle in which the core updates it wins: the
  counter holds the written value and the update is lost.

Lane ports (``lrb_lane``)
-------------------------

The lane has no parameters. It takes ``CHECKPOINTS`` from the package
``lrb_pkg``, so the top instantiates every lane without overrides. All ports
are on ``clk``. ``rst_n`` is the top's synchronized core reset, used as a
synchronous reset. ``cmd_*`` is the top's broadcast, the same for every lane,
driven from registers in the top. Each lane registers it at its edge. The
address and enable of a replay or copy read are the exception: they go to the
macros in the cycle that the command is on the port, so that the word is out
in the next cycle. Capture writes and ``dep_*`` writes are made from the
registered command one cycle later.

================== ===== ======= ==============================================================
Port               Dir   Width   Description
================== ===== ======= ==============================================================
``clk``            in    1
``rst_n``          in    1       synchronous, active low
``lane_index``     in    3       lane number, tied at the top
``dec_valid``      in    1       this lane's slot
``dec_uop``        in    92
``ren_valid``      out   1
``ren_uop``        out   128
``ren_exit_map``   out   72      map entries ``8l`` to ``8l+7`` of this lane's copy
``cap_data``       out   46      to the top: slot fields every cycle, or copy data (below), from a register
``cap_slot_valid`` out   1       ``dec_valid`` passed through the lane to its inner edge, unregistered
``dep_write``      in    1       write ``dep_data`` into a macro of this lane
``dep_select``     in    2       0 micro-op bits 45:0, 1 micro-op bits 91:46, 2 dependence entry
``dep_row``        in    5
``dep_data``       in    46
``scan_en``        in    1
``test_mode``      in    1
``scan_in``        in    5
``scan_out``       out   5
================== ===== ======= ==============================================================

Broadcast command
~~~~~~~~~~~~~~~~~

======================= ======= ============================================================================
Port                    Width   Meaning when set
======================= ======= ============================================================================
``cmd_pass``            1       push the slot that was taken at the edge the top registered this command as a row
``cmd_capture``         1       with ``cmd_pass``: also write the slot's micro-op into row ``cmd_row`` of the two micro-op macros
``cmd_replay``          1       replay row ``cmd_row``: the three macros read it in this cycle
``cmd_row``             5       macro row
``cmd_lanes``           8       lanes that emit in this replay row (lane ``l`` reads bit ``l``)
``cmd_pair``            1       two iterations in this row: lanes 4 to 7 emit the second
``cmd_last``            1       this row ends its iteration (with ``cmd_pair``, both)
``cmd_base``            9       base of the first iteration of the row; of iteration ``k`` with ``cmd_restore``
``cmd_base_next``       9       base of the second iteration with ``cmd_pair``
``cmd_iteration``       12      iteration number of the first iteration; the second is one more
``cmd_session``         2       session of the row
``cmd_exit_mark``       2       [0] first iteration is the predicted last, [1] second is
``cmd_pop``             1       move the skid queue's head to the output register
``cmd_flush``           1       empty the pipeline and the skid queue
``cmd_load``            1       a session-start beat
``cmd_load_beat``       4       0 to 7: map entries ``8b`` to ``8b+7``; 8 to 15: offset table entries ``8(b-8)`` on
``cmd_load_data``       72      nine bits an entry: a map tag, or {written, offset} for the offset table; with ``cmd_load_beat``, changes only with a beat
``cmd_checkpoint``      2       checkpoint image written by map beats, or read by ``cmd_restore``
``cmd_restore``         1       rebuild the map copy from image ``cmd_checkpoint`` and base ``cmd_base``
``cmd_exit``            1       load the exit map register from the map copy
``cmd_copy``            1       read row 0 of macro ``cmd_copy_select``; its word is on ``cap_data`` in the next cycle
``cmd_copy_select``     2       as ``dep_select``
``cmd_pool_mask``       8       ``2**SIZE_LOG2 - 1``, static between sessions
======================= ======= ============================================================================

``cap_data`` comes from a register of its own, loaded at every edge. It
carries ``{1'b0, valid, uop[91:48]}`` of the slot presented at the previous
edge, except in lanes 0 to 3 in the cycle after the one in which the lane's
command register holds ``cmd_copy``, when it carries the macro word read in
that cycle. Lanes 4 to 7 keep the slot fields on ``cap_data``
during a copy. ``ren_uop`` follows the head of the skid queue in every cycle in
which ``ren_valid`` is low, so its value is then of no meaning. The offset table beats
of a session start always come before its map beats, so that each checkpoint
image entry is written as ``{1, offset}`` for a register that the body writes
and ``{0, tag}`` otherwise.

Where requests meet
-------------------

============================================================ ==================================================================
Case                                                         Outcome
============================================================ ==================================================================
``ren_credit`` in the cycle of a presented group             both count: the credit count is unchanged
``bru_valid`` during a restore (the next cycle)              handled in arrival order, one a cycle; an older iteration restores again, a younger one is ignored
``bru_valid`` and ``bru_flush_valid`` in one cycle           the flush is applied; the resolution only if its session survives the flush. The branch unit sends both only for a branch older than the flush point. The flush is applied, then the resolution, whose map is strobed at E4 and replaces the one that the renamer rebuilt
``bru_valid`` after a restore of the same session            ignored for the restored iteration and later ones, and for younger sessions
``ren_exit_valid`` in the cycle of the core's flush           the renamer's flush wins: it rebuilds its map and does not take the strobe's map
``bru_flush_valid`` one to four cycles after a restore       the restored map is not strobed on ``ren_exit_valid``, since the renamer rebuilds its map after a flush, and the exit fields hold (the map may change)
``bru_flush_valid`` sampled at the edge of a session end      no strobe on ``ren_exit_valid``, the exit fields hold, and ``dec_replay`` falls with ``dec_resume_redirect``
``bru_retire_valid`` and ``bru_valid`` for one session       the resolution first, then the record is freed
``bru_flush_valid`` in the cycle a capture starts            the flush wins and the capture does not start
``ren_release_*`` for a tag that the allocator checks        the release takes effect at the next cycle; the allocator never takes a held tag
``ren_release_*`` for a free tag, or outside the pool        ignored
two ``ren_release_*`` slots with one tag                     the tag is freed once
AHB write to a counter that the core updates                 the write wins
============================================================ ==================================================================

Resets
------

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``hresetn`` for at
least 3 ``hclk`` cycles. Each is released through a two-flop synchronizer, so
its domain leaves reset at the second edge of its clock after the release.
The AHB slave's bus side is the exception: it takes a transfer from the first
``hclk`` edge after ``hresetn`` rises (see *Transfer outcomes*). ``hresetn``
must be released synchronously to ``hclk``, within the ``ahb_*`` input budget.

================== =================================================================================================
Reset              Effect
================== =================================================================================================
``rst_n`` alone    Every core-domain register, the lanes and the control registers return to their reset values.
                   Sessions, checkpoints, credits (back to 8), the free bitmap (all free), the predictor and
                   counters are cleared. ``dec_ready`` is low in reset and rises at the earliest in the second
                   cycle after the domain leaves reset. AHB transfers get ERROR meanwhile (see above). The macros
                   keep their contents, which are never read before capture writes them again.
``hresetn`` alone  The AHB slave returns to idle. A transfer whose handshake had reached the core domain may
                   complete there. The core domain and its registers are unaffected, and the slave takes no new
                   transfer until the handshake of the old one has settled.
================== =================================================================================================

Flush timing
------------

A flush is sampled into the east-edge registers at edge E0. Every group taken
at E0 or E1 is dropped, ``dec_ready`` is low at least from E1 to E3, and the
pipeline and skid queues are empty from E3 on. The decoders present no group
of the new path for two cycles after the cycle in which ``bru_flush_valid`` or
``bru_valid`` is asserted.

Corridor wiring
---------------

Between the top region and the lanes every signal runs on M6 in the lanes'
corridors, and each lane takes its inner-edge pins on M4 below them. The lists
below give every wire that passes over lane 3 (the west side) and over lane 4
(the east side). Wires that end at lane 3's or lane 4's own pins don't pass over
that lane and are not listed. The broadcast is one bus on each side, tapped by
every lane it passes.

Over lane 3, toward lanes 0 to 2 and the west edge:

================================================ ========================= ======
Signal                                           Bits                      Wires
================================================ ========================= ======
``cmd_pass``, ``cmd_capture``, ``cmd_replay``    1 each                    3
``cmd_row``                                      4:0                       5
``cmd_lanes``                                    7:0                       8
``cmd_pair``, ``cmd_last``                       1 each                    2
``cmd_base``, ``cmd_base_next``                  8:0 each                  18
``cmd_iteration``                                11:0                      12
``cmd_session``, ``cmd_exit_mark``               1:0 each                  4
``cmd_pop``, ``cmd_flush``, ``cmd_load``         1 each                    3
``cmd_load_beat``                                3:0                       4
``cmd_load_data``                                71:0                      72
``cmd_checkpoint``                               1:0                       2
``cmd_restore``, ``cmd_exit``, ``cmd_copy``      1 each                    3
``cmd_copy_select``                              1:0                       2
``cmd_pool_mask``                                7:0                       8
``dep_write``, lanes 0 to 2                      1 each                    3
``dep_select``, lanes 0 to 2                     1:0 each                  6
``dep_row``, lanes 0 to 2                        4:0 each                  15
``dep_data``, lanes 0 to 2                       45:0 each                 138
``cap_data``, lanes 0 to 2                       45:0 each                 138
``cap_slot_valid``, lanes 0 to 2                 1 each                    3
``clk``, one branch for each of lanes 0 to 2     1 each                    3
synchronized ``rst_n``, ``scan_en``,             1 each                    3
``test_mode``
``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``     1 each                    3
``ahb_haddr``                                    7:0                       8
``ahb_htrans``                                   1:0                       2
``ahb_hsize``                                    2:0                       3
``ahb_hwdata``, ``ahb_hrdata``                   31:0 each                 64
``ahb_hreadyout``, ``ahb_hresp``                 1 each                    2
``hclk``, ``hresetn``                            1 each                    2
total                                                                      539
================================================ ========================= ======

``ahb_haddr[31:8]``, ``ahb_hburst`` and ``ahb_hprot`` have no load and are not
routed past their pins. The AHB slave sits in the top region next to the
register file.

Over lane 4, toward lanes 5 to 7 and the east-edge registers in the channel
between lanes 5 and 6:

================================================ ========================= ======
Signal                                           Bits                      Wires
================================================ ========================= ======
``cmd_*``, as on the west side                   all                       146
``dep_*``, lanes 5 to 7                          54 each                   162
``cap_data``, lanes 5 to 7                       45:0 each                 138
``cap_slot_valid``, lanes 5 to 7                 1 each                    3
``clk``, lanes 5 to 7 and the east-edge channel  1 each                    4
synchronized ``rst_n``, ``scan_en``,             1 each                    3
``test_mode``
``bru_valid``, ``bru_exit``                      1 each                    2
``bru_session``                                  1:0                       2
``bru_iteration``                                11:0                      12
``bru_tag``                                      8:0                       9
``bru_flush_valid``, ``bru_flush_kill``          1 each                    2
``bru_flush_session``                            1:0                       2
``bru_retire_valid``                             1                         1
``bru_retire_session``                           1:0                       2
scan chain through the east-edge registers       in and out                2
total                                                                      490
================================================ ========================= ======

The ``bru_*`` wires carry the outputs of the east-edge registers (edge E0), not
the ports. The ports' own wires run from the east edge over lanes 7 and 6 to
the registers.

A lane's inner edge holds 254 pins: ``cmd_*`` (146), ``dep_*`` (54),
``cap_data`` (46), ``lane_index`` (3), ``cap_slot_valid``, ``clk``, ``rst_n``,
``scan_en`` and ``test_mode``. Its ``dec_*``, ``scan_in`` and ``scan_out`` pins are on the north
edge and its ``ren_*`` pins on the south edge.
