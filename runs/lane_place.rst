Lane placement at full size
===========================

The lane was taken through synthesis, floorplan and placement at the mission
clock, first at two checkpoints (commit ``ab82b29``) and then at three
(commit ``616d649``), with scan flops swapped in, five chains stitched by
location, the macros in the north part of the lane and the M6 corridor kept
free of the lane's own routing.

At two checkpoints and the stock placement density of 0.60, the placer packed
logic into the corridor band, which has no M6 for horizontal wires. The global
router's estimate showed 5 gcell edges over capacity there and the worst setup
slack was 122.9 ps. A density of 0.55 spread the band and gave 132.0 ps with 3
edges over. The outline was then grown for three checkpoints so that the final
layout can sit at 52% after the clock tree and hold buffers.

=========================== ================ ================ ================
Figure                      2 checkpoints,   2 checkpoints,   3 checkpoints,
                            density 0.60     density 0.55     density 0.55
=========================== ================ ================ ================
Outline (um)                57.456 x 112.32  57.456 x 112.32  60.966 x 118.53
Standard cells              20,957           20,957           23,520
Utilization                 50.0%            50.0%            50.0%
Worst setup slack (ps)      122.9            132.0            138.0
Worst hold slack (ps)       \-               -12.0            -11.6
Gcell edges over capacity   5                3                14, one track each
=========================== ================ ================ ================

The worst paths at three checkpoints run from the macro read data through the
offset-table read and the pool sum into the S2 register, and through the map
restore and update (checkpoint select fan-out, an 8-bit add and the map
multiplexer)::

    u_uop_high.u_macro/rd_out[21] (fakeram_32x46)    239.8
    ...  FAx1 chain of the pool sum                  ...
    s2_uop[126]/D (SDFHx1_ASAP7_75t_R)              1041.6 arrival
    slack (MET)                                       132.0

The 14 crowded edges all lie in the corridor band and each is over by one
track, with free tracks beside it. Hold is negative before the clock tree, as
expected. Not run at this stage: the clock tree, routing and the sign-off
command's timing on extracted parasitics.
