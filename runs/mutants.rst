Mutant draws
============

The release run left seven survivors in the top's default draw of mutants and
three in the lane's. We drew the mutants group twice more at each level, with
seeds 7 and 11, to see how far the testbench falls short on mutants that no
earlier run had looked at. Both new draws of the top failed the bar of 85% of
all mutants (73.3% and 80%), and seed 11 of the lane failed it too (83.3%). The
testbench then got the checks below, and every draw was run again.

Each draw was run alone, from a clean clone of the commit named, with its own
output folder::

    signoff run signoff/lrb_lane.toml --only mutants -j 4 [--seed N] --out DIR
    signoff run signoff/lrb_top.toml --only mutants -j 4 [--seed N] --out DIR

"Before" is the release testbench at ``79bf88a`` and "after" is ``2be61ab``.
The default draw is the one without ``--seed``. A top run took about 14.5
minutes and a lane run about one.

New checks
----------

============================ ========================================================================
Check                        Behaviour it holds the design to
============================ ========================================================================
Exit map hold                ``ren_exit_map`` holds its value between strobes. A change must be
                             followed by a strobe within three cycles, or lie next to a flush or
                             restore, which can cancel a strobe whose load was issued.
Restore after a table reload A restore rebuilds the map from the image's own offsets and takes the
                             branch offset of its own record, after a younger session has reloaded
                             the offset table. A 64-writer sweep exits early, its resolution is held
                             until a shifted sweep (other offsets for every register, a closing
                             branch that writes nothing) has started, and the round runs with the
                             sweep in records 0, 1 and 2.
Retire training              A retire trains the retired session's loop while a younger session of
                             another loop is live, on every predictor entry. Sixteen loops, one an
                             entry, are captured in pairs i and 15 - i under ``THRESHOLD`` 1, a
                             60-cycle retire lag keeps the older record live, and under
                             ``THRESHOLD`` 2 every loop must be captured again (since release 1.6,
                             which found entry 7 untested at mutant seed 7).
Map update in a small pool   Map updates and restores keep the pool base's bits above the mask. A
                             16-tag pool at 496 and eight loops of eight writers, each predicted at 3
                             iterations and leaving after 2, put every register on a pool tag in a
                             session-end map and in a restored one.
Pair-row live-ins            In a pair row the second iteration reads live-ins from the map. Six
                             bodies of four read every register as a live-in.
Map beat junk                ``ren_map_beat`` and ``ren_map_data`` carry junk while ``ren_map_valid``
                             is low.
600-trip loop                In the ``registers`` run, so that the run count and the predicted count
                             use their tenth bit.
Credits run for the lane     Starved credits fill the skid queues, so a lane mutant meets a queue
                             holding more than one row.
============================ ========================================================================

The first five are tasks in ``tb/lrb_tb.sv`` (``check_exit_map_hold``,
``check_restore_after_table_reload``, ``check_retire_trains_its_own_loop``,
``check_map_update_in_small_pool`` and ``check_pair_row_live_ins``). The hold
check runs in every cycle of every run, the restore and retire checks in the
``mispredict`` run, and the small-pool and live-in checks in the ``tags`` run.
Each was seen to fail on the mutant it was written for, in that draw's own
mutated netlist, before the draws were run again. The lane's bench list now has
eight runs and the top's stays at twelve, the most the sign-off command takes,
so the new checks live inside existing runs.

Catch rates
-----------

Caught means that a run failed or hung, over the mutants that were not
replaced as equivalent or set aside. The bars are 85% of all and 70% of
control mutants.

===== ======= =================== ===================
Level Draw    Before, all and ctl After, all and ctl
===== ======= =================== ===================
lane  default 29/30, 18/20        30/30, 19/20
lane  7       26/30, 19/20        28/30, 20/20
lane  11      25/30, 18/20        28/30, 18/20
top   default 27/30, 16/20        27/30, 17/20
top   7       22/30, 16/20        22/30, 17/20
top   11      24/30, 15/20        25/30, 17/20
===== ======= =================== ===================

All three lane draws now pass both bars, and so does the top's default draw.
The top's draws at seeds 7 and 11 still fail the bar for all mutants, at 73.3%
and 83.3%. Eight of their thirteen remaining survivors in that group are
single bits of the allocator's range masks. One of those is equivalent and the
other seven are open, as the lists below describe.

Survivors
---------

In the top's draws a mutant sits in one instance (``u_lane3`` say), while in
the lane's draws it sits in the lane module and so in all eight lanes. That
difference explains most of what follows.

Every lane keeps a whole 64-entry map and images of all 64 registers, but after
a restore only its own exit slice (registers ``8l`` to ``8l+7``) leaves the lane.
No replay follows a restore without a session start, and a session start loads
every map entry from the renamer's beats. So an image entry, or a restore sum,
of a register outside the lane's slice never reaches an output of ``lrb_top``.
Such mutants are equivalent at the top and can't be killed by any top-level
bench. In a lane draw the same mutant sits in the lane that owns the register
too, and there the new checks kill it. This also means that 56 of every 64
image entries, and the restore paths of those map entries, have no effect on
the top's outputs.

Killed by the new checks
~~~~~~~~~~~~~~~~~~~~~~~~

===== ======= ===== ============================================================= =========================================
Level Draw    No.   Mutant                                                        Killed by
===== ======= ===== ============================================================= =========================================
top   default 94    ``retire_hit[1]`` stuck at 1 in the retire loop select        retire training
lane  default 0     restore sum takes the table's offset (r41)                    restore after a table reload
lane  default 98    ``cmd_exit_q`` stuck at 1 at the exit map register            exit map hold
lane  7       18    restore sum takes the table's offset (r52)                    restore after a table reload
lane  7       104   image 2 clock gate enabled without ``load``                   map beat junk, then a restore of image 2
lane  7       12    skid entry 0 loaded on every push                             ``credits`` run in the lane's list
lane  11      1     pool base bit 6 dropped in a map update (``~mask``)           map update in a small pool
lane  11      26    pool base bit 5 dropped in the restore sum of r18             map update in a small pool
lane  11      15    ``table_written[51]`` stuck at 1 at a read port               pair-row live-ins
top   7       106   record 0's closing-branch flag rewritten every cycle          restore after a table reload
top   11      97    ``run_count[9]`` stuck at 0                                   600-trip loop
top   11      107   record 2's closing-branch flag rewritten every cycle          restore after a table reload (record 2)
top   11      25    written bit of an image 2 entry in ``u_lane2`` stuck at 0     restore after a table reload (record 2)
===== ======= ===== ============================================================= =========================================

Equivalent in use
~~~~~~~~~~~~~~~~~

These change no output under any input sequence that the specification
allows, for the reason given. The sign-off command's proof did not finish on
them, so they stay counted as survivors.

===== ======= ======= ================================================================================================
Level Draw    No.     Reason
===== ======= ======= ================================================================================================
top   default 0, 92,  Image entries outside the lane's exit slice (``u_lane7`` r37, ``u_lane6`` r56 to r63,
              95, 106 ``u_lane3`` r48 to r55, ``u_lane5`` r32 to r39).
top   11      6       Image entry of r14 in ``u_lane3``, outside its slice.
top   default 17      The update's sum selected from the image (``u_lane0`` r37). During a replay the image named by
                      ``cmd_checkpoint`` is the session's own, whose offsets equal the table's.
top   default 19      ``ready`` set by a rollback. The restore stops the session, and no range is requested before
                      the next session's prepare clears it.
lane  11      31      Bit 1 of ``~mask``. ``POOL.SIZE_LOG2`` is at least 4, so mask bits 0 to 3 are always set.
lane  11      6       ``s2_row_valid`` without reset or flush. The command register has no row in the flush cycle,
                      and a reset of two cycles or more clears the command bits first.
lane  11      98      ``capture_write_q`` without reset. Its inputs are reset, so it clears within a reset of
                      two cycles.
top   7       108     ``count_session`` without reset, same reason.
lane  11      92      Macro C read at copy steps 0 and 1 instead of 2. The word taken at step 2 comes from the read
                      one cycle earlier, of the same row.
top   11      90      ``u_lane2`` reads macro ``m`` at every copy step, its own included.
lane  7       9       Every macro read every cycle. Reads that no step uses, and a write in the same cycle still
                      lands.
lane  7       1       Lanes 4 to 7 read during a copy. The top takes copy words from lanes 0 to 3 only.
lane  default 102     Capture writes for invalid slots. Those rows and lanes are never read before a capture
                      writes them again (row 0 of lanes 4 to 7 is overwritten by the short-body copy).
top   7       13      Clock gate of ``u_lane7`` skid entry 7 clocked on the falling edge. The entry takes the same
                      word half a cycle early, and no entry is popped in the cycle it is written.
top   7       107     ``dec_ready`` high while ``phase_next`` is FINISH, START or REPLAY. The decoders present
                      nothing while they wait for an answer, so no group can be taken then.
top   7       0       ``present_mask`` wrap arm at offset 148. A presented row spans at most eight tags, so a
                      wrapping one never reaches offset 148 of a 256-tag pool.
===== ======= ======= ================================================================================================

Open, with a real gap in the tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ======= ========================= ====================================================================================
Level Draw    No.                       What a test would need
===== ======= ========================= ====================================================================================
top   7       17, 23, 26, 28, 32        The allocator's range masks, one bit each (offsets 129, 181, 68, 233 and one
top   11      17, 20                    wrap condition). A tag must be held by the renamer at that offset while a range
                                        through it is checked, or a flush must fall between the presentation of two rows.
                                        We tried a walk of single-tag ranges round the pool past the 64 live-outs of a
                                        sweep, six rounds after a flush. It killed none of them, because the live-outs
                                        did not land on those offsets, so it was not committed. Placing the live-outs on
                                        each quarter of the pool in turn should cover the non-wrapping bits.
top   7       92                        A transfer whose address phase falls in the second cycle of an ERROR response must
                                        be accepted. The bench's AHB master starts a transfer only after the previous one
                                        has finished, so it needs a pipelined mode.
top   11      101                       ``flush_hit[2]`` stuck at 1. A killing flush must name another record while
                                        record 2 is live and not younger than it, which needs three live sessions.
top   11      104                       ``ren_exit_restore``, ``_session`` and ``_iteration`` rewritten between strobes.
                                        The interface says only that ``ren_exit_map`` holds between strobes. If it says
                                        the same of these fields, the hold check can cover them.
top   11      0                         The acknowledge in the register file cleared while a request is still seen.
                                        Not analysed.
top   11      7                         A sum bit in ``u_lane7``. The register was not traced, so it is not known whether
                                        it lies in the lane's slice.
top   7       14                        The first stage of the core-ready synchronizer without the fabric reset. It changes
                                        only which cycle an access just after the reset gets its ERROR. Not settled.
===== ======= ========================= ====================================================================================

What was not run
----------------

Only the mutants group was run. The bench, coverage and gate-level groups were
not run by the sign-off command on the new testbench. Every run of both bench
lists passed in Verilator on the plain RTL before the after-draws. The new
draws were judged against the same bars as the default one and are not part of
``make signoff``.

After these draws the junk on the renamer's map beat and data was taken out
of the ``workload`` run (``623975a``), because that run's activity gives the
power and IR figures, and the junk had raised the lane's power from 3.26 to
4.00 mW and its drop past its 0.5% share. The junk stays in every other run.
The lane's seed 7 draw was run again after that change
(``signoff run signoff/lrb_lane.toml --only mutants --seed 7``) and gave the
same result as above, 28 of 30 and 20 of 20, with survivors 1 and 9. The other
draws were not repeated. The default draws of both levels ran again in the
release 1.1 record.

Release 1.2
-----------

Release 1.2 changed the RTL in two places (the renamer's exit fields and
``CTRL`` bit 3), which moved slot 32 of the seed 7 draw onto the new
``PAIR_OFF`` logic. We first drew the top's mutants at seeds 7 and 11 on the
1.2 RTL with release 1.1's testbench (``9b289ae``). Both draws still failed the
bar for all mutants, at 76.7% and 83.3%. We then wrote the tests that the open
list above asked for, merged the bench checks of release 1.2 (exit fields and
``PAIR_OFF``, which have their own record), and ran all six draws again on the
merged testbench (``5edbdc4``), each in its own output folder::

    signoff run signoff/lrb_top.toml --only lock,design,bench,mutants [--seed N] --out DIR -j 4
    signoff run signoff/lrb_lane.toml --only lock,design,bench,mutants [--seed N] --out DIR -j 4

Two draws ran side by side with 4 cores each. A top draw took 17 to 40 minutes
and a lane draw 3 to 5, since the new checks lengthen the ``tags``,
``registers``, ``flush``, ``bodies`` and ``mispredict`` runs.

New checks
~~~~~~~~~~

============================== ============= ============================================================
Check                          Run           Behaviour it holds the design to
============================== ============= ============================================================
Live-outs on each pool quarter ``tags``      Every bit of the range masks and of the presented-row mask
                                             counts. A sweep's 64 live-outs are placed on each quarter of
                                             a 256-tag pool in turn, from the first replayed iteration at
                                             offsets 16, 80, 144 and 208, and from the second at 12, 76,
                                             140 and 204, where rows no longer start on a multiple of 8
                                             and one of them wraps. A flush then frees the pending tags,
                                             and a walk of single-tag ranges goes round the pool and must
                                             step past every held tag.
Range ending on the last tag   ``tags``      A 96-writer body from offset 64 takes 160 to 255 as its
                                             second range, which the masks treat as wrapping (stop 0),
                                             with live-outs on 160 to 191 and 224 to 255. The same flush
                                             and walk follow.
Killing flush in every order   ``flush``     A killing flush ends the named record and the younger ones
                                             only. Records 0 to 2 are filled, then each in turn retires
                                             alone, takes a new session and has it killed while the other
                                             two are live and older, so the age order rotates through
                                             (1, 2, 0), (2, 0, 1) and (0, 1, 2). ``STATUS`` must still
                                             show the two older records.
Pipelined AHB master           ``registers`` A transfer whose address phase falls in the second cycle of
                                             an ERROR response is taken, for a read and for a write.
                                             Transfers straight on an OKAY get their own data or ERROR,
                                             with 5 or 6 and then 6 or 7 wait states.
============================== ============= ============================================================

They are the tasks ``check_pool_quarters``,
``check_flush_in_every_record_order`` and ``check_pipelined_transfers`` in
``tb/lrb_tb.sv``. Before the draws, each was seen to fail on the mutants it was
written for, in the draw's own mutated netlist (top 7: 17, 26, 28 and 92; top
11: 17, 20 and 101), and every run passed on the plain RTL. The pool rounds set
``TAGWAIT`` to 255, so that stepping past 63 held tags is not a tag stop. The
bench keeps its twelve runs.

Catch rates
~~~~~~~~~~~

"Before" is release 1.1's testbench on the 1.2 RTL (``9b289ae``), drawn only
for the top's seeds 7 and 11. "After" is the merged testbench (``5edbdc4``).
The bars are 85% of all and 70% of control mutants.

===== ======= =================== =================== ========
Level Draw    Before, all and ctl After, all and ctl  After, %
===== ======= =================== =================== ========
lane  default not run             30/30, 19/20        100, 95
lane  7       not run             28/30, 20/20        93, 100
lane  11      not run             28/30, 18/20        93, 90
top   default not run             27/30, 17/20        90, 85
top   7       23/30, 17/20        26/30, 18/20        87, 90
top   11      25/30, 17/20        28/30, 19/20        93, 95
===== ======= =================== =================== ========

Every draw at both levels now passes both bars. Besides the survivors below,
the top's default draw set aside 15, 29 and 98 by rule and the lane's seed 11
draw 10 and 23, as changes of a RAM's idle pins, unused reads or address
order, or of scan mode.

Killed in the new draws
~~~~~~~~~~~~~~~~~~~~~~~

The run named is the first in the bench list that failed.

===== ==== ===== ==================================================================== ==========================================
Level Draw No.   Mutant                                                               Killed by
===== ==== ===== ==================================================================== ==========================================
top   7    17    ``mask_fourth`` bit 181, wrapping arm stuck at 0                     range ending on the last tag (``tags``)
top   7    26    ``present_mask`` bit 68, ``index >= start`` inverted                 pool quarter from offset 12 (``tags``)
top   7    28    ``mask_fourth`` bit 129, non-wrapping arm stuck at 0                 flush after a restore (``mispredict``,
                                                                                      release 1.2 bench checks), and the pool
                                                                                      quarter from offset 76
top   7    92    ``state == ERROR_SECOND`` stuck at 0 in ``open_phase``               pipelined AHB master (``registers``)
top   11   0     register file's acknowledge cleared while the request is seen        pipelined AHB master: the second of two
                                                                                      reads straight on each other got the
                                                                                      first one's data after 2 wait states
top   11   17    ``present_mask`` bit 249, ``index >= start`` inverted                pool quarter from offset 204 (``tags``)
top   11   20    ``mask_third`` bit 128, ``position3[4]`` stuck at 0 (stop 144)       pool quarter from offset 80 (``tags``)
top   11   101   ``flush_hit[2]`` stuck at 1 for record 0                             killing flush in every order (``flush``,
                                                                                      order (2, 0, 1))
top   11   104   exit fields rewritten between strobes                                exit fields hold (``registers``, release
                                                                                      1.2 bench checks)
===== ==== ===== ==================================================================== ==========================================

The mask bits were read from the mutated netlist, where each bit of a mask is
its own comparison against a constant offset.

Survivors
~~~~~~~~~

===== ======= ============= ==========================================================================================
Level Draw    No.           Disposition
===== ======= ============= ==========================================================================================
top   default 0, 92, 95,    Equivalent in use: image entries outside the lane's exit slice, as in release 1.1.
              106
top   default 17, 19        Equivalent in use, as in release 1.1 (the update's sum from the session's own image, and
                            ``ready`` set by a rollback).
top   7       0             Equivalent in use, as in release 1.1 (``present_mask`` wrapping arm at offset 148).
top   7       23            Equivalent in use. The wrap condition of ``present_mask`` bit 18 alone. A presented row
                            covers at most eight tags, so a wrapping row holds only the first and last seven tags of
                            the pool, and for such a row both arms give 0 at offset 18 in every pool from 32 to 256
                            tags (offset 18 lies outside a 16-tag pool).
top   7       13, 107, 108  Equivalent in use, as in release 1.1.
top   7       14            Open. See below.
top   11      6, 90         Equivalent in use, as in release 1.1.
top   11      7             Equivalent in use. Traced in the mutated netlist, the sum is the restore sum of r43 in
                            ``u_lane7``, whose exit slice is r56 to r63, so it never reaches an output of the top.
lane  default 102           Equivalent in use, as in release 1.1.
lane  7       1, 9          Equivalent in use, as in release 1.1.
lane  11      6, 31, 92, 98 Equivalent in use, as in release 1.1.
===== ======= ============= ==========================================================================================

Top 7 survivor 14 keeps the first stage of the fabric side's core-ready
synchronizer out of the fabric reset, so it samples ``core_ready`` during the
reset instead of holding 1. It differs only when both resets overlap and the
fabric reset ends while the core's ready flag is low or has only just risen.
We made the same change in a copy of the RTL and drove an 8-cycle core reset
with a 3-cycle fabric reset starting 0 to 7 fabric cycles later, then a read in
the first to sixth fabric cycle after it (48 cases). In 46 the two answered
alike or only the number of wait states before an ERROR differed, which the
interface leaves free. In two (fabric reset one cycle after the core reset, read
in its first or second cycle after) the design answered OKAY with the right
data and the mutant ERROR. The interface says that a transfer in the window
after a core reset, before the slave sees the ready flag, gets ERROR, which the
mutant does and the design does not, because the fabric reset sets the
synchronizer to 1. The design's OKAY is safe, since the register file takes no
request before its own ready flag is set. A test can kill this mutant only
once the interface says what such a transfer gets when the two resets overlap,
so it stays open with that question.

Top 11 survivor 0 was killed, so the argument in the open list above was wrong:
besides repeating an access within its own transfer, the pulsing acknowledge
lets the slave launch the next transfer before the old acknowledge has really
fallen, and that transfer then gets the old answer.

What was not run
~~~~~~~~~~~~~~~~

Only the groups ``lock``, ``design``, ``bench`` and ``mutants`` were run. The
coverage and gate-level groups were not run on the merged testbench. Survivor
14's overlap was simulated with a hand-made copy of the change, not in the draw's
own netlist, and the probe is not part of the testbench. The draws at seeds 7
and 11 are not part of ``make signoff``.
