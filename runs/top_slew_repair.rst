Top: slew repair after routing
==============================

The clean-checkout run at 4dceb5a, the first with the smaller lane, failed
the top's electrical group on two pins beside the port-buffer row::

    fail slew/func/SS: 2 pins over; worst u_lane3/scan_en 0.3251 ns (at most 0.3005), broadcast_2_cmd_load_data_23/A 0.3332 ns (at most 0.32)

Both are broadcast nets from the top region across lane 3. The new lane's
views have more capacitance on these pins (``scan_en`` 11.0 fF against
4.0 fF, ``cmd_load_data[23]`` 5.0 fF against 2.8 fF), because the lane's
placement no longer keeps buffers right behind every input, so nets that
had met the limit with a little room no longer did. The global route's
estimate reads such long nets 10 to 20% short of extraction, and the test
controls have no slew at all in the flow's functional timing, where case
analysis holds them at 0.

Fix. The extraction session that already measures the lanes' port hold
after detailed routing (flow/lrb_top/lane_hold.tcl) now also lists every
instance pin within 10% of the SDC's slew limit, or 4% of a lane pin's
own, with the test controls freed from case analysis. The routed pass
(flow/lrb_top/route_done.tcl) opens only those nets to one more
``repair_design``, on the placement's estimate with a 30% margin, lifts the
case analysis for it, and routes every touched net again. The broadcast
nets and repeaters are opened for that repair and kept from others again
after it.

On the top rebuilt from the run's global route, seven nets were listed,
17 buffers went into six of them, and the router finished with 0
violations. ``signoff run --only electrical,slack,parasitics,routing``
then gave::

    OPEN  electrical   12 of 13 items passed, 180 s
            fail port_buffers: 2432 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  slack        42 of 42 items passed, 184 s

The whole sign-off of the fixed flow is in release.rst.
