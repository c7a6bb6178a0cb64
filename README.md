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
[doc/images/lrb_top_routed.png](doc/images/lrb_top_routed.png) and its IR map
[doc/images/lrb_top_ir.png](doc/images/lrb_top_ir.png).

## Targets and results

The lane is signed off (`SIGNOFF PASS`); the top level is not. The figures come
from the runs named, at the commits given; [runs/](runs/) keeps the table of
runs and a record of each.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, 4-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, lane sign-off, `3e26027` |
| Exit mispredict to restored map | at most 6 cycles | 5 | bench `mispredict`, lane sign-off, `3e26027` |
| Lane setup and hold, SS and FF, both modes | no negative slack | +94.0 ps setup (SS), +12.4 ps hold (FF) | [runs/lane_signoff.rst](runs/lane_signoff.rst), `3e26027` |
| Top setup and hold | no negative slack | +68.7 ps setup; -3.7 ps hold at ports that share a lane pin (sign-off, failing groups only) | [runs/top_route.rst](runs/top_route.rst), `a338ffb` |
| Static IR drop, lane (0.5% at the workload) | 3% per rail at 1.25 times peak | 0.36% | lane sign-off, `3e26027` |
| Static IR drop, top (1.9% at the workload) | as above | 0.67% at 31.5 mW (sign-off); 1.22% at the 70 mW estimate | [runs/top_route.rst](runs/top_route.rst), `a338ffb` |
| SLVT share | at most 28% of cells | lane 1.3%, top 1.1%, whole design 1.3% | `make checks`, `153558d` |
| Lane utilization | 52% | 53.1% (54.4% by the sign-off command's measure) | lane sign-off, `3e26027` |
| Cells | about 200,000 | 194,250 in synthesis | [runs/synthesis.rst](runs/synthesis.rst) |
| Mutants, all and control | 85%, 70% | top 27/30, lane 29/30 and 18/20 | CI function run, `85c9baa` |
| Coverage, lines and branches | 90% | top 98.7%, 97.8%; lane 100%, 100% | CI function run, `85c9baa` |

SRAM timing and power rest on the macro's typical-only view and the 0.35 mW
estimate, so every figure that involves them is an estimate.

## What is closed and what is open

Closed: the specification, interface and review table (R1 to R23); the
full-size RTL, frozen at `34b6527` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst));
the testbench with its reference model, twelve runs, coverage and mutants in
CI; `CHECKPOINTS` = 3; the lane routed and signed off, also from a clean
checkout ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)); the top level
routed to GDS with the lanes and bump pads merged; the project's own sign-off
scripts in [checks/](checks/).

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- the top level's sign-off: buffers, parasitics and hold at the 2,432 ports
  that share a lane pin's shape on the die's edge, the router's and DRC's
  markers at the lanes' inner-edge pins and at one grid via array, and the
  clock-crossing entries;
- the committed lane abstract, whose pin holes are too narrow for the router
  at the top (the top was routed with a widened copy), so a whole
  `make signoff` from a clean checkout has run for the lane only;
- the flat timing of the top with all eight lanes on final parasitics;
- the lane's utilization of 53.1% against 52%.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's bench, coverage and mutant checks on both
levels side by side, the lane through global placement with its constraint and
floorplan checks, the equivalence of that netlist with the RTL, and the early
constraint checks of both levels (about 20 minutes). `make help` lists the flow
targets, `make signoff` rebuilds every level to GDS and runs the whole
sign-off and the project's own scripts, and `make handoff` collects the views
for chip integration.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Build outputs go to `build/`, which is best a link to a cache folder.
