# Wendover-LRB

Wendover-LRB is the checkpointed loop replay buffer with early rename of an
8-wide out-of-order core. It sits as a strip between the decoders and the
renamer, captures one pass of a predicted loop (up to 256 micro-ops), and then
replays it with the decoders held, emitting up to eight micro-ops a cycle that
are already renamed. A wrong exit prediction restores the rename map from
checkpoints within the specification's bound. The design is eight hardened
`lrb_lane` partitions and the `lrb_top` level in ASAP7 at 800 MHz, with 24
fakeram_32x46 macros, three checkpoints per map copy and its power grid from
the package bumps.

![Routed replay lane](doc/images/lrb_lane_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The routed strip is
[doc/images/lrb_top_routed.png](doc/images/lrb_top_routed.png), and the IR
maps at the workload are [doc/images/lrb_top_ir.png](doc/images/lrb_top_ir.png)
and [doc/images/lrb_lane_ir.png](doc/images/lrb_lane_ir.png).

## Targets and results

The lane is signed off (`SIGNOFF PASS`). The top level's last whole sign-off
(commit `d7fa185`) passed 27 groups. Its DRC and record groups failed only
because their pending rows were still listed when it started, and the one item
left open is the port-buffer item, which the sign-off command cannot judge
through a hardened lane (see below). A whole `make signoff` on a clean
checkout of `e1f253b` gave `SIGNOFF PASS` for the lane and `SIGNOFF OPEN` for
the top with that item alone, with the same figures. The figures come from the runs named,
at the commits given. [runs/](runs/) keeps the table of runs and a record of
each.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, 4-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, top sign-off, `d7fa185` |
| Exit mispredict to restored map | at most 6 cycles | 5 | bench `mispredict`, top sign-off, `d7fa185` |
| Lane setup and hold, SS and FF, both modes | no negative slack | +85.6 ps setup (SS), +1.6 ps hold (FF) | lane sign-off, clean checkout of `9d2a1cd` ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)) |
| Top setup and hold, SS and FF, both modes | no negative slack | +86.8 ps setup (SS); hold +24.7 ps (SS), +10.9 ps (FF) | [runs/top_signoff.rst](runs/top_signoff.rst), `d7fa185` |
| Flat timing, top with all eight lanes | no negative slack | func: +60 ps setup (SS), +6 ps hold (FF); shift: +332 ps, +6 ps | `make checks`, `d7fa185` |
| Static IR drop, lane (its 0.5% share at the workload) | 3% per rail at 1.25 times peak | 0.39% at 3.29 mW | lane sign-off, `9d2a1cd` |
| Static IR drop, top (its 1.9% share at the workload) | as above | 0.61% at 31.3 mW | top sign-off, `d7fa185` |
| SLVT share | at most 28% of cells | lane 0.1%, top 5.1%, whole design 1.2% | `make checks`, `d7fa185` |
| Lane utilization | 52% | 53.3% (54.6% by the sign-off command's measure) | `make checks`, `d7fa185` |
| Cells | about 200,000 | 194,455 over both levels (synthesis: lane 20,247, top 32,542) | top sign-off, `d7fa185` |
| Mutants caught, all and control | 85%, 70% | top 90% and 80%, lane 97% and 90% | sign-off, `9d2a1cd` |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 100% and 100% | sign-off, `9d2a1cd` |

SRAM timing and power rest on the macro's typical-only view and the 0.35 mW
estimate, so every figure that involves them is an estimate.

## What is closed and what is open

Closed: the specification, interface and review table (R1 to R24); the
full-size RTL, frozen at `34b6527` with one later change to the reset
synchronizers' test bypass and its reason
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)); the testbench with its reference
model, twelve runs, coverage and mutants in CI; `CHECKPOINTS` = 3; both levels
routed to GDS on the committed flow, the lanes and bump pads merged into the
top; the lane signed off; the top's crossings, routing, DRC, parasitics, hold
and IR drop; flat timing on final parasitics; the project's own sign-off
scripts in [checks/](checks/); a whole `make signoff` from a clean checkout
([runs/clean_rebuild.rst](runs/clean_rebuild.rst)).

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- the sign-off command's port-buffer item at the top. The lanes run the
  strip's full height, so the 2,432 north and south ports reach the lane pins
  over a 0.5 um wire, and each meets the lane's own port buffer right behind
  the pin. The command reads the lane as a box and can't see that buffer, so
  the item stays open as a limit of the tool, and `make checks-edge-ports`
  confirms the lanes' buffers from both netlists in its place;
- the lane's utilization of 53.3% against 52%, since the outline is fixed at
  RTL freeze (review R24).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's bench, coverage and mutant checks on both
levels side by side, the lane through global placement with its constraint and
floorplan checks, the equivalence of that netlist with the RTL, and the early
constraint checks of both levels (about 20 minutes). `make help` lists the flow
targets. `make signoff` rebuilds every level to GDS, runs the whole sign-off of
both levels and then the project's own scripts (about 65 minutes), and
`make signoff SIGNOFF_FLAGS=--record` also records the figures.
`make handoff` collects the views for chip integration.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Build outputs go to `build/`, which is best a link to a cache folder.
