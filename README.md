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
`func938`), with scan shift at 100 MHz (mode `shift`).

<img src="doc/images/lrb_top_routed.png" alt="The routed strip, lanes 0 to 3 west and 4 to 7 east of the top region" width="720">

## Targets and results

Unless a row names another run, the figures come from the whole `make signoff`
on a clean checkout of `d25ac7b`, release 1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). Figures that involve the SRAM macros rest on its
typical-only view and the 0.41 mW estimate, so they are estimates. Slack is
in ps, setup at SS and hold at the worse of SS and FF. A figure that does not
depend on the mode stands in the first column, since one layout serves all
modes.

| Target | Limit | `func`, 800 MHz | `func938`, 937.5 MHz | Run |
|---|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | 8.00 (the bench is cycle-based) | bench `workload` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | 5 | every bench run |
| Lane setup, hold | no negative slack | +94.0, +2.6 (FF, feed-through) | +72.9, +2.6 | lane sign-off |
| Top setup, hold | no negative slack | +166.8, +0.9 (FF) | +28.3, +0.9 | top sign-off |
| Shift mode setup, hold | no negative slack | lane +3,894, +9.6; top +140.3, +0.9; flat +141, +1 | | both sign-offs, `make checks` |
| Flat timing, top with all eight lanes | no negative slack | +165, +1 (FF) | +25, +1 (FF) | `make checks` |
| Power at the workload (TT) | none; IR is judged on it | lane 3.30, strip 31.6 mW (scaled from `func938`, an estimate) | lane 3.86, strip 37.03 mW | both sign-offs |
| Static IR drop, lane (0.6% share at the workload) | 3% per rail at 1.25 times peak | | 0.484% VDD, 0.480% VSS (3.39 mV) | lane sign-off |
| Static IR drop, top (1.8% share at the workload) | as above | | 0.797% VDD, 0.766% VSS (5.58 mV) | top sign-off |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | | VDD 1.027% (7.19 mV), VSS 0.996% (6.97 mV) on the strip maps; at most 1.60% and 1.56% with the top's and a lane's worst points simply added | `make handoff` |
| SLVT share | at most 28% of cells | lane 2.1%, top 6.4%, whole design 3.0% | | `make checks` |
| Lane utilization, spares included | 52% | 51.8% (3,639.7 um2 of cells and taps over 7,024 um2) | | `make checks` |
| Spare cells, distance to a spare of each function | lane 25 um, top 20 um | lane 8 clusters, 128 cells, 22.0 um; top 60 clusters, 960 cells, 17.8 um; none used | | `make checks` |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um, lane 58.968 x 122.58 um, both as in 1.2 | | sign-off |
| Cells | about 200,000 | 191,402 over both levels (lane 19,838 and top 32,761 in synthesis) | | top sign-off |
| Mutants caught, all and control | 85% and 70% | top 90% and 85%, lane 100% and 95% (default draw); seeds 7 and 11 on the same RTL and bench: [runs/mutants.rst](runs/mutants.rst) | | sign-off |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 100% and 100% | | sign-off |

Release 1.3 is the strip built again from release 1.2's RTL for the faster
grade, in 1.2's outline, lane outline, pins, bump pads and port list, so it
drops into the same core floorplan. No RTL change was needed
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Timed at 1,066.6 ps, 1.2's
routed layouts missed setup by 81.6 ps in the lane and 109.4 ps at the top
([runs/timing_938_release_1_2.rst](runs/timing_938_release_1_2.rst),
[doc/images/slack_938_1_2_top.png](doc/images/slack_938_1_2_top.png)).
Synthesized and placed against the faster grade's constraints, with every
cone free to take LVT and SLVT cells and the repairs free to swap
thresholds, both levels met it with SLVT at 2.1% of the lane's cells and
6.4% of the top's ([doc/images/slack_938_1_3_lane.png](doc/images/slack_938_1_3_lane.png),
[doc/images/slack_938_1_3_top.png](doc/images/slack_938_1_3_top.png)). The
lane's hold margin went from 15 to 10 ps to keep the lane at 52%
([runs/lane_area_1_3.rst](runs/lane_area_1_3.rst)). At the top, the flow now
times the reset synchronizers' test-mode bypass, which shift mode bounds at
1,066.6 ps, and the lane clock trim after routing can also take delay
buffers out ([runs/top_938.rst](runs/top_938.rst)). Leakage at TT rose from
0.005 to 0.013 mW a lane and from 0.061 to 0.093 mW in the top's own logic.

The strip's IR maps at 1.25 times the workload, with each lane's own drop
added at its place, are [doc/images/strip_ir_vdd.png](doc/images/strip_ir_vdd.png)
and [doc/images/strip_ir_vss.png](doc/images/strip_ir_vss.png). The maps of
each level alone at the workload are
[doc/images/lrb_top_ir.png](doc/images/lrb_top_ir.png) and
[doc/images/lrb_lane_ir.png](doc/images/lrb_lane_ir.png).

## What is closed and what is open

The lane is signed off (`SIGNOFF PASS`) in all three modes. The top is not:
it ends in `SIGNOFF OPEN` on one item, the port buffers, that the sign-off
command cannot judge through a hardened lane. The rest of the top passed in
all three modes.

Closed:

- the specification, interface and review table (R1 to R39),
- the full-size RTL, frozen for 1.3 on release 1.2's RTL
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)),
- the testbench of release 1.2 with its reference model, twelve runs,
  coverage and mutants in CI, and `CHECKPOINTS` = 3,
- both levels routed to GDS from the RTL on the committed flow with their
  spare cells, the lanes and bump pads merged into the top,
- every group of the lane's sign-off and every group but one of the top's,
  in `func`, `func938` and `shift`,
- the project's own scripts in [checks/](checks/), 10 of 10.

The sign-off command and the project's scripts each left something out, as
their reports say. In the clean run at `d25ac7b`:

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. The bench runs its clock at 1.25 ns except in the power check's workload, which runs it at 1.0666 ns. |
| mutants | pass | Survivors of the default draw: lane 102 (control), top as in release 1.2 on the same RTL and bench ([runs/mutants.rst](runs/mutants.rst)). The draws at seeds 7 and 11, which are not part of `make signoff`, were run on this RTL and bench for release 1.2 and pass both bars. One survivor there, top seed 7 no. 14, stays open on a case that the interface leaves open (a fabric reset overlapping the core reset's window). |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out`. The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top. |
| crossings | pass | The shift mode was not searched. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Judged in `func938` on the workload at 1.0666 ns. Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.41 mW estimate. The `func` figures in the table above are the `func938` run's dynamic power scaled by 800/937.5 with its leakage, not a run of their own. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. Further draws on the 1.3 layouts with other seeds ([runs/drc_coverage.rst](runs/drc_coverage.rst)) checked all 78 lane windows in 8 draws and 375 of the top's 806 in 6, all 130 of the top region among them, with no marker. The macro is a black box taken as its LEF pins. Markers in rules that stock blocks break too are not judged (19,705 in the lane, 306,068 at the top). |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, each written in a session of its own, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked. The top's port-buffer item is open (below). |
| frozen | not applicable | Release 1.3 changes the base layers, so nothing is frozen. `make eco-base` saves 1.3's routed databases for later changes in metal. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` and compared none. |
| bench, exit map | listed miss | The strict check that `ren_exit_map` holds between strobes (`exit_map_hold`) fails, since the lanes load their copies two cycles before the strobe. 1.3 keeps the interface's rule that the map is valid only at a strobe: making it hold would change the lanes' map copies and their area, which has no room at 52%. The check is not in the runs list. |
| bench, random seed 1 | listed in [signoff/pending](signoff/pending) | The run fails in the project's simulator and passes in the sign-off command's Verilator. The RTL is cycle-equal in both; the model counts a capture and an abort that the specification and the RTL don't ([runs/simulator_seed1.rst](runs/simulator_seed1.rst)). The bench is locked for 1.3. |
| project scripts | 10 of 10 pass | Scan shift through all 45 chains, four-state reset, lane utilization, SLVT share, flat timing in all three modes, port-register clocks, the lanes' buffers behind the top's edge ports, and the spare cells of both levels. |

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- The sign-off command's port-buffer item at the top, tried again on the 1.3
  layout. The lanes run the strip's full height, so the 2,432 north and
  south ports reach the lane pins over a 0.5 um wire, and each meets the
  lane's own port buffer right behind the pin. The command reads the lane as
  a box and can't see that buffer. The item is listed as a limit of the
  tool, and `make checks-edge-ports` confirms the lanes' buffers from both
  netlists in its place (2,432 ports, none unbuffered).
- 208 of the 487 top windows that the DRC coverage target names (the
  channels, the die's edges and lanes 3 and 4) were not checked. Six further
  draws on the 1.3 top checked all 130 windows of the top region and 279 of
  the 487 (375 of the die's 806), with no marker
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- The bench's model fault behind `random` seed 1 in the project's simulator,
  listed in [signoff/pending](signoff/pending) since the bench is locked.
- The strict `ren_exit_map` hold check, a listed miss as above.
- Mutant survivor no. 14 of the top's draw at seed 7.

Thin margins, all passing: hold at FF (the lane's `dec_valid` to
`cap_slot_valid` feed-through +2.6 ps, the top's capture `word` registers
+0.9 ps, and +1 ps flat), the faster grade's setup at the top (+28.3 ps, +25
ps flat), and the top's core scan chains of up to 1,025 flops against about
1,000. The notes for chip integration in
[doc/integration.rst](doc/integration.rst) give the figures and their runs.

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
`base` variant, and the lane's views), runs the whole sign-off of the lane and
then of the top in `func`, `func938` and `shift`, and then the project's own
scripts (`make checks`). It takes about 65 minutes at eight jobs, and
`make signoff SIGNOFF_FLAGS=--record` also records the figures.
`make slack-histograms` draws the setup slack of both routed levels in a mode
(`HIST_MODE`, default `func938`) from the sign-off runs' netlists and
parasitics, and needs Python's matplotlib (`HIST_PYTHON` can name a virtual
environment that has it).
`make fill-table` gives the decap, filler and tap cells of both final
layouts.

`make handoff` then writes the views for chip integration into
`build/handoff/`: the GDS of the strip with the lanes and bump pads merged,
LEF and Liberty (slow, typical, fast) of both levels and the lane's GDS, the
final Verilog of each level, SPEF of each level at each corner, the SDC of
each level in each mode with every value in place, and the IR maps with their
voltage data. `make ir-maps` draws the strip's IR maps at 1.25 times the
workload. The file of each view is listed in the integration notes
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
release stays buildable from its own commit: 1.0, 1.1 and 1.3 by their own
`make signoff` from the RTL, and 1.2 by its own `make signoff`, which
rebuilds 1.1's layouts from `623975a` first.

| Release | Commit | What changed | `lrb_lane` | `lrb_top` |
|---|---|---|---|---|
| 1.0 ([runs/release.rst](runs/release.rst)) | `1aa39c1` | first release | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `623975a` | spare cells in both levels, denser lane placement, no buffers without loads at the top, review findings R25 to R31 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)) | `7b92bff` | a change in metal only on 1.1's layouts: exit fields that hold between strobes and `CTRL.PAIR_OFF` from eight of the top's spares, the lane's unenclosed supply via made legal, review findings R32 to R35 | `SIGNOFF PASS` (30 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |
| 1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)) | `d25ac7b` | built again from 1.2's RTL for the 937.5 MHz grade (`func938`) beside 800 MHz, in 1.2's outline and pins; review findings R36 to R39 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |

A release admits nothing open, so the top's port-buffer item, which
`make signoff` reports as `SIGNOFF OPEN`, fails its release run. A level that
ends in `SIGNOFF OPEN` is not signed off, even when its only open item is a
limit of the tool. As long as the top ends so, Wendover-LRB is not signed
off, and it is handed over from its best routed layout with the open items
above.
