Wendover-LRB design review
==========================

Before design work the plan was reviewed by working concrete cases through it,
recomputing its area, pin, timing and power budgets and following its hazards
step by step. R1 to R10 were found in the plan, R11 to R15 in a second pass over
the revised plan, R16 when the first synthesis set the design's size, and R17
to R23 in a review of the changes that followed the first placement (the
third checkpoint, the wider top region, the east-edge registers moved between
lanes 5 and 6, and the registered ``cap_data``). R24 came from a review of a
proposed outline change after the first top sign-off, R25 to R31 from a
review of release 1.0 and its clean rebuild, R32 to R35 from a review of
release 1.1, R36 to R39 from a review of the plan for the 937.5 MHz grade
(release 1.3), and R40 to R44 from a review of the plan for power at the peak
and its recovery (release 1.4), with R45 for the gates that the enable
activity added to that plan, R46 to R50 from a review of the plan that
closes the random regression and fixes the RTL in metal (release 1.5), and
R51 to R59 from a review of the plan for release 1.6, which fixes three RTL
faults and builds both levels again, with R60 from that release's first power
run on the workload with a moving map bus, and R61 from a one-line fault that
passed every run of 1.6's bench. Every one is fixed in the specification
as listed here.

Bench runs are named by the testbench's ``+test=NAME`` plusarg (``workload``,
``bodies``, ``mispredict``, ``tags``, ``flush``, ``credits``, ``registers``,
``resets``, and ``random`` with seeds 1 to 4). Run records hold the synthesis,
placement, routing and sign-off results that close the budget findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An older branch or an exception flushes the core while a session replays
       the wrong path. The buffer is never told, replays to the predicted count,
       overwrites the renamer's recovered map and keeps its checkpoint, so two
       such flushes stop replay for good. A loop that exits right after its
       captured pass is the same case.
     - high
     - ``bru_flush_*`` ends capture and replay, empties the pipeline and skid
       queues and frees the killed sessions. No exit map is sent, because the
       renamer rebuilds its own map.
     - ``flush``: during capture, replay in both modes, after the captured
       pass, more flushes than checkpoints, during session start
   * - R2
     - Session A (loop X) ends unresolved and session B (loop Y) reloads the
       single offset table. A's exit mispredict then restores through Y's
       offsets and gives wrong tags.
     - high
     - Checkpoint images of 10-bit entries hold the tag of an unwritten register
       or the offset of a written one, so a restore needs the image alone.
     - ``mispredict``: two loops, the first mispredicted after the second
       started
   * - R3
     - With in-order tag release a live-out held by the core blocks every later
       release, the pool runs dry and the sequencer stalls with the decoders
       held. A body with ``D`` over half the pool overlaps its own previous
       iteration.
     - high
     - Release by identity into a free bitmap, an aligned power-of-two pool
       with wrapping ranges, an allocator that steps past held tags, an abort
       when ``2D`` exceeds the pool, and a tag stop after ``TAGWAIT`` cycles.
     - ``tags``: held live-out across two loops in a small pool, ``D`` at half
       the pool and one over, tag stop and resume
   * - R4
     - Once ranges are skipped, the base of iteration ``k`` no longer follows
       from the session's first base (pool 384 to 511, ``D`` = 3, start 508,
       ``k`` = 3 gives tag 2), and a remainder does not fit in recovery's
       single cycle.
     - high
     - The closing branch carries its own tag, or its iteration's base when it
       writes no register, and recovery gets ``base(k)`` by one subtraction.
     - ``mispredict``: exits after the pool wraps, against the model,
       ``recovery_cycles`` figure
   * - R5
     - In pair mode the command for iterations 5 and 6 rewrites the map in S1,
       so lane 0's loop-carried source in S2 reads base 5 or 6 where it needs
       base 4. One iteration a cycle fails the same way.
     - medium
     - Bases are registered at the lane's edge and the map is rewritten at the
       end of S2 from the lane's own register, so the one-cycle loop stays in
       the lane.
     - ``bodies``: 1 to 4, 8, 9, 12, 16 and 256 micro-ops, loop-carried
       registers, a register written twice
   * - R6
     - Resolutions arrive out of order. Freeing session A's checkpoint on its
       correct iteration 10 lets session B take it, and A's iteration 4
       mispredict then finds no record or restores B.
     - high
     - A record is freed only by the retire of the session's last surviving
       closing branch or by a flush or restore that kills it. An older
       mispredict restores again.
     - ``mispredict``: out of order within one session and across two
   * - R7
     - A 40 um M6 corridor has 625 tracks, 469 of them at 75%, against the 544
       that the wiring over lane 3 needs. With one abstract for every lane, a
       wire for lane 2 on M6 would also run into lane 3's pin on the same track.
     - high
     - Corridor of 50 um sized from the per-bit list at 75% of its tracks,
       inner-edge pins on M4 below it, repeaters and jogs in channels between
       the lanes, two-beat capture buses as the fallback.
     - run record *Top placement on the 5:1 outline*: corridor report, 62.3%
       of the M6 tracks over lane 3
   * - R8
     - The macro's Liberty carries 2.15 mW of clock energy and leakage at
       800 MHz, and the 0.35 mW of the limits comes on top, so every macro
       counts about 2.5 mW.
     - high
     - The flow and the sign-off read a run-time copy of the Liberty with the
       power groups removed, and 0.35 mW is the whole SRAM power.
     - run record *Lane sign-off*: 1.05 mW for the three macros in the
       lane's power at the workload
   * - R9
     - Bumps alternate in both directions, so an M9 strap down a column
       shorts VDD to VSS at every bump. The top's 1.9% share had not been
       derived for a real grid.
     - medium
     - M9 holds only the pads, alternating M8 straps spread the supply along
       the strip, and M7 takes it down to the lanes. The estimate is a few mV
       of the 13.3 mV allowed.
     - run record *Lane sign-off*: static drop 0.36%; the top's grid and
       static drop checks in its sign-off
   * - R10
     - The cell ceilings of 46,000 and 32,000 admit three times the planned
       sizes.
     - medium
     - None. Each ceiling is twice its level's estimate because synthesis
       settings alone move the count by half. ``CHECKPOINTS`` steers the total
       toward 200,000, and a design far from the estimate is reviewed, never
       padded or cut.
     - run record *First synthesis and the choice of CHECKPOINTS*: cell
       counts per level and in total
   * - R11
     - The branch unit cannot tell which replayed closing branch the buffer
       predicted as the last, so it cannot report an exit mispredict.
     - high
     - The predicted exit mark (loop field bit 90) is set on the closing branch
       of iteration ``P - 1`` only, and the branch unit reports a branch whose
       outcome disagrees with its mark.
     - ``mispredict``: early and late exits in both modes
   * - R12
     - Micro-ops that the decoders send after a loop end group are executed
       twice once replay starts, or the decoders wait for an answer that an
       abort never gives.
     - high
     - The decoders pause after a loop end group until ``dec_continue`` or a
       rising ``dec_replay``. The buffer answers every taken loop end group,
       including after an abort and when no checkpoint is free.
     - ``bodies``: 257 abort, misaligned capture, ``flush``: more flushes than
       checkpoints
   * - R13
     - A wrong-path closing branch of a later iteration resolves after the
       true exit has been restored and overwrites the restored map.
     - high
     - The record keeps the oldest iteration it was restored to. Later
       iterations of that session and every younger session are ignored.
     - ``mispredict``: wrong-path resolution after the true exit
   * - R14
     - A session whose last closing branch can never retire holds its
       checkpoint for good, for example one that a tag stop ends before any
       closing branch was sent.
     - medium
     - The buffer frees such a session itself. For the others
       ``ren_exit_iteration`` tells the core the last iteration emitted, and the
       retire names the last surviving closing branch.
     - ``tags``: a session that ends before any branch
   * - R15
     - After a core flush ends a replaying session, a plain fall of
       ``dec_replay`` sends the decoders to the loop exit, which is the wrong
       address.
     - high
     - ``dec_replay`` falls with ``dec_resume_redirect`` and the decoders
       follow the core's redirect.
     - ``flush``: replay in both modes, ``mispredict``: early and late exits

   * - R16
     - At the chosen ``CHECKPOINTS`` = 3 a lane holds 4,830 flops, so the
       plan's four chains a lane would hold about 1,210 flops each, over the
       limit of about 1,000.
     - medium
     - Five chains a lane, 45 in all (``scan_in[44:0]``), about 975 flops a
       lane chain.
     - the scan shift simulation through every chain, and run record *Lane
       clock tree, routing and first sign-off*: five chains, 4,876 flops, the
       longest 976

   * - R17
     - A ``POOL`` write applies once no record is live, but the session's exit
       map still holds pool tags in the renamer. Rewriting the same pool frees
       277 to 279 while r1 to r3 still map to them, and moving the pool makes
       their later releases fall outside it, so they leak.
     - high
     - ``POOL`` applies only while every pool tag is back, shown in
       ``STATUS[3]``.
     - ``registers`` and ``random``: ``POOL`` writes during and after traffic
   * - R18
     - A 350 ps clock-to-output on ``cap_data`` cannot be met through the copy
       path (macro read, multiplexer, 53 um to the pin, about 380 ps), and the
       top uses lane 0's loop start bit in the cycle it arrives.
     - high
     - ``cap_data`` leaves every lane from a register. A copy word reaches
       the top one cycle later, which the ten-cycle copy absorbs.
     - ``bodies``: bodies of 1 to 4; run record *Top placement on the 5:1
       outline*: slack of lane 0's ``cap_data`` path +362 ps
   * - R19
     - The documents still gave the 35 um top region, the old lane outline,
       corridor band, macro column and bump rows after the strip was re-derived
       for the larger top.
     - medium
     - Done. The specification's floorplan, power grid and derivations, the
       interface's corridor lists and the integration notes now give the
       58.968 x 122.58 um lane, the 612.9 um strip and the 71.37 um top
       region, as the outline is frozen.
     - run record *Top placement on the 5:1 outline*: the strip derivation
       printed by the floorplan step; the floorplan check in CI
   * - R20
     - Cells in the channels (repeaters and the moved east-edge registers)
       would have no supply, since the lanes cut the top's rails and M7 had
       gaps in the channels.
     - medium
     - A VDD and VSS M7 strap pair stands in every channel, and the flow fails
       when a channel lacks one.
     - the top flow's channel strap check after the grid is built; the top's
       sign-off ``grid``
   * - R21
     - An AHB read that crosses the start of a core reset could complete OKAY
       with cleared data, because the slave sees the ready flag fall two
       fabric cycles late.
     - medium
     - The core's read-data holding register has no reset, so such a read
       returns the value read.
     - ``resets``: a core reset in each cycle of a transfer
   * - R22
     - The speculative row 1 decision, if made from lane 0's loop start bit
       alone, would also fire for a group that was presented but not taken.
     - medium
     - The decision is qualified by the top's registered take flag and the
       slot's valid bit.
     - ``credits`` and ``random``: loop starts presented under back-pressure
   * - R23
     - ``dec_valid`` has no legal route: its ports stand above the lanes, and
       top wiring may cross a lane only in its corridor.
     - low
     - Each slot's valid runs through its lane to the inner edge
       (``cap_slot_valid``), a feed-through of about 165 ps.
     - run record *Lane sign-off*: the feed-through within its port budgets;
       the top's sign-off routing check
   * - R24
     - A proposed change after the RTL freeze put an eight-row band of port
       buffers between the die edge and the lanes at the north and south and
       widened the lane to 1,115 sites for the 52% utilization target. It
       moves the frozen outline (612.9 x 122.58 um to 634.5 x 126.9 um) and
       the lanes no longer run the strip's full height, so it breaks two
       floorplan requirements.
     - high
     - No change. The outline stays as frozen and the lanes at full height.
       Each north and south port meets the lane's own port buffer right
       behind the pin, and the lane carries the hold margin for those
       inputs. The sign-off item for top-level port buffers stays open. The
       lane utilization, 53.3% at the time, was later brought to 51.9% inside
       the same outline.
     - ``make checks-edge-ports`` on the final netlists; the lane's sign-off
       ``slack`` with the north inputs' hold margin
   * - R25
     - Release 1.0 has no spare cells, so any change in logic after tape-out
       needs new base layers.
     - medium
     - Clusters of 16 spare cells (gates, a scan flop and a tie cell) are
       placed after global placement, eight in a lane and 60 at the top, so
       that every standard cell has a spare of each function within 25 um in
       a lane and 20 um at the top. The lane takes a denser placement to keep
       its utilization under 52% with them.
     - ``make checks-spares`` (the spare-cell report) and its bad-input test;
       run record *Spare cells in the lane, and its placement density*
   * - R26
     - The top's final layout held 12 buffers whose outputs drove nothing,
       left by the repair after global routing on lane ``cap_data`` bits that
       the top never reads.
     - low
     - The top's hook after global routing removes every buffer whose output
       reaches no load, spares and dont_touch cells excepted. The spare-cell
       report fails on any other cell whose outputs all drive nothing, and the
       flat timing record gives its unannotated drivers by kind.
     - ``make checks-spares``; run record *Top buffers without loads*
   * - R27
     - Seven mutants survived the release run's draw: the map copy's image
       loads at the ``table_written`` and ``beat_select`` condition (four),
       the ``cmd_restore_q`` term of the map sum, the allocator's ready after
       a rollback and a session's retire hit.
     - medium
     - The retire hit (94) is killed by a new check. The other six are
       equivalent in use at the top: after a restore only a lane's own exit
       slice of its images reaches an output, and a session start reloads the
       whole map (0, 92, 95, 106); during replay the chosen image holds the
       offset table's offsets (17); and a restore stops replay before the
       allocator's ready is read again (19). They stay survivors with those
       reasons. Draws at seeds 7 and 11 found further gaps, which got five
       more checks. The top still misses the 85% bar at both seeds, and the
       gaps left open are listed with what a test would need. The RTL is
       unchanged.
     - checks in the testbench: retire training of its own loop
       (``mispredict``), restore after a table reload (``mispredict``), exit
       map held between strobes (every run), map update in a 16-tag pool and
       pair-row live-ins of every register (``tags``), junk on the map beat
       while not valid (every run but ``workload``), a 600-trip loop
       (``registers``), and the ``credits`` run in the lane's list; run record
       *Mutant draws*
   * - R28
     - The DRC deck checks a random sample of windows (36 of the lane's 78,
       162 of the top's 806), so most of the die was never checked.
     - medium
     - The drc group was run again with further seeds on the release 1.1
       layouts. Fourteen lane draws checked all 78 windows and found one
       marker (V5.M5.EN.1) on a 24 nm M5 VSS wire that the grid builder
       leaves in the lane's south-west corner, in every lane copy and
       already in release 1.0. It is traced to the grid step and stays open
       in release 1.1. Four top draws checked 302 of 806 windows, with no
       marker.
     - run record *DRC coverage*
   * - R29
     - The clock-slew script passed while measuring nothing, since no SDC sets
       a clock slew limit.
     - low
     - The script is removed. The sign-off command's ``clocks`` group holds
       every clock pin's slew to 60 ps.
     - the sign-off ``clocks`` group of both levels
   * - R30
     - The documents did not say that most of the rows' fill is decap cells.
     - low
     - The integration notes give each level's decap and filler cells and
       their area from the final layouts (``make fill-table``), and say that
       fill is not counted in utilization.
     - ``make fill-table`` and its bad-input test
   * - R31
     - The top's core scan chains hold up to 1,025 flops, against at most
       about 1,000 in the specification.
     - low
     - Spare flops stay off the chains, so no chain grows. The 1,025 stays an
       open item of the integration notes.
     - the scan shift simulation in ``make checks``
   * - R32
     - A flush in the cycle of a restore's last stage (E4) cancels the
       ``ren_exit_valid`` strobe but still rewrote ``ren_exit_restore``,
       ``ren_exit_session`` and ``ren_exit_iteration``, which then described
       a restore that the renamer never received. The interface also said
       that ``ren_exit_map`` holds between strobes, which it does not: the
       lanes load their copies two cycles before the strobe.
     - medium
     - Since release 1.2 the fields load only with their strobe (a change in
       metal only with two spare cells at the top). The interface now says
       that the fields hold between strobes and that the map is valid only at
       a strobe. Holding the map too would need the lanes' logic, which a
       change in the top's metal can't reach.
     - the every-run field check and the ``exit_hold`` part of ``mispredict``
       (both fail on 1.1's RTL); run record *Bench checks of release 1.2*
   * - R33
     - Pair mode, the most intricate schedule, could not be turned off, so a
       fault found in it later could only be avoided by a change in the base
       layers.
     - medium
     - ``CTRL.PAIR_OFF`` (bit 3, reset 0) is sampled at a session's replay
       start and makes short bodies replay one iteration a cycle. Made with
       six spare cells at the top (a spare flop with its reset, write and
       read-back logic, and a gate on the short-body compare).
     - the ``pair_off`` part of ``bodies`` (fails on 1.1's RTL); run record
       *Bench checks of release 1.2*
   * - R34
     - The lane's grid left a 24 nm M5 VSS wire in its south-west corner
       whose via to the M6 strap has no M5 enclosure (V5.M5.EN.1, R28).
     - medium
     - The wire is the only feed of the south edge's VSS rail, because the
       south pins still stood at the edge while the grid was built and kept
       every 216 nm strap off the rail. In release 1.2 its via becomes the
       kit's enclosed M5 to M6 via, in metal on 1.1's base. The grid script
       now lifts the south pins while the grid is built, so a build from the
       RTL draws no such wire, and the floorplan check holds M5 and M6
       supply wires to the straps' widths.
     - the floorplan check in ``make lrb_lane-ci`` (fails on 1.1's grid);
       run record *Lane grid marker*; the lane's drc draws of release 1.2
   * - R35
     - The top's worst setup slack fell from +67.1 ps in release 1.0 to
       +45.6 ps in 1.1 without a traced cause.
     - low
     - Traced: the 1.1 worst path (``ren_release_tag[38]`` to the allocator's
       ``free[192]``) lost 79.8 ps, all in the base layers (a hold buffer
       ahead of the port buffer, a deeper synthesized release cone after the
       lane's new timing view, and an earlier capture clock). Spares and
       the removed buffers had no part. Release 1.2 keeps 1.1's base, so the
       slack stays. The next build from the RTL should keep hold repair from
       buffering south inputs ahead of their port buffers.
     - run record *Top setup trace*
   * - R36
     - The lane's gap at 937.5 MHz was read from a first placement (about
       10 ps). The period falls by 183.4 ps, and 1.2's routed lane closed at
       +81.3 ps, so its worst register path is about 102 ps short and every
       path within 183 ps of the worst needs a gain.
     - high
     - The gaps are taken from 1.2's routed layouts timed at 1,066.6 ps on
       their own parasitics (lane about -102 ps, top about -65 ps), with every
       path class listed beside the gain it needs, before any change.
     - run record *Release 1.2 layouts timed at 937.5 MHz*
   * - R37
     - A register after the macro read data is 138 scan flops, about
       50 um\ :sup:`2`. At 52% of the lane's 7,024 um\ :sup:`2` only
       19.5 um\ :sup:`2` is left over 1.2's 3,633 um\ :sup:`2`, so the lane
       would reach 52.4% before its clock buffers and upsizing.
     - high
     - The threshold mix comes ahead of added registers: an SLVT cell has the
       RVT cell's footprint and is about a third faster at SS. Every register,
       upsized cell and clock buffer that 1.3 adds is paid for inside the
       lane's 52%.
     - lane utilization by the project's script on the 1.3 layout (51.8%);
       run record *Lane area at the faster grade*, with the area added and
       recovered
   * - R38
     - Half of 1,066.6 ps is 533.3 ps. An SDC written with 533 ps sets the
       exit map's output delay 0.3 ps under its budget and fails.
     - medium
     - The SDC computes every share of the period from the period, and the
       documents give the figures to 0.1 ps.
     - sign-off ``sdc`` check in ``func938`` (early and whole runs)
   * - R39
     - ``bru_*`` at 55.2% of the period (589 ps) assumed that the branch
       unit's wire across the core shrinks with the period. It doesn't.
     - medium
     - ``bru_*`` keeps 690 ps in ``func938``, which leaves about 340 ps to the
       east-edge registers.
     - sign-off port budgets in ``func938``
   * - R40
     - The power check's window was the whole workload run, 1,048 cycles of
       which about 240 replay, so power and IR were run averages and not the
       peak that the requirements define (sustained replay). A lever that
       acts only outside replay would have counted in full while the peak
       stayed.
     - high
     - The window is the steady state of the first replay session, the
       bench's own throughput window (cycles 835 to 895, 889.5 to 954.5 ns),
       in both configurations. Release 1.3's layouts were measured again
       there as the baseline, the goals are 10% under it, and the IR split
       is 0.9% lane and 1.5% top at the peak's power.
     - run record *Power at the peak, release 1.3*; both levels' power and ir
       checks in 1.4
   * - R41
     - Isolating the pool sums of entries that the offset table marks
       unwritten breaks a restore across sessions. Session A writes r1,
       session B's table leaves r1 unwritten, and A's mispredict restores
       map[r1] from an isolated sum, a wrong tag.
     - high
     - A group's sums are isolated by its entries' own load conditions: any
       restore opens every group, and an update opens the groups that hold a
       written entry. The offset table's bits alone never close a group
       during a restore.
     - ``mispredict`` (R2's case: two loops, the first mispredicted after the
       second started), and the unit equivalence of the map with 1.3's
       (``make unit-equivalence``)
   * - R42
     - Isolation per entry needs about 512 gates a lane, 30 to 45 um\ :sup:`2`
       that replace nothing, against 12.8 um\ :sup:`2` left under 52%.
     - medium
     - Isolation per group of eight entries (72 AND gates on the base), with
       every gate's area counted. The per-entry clock gates replace the
       entries' hold multiplexers.
     - lane utilization by the project's script on the 1.4 layout; run record
       *Power recovery at 937.5 MHz* with the area added and recovered
   * - R43
     - A lane hang or a lane tree that loses a buffer level once gating
       removes its sinks moves the lane's registers 5 to 10 ps at FF, where
       flat and top hold stood at +1 and +0.9 ps, and a shorter top spine
       moves the published port-register insertion.
     - high
     - Clock power is saved by the sinks that gating removes and by sizing,
       not by levels. Every port register and every lane keeps its insertion
       at 1.3's value within the port-clock script's bound, and flat and
       shift hold are timed after every clock-tree change.
     - the port-clock script against 1.3's figures; flat hold in all three
       modes (``make checks``)
   * - R44
     - A clock gate in front of a register with a synchronous reset (the
       allocator's free and pending bitmaps clear on reset or a pool reset)
       gives it no edge during a core reset in mid-replay. The held tags stay,
       the pool shrinks at every reset, and at power-up the bits stay
       unknown.
     - high
     - Every new gate's enable carries the register's reset and clear terms
       from the RTL (``rst_n``, a pool reset, a pending release). The map,
       the predictor's entries, the capture's row figures and the
       sequencer's ranges have no reset, and their gates need none.
     - the four-state reset simulation (``make checks``), bench run
       ``resets`` (a core reset during replay), and the unit equivalence
   * - R45
     - The enable activity found further banks of the top that are clocked
       in every replay cycle and load rarely or in one slot of eight: the
       predictor's table (288 bits, loads only at a run's end, a retire or a
       restore), the capture's row figures (loaded only as a row joins a
       body), and the sequencer's eight tag ranges (one written a cycle).
     - medium
     - Each is clocked through gates whose enables come from registers: the
       predictor per entry, opened where a run may end on it (the cycle after
       a group end) or a retire or restore names it; the capture's figures on
       the offset table's gate and its written bits on a gate that also opens
       for reset; each sequencer range when the write pointer names it.
     - bench runs (all twelve), the unit equivalence of the predictor,
       capture and sequencer, and the enable activity of 1.4
   * - R46
     - The plan gave each traced cause a directed run of its own, but the
       top's bench already has twelve runs, the most that the sign-off
       command takes, so the design check would fail at the first landing.
     - high
     - Each cause becomes a check inside the run that covers its area
       (``flush``, ``resets``), and the time it adds is counted against the
       runs' shared budget of 40 seconds and CI's 20 minutes.
     - the design and bench checks in CI and in both sign-offs, and each new
       check seen to fail without its fix
   * - R47
     - The plan changed the bench's generator before the triage, so every
       seed would have new stimulus, and 11 of the 16 failing Verilator seeds,
       never traced, would be lost unread. Its mutant guard was met by a
       single killed mutant.
     - high
     - The regression runs first on 1.4's RTL and bench and every failure is
       traced, and only then does the generator change. Every mutant that
       1.4's bench killed in the default draw and at seeds 7 and 11 is still
       killed.
     - run record *Random regression of release 1.4*, and the mutant draws at
       the three seeds on the corrected bench
   * - R48
     - Seed 18 kills a record whose capture the same flush denies. The
       interface's ``bru_flush_session`` names the oldest session with no
       surviving closing branch, and that record never became a session that
       a core could name, so the plan completed the interface to suit an
       ECO in the top's session logic.
     - high
     - Each failure is classed by the interface as written. A kill outside
       it is a bench cause, the RTL's answer to it is listed in the
       integration notes, and hardening waits for a release in the base
       layers.
     - the triage record's class for seed 18, with the interface's lines
   * - R49
     - With a fabric reset one cycle into a core reset, a read in the first
       or second fabric cycle after it gets OKAY, where the interface gives
       ERROR before the slave sees the ready flag. The plan let the
       interface be rewritten or the case go untested.
     - medium
     - A sweep of the overlap joins the ``resets`` run, checked against the
       ERROR rule as written. The disagreement is an RTL cause, fixed in
       metal, and the fix keeps the behaviour after a fabric reset alone.
     - ``resets`` with the overlap sweep, on 1.4's RTL (fails) and on the
       fixed RTL (passes); run record *Overlapping resets against the
       interface*
   * - R50
     - The plan asked for all 487 target windows of the top in DRC, but five
       are drawn by none of 57 seeds read, and the rest need about 34 top
       draws of about 95 minutes.
     - medium
     - Every window that a change in metal touches is checked, seeds are
       chosen from 1.4's top clips (a change in metal keeps each seed's
       draw), unchecked target windows are added as the machine allows with
       draws and hours stated, and the windows that no seed draws are listed
       as unchecked.
     - DRC coverage record, release 1.5
   * - R51
     - A session with one replayed row ends at the edge where the renamer
       samples that row. A flush sampled at that edge masks the end strobe,
       the core never received the row, and the phase is already idle at
       E1, so the record that the plan frees at a stop in replay or its end
       stays live for good (STATUS 0x10 forty cycles later).
     - high
     - The release also covers the cycle after the end strobe.
     - a directed case in the bench: a one-row session with a flush at the
       end edge, one edge earlier and one later
   * - R52
     - The plan left the bench out. With 1.5's bench the ``mispredict`` run
       fails on the fixed RTL (a flush four cycles after a restore is no
       longer strobed), the model neither masks the end strobe nor frees an
       unnamed session, the branch unit can kill sessions that a core could
       not name, and the first access after ``hresetn`` is at the third edge.
     - high
     - The bench and model follow the fixed rules, each fault gets a check
       that fails on 1.5's RTL, and the branch unit names only what a core
       can name.
     - the twelve runs and the random regression on the fixed RTL, each new
       check on 1.5's RTL
   * - R53
     - ``hresetn`` now reaches the slave's bus registers directly, which the
       crossing check takes as an unlisted asynchronous crossing.
     - medium
     - The paths are listed with scheme ``other`` and their reason (AHB-Lite
       releases ``hresetn`` after an ``hclk`` edge, the SDC bounds the
       paths), and the bench covers transfers at the first and second edges.
     - ``crossings`` in both functional modes; ``resets``
   * - R54
     - The release of ``hresetn`` becomes a requirement on the chip that no
       document stated. A release that arrives late against the block's
       first edge lets ``state`` leave reset while ``ahb_hreadyout`` is still
       high, and a transfer is then answered OKAY and launched later.
     - medium
     - The integration notes, interface and specification require a release
       synchronous to ``hclk`` within the ``ahb_*`` input budget.
     - the documents; the SDC bound of the paths
   * - R55
     - A group sampled at E0 - 1 counts as received, so the core must name
       its session in a flush asserted in the very next cycle.
     - medium
     - The integration notes state that duty. Widening the window was
       considered and left out, since it would move a boundary the bench
       and documents already fix.
     - the integration notes, the bench's branch unit
   * - R56
     - A strobe in the cycle of the core's own flush (a flush five cycles
       after a restore, or one cycle after a session end) is not specified.
       A renamer that applies the strobe after its rebuild meets 1.5's fault
       a cycle later.
     - medium
     - A row in *Where requests meet*: the renamer's flush wins and the
       strobe's map is not taken.
     - the interface
   * - R57
     - The wait states of a transfer right after ``hresetn`` are not bounded.
       At a fixed phase they were 8, 7 and 6 at the first three edges
       against 5 in steady state.
     - low
     - The interface gives the extra wait states (three, two, one).
     - ``resets``
   * - R58
     - "Not received" could be read as the renamer dropping the group, which
       would lose credits and tags.
     - low
     - The integration notes say the rule concerns naming alone.
     - ``credits`` and the pool-idle checks after flushes
   * - R59
     - The plan's distance from the east-edge registers to the top region
       (270 um) and its output allowance (533 ps) are off: the registers are
       133 um from the top region, and the allowance is 498 ps for
       ``ren_exit_*`` and 553.8 ps for ``dec_resume_*``.
     - low
     - None needed in the design. The routed paths are timed by sign-off.
     - the top's sign-off ``slack``; flat timing
   * - R60
     - With the workload's renamer driving the map bus between beats, as
       every other run does, the lane's power at the peak rises from 3.517
       to 4.599 mW against its 4.37 mW goal, because the top registers
       ``cmd_load_beat`` and ``cmd_load_data`` in every cycle and every lane
       registers the broadcast again into its map and image multiplexers.
     - medium
     - The top registers the map bus only on a beat, so the broadcast and
       every lane's copy hold still between beats.
     - both levels' ``power`` and ``goals`` on the workload with the moving
       bus
   * - R61
     - The interface did not say in which cycles the branch unit's fields are
       read, and the bench held ``bru_session`` and ``bru_iteration`` from
       one resolution to the next. An exit map register that takes the
       restored session one stage early in the restore pipeline
       (``restore_session[2]`` for ``[3]``) then names the same session, and
       every run passes on it.
     - medium
     - The interface reads each east-edge field only with its strobe and lets
       the core drive any value in other cycles; the bench drives junk on
       every field between its strobes, in every run.
     - nine of the twelve runs fail on that fault, ``mispredict`` among them;
       the sign-off's ``faults`` group plants it

The recovery latency was also counted edge by edge. With the lane-edge command
register it is 5 cycles from the edge that samples ``bru_valid`` to the
renamer's sampling edge, within the bound of 6, and every ``mispredict`` run
prints it as ``recovery_cycles``. The runs ``workload``, ``credits``,
``registers`` and ``resets`` cover the normal path, the credit loop, the
control registers and the resets, which raised no finding.
