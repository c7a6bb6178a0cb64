Three RTL faults of release 1.5 and their fixes
===============================================

Release 1.5's RTL (``29cc01d`` holds it as ``rtl/``, with 1.5's patch taken
in) had three faults at the ports, each seen with ``CHECKPOINTS`` = 3 and 1.
Release 1.6 fixes them in the RTL and builds both levels again. The bench
checks that fail on 1.5's RTL are in run record *Bench of release 1.6*.

A session that the core cannot name
-----------------------------------

The core learns a session only from the loop fields of replayed micro-ops,
so it can neither retire nor kill a session none of whose groups it has
received. A flush in replay before the first replayed group reached the
renamer (a loop of one full group, ``THRESHOLD`` 0, the flush without a kill
at E0 = R+1 to R+6, R being the edge at which ``dec_replay`` rises) left the
record live: ``STATUS`` read 0x18 for good, and with ``CHECKPOINTS`` = 1 no
loop was captured again until ``rst_n``.

The cause was in ``lrb_control``, whose release covered a flush or restore
only in capture, the short-body copy and the session start
(``release_record = (abort && phase != IDLE) || ending_release``). In replay
and its end the stop sent the phase to idle and freed nothing.

``lrb_control`` now counts pops since the session start, each from the
fourth edge after it (a row popped at ``P`` is sampled at ``P+3``, and a
group counts as received only if it was sampled before the flush's E0), and
a stop in replay or its end with none counted releases the record. The
interface states which groups count (East edge), and the integration notes
state the core's side.

The first fixed RTL (``6823212``) still missed one corner, which the review
of the plan (row R51) and the random regression found at once: a session with
one replayed row whose end strobe is registered at the flush's E0. The phase
is then idle at E1. In the regression on that RTL 37 of 1,000 seeds failed in
Verilator and 7 of 200 in the project's simulator, every one this case (seed
791: the row presented with the flush, ``dec_replay`` falling with the
redirect, record 0 left live). ``ade31c2`` extends the release to the cycle
after the end strobe. With it, ``make regression`` on ``1bbbcb7`` (the
released RTL and the bench's ``random`` run as released) passed every seed:

============================== ========== ================ =======================
Simulator                      Seeds      Failing          Wall time
============================== ========== ================ =======================
Verilator                      1 to 1,000 0                2,423 s (645 s build)
the project's simulator        1 to 200   0                173 s
============================== ========== ================ =======================

The bench commits after ``1bbbcb7`` add directed checks and leave the
``random`` run's logs byte for byte as they were (run record *Bench of
release 1.6*).

An exit strobe after a flush
----------------------------

The ``bru_*`` inputs are registered in the east channel (edge E0), so
``lrb_control`` sees a flush a cycle after it is sampled. Its strobe
``ren_exit_valid`` was a register loaded at a restore's E4, or at a session
end, from terms that left out flushes sampled at E1 to E3 only. A flush
sampled at the strobe's own edge left the strobe on, and the renamer, which
rebuilds its map at its own flush, replaced the rebuilt map a cycle later
with one holding flushed tags (r5 = 263 where the rebuilt map had 260).

No register can see that flush in time, so the strobe is masked at the port:
``ren_exit_valid`` is the strobe register and not the east-edge flush
register. The exit fields show the last map that was sent whenever no strobe
is shown (15 flops of the fields last sent), and a session end met so lets
``dec_replay`` fall with ``dec_resume_redirect`` instead of
``dec_resume_loop``, whose registers take the redirect at the next edge. A
restore's map still reaches the renamer 5 cycles after ``bru_valid``. The new
paths, from the east channel through the mask to the south and north ports,
were the worst at the first global route (-51.5 ps) and met after its repair
(run record *Routed top of release 1.6 and the setup swap after routing*).

AHB transfers right after ``hresetn``
-------------------------------------

``hresetn`` released the AHB slave through the fabric reset synchronizer at
the second ``hclk`` edge after it rose, and the slave's reset held
``ahb_hreadyout`` high with OKAY until then. A transfer sampled at the first
or second edge (H1, H2) completed at once with no effect: a read of
``TAGWAIT`` returned 0, a write of 74 left it at 16.

The slave's bus side (state, ``ahb_hreadyout``, ``ahb_hresp``, the request)
now takes ``hresetn`` itself as its synchronous reset, since AHB-Lite releases
it after an ``hclk`` edge. The acknowledge synchronizer keeps the
synchronized reset and reads 1 in it, and no request is launched before it
reads 0, so a transfer at H1 or H2 is held with wait states until the
handshake side has left reset and then completes with its effect. The
crossing check lists the new paths with scheme ``other`` and their reason
(review row R53), and the integration notes require ``hresetn`` to be
released synchronously within the ``ahb_*`` input budget (R54).

The map bus between beats (R60)
-------------------------------

The bench's workload held the map bus still between beats, the only run to do
so. With its renamer driving the bus as the others do, the lane's power at
the peak rose from 3.517 to 4.599 mW against its goal of 4.37 mW (sign-off's
``power`` on release 1.5's lane, which the unchanged lane RTL rebuilds),
because ``lrb_control`` loaded ``cmd_load_beat`` and ``cmd_load_data`` in
every cycle and every lane registered the broadcast again. ``68f464f`` loads
them only on an offset or map beat, and the same run then gave 3.517 mW.

What was not run
----------------

The reasoning about the east-edge timing is in the specification and the
routed top's record. No gate-level case was built for the masked strobe
beyond the sign-off command's gate-level bench runs.
