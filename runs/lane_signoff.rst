Lane sign-off
=============

The routed lane of ``runs/lane_route.rst`` was signed off again after three
changes outside its layout: both resets now fall just after time 0 in the
testbench, so the reset synchronizers act before the first clock edge from
any start state (the gate-level runs from an all-ones start had tripped a
sequencer assertion at the first edge); ``test_mode``, which has no load in the
lane, is listed as an allowed unread input with its reason; and the lane's
``cap_data`` and ``cap_slot_valid`` budgets have their own port entries. The
run was ``signoff run signoff/lrb_lane.toml -j 4 --record`` on the working tree
of commit ``3e26027``, whose RTL and layout are those of commit ``6fe7bbe``.

::

    PASS  gatesim      14 of 14 items passed, 274 s
    PASS  structure    7 of 7 items passed, 34 s
            note: unread inputs that are listed: 1
    PASS  slack        36 of 36 items passed, 276 s
            note: paths that touch fakeram_32x46 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 17320 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1198 s
    SIGNOFF PASS lrb_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ================= =========================
Figure                              Result            Limit
=================================== ================= =========================
Setup slack, func, SS               +94.0 ps          0
Hold slack, func, FF                +12.4 ps          0
Setup slack, shift, SS              +3,894 ps         0
Clock skew, port-register skew      22.2 ps, 11.4 ps  port skew 62.5 ps
Clock-pin slew at TT                28.1 ps           60 ps
Static drop at the workload         0.36%             0.5%
Power at the workload               3.32 mW           \-
Macro power (3 macros)              1.05 mW           0.35 mW each
Utilization (sign-off's measure)    54.4%             \-
Utilization (project's measure)     53.1%             52% target
Mutants caught, all and control     93%, 90%          85%, 70%
Coverage, lines and branches        100%, 100%        90%
Router and DRC markers              0, 0              0
=================================== ================= =========================

The DRC deck ran on a sample of the lane's windows, whose count this record
did not keep (every later lane run drew 36 of the 78), so the rest of the die
was not checked by it.

Sign-off's utilization counts macros and taps with the cells, while the
specification's excludes the macros from both sides, hence the two figures.
The lane's static drop and power rest on the macro's 0.35 mW estimate and its
typical-only timing view, so they are estimates. Not judged by this run: flat
timing of the top with all eight lanes, which the project's own script does.
