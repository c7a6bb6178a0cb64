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
``registers`` and ``random`` seeds 1 to 4 fail, each at its first restore
whose next cycle carries another session on the junk. The first line of the
``mispredict`` run::

    MISMATCH cycle 109 (136000): restored exit map of session 2 iteration 4, expected session 0 iteration 4

The ``workload``, ``credits`` and ``resets`` runs have no restore, and pass.

The same bench also fails on the fault's twin in the next line
(``exit_iteration <= restore_iteration[2]``), in the same nine runs, for
example ``mispredict``: "restored exit map of session 0 iteration 3976,
expected session 0 iteration 4". That twin is a probe, not a planted fault.

What was not run
----------------

* No fault was planted in the flush or retire fields, so their junk is
  seen only to pass on the plain RTL, not to catch anything.
* The whole sign-off, the CI target and the random regression on this bench
  have records of their own (the README names them).
