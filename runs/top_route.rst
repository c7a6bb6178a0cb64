Top clock tree, routing and first sign-off
==========================================

These runs took the placed top of ``top_place.rst`` through the clock tree,
global and detailed routing, fill and the GDS merge with the lanes' routed GDS
and the bump pads, on the lanes' views from their routed layout (insertion
delay 219 to 285 ps at the slow corner). The last of them is the layout in
``build/lrb_top/results``.

Clock tree
----------

One tree for ``clk`` reaches the top region, the east-edge registers in their
channel and the eight lanes' clock pins. Almost every register of the top sits
behind one of its four clock gates, so the tree brings the gates and the lane
pins in at about 290 ps and the registers at about 520 ps, and a lane's own
tree of some 230 ps puts its registers next to the top's. From
``4_1_cts.log``::

   [INFO CTS-0901]  Latency 289.2 - 529.2 ps, skew 239.9 ps, largest slew at a register 37.5 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 183.7 ps before its last register.
   [INFO CTS-0901]  Latency 304.0 - 304.4 ps, skew 0.4 ps, largest slew at a register 29.8 ps

The SDC is read again once the tree stands, so the port budgets count from the
tree's mean arrival, and the scan chains are stitched again in the order of
the tree's leaves (1,022 to 1,025 flops on each ``clk`` chain, 77 on the
``hclk`` chain). Sign-off reads 33 ps of skew at the registers and 27.6 ps of
clock slew.

Lane clocks against the ports
-----------------------------

A lane's north and south pins meet the top's ports with no room for a cell,
so hold between a port and a lane rests on the lane's clock alone. The
window is small: the sum of the input and output hold slack of a lane is 7 to
22 ps at the fast corner. The tree left single lanes about 10 to 20 ps off the
top's mean arrival, and the first sign-off found 224 endpoints at ``dec_uop``
missing hold by up to 9.5 ps. Two steps now centre each lane:

* After the tree, each lane's clock pin is hung again from the net, up to four
  buffers above its leaf, and through up to three delay buffers, that centres
  it best between its input and output hold slack on the placement's wires.
* After detailed routing, the routed clock wires had moved lanes 4 to 7 by
  about 20 ps (outputs at -13 to -17 ps). Those lanes got one more delay
  buffer each, measured on extracted wires in a session of its own, and the
  touched nets were routed again.

============ ================= ==================
Lane         Before the trim   After the trim
============ ================= ==================
u_lane0 to 3 +2.8 to +11.3     unchanged
u_lane4      +20.3 / -13.2     +0.7 / +1.9
u_lane5      +23.9 / -16.5     -1.8 / +0.4
u_lane6      +24.9 / -16.7     +1.2 / -0.4
u_lane7      +20.4 / -13.3     +4.8 / -2.2
============ ================= ==================

(hold into the lane / out of it, ps, fast corner, the flow's own timer on
extracted wires). Sign-off finds 16 endpoints still missing, all at lane
inputs, the worst -3.7 ps at the slow corner (lane 5) and -1.8 ps at the fast
one (lane 4), with lanes 2 and 6 among them. A delay buffer there gains about 13 ps on the outputs and
costs 22 ps on the inputs, since the derates count on clock path that the
top's registers don't share, so the remaining few picoseconds need margin in
the lane's port budgets, whose minimum delays are 0 both ways.

Routing
-------

Four faults stopped the first attempts:

* No lane pin had an access point. The lane abstract leaves its M4 and M5
  obstructions 0.024 um from the pins, the router takes an obstruction as a
  wide shape, and the kit spaces wide shapes 0.072 um from a wire. The runs
  used a copy of the abstract with the holes widened to 0.072 um.
* Detailed routing left 345 ``RightWayOnGridOnly`` faults, all on the top's
  own ports on the west, east and north edges, which stood between tracks. The
  pin script now puts every such port on a track of its layer.
* Six broadcast hops over lane 3 reached 360 ps of slew against 320 ps. The
  repeaters may now be sized, and only their nets are kept from repair.
* The netlist gave a broadcast repeater and its net one name, and the tie net
  of ``scan_out[40]`` kept the port's name after the chain took the port, so
  the port was driven twice. Nets now carry names of their own.

Global routing ends with no overflow (753 gcell edges over the adjusted
capacity, all with free tracks) and detailed routing with no violation. The
global route's repair adds about 6,000 buffers to nets into or over the lanes
and about 900 hold buffers, which takes utilization from 67% to 71%.

============ ======== ======= ========= ======== ========= ========== ========
Stage        Cells    Util.   WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC
============ ======== ======= ========= ======== ========= ========== ========
placement    53,098   66.8%   +135.4    0        -11.8     \-         \-
clock tree   53,276   67.2%   +59.2     0        -4.3      \-         \-
global route 60,184   71.2%   +44.6     0        -37.5     0          \-
final        60,188   71.2%   +60.1     0        -3.7      0          0
============ ======== ======= ========= ======== ========= ========== ========

Cells are standard cells without fill, slack is the flow's own at the slow
corner (hold at the fast one), on estimated wires up to global route and
extracted ones after it. DRC is the detailed router's count, and the sign-off
deck's markers follow under Sign-off. Sign-off reads +68.7 ps of setup slack and
-3.7 ps of hold.

IR drop
-------

Sign-off's grid analysis at the workload's power (31.5 mW, of which the
lanes' macros and cells 26.5 mW), fed at one M9 point a bump pad, gives a
worst drop of 4.66 mV (0.67%) against the top's 1.9%. The map
(``doc/images/lrb_top_ir.png``, full red at 13.3 mV) is drawn from that
run's voltage files. The pads' bars are drawn again as M9 wiring of their
nets, since sign-off takes its feed points on a net's own wires. The flow's
own estimate at the specification's 70 mW read 1.22% and 1.23%.

Sign-off
--------

The first whole run (``signoff run signoff/lrb_top.toml``) ended in SIGNOFF
FAIL, with 18 checks passed. The failing groups were then run again on the
last layout with ``--only``:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - Last layout
   * - equiv, rtl
     - ``u_lane4/lane_index[0]`` on the renamed tie net
     - pass
   * - structure
     - ``scan_out[40]`` driven twice, and ``ahb_htrans[0]`` and ``bru_tag[8]`` unread but not listed
     - ``ahb_htrans[0]`` and ``bru_tag[8]`` unread but not listed
   * - ir
     - feed points on no wire of their net
     - pass, 0.67%
   * - electrical
     - 6 broadcast pins over 320 ps of slew, 2,516 ports without a buffer
     - 2,432 ports that share a lane pin's shape
   * - slack
     - hold -9.5 ps (FF), 224 endpoints at lanes 3 and 4
     - hold -3.7 ps (SS), 16 endpoints at lanes 2, 4, 5 and 6
   * - parasitics
     - 2,432 nets without parasitics
     - the same nets, since a port and a lane pin that share one shape have no wire
   * - routing
     - 4,168 M4 spacing, 91 end-of-line and 80 short markers at the lanes' inner-edge pins, read against the abstract's 0.024 um holes
     - 4,114, 65 and 54, the same cause
   * - drc
     - M4.W.3, 96 markers at the grid's M4 to M5 via arrays (x = 142 um, y = 109 to 111 um); M4.S.2, 4 markers where top wires end 32 nm from lane metal (x = 260.7 and 480.4 um)
     - not run again
   * - crossings
     - 1,675 crossings without a ``[[crossing]]`` entry
     - not run again
   * - mutants
     - the pending row has nothing left under it
     - not run again
   * - record
     - no row in ``runs/signoff.csv``
     - not run again

Open
----

* The lane abstract's obstructions at its pins: the routing faults and the
  M4.S.2 markers come from the difference between the abstract that sign-off
  reads and the copy with wider holes that the router used. An abstract that
  keeps its obstruction strips but states their design rule width as the
  minimum (0.024 um) on M4 and M5 would let both agree.
* The ports that share a lane pin's shape have no buffer and no wire, which
  the electrical and parasitics checks count against them. The floorplan
  leaves no room for either, since the lanes run the full height.
* Hold at the lanes' ports, a few picoseconds, as above.
* The M4.W.3 markers: the via arrays between M4 and M5 in the channel between
  lanes 1 and 2 have M4 0.096 um tall, an even multiple of the minimum width.
* DRC ran on 162 of the die's 806 windows.
