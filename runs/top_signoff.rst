Top sign-off on the committed flow
==================================

The top's last whole sign-off before this pass ran on a layout routed with a
private copy of the lane abstract, and failed on the ports over and under the
lanes (no buffer, no wire, hold), on the router's markers at the lane pins, on
DRC, on unlisted crossings and on the missing record. This pass routes the top
on the committed abstract and runs the whole sign-off on the result, commit
``d7fa185``, in the working copy.

::

    SIGNOFF FAIL lrb_top (not signed off): 27 passed; failed: drc, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults
    FAIL  drc          3 of 4 items passed, 4414 s
            fail pending/*: nothing fails under the pending row lrb_top:drc:*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lrb_top:record:*: remove the row
    OPEN  electrical   12 of 13 items passed, 712 s
            fail port_buffers: 2432 ports meet logic with no buffer or pad between: dec_uop[0], ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 713 s
    PASS  routing      6 of 6 items passed, 1385 s
    PASS  parasitics   3 of 3 items passed, 712 s
    PASS  crossings    7 of 7 items passed, 226 s

DRC and the record failed only because their pending rows were still listed
when the run started. DRC found nothing in the windows it checked, and
``--record`` wrote the top's figures to ``runs/signoff.csv``. Both rows have
since been taken off the pending list, so the only item left is the
port-buffer item, open as a limit of the tool (see below). The drc group
checked 162 of the die's 806 windows.

What was mended
---------------

The lane's north and south pins now stand 0.5 um inside its edge, with their
holes in the abstract open to the edge, so the top draws a wire from each port
to its pin and sign-off extracts it (run record *Lane pins and abstract for
the top's router*). Four more faults came up on the way to a clean route.

* Global routing stopped with ``DRT-0073 No access point`` at the five pins
  within 0.2 um of a lane's side edge, whose holes opened sideways. Every
  inset pin's hole now opens to the north or south edge.
* It then stopped at ``ren_uop[70]`` in every lane. A lane wire on the next
  track came into the abstract as an obstruction beside the pin's hole. The
  lane's routing blockage now covers the whole hole, a wide spacing either
  side of the pin, out to the edge.
* Lane metal copied into the holes (added so that a top wire ending at a
  lane's inner edge keeps M4's end-to-end spacing) left 58 end-of-line
  markers at M5 pins, where a via landing sat 0.023 um past a pin's end. The
  copies are now made on M4 only.
* The second slew repair after global routing, which catches the test
  controls' trees that case analysis hides from the flow, added 848 buffers
  in 629 nets when every net was open to it, and the channel between lanes 2
  and 3 then overflowed (``GRT-0232``). It now reaches only the buffer trees
  of ``scan_en`` and ``test_mode`` (34 buffers in 24 nets), and detailed
  routing ends with no marker.
* ``test_mode`` drove both inner channels from its port, because the
  broadcast script kept the net from repair and gave it no root repeater:
  8 pins at 356 ps against 320 in the clean rebuild of ``9d2a1cd``. A
  broadcast net that a port drives now gets a root repeater, so the port is
  buffered.

Port buffers
------------

The sign-off command wants a buffer or pad at each port that switches. The
lanes run the strip's full height, as the floorplan requires, so the 2,432
north and south ports reach their lane pins over a 0.5 um wire above the
lane, where no cell fits. Each of them meets one of the lane's own port
buffers right behind the pin, but the command reads the lane as a box and
does not see it. The item stays open with a reason that starts with ``tool:``,
and ``make checks-edge-ports`` checks in its place that every such port meets
exactly one buffer inside its lane and nothing else. A band of buffer rows
between the die edge and the lanes was tried and turned down in review R24,
since it moves the frozen outline.

Figures
-------

=================================== ================== ==================
Figure                              Before (a338ffb)   This pass (d7fa185)
=================================== ================== ==================
Setup slack, functional, SS         +68.7 ps           +86.8 ps
Hold slack, functional, SS / FF     -3.7 ps / -1.8 ps  +24.7 ps / +10.9 ps
Setup slack, shift, SS              not recorded       +331.1 ps
Ports with no extracted wire        2,432              0
Router markers (sign-off)           4,233              0
DRC markers, 162 of 806 windows     100                0
Unlisted crossings                  1,675              0
Static IR drop at 31.3 mW           0.67%              0.61%
Cells placed (sign-off's count)     not recorded       51,109
Top's own cells in synthesis        32,658             32,542
=================================== ================== ==================

``make checks`` then ran the project's scripts on this layout, and all of
them passed. Flat timing of the top with all eight lanes, each lane's netlist
and SPEF under its instance path, on the sign-off command's extraction:

====== ============ ============ ============ ============
Mode   Setup, SS    Hold, SS     Setup, FF    Hold, FF
====== ============ ============ ============ ============
func   +60 ps       +28 ps       +325 ps      +6 ps
shift  +332 ps      +28 ps       +707 ps      +6 ps
====== ============ ============ ============ ============

The DRC deck ran on a sample of windows only, as the sign-off command draws
them, and the whole die has not been checked by it.
