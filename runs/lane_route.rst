Lane clock tree, routing and first sign-off
===========================================

The lane was taken from placement to a routed, filled layout with its GDS on
the new outline of 58.968 x 122.58 um (1,092 sites by 454 rows), with the
corridor from y = 36.24 to 86.24 um on the M6 track grid and the macro column
above it. The clock tree is built of buffers, the three macros are taken off
the clock before the tree and hung on it afterwards through a buffer each, the
SDC is read again against the built tree, and hold is repaired at the slow and
fast corners with a 15 ps margin. Two layouts were routed and signed off.

First routed layout
-------------------

The first layout routed with worst slacks of +33.3 ps (setup) and +5.2 ps
(hold) on extracted wires, and the sign-off command agreed within a few
picoseconds on hold (+5.6 ps at FF). It failed on three points of the flow
and showed a fourth that cost area.

* Static drop was over the lane's share of 0.5%::

     fail drop/VDD: 0.69557 % (at most 0.5), 4.87 mV at clkbuf_leaf_21_clk (2.43, 56.97)
     fail drop/VSS: 0.67286 % (at most 0.5), 4.71 mV at clkbuf_leaf_21_clk (2.43, 57.24)

  The worst point is at mid-height, in the corridor band, which has no M6
  straps. Its current runs up to 33 um along the 0.12 um M5 straps, because
  the M6 pairs started 0.5 um above the south edge and left 8 um without
  straps next to the corridor. The M6 pairs now begin 0.5 um from each edge of
  the corridor, which brings every cell within about 25 um of one, and the M5
  straps are 0.216 um wide.

* The structure check found a net that two drivers could fight on::

     fail drivers: 1 nets with drivers that can fight ... "drivers": scan_out[0]

  Synthesis tied all five ``scan_out`` ports to one net named
  ``scan_out[0]``. The stitching gave chains 0 to 3 new port nets but left
  ``scan_out[4]`` on the old one, so the netlist written from the layout
  joined its buffer to the port ``scan_out[0]``. Every port whose net carries
  another port's name now gets a net of its own, and the tie cell goes.

* The router left two M4 spacing markers between the stacked macros, whose
  obstructions were 32 nm apart. The obstructions are wide metal, which needs
  72 nm, so the column pitch is now taken from M4's wide-metal spacing
  (11.28 um). The sign-off routing check had not counted these markers.

* The hold repair added 4,621 buffers (3,837 after the tree and 784 after
  global route), 386 um2 or 5.5 points of utilization, and the layout ended at
  56.5% against the 52% target. Nearly all of them sat on scan links from one
  flop's QN to the next flop's SI: the chains were stitched by location before
  the tree, so neighbours in a chain were often on different leaf buffers,
  with up to 17 ps between their clocks. The chains are now stitched again
  after the tree, with the flops of each leaf net following each other, which
  leaves about 600 links between leaf nets in the five chains.

Final layout
------------

The RTL changed between the two layouts. ``cap_data`` now leaves a register,
and the slot valid runs through the lane as ``cap_slot_valid`` (a
feed-through from ``dec_valid`` with 500 ps of output delay). Its pin is at
the top of the inner band, nearest the north pin. The lane now has 4,876
flops. Setup repair aims at 20 ps, because on a trial layout the global
route's estimate read the wires from the macros to the inner edge up to 20 ps
faster than extraction.

================================ ========================= =========================
Figure                           First layout              Final layout
================================ ========================= =========================
Standard cells (no fill)         28,557                    25,472
Utilization                      56.5%                     53.1%
Hold buffers (tree, route)       3,837, 784                1,213, 342
Worst setup, flow (ps)           +33.3                     +49.4
Worst hold, flow (ps)            +5.2                      +2.0
Router markers                   2                         0
Sign-off setup, worst (ps)       +54.5                     +94.0
Sign-off hold, worst (ps)        +5.6                      +12.4
Clock skew, slew at TT           18.8 ps, 26.7 ps          22.2 ps, 28.1 ps
Static drop VDD, VSS             0.70%, 0.67%              0.36%, 0.35%
================================ ========================= =========================

Flow figures are from the stage reports on extracted wires at the slow and
fast corners, sign-off's from its own extraction. By stage, the final layout
had:

============== ========== ========== ============ ======================================
Stage          WNS (ps)   Hold (ps)  Utilization  Notes
============== ========== ========== ============ ======================================
placement      +106.8     -11.2      50.3%        ideal clocks, 63 gcell edges one over
clock tree     +29.2      +11.3      52.4%        latency 237 to 251 ps, skew 13.6 ps
global route   +41.7      +1.8       53.1%        no edge short of tracks
detailed route +49.4      +2.0       53.1%        0 violations
============== ========== ========== ============ ======================================

The global router ended with 35 gcell edges over its derated capacity by one
track each, all with free tracks. The tightest spot is in the corridor band,
where the lane has no M6, at 110% of what detailed routing can fill, and the
detailed router closed it.

The macros are clocked 9 to 21 ps ahead of the registers' mean arrival at
the slow corner (212.1, 211.8 and 223.9 ps against 232.9 ps). The hook picks,
for each macro, the net above its nearest leaf buffer or one further up that
branch, whichever comes nearest a 25 ps lead.

Sign-off of the final layout
----------------------------

The whole run ended in ``SIGNOFF FAIL`` with 25 checks passed. Placement,
routing (0 markers), DRC (on a sample of the lane's windows, whose count was
not recorded), LVS, grid, static drop (0.36% on VDD at
``clkbuf_0_clk``), the clock checks (port skew 11.4 ps against 62.5 ps) and
slack in both modes at all three corners passed. Three checks failed, none of
them on the layout:

* ``gatesim`` fails in 14 runs, on the synthesized and the final netlist
  alike. From an all-ones start an assertion in the top's sequencer fires
  (``lrb_sequencer.sv:261``), and from random starts the bench's model
  mismatches (``base 489 taken while the range at 480 ... was free``). The RTL
  bench passes, and equivalence holds, so a state that reset does not clear
  is the likely cause.
* ``structure`` reports ``test_mode`` as an unread input of the lane.
* ``record`` finds no row for the lane in ``runs/signoff.csv``.

Open and unchecked
------------------

The project's scan shift simulation passed on the final netlist (five chains,
4,876 flops, the longest 976) and so did its utilization check (53.1%). The
worst hold slack in the flow's own report, +2.0 ps, is on the slot valid's
feed-through, whose input and output budgets both have a minimum of 0. Sign-off
reads its worst hold as +12.4 ps on ``dep_data_q[32]``. Flat timing of the top
with eight lanes was not run on these views, and the macro figures rest on
its typical-only view, so they are estimates.
