.. ============================================================================
.. eco2.rst : ECO rounds to 952.32 MHz on runs 13 and 14
.. ============================================================================

=======================================
ECO rounds E2 and E3: runs 13 and 14
=======================================

Rounds E2 and E3 are ``make eco`` on runs 13 and 14, with the scripts of
round E1 (``eco1.rst``), each in a clean clone at 8 threads from the base's
routed database as that clone's ``make finish`` left it. Run 13's die broke
the frozen outline (``run11_14.rst``), so round E2 only showed that the round
carried over: it took run 13 from -0.5 ps to +20.0 ps at SS, touching 256
cells (0.18%). Round E3 on run 14 is the revision that is signed off.

1 Round E3 on run 14
====================

At 1050.069 ps run 14 missed setup at SS by up to 9.5 ps, and 418 endpoints
lay within the round's 20 ps margin, most in the dividers:

::

    eco_1_start: ss setup WNS -9.5 ps TNS -85.2 ps, hold WNS 32.1 ps TNS 0.0 ps
    eco_1_start: ff setup WNS 254.3 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps
    -9.53   u_dcp.u_divider.g_stage[1].held[80] -> u_dcp.u_divider.g_stage[2].held[96]
    -8.75   u_dcp.u_divider.g_stage[1].held[80] -> u_dcp.u_divider.g_stage[2].held[94]
    -7.99   u_regs.counter[12][1] -> u_regs.counter[12][28]

The round held the 914 clock nets and the 912 cells that drive them, sized
and swapped Vt on 272 cells, and put 7 hold buffers where an end missed 10 ps
at FF. The pass at FF alone found nothing to do, and no stack cut had to be
taken out beside a changed cell.

::

    Resized 272 instances: 0 up, 0 up match, 69 down, 203 VT
    Inserted 7 hold buffers.
    eco: round 1 changed 279 cells, 994 nets routed again
    route_hold: 0 cells changed, 0 nets routed again
    6_final: ss setup WNS 20.0 ps TNS 0.0 ps, hold WNS 25.8 ps TNS 0.0 ps
    6_final: ff setup WNS 254.2 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps

The flow's figures before and after the round are listed below, with the
touch count of ``make eco-touch`` and the Vt shares of the project's Vt share
script on both routed DEFs.

==============================  ==============  ==============
Figure                          Run 14          After E3
==============================  ==============  ==============
SS setup at 1050.069 ps         -9.5 ps         +20.0 ps
SS setup TNS                    -85.2 ps        0
SS hold                         +32.1 ps        +25.8 ps
FF hold                         +11.8 ps        +10.2 ps
cells added (hold buffers)      --              7
cells resized                   --              69
cells swapped to another Vt     --              203
cells moved or removed          --              0
cells touched (of 143,487)      --              279 (0.19%)
SLVT share                      1.77%           1.92%
LVT share                       22.32%          22.18%
router violations               0               0
==============================  ==============  ==============

The worst setup paths after the round:

::

    +19.99  u_cmp.s3_window_ts[32] -> u_cmp.s4_window_ts[30]
    +20.11  u_dcp.u_divider.g_stage[2].held[87] -> u_dcp.u_divider.g_stage[3].held[95]
    +20.12  u_cmp.s3_divisor[1] -> u_cmp.u_divider.stage_rest[0][0]
