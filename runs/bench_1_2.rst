Testbench checks for release 1.2
================================

Release 1.2 changes two things that are seen at the top's ports. The exit
fields (``ren_exit_restore``, ``ren_exit_session`` and ``ren_exit_iteration``)
now load only with their strobe, so a flush that meets a restore's last stage
(E4 in the specification's *Recovery* table) no longer leaves them describing a
restore that the renamer never received. ``CTRL`` bit 3 (``PAIR_OFF``, reset 0)
turns the two-iterations-a-cycle schedule off for sessions that start after the
write. We added a check for each to the top testbench, ran them once on release
1.1's RTL (``623975a``), where they must fail, and on release 1.2's RTL
(``9b289ae``), where they pass.

New checks
----------

=================== =================== =====================================================================
Check               Run                 Behaviour it holds the design to
=================== =================== =====================================================================
Exit fields hold    every run           The three exit fields change only in a cycle in which
                                        ``ren_exit_valid`` is high.
Flush after a       ``mispredict``,     An early exit is resolved in pair mode (a body of 4) and in single
restore             alone as            mode (a body of 12), and a flush follows the resolution by 1, 2, 3
                    ``exit_hold``       or 4 cycles. Up to 3 cycles there is no strobe and the fields hold
                                        until 12 cycles after the flush. At 4 the restored map is strobed.
                                        The flush 3 cycles on is sampled at the restore's E3, so it meets
                                        E4. The run fails unless every distance happened in both modes.
PAIR_OFF schedule   ``bodies``, alone   The model takes ``PAIR_OFF`` at the start of each session's replay,
                    as ``pair_off``     and a pair row in a session that started with it set is a mismatch.
                                        Tags, sources and exit maps are checked against the model as in
                                        every run.
=================== =================== =====================================================================

The ``pair_off`` part starts from a core reset and then goes through these
steps:

#. ``CTRL`` reads ``0x0000_0005``, and a body of 4 at 81 trips replays at 8.00
   micro-ops a cycle.
#. ``CTRL`` reads back ``0xD``, ``0xF``, ``0x7`` and ``0x8`` after writes of
   ``0xD``, ``0xFFFF_FFFF``, ``0xFFFF_FFF7`` and ``0x8``.
#. With ``PAIR_OFF`` set, bodies of 1, 2, 3 and 4 micro-ops (one of them with a
   closing branch that writes a register) run at 9, 5, 7 and 10 trips, so they
   go through early and late exits and their restores. A body of 4 at 81 trips
   replays at 4.00 micro-ops a cycle, one iteration a cycle.
#. A 300-trip session that started with ``PAIR_OFF`` set has the bit cleared
   about 20 cycles into its replay. It must go on with single rows after the
   write has taken effect, and the next session must pair. The same is then
   done the other way round.
#. A core reset with the bit set brings ``CTRL`` back to ``0x0000_0005``, and
   the next short body pairs again.

The session after a write in step 4 pairs at 7.74 micro-ops a cycle rather than
8, because 3 of its 151 rows are single. Over 300 trips its tag ranges come
round the pool onto tags that the renamer still holds, and a pair row needs
both ranges (specification, *Sequencer*). The bodies of four that the
throughput target covers are measured at 81 trips, where no range is held.

The runs list of the bench is at its limit of twelve, so the two directed
parts joined the runs that cover their area instead of taking runs of their
own. They add about 6,300 cycles to ``bodies`` and 1,000 to ``mispredict``,
and the twelve runs still simulate in about 6 s together.

Commands
--------

On release 1.2's RTL, at ``85d49c6``::

    signoff run signoff/lrb_top.toml --only lock,design,bench,coverage --out build/signoff/tb_cov -j 4
    make bench

On release 1.1's RTL, from a detached work tree of the same commit whose
``rtl/`` was taken from ``623975a``::

    git worktree add --detach WT 85d49c6
    git -C WT checkout 623975a -- rtl
    cd WT && signoff run signoff/lrb_top.toml --only design,bench --out DIR -j 4

The parts were also run alone with each bench that these runs built
(``obj/bench +test=exit_hold +period_ns=1.25``, and likewise for
``pair_off``), and every listed run in the simulator.

Results
-------

======================== ======================= =========================
Run                      Release 1.1 RTL         Release 1.2 RTL
======================== ======================= =========================
``mispredict``           FAIL, 5 mismatches      PASS
``bodies``               FAIL, 383 mismatches    PASS
other ten listed runs    PASS                    PASS
``exit_hold`` alone      FAIL, 5 mismatches      PASS
``pair_off`` alone       FAIL, 383 mismatches    PASS
======================== ======================= =========================

On release 1.1 the flush 3 cycles after the restore rewrote the fields in both
modes, and no other distance did::

    MISMATCH cycle 4487 (5610000): ren_exit_restore/session/iteration changed from 0/0/8 to 1/0/4 with no strobe
    MISMATCH cycle 4609 (5763000): ren_exit_restore/session/iteration changed to 1/0/5 with no strobe, 5 cycles after a restore that a flush followed by 3
    exit hold: flush 3 cycles after a restore, 0 restores with the exit fields held
    MISMATCH cycle 4872 (6091000): exit hold: 0 of 2 restores followed by a flush 3 cycles later were seen to hold

``PAIR_OFF`` read as 0 and did nothing::

    MISMATCH cycle 2443 (3055000): CTRL with PAIR_OFF: register 00 reads 00000005, expected 0000000d
    MISMATCH cycle 2630 (3288000): pair row for iterations 1 and 2 in a session that started with PAIR_OFF set
    pair off: set before the session, session 64, PAIR_OFF 1, 40 pair rows, 0 single rows, 8.00 micro-ops a cycle

On release 1.2 both parts pass::

    exit hold: flush 3 cycles after a restore, 2 restores with the exit fields held
    exit hold: flush 4 cycles after a restore, 2 restores strobed
    pair off: at reset, session 23, PAIR_OFF 0, 40 pair rows, 0 single rows, 8.00 micro-ops a cycle
    pair off: set before the session, session 64, PAIR_OFF 1, 0 pair rows, 80 single rows, 4.00 micro-ops a cycle
    pair off: written during the session, session 65, PAIR_OFF 1, 0 pair rows, 299 single rows, 3.95 micro-ops a cycle
    pair off: session after the write, session 66, PAIR_OFF 0, 148 pair rows, 3 single rows, 7.74 micro-ops a cycle

The sign-off run gave bench PASS (16 of 16), ``bench_replay_uops_per_cycle`` 8
from the workload, and coverage PASS with 98.7% of lines (1,021 of 1,034) and
98.0% of branches (434 of 443). ``make bench`` passed at both levels, and the
lane's bench, which runs ``bodies`` and ``mispredict`` too, took the new parts
with it.

Open and not run
----------------

The exit map itself does not hold between strobes in every case, in either
release. The ``exit_map_hold`` part repeats ``exit_hold`` with ``ren_exit_map``
held to the same rule as the fields, and it fails on both RTLs with the same
lines. With a flush 2 or 3 cycles after the restore, the restored map appears
at E4 without its strobe, since ``cmd_exit`` was registered at E2. In single
mode the map also changed 2 cycles after the resolution at every distance,
which fits a session end whose map was being loaded when the restore took its
strobe away::

    MISMATCH cycle 338 (424000): ren_exit_map changed with no strobe, 5 cycles after a restore that a flush followed by 2
    MISMATCH cycle 227 (284000): ren_exit_map changed with no strobe, 2 cycles after a restore that a flush followed by 1

The every-run map rule accepts both, because it allows a change next to a
flush or restore. The interface document's sentence that ``ren_exit_map`` holds
its value between strobes therefore needs that exception, or the design must
change. ``exit_map_hold`` is not in the runs list.

In the simulator every listed run passes except ``random`` with seed 1, which
fails on ``CAPTURES`` and ``ABORTS`` from episode 5 on (169 captures against the
model's 170). The bench as it stood before these checks fails the same way on
both RTLs. Verilator passes it, and we have not analysed it.

Mutants, the gate-level runs and the lane's coverage were not run for this
change.
