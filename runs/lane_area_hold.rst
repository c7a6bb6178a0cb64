Lane area, attempt 1: hold strings of delay cells
=================================================

Cause. The lane's hold repair added 1,796 buffers (150 um2, 4% of the cell
area) at e1f253b, all BUFx2 and BUFx3. The kit's HB delay cells give a
longer delay in a smaller cell (HB1xp67 is 0.058 um2 against 0.073 um2 for
BUFx2), but the platform's list of barred cells takes them out with the
other fractional drives (``*xp*``). See lane_area.rst for the table that
pointed here.

First change. The HB cells were freed for the whole layout, with the
fractional-drive logic cells still barred by name. Hold area fell to 91 um2
and the lane to 52.4%, but sign-off's slew check failed::

    FAIL  electrical   11 of 13 items passed, 120 s
        fail slew/func/SS: 93 pins over; worst u_map.map[118]$_DFFE_PP_/SE 0.4585 ns (at most 0.32)

The timing repair had rebuffered a branch of ``scan_en`` with an HB1xp67
among its loads. The flow times the functional mode, where case analysis
holds ``scan_en`` at 0, so no repair saw the slew on that branch.

Committed change (4dceb5a). The delay cells are freed for the hold repair
after the tree alone (flow/lrb_lane/clock_tree_done.tcl): setup is repaired
first with the platform's cells, the HB cells are freed for
``repair_timing -hold`` and barred again right after it. The hold repair
after global routing still uses buffers, so the strings it adds (about
25 um2) are the next place to look.

=========================== ============ =================== =====================
Figure                      e1f253b      HB cells everywhere HB in hold repair (+2)
=========================== ============ =================== =====================
Standard cells (final)      25,662       25,106              24,529
Hold cells                  1,796        1,396               1,231
Cell area (um2)             3,745        3,679               3,672
Utilization (%)             53.3         52.4                52.3
Setup at SS (ps, sign-off)  +85.6        +82.9               +84.0
Hold at FF (ps, sign-off)   +1.6         +7.4                +7.0
Flat hold at FF (ps)        +6           not run             not run
IR drop, lane (%)           0.39         not run             not run
SLVT share (%)              0.1          0.1                 0.5
Slew (sign-off)             pass         fail (93 pins)      pass
=========================== ============ =================== =====================

The sign-off figures of the two trials come from ``signoff run --only
slack,electrical,clocks`` on each final layout. The hold repair form was run
only together with attempt 2, so its column holds both changes. Flat timing
and IR drop were run only on the final combination (release.rst).
