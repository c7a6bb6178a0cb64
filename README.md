# Wendover-LRB

Wendover-LRB is the checkpointed loop replay buffer with early rename of an
8-wide out-of-order core, taken from RTL to GDS in ASAP7. It sits as a strip
between the decoders and the renamer, records one pass of a predicted loop
and then replays it with the decoders held, up to eight renamed micro-ops a
cycle, with the rename map restored from checkpoints after a wrong exit. The
strip holds eight hardened `lrb_lane` partitions and the `lrb_top` logic,
with 24 fakeram_32x46 macros and its power grid from the package bumps.
Since release 1.3 one layout serves two speed grades: 800 MHz (mode `func`)
and 937.5 MHz, 1:1 with an LPDDR5X-7500 controller's DFI clock (mode
`func938`), with scan shift at 100 MHz (mode `shift`). Release 1.5 is
release 1.4's routed strip with one fix made in the metal layers alone, and a
testbench whose random regression passes every seed.

<img src="doc/images/lrb_top_routed.png" alt="The routed strip, lanes 0 to 3 west and 4 to 7 east of the top region" width="720">

## Targets and results

Unless a row names another run, the figures come from the whole `make signoff`
on a clean checkout of `add22cc`, release 1.5 ([runs/release_1_5.rst](runs/release_1_5.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). Figures that involve the SRAM macros rest on its
typical-only view and the 0.41 mW estimate, so they are estimates. Slack is
in ps, setup at SS and hold at the worse of SS and FF. A figure that does not
depend on the mode stands in the first column, since one layout serves all
modes. Power and IR are taken at the peak from release 1.4 on; releases 1.0
to 1.3 judged them over the whole workload run.

| Target | Limit | `func`, 800 MHz | `func938`, 937.5 MHz | Run |
|---|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | 8.00 (the bench is cycle-based) | bench `workload` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | 5 | every bench run |
| Lane setup, hold | no negative slack | +93.4, +3.0 (FF, feed-through) | +64.4, +3.0 | lane sign-off |
| Top setup, hold | no negative slack | +141.1, +8.8 (FF) | +17.9, +8.8 | top sign-off |
| Shift mode setup, hold | no negative slack | lane +3,893, +8.9; top +235.8, +8.8; flat +236, +8 | | both sign-offs, `make checks` |
| Flat timing, top with all eight lanes | no negative slack | +137, +8 (FF) | +14, +8 (FF) | `make checks` |
| Power at the peak (TT), the steady state of the first replay session | goals: lane 4.37 mW, strip 41.26 mW (10% under 1.3's peak) | lane 3.00, strip 28.8 mW (scaled from `func938`, an estimate) | lane 3.517, strip 33.734 mW (1.3 at the peak: 4.863 and 45.848) | both sign-offs (`goals`) |
| Static IR drop, lane (0.9% share at the peak) | 3% per rail at 1.25 times peak | | 0.370% VDD, 0.392% VSS (2.74 mV) | lane sign-off |
| Static IR drop, top (1.5% share at the peak) | as above | | 0.877% VDD, 0.884% VSS (6.19 mV) | top sign-off |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | | VDD 1.097% (7.68 mV), VSS 1.105% (7.74 mV) on the strip maps; at most 1.56% and 1.60% with the top's and a lane's worst points simply added (1.3 at its peak: 1.315% and 1.266%) | `make handoff` |
| SLVT share | at most 28% of cells | lane 0.9%, top 12.7%, whole design 3.7% | | `make checks` |
| Lane utilization, spares included | 52% | 50.8% (3,569.4 um2 of cells and taps over 7,024 um2) | | `make checks` |
| Spare cells, distance to a spare of each function | lane 25 um, top 20 um | lane 8 clusters, 128 cells, 22.0 um; top 60 clusters, 960 cells, 17.6 um; none used, the change in metal included | | `make checks` |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um, lane 58.968 x 122.58 um, both as in 1.2 | | sign-off |
| Cells | about 200,000 | 186,427 over both levels by the sign-off's count (placed: lane 21,546, top 53,712, both 1.4's; synthesis: lane 18,934, top 35,039 for the patched RTL that the equivalence reads) | | top sign-off |
| Mutants caught, all and control | 85% and 70% | top 93.3% and 85%, lane 100% and 90% (default draw); seeds 7 and 11: top 90/85 and 90/85, lane 90/85 and 90/90 ([runs/random_regression_1_4.rst](runs/random_regression_1_4.rst)) | | sign-off |
| Coverage, lines and branches | 90% | top 98.8% and 98.0%, lane 100% and 100% | | sign-off |
| Random regression, `random` run | every seed passes | seeds 1 to 1,000 in Verilator and 1 to 200 in the project's simulator, all passing on the released design (1.4's RTL and bench: 107 and 22 failing) | | `make regression` |

Release 1.5 closes the random regression. On release 1.4's RTL and bench,
107 of 1,000 seeds of the `random` run failed in the sign-off command's
Verilator and 22 of 200 in the project's simulator
([runs/random_regression_1_4.rst](runs/random_regression_1_4.rst)). Every one
traced to two causes, both outside the RTL: the model counted a capture and
an abort for a one-group body met by a flush at its start decision, where the
specification counts neither, and the bench killed a record that no core can
name, since its capture start was denied by the same flush. The bench now
draws its stimulus from its own generator, seeded from `+seed`, so a seed is
one stimulus in both simulators, and the `decoder_mode` race is gone. A sweep
of overlapping resets in the `resets` run then found a fault in the RTL: a
fabric reset that overlaps a core reset let the AHB slave answer OKAY before it
could have seen the core's ready flag, where the interface gives ERROR
([runs/reset_overlap.rst](runs/reset_overlap.rst)). The fix takes the ready
flag's synchronizer out of the fabric reset. It is made on 1.4's routed top
with two spare inverters and two rerouted pins
([runs/eco_1_5.rst](runs/eco_1_5.rst),
[doc/images/lrb_top_eco.png](doc/images/lrb_top_eco.png)), so the core keeps
1.4's base layers, outline, pins, bumps, clocks and budgets. The RTL and bench
in `rtl/` and `tb/` stay 1.4's, so that make still rebuilds 1.4's routed
database, and `eco/ready_sync.patch` carries the fix and its check. Review rows
R46 to R50 cover the plan.

Release 1.4 takes power back at the faster grade in 1.3's outline, pins,
bump pads, ports and cycle behaviour. Measured again at the peak, 1.3's
layouts drew 4.863 mW a lane and 45.848 mW for the strip, 1.26 and 1.24
times their run averages ([runs/power_peak_1_3.rst](runs/power_peak_1_3.rst)).
The enable activity of every register bank in that window
([runs/enable_activity_1_3.rst](runs/enable_activity_1_3.rst)) showed the
lane's map copy clocked in every cycle with 2 of its 64 entries loading, and
at the top the allocator's bitmaps, the predictor's table, the capture's row
figures and the sequencer's range slots clocked far more often than they
load. The RTL now clocks those banks through gates and isolates the map's
sums per group of eight entries ([runs/rtl_freeze.rst](runs/rtl_freeze.rst),
review rows R40 to R45). Each changed unit is proved equal to its 1.3 RTL
(`make unit-equivalence`), and the locked bench passes unchanged. The lane
fell by 27.7% and the strip by 26.4%, the lane's area by 70.3 um2
([runs/power_recovery_1_4.rst](runs/power_recovery_1_4.rst),
[doc/images/power_units_lrb_lane.png](doc/images/power_units_lrb_lane.png),
[doc/images/power_units_lrb_top.png](doc/images/power_units_lrb_top.png)). On
a body that writes registers in all eight groups of the map the lane saves
7.3% ([runs/probe_all_groups.rst](runs/probe_all_groups.rst)).

The strip's IR maps at 1.25 times the peak, with each lane's own drop added
at its place, are [doc/images/strip_ir_vdd.png](doc/images/strip_ir_vdd.png)
and [doc/images/strip_ir_vss.png](doc/images/strip_ir_vss.png), and 1.3's at
its peak [doc/images/strip_ir_vdd_peak_1_3.png](doc/images/strip_ir_vdd_peak_1_3.png)
and [doc/images/strip_ir_vss_peak_1_3.png](doc/images/strip_ir_vss_peak_1_3.png).

## What is closed and what is open

The lane is signed off (`SIGNOFF PASS`) in all three modes, with its power
goal. The top is not: it ends in `SIGNOFF OPEN` on one item, the port
buffers, that the sign-off command cannot judge through a hardened lane. The
rest of the top passed in all three modes, its power goal, its IR share and
the `frozen` comparison with 1.4's routed top included.

Closed:

- the specification, interface and review table (R1 to R50),
- the full-size RTL, frozen for 1.4 with the clock gates of five units
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and its one fix of 1.5 in
  `eco/ready_sync.patch`,
- the testbench, corrected for 1.5 with its reference model, twelve runs,
  coverage and mutants in CI, and `CHECKPOINTS` = 3; the `random` run passes
  seeds 1 to 1,000 in Verilator and 1 to 200 in the project's simulator on
  the released design (`make regression`),
- both levels routed to GDS from 1.4's RTL on the committed flow with their
  spare cells, the lanes and bump pads merged into the top, and the top's
  change in metal on that database (`make lrb_top-eco`), equal to the patched
  RTL and, outside the change, pin for pin to 1.4's netlist
  (`make eco-netlist-diff`),
- every group of the lane's sign-off and every group but one of the top's,
  in `func`, `func938` and `shift`, the power goals of both levels and the IR
  shares at the peak among them,
- the project's own scripts in [checks/](checks/), 10 of 10.

The sign-off command and the project's scripts each left something out, as
their reports say. In the clean run at `add22cc`:

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. The bench runs its clock at 1.25 ns except in the power check's workload, which runs it at 1.0666 ns. The bench and RTL are 1.4's with `eco/ready_sync.patch` applied (`make eco-tree`). The `random` run's seeds 1 to 4 are four of the regression's 1,000 (`make regression`, all passing on the released design). |
| mutants | pass | Survivors of the default draw: lane 96 and 108 (control); top 0 and 19 (all) and 92, 97 and 108 (control), in the images' beat selects and the allocator's rollback, logic that 1.4 did not change. Survivors of the new logic, in the draws at seeds 7 and 11 too, open the map's gates on the offset table's beats as well, which the bench doesn't see; the unit equivalence fails on that change (`make unit-equivalence-test`). The fix of 1.5 removes top seed 7's survivor no. 14 from the draw, and its new no. 15 (the acknowledge synchronizer's first stage reset to 0) only moves a wait count inside the interface's 5 or 6. Top seeds 7 and 11 keep 90% of all mutants but 85% of control ones against 1.4's 90%: nos. 109 and 105, which 1.4's bench killed only through its model fault, change timing that the interface leaves free ([signoff/pending](signoff/pending)). |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out`. The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top. |
| crossings | pass | The shift mode was not searched. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Judged in `func938` on the workload at 1.0666 ns, counted from 884.2 to 949.2 ns, the peak window (cycles 830 to 890 on 1.5's bench, 835 to 895 on 1.4's). Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.41 mW estimate. The `func` figures in the table above are the `func938` run's dynamic power scaled by 800/937.5 with its leakage, not a run of their own. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. Further draws ([runs/drc_coverage.rst](runs/drc_coverage.rst)) checked all 78 lane windows on the 1.4 lane, which 1.5 keeps, and 482 of the top's 806 on the 1.4 and 1.5 tops, all 130 of the top region and both windows of the change in metal among them, with no marker. The macro is a black box taken as its LEF pins. Markers in rules that stock blocks break too are not judged (19,572 in the lane, 305,484 at the top). |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, each written in a session of its own, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked. The top's port-buffer item is open (below). |
| frozen | top pass, lane not applicable | The top is compared with 1.4's routed DEF (`build/eco_base`): 0 cells added, removed, resized or moved, 3 nets rerouted. The lane's final DEF is 1.4's byte for byte, and the command refuses a start that is the final layout itself, so the lane's configuration freezes nothing. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` and compared none. The release runs compared them (17 and 18 items held). |
| bench, exit map | listed miss | The strict check that `ren_exit_map` holds between strobes (`exit_map_hold`) fails, since the lanes load their copies two cycles before the strobe. The interface's rule that the map is valid only at a strobe stands. The check is not in the runs list. |
| project scripts | 10 of 10 pass | Scan shift through all 45 chains, four-state reset, lane utilization, SLVT share, flat timing in all three modes, port-register clocks, the lanes' buffers behind the top's edge ports, and the spare cells of both levels. |

Open, each with its figure and cause in [signoff/pending](signoff/pending) where
the sign-off command reports it:

- The sign-off command's port-buffer item at the top, tried again on the 1.5
  layout. The lanes run the strip's full height, so the 2,432 north and
  south ports reach the lane pins over a 0.5 um wire, and each meets the
  lane's own port buffer right behind the pin. The command reads the lane as
  a box and can't see that buffer. The item is listed as a limit of the
  tool, and `make checks-edge-ports` confirms the lanes' buffers from both
  netlists in its place (2,432 ports, none unbuffered).
- The top's clock insertion (review row R43) stays as 1.4 published it, since
  a change in metal can't move the tree: the top's registers see the clock
  83.8 ps earlier at SS than in 1.3 (59.4 ps at TT, 46.3 ps at FF), and the
  lanes' clock pins 77.9 ps earlier, against the port-clock script's bound of
  62.5 ps. Timing holds, since every budget counts from the mean arrival, but
  the core must balance its clock against 1.4's figures in
  [doc/integration.rst](doc/integration.rst). The next release in the base
  layers restores it.
- 144 of the 487 top windows that the DRC coverage target names (the
  channels, the die's edges and lanes 3 and 4) are still unchecked, five of
  them drawn by no seed read so far. 1.4's four draws and 1.5's seven checked
  343 of them, and every window that the change in metal touches, with no
  marker ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- A kill that names a record which never became a session is outside the
  interface, and the RTL answers it by freeing a live record through the
  free record's stale age row. The bench no longer sends such kills, the
  integration notes describe the answer, and the RTL's hardening waits for a
  release in the base layers.
- The top's control mutant rate at seeds 7 and 11 is 85% against 1.4's 90%
  (nos. 109 and 105, above).
- The strict `ren_exit_map` hold check, a listed miss as above.

Thin margins, all passing: the faster grade's setup at the top (+17.9 ps,
+14 ps flat), hold at FF (the lane's `dec_valid` to `cap_slot_valid`
feed-through +3.0 ps, the top +8.8 ps, flat +8 ps), and the top's core scan
chains of up to 1,025 flops against about 1,000. The notes for chip
integration in [doc/integration.rst](doc/integration.rst) give the figures
and their runs.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). [runs/](runs/) keeps
the table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's bench, coverage and mutant checks on both
levels side by side, the lane through global placement with its constraint and
floorplan checks, the equivalence of that netlist with the RTL, and the early
constraint checks of both levels (about 20 minutes). `make help` lists the flow
targets.

`make signoff` builds each level from the RTL (`make L-final`, the flow's
`base` variant, and the lane's views), saves both routed databases as 1.4's
base (`make eco-base`), applies the patches of `eco/` to a copy of the RTL and
bench (`make eco-tree`) and synthesizes that copy (`make lrb_top-eco-synth`),
makes the top's change in metal (`make lrb_top-eco`, the flow's `eco`
variant), runs the whole sign-off of the lane and then of the top in `func`,
`func938` and `shift`, and then the project's own scripts (`make checks`).
`make signoff SIGNOFF_FLAGS=--record` also records the figures.
`make eco-netlist-diff` compares the changed top's netlist with the base's
pin by pin, and `make eco-check-test` runs the patch's overlap sweep on 1.4's
RTL, where it must fail. `make regression` runs the bench's `random` run over
seeds 1 to 1,000 in Verilator and 1 to 200 in the project's simulator
(`REGRESSION_DESIGN=build/eco/designs/lrb_top.json` for the released design,
about 30 minutes), and `make regression-test` sees it fail on a bad bench.
`make slack-histograms` draws the setup slack of both routed levels in a mode
(`HIST_MODE`, default `func938`) from the sign-off runs' netlists and
parasitics, and needs Python's matplotlib (`HIST_PYTHON` can name a virtual
environment that has it).
`make fill-table` gives the decap, filler and tap cells of both final
layouts. `make power-units` gives each level's power by unit and group from
its sign-off run, and `make power-units-pictures` draws two releases side by
side. `make enable-activity` counts, for every register bank of the RTL, the
share of the power window's cycles in which it loads and changes (about 8
minutes). `make unit-equivalence` proves each clock-gated unit equal to its
release 1.3 RTL.

`make handoff` then writes the views for chip integration into
`build/handoff/`: the GDS of the strip with the lanes and bump pads merged,
LEF and Liberty (slow, typical, fast) of both levels and the lane's GDS, the
final Verilog of each level, SPEF of each level at each corner, the SDC of
each level in each mode with every value in place, and the IR maps with their
voltage data. `make ir-maps` draws the strip's IR maps at 1.25 times the
peak's power. The file of each view is listed in the integration notes
(Hand-off views), and `flow/handoff/views.txt` is the list that `make handoff`
checks, failing on any view that is missing or empty. Its SDC come in all
three modes. It also runs `make eco-base`, which checks the spare cells and
saves each level's routed database, DEF and SDC as
`build/eco_base/L_eco_base.*`, the start of later changes in metal only. `make gds-digest GDS_A=... GDS_B=...` compares two GDS
files with the dates that the GDS writer stamps zeroed. `make ir-maps` needs ImageMagick and the DejaVu fonts
from Debian's packages.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Build outputs go to `build/`, which is
best a link to a cache folder.

## Release

Each release is built and checked by `make signoff` on a clean checkout,
followed by `make handoff` and `signoff run --release` on each level. A
release stays buildable from its own commit: 1.0, 1.1, 1.3 and 1.4 by their
own `make signoff` from the RTL, 1.2 by its own `make signoff`, which
rebuilds 1.1's layouts from `623975a` first, and 1.5 by its own, which
builds 1.4's layouts from the RTL in its tree and then changes the top in
metal.

| Release | Commit | What changed | `lrb_lane` | `lrb_top` |
|---|---|---|---|---|
| 1.0 ([runs/release.rst](runs/release.rst)) | `1aa39c1` | first release | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `623975a` | spare cells in both levels, denser lane placement, no buffers without loads at the top, review findings R25 to R31 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)) | `7b92bff` | a change in metal only on 1.1's layouts: exit fields that hold between strobes and `CTRL.PAIR_OFF` from eight of the top's spares, the lane's unenclosed supply via made legal, review findings R32 to R35 | `SIGNOFF PASS` (30 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |
| 1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)) | `d25ac7b` | built again from 1.2's RTL for the 937.5 MHz grade (`func938`) beside 800 MHz, in 1.2's outline and pins; review findings R36 to R39 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.4 ([runs/release_1_4.rst](runs/release_1_4.rst)) | `1c6dda4` | power and IR judged at the peak; clock gates in five units from the peak's enable activity, the map's sums isolated per group; power 27.7% lower a lane and 26.4% for the strip in 1.3's outline and pins; review findings R40 to R45 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.5 ([runs/release_1_5.rst](runs/release_1_5.rst)) | `add22cc` | random regression closed (bench and model faults traced and corrected); the AHB slave's answer to overlapping resets fixed by moving two pins on 1.4's routed top; review findings R46 to R50 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |

A release admits nothing open, so the top's port-buffer item, which
`make signoff` reports as `SIGNOFF OPEN`, fails its release run. A level that
ends in `SIGNOFF OPEN` is not signed off, even when its only open item is a
limit of the tool. As long as the top ends so, Wendover-LRB is not signed
off, and it is handed over from its best routed layout with the open items
above.
