Lane area, attempt 2: no trial buffers kept by placement
========================================================

Cause. Timing repair held 111 um2 (1,425 cells) of the lane already at
placement, although the lane ended 85 ps inside the period at sign-off. The
placement log gives their source::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 102.731 um^2 (+3.04%)
    [INFO GPL-1013] Total timing-driven delta area: 106.35 (+3.15%)

Timing-driven placement keeps the buffers and sizes of its trial repairs.

Change (4dceb5a). ``GPL_KEEP_OVERFLOW = 0`` in flow/lrb_lane/config.mk.
Placement still weights nets by slack but keeps none of its trial buffers.

Result. The timing-repair buffers fell from 115 to 10 um2. But
``repair_design`` after placement then found 262 slew and 13 capacitance
violations and put 812 buffers on 394 nets, which the trial repairs had
covered before. So the change alone saved 28 um2:

=========================== ============ ============== ===================
Figure                      e1f253b      Attempt 2      Attempts 1 and 2
=========================== ============ ============== ===================
Standard cells (final)      25,662       24,996         24,529
repair_design buffers       5            693            703
Timing-repair buffers       1,476        143            118
Cell area (um2)             3,745        3,717          3,672
Utilization (%)             53.3         52.9           52.3
Setup at SS (ps)            +85.6        +39.5 (flow)   +84.0 (sign-off)
Hold at FF (ps)             +1.6         -14.5 (flow)   +7.0 (sign-off)
Flat hold at FF (ps)        +6           not run        not run
IR drop, lane (%)           0.39         not run        not run
SLVT share (%)              0.1          0.5            0.5
=========================== ============ ============== ===================

Attempt 2 alone was not run through sign-off. Its slack figures are the
flow's own final report, which times both corners in one session and
reads hold some 15 ps worse than sign-off does (the baseline's flow report
gave -19.5 ps where sign-off gave +1.6 ps).
