Random regression of release 1.4
================================

The top bench's ``random`` run was listed as failing at seed 1 in the
project's simulator, and an earlier probe saw 16 of 220 seeds fail in
Verilator on release 1.3. Before the bench changes for release 1.5 we ran the
run over a fixed seed range in both simulators on release 1.4's RTL and bench
as they stand (``25d78ae``, unchanged at ``db062d9``), traced every failing
seed to its first divergent cycle and put each in one class by the interface
and the specification as written.

Commands
--------

``make regression`` runs both halves. Each half writes one log a seed, a
table of every seed and a summary with the failing seeds and the first failing
line of each into ``build/regression/<simulator>``, and fails if any seed fails
or ends without a verdict:

.. code-block:: text

   make regression-verilator   # seeds 1 to 1,000, the sign-off command's build, +verilator+seed+1
   make regression-simulator   # seeds 1 to 200, the project's simulator with its own seed at 1
   make regression-test        # a bad bench in tests/cases: seed 2 fails, 3 has no verdict, 4 hangs

Every run is ``+test=random +seed=N +period_ns=1.25`` with the bench and RTL
file lists of the top's design description, four seeds side by side.
``make regression-test`` failed both halves on the bad bench, listing exactly
seeds 2 to 4 (a mismatch, no verdict, a time-out after 20 s), and passed seed 1.

============= ======== ================= ============== =========== =========
Simulator     Seeds    Wall time         Run time       Seeds that  Share
                       (build)           (all seeds)    fail
============= ======== ================= ============== =========== =========
Verilator     1-1,000  1,243 s (344 s)   3,589 s        107         10.7%
Project's     1-200    140 s (none)      558 s          22          11.0%
============= ======== ================= ============== =========== =========

No seed hung or ended without a verdict. A seed takes 2.3 to 5.3 s.

Tracing
-------

Each seed ran again with ``+verbose``, which makes the model print its
capture starts and flushes, and with a second top module beside the bench
(``tests/cases/regression_trace.sv``). That module prints at each rising edge
where a flush or a start decision is seen the top's own view: the registered
flush, ``decide``, ``accept_start``, ``deny_start``, the held records, the age
rows and ``flush_kill``. Neither changes the stimulus. The first failing line
of every failing seed was the same with and without them in both simulators.
``flow/common/regression_signature.py`` then reads every traced log for the
two conditions below and compares them with each seed's verdict:

.. code-block:: text

   python3 flow/common/regression.py --design <description with the trace top> --root . \
     --cells build/checks/cells/asap7_cells.v --name trace --first 1 --last 1000 --threads 4 \
     --out build/trace/verilator --run "<bench built without --top-module> +verilator+seed+1 {plusargs} +verbose"
   python3 flow/common/regression_signature.py build/trace/verilator/logs \
     --results build/regression/verilator/results.tsv

A cycle number below is the bench's count of rising edges, read at the
following falling edge, as the model prints it. A ``DUT`` line gives the
values just before the rising edge that ends the printed cycle. The trace
module prints four age rows, and with three records the fourth is outside the
array (``xxx`` in the project's simulator, any value in Verilator).

Causes
------

Every failing seed has one of two conditions at a flush in the cycle after a
capture start, and many have both.

===== =========================================================== ======== ===========
Cause Condition                                                   Class    Failing
                                                                           seeds
===== =========================================================== ======== ===========
1     a one-group body meets a flush at its start decision, and   model    96 and 21
      the model counts a capture and an abort
2     the flush kills the record whose start it denies, and the   bench    48 and 7
      top frees a live record through that record's age row
===== =========================================================== ======== ===========

The failing seeds are given as Verilator's and then the project's simulator's,
with 37 and 6 seeds counted under both causes.

Cause 1: the model counts a one-group start that a flush denies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A loop whose body fits one group (start and end marks in the same group) has
its loop start group taken at edge ``c+1``, and the core drives a flush in
cycle ``c+1``, so the flush is sampled at edge ``c+2``, the edge at which the
start is decided. The specification's *Capture* section lists the conditions
of a capture start, the last being that "no flush is sampled at the same
edge", and says that "the record is taken at capture start and ``CAPTURES``
counts up". The interface's table of requests that meet gives the same case:
"``bru_flush_valid`` in the cycle a capture starts: the flush wins and the
capture does not start". So neither ``CAPTURES`` nor ``ABORTS`` counts, and no
record is taken. The RTL denies the start and counts neither. The model takes
the record and counts the capture when the group is taken, and its stop rule
takes the start back only while it is still in ``CAPTURE``. A one-group body
has already moved to ``START`` with its only group, so the model counts an
abort as well and leaves the capture counted. The episode's counter check then
reads ``CAPTURES`` one short. The class is **model**.

Seed 108 in the project's simulator (a body of five, loop ``15``):

.. code-block:: text

   model 389: train valid 1f end 1 run 1 loop 15 count 1
   model 389: capture of loop 15 starts in record 0
   model 390: flush, kill 1 session 0, state 2, live 1
   DUT 391 flush 1 kill 1 session 0 decide 1 accept 0 deny 1 phase 0 held 000 ... count_capture 0 count_abort 0
   MISMATCH cycle 1041 (1303000): random episode 0: CAPTURES 3, expected 4
   MISMATCH cycle 1057 (1323000): random episode 0: ABORTS 0, expected 1

The first divergent cycle is the decision edge after cycle 390: the top
denies with the flush, while the model holds a capture and an abort. Seed 10
in Verilator is the same case with a body of two (cycles 19063 and 19064,
``CAPTURES 235, expected 236`` at cycle 20431).

Cause 2: a kill that names a record whose start the same flush denies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench picks the session for a killing flush from the model's live
records, and where the model's oldest live record with no closing branch is
older than the one named, or no record is named, the flush task kills that one
instead. Both can name the record whose capture the model has just started. The interface describes ``bru_flush_session`` as "with
``bru_flush_kill``: the oldest session with no surviving closing branch", and
the core knows a session only by the loop fields of its replayed micro-ops
(``bru_session``, "the branch's session (from its loop field)", and in the
replayed form of the loop field, bits 89 to 88, "session (2 bits)"). A record whose capture
the same flush denies never became a session, and no micro-op of it was ever
replayed, so no core can name it. The stimulus is outside the interface, and
the class is **bench**.

The RTL's answer to this kill is outside the interface too. The named record
is free, but ``flush_kill`` still follows its age row, which is left from the
time the record was last held, and frees every record that row marks as
younger. Seed 18 in the project's simulator (a body of more than one group,
loop ``7a``):

.. code-block:: text

   model 16444: capture of loop 7a starts in record 1
   model 16445: flush, kill 1 session 1, state 1, live 3
   model 16445: capture in record 1 never starts
   DUT 16446 flush 1 kill 1 session 1 decide 1 accept 0 deny 1 phase 0 held 001 older 000,001,000,xxx flush_kill 011
   DUT 16447 flush 0 kill 0 session 1 decide 0 accept 0 deny 0 phase 0 held 000 older 000,001,000,xxx flush_kill 000
   model 16453: capture of loop 7a starts in record 1
   DUT 16456 ... held 001 ... count_capture 1
   model 16457: session 0 retires
   DUT 16459 ... held 000 ...
   MISMATCH cycle 16493 (20616000): replayed slot 0, body 0, iteration 1: micro-op 80019d3a74f06f77d837b88, expected 90019d3a74f06f77d837b88

The first divergent cycle is the decision edge after cycle 16445: record 1's
row ``older[1]`` is ``001``, so the top frees the live record 0 with it, while
the model keeps record 0. The next capture takes record 0 in the top and
record 1 in the model. The bench then retires session 0, which frees the new
capture's record in the top, and every replayed micro-op carries session 0
where the model expects session 1 (bit 88).

A lost record is not seen by every later check. Where the model retires the
lost record before another capture needs it, the seed passes, as seeds 42,
115, 198 and 199 in the project's simulator did. Where the flush names the
denied record but its age row marks no live record, nothing diverges; the
signature script lists those kills but counts them as no cause.

Both causes in one seed
~~~~~~~~~~~~~~~~~~~~~~~

Where a one-group body meets the flush, the flush task's oldest live record
with no closing branch is usually that body's own record, so most cause 1
flushes also kill the denied record. Where its age row marked a live record,
the top freed that record too, and the seed fails for both causes. In such a
seed, whichever check reads its effect first gives the first failing line:
the counters (cause 1) in 28 of Verilator's 37 and in all 6 of the project's
simulator, a replayed micro-op's session field or an exit map's session
(cause 2) in the other 9. Seed 396 in Verilator is one flush with both
(cycle 13440: record 1's start denied, record 0 freed through ``older[1]``,
the next capture in record 0 against the model's record 1, and
``exit map of session 0, expected 1`` at cycle 13482). Fixing one cause alone
leaves these seeds failing.

Seeds by cause
--------------

=========== =============== ============================================================================
Simulator   Cause           Seeds
=========== =============== ============================================================================
Verilator   1               13 28 38 39 63 92 93 96 102 104 129 145 149 156 166 208 221 261 288 336 379
                            386 405 406 416 495 496 511 516 522 555 564 569 609 611 618 633 639 663 690
                            696 697 759 783 785 811 815 853 891 894 897 913 931 938 941 943 965 970 985
                            (59, every one first failing on ``CAPTURES``)
Verilator   1 and 2         10 60 140 154 158 200 235 270 305 311 333 370 396 427 454 508 540 547 578 589
                            592 629 640 679 721 734 774 782 804 839 844 858 867 871 955 956 999 (37,
                            first failing on a replayed micro-op in 270 305 333 370 721 844 955 999 and
                            on an exit map in 396)
Verilator   2               124 213 408 446 450 480 493 527 658 725 879 (11, every one first failing on
                            a replayed micro-op's session field)
Project's   1               25 64 80 99 101 108 109 114 126 141 147 150 163 166 186 (15)
Project's   1 and 2         1 9 21 85 91 164 (6, every one first failing on ``CAPTURES``)
Project's   2               18
=========== =============== ============================================================================

Cause 2 also appears in passing seeds, where the model retired the lost
record before anything read it: 33 in Verilator (20 57 77 107 177 183 214 238
245 295 302 340 439 441 444 451 469 472 491 525 545 570 602 682 686 737 745 764
826 880 925 953 961) and 4 in the project's simulator (42 115 198 199). No
passing seed has a cause 1 flush, and every failing seed in both simulators
has at least one of the two conditions. No seed needed a trace beyond the two
signatures, and no RTL cause was found.

Outcome
-------

No RTL cause was found, so the RTL needs no change in metal for the random
regression. Cause 1 is fixed in the model, by the specification's capture
rule, and cause 2 in the bench's flush stimulus, which must name only
sessions whose replay has started. The top's answer to a kill that names a
free record (its stale age row frees younger live records) is behaviour
outside the interface. It belongs in the integration notes, and a guard on
the held bit waits for a release in the base layers. Until both fixes are in
the bench, the pending row ``bench_random_capture_stop`` stays.

The two simulators gave every seed a different stimulus here, because the
bench drew from each simulator's own generator, so a seed number names
different runs in the two tables above. Both conditions were found in both
simulators all the same.

What was not traced
-------------------

Seeds 108 and 18 in the project's simulator and seeds 10 and 396 in
Verilator were traced by hand, cycle by cycle, from the flush to the first
failing line.
Every other seed was assigned by the signature alone, which finds the
condition at its flush and reads the top's answer at the decision edge, but
does not follow the seed to its failing line. For the cause 2 seeds that fail
on a replayed micro-op we did not check that the session field is the only
field that differs. Restores that meet a capture start were not searched for,
since the model's stop rule is shared with flushes and no seed's failure
pointed there. Seeds beyond 1,000 in Verilator and beyond 200 in the project's
simulator were not run.

The corrected bench
-------------------

After this record was committed the bench changed in four commits, each for
one finding. Nothing in the RTL changed.

==================================================== ===============================================
Change                                               Finding it answers
==================================================== ===============================================
Stimulus from the bench's own generator (splitmix64) The two simulators gave one seed different
with one stream for each process that draws (the     stimulus, and the environment's draws did not
main run, the falling-edge environment, the random   follow ``+seed`` (the run record on seed 1 in
flushes and the register reads), each seeded from    the project's simulator)
``+seed``. Draws that one call made in an argument
order the language leaves free are taken one
statement each.
The environment and the AHB master act on copies     The race between ``run_program``'s write of
of the clocks that fall later in the same time       ``decoder_mode`` and the decoder process at one
step, so that a test's writes at a falling edge      falling edge (same record). Flush and AHB
reach them at that edge, and the random episode      requests had the same race.
ends its traffic after the edge.
The model's stop rule takes back a start that is     Cause 1 (model)
still undecided in ``START`` as well as in
``CAPTURE``, and the ``flush`` run gains a directed
one-group body with a flush at its start decision,
followed by a counter check.
A killing flush names only a session whose replay    Cause 2 (bench)
has started, picked in the cycle that drives it,
and the flush task's oldest session with no closing
branch skips a record in capture or session start.
Every flush that kills checks that its record is
such a session.
==================================================== ===============================================

The ``resets`` run still draws its wait before the overlapping resets from
each simulator's own generator, since that run is not part of this change, so
it is the one run that differs between the simulators (2,314 cycles in
Verilator and 2,412 in the project's simulator). Every other run now gives the
same cycle count in both.

Each cause's check fails without its fix. On release 1.4's bench with only
the two checks added, the ``flush`` run in the project's simulator fails on
both: ``flush kills record 0, which is no session that a core can name (live
1, state 1, record 0)`` from cycle 59, and ``flush at the start decision of a
one-group body: CAPTURES 10, expected 11``. On the corrected bench with the
model's old stop rule put back, the ``flush`` run fails with the same counter
lines, and with the old choice of the oldest session with no closing branch it
fails on the kill check from cycle 59. The corrected bench passes both.
These probes ran in the project's simulator only.

Regression on the corrected bench
---------------------------------

The same two targets ran again on ``439a4df`` (release 1.4's RTL, the
corrected bench), over the same seed ranges.

============= ======== ================ ================ ================= ===============
Simulator     Seeds    Failing, 1.4     Failing,         Wall time (build) Run time,
                       bench            corrected bench  corrected bench   corrected bench
============= ======== ================ ================ ================= ===============
Verilator     1-1,000  107              0                1,413 s (353 s)   4,233 s
Project's     1-200    22               0                142 s             566 s
============= ======== ================ ================ ================= ===============

No seed failed, hung or ended without a verdict, so there was nothing new to
trace. For seeds 1 to 200, the two simulators now print the same counter line
and the same ``FIGURE cycles`` for every seed (for seed 1: ``captures 1079,
aborts 150, sessions 929, restores 301``, 71,398 cycles), so a seed is one
stimulus in both. The Verilator regression shared the machine with a mutant
run for part of its time, so its run time is an upper bound. A seed now takes
up to 6.6 s, against 5.3 s before.

Time of the checks
------------------

The twelve runs of the top's design description, run one after another in the
sign-off command's Verilator build (``+verilator+seed+1``), took:

============================ ============================ ============================
Run                          1.4 bench: cycles, seconds   Corrected bench: cycles,
                                                          seconds
============================ ============================ ============================
``workload``                 1,048, 0.07                  1,042, 0.08
``bodies``                   7,820, 0.49                  7,812, 0.56
``mispredict``               4,968, 0.31                  4,964, 0.36
``tags``                     15,012, 0.94                 15,010, 1.06
``flush``                    1,850, 0.12                  1,968, 0.14
``credits``                  674, 0.05                    672, 0.05
``registers``                4,754, 0.38                  4,744, 0.44
``resets``                   2,472, 0.15                  2,314, 0.16
``random`` seeds 1 to 4      208,534, 12.93               226,202, 15.94
All twelve                   15.4 s                       18.8 s
============================ ============================ ============================

The directed check of cause 1 adds 118 cycles to ``flush`` (about 0.02 s),
and the kill check costs one comparison a flush. Most of the 3.4 s comes from
the new draws of the four random seeds (17,668 more cycles) and from the late
clock copies, which cost about 13% more time a cycle in the directed runs.
All twelve runs stay under the 40 s that the sign-off command allows them
together. In CI the bench, coverage and mutant checks repeat these runs, so
they grow by about the same fifth. On the corrected bench the top's bench
check took 75 s, its coverage 118 s and its mutant check 812 s with four jobs,
beside the Verilator regression. We have no like-for-like CI time of 1.4's
bench, since its checks ran here only beside other jobs.

Bench checks, coverage and mutants
----------------------------------

The sign-off command's function checks ran on the corrected bench
(``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
at ``439a4df``) and, for comparison, on release 1.4's bench in a copy of
``36306a7`` (the same without ``lock``, which needs the project's own place).

============================== ================== ================== ================== ==================
Figure                         Top, 1.4 bench     Top, corrected     Lane, 1.4 bench    Lane, corrected
============================== ================== ================== ================== ==================
bench, all runs                pass (16 items)    pass (16 items)    pass (11 items)    pass (11 items)
lines, branches covered        98.76%, 97.96%     98.76%, 97.96%     100%, 100%         100%, 100%
mutants, default draw          93.3%, 85%         93.3%, 85%         100%, 90%          100%, 90%
============================== ================== ================== ================== ==================

Mutants are given as all and control. In the default draw every mutant has
the same verdict on both benches at both levels (at the top 44 caught, 5
survived, 3 equivalent, 2 set aside, 1 hung; at the lane 48 caught and 2
survived), so every mutant that 1.4's bench killed there is still killed.

At seed 7 (``--only lock,design,bench,mutants --seed 7``) the top's draw is
not the same on both benches. Release 1.4's bench catches 45 of its mutants
and the corrected bench 43, with all 26 of 30 and 17 of 20 control against
27 and 18, so the corrected bench passes the bars but falls below 1.4's
rates. Two mutants that 1.4's bench killed now survive:

* No. 109 (control), ``core_ready_sync`` inverted in the ``HANDSHAKE`` branch
  of ``ahb_hreadyout``'s logic in the AHB slave. 1.4's bench killed it only in
  ``random`` seed 1, with ``CAPTURES 435, expected 436``. Run again with
  ``+verbose``, that run has a one-group start flushed at cycle 26186 before
  the mismatch, so the kill was cause 1: the mutant moved the register
  traffic, the racy bench moved its stimulus with it, and the model fault
  failed the run. The mutant's own effect, a data phase held one ``hclk``
  cycle longer, passes the ``registers`` run, whose wait-state check allows
  5 or 6 cycles as the interface does. A check that catches it needs the
  exact count for each phase of the clocks, which the interface does not
  give. It stays a survivor.
* No. 6 (all), ``table_written[17]`` inverted where lane 7's map reads it.
  1.4's bench killed it in ``random`` seed 4 on a replayed source of ``r17``
  in pair mode (``source 0 (r17) tag 266, expected 142``), a real detection.
  The corrected bench's seeds 1 to 4 draw other bodies and never replay such
  a source in lane 7. The loss comes from the new draws, and no directed case
  for it was added.

At seed 11 the top's draw loses two more. Both benches catch 27 of 30 in
all, but in control the corrected bench catches 16 of 20 against 18 (80%
against 90%, with the bar at 70%):

* No. 105, ``replay_restore`` inverted in ``dec_ready``'s logic, which holds
  ``dec_ready`` low one cycle longer where a restore ends a replay. 1.4's bench
  killed it only in ``random`` seed 1 through cause 1 (a one-group start
  flushed at cycle 46189, then ``CAPTURES 594, expected 595``). The decoders
  wait out the redirect's quiet cycles at that point, so no check sees the
  late ``dec_ready``.
* No. 97, ``beat_select[2]`` inverted in lane 6's offset table load. 1.4's
  bench killed it in ``random`` seed 1 on a replayed source (``source 0 (r21)
  tag 152, expected 369``), a real detection that the new draws do not repeat.

=================== ================== ================== ================== ==================
Mutant draw         Top, 1.4 bench     Top, corrected     Lane, 1.4 bench    Lane, corrected
=================== ================== ================== ================== ==================
default             93.3%, 85%         93.3%, 85%         100%, 90%          100%, 90%
seed 7              90%, 90%           86.7%, 85%         90%, 85%           90%, 85%
seed 11             90%, 90%           90%, 80%           90%, 90%           90%, 90%
=================== ================== ================== ================== ==================

The lane's draws at seeds 7 and 11 give every mutant the same verdict on
both benches. So of the mutants that 1.4's bench killed in the six draws,
four survive on the corrected bench, all at the top: nos. 109 and 105, whose
only kill was the model fault of cause 1, and nos. 6 and 97, which 1.4's
random draws reached and the new ones do not. Every draw still passes the
sign-off command's bars, but the top's control rate at seeds 7 and 11 is
below 1.4's, which the plan for this release does not allow. This is left
open. Directed cases for nos. 6 and 97 (a replayed source in lanes 6 and 7
that the mutated table bit misreads) would restore the two real kills.

Not run
-------

The gate-level runs of the bench (``gatesim``) were not run, since no
netlist was built here, and neither was the full ``make signoff``. The
overlap sweep of the ``resets`` run is not part of this change, and that run
drew from each simulator's own generator until the change in the next
section. The checks' failures without
their fixes were shown in the project's simulator only. The pending row
``bench_random_capture_stop`` was removed at ``439a4df``, after seed 1 passed
in both simulators.

Mutants that release 1.4's bench killed
---------------------------------------

Four mutants of the top that 1.4's bench killed survived the corrected bench.
The bench then changed once more (``5ea1882``), and every draw ran again on
the released copy, which is 1.4's RTL and this bench with
``eco/ready_sync.patch`` applied by ``make eco-tree`` (the patch still applies
with exact context).

Cases added
~~~~~~~~~~~

============================== ============================================================ ==============
Check                          What it drives and checks                                    Kills
============================== ============================================================ ==============
Map reads through every lane   In the ``bodies`` run, 64 bodies of four micro-ops (pair     top seed 7
                               rows) and 64 of eight (single rows). Body ``k`` writes       no. 6, top
                               register ``k + 64p/n`` in slot ``p``, and slot ``p`` reads   seed 11 no. 97
                               its own destination and the next slot's, both carried from
                               the previous iteration, and one register that the body
                               leaves alone. Over the 64 bodies every slot, so every lane's
                               map copy, reads every register both ways, and in pair rows
                               lanes 4 to 7 take the carried sources from the offset
                               table. Each body runs twice (train, then capture and
                               replay), and the model checks every replayed source. The
                               counters are checked after each group of 16 bodies.
Wait states of every transfer  The AHB master checks that every OKAY transfer holds         none drawn
                               ``ahb_hreadyout`` low for 5 or 6 ``hclk`` cycles, as the
                               interface's transfer outcomes give it. The first transfer
                               after either reset is left out, since the slave may first
                               settle a handshake from before the reset. Only the
                               pipelined pair was checked before.
============================== ============================================================ ==============

Each case was first seen to fail in the project's simulator on a hand-made
copy of the mutated RTL. With no. 6 (``table_written[17]`` inverted where lane
7's map reads it) the ``bodies`` run fails with ``replayed slot 7 body 3
iteration 2: source 2 (r17) tag 382, expected 86``, and with no. 97
(``beat_select[2]`` inverted in lane 6's offset table load) with ``replayed
slot 6 body 2 iteration 2: source 1 (r16) tag 136, expected 497``. The draws
below then caught both in their own mutated netlists, in ``test=bodies``. The
wait-state check fails on a slave whose handshake ends one cycle late and
whose ``ahb_hreadyout`` rises one cycle after that (``AHB transfer to 04 held
ahb_hreadyout low for 7 cycles, the interface gives 5 or 6`` in the
``registers`` run).

The ``resets`` run now draws its wait before both resets from the bench's own
generator (main stream, default seed 1), so all twelve runs give the same
cycle count in both simulators (6,305 cycles for ``resets``).

Mutants left
~~~~~~~~~~~~

No. 109 (top, seed 7, now at line 126 of the patched slave) inverts
``core_ready_sync`` in ``ahb_hreadyout``'s logic in ``HANDSHAKE``, so
``ahb_hreadyout`` rises one ``hclk`` cycle late after every handshake. The
interface's transfer outcomes say "A well-formed transfer holds
``ahb_hreadyout`` low for 5 or 6 ``hclk`` cycles, depending on the phase
between the clocks, and for 6 or 7 when it follows straight on another
transfer". With the fabric clock 0.8% slow in the ``registers`` run, whose
phase then moves across the core clock, every timed transfer of the design
took 5 cycles at every phase reached, and with the mutant (a hand-made copy in
the project's simulator) every one took 6. That is inside the bound, and the
interface gives no count for a given phase, so the new wait-state check passes
it. The mutant stays a survivor, equivalent in use.

No. 105 (top, seed 11) inverts ``replay_restore`` in ``dec_ready``'s logic, so
``dec_ready`` stays low one cycle longer where a restore ends a replay. The
interface's flush timing says "Every group taken at E0 or E1 is dropped,
``dec_ready`` is low at least from E1 to E3", and the specification's recovery
table says that ``dec_ready`` is low "from E1 to E3, as for a flush", where
the flush table gives at E3 "``dec_ready`` may rise". Neither document gives a
cycle by which it must rise, and no throughput figure covers the cycles after
a restore. The mutant stays a survivor, equivalent in use.

Draws
~~~~~

Each draw ran from the worktree after ``make eco-tree``:

.. code-block:: text

   signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out DIR -j 4
   signoff run signoff/LEVEL.toml --only lock,design,bench,mutants --seed 7 --out DIR -j 4
   signoff run signoff/LEVEL.toml --only lock,design,bench,mutants --seed 11 --out DIR -j 4

============ ================ ================ ================ ================
Draw         Top, 1.4 bench   Top, this bench  Lane, 1.4 bench  Lane, this bench
============ ================ ================ ================ ================
default      93.3%, 85%       93.3%, 85%       100%, 90%        100%, 90%
seed 7       90%, 90%         90%, 85%         90%, 85%         90%, 85%
seed 11      90%, 90%         90%, 85%         90%, 90%         90%, 90%
============ ================ ================ ================ ================

Coverage stays at 1.4's figures: 98.76% of lines and 97.96% of branches at the
top, and 100% of both at the lane. Every group that ran passed at both
levels.

Rates are all and control, with a hung mutant counted as caught, as the
sign-off command counts it. Every mutant's verdict was compared with 1.4's draw
by what it changes, since the patch moves the draw inside ``lrb_ahb_slave``
and ``lrb_sync``. Nos. 6 and 97 are caught again, in ``test=bodies``. At the
top the default draw gives every mutant 1.4's verdict, and at seeds 7 and 11 the only kills of
1.4 still lost are nos. 109 and 105, the two mutants left above, which 1.4's
bench killed only through the model fault of cause 1. They keep the top's
control rate at seeds 7 and 11 at 85%, one mutant below 1.4's 90%. The plan
for this release asks for 1.4's rates, so this stays open, and no check the
documents give can close it. At seed 7, 1.4's survivor no. 14 (the reset of the
ready synchronizer's first stage stuck off, a reset that the patch removes) is
no longer drawn, and no. 15 (the acknowledge synchronizer's first stage reset
to 0 instead of 1) survives in its place. The lane's three draws give every
mutant 1.4's verdict.

Time
~~~~

The twelve runs of the top, one after another in the sign-off command's
Verilator build (``+verilator+seed+1``), took 9.36 s before this change
(``1f3d232`` with the patch) and 9.55 s after it (9.51 s and 9.67 s in a second
pass), on a machine less loaded than for the 18.8 s above. The ``bodies`` run
grew from 7,812 to 16,926 cycles and from 0.28 s to 0.60 s. The ``resets``
run went from 6,227 to 6,305 cycles with its new draw. In the sign-off command the top's bench check took 174 s
beside the lane's checks, and 82 s in the seed 7 run beside the seed 11 run.
The whole seed 7 and seed 11 runs of the top took 1,381 s and 1,388 s with
four jobs each, side by side, and the default run with coverage 1,035 s.

What was not run
~~~~~~~~~~~~~~~~

The gate-level runs and the full ``make signoff`` were not run. The effect of
no. 109 was read from a hand-made copy of the mutated RTL in the project's
simulator, not from the draw's own netlist, and that of no. 105 from the RTL
and the record above, without a simulation of its own. The wait-state check
reached only the phases that the runs' clocks give (the fabric clock at 400 MHz
and 0.8% slow). The project's simulator ran the twelve runs once on the
released copy, before the histogram print used for the wait-state figures was
taken out.
