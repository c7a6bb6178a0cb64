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

None.
