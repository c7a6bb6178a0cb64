Bench of release 1.6
====================

Release 1.6 fixes three faults of release 1.5's RTL that are seen at the
top's ports. We added a check for each to the top testbench, inside the run
that covers its area, moved the reference model to the new rules, and ran
every check on release 1.5's RTL (``29cc01d``), where the new checks must fail,
and on release 1.6's RTL (``6823212``), where they pass. The workload run also
drives the renamer's map bus between beats again, as every other run does.

Checks
------

============================= ======================= ========================================================
Check                         Run                     Behaviour it holds the design to
============================= ======================= ========================================================
Flush before the first group  ``flush``, alone as     A replayed group counts as received by the core once the
                              ``flush_first_group``   renamer has sampled it at an edge before the flush's E0.
                                                      A one-group body of eight (three writers, ``P`` = 12,
                                                      ``THRESHOLD`` 0) is flushed without a kill at E0 = R+1
                                                      to R+7, where R is the edge at which ``dec_replay``
                                                      rises, with commits held. The first group is sampled at
                                                      R+6, so up to E0 = R+6 ``STATUS[7:4]`` must read 0 and
                                                      the next capture takes record 0 again. At R+7 the
                                                      record stays live until its retire.
Flush after a restore         ``mispredict``, alone   A flush follows an early exit's resolution by 0 to 5
                              as ``exit_hold``        cycles, in pair mode (a body of 4), in single mode (a
                                                      body of 12) and with a body of 9 with four writers that
                                                      leaves after iteration 3 of session 0. At 1 to 4 cycles
                                                      the restored map is not strobed and the exit fields
                                                      hold. At 0 (the flush in the cycle of the resolution)
                                                      and at 5 it is strobed. The run fails unless every
                                                      distance happened with all three bodies.
Flush at a session end        ``flush``, alone as     A body of 2 in pair mode at ``P`` = 4 (a pair row, then
                              ``flush_session_end``   a single row) is flushed 10 down to 2 cycles after R,
                                                      without and with a kill. Where the flush's E0 is the
                                                      edge that registers the session's end (R+7), there is
                                                      no strobe, the exit fields hold and ``dec_replay`` falls
                                                      with ``dec_resume_redirect``. The run fails unless such
                                                      an end happened with and without a kill. ``STATUS`` is
                                                      compared with the model after every flush.
Transfers right after         ``resets``              ``hresetn`` is held low for 3 ``hclk`` cycles and
``hresetn``                                           released after edge H0. A read of ``TAGWAIT`` (16) and
                                                      a write of 74, with the address phase at H1 and at H2,
                                                      must take wait states and complete OKAY with their
                                                      effect, while the core domain runs.
============================= ======================= ========================================================

The model now drops a group presented in the cycle in which a flush is
driven, since the renamer samples it at E0 together with the flush. A closing
branch in it is not resolved, and its tags go back to the pool. The core names
in a kill only a session of which it has received a group, so the bench no
longer kills a session at the very start of its replay. Where that happened
before (the first replay round of the ``flush`` run, the record-order check),
the flush now goes without the kill, or waits until the first group has been
received. A session stopped in replay or before its end strobe with no group
received is freed by the model at the flush, as the buffer now does at E1. The
exit window of a flush after a restore runs from 1 to 4 cycles, where it ran
from 1 to 3. A session-end strobe at E0 of a flush is a mismatch, while one at
E0 of a restore still stands.

Release 1.5's RTL
-----------------

The top's checks were run by the sign-off command in a copy of ``b0df9d9``
whose ``rtl/`` came from ``29cc01d``
(``signoff run signoff/lrb_top.toml --only design,bench``), and the parts
that run alone with the bench that this run built. Seven of the twelve runs
fail (``mispredict``, ``flush``, ``resets`` and ``random`` seeds 1 to 4), and
``workload``, ``bodies``, ``tags``, ``credits`` and ``registers`` pass.

Flush before the first group (``flush_first_group``)::

   flush before the first group: dec_replay rose at edge R, first group sampled at none, flush E0 at R+1, STATUS 18
   MISMATCH cycle 201 (253000): flush at E0 = R+1, before any group was received: STATUS live records 1, expected 0

Record 0 stays live for good, and every later capture moves to another record.
In the ``flush`` run the same fault shows first in the replay rounds, which now
flush the first round without a kill (``MISMATCH cycle 403 (504000): replayed
slot 0, body 0, iteration 1: micro-op 9001826a4c644681da23469, expected
8001826a4c644681da23469``, session 1 where the model expects 0). The ``random``
seeds fail in the same way, because the bench no longer kills the sessions
that the core can't name.

Flush after a restore (``mispredict``), one pair of lines for each body::

   MISMATCH cycle 5391 (6740000): restore strobed although a flush followed it by 4 cycles
   MISMATCH cycle 5392 (6740000): restored exit map of session 0 iteration 4 with no restore pending
   MISMATCH cycle 5630 (7039000): restore strobed although a flush followed it by 4 cycles
   MISMATCH cycle 5631 (7039000): restored exit map of session 0 iteration 3 with no restore pending
   exit hold: flush 4 cycles after a restore, 0 restores with the exit fields held

Flush at a session end (``flush_session_end``)::

   MISMATCH cycle 459 (574000): ren_exit_valid strobed (restore 0, session 0, iteration 3) at E0 of a flush
   MISMATCH cycle 459 (574000): dec_replay fell at E0 of a flush with loop 0 redirect 0, expected redirect

Transfers right after hresetn (``resets``)::

   MISMATCH cycle 649 (813000):  read of TAGWAIT with its address phase at H1 after hresetn: answered with no wait state
   MISMATCH cycle 649 (813000):  read of TAGWAIT with its address phase at H1 after hresetn: read 00000000, expected 00000010
   MISMATCH cycle 731 (915000): write of TAGWAIT with its address phase at H1 after hresetn: register 08 reads 00000010, expected 0000004a

The reads and writes at H2 fail in the same way.

Release 1.6's RTL
-----------------

All twelve runs pass in the sign-off command (``--only
lock,design,bench,coverage,mutants`` at ``b0df9d9``, below). The new checks
print::

   flush before the first group: dec_replay rose at edge R, first group sampled at none, flush E0 at R+1, STATUS 08
   flush before the first group: dec_replay rose at edge R, first group sampled at R+6, flush E0 at R+6, STATUS 08
   flush before the first group: dec_replay rose at edge R, first group sampled at R+6, flush E0 at R+7, STATUS 10
   flush at a session end, P = 4: dec_replay rose at edge R, first row sampled at R+6, flush E0 at R+7 with kill 0, STATUS 10
   flush at a session end, P = 4: dec_replay rose at edge R, first row sampled at R+6, flush E0 at R+7 with kill 1, STATUS 00
   exit hold: flush 0 cycles after a restore, 3 restores strobed
   exit hold: flush 4 cycles after a restore, 3 restores with the exit fields held
   exit hold: flush 5 cycles after a restore, 3 restores strobed

R+1 to R+5 read ``STATUS`` 08 as well, and distances 1 to 3 hold with all
three bodies. The first group is sampled at R+6 because its row is issued at
R+1, the earliest after the eighth map beat, reaches the output register at
R+5 (e4 of the replay pipeline) and is sampled by the renamer at the edge
after.

A flush at the end of a one-row session
---------------------------------------

A session whose only row is presented in the cycle of a flush, and whose end
is registered at that flush's E0, is still left live on ``6823212``. No group
of it was received, so the core can neither name it nor retire it. The release
at E1 looks only at a session that is still replaying or ending, and at E1 this
one has already ended, with its strobe masked. ``flush_end_unnamed`` runs the
session-end sweep with a body of 2 at ``P`` = 2 and fails::

   flush at a session end, P = 2: dec_replay rose at edge R, first row sampled at R+6, flush E0 at R+6 with kill 0, STATUS 10
   MISMATCH cycle 555 (695000): flush at a session end, P = 2, flush 5 cycles after the rise: STATUS live records 1, expected 0

It is not one of the twelve runs and stays in the bench as a listed miss until
the RTL frees such a record. The random regression meets the same case (below).

Workload
--------

The workload's renamer held ``ren_map_beat`` and ``ren_map_data`` still
between beats, so the power figures left out the broadcast's load data. It now
drives junk on them like every other run. In the workload run of
``6823212`` the data changed in 1,023 of 1,042 cycles with ``ren_map_valid``
low, against 1 before. The timing is unchanged, and the run now prints its
windows:

================ ============== ======================== ==========================
Period           Cycles         Replayed groups          Throughput window
================ ============== ======================== ==========================
1.25 ns          1,042          798 to 917               827 to 887
1.0666 ns        1,062          801 to 920               830 to 890
================ ============== ======================== ==========================

The power run uses 1.0666 ns, so its window of cycles 830 to 890 stands.

Coverage and mutants
--------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``
at ``b0df9d9``, both levels side by side:

============================== ================== ================== ================== ==================
Figure                         Top, release 1.5   Top, 1.6           Lane, release 1.5  Lane, 1.6
============================== ================== ================== ================== ==================
bench                          pass               pass (16 items)    pass               pass (11 items)
lines covered                  98.76%             98.78% (1,052 of   100%               100% (201 of 201)
                                                  1,065)
branches covered               97.96%             98.00% (442 of     100%               100% (73 of 73)
                                                  451)
mutants, all                   93.3%              93.3% (28 of 30)   100%               100% (30 of 30)
mutants, control               85%                85% (17 of 20)     90%                90% (18 of 20)
============================== ================== ================== ================== ==================

The top's draw holds one mutant of the new logic, ``!end_late_flush``
inverted in ``dec_resume_loop``, and the ``tags`` run catches it. Every
survivor lies in logic that release 1.6 leaves alone:

* Top, all: no. 0, bit 8 of lane 7's image entry stuck at 0
  (``lrb_lane_map.sv`` line 88), and no. 19, the allocator's ``ready`` after a
  rollback stuck at 1 (``lrb_allocator.sv`` line 115).
* Top, control: nos. 92, 97 and 108, ``beat_select`` bits of lanes 6, 3 and 5
  at the image's ``table_written`` condition (``lrb_lane_map.sv`` line 88).
* Lane, control: no. 96, ``!load_beat[3]`` stuck at 1 (``lrb_lane_map.sv``
  line 124), and no. 108, ``north_valid_q`` stuck at 1 in
  ``capture_write_q`` (``lrb_lane.sv`` line 182).

The bench check took 140 s at the top and 152 s at the lane. The new checks
lengthen three of the twelve runs, and the new kill rule changes the draws of
three random seeds (cycles on ``6823212``):

=================== ================ ================
Run                 1.5 bench        1.6 bench
=================== ================ ================
``mispredict``      4,964            6,104
``flush``           1,968            4,772
``resets``          6,305            6,549
``random`` seed 1   71,398           68,556
``random`` seed 3   48,238           46,862
``random`` seed 4   51,246           51,368
=================== ================ ================

The other runs keep their counts. The sign-off command counted 17.5 s of
simulation for the twelve runs at ``b0df9d9`` and 23.1 s for the same runs at
``ac73fbc``, under its 40 s, and the spread comes from the machine's load.

Random regression
-----------------

``make regression REGRESSION_THREADS=4`` ran at ``b0df9d9`` on release 1.6's
RTL, four seeds side by side, and took 2,670 s in all:

============= ======== ================= ============== =========== =========
Simulator     Seeds    Wall time         Run time       Seeds that  Share
                       (build)           (all seeds)    fail
============= ======== ================= ============== =========== =========
Verilator     1-1,000  2,414 s (597 s)   7,260 s        37          3.7%
Project's     1-200    256 s (none)      1,020 s        7           3.5%
============= ======== ================= ============== =========== =========

No seed hung or ended without a verdict. The seven that fail in the project's
simulator (9, 54, 144, 150, 163, 174 and 199) are the seven below 200 that
fail in Verilator, with the same first failing line. Every failing seed was
run again with ``+verbose`` and traced to its first divergent cycle. All 37
meet the case of the section above: a flush without a kill is driven in the
cycle in which a session's only row is presented, and the session's end is
registered at that flush's E0, so ``dec_replay`` falls there with the redirect
and no strobe. The model frees the record at E1, and the design keeps it live,
which is the first divergence. The mismatch follows at the next capture, which
the design puts in another record (``replayed slot 0, body 0, iteration 1:
micro-op 9001..., expected 8001...``), or at a ``STATUS`` read. We put all of
them in the RTL's class. In the table, Flush is the cycle in which the flush
is driven (E0 is the next edge) and Record the session's record.

======  =======  =======  ===============  ======  =======  =======  ===============
Seed    Flush    Record   First mismatch   Seed    Flush    Record   First mismatch
======  =======  =======  ===============  ======  =======  =======  ===============
9       15029    0        15092            565     56750    1        56851
54      66091    0        66137            604     47626    0        47671
144     15945    0        15990            614     24062    1        24168
150     24951    0        24995            624     16565    0        16611
163     25574    1        25666            651     50400    1        50502
174     37527    0        37576            739     45114    0        45271
199     31475    1        31565            765     20436    1        20533
210     50325    1        56780            791     533      0        579
243     20505    0        20554            860     16312    0        56261
249     15426    1        15594            882     15895    0        15941
252     8537     0        8583             883     51056    0        51100
301     43462    1        43553            914     31017    0        31065
312     53368    1        53466            917     23439    0        23482
403     2384     0        2525             920     12723    1        22546
444     50333    1        50435            949     28627    0        28676
448     17631    0        17677            975     30196    1        30297
451     31856    0        31972            978     41753    0        41797
467     1566     0        1612             998     46093    1        46179
469     38057    0        38195
======  =======  =======  ===============  ======  =======  =======  ===============

For seed 791 the ports and the control unit show the case directly: the row
is presented in cycle 533 with the flush, ``dec_replay`` falls at 534 with
``dec_resume_redirect`` and no strobe, the phase is already idle at 534, and
record 0 stays live from then on.

In a copy of the RTL that was not committed, one more term in the release at
E1 (``replay_ended``, a session end registered at E0) frees such a record.
With it, ``flush_end_unnamed``, the directed runs and ``random`` seeds 1 to 4
and all 37 failing seeds pass in the project's simulator. The fix belongs to
the RTL and is not part of this change.

Not run
-------

``make regression-test`` ran once more and failed the bad bench as expected.
Gate-level runs, the power run and the rest of the sign-off groups were not
run for this change. The coverage and mutant figures are of ``b0df9d9``. The
commit after it (``ac73fbc``) only changes the text of two messages, and the
top's ``lock``, ``design`` and ``bench`` groups passed again on it. The log
lines of release 1.5's RTL above were printed at ``b0df9d9``, where the read's
message still began with a blank.

Four more checks on ``1bbbcb7``
-------------------------------

``1bbbcb7`` holds the release at E1 of a session whose end is registered at
the flush's E0 (``ade31c2``) and registers the map bus only on a beat
(``68f464f``). We added four checks to the top testbench, each inside one of
the twelve runs, and left the ``random`` run alone. Its logs for seeds 1 to 4
(seeds 3 and 4 with ``+verbose``) are identical, byte for byte, with and
without the change.

============================= ================ =========================================================
Check                         Run              Behaviour it holds the design to
============================= ================ =========================================================
Flush at the end of a         ``flush``        The sweep of ``flush_end_unnamed`` (a body of 2 at ``P`` =
one-row session                                2) now also runs in the ``flush`` run, so the record whose
                                               only row is presented in the cycle of the flush must be
                                               freed.
Wait states after             ``resets``       Transfers with the address phase at H1, H2 and H3 after
``hresetn``                                    ``hresetn`` rises must take 5 to 9, 5 to 8 and 5 to 7 wait
                                               states (the usual 5 or 6, plus 3, 2 and 1).
Restore strobe at a flush's   ``mispredict``   A body of 12 leaves early, a flush with a kill of the
E0                                             restored session follows the resolution by 5 cycles, so
                                               the renamer samples the strobe and the flush at one edge.
                                               The renamer must keep its rebuilt map, the image that it
                                               sent at the session's start. The kill makes that map
                                               differ from the strobed one. A session on that map follows.
Credits and tags after a      ``flush``        Flushes 3 to 8 cycles after ``dec_replay`` rises meet
flush near replayed groups                     replayed groups sampled at E0, E0+1 and E0+2. After each,
                                               the buffer must present exactly 8 groups while credits
                                               are held, and ``STATUS[3]`` must read 1 once a sweep has
                                               retired and every pool tag has been released.
============================= ================ =========================================================

The bench's renamer already let the flush win. Its map is the model's own,
rebuilt from its rename history at every flush (``squash_after`` in
``lrb_model.sv``), and a strobed exit map is only compared, never loaded
(``exit_strobe``). The new check asserts that. The renamer also returned the
credit of every presented group, flush or not, and released the tags of
dropped groups through the same rebuild, but no run checked the buffer's own
credit count or the pool after such flushes.

Each check was seen to fail. On ``6823212``'s RTL the ``flush`` run fails at
the new case and at nothing before it::

   MISMATCH cycle 5295 (6620000): flush at a session end, P = 2, flush 5 cycles after the rise: STATUS live records 1, expected 0

With the bound lowered by one (``most`` of 8, 7 and 6) the wait-state check
still passes, because the counts are exactly 5 plus the extra ones. Lowered by
two it fails at every edge::

   MISMATCH cycle 665 (833000): read of TAGWAIT with its address phase at H1 after hresetn: 8 wait states, the interface gives 5 to 7

On release 1.5's RTL (``29cc01d``) the transfers at H1 and H2 report 0 wait
states and fail the lower bound. A bench whose renamer loads the strobed map
at the flush fails the map check::

   MISMATCH cycle 6126 (7658000): flush in the cycle of a restore strobe: the renamer's map is not the one rebuilt to the start of session 0

A sequencer that sets its credit count back to 8 when the session stops
(``credits <= stop ? 8 : ...``, not committed) fails the credit check, and no
earlier part of the ``flush`` run notices it::

   MISMATCH cycle 6619 (8275000): group presented with no credit (valid ff)
   MISMATCH cycle 6646 (8309000): flush 3 cycles into replay: -2 credits left unused while groups waited

On ``1bbbcb7``'s RTL the checks pass and print::

   flush at a session end, P = 2: 2 ends met without a kill, 0 with a kill
   flush near replayed groups: groups sampled at E0 4, at E0+1 5, at E0+2 5
   read of TAGWAIT with its address phase at H1 after hresetn: 8 wait states, at most 9
   read of TAGWAIT with its address phase at H2 after hresetn: 7 wait states, at most 8
   read of TAGWAIT with its address phase at H3 after hresetn: 6 wait states, at most 7
   flush in the cycle of a restore strobe, kill of session 0: the strobed map differs from the rebuilt one in 6 registers

The writes print the same counts as the reads. The runs grow as follows:

=================== ================ ================
Run                 ``1bbbcb7``      With the checks
=================== ================ ================
``flush``           4,772            7,696
``mispredict``      6,104            6,396
``resets``          6,549            6,661
=================== ================ ================

The sign-off command counted 17.8 s of simulation for the twelve runs, under
their 40 s. ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 3`` ran on both levels side by side and
passed every group:

============================== ================== ================== ================== ==================
Figure                         Top, ``1bbbcb7``   Top, with checks   Lane, ``1bbbcb7``  Lane, with checks
============================== ================== ================== ================== ==================
bench                          pass               pass (16 items)    pass               pass (11 items)
lines covered                  98.78%             98.78% (1,053 of   100%               100% (201 of 201)
                                                  1,066)
branches covered               98.00%             98.01% (444 of     100%               100% (73 of 73)
                                                  453)
mutants, all                   93.3%              93.3% (28 of 30)   100%               100% (30 of 30)
mutants, control               85%                85% (17 of 20)     90%                90% (18 of 20)
============================== ================== ================== ================== ==================

The survivors are the ones listed above for release 1.6. The
``flush_end_unnamed`` case is no longer a listed miss, since the ``flush``
run now holds it. The strict run ``exit_map_hold``, which is not one of the
twelve, failed on ``1bbbcb7`` with 16 mismatches and now fails with 17,
because the new case moves the exit map without a strobe, which the interface
allows after a flush. The pool half of the last check was seen to fail on an
allocator that ignores release slot 0 (not committed), with the new case run
alone in a copy of the bench::

   MISMATCH cycle 459 (575000): STATUS pool idle still 0 207 cycles after every pool tag was released

In the whole ``flush`` run the model's allocation check meets that fault
first. An allocator that frees a tag twice was not tried. Gate-level runs and
the random regression were not run for these checks.

Retire training on every predictor entry
----------------------------------------

The top's mutant draw at seed 7 (``signoff run signoff/lrb_top.toml --only
lock,design,bench,mutants --seed 7``) left no. 100 alive: ``confidence !=
2'd3`` stuck at 0 in entry 7's retire update (``lrb_predictor.sv`` line 147),
so a retire never raises entry 7's confidence. The specification's Exit
predictor section says that a retire of a session that was never restored adds
one to the confidence. The retire-training check of the ``mispredict`` run
used loops 4D and 4E only, and only 4D's training decided its verdict, so only
entry 13 was held to the rule.

The check now gives every entry a loop of its own, 70 to 7F (tag 7, which no
earlier check of the run uses). Two decode runs under ``THRESHOLD`` 1 bring
each to confidence 1. The loops are then captured in pairs, entries ``i`` and
15 - ``i``, whose indices differ in every bit, with the 60-cycle retire lag
that keeps the older record live until the younger loop has been captured.
Under ``THRESHOLD`` 2 every loop must be captured again, which only its own
retire allows. The bench fails where a pair is not captured twice in either
round, so the check can't pass without having run. It prints::

   retire training: 16 of 16 entries captured under THRESHOLD 2 after one retire

The first version failed its own count in the last round::

   MISMATCH cycle 5540 (6926000): retire training: loops 72 and 7d, whose sessions retired, were not both captured under THRESHOLD 2

The sweep loops of the table-reload check leave 64 contiguous pool tags held
in the map. The session of 7D found no free range for ``TAGWAIT`` cycles,
ended in a tag stop before iteration 1 (``tag stops 1, early stops 1``), and
its loop was captured a second time. The model agreed with the design there.
A sweep at the start of the check now moves every register back onto the
renamer's own tags, and the run has no tag stop.

In copies of the RTL with the retire increment stuck at 0 in one entry, the
``mispredict`` run alone in the project's simulator gives:

======================== ================================ ================================
Entry stuck              Bench before (``3ce9722``)       With the new check (``8ee7bbb``)
======================== ================================ ================================
13                       fails at cycle 3757              fails at cycle 5422
0 to 12, 14, 15          passes                           fails, cycles 5167 to 5958
======================== ================================ ================================

Every failure is ``dec_continue where the captured loop should have started
replay``, entry 7's at cycle 5915. A copy in which ``retire_hit[1]`` is stuck
at 1 in the session's retire select (no. 94 of the default draw, the mutant
the check was first written for) fails at cycle 5167, in the new last round. A
bench with one decode round instead of two fails both counts for every pair::

   MISMATCH cycle 3803 (4755000): retire training: loops 70 and 7f were not both captured under THRESHOLD 1

The ``mispredict`` run grows from 6,396 to 8,576 cycles and from 65 to 94
captures, with 46 restores as before. The other eleven runs print the same
lines as before, byte for byte apart from the simulator's own timing and the
source line of ``$finish``. ``random`` seeds 1 and 3 also give identical logs
in the project's simulator. Run times, with both benches run side by side by
the sign-off command (``--only design,bench``) and three times each in the
project's simulator:

================================== ================ ================
Figure                             ``3ce9722``      ``8ee7bbb``
================================== ================ ================
``mispredict``, sign-off command   0.527 s          0.629 s
``mispredict``, project's          0.54 to 0.57 s   0.69 to 0.73 s
simulator
Twelve runs, sign-off command      19.2 s           17.6 s
================================== ================ ================

The twelve runs stay well under their 40 s, and the spread of the totals comes
from the machine's load.

The draw at seed 7 ran at ``8ee7bbb`` and, without the ``lock`` group, in a
copy of ``3ce9722``. No. 100 is now caught by the ``mispredict`` run, and the
other survivors are the same five (all: nos. 0, 15 and 24, control: nos. 93
and 109):

============================== ================== ==================
Seed 7, top                    ``3ce9722``        ``8ee7bbb``
============================== ================== ==================
mutants, all                   90% (27 of 30)     90% (27 of 30)
mutants, control               85% (17 of 20)     90% (18 of 20)
no. 100                        survived           caught
============================== ================== ==================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 3`` ran on both levels side by side at ``8ee7bbb`` and passed every group.
No figure moved:

============================== ================== ==================
Figure                         Top                Lane
============================== ================== ==================
bench                          pass (16 items)    pass (11 items)
lines covered                  98.78% (1,053 of   100% (201 of 201)
                               1,066)
branches covered               98.01% (444 of     100% (73 of 73)
                               453)
mutants, all                   93.3% (28 of 30)   100% (30 of 30)
mutants, control               85% (17 of 20)     90% (18 of 20)
============================== ================== ==================

The default draws keep the survivors listed for release 1.6, and the top's
no. 94 is caught by the ``mispredict`` run as before. Gate-level runs, the
random regression and the draws at other seeds were not run for this check.
