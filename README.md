# Wendover-LRB

Wendover-LRB is the checkpointed loop replay buffer with early rename of an
8-wide out-of-order core, taken from RTL to GDS in ASAP7 at 800 MHz. It sits
as a strip between the decoders and the renamer, records one pass of a
predicted loop and then replays it with the decoders held, up to eight
renamed micro-ops a cycle, with the rename map restored from checkpoints
after a wrong exit. The strip holds eight hardened `lrb_lane` partitions and
the `lrb_top` logic, with 24 fakeram_32x46 macros and its power grid from the
package bumps.

<img src="doc/images/lrb_top_routed.png" alt="The routed strip, lanes 0 to 3 west and 4 to 7 east of the top region" width="720">

## Targets and results

Unless a row names another run, the figures come from the whole `make signoff`
on a clean checkout of `7b92bff`, release 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). Figures that involve the SRAM macros rest on its
typical-only view and the 0.35 mW estimate, so they are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, clean run, `7b92bff` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | every bench run, clean run, `7b92bff` |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +81.3 ps (func, SS), hold +7.9 ps (func, FF; register paths +13.1 ps) | lane sign-off, clean run, `7b92bff` |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +45.4 ps (func, SS), hold +29.8 ps (SS) and +9.6 ps (FF) | top sign-off, clean run, `7b92bff` |
| Flat timing, top with all eight lanes | no negative slack | func: setup +54 ps (SS), hold +7 ps (FF); shift: +91 ps, +7 ps | `make checks`, clean run, `7b92bff` |
| Static IR drop, lane (its 0.5% share at the workload) | 3% per rail at 1.25 times peak | 0.417% (2.92 mV) at 3.26 mW | lane sign-off, clean run, `7b92bff` |
| Static IR drop, top (its 1.9% share at the workload) | as above | 0.704% (4.92 mV) at 31.4 mW | top sign-off, clean run, `7b92bff` |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | VDD 0.882% (6.18 mV), VSS 0.874% (6.12 mV) on the strip maps; at most 1.39% and 1.40% with the top's and a lane's worst points simply added | `make handoff` on the clean run, `7b92bff` |
| SLVT share | at most 28% of cells | lane 0.2%, top 3.7%, whole design 1.0% | `make checks`, clean run, `7b92bff` |
| Lane utilization, spares included | 52% | 51.7% (3,633 um2 of cells and taps over 7,024 um2; 53.1% by the sign-off command's measure, which counts the macros) | `make checks`, clean run, `7b92bff` |
| Spare cells, distance to a spare of each function | lane 25 um, top 20 um | lane 8 clusters, 128 cells, 16.6 um2, 22.2 um; top 60 clusters, 960 cells, 124.2 um2, 17.9 um (over every spare site; release 1.2 used 8 of the top's, 952 are left) | `make checks`, clean run, `7b92bff` |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um (75,129 um2), lane 58.968 x 122.58 um (7,228 um2); both outline goals pass | sign-off, clean run, `7b92bff` |
| Cells | about 200,000 | 189,453 over both levels (lane 19,610 in synthesis, top 32,636 in the 1.2 RTL's synthesis) | top sign-off, clean run, `7b92bff` |
| Mutants caught, all and control | 85% and 70% | top 90% and 85%, lane 100% and 95% (default draw); seeds 7 and 11: top 87% and 90%, 93% and 95%, lane 93% and 100%, 93% and 90% ([runs/mutants.rst](runs/mutants.rst)) | sign-off, clean run, `7b92bff`; the seeded draws on the same bench |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 100% and 100% | sign-off, clean run, `7b92bff` |

Release 1.2 is release 1.1's routed layout changed in its metal layers
alone ([runs/eco_1_2.rst](runs/eco_1_2.rst)). At the top, eight spare cells
make `ren_exit_restore`, `ren_exit_session` and `ren_exit_iteration` hold
between strobes and add `CTRL.PAIR_OFF`, which turns the
two-iterations-a-cycle schedule off for short loops. In the lane, the supply
via behind the V5.M5.EN.1 marker of 1.1 becomes the kit's enclosed via, and
the grid script no longer draws that wire in a build from the RTL
([runs/lane_grid_marker.rst](runs/lane_grid_marker.rst)). Cells, places,
fill, pins and outline stay 1.1's, which the sign-off command's `frozen`
check confirms at both levels (0 cells added, removed, resized or moved; 22
nets rerouted at the top, 1 in the lane). The bench checks of the two changes
fail on 1.1's RTL and pass on 1.2's
([runs/bench_1_2.rst](runs/bench_1_2.rst)), and the top's setup loss from
1.0 to 1.1 is traced in [runs/top_setup_trace.rst](runs/top_setup_trace.rst).

Release 1.1 adds spare cells to both levels for fixes in the metal layers
alone: clusters of 16 RVT cells (gates, a scan flop and a tie cell) placed
after global placement, 8 in each lane and 60 at the top, named
`spare_NN_<function>`. The specification's section Spare cells gives their
rules, the integration notes their places, and `make checks-spares` checks
that each is still present, unresized, tied and unloaded. To fit the lane's
spares under its 52% target, the lane is placed at a density of 0.70 instead
of 0.55, which saves some 30 um2 of repair and hold buffers
([runs/lane_spares.rst](runs/lane_spares.rst)). The top's hook after global
routing now removes buffers that drive nothing
([runs/top_dead_buffers.rst](runs/top_dead_buffers.rst)).

The strip's IR maps at 1.25 times the workload, with each lane's own drop
added at its place, are [doc/images/strip_ir_vdd.png](doc/images/strip_ir_vdd.png)
and [doc/images/strip_ir_vss.png](doc/images/strip_ir_vss.png). The maps of
each level alone at the workload are
[doc/images/lrb_top_ir.png](doc/images/lrb_top_ir.png) and
[doc/images/lrb_lane_ir.png](doc/images/lrb_lane_ir.png).

## What is closed and what is open

The lane is signed off (`SIGNOFF PASS`). The top is not: it ends in
`SIGNOFF OPEN` on one item, the port buffers, that the sign-off command cannot
judge through a hardened lane. The rest of the top passed.

Closed:

- the specification, interface and review table (R1 to R35),
- the full-size RTL, frozen at `34b6527` with one later change to the reset
  synchronizers' test bypass and its reason
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)),
- the testbench with its reference model, twelve runs, coverage and mutants
  in CI, and `CHECKPOINTS` = 3,
- both levels routed to GDS on the committed flow with their spare cells,
  with the lanes and bump pads merged into the top, and release 1.2 made as a
  change in metal only on those layouts,
- every group of the lane's sign-off and every group but one of the top's,
- the project's own scripts in [checks/](checks/).

The sign-off command and the project's scripts each left something out, as
their reports say. In the clean run at `7b92bff`:

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. |
| mutants | pass | Survivors of the default draw: lane 102, top 0, 17, 19, 92, 95 and 106. The top's six are equivalent at its ports ([runs/mutants.rst](runs/mutants.rst)). Set aside by rule without proof: top 15, 29 and 98, which change only a RAM's idle pins, unused reads, the order of words or scan mode. The draws at seeds 7 and 11, which are not part of `make signoff`, pass both bars since the 1.2 tests. One survivor there, top seed 7 no. 14, stays open on a case that the interface leaves open (a fabric reset overlapping the core reset's window). |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. The lane's 19,603 cells are read against the 46,000 of its limits file, twice the plan's 23,000. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out` (5 lane and 45 top outputs). The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top (AHB address bits 31 to 8, `ahb_hburst`, `ahb_hprot`, `ahb_htrans[0]`, `bru_tag[8]`). |
| crossings | pass | The shift mode was not searched. An input timed against a clock is taken as synchronous unless an entry names it. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. |
| macros | pass | The macro is not placed at the top level, so its views were compared in the lane only. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.35 mW estimate. At the top each lane counts with the 3.262 mW of its own run. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. Package and bumps are not included. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. Further draws on the 1.2 layouts with other seeds ([runs/drc_coverage.rst](runs/drc_coverage.rst)) checked all 78 lane windows in 10 draws (1.1's V5.M5.EN.1 marker gone) and 322 of the top's 806 in four, with no marker. Markers in rules that stock blocks break too are not judged (19,386 in 10 rules in the lane, 308,190 in 15 rules at the top). The macro is a black box taken as its LEF pins. |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The macro, the lanes and the bump pads were traced to their pins and not checked inside at the top. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked, since neither Liberty nor the SDC limits it. The top's port-buffer item is open (below). |
| constrained | pass | `rst_n` and `hresetn` are timed by a maximum delay alone, with no port budget. |
| frozen | pass | Against 1.1's routed DEF: base layers, pins and outline at both levels, the netlist too in the lane. Wires are not frozen. |
| rebuilt, faults | not applicable | No rebuilt view or fault is listed. The outline goals (`die_area_um2`) passed at both levels. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` (15 lane and 16 top) and compared none. |
| bench, exit map | listed miss | The strict check that `ren_exit_map` holds between strobes (`exit_map_hold`) fails on 1.1's and 1.2's RTL, since the lanes load their copies two cycles before the strobe. The interface now says that the map is valid only at a strobe, and the check is not in the runs list. |
| project scripts | 10 of 10 pass | Scan shift through all 45 chains (124 spare flops off them, release 1.2's `PAIR_OFF` flop among them, so scan does not reach it), four-state reset, lane utilization, SLVT share, flat timing, port-register clocks, the lanes' buffers behind the top's edge ports, and the spare cells of both levels (8 used at the top). |

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- The sign-off command's port-buffer item at the top. The lanes run the
  strip's full height, so the 2,432 north and south ports reach the lane pins
  over a 0.5 um wire, and each meets the lane's own port buffer right behind
  the pin. The command reads the lane as a box and can't see that buffer. The
  item is listed as a limit of the tool, and `make checks-edge-ports` confirms
  the lanes' buffers from both netlists in its place (2,432 ports, none
  unbuffered).
- 233 of the 487 top windows that the DRC coverage target names (the top
  region, the channels, the die's edges and lanes 3 and 4) were not checked.
  Four further draws on the 1.2 layout checked all 130 windows of the top
  region and 254 of the 487 (322 of the die's 806), with no marker. Covering
  the rest needs about 34 draws, and five of those windows were never drawn
  in 57 seeds ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- The strict bench check that `ren_exit_map` holds between strobes fails on
  1.1's and 1.2's RTL alike, since the lanes load their copies two cycles
  before the strobe, which a change at the top can't reach. The interface
  now says that the map is valid only at a strobe.
- The bench run `random` with seed 1 fails in the project's simulator (a
  capture count off by one from episode 5) on 1.1's and 1.2's RTL alike,
  while the sign-off command's Verilator run passes it. It was not analysed
  ([runs/bench_1_2.rst](runs/bench_1_2.rst)).
- Mutant survivor no. 14 of the top's draw at seed 7 stays open: it differs
  from the design only when a fabric reset overlaps the core reset's window,
  a case that the interface does not settle.

Thin margins, all passing: hold at FF (lane +7.9 ps on the `dec_valid` to
`cap_slot_valid` feed-through and +13.1 ps on register paths, top +9.6 ps,
and +7 ps flat), the lane's global route (50 gcell edges over the router's
adjusted capacity by 52 tracks since the denser placement, all with free tracks, and no
violation after detailed routing), and the top's core scan chains of up to
1,025 flops against about 1,000. After release 1.2 the top's clusters 00 and
05 have fewer spares left, so the nearest unused spare of a used function
can be up to 37 um away. The notes for chip integration in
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

Since release 1.2, `make signoff` builds each level as a change in metal
only on release 1.1's routed layout. It first rebuilds 1.1's layouts from the
files of commit `623975a` in `build/base_1_1` (`make eco-base-1-1`, about six
minutes), then runs each level's change (`make lrb_lane-eco`,
`make lrb_top-eco`: the scripts `flow/L/eco.tcl`, an incremental route, and the
stock flow's final stage into the `eco` flow variant), synthesizes the current
RTL for the equivalence checks, runs the whole sign-off of the lane and then of
the top, and then the project's own scripts (`make checks`). It takes about 70
minutes at eight jobs, and `make signoff SIGNOFF_FLAGS=--record` also records
the figures. The flow from the RTL (`make L-final`, into the `base` variant)
still builds each level whole, and CI takes the lane through global placement
on it.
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
checks, failing on any view that is missing or empty. It also runs
`make eco-base`, which checks the spare cells and saves each level's routed
database, DEF and SDC as `build/eco_base/L_eco_base.*`, the start of later
changes in metal only. `make gds-digest GDS_A=... GDS_B=...` compares two GDS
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
release stays buildable from its own commit: 1.0 and 1.1 by their own
`make signoff`, and 1.2 and later by rebuilding 1.1's layouts from `623975a`
first, as `make signoff` does.

| Release | Commit | What changed | `lrb_lane` | `lrb_top` |
|---|---|---|---|---|
| 1.0 ([runs/release.rst](runs/release.rst)) | `1aa39c1` | first release | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `623975a` | spare cells in both levels, denser lane placement, no buffers without loads at the top, review findings R25 to R31 | `SIGNOFF PASS` (29 passed), signed off | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item), not signed off |
| 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)) | `7b92bff` | a change in metal only on 1.1's layouts: exit fields that hold between strobes and `CTRL.PAIR_OFF` from eight of the top's spares, the lane's unenclosed supply via made legal, review findings R32 to R35 | `SIGNOFF PASS` (30 passed), signed off | `SIGNOFF FAIL` (30 passed, electrical failed on the port-buffer item), not signed off |

A release admits nothing open, so the top's port-buffer item, which
`make signoff` reports as `SIGNOFF OPEN`, fails its release run. A level that
ends in `SIGNOFF OPEN` is not signed off, even when its only open item is a
limit of the tool. As long as the top ends so, Wendover-LRB is not signed
off, and it is handed over from its best routed layout with the open items
above.
