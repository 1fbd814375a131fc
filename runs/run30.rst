.. ============================================================================
.. run30.rst : layout of the seed-path mends and ECO round E11
.. ============================================================================

==============================================
Run 30 and round E11: the seed-path mends
==============================================

Run 30 lays out commit ``4e90509``. Its decompressor holds a header for an
older seed only when the header carries scaled TS bits in its context's
class, and takes the TS_SCALED of a TS step under 16 strides from an exact
reference from a compare in D5 instead of the divider (decompressor
specification, sections 7 and 7.1). Synthesis runs at high effort from this
commit on. Every stage was built anew with ``make finish`` at 8 threads, and
round E11 is ``make eco`` on it.

1 Trials on the way
===================

The small step was laid out in four forms before the commit (runs 30a to
30d), each with ``make finish`` from synthesis at 8 threads in a scratch
build. The table gives synthesis's own estimate of the layout against
1085 ps and the flow's final report at SS.

=====  ==========================================  ==========  ===============
Run    Form of the RTL                             Estimate    SS setup, final
=====  ==========================================  ==========  ===============
30a    TS_OFFSET + d and its range check in D4,    431 ps      -160.5 ps
       the exact mark set after the winner         short       (TNS -116,867)
30b    d registered in D4, sum and range check     118 ps      -33.2 ps at
       in D5                                       short       global route
30c    as 30b, the seed field formed for each      113 ps      -11.0 ps
       candidate before the winner select          short       (TNS -76.8)
30d    as 30c, the wrap test from D4 registers     219 ps      -32.6 ps
       (the commit's RTL), medium effort           short
30     the commit's RTL, high effort               145 ps      +7.0 ps
                                                   short
=====  ==========================================  ==========  ===============

In run 30a the latest path ran from ``s4_use_b`` through the range check
into ``s5_short``. Synthesis then gave up the clock as out of reach and
optimized only what it could reach, so every stage came out slow: the
compressor's divider, untouched, missed by 560 ps in synthesis's own timing.
Run 30b failed on the D5 paths into the seed field of the context update,
because the exact mark and TS_OFFSET were chosen after the winner. Run 30c
forms each candidate's seed field before the select, but its wrap test still
compared each candidate's TS with the reference's after the D5 adder, and it
missed on those paths and on the D4 decoding into ``s5_rows``. Run 30d takes
the wrap test from D4 registers: the reference's TS must lie 2^k strides from
both ends of the TS range. At medium effort synthesis again gave up the
clock (estimate 219 ps short), and the layout missed by 32.6 ps. At high
effort it closed, with the decompressor's divider stages as the latest
paths. That layout was first made in a scratch build from an RTL that
differs from the commit's only in comments and an unused verdict output;
synthesis gave the same netlist, and the clean clone of the commit repeated
every figure.

2 Figures
=========

The figures below come from the flow's reports of the run that ``make
signoff`` made in a clean clone of the commit (synthesis cells from its
estimate, area from detailed placement, overflow from the congestion report,
standard cells and hold buffers from the routed DEF without fill, taps and
decap).

==========================  ==================  ==================
Figure                      Run 30              Round E11
==========================  ==================  ==================
SS setup WNS                +7.0 ps             +18.4 ps at 1050.06
FF hold WNS                 +12.2 ps            +10.1 ps
cells after synthesis       125,488             --
standard-cell area (um2)    20,476              --
standard cells, routed      154,859             154,870
hold buffers                6,673               +11
overflow (gcell edges)      38                  --
router DRC                  0                   0
cells touched               --                  584 (0.38%)
==========================  ==================  ==================

Synthesis at high effort gave 8,958 cells fewer than the medium-effort
synthesis of run 29 (134,446). Round E11 touched 584 cells, 0.38% of the
base's 154,859 (``make eco-touch``): 11 hold buffers added, 90 cells resized
and 483 swapped to another Vt, none moved. The equivalence checker found the
round's netlist equal to the RTL. The base read at 1050.06 ps started the
round at -28.0 ps (TNS -796.6 ps), and no buffer was needed for setup.

The layout picture is ``runs/run30_layout.png`` and the congestion map after
the clock tree ``runs/run30_congestion.png``, both made by ``make signoff``
(``make picture`` and ``make congestion-picture``) in the same clone.

