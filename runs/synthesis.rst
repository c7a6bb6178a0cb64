First synthesis and the choice of CHECKPOINTS
=============================================

The first synthesis of each level ran at commit ``efff356`` (lane) and
``784bca9`` (top), with the project's synthesis script at the slow corner, RVT
first with LVT and SLVT allowed, scan-ready flops and registers kept as
written. The lane was then synthesized again at 3 and 4 checkpoints from the
same files with only ``CHECKPOINTS`` changed. Counts are standard cells, the
three macros of a lane not included.

=============== ========== ========== ========== ==========================
``CHECKPOINTS`` Lane cells Lane flops Top (own)  Whole design, 8 lanes + top
=============== ========== ========== ========== ==========================
2               18,073     4,190      32,658     177,242
3               20,199     4,830      32,658     194,250
4               22,740     5,470      32,658     214,578
=============== ========== ========== ========== ==========================

Three checkpoints bring the design nearest the 200,000 cells of the
specification, so ``CHECKPOINTS`` is 3 from commit ``7e911eb`` on. Each
checkpoint adds about 2,300 cells and 640 flops to a lane.

Against the plan's estimates the lane is 12% smaller (20,199 against 23,000
with a third checkpoint's 2,300 added to the plan's figure) and the top is
about twice as large (32,658 against 16,000). In the top, the dependence
analysis (about 16,600 cells) and the tag allocator (about 10,100) dominate.
Both are full size as specified: 24 sources a cycle read a 64-entry table that
8 destinations write, and the allocator keeps 256-bit free and pending
bitmaps with rotating range masks. The top stays inside its locked ceiling
(1.5 times 32,000 logic cells in synthesis). Nothing was cut or padded.

At three checkpoints a lane holds 4,830 flops. The plan's four chains a lane
would then hold about 1,210 flops each, so the lane has five chains (about 970
flops each) and the design 45 (review finding R16).

The SLVT share in synthesis was 0.6% in the lane and 1.8% in the top, far
below the 28% limit.
