Wendover-LRB integration notes
==============================

Wendover-LRB is delivered as one hard block, ``lrb_top``, with its eight
``lrb_lane`` partitions and 24 fakeram_32x46 macros placed inside it. There is
one block per core. It sits in the front end between the decoders (north) and
rename and dispatch (south), with the branch unit's inputs arriving from the
east and the control registers on the fabric's AHB-Lite bus from the west. The
ports, formats and register fields are specified in the Wendover-LRB interface
document, and these notes add only what the chip and core integration needs.

Deliverables
------------

========================= ===========================================================================
View                      Contents
========================= ===========================================================================
GDS                       ``lrb_top`` with the eight lanes and the bump pads merged in
LEF                       abstract of ``lrb_top`` (outline, pins, obstructions, the M9 supply pads)
Liberty                   ``lrb_top`` at the kit's SS (0.63 V, 100 C), TT and FF corners
IR map                    static IR drop of both levels at 1.25 times the peak workload's power
Netlist                   ``lrb_top`` and ``lrb_lane`` after layout, with the stitched scan chains
SPEF                      extracted parasitics of ``lrb_top`` and of ``lrb_lane``
SDC                       ``lrb_top`` constraints for the ``func`` and ``shift`` modes
Lane abstract             LEF and Liberty of ``lrb_lane``, for flat timing of the block
========================= ===========================================================================

The tools that build each view are listed in ``tools/README.rst``.

Outline and pins
----------------

The block is a 612.9 x 122.58 um rectangle, placed in R0 with its long side
east-west. The outline is fixed at RTL freeze. M1 to M8 are used over the
whole area and M9 holds the supply pads, so no chip signal wiring may cross
the block. The specification's Floorplan section gives the regions inside.

===================== ======================================================================= ======= ===========================
Edge                  Ports                                                                   Layer   Budget at the port (max)
===================== ======================================================================= ======= ===========================
north, over lane s    ``dec_valid[s]``, slot ``s`` of ``dec_uop``, ``scan_in`` and             M5      input 500 ps
                      ``scan_out`` of chains ``5s`` to ``5s + 4``
north, top region     ``dec_ready``, ``dec_continue``, ``dec_replay``, ``dec_resume_*``,      M5      output 560 ps, input 500 ps
                      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, chains 40 to 44
south, under lane s   ``ren_valid[s]``, slot ``s`` of ``ren_uop``, entries ``8s`` to            M5      output 560 ps, exit map 625 ps
                      ``8s + 7`` of ``ren_exit_map``
south, top region     ``ren_credit``, ``ren_exit_valid``, ``ren_exit_restore``,                M5      output 560 ps, ``ren_exit_*``
                      ``ren_exit_session``, ``ren_exit_iteration``, ``ren_map_*``,                     625 ps, input 500 ps
                      ``ren_release_*``
east                  ``bru_*``                                                               M4      input 690 ps
west                  ``ahb_*``, ``hclk``, ``hresetn``                                        M4      1.25 ns each way on ``hclk``
===================== ======================================================================= ======= ===========================

Budgets are the delays outside the block, against ``clk`` unless noted, with
minimum delays of 0. The north and south pins over a lane stand right above
or below that lane's own pins, so each slot's wiring goes straight across the
edge. These ports have no buffer of the top's own, since the lanes run the
full height. Each one reaches, over a 0.5 um wire, a port buffer of its lane,
which is the load or the driver that the decoders and the renamer see. The east and west pins are spread over y = 36.24 to 86.24 um, the band
in which the top's wiring crosses the lanes. Inputs are timed from a BUFx2
driver and outputs into a 4 fF load. In the ``shift`` mode every port has 3 ns
each way at 10 ns, with chain 44's ``scan_in`` and ``scan_out`` on ``hclk``.

The ``bru_*`` inputs are first registered about 133 um inside the block, in
the channel between ``u_lane5`` and ``u_lane6``, and not at the east edge.

Supply
------

VDD and VSS enter only through 24 bump pads on M9, which are the block's supply
pins. The pads sit on a 50 um grid in two rows at y = 36.29 and 86.29 um,
twelve a row from x = 31.45 to 581.45 um, each rounded to the M9 tracks. Counting rows and columns from
the south-west pad, a pad is VDD when its row and column add up to an even
number and VSS otherwise, so the rails alternate along a row and between the
rows. Each pad is 14.8 um square, drawn as six 1.6 um bars on a 2.64 um pitch
to meet the M9 width rule.

The package must place one bump on every pad, with the pad's net, at the
kit's 0.7 V (the sign-off corner is 0.63 V). The block has no other supply
connection. Its static IR drop is held to 3% per rail at 1.25 times the peak
workload's power inside the block, so the drop in the package and bumps comes
on top of that. The peak draw is estimated at about 70 mW, or about 8 mA for
each VDD bump.

Clocks and resets
-----------------

======== ============ ============ ============================================================
Port     Functional   Scan shift   Notes
======== ============ ============ ============================================================
``clk``  800 MHz      100 MHz      core clock, drives the lanes and the top
``hclk`` 400 MHz      100 MHz      fabric clock of the AHB-Lite slave, asynchronous to ``clk``
======== ============ ============ ============================================================

The block was timed with 35 ps of setup uncertainty on ``clk``, 75 ps on
``hclk`` and 10 ps of hold uncertainty on both. Every crossing between the two
clocks is inside the block.

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``hresetn`` for at
least 3 ``hclk`` cycles, with both clocks running. Either may be asserted
asynchronously and on its own, and the interface document's Resets section
gives what each does alone. ``test_mode`` bypasses both reset synchronizers
and must be held at 0 in functional mode.

Requirements on the core
------------------------

The decoders:

* present a group only when ``dec_ready`` is high, and put a captured loop in
  its slots aligned (body micro-op ``p`` in slot ``p mod 8``) if it is to be
  replayed,
* present nothing after a group that holds a loop end mark until
  ``dec_continue`` or a rising ``dec_replay`` answers it,
* present nothing while ``dec_replay`` is high, and resume where
  ``dec_resume_loop`` and ``dec_resume_redirect`` say in the first cycle in
  which it is low, and
* present no group of the new path for two cycles after the cycle in which
  ``bru_flush_valid`` is asserted.

The renamer:

* takes every presented group in its cycle and returns one ``ren_credit``
  pulse for each group it consumes (the buffer starts with 8 credits),
* answers ``ren_map_request`` with the eight ``ren_map_*`` beats once it has
  renamed every group presented before the request,
* replaces its map with ``ren_exit_map`` on every ``ren_exit_valid`` strobe,
  and
* returns every pool tag it frees on ``ren_release_*``. The pool (register
  ``POOL``) belongs to the buffer, so the core's own free list must not hand
  out its tags, and no pool tag may be held when ``rst_n`` or a ``POOL`` write
  marks the pool free.

The branch unit:

* reports ``bru_valid`` only for a replayed loop-closing branch whose outcome
  differs from its predicted exit mark, with the session and iteration from its
  loop field and its own ``dest_tag`` on ``bru_tag``,
* sends ``bru_retire_valid`` when the last surviving closing branch of a session
  retires, and never for a session that a flush killed or whose session-end map
  carries iteration 0, and
* sends ``bru_flush_valid`` on every core flush, with ``bru_flush_kill`` and
  ``bru_flush_session`` naming the oldest session that has no surviving closing
  branch.

Control registers
-----------------

The block runs from its reset values, with the pool at tags 256 to 511. If
the core sets aside another block of tags for the buffer, the pool is moved
before captures are enabled.

=========== =========== ==========================================================================================================
Register    Reset       Setting
=========== =========== ==========================================================================================================
``CTRL``    0x0000_0005 captures enabled, confidence threshold 2
``POOL``    0x0008_0100 256 tags from tag 256, applied only with ``CTRL.ENABLE`` at 0, ``STATUS[7:4]`` at 0 and ``STATUS[3]`` at 1
``TAGWAIT`` 0x0000_0010 16 cycles before a session gives up on tags
=========== =========== ==========================================================================================================

To move the pool, clear ``CTRL.ENABLE``, wait until ``STATUS[7:4]`` reads 0
(every session retired or flushed) and ``STATUS[3]`` reads 1 (every pool tag
back from the renamer), write ``POOL`` and set ``CTRL.ENABLE`` again. The
counters at 0x10 to 0x20 can be read and written at any time.

DFT
---

Every flop is on a scan chain except the stages of the synchronizers. The
block has 45 chains on ``scan_in[44:0]`` and ``scan_out[44:0]``: five in each
lane (chains ``5l`` to ``5l + 4``, about 975 flops each), four core chains of
the top (40 to 43, about 4,100 flops in all) and one chain on ``hclk`` (44, 77
flops). Each chain holds one clock domain, and none ends on a synchronizer's
first stage. For shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en`` also drives the
test enable of every clock gate. The chains are stitched again after the clock
tree in the order of its leaves, so only the delivered netlist gives their
order.

Estimates
---------

The fakeram_32x46 has only a typical timing view. Its timing is derated by 10%
at every corner, so every path through a macro is an estimate. Its power is
taken as 0.35 mW per macro at 800 MHz, which is also an estimate and enters the
IR map and the 70 mW peak. The macro has no layout in the kit, so the GDS holds
it as a black box and DRC and LVS see it as one.
