Routed top of release 1.6 and the setup swap after routing
==========================================================

Release 1.6 builds the top again from the RTL with its three fixes. Two of
them add timing paths: the exit strobe and the resume bits are masked at the
port by the east-edge flush register, and ``hresetn`` reaches the AHB
slave's bus registers directly. Each layout below is a development build of
the whole top flow (4 threads) on the lane of release 1.5, which the
unchanged lane RTL rebuilds byte for byte.

First layout (``6823212``)
--------------------------

The new output paths were the worst at global route, before their repair.
The east-edge register ``e0_flush_valid`` stands in the channel between lanes
5 and 6 and reaches ``ren_exit_iteration[0]`` through the mask and the field
multiplexer::

   Startpoint: u_east_edge.e0_flush_valid$_SDFF_PP0_
   Endpoint: ren_exit_iteration[0] (output port clocked by clk)
      613.35 ^ u_east_edge.e0_flush_valid$_SDFF_PP0_/CLK
      984.37 v remap14345/Y (NOR2x2_ASAP7_75t_SL)     ren_exit_valid_former
     1079.72 ^ ren_exit_iteration[0] (out)
                                -51.47   slack (VIOLATED)

The repair at global route closed them, and they do not appear among the
worst paths after detailed routing. The routed layout instead missed setup on
the wires from the east pins to the east-edge registers, which came out
46 ps slower than in a build of release 1.5's RTL (``bru_tag[2]``: 249 ps
from the pin to the register against 203 ps):

======================== ================== ================ ==========================================
Run                      Worst setup (ps)   Worst hold (ps)  Worst path
======================== ================== ================ ==========================================
flow, extracted          -12.3              +5.2             ``bru_tag[2]`` to ``u_east_edge.e0_tag[2]``
sign-off, ``func938``    -8.7               +7.4             the same, 8 endpoints, -27.4 ps in all
======================== ================== ================ ==========================================

The setup swap
--------------

``flow/lrb_top/setup_swap.tcl`` runs at the end of the routing hook, in a
session of its own on a copy with extracted wires, as the lane clock trim
does. Every endpoint within 10 ps of its setup bound gets the RVT and LVT
logic cells of its worst path swapped for the SLVT cell of the same function
and size, up to three rounds, and the routing session applies the list. The
three Vt flavours of a cell share one footprint and one set of pins, so no
wire changes. Port buffers keep their protection from repairs and take the
swap.

On the first layout (``eafea1f``):

======================== ====================== ============================
Step                     Worst setup (ps)       Worst hold (ps)
======================== ====================== ============================
before the swaps         -12.3                  +5.2
round 1, 123 cells       +3.2                   +5.2
round 2, 3 cells         +10.6                  +5.2
sign-off, ``func938``    +15.3                  +7.4
======================== ====================== ============================

Layout with the last RTL fix (``ade31c2``)
------------------------------------------

The release of an unnamed session at the end strobe (review row R51) changed
the netlist again. This routing came out at +9.7 ps before the swaps, and 11
cells were swapped (+11.1 ps). Sign-off of the slack and electrical groups:

======================== ====================== ===========================================
Mode, corner             Setup (ps)             Hold (ps)
======================== ====================== ===========================================
``func938``, SS          +10.6                  +15.1
``func``, FF             \-                     +0.0 (``dec_uop[720]`` into ``u_lane7``)
======================== ====================== ===========================================

The hold at the fast corner is met with no margin. The path is a north port
straight into lane 7, whose clock the lane clock trim had left with one
delay buffer in its hang. The trim's own extraction read that input's hold
as +8.2 ps and its output's as +17.6 ps, so it kept the buffer. The next four
paths have +2.5 to +3.6 ps. Runs repeat exactly at a fixed thread count, so
a rebuild of that RTL would give the same figure.

Layout with the map bus held between beats (``68f464f``)
---------------------------------------------------------

The broadcast now takes the map bus only on a beat (review row R60), which
changed the netlist once more. This routing came out at -7.3 ps before the
swaps, 55 cells were swapped (+10.8 ps), and the lane clock trim took one of
lane 2's two delay buffers out of its hang. Sign-off of the slack group gave
+13.7 ps of setup (``func938``, SS) and +7.2 ps of hold (FF, within
``u_control``), so the thin hold of the layout before is gone. This is the
layout that the release's clean run rebuilds.

The electrical group stays open on the port-buffer item alone, the
``tool:`` row, tried again on this layout.
