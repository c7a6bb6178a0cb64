Overlapping resets against the interface (release 1.5)
======================================================

The top's mutant draw at seed 7 left one survivor open (no. 14), which keeps
the first stage of the fabric side's core-ready synchronizer
(``u_ahb_slave.u_ready_sync``) out of the fabric reset. Its probe found that
release 1.4 answers OKAY to a read that the interface answers with ERROR when
a fabric reset overlaps a core reset. We added a sweep of that overlap to the
bench's ``resets`` run, saw it fail on 1.4's RTL, and fixed the RTL. The fix
and the sweep are one patch, ``eco/ready_sync.patch``, which applies with
``patch -p1`` to a copy of ``rtl/`` and ``tb/``. The tree keeps release 1.4's
files, so that make still rebuilds 1.4's database for the change in metal.

The sweep
---------

Each case is a core reset, a fabric reset of its minimum length (3 ``hclk``
cycles) and one read of ``CTRL``. The fabric reset starts at fabric edges one
cycle apart, from 2.5 fabric cycles before the core reset's start to the first
edge at least 3 fabric cycles after the core's ready flag rose, when the slave
has surely seen it. The read is
sampled in the first fabric cycle after the fabric domain leaves reset, then in
the second, and so on until one read falls after the flag's window. The core
reset is 4 cycles (its minimum) or 8 cycles long. The sweep runs twice, first
with ``hclk`` at 400 MHz, where the phase between the clocks is the same in
every case, and then with a half period of 1.26 ns, so that the phase moves
from case to case. Every read is handed to the bench's master at a rising edge,
so its address phase does not depend on how a simulator orders the processes
at the falling edge.

The expected outcome is derived from the figures in the interface document
(*Control registers*, transfer outcomes, and *Resets*), not from the RTL. The
bench records three times:

* the rising ``clk`` edge at which the ready flag rises, the fifth after
  ``rst_n`` rises (the core domain leaves reset at the second edge, and the
  flag rises 3 edges after that),
* the rising ``hclk`` edge that samples the read's address phase,
* the start of each reset.

The read's age is the time from the flag's rise to its address phase, in
fabric cycles. The interface says that the slave sees the flag 2 to 3 ``hclk``
cycles after it rises, and that a transfer before then gets ERROR. We read
"sees" as the edge at which the slave samples an address phase with the flag,
which is the reading under which an access in the first cycle after a core
reset always gets ERROR, as the interface also says. So a read younger than
2 cycles must get ERROR, one of 3 cycles or more must get OKAY with ``CTRL``'s
reset value (``0x0000_0005``), and one in between may get either. The number
of wait states is not checked, since the interface leaves it free after a
fabric reset (the master still fails a transfer after 400 cycles). Every read
must also be sampled after the core reset has begun and must not be cut off by
a reset.

Failing cases on release 1.4
----------------------------

The ``resets`` run with the sweep fails on 1.4's RTL in ten reads, the same
ten in the sign-off command's bench check, in a Verilator build of our own with
its options, and in the project's simulator:

====== ====== ===================== ========== ========== ======== ========
Pass   Core   Fabric reset start    Read in    Age of     1.4      Required
       reset  (fabric cycles after  fabric     the read
              the core reset's)     cycle
====== ====== ===================== ========== ========== ======== ========
400    4      -0.50                 1          0.75       OKAY     ERROR
400    4      -0.50                 2          1.75       OKAY     ERROR
400    4      0.50                  1          1.75       OKAY     ERROR
400    8      1.50                  1          0.75       OKAY     ERROR
400    8      1.50                  2          1.75       OKAY     ERROR
400    8      2.50                  1          1.75       OKAY     ERROR
drift  4      -0.46                 1          0.82       OKAY     ERROR
drift  4      -0.34                 2          1.94       OKAY     ERROR
drift  8      1.53                  1          0.83       OKAY     ERROR
drift  8      1.65                  2          1.95       OKAY     ERROR
====== ====== ===================== ========== ========== ======== ========

The fourth and fifth rows are the probe's case. Every OKAY carried the right
data. The bench prints, for example::

   MISMATCH cycle 4089 (5113000): overlap sweep: core reset of 8 cycles, fabric reset starting 1.50 fabric cycles after it, read in fabric cycle 1 after the fabric reset, 0.75 fabric cycles after the flag rose: OKAY, expected ERROR
   reset overlap sweep: 125 reads, 54 must be ERROR, 48 must be OKAY, 23 either
   BENCH FAIL

Cause
-----

Both stages of the fabric side's ready synchronizer reset to 1. When the
fabric reset ends while the core domain is still in reset, or shortly after
its flag rose, the slave reads 1 for its first two cycles out of reset, a flag
that the core has not raised or that has not yet crossed. A read sampled then
is accepted, and if the real flag arrives before the stale 1 runs out, the
transfer completes with OKAY. The answer is harmless to the registers, since
the register file takes no request before its own flag is set, but it breaks
the interface's rule, so this is an RTL cause.

Fix
---

Two forms were tried on copies of the RTL with the sweep, (a) in the project's
simulator only and (b) in all three:

(a) the first stage left out of the fabric reset, the second still reset to 1
    (the mutant's form);
(b) neither stage reset by the fabric reset, a plain two-flop synchronizer of
    the core's flag.

After a fabric reset alone, with the core running and its flag at 1, both
give release 1.4's behaviour, and the cases of the run that test it pass with
either. Form (a) still fails the sweep in two reads of the 400 MHz pass (core
reset 4 with the fabric reset from 0.50, core reset 8 from 2.50, each in
fabric cycle 1 at an age of 1.75 cycles), and passes the drift pass, whose
phases miss that case. There the flag rose in the last
fabric cycle of the reset, the first stage had already taken it, and the
second stage's 1 stood in for one stage, so the slave saw the flag one cycle
early. Form (b) passes every read. It keeps the synchronizer's two stages in
every case, which is what the interface's 2 to 3 cycles describe, and needs no
reset value that differs from the flag. The flag settles in it within two
``hclk`` edges, inside the minimum ``hresetn`` of 3 cycles, and both clocks run
during a reset as the integration notes require. We chose (b).

In ``lrb_ahb_slave`` the instance ``u_ready_sync`` gets its reset input tied
high and drops its reset value. In a stand-alone synthesis of the slave, the
change removes the reset term in front of both flops: the first stage's D
input takes ``core_ready`` straight, without its OR with the inverted reset,
and the second stage's NAND of reset and the first stage's QN becomes an
inverter. The routed top's gates may differ from that synthesis, so the change
in metal is worked out on its own netlist.

Results with the fix
--------------------

The sign-off command's own bench check was run on clean copies of release 1.4
(``25d78ae``), with and without the patch, from each copy's root::

   signoff run signoff/lrb_top.toml --only design,bench -j 2 --out DIR

It passes all 16 items on 1.4, fails ``run/test=resets`` with the ten reads
above when only the bench part of the patch is applied, and passes all 16
items on the patched copy. The same runs were also made by hand in a Verilator
build with the sign-off command's options and ``+verilator+seed+1``, and in
the project's simulator with its seed 1, all with ``+period_ns=1.25``.

========================= ====================== ========================= ======================
Run                       1.4 RTL, 1.4 bench     1.4 RTL, sweep            Fix (b), sweep
========================= ====================== ========================= ======================
sign-off bench check      16 of 16 pass          15 of 16, ``resets``      16 of 16 pass
                                                 fails
``resets``, sign-off      0.076 s                0.239 s                   0.213 s
12 runs, sign-off         7.80 s                 8.76 s                    8.11 s
``resets``, Verilator     pass, 0.16 s           fail (10 reads), 0.45 s   pass, 0.44 s
12 runs, Verilator        12 pass, 15.8 s        only ``resets`` run       12 pass, 16.3 s
``resets``, simulator     pass, 0.26 to 0.31 s   fail (10 reads)           pass, 0.45 to 0.88 s
12 runs, simulator        11 pass                10 pass                   11 pass
sweep reads               none                   125 (54 ERROR, 48 OKAY,   127 (55 ERROR, 48
                                                 23 either)                OKAY, 24 either)
========================= ====================== ========================= ======================

The sweep adds 0.14 s to the ``resets`` run in the sign-off command's build
(0.28 s in ours), 5 us of simulated time (2,472 to 6,385 core cycles), and the
twelve runs take 8.11 s of the 40 s that they share. The simulator's times were
taken on a loaded machine and vary by a factor of two. The drift pass gives
125 reads on 1.4's RTL and 127 on the fix, because an ERROR and an OKAY take
different times and the phase of the next case moves with them. In the
project's simulator the ``random`` run at seed 1 fails on both RTLs with the
same log and 70 mismatches (the model's capture and abort counts, listed for
this release), and every other run passes. The four-state reset check
(``make checks-reset``) passes on 1.4's RTL and on the patched copy
(``checks/reset.py --rtl``), with 128 samples and no unknown control output.

Mutants at seed 7
-----------------

The top's draw at seed 7 (``signoff run signoff/lrb_top.toml --only mutants
-j 4 --seed 7``) was run on the clean copy of 1.4 and on the patched copy. Both
give 90% of all mutants (27 of 30) and 90% of control mutants (18 of 20), with
the same survivors but one. The patch moves the draw in ``lrb_ahb_slave``:
1.4's survivor no. 14 (the ready synchronizer's first stage without the fabric
reset) has no counterpart, since that synchronizer has no reset now, its slot
takes a lane mutant that ``flush`` catches, and the new no. 15 inverts the
acknowledge synchronizer's first-stage reset value. Every mutant that 1.4's
bench caught in this draw is still caught, three of them by another run.

========= ================================================== ===================== =====================
No.       Change                                              1.4                   Patched
========= ================================================== ===================== =====================
14        ``u_ready_sync.stage_first`` without the fabric     survived              (not drawn)
          reset
14 (new)  ``u_lane1.dep_data_q[0]`` stuck at 1                (was no. 15), caught  caught by ``flush``
15        ``u_acknowledge_sync.stage_first`` resets to 0      (not drawn)           survived
========= ================================================== ===================== =====================

Survivor 15 is equivalent in use. The core drops its acknowledge within three
core edges of seeing the request fall, which the minimum ``hresetn`` covers,
so the acknowledge is low on both sides when the slave leaves reset, and the
mutant only lets the first transfer after a fabric reset launch one cycle
earlier. In a copy with that change the ``resets`` run passes, and the reads of
the sweep that start in the first fabric cycle after a fabric reset hold
``ahb_hreadyout`` low for 5 cycles where the design gives 6, both inside the
interface's 5 or 6.

Not run
-------

The sign-off command's coverage and gate-level groups were not run on the
patched copy, nor the mutant draws at the default seed and at seed 11. The
clock-domain crossing check and the equivalence check were not run on a
synthesis of the patched RTL. The sweep covers one phase between the clocks
exactly and others by drift, never a tie between edges, and only reads, not
writes. The change in metal is not part of this record.
