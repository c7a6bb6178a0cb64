# Wendover-LRB

Wendover-LRB is the checkpointed loop replay buffer with early rename of an
8-wide out-of-order core. It sits as a strip between the decoders and the
renamer, captures one pass of a predicted loop (up to 256 micro-ops), and then
replays it with the decoders held, emitting up to eight micro-ops a cycle that
are already renamed. A wrong exit prediction restores the rename map from
checkpoints within the specification's bound. The design is eight hardened
`lrb_lane` partitions and the `lrb_top` level in ASAP7 at 800 MHz, with 24
fakeram_32x46 macros and its power grid from the package bumps.

![Placed replay lane](doc/images/lrb_lane_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Not signed off. The figures below come from the runs named, at the commits
given; [runs/](runs/) keeps the table of runs and their records.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Replay throughput, 4-micro-op loop | 8 micro-ops a cycle | 8.00 | bench `workload`, `bc40a3e` |
| Exit mispredict to restored map | at most 6 cycles | 5 | bench `mispredict`, `bc40a3e` |
| Setup and hold, SS and FF, both modes | no negative slack | lane +138 ps setup at placement; top -171 ps at placement | placement, `616d649` and `68ac550` |
| Static IR drop at 1.25 times peak | 3% per rail (lane 0.5%, top 1.9% at peak) | top 1.63% / 1.67% (estimate) | top placement, `68ac550` |
| SLVT share | at most 28% of cells | lane 0.8%, top 1.8% (synthesis) | synthesis, `7e911eb` |
| Lane utilization | 52% | 50.0% at placement | lane placement, `616d649` |
| Cells | about 200,000 | 194,250 in synthesis (`CHECKPOINTS` = 3) | [runs/synthesis.rst](runs/synthesis.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the full-size RTL of
both levels; the self-checking testbench and its reference model, whose eight
runs pass on the RTL; the choice of `CHECKPOINTS`; both levels placed on the
designed floorplan.

Open: routing, GDS and sign-off of both levels; the top level's timing at
placement; mutants (22 of 30 caught on the top) and coverage; scan chains at
the top; the project's own sign-off scripts. Each open sign-off item is listed
with its figure in [signoff/pending](signoff/pending).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's bench and mutant checks on both levels, the lane
through global placement with its constraint and floorplan checks, the
equivalence of that netlist with the RTL, and the early constraint checks of
both levels. `make help` lists the flow targets, and `make signoff` rebuilds
every level and runs the whole sign-off.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Build outputs go to `build/`, which is best a link to a cache folder.
