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
on a clean checkout of `e1f253b` ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). Figures that involve the SRAM macros rest on its
typical-only view and the 0.35 mW estimate, so they are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, clean run, `e1f253b` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | every bench run, clean run, `e1f253b` |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +85.6 ps (func, SS), hold +1.6 ps (func, FF) | lane sign-off, clean run, `e1f253b` |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +86.8 ps (func, SS), hold +24.7 ps (SS) and +10.9 ps (FF) | top sign-off, clean run, `e1f253b` |
| Flat timing, top with all eight lanes | no negative slack | func: setup +60 ps (SS), hold +6 ps (FF); shift: +332 ps, +6 ps | `make checks`, clean run, `e1f253b` |
| Static IR drop, lane (its 0.5% share at the workload) | 3% per rail at 1.25 times peak | 0.39% at 3.29 mW | lane sign-off, clean run, `e1f253b` |
| Static IR drop, top (its 1.9% share at the workload) | as above | 0.61% at 31.3 mW | top sign-off, clean run, `e1f253b` |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | [to fill: VDD and VSS from `make ir-maps`] | [to fill: run, commit] |
| SLVT share | at most 28% of cells | lane 0.1%, top 5.1%, whole design 1.2% | `make checks`, clean run, `e1f253b` |
| Lane utilization | 52% | 53.3%, missed (54.6% by the sign-off command's measure) | `make checks`, clean run, `e1f253b` [to fill: later figure] |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um (75,129 um2) | top sign-off, clean run, `e1f253b` |
| Cells | about 200,000 | 194,455 over both levels | top sign-off, clean run, `e1f253b` |
| Mutants caught, all and control | 85% and 70% | top 90% and 80%, lane 97% and 90% | sign-off, clean run, `e1f253b` |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 100% and 100% | sign-off, clean run, `e1f253b` |

The strip's IR maps at the workload are
[doc/images/lrb_top_ir.png](doc/images/lrb_top_ir.png) and
[doc/images/lrb_lane_ir.png](doc/images/lrb_lane_ir.png).

## What is closed and what is open

The lane is signed off (`SIGNOFF PASS`). The top is not: it ends in
`SIGNOFF OPEN` on one item, the port buffers, that the sign-off command cannot
judge through a hardened lane. The rest of the top passed.

Closed:

- the specification, interface and review table (R1 to R24),
- the full-size RTL, frozen at `34b6527` with one later change to the reset
  synchronizers' test bypass and its reason
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)),
- the testbench with its reference model, twelve runs, coverage and mutants
  in CI, and `CHECKPOINTS` = 3,
- both levels routed to GDS on the committed flow, with the lanes and bump
  pads merged into the top,
- every group of the lane's sign-off and every group but one of the top's,
- the project's own scripts in [checks/](checks/).

The sign-off command and the project's scripts each left something out, as
their reports say. In the clean run at `e1f253b` (the working build at
`d7fa185` gave the same notes):

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. |
| mutants | pass | Survivors: lane 0, 98 and 102, top 0, 17, 19, 92, 94, 95 and 106. Set aside by rule without proof: top 15, 29 and 98, which change only a RAM's idle pins, unused reads, the order of words or scan mode. |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. The lane's 20,240 cells are read against the 46,000 of its limits file, twice the plan's 23,000. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out` (5 lane and 45 top outputs). The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top (AHB address bits 31 to 8, `ahb_hburst`, `ahb_hprot`, `ahb_htrans[0]`, `bru_tag[8]`). |
| crossings | pass | The shift mode was not searched. An input timed against a clock is taken as synchronous unless an entry names it. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. |
| macros | pass | The macro is not placed at the top level, so its views were compared in the lane only. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.35 mW estimate. At the top each lane counts with the 3.289 mW of its own run. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. Package and bumps are not included. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. The rest of the die was not checked. Markers in rules that stock blocks break too are not judged (17,349 in 9 rules in the lane, 306,207 in 15 rules at the top). The macro is a black box taken as its LEF pins. |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The macro, the lanes and the bump pads were traced to their pins and not checked inside at the top. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked, since neither Liberty nor the SDC limits it. The top's port-buffer item is open (below). |
| constrained | pass | `rst_n` and `hresetn` are timed by a maximum delay alone, with no port budget. |
| frozen, rebuilt, levels, goals, faults | not applicable | No freeze, rebuilt view or fault is listed, the lane holds no hardened block, and the lane has no goal with a bound. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` (15 lane and 16 top) and compared none. |
| project scripts | pass | Scan shift through all 45 chains, four-state reset, lane utilization (a miss kept in the pending list), SLVT share, flat timing, port-register clocks, clock slew and edge ports. The clock-slew script measures nothing, since no SDC limits the slew on clock paths. |

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- The sign-off command's port-buffer item at the top. The lanes run the
  strip's full height, so the 2,432 north and south ports reach the lane pins
  over a 0.5 um wire, and each meets the lane's own port buffer right behind
  the pin. The command reads the lane as a box and can't see that buffer. The
  item is listed as a limit of the tool, and `make checks-edge-ports` confirms
  the lanes' buffers from both netlists in its place (2,432 ports, none
  unbuffered).
- The lane's utilization of 53.3% against 52%. The outline is fixed at RTL
  freeze (review R24).

Thin margins, all passing: the lane's hold at FF (+1.6 ps, and +6 ps flat),
the lane's global route (15 gcell edges over the router's adjusted capacity,
all with free tracks, and no violation after detailed routing), and the top's
core scan chains of up to 1,025 flops against about 1,000. The notes for
chip integration in [doc/integration.rst](doc/integration.rst) give the
figures and their runs.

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

`make signoff` rebuilds every level from the RTL to GDS, runs the whole
sign-off of the lane and then of the top, and then the project's own scripts
(`make checks`). It takes about 50 minutes at eight jobs, and
`make signoff SIGNOFF_FLAGS=--record` also records the figures.

`make handoff` then writes the views for chip integration into
`build/handoff/`: the GDS of the strip with the lanes and bump pads merged,
LEF and Liberty (slow, typical, fast) of both levels and the lane's GDS, the
final Verilog of each level, SPEF of each level at each corner, the SDC of
each level in each mode with every value in place, and the IR maps with their
voltage data. `make ir-maps` draws the strip's IR maps at 1.25 times the
workload. [to fill: file names, or a pointer to the list in doc/integration.rst]

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Build outputs go to `build/`, which is
best a link to a cache folder.

## Release

Release 1.0 is [to fill: commit], built and checked by `make signoff` on a
clean checkout [to fill: run record].

| Level | Verdict | Signed off |
|---|---|---|
| `lrb_lane` | [to fill: verdict of the release run] | [to fill] |
| `lrb_top` | [to fill: verdict of the release run] | [to fill] |

A level that ends in `SIGNOFF OPEN` is not signed off, even when its only
open item is a limit of the tool. As long as the top ends so, Wendover-LRB is
not signed off, and it is handed over from its best routed layout with the
open items above.
