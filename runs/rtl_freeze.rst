RTL freeze
==========

The RTL is frozen at commit ``34b6527``, the last change to ``rtl/`` (a
``POOL`` write waits for the whole pool to be back, review finding R17). From
here on an RTL change needs a reason from a report, a review or a failing
test, and it is recorded here with that reason.

The outline is fixed with it, from the lane's first routed layouts and the
5:1 strip:

============ ========================= ============== ===============================================
Level        Die and core (um)         Area (um2)     Derivation
============ ========================= ============== ===============================================
``lrb_lane`` 58.968 x 122.58           7,228.3        1,092 sites by 454 rows, 53.1% final utilization
``lrb_top``  612.9 x 122.58            75,129.3       five lane heights, top region 71.37 um
============ ========================= ============== ===============================================

The lane keeps the area of the trial outline (60.966 x 118.53 um, 7,226 um2),
whose first routed layout came to 56.5% before the scan chains were stitched
again in the clock tree's leaf order, and 53.1% after. The strip's height is
the lane's, its length five times that, and the top region takes what eight
lanes and 70 um of channels leave. The derivation is in the specification,
section Floorplan.

Changes after the freeze
------------------------

Reset bypass from kit cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``fb1271c`` changes ``lrb_reset_sync``, for a reason from the top's
clock domain crossing report. Synthesis mapped the test-mode bypass
(``test_mode ? rst_n_in : stage_second``) of the core reset to an OA222 that
keeps the consensus term ``(rst_n_in | stage_second)``. Through that term
``rst_n`` reached the synchronous reset of 1,597 core flops, and case
analysis with ``test_mode`` at 0 could not block it. Those crossings could
only be listed as taken on their reason, which the report marks as not
verified:

.. code-block:: text

   pass other/rst_n 1597 crossings
   note: listed with a reason, and not verified: other/rst_n

The bypass is now built from two kit cells in the wrapper, as the clock gate
instantiates its ICG. An AO22 takes ``test_mode & rst_n_in`` and
``test_mode_n & stage_second``, with an inverter giving ``test_mode_n``, so
every term of ``rst_n_in`` is gated by ``test_mode``. The function is
unchanged. Both reset synchronizers use the module, so the fabric side, which
had come out as an AO21 and a NOR and already verified, changes with it. The
crossing entry of scheme other is gone, and the reset entry of ``rst_n`` now
verifies every path that ``rst_n`` has in functional mode.

The crossing figures before the change are the last routed top's. Those
after it come from the top synthesized again and placed through detailed
placement, with its scan chains stitched. Both cell counts come from
synthesis with the same settings and lane views.

=========================================== ============ ============
Item                                        Before       After
=========================================== ============ ============
``rst_n`` crossings, functional mode        1,599        2
Crossings taken on their reason alone       1,597        0
Top standard cells after synthesis          33,017       32,664
Bench, coverage and mutants, both levels    pass         pass
Unknown controls after reset, 128 samples   0            0
=========================================== ============ ============

On the placed top the structure check passes, and the equivalence checks
prove all 4,185 registers, 1,664 outputs and 2,440 macro inputs against both
the synthesized netlist and the RTL. Those checks hold ``test_mode`` at 0, so
the new module was also proved equal to the old one on its own with
``test_mode`` free, and the same proof fails when the AO22's A1 and B1
inputs are swapped. With the reset entry of ``rst_n`` taken
out, the crossings check fails on the two synchronizer stages alone, which
shows that no other ``rst_n`` path is left.

The routed top has not been rebuilt with this change, so the crossings check
on the final layout is still to run.

Release 1.3
-----------

Release 1.3 is frozen on release 1.2's RTL. No file under ``rtl/``, ``tb/`` or
``designs/`` differs from ``7b92bff`` (``git diff 7b92bff -- rtl tb designs``
is empty), so the bench's runs list, coverage and mutant draws of 1.2
(run record *Mutants*) stand for it. The timing reports of 1.2's layouts at
1,066.6 ps (run record *Release 1.2 layouts timed at 937.5 MHz*) called for the
threshold mix and sizing first, and the layouts built again from this RTL
met the faster grade without an RTL change, so none was made. The RTL's
``ren_exit_map`` keeps the interface's rule that the map is valid at a strobe
only. Making it hold between strobes would change the lanes' map copies and
their area, which has no room at 52% (run record *Lane area at the faster
grade*). The simulator's fail of ``random`` with seed 1 is a fault of the
bench's model, with the RTL cycle-equal in both simulators (run record
*Random run, seed 1, in the project's simulator*).

Release 1.4
-----------

Release 1.4 changes the RTL of five units, in ``9e29955``, to clock-gate the
banks that the power report of 1.3's peak and the enable activity named (run
records *Power at the peak, release 1.3* and *Register enable activity at the
peak, release 1.3*, review rows R40 to R45). Nothing under ``tb/`` or
``designs/`` changed, and the bench passes unchanged in both simulators'
runs that sign-off and ``make checks`` make.

================================== ===============================================================
Unit                               Change
================================== ===============================================================
``lrb_lane_map``                   each map entry behind its own gate; base of the sums isolated
                                   per group of eight entries
``lrb_allocator``                  free and pending bitmaps behind gates per group of eight tags;
                                   new input ``scan_en``
``lrb_predictor``                  table entries behind gates per entry; new input ``scan_en``
``lrb_capture``                    row figures on the offset table's gate; written bits behind a
                                   gate that also opens for reset
``lrb_sequencer``                  tag-range slots behind gates per slot; new input ``scan_en``
``lrb_control``                    passes ``scan_en`` to the three units above
================================== ===============================================================

Each changed unit was proved equal to its release 1.3 RTL with ``scan_en``
at 0 by the equivalence tool (``make unit-equivalence``), with the new gates
read as the kit's clock-gate cells and the registers matched free, since a
gate is a latch with no partner in 1.3. All five proofs end in exit 0 with no
point left undecided. The capture's proof lets an unknown of the 1.3 RTL (an
index that it leaves open) take any value, so it is weaker than the other
four. ``make unit-equivalence-test`` runs the same proof on two bad copies of
the map, one with entry 5's update term dropped and one whose gates also open
on the offset table's beats, and both end in a proved difference. With the
registers paired one to one the tool gives no answer (exit 2), so no
register-by-register proof was made.

The sign-off runs of 1.4's clean run (``1c6dda4``) and the draws at seeds 7
and 11 (``signoff run ... --only lock,design,bench,mutants --seed N`` on
``9e29955``'s RTL, the same as ``1c6dda4``'s) gave:

============================== ================ ================ ================
Figure                         Lane 1.4         Top 1.4          1.3 (lane, top)
============================== ================ ================ ================
bench, all runs                pass (11)        pass (16)        pass
throughput, recovery           8.00, 5 cycles   8.00, 5 cycles   8.00, 5
lines and branches covered     100%, 100%       98.8%, 98.0%     100/100, 98.7/98.0
mutants, default draw          100%, 90%        93.3%, 85%       100/95, 90/85
mutants, seed 7                90%, 85%         90%, 90%         93/100, 87/90
mutants, seed 11               90%, 90%         90%, 90%         93/90, 93/95
============================== ================ ================ ================

Mutants are given as all and control, against bars of 85% and 70%. Every
draw passes both. The new logic leaves one kind of survivor, in the lane's
default draw and at both seeds: a map entry's gate opened on the offset
table's beats as well (``!load_beat[3]`` stuck at 1 in ``entry_load``). On a
table beat such an entry takes a sum where it should hold. The session
start's map beats that follow load every entry, and the bench does not see
the change; whether any cycle can read such an entry in between was not
traced. The unit equivalence sees it: ``make unit-equivalence-test``
includes that change and fails on it. At the top, seed 7 also leaves the
predictor's saturation (``confidence != 2'd3`` stuck at 0) and seed 11 two
faults in the map's sum and images, and no. 14 of seed 7 (the fabric reset's
synchronizer) stays as in 1.2.
