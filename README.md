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
on a clean checkout of `1aa39c1`, release 1.0 ([runs/release.rst](runs/release.rst)),
through the sign-off command's reports of both levels and the project's
scripts (`make checks`). Figures that involve the SRAM macros rest on its
typical-only view and the 0.35 mW estimate, so they are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, four-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, clean run, `1aa39c1` |
| Exit mispredict in to restored map out | at most 6 cycles | 5 | every bench run, clean run, `1aa39c1` |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +80.0 ps (func, SS), hold +4.5 ps (func, FF; register paths +15.1 ps) | lane sign-off, clean run, `1aa39c1` |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +67.1 ps (func, SS), hold +15.4 ps (SS) and +8.5 ps (FF) | top sign-off, clean run, `1aa39c1` |
| Flat timing, top with all eight lanes | no negative slack | func: setup +51 ps (SS), hold +10 ps (FF); shift: +123 ps, +10 ps | `make checks`, clean run, `1aa39c1` |
| Static IR drop, lane (its 0.5% share at the workload) | 3% per rail at 1.25 times peak | 0.35% (2.42 mV) at 3.31 mW | lane sign-off, clean run, `1aa39c1` |
| Static IR drop, top (its 1.9% share at the workload) | as above | 0.71% (4.94 mV) at 31.5 mW | top sign-off, clean run, `1aa39c1` |
| Static IR drop, whole strip at 1.25 times peak | 3% per rail | VDD 0.79% (5.55 mV), VSS 0.88% (6.17 mV) on the strip maps; at most 1.15% and 1.31% with the top's and a lane's worst points simply added | `make ir-maps` on the clean run, `1aa39c1` |
| SLVT share | at most 28% of cells | lane 0.1%, top 6.2%, whole design 1.4% | `make checks`, clean run, `1aa39c1` |
| Lane utilization | 52% | 51.9% (3,644 um2 of cells and taps over 7,024 um2; 53.2% by the sign-off command's measure, which counts the macros) | `make checks`, clean run, `1aa39c1` |
| Outline | 5:1, fixed at RTL freeze | 612.9 x 122.58 um (75,129 um2), lane 58.968 x 122.58 um (7,228 um2); both outline goals pass | sign-off, clean run, `1aa39c1` |
| Cells | about 200,000 | 189,352 over both levels (lane 19,610 in synthesis, top 32,535) | top sign-off, clean run, `1aa39c1` |
| Mutants caught, all and control | 85% and 70% | top 90% and 80%, lane 97% and 90% | sign-off, clean run, `1aa39c1` |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 100% and 100% | sign-off, clean run, `1aa39c1` |

The lane reached its utilization target in three attempts
([runs/lane_area.rst](runs/lane_area.rst)): hold repair after the tree takes
the kit's HB delay cells, timing-driven placement keeps none of its trial
buffers, and the lane's synthesis takes the longer search for area. Together
they took the lane from 53.3% to 51.9%. The longer search also took the
lane's synthesis from 20,247 to 19,610 cells, which is why the whole design
now counts 189,352 cells where it counted 194,455. The RTL did not change.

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
their reports say. In the clean run at `1aa39c1`:

| Check | Result | What was not checked, or is an estimate |
|---|---|---|
| bench | pass | The lane has no testbench of its own. It is tested inside the top as `lrb_tb.dut.u_lane0` to `u_lane7`. |
| mutants | pass | Survivors: lane 0, 98 and 102, top 0, 17, 19, 92, 94, 95 and 106. Set aside by rule without proof: top 15, 29 and 98, which change only a RAM's idle pins, unused reads, the order of words or scan mode. |
| size | pass | The top's count leaves out the cells inside the lanes and bump pads. The lane's 19,603 cells are read against the 46,000 of its limits file, twice the plan's 23,000. |
| equiv, rtl | pass | Compared with `scan_en` and `test_mode` at 0 only, and not on `scan_out` (5 lane and 45 top outputs). The scan shift simulation covers the chains. |
| structure | pass | Unread inputs that are listed with a reason: 1 in the lane (`test_mode`) and 33 at the top (AHB address bits 31 to 8, `ahb_hburst`, `ahb_hprot`, `ahb_htrans[0]`, `bru_tag[8]`). |
| crossings | pass | The shift mode was not searched. An input timed against a clock is taken as synchronous unless an entry names it. At the top only the structure is checked, and Gray coding, pulse widths and the data's stability are left to the bench. |
| macros | pass | The macro is not placed at the top level, so its views were compared in the lane only. |
| routing | pass | Nets with a non-default rule were held to the LEF's spacing, not to that rule's. |
| antenna | not applicable | The kit has no antenna rules. |
| power | pass | Activity from a simulation without cell delays, so glitch power is left out. The macro power is the 0.35 mW estimate. At the top each lane counts with the 3.314 mW of its own run. |
| ir | pass | Static, with ideal supplies at the lane's 42 M6 pin shapes a rail and at one point on each of the top's 12 bump pads a rail. Package and bumps are not included. |
| drc | pass | The deck ran on a sample of windows: 36 of the lane's 78 and 162 of the top's 806. The rest of the die was not checked. Markers in rules that stock blocks break too are not judged (17,778 in 9 rules in the lane, 307,875 in 15 rules at the top). The macro is a black box taken as its LEF pins. |
| lvs | pass | The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The macro, the lanes and the bump pads were traced to their pins and not checked inside at the top. |
| corners | pass | One set of RC rules serves the slow and the fast corner. |
| slack | pass | Paths through the macro are estimates. The top is timed with the lane's Liberty views, not flat, and the project's flat timing covers that. |
| electrical | lane pass, top open | Fanout is not checked, since neither Liberty nor the SDC limits it. The top's port-buffer item is open (below). |
| constrained | pass | `rst_n` and `hresetn` are timed by a maximum delay alone, with no port budget. |
| frozen, rebuilt, levels, faults | not applicable | No freeze, rebuilt view or fault is listed, and the lane holds no hardened block. The outline goals (`die_area_um2`) passed at both levels. |
| record | not applicable | The clean run wrote its figures to `runs/signoff.csv` (15 lane and 16 top) and compared none. |
| project scripts | 8 of 9 pass | Scan shift through all 45 chains, four-state reset, lane utilization, SLVT share, flat timing and port-register clocks passed. The edge-port script failed on 72 lane pins that meet one HB delay cell, since it counted only `BUF*` cells as buffers. Commit `9ff6384` counts the delay cells, as the sign-off command does, and the script then passed on the same build ([runs/release.rst](runs/release.rst)). |

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- The sign-off command's port-buffer item at the top. The lanes run the
  strip's full height, so the 2,432 north and south ports reach the lane pins
  over a 0.5 um wire, and each meets the lane's own port buffer right behind
  the pin. The command reads the lane as a box and can't see that buffer. The
  item is listed as a limit of the tool, and `make checks-edge-ports` confirms
  the lanes' buffers from both netlists in its place (2,432 ports, none
  unbuffered).

Thin margins, all passing: the lane's hold at FF (+4.5 ps on the `dec_valid`
to `cap_slot_valid` feed-through, +15.1 ps on register paths, and +10 ps
flat), the lane's global route (14 gcell edges over the router's adjusted capacity,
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
workload. The file of each view is listed in the integration notes
(Hand-off views), and `flow/handoff/views.txt` is the list that `make handoff`
checks, failing on any view that is missing or empty. `make ir-maps` needs
ImageMagick and the DejaVu fonts from Debian's packages.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Build outputs go to `build/`, which is
best a link to a cache folder.

## Release

Release 1.0 is `1aa39c1`, built and checked by `make signoff` on a clean
checkout, followed by `make handoff` and `signoff run --release` on each level
([runs/release.rst](runs/release.rst)).

| Level | Verdict | Signed off |
|---|---|---|
| `lrb_lane` | `SIGNOFF PASS` (29 passed) | yes |
| `lrb_top` | `SIGNOFF FAIL` (29 passed, electrical failed on the port-buffer item, which a release does not admit as open; `make signoff` gave `SIGNOFF OPEN` on it) | no |

A level that ends in `SIGNOFF OPEN` is not signed off, even when its only
open item is a limit of the tool. As long as the top ends so, Wendover-LRB is
not signed off, and it is handed over from its best routed layout with the
open items above.
