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
`func938`), with scan shift at 100 MHz (mode `shift`). Release 1.6 is built
again from the RTL with three fixes, at flushes and after `hresetn`, and its
power and IR are measured with the renamer's map bus moving between beats.
The bench drives junk on the branch unit's fields between their strobes, so
a buffer that samples a field in another cycle fails it (the sign-off plants
one such fault), and the top's power and IR include the repeaters of those
fields.

<img src="doc/images/lrb_top_routed.png" alt="The routed strip, lanes 0 to 3 west and 4 to 7 east of the top region" width="720">

## Targets and results

Unless a row names another run, the figures come from the whole `make signoff`
on a clean checkout of `2e6811a` ([runs/bench_branch_fields.rst](runs/bench_branch_fields.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). That commit builds release 1.6's RTL into the same
layouts, byte for byte (same DEFs as the release's clean run `ffe4bb5`,
[runs/release_1_6.rst](runs/release_1_6.rst)), and differs from it in the
bench and the sign-off configuration alone. Figures that involve the SRAM macros rest on its
typical-only view and the 0.41 mW estimate, so they are estimates. Slack is
in ps, setup at SS and hold at the worse of SS and FF. A figure that does not
depend on the mode stands in the first column, since one layout serves all
modes. Power and IR are taken at the peak from release 1.4 on, from 1.6
with the renamer driving the map bus between beats, and from `2e6811a` with
the branch unit's fields moving between strobes too. Releases 1.0 to 1.3
judged them over the whole workload run.

| Target | Limit | `func`, 800 MHz | `func938`, 937.5 MHz | Run |
|---|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | 8.00 (the bench is cycle-based) | bench `workload` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | 5 | every bench run |
| Lane setup, hold | no negative slack | +93.4, +3.0 (FF, feed-through) | +64.4, +3.0 | lane sign-off |
| Top setup, hold | no negative slack | +147.7, +7.2 (FF) | +13.7, +7.2 | top sign-off |
| Shift mode setup, hold | no negative slack | lane +3,893, +8.9; top +263.8, +7.2; flat +262, +7 | | both sign-offs, `make checks` |
| Flat timing, top with all eight lanes | no negative slack | +141, +7 (FF) | +8, +7 (FF) | `make checks` |
| Power at the peak (TT), the steady state of the first replay session | goals: lane 4.37 mW, strip 41.26 mW (10% under 1.3's peak) | lane 3.00, strip 29.2 mW (scaled from `func938`, an estimate) | lane 3.517, strip 34.139 mW with the map bus and the branch fields moving (the same layouts with the branch fields held, as in 1.6's clean run: 3.517 and 33.581; 1.5 with the map bus still: 3.517 and 33.734; 1.3 at the peak: 4.863 and 45.848) | both sign-offs (`goals`) |
| Static IR drop, lane (0.9% share at the peak) | 3% per rail at 1.25 times peak | | 0.370% VDD, 0.392% VSS (2.74 mV) | lane sign-off |
| Static IR drop, top (1.5% share at the peak) | as above | | 1.388% VDD (9.71 mV), 1.354% VSS (9.48 mV), at the clock buffer `clkbuf_6_5__f_clk` between `u_lane5` and `u_lane6` (branch fields held: 0.890% and 0.845%) | top sign-off |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | | VDD 1.735% (12.14 mV), VSS 1.693% (11.85 mV) on the strip maps, both at the top's `clkbuf_6_5__f_clk`; at most 2.20% and 2.18% with the top's and a lane's worst points simply added (branch fields held, 1.6's clean run: 1.113% and 1.056%; 1.5: 1.097% and 1.105%; 1.3 at its peak: 1.315% and 1.266%) | `make handoff` |
| SLVT share | at most 28% of cells | lane 0.9%, top 10.6%, whole design 3.2% | | `make checks` |
| Lane utilization, spares included | 52% | 50.8% (3,569.4 um2 of cells and taps over 7,024 um2) | | `make checks` |
| Spare cells, distance to a spare of each function | lane 25 um, top 20 um | lane 8 clusters, 128 cells, 22.0 um; top 60 clusters, 960 cells, 17.7 um; none used | | `make checks` |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um, lane 58.968 x 122.58 um, both as in 1.2 | | sign-off |
| Cells | about 200,000 | 184,918 over both levels by the sign-off's count (placed: lane 21,546, top 53,153; synthesis: lane 18,934, top 33,509) | | top sign-off |
| Mutants caught, all and control | 85% and 70% | top 93.3% and 80%, lane 100% and 90% (default draw; 1.6's clean run: top 93.3% and 85%, below); seeds 7 and 11 on release 1.6's bench: top 90/85 and 90/85, lane 90/85 and 90/90 ([runs/release_1_6.rst](runs/release_1_6.rst)) | | sign-off |
| Coverage, lines and branches | 90% | top 98.8% and 98.0%, lane 100% and 100% | | sign-off |
| Random regression, `random` run | every seed passes | seeds 1 to 1,000 in Verilator and 1 to 200 in the project's simulator, all passing on the released RTL with the bench of `f6ac013` (branch fields moving); the release's own bench passed them too (at `1bbbcb7`; the first version of 1.6's fixes: 37 and 7 failing, on one corner of the first fix) | | `make regression` on the bench of `f6ac013` ([runs/bench_branch_fields.rst](runs/bench_branch_fields.rst)) |

Release 1.6 fixes three faults of 1.5's RTL
([runs/rtl_fixes_1_6.rst](runs/rtl_fixes_1_6.rst)). A flush that came before
the core had received any replayed group of a session left its record live
for good, since no retire or kill can name such a session. The buffer now
frees it. An exit map was strobed in the cycle after a flush sampled at the
strobe's own edge, so the renamer replaced its rebuilt map with one holding
flushed tags. The strobe is now masked at the port by the east-edge flush
register, the exit fields hold, and a session end met so turns into a
redirect. AHB transfers in the first two `hclk` cycles after `hresetn` were
answered OKAY and lost. The slave's bus side now leaves reset with `hresetn`
itself and holds them with wait states. The bench has a check for each that
fails on 1.5's RTL ([runs/bench_1_6.rst](runs/bench_1_6.rst)). The workload's
renamer now drives the map bus between beats, as every other run does, which
took the lane from 3.517 to 4.599 mW at the peak, over its 4.37 mW goal. The
top therefore registers the map bus only on a beat, and the lane is back at
3.517 mW. A review of the plan gave rows R51 to R59, the power run R60. The
routed top closes its last setup misses by swapping the cells of those paths
to SLVT after routing ([runs/top_route_1_6.rst](runs/top_route_1_6.rst)).
Release 1.5's change in metal is retired with the rest of its scripts in
[eco/release_1_5/](eco/release_1_5/).

Release 1.5 closed the random regression
([runs/random_regression_1_4.rst](runs/random_regression_1_4.rst)) and fixed
the AHB answer to overlapping resets in metal on 1.4's routed top
([runs/eco_1_5.rst](runs/eco_1_5.rst)).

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
and [doc/images/strip_ir_vss.png](doc/images/strip_ir_vss.png), drawn by
`make handoff` in the clean run of `2e6811a`, and 1.3's at
its peak [doc/images/strip_ir_vdd_peak_1_3.png](doc/images/strip_ir_vdd_peak_1_3.png)
and [doc/images/strip_ir_vss_peak_1_3.png](doc/images/strip_ir_vss_peak_1_3.png).

## What is closed and what is open

The lane is signed off (`SIGNOFF PASS`) in all three modes, with its power
goal. The top is not: it ends in `SIGNOFF OPEN` on one item, the port
buffers, that the sign-off command cannot judge through a hardened lane. The
rest of the top passed in all three modes, its power goal and its IR share
included.

Closed:

- the specification, interface and review table (R1 to R61),
- the full-size RTL, frozen for 1.4 with the clock gates of five units
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), with 1.5's fix and 1.6's
  three fixes and the map bus held between beats
  ([runs/rtl_fixes_1_6.rst](runs/rtl_fixes_1_6.rst)),
- the testbench with its reference model, twelve runs, coverage, mutants
  and the top's planted fault in CI, and `CHECKPOINTS` = 3, with a check for
  each of 1.6's faults that fails on 1.5's RTL
  ([runs/bench_1_6.rst](runs/bench_1_6.rst)) and junk on the branch unit's
  fields between strobes, on which an exit map register fed from the wrong
  stage fails nine of the twelve runs
  ([runs/bench_branch_fields.rst](runs/bench_branch_fields.rst)); the
  `random` run passes seeds 1 to 1,000 in Verilator and 1 to 200 in the
  project's simulator on the released RTL (`make regression`),
- both levels routed to GDS from the RTL on the committed flow with their
  spare cells, the lanes and bump pads merged into the top; the lane's layout
  is 1.4's byte for byte, the top's is new,
- every group of the lane's sign-off and every group but one of the top's,
  in `func`, `func938` and `shift`, the power goals of both levels and the IR
  shares at the peak among them, with the map bus moving in the workload,
- the project's own scripts in [checks/](checks/), 10 of 10, the lane
  utilization script now failing above 52%.

The sign-off command and the project's scripts each left something out, as
their reports say. In the clean run at `2e6811a`:

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The branch unit's fields carry junk between their strobes in every run, the `workload` included. The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. The bench runs its clock at 1.25 ns except in the power check's workload, which runs it at 1.0666 ns. The `random` run's seeds 1 to 4 are four of the regression's 1,000 (`make regression`, all passing). |
| mutants | pass | Survivors of the default draw, all in logic that 1.6 did not change: lane 96 and 108 (control); top 0 and 19 (all) and 92, 97, 101 and 108 (control), in the images' beat selects and the allocator's rollback. No. 101 (`u_lane6`'s `beat_select[7]` stuck at 1 in its `table_written` logic) is new against 1.6's clean run, which did not list it: its proof ended undecided in this run and in CI's, and the bench of `86f6738` passes all twelve runs on it too, so the new bench lost no kill; why 1.6's run did not count it a survivor is not known. The top's control rate is 80% against 85% in 1.6, above the 70% bar. At seeds 7 and 11 the rates equal 1.5's (top 90/85 at both, lane 90/85 and 90/90). The top's control rate there stays at 85% against 1.4's 90%: nos. 109 and 105 change timing that the interface leaves free ([signoff/pending](signoff/pending)). Top seed 7's no. 100, a retire that no longer trains predictor entry 7, survived the released bench, which trained entries 13 and 14 only. The bench of `8ee7bbb`, after the release, trains all 16 entries and catches it (top seed 7: 90% and 90%), with the default draw's rates and coverage unchanged. |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out`. The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top. |
| crossings | pass | The shift mode was not searched. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. The paths from `hresetn` to the AHB slave's bus-side registers are listed with scheme `other` and taken on their reason, not verified. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Judged in `func938` on the workload at 1.0666 ns, counted from 884.2 to 949.2 ns, the peak window (cycles 830 to 890), with the renamer driving the map bus between beats and the branch unit's fields moving between strobes. The fields add 0.558 mW to the top's own cells (5.445 to 6.003 mW, against a run of the same layout on the bench of `86f6738`), nearly all in the repeaters that carry them from the east pins to the east-edge registers and on to the control logic. Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.41 mW estimate. The `func` figures in the table above are the `func938` run's dynamic power scaled by 800/937.5 with its leakage, not a run of their own. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. Earlier draws ([runs/drc_coverage.rst](runs/drc_coverage.rst)) checked all 78 lane windows on the lane that 1.6 keeps byte for byte. The top's layout is new, so of its 806 windows only the 162 of this run were checked. The macro is a black box taken as its LEF pins. Markers in rules that stock blocks break too are not judged (19,572 in the lane, 298,135 at the top). |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, each written in a session of its own, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked. The top's port-buffer item is open (below). |
| frozen | not applicable | Release 1.6 is built again from the RTL, so neither level freezes a start. |
| faults | pass | One planted fault, the exit map register fed from `restore_session[2]`; the `mispredict` run fails on it. The group plants only faults that `signoff/lrb_top.toml` lists; the lane lists none. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` and compared none. The release runs compared them. |
| bench, exit map | listed miss | The strict check that `ren_exit_map` holds between strobes (`exit_map_hold`) fails, since the lanes load their copies two cycles before the strobe. The interface's rule that the map is valid only at a strobe stands. The check is not in the runs list. |
| project scripts | 10 of 10 pass | Scan shift through all 45 chains, four-state reset, lane utilization, SLVT share, flat timing in all three modes, port-register clocks, the lanes' buffers behind the top's edge ports, and the spare cells of both levels. |

Open, each with its figure and cause in [signoff/pending](signoff/pending) where
the sign-off command reports it:

- The sign-off command's port-buffer item at the top, tried again on the 1.6
  layout. The lanes run the strip's full height, so the 2,432 north and
  south ports reach the lane pins over a 0.5 um wire, and each meets the
  lane's own port buffer right behind the pin. The command reads the lane as
  a box and can't see that buffer. The item is listed as a limit of the
  tool, and `make checks-edge-ports` confirms the lanes' buffers from both
  netlists in its place (2,432 ports, none unbuffered).
- The top's clock insertion (review row R43). Release 1.6 builds the top's
  tree again with 1.4's flow and keeps 1.4's insertion within 6 ps: the
  top's registers see the clock at 437.2 ps at SS (1.4: 431.9, 1.3: 515.7)
  and the lanes' clock pins at 223.3 ps (1.4: 219.4, 1.3: 297.3), so both
  stay about 75 ps earlier than 1.3 published, against the port-clock
  script's bound of 62.5 ps. Timing holds, since every budget counts from the
  mean arrival, but the core must balance its clock against 1.6's figures in
  [doc/integration.rst](doc/integration.rst). Restoring 1.3's insertion was
  left out of 1.6, which is limited to its fixes.
- DRC coverage of the new top: 644 of its 806 windows are unchecked beyond
  the sign-off's own sample of 162.
- A kill that names a record which never became a session is outside the
  interface, and the RTL answers it by freeing a live record through the
  free record's stale age row. The bench sends no such kills, the
  integration notes describe the answer, and 1.6, limited to its fixes,
  leaves the hardening to a later release.
- The top's control mutant rate at seeds 7 and 11 is 85% against 1.4's 90%
  (nos. 109 and 105, above), and 80% in the default draw of `2e6811a`, whose
  no. 101 ended with its proof undecided (above).
- The strict `ren_exit_map` hold check, a listed miss as above.

Thin margins, all passing: the faster grade's setup at the top (+13.7 ps,
+8 ps flat), hold at FF (the lane's `dec_valid` to `cap_slot_valid`
feed-through +3.0 ps, the top +7.2 ps, flat +7 ps), the top's static IR drop
at the peak with the branch unit's fields moving (1.388% on VDD against its
1.5% share, in the channel between `u_lane5` and `u_lane6` where those
fields' repeaters run), and the top's core scan
chains of up to 1,030 flops against about 1,000. The notes for chip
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
levels side by side and the top's planted faults, the lane through global
placement with its constraint and floorplan checks, the equivalence of that
netlist with the RTL, and the early constraint checks of both levels (36
minutes by `.ci/run` on a clone of `2e6811a`, with three jobs a level beside
other runs). `make help` lists the flow
targets.

`make signoff` builds each level from the RTL (`make L-final`, the flow's
`base` variant, and the lane's views), runs the whole sign-off of the lane and
then of the top in `func`, `func938` and `shift`, and then the project's own
scripts (`make checks`). `make signoff SIGNOFF_FLAGS=--record` also records
the figures. `make regression` runs the bench's `random` run over seeds 1 to
1,000 in Verilator and 1 to 200 in the project's simulator (about 45
minutes), and `make regression-test` sees it fail on a bad bench.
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
metal. Release 1.6 is built from the RTL by its own `make signoff` again,
and no longer needs 1.5's change in metal, whose scripts and patch stand in
[eco/release_1_5/](eco/release_1_5/), outside the build and CI. They run at
`add22cc`.

| Release | Commit | What changed | `lrb_lane` | `lrb_top` |
|---|---|---|---|---|
| 1.0 ([runs/release.rst](runs/release.rst)) | `1aa39c1` | first release | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `623975a` | spare cells in both levels, denser lane placement, no buffers without loads at the top, review findings R25 to R31 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)) | `7b92bff` | a change in metal only on 1.1's layouts: exit fields that hold between strobes and `CTRL.PAIR_OFF` from eight of the top's spares, the lane's unenclosed supply via made legal, review findings R32 to R35 | `SIGNOFF PASS` (30 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |
| 1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)) | `d25ac7b` | built again from 1.2's RTL for the 937.5 MHz grade (`func938`) beside 800 MHz, in 1.2's outline and pins; review findings R36 to R39 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.4 ([runs/release_1_4.rst](runs/release_1_4.rst)) | `1c6dda4` | power and IR judged at the peak; clock gates in five units from the peak's enable activity, the map's sums isolated per group; power 27.7% lower a lane and 26.4% for the strip in 1.3's outline and pins; review findings R40 to R45 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.5 ([runs/release_1_5.rst](runs/release_1_5.rst)) | `add22cc` | random regression closed (bench and model faults traced and corrected); the AHB slave's answer to overlapping resets fixed by moving two pins on 1.4's routed top; review findings R46 to R50 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |
| 1.6 ([runs/release_1_6.rst](runs/release_1_6.rst)) | `ffe4bb5` | three RTL faults fixed (a session record leaked at a flush, an exit strobe after a flush, AHB transfers lost right after `hresetn`), the map bus broadcast held between beats, power and IR on a moving map bus, both levels built again from the RTL with an SLVT swap after routing at the top; review findings R51 to R60 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |

Commit `2e6811a`, after release 1.6, changes no RTL and no layout script. It
adds junk on the branch unit's fields to every bench run, the interface's rule
for those fields, and the top's planted fault in the sign-off configuration
and CI ([runs/bench_branch_fields.rst](runs/bench_branch_fields.rst)). Its
clean run built both levels into 1.6's layouts byte for byte. `make signoff`:
lane `SIGNOFF PASS` (28 passed), top `SIGNOFF OPEN` (29 passed, the
port-buffer item open), project scripts 10 of 10. Release runs: lane
`SIGNOFF PASS` (29 passed, record 17 of 17), top `SIGNOFF FAIL` (30 passed,
electrical failed on the port-buffer item, record 18 of 18, faults 1 of 1).
`make handoff` passed with 46 files. It is not a release of its own.

A release admits nothing open, so the top's port-buffer item, which
`make signoff` reports as `SIGNOFF OPEN`, fails its release run. A level that
ends in `SIGNOFF OPEN` is not signed off, even when its only open item is a
limit of the tool. As long as the top ends so, Wendover-LRB is not signed
off, and it is handed over from its best routed layout with the open items
above.
