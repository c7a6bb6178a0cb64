Random run, seed 1, in the project's simulator
==============================================

The top testbench's ``random`` run with ``+seed=1`` fails in the project's
simulator on release 1.1's and 1.2's RTL, with ``CAPTURES`` one short of the
model from episode 5 on (169 against 170) and ``ABORTS`` one short with it,
while the sign-off command's Verilator run passes. We traced it at
``6216629`` (release 1.2's RTL and the locked bench). The two simulators agree
on the RTL. The fault is in the bench's model, and the two runs differ only
because they are different tests.

Cause
-----

The same ``+seed`` gives each simulator a different stimulus. The bench seeds
only its main process (``$urandom(seed)``), and the standard leaves the
generator itself to the simulator, so the first draw after the seed is
1569923319 in the project's simulator and 3072460589 in Verilator. The draws
in the falling-edge environment process (bubbles, map beat order) are not
seeded by ``+seed`` at all, so the project's simulator also changes its result
with its own seed option (seed 1 fails, 2 and 3 pass). A race in the bench
shifts the stimulus further: ``run_program`` sets ``decoder_mode`` at a
falling edge of ``clk`` with a blocking write, and the ``always @(negedge
clk)`` process that drives the decoders reads it at the same edge. With the
same draws replayed into both simulators, Verilator sends the first group at
70.0 ns and the project's simulator at 71.25 ns. Neither order is wrong, since
the model follows the ports.

The failing stimulus is a real one. A loop whose body fits one group (start
and end marks in the same group, here 4 micro-ops) is taken at an edge ``t``,
and a flush with kill is sampled at ``t+2``, the edge at which the start is
decided. The specification's capture rule requires that no flush is sampled at
that edge, so no capture starts and neither ``CAPTURES`` nor ``ABORTS``
counts. The RTL does exactly that (``deny_start`` with ``stop``, no
``count_capture``):

.. code-block:: text

   model 8535: capture of loop 86 starts in record 1
   DUT 8535 taken 1 stop 0 flushv 0 decide 0 acc 0 deny 0 phase 0 ... cnt_c 0 cnt_a 0
   model 8536: flush, kill 1 session 1, state 2, live 3
   DUT 8536 taken 0 stop 0 flushv 0 decide 0 acc 0 deny 0 phase 0 ... cnt_c 0 cnt_a 0
   DUT 8537 taken 0 stop 1 flushv 1 decide 1 acc 0 deny 1 phase 0 ... cnt_c 0 cnt_a 0
   DUT 8538 taken 0 stop 0 flushv 0 decide 0 acc 0 deny 0 phase 0 ... cnt_c 0 cnt_a 0

The ``DUT`` lines are printed at each rising edge with the values before it,
so the flush and the start decision meet at edge 8537, and neither counter
pulses after it. The model handles this case in ``stop_activity`` (locked model, capture stop
rule) only while it is still in ``CAPTURE``::

   if (state == CAPTURE && capture_edge + 2 >= cycle + 2) begin
     captures--;

A one-group body moves the model to ``START`` in the same call that starts
it, so the flush falls into the next branch and counts an abort, leaving the
capture counted. A longer body is still in ``CAPTURE`` at that edge and is
handled right, which is why the fault needs a one-group loop, a flush and
exactly this distance.

Evidence
--------

All probes ran outside the repository on copies of the bench. First the draws
of every ``$urandom`` call were recorded in the project's simulator, a call
site at a time, and played back in both simulators. The failure stayed, and
the first difference between the two was the decoder race above. Then the
failing run's 32 input ports of ``lrb_top`` were recorded at every ``clk``
cycle in the project's simulator, with its 17 output ports, and played into
the RTL in Verilator, which compared every output field that was not unknown
in the recording. The register read of ``CAPTURES`` returns ``0xa9`` (169) in
both.

============================= ====== ========= ================== =============
Stimulus from the project's   Rows   Outputs   Differences in     ``CAPTURES``
simulator, RTL in Verilator          compared  Verilator          read
============================= ====== ========= ================== =============
``random`` seed 1             55,904 949,337   0                  169 in both
``random`` seed 18            53,144 903,217   0                  \-
============================= ====== ========= ================== =============

The comparison does fail when one recorded ``dec_ready`` is flipped, so it is
not vacuous. The same fault appears in Verilator with other seeds. Of seeds 1
to 40, these fail:

============ ================================== ======================================
Simulator    Seeds that fail                    First mismatch
============ ================================== ======================================
Verilator    10, 13, 28, 38, 39                 ``CAPTURES`` one short in every one
Project's    1, 9, 21, 25                       ``CAPTURES`` one short
Project's    18                                 replayed micro-op, record field
============ ================================== ======================================

Every ``CAPTURES`` failure, in either simulator, has a one-group capture with
a flush in the model's next cycle while the model is in ``START``, and no
passing run that we checked (Verilator, seeds 1 to 8) has one. Multi-group
captures met by the flush at the same distance pass.

Seed 18 is a second fault of the same boundary. The bench picks the session
to kill from the model's live records, so it names record 1, whose capture the
same flush denies. In the RTL record 1 is free, and ``flush_kill`` follows its
stale age row (``older[1]`` of 001) and frees record 0 as well
(``held`` 001 to 000). The model keeps record 0, the next capture takes record
0 in the RTL and record 1 in the model, and bits 89 to 88 of every replayed
micro-op differ.

Commands
--------

Verilator was built as the sign-off command builds the bench (same warnings
off, ``-DFUNCTIONAL``, ``--x-initial unique --x-assign unique``, registers
from ``+verilator+seed+1``), from the bench file list of the top's design
description and the cell models that the project's checks build in ``build/checks/cells``::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --x-initial unique --x-assign unique --top-module lrb_tb -f files.f -Mdir obj -o bench
   obj/bench +verilator+seed+1 +test=random +seed=N

The project's simulator ran the same file list, as ``tools/`` gives it, with
``+test=random +seed=N`` and, for the probes, a second top module beside the
bench.

Conclusion
----------

This is a bench fault, and the RTL needs no change for it. A respin can start
from release 1.2's RTL, on which both simulators agree cycle by cycle. In the
model, the capture stop rule should take the ``START`` state too when the
start is still undecided, that is ``(state == CAPTURE || state == START) &&
capture_edge + 2 >= cycle + 2``. The flush task should not name a record
whose capture start has not yet been decided. The bench is locked for this
release, so we propose this row for the pending list:

.. code-block:: text

   bench_random_capture_stop  the model counts a capture and an abort when a flush is sampled at the start decision of a one-group body, where the specification and the RTL count neither, and its flush names that undecided record for a kill; random seed 1 fails in the project's simulator (seeds 10, 13, 28, 38 and 39 in Verilator), with the RTL cycle-equal in both

Not done
--------

The proposed model change was not tried, since the bench is locked. The
runs list was not run again, and no gate-level run was made. Whether a kill
that names a free record should free nothing is left open. The interface names
only live sessions in ``bru_flush_session``, and a guard on ``held`` in the
RTL would make seed 18 pass but changes the design.
