Lane rebuilt from a clean checkout
==================================

The lane was rebuilt and signed off from a fresh clone of commit ``06d3520``
with an empty build folder, by ``make signoff-lrb_lane`` (synthesis, the
flow to the final layout, the final views, then the whole sign-off run). It
took 23.5 minutes of wall time at four threads.

::

    SIGNOFF PASS lrb_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check is not applicable in that clone only because no locked limits
lie beside it; the working copy's run compares them and passes. Every main
figure came out equal to the signed-off layout of ``runs/lane_signoff.rst``:
3,687.5 um2 of cells, +94.0 ps of setup slack and +12.4 ps of hold slack, so
the flow repeats exactly at a fixed thread count.

The top level was not rebuilt from a clean checkout in this pass, so
``make signoff`` as a whole has not yet been run on a checkout laid anew.
