Lane area, attempt 3: synthesis with the longer search
======================================================

Cause. After attempts 1 and 2 the lane held 3,672 um2 (52.3%), of which
2,983 um2 was logic as synthesized. Synthesis ran at its default effort,
and its own estimate met the 1,250 ps clock with 2 ps to spare while the
lane ends some 80 ps inside it after layout, so there was room to map for
less area at the same clock.

Change (fd07aab, 4dceb5a). The synthesis script takes an effort per level
(``SYNTH_EFFORT``), and the lane asks for ``high``. Only the lane changes;
the top keeps its netlist. The RTL and the registers are unchanged, and
every register keeps its name.

Synthesis reported::

    before  20250 cells, 4876 of them registers, area 3162.7; the clock of 1250 ps is met with 2 ps to spare
    after   19613 cells, 4876 of them registers, area 3129.1; the clock of 1250 ps is met with 4 ps to spare

=========================== ================= ==================
Figure                      Attempts 1 and 2  Attempts 1, 2, 3
=========================== ================= ==================
Cells in synthesis          20,247            19,610
Standard cells (final)      24,529            24,147
Logic (um2, final)          2,983             2,945
Hold cells                  1,231             1,386
Cell area (um2)             3,672             3,644
Utilization (%)             52.3              51.9
Setup at SS (ps, sign-off)  +84.0             +80.0
Hold at FF (ps, sign-off)   +7.0              +4.5
Register hold at FF (ps)    +12.5             +15.1
SLVT share (%)              0.5               0.1
=========================== ================= ==================

The sign-off figures come from ``signoff run --only slack,electrical,clocks``
on each final layout. The worst hold at FF is the ``dec_valid`` to
``cap_slot_valid`` feed-through in both, the register paths are 15 ps
inside at FF. Flat timing, IR drop and the lane's whole sign-off were run
on this combination in the clean-checkout run of release.rst.
