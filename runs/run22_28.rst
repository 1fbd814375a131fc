.. ============================================================================
.. run22_28.rst : protocol fixes, the grid's stacks and ECO rounds E8, E9
.. ============================================================================

=========================================================
Runs 22 to 28, rounds E8 and E9: protocol fixes and grid
=========================================================

Runs 22 to 27 lay out the RTL that fixes the protocol faults of the
decompressor and the compressor found by directed cases at the ports: the
IP-ID offset while RND = 1, the TS_SCALED and TS_OFFSET bookkeeping after
repairs and seeds, a second STATIC-NACK, feedback in U-mode after an
INVALIDATE, and the compressor's ACK rules (verification plan, section 6).
They also take the block's IR-drop share down to 1.5% per rail and narrow
the decompressor's seed hold to headers with scaled TS bits. Every run is
``make finish`` at 8 threads. Rounds E8 and E9 are ``make eco`` on runs 27
and 28.

1 Timing of the bookkeeping (runs 22 to 25)
===========================================

Run 22 (commit ``3cd2b4a``) missed the clock on two paths that the
bookkeeping had lengthened:

::

    6_final: ss setup WNS -16.8 ps TNS -51.3 ps, hold WNS 32.5 ps TNS 0.0 ps
    -16.79  u_dcp.s4_use_b -> u_dcp.s5_seed_held[63]
    -11.77  u_dcp.s5_row_dyn[201] -> u_dcp.s6[254]

The first ran through the SN distance, the product TS_REF + SN distance x
TS_STRIDE and an adder into the seed's dividend in D4. That sum is the TS
that D5 already forms for the first candidate, so the divider now takes it
from D5 on a grant there and D4 no longer multiplies for the seed (run 24,
+5.7 ps). The second was the repair offset shift: two 32 x 16 products and
three adders, and the remainder of a merge added after a select. It is now
one product of the difference of the two TS_SCALED values and one sum of
the other terms, with the select moved to the inputs (run 25, +24.5 ps).
Both keep the function exactly: every bench run gives the same log as
before, and a copy with each new value off by one fails the errors run.
Run 25's layout also stopped once at the clock tree, because repair had put
a CKINVDC inverter into a scan chain and the chain trace took only BUF,
INV and HB cells; it now takes CKINV too.

2 Static IR drop (run 23)
=========================

The locked limits give the block 1.5% per rail, the share of 2% that the
modem top leaves to it. On run 22 the sign-off command's power and IR checks
gave:

::

    pass drop/VDD 1.4431 % (at most 1.5), 10.1 mV at clkbuf_0_clk (2.862, 88.29)
    pass drop/VSS 1.3464 % (at most 1.5), 9.42 mV at clkbuf_leaf_22__025807_ (277.182, 96.66)

Only two cells saw more than 8 mV on VDD: the clock root buffer and the
end cap beside it. The tree leaves the root buffer at the clk pin on the
core's west edge, and the first VDD strap stands at x = 8.16 um, so its
current ran 5.3 um along the M1 rail. The root buffer now moves to the
midpoint of the first VSS and VDD straps (x = 6.05 um) right after the tree
is built. Run 23 is run 22 with that change:

::

    pass drop/VDD 1.075 % (at most 1.5), 7.53 mV at clkbuf_2_2__f__025805_ (268.11, 108.27)
    pass drop/VSS 1.3254 % (at most 1.5), 9.28 mV at output1822 (310.257, 109.62)

The worst VSS point is now an output buffer at the east edge, 5.1 um from
the last VSS strap, the mirror of the root buffer's place. It stays within
the share with 0.17% to spare, and the grid is unchanged.

3 Seed hold (runs 26 and 27)
============================

Run 26 is ``b3ad42a`` with the root buffer moved: +25.6 ps at SS and +12.2 ps
at FF. Run 27 (``61761a5``) adds the narrowed seed hold: only a header that
may carry scaled TS bits waits for an older seed, a previous reference
keeps a wait of its own in spare row bits, and a UO-0 waits while an older
header leaves such a wait. The hold reads the merged D4 row, and the margin
fell to +8.3 ps on that path:

::

    6_final: ss setup WNS 8.3 ps TNS 0.0 ps, hold WNS 31.1 ps TNS 0.0 ps
    6_final: ff setup WNS 282.0 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps
    +8.27   u_dcp.s5_rows[176] -> u_dcp.s4_row_dyn[16]
    +8.79   u_dcp.u_divider.g_stage[0].held[34] -> u_dcp.u_divider.g_stage[1].held[83]
    +9.52   u_dcp.s4_row_dyn[16] -> u_dcp.s5_rows[223]

Round E8 on run 27 (``make eco``) reaches +19.0 ps at 1050.06 ps and +10.1 ps
of hold at FF, and touches 788 cells (0.52% of 150,851).

4 Figures
=========

The figures come from the flow's reports (synthesis cells from its
estimate, area from detailed placement, overflow from the congestion
report), and IR drop from the sign-off command's power and IR checks.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                      Run 22      Run 23      Run 24      Run 25      Run 26      Run 27
==========================  ==========  ==========  ==========  ==========  ==========  ==========
SS setup WNS                -16.8 ps    -18.4 ps    +5.7 ps     +24.5 ps    +25.6 ps    +8.3 ps
FF hold WNS                 +12.1 ps    +12.1 ps    +12.4 ps    +12.2 ps    +12.2 ps    +12.3 ps
cells after synthesis       130,634     130,634     --          128,760     --          129,363
standard-cell area (um2)    20,733      --          --          20,486      --          20,529
hold buffers                7,413       --          --          7,789       --          5,720
overflow (gcell edges)      35          --          --          25          --          12
IR drop VDD, VSS            1.44, 1.35  1.08, 1.33  --          --          --          --
power at TT (mW)            91.5        91.6        --          --          --          --
==========================  ==========  ==========  ==========  ==========  ==========  ==========

Runs 24 and 25 were made without the root buffer's move, run 26 and later
with it. Dashes mark figures that were not read from a run. The full
sign-off runs on run 27 and round E8 are recorded in ``signoff8.rst``.

5 Stacks kept whole (run 28, round E9)
======================================

Sign-off run 14 found the revision's VSS drop at 1.519%, against the 1.5%
share, at a clock leaf buffer beside a VSS stack that had lost its V1
level: a scan flip-flop's own V1 shapes came within 30 nm of both of its
cuts, so the finish step left the level out (six such stacks in run 27).
Before global routing, a cell that cuts off a stack this way now moves by
the fewest sites that clear every cut, and the placement is legalized again
(``flow/stack_clear.tcl``). Run 28 is run 27 from the routing stage on:

::

    stack clear: 6 stacks cut off by a cell's V1, 12 cells moved, 0 left after legalizing
    stack cuts: 973 V1 pairs reduced to one cut, 0 V1 levels left out, beside the cells' own V1
    6_final: ss setup WNS 7.5 ps TNS 0.0 ps, hold WNS 31.1 ps TNS 0.0 ps
    6_final: ff setup WNS 277.5 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps

The router reported no violation, and ``make macro-edge-drc`` passes. Round
E9 on run 28 reaches +20.0 ps at 1050.06 ps and +10.1 ps of hold at FF, and
touches 767 cells (0.51% of 150,773). The sign-off command's power and IR
checks give:

==============  ===========================  ===========================
Layout          VDD                          VSS
==============  ===========================  ===========================
run 27          0.99%                        1.47%
round E8        1.02%                        1.52% (miss)
run 28          1.01%                        1.41%
round E9        1.05%                        1.46%
==============  ===========================  ===========================

The worst VSS point is now a clock leaf buffer at (272.21, 95.58), midway
between two VSS straps, with every stack whole. Run 28 was judged by
sign-off run 15 (``signoff8.rst``), and round E9 has had no full sign-off
run.
