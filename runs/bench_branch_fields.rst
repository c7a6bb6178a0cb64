Branch unit fields between strobes
==================================

A one-line fault in ``lrb_control`` passed every run of the bench at
``86f6738`` (release 1.6's bench with the all-entries retire training). The
exit map register took the restored session from ``restore_session[2]``
instead of ``restore_session[3]``::

    rtl/lrb_control.sv, in the exit map register
    old: exit_session <= restore_session[3];
    new: exit_session <= restore_session[2];

``restore_session[1]`` loads the east-edge register's ``bru_session`` in every
cycle, so stage 2 at the restore's fourth edge holds the session field of the
cycle after the resolution. The bench drove ``bru_session`` and
``bru_iteration`` only with ``bru_valid`` and held them until the next
resolution, so both stages held the same value and the wrong one was never
seen at ``ren_exit_session``. The interface did not say in which cycles the
buffer reads the branch unit's fields. A core whose fields come from a result
bus that other branches share would have received restored exit maps naming
the wrong session.

The design is unchanged. The fault is a test input, not a fix.

What changed
------------

* Interface (East edge, branch unit): the buffer reads ``bru_session``,
  ``bru_iteration``, ``bru_exit`` and ``bru_tag`` only with ``bru_valid``,
  ``bru_flush_kill`` only with ``bru_flush_valid``, ``bru_flush_session`` only
  with both ``bru_flush_valid`` and ``bru_flush_kill``, and
  ``bru_retire_session`` only with ``bru_retire_valid``. In other cycles the
  core may drive any value. The integration notes give the branch unit that
  freedom; review row R61 holds the finding.
* Bench (``f6ac013``): ``branch_drive`` in ``tb/lrb_tb.sv`` drives junk on
  every one of those fields in each cycle in which it does not strobe them,
  from a hash of the cycle and ``+seed`` that draws nothing from the bench's
  random streams, so the rest of each run's stimulus is unchanged. A flush
  without a kill keeps junk on ``bru_flush_session``. The junk runs in all
  twelve runs, the ``workload`` included, since a branch unit's fields move
  between resolutions as the map bus moves between beats.
* Sign-off (``2e6811a``): ``signoff/lrb_top.toml`` plants the fault as a
  ``[[fault]]`` (``tests/cases/fault_exit_session_stage.patch``) that must
  fail the ``mispredict`` run, and ``make ci`` runs the top's ``faults`` group
  with its bench, coverage and mutants.

Runs
----

Each run was ``signoff run signoff/lrb_top.toml --only ...`` (or the lane's)
with ``-j 4`` and its own ``--out``, from the commit named, the fault runs in
a copy of that commit with the patch applied.

==================================== ========================= ====================================================
Bench and RTL                        Groups                    Result
==================================== ========================= ====================================================
``86f6738``, plain RTL               lock, design, bench       bench 16 of 16 items passed
``86f6738``, with the fault          design, bench             bench 16 of 16 items passed: the fault passes
``f6ac013``, plain RTL, top          lock, design, bench       bench 16 of 16 items passed
``f6ac013``, plain RTL, lane         lock, design, bench       bench 11 of 11 items passed
``f6ac013``, with the fault          design, bench             bench 7 of 16 items passed: 9 of 12 runs fail
``2e6811a``                          lock, design, bench,      faults 1 of 1 items passed (97 s): the ``mispredict``
                                     faults                    run fails on the planted copy
``86f6738``'s bench, fault entry     design, bench, faults     faults 0 of 1 items passed: "no item of
                                                               bench:run/test=mispredict went from pass to fail"
==================================== ========================= ====================================================

On the fault, the runs ``bodies``, ``mispredict``, ``tags``, ``flush``,
``registers`` and ``random`` seeds 1 to 4 fail, each at a restore whose next
cycle carried another session on the junk. The first line of the
``mispredict`` run::

    MISMATCH cycle 109 (136000): restored exit map of session 2 iteration 4, expected session 0 iteration 4

The ``workload``, ``credits`` and ``resets`` runs pass on it.

The same bench also fails on the fault's twin in the next line
(``exit_iteration <= restore_iteration[2]``), in the same nine runs, for
example ``mispredict``: "restored exit map of session 0 iteration 3976,
expected session 0 iteration 4". That twin is a probe, not a planted fault.

Whole sign-off on a clean checkout
----------------------------------

A new clone of ``2e6811a`` with an empty build folder, the lock copied in
(limits unchanged, the clone left clean), then ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (rc 0, 99.6 minutes beside CI and the
regression), then ``signoff run --release`` on each level side by side with
``make handoff``. Both final DEFs equal release 1.6's byte for byte (sha256
``9455da264314...`` at the top, ``7914c0e8dd0e...`` in the lane).

* ``lrb_lane``: ``SIGNOFF PASS``, 28 passed; power 3.517 mW, IR 0.370% and
  0.392%, coverage 100% and 100%, mutants 100% and 90%, as in 1.6.
* ``lrb_top``: ``SIGNOFF OPEN``, 29 passed (``faults`` among them, 1 of 1);
  open only electrical's port-buffer item, the 'tool:' row of
  ``signoff/pending``. Setup and hold are 1.6's (func938 +13.7 ps, func
  +147.7 ps, shift +263.8 ps, hold +7.2 ps at FF). Coverage 98.78% of lines
  and 98.01% of branches; mutants 93.3% of all and 80% of control ones.
  Power 34.139 mW against the 41.26 mW goal; IR 1.388% on VDD (9.71 mV) and
  1.354% on VSS (9.48 mV) against the 1.5% share.
* Project scripts (``make checks``): 10 of 10.
* ``--record`` rewrote one figure of ``runs/signoff.csv``, the top's power,
  from 33.5812 to 34.1389 mW (1.7%).
* The runs table gives these two rows no overflow figure: the layouts are
  1.6's, whose rows have it.

Release runs of the same build, side by side with each other and with
``make handoff``, each with its own ``--out``:

* ``lrb_lane``: ``SIGNOFF PASS``, 29 passed, record 17 of 17, 1,868 s.
* ``lrb_top``: ``SIGNOFF FAIL``, 30 passed, failed only electrical on the
  port-buffer item, which a release admits no pending row for; record 18 of
  18, faults 1 of 1, mutants 93.3% and 80% with the same survivors, goals 4
  of 4; 4,220 s.

Power and IR with the fields moving
-----------------------------------

The junk in the ``workload`` run changes only the branch unit's inputs, so
the lanes keep their 3.517 mW. The top's own cells rise from 5.445 to
6.003 mW, and the strip from 33.581 to 34.139 mW. To tell the cause, the
power and IR groups ran once more on the clean run's build with the bench of
``86f6738`` (``--only power,ir``): they gave 33.581 mW and 0.89% and 0.84%,
1.6's figures. Of the 0.558 mW, 0.370 mW sits in 200 cells, nearly all large
repeaters (``load_slew*``, ``rebuffer*``, ``BUFx12f`` to ``BUFx24``) from
x = 329 to 612 um, which carry the branch fields from the east pins to the
east-edge registers between ``u_lane5`` and ``u_lane6`` (x about 477 um) and
on to the control logic in the top region; ``u_control`` adds 0.043 mW and
``u_east_edge`` 0.020 mW. The top's worst IR point moves with them, from
``clkbuf_2_0__f_clk`` between ``u_lane2`` and ``u_lane3`` to
``clkbuf_6_5__f_clk`` at (476.9, 53.7) um on VDD and (476.9, 53.5) um on VSS,
next to ``u_east_edge.e0_exit``. The drop there rises by far more than the
strip's power does, since the added current is drawn in and around that one
channel. The top stays inside
its 1.5% share at the peak, with 0.11 points left on VDD.

``make handoff`` in the clean run (rc 0, 1,884 s, 46 files) scaled both
levels' runs by 1.25 for the strip: VDD 1.735% (12.14 mV) and VSS 1.693%
(11.85 mV), both at ``clkbuf_6_5__f_clk`` and both the top's alone, against
the specification's 3% (1.6's clean run: 1.113% and 1.056%). The top's share
at 1.25 times is 1.875%, and the lane reads 0.462% and 0.490% against its
1.125%. The worst points of both levels simply added give 2.197% and 2.183%.
The strip's maps in ``doc/images`` come from this hand-off.

CI and the regression
---------------------

* ``.ci/run`` on a new clone of ``2e6811a``, with an empty ``HOME`` and
  ``SIGNOFF_JOBS=3``: rc 0 in 2,166 s. The top's function run passed lock,
  design, bench (16 of 16), coverage, mutants (93.3% and 80%) and faults
  (1 of 1); the lane's passed lock, design, bench (11 of 11), coverage and
  mutants (100% and 90%).
* ``.ci/run`` again on a new clone of ``cf8f79b`` (documents and
  ``runs/signoff.csv`` after ``2e6811a``), the same way: rc 0 in 2,034 s,
  with the same verdicts and rates (top faults 1 of 1, mutants 93.3% and
  80%).
* ``make regression REGRESSION_THREADS=4`` on the bench of ``f6ac013``
  (working tree of ``720c22a``, whose RTL and bench are ``2e6811a``'s):
  Verilator 1,000 of 1,000 seeds pass (3,155 s wall), the project's
  simulator 200 of 200 (340 s).

Mutants
-------

The default draw of the top left the control mutants 92, 97, 101 and 108, so
16 of 20 (80%) were caught, in the clean run and in CI alike. Release 1.6's
clean run caught 17 of 20, with 92, 97 and 108 as its survivors. No. 101 is
``u_lane6.u_map.beat_select[7]`` stuck at 1 as the condition that marks
``table_written`` entries 56 to 63. Its proof ended undecided here (an empty
proof log after its time). With the draw's mutated netlist, the bench of
``86f6738`` passes all twelve runs on it, as the new bench does, so the new
bench lost no kill. How 1.6's run disposed of it is not recorded, and was
not found. The lane's draw is unchanged (100% and 90%, survivors 96 and
108), and so are the coverage figures of both levels.

What was not run
----------------

* No fault was planted in the flush or retire fields, so their junk is
  seen only to pass on the plain RTL, not to catch anything.
* The mutant draws at seeds 7 and 11 were not run on this bench.
* No new DRC sample beyond the sign-off's own was drawn; the layouts are
  1.6's.
