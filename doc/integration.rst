.. ============================================================================
.. integration.rst : integration notes for the modem top
.. ============================================================================

=================================
ROHC engine: integration notes
=================================

1 Block
=======

``rohc_top`` is a single hard block in ASAP7. It contains the compressor, the
decompressor, an eight-word feedback FIFO ahead of ``fb_out``, the AXI4-Lite
slave and the configuration and counter registers. The ports and registers
are specified in the interface specification. The compressor and the
decompressor run on ``clk``. The AXI4-Lite channels run on ``aclk`` and the
registers behind them on ``clk``.

2 Clocks
========

The block takes two clocks from the modem's clock generator, as listed below.

=========  ===================  ===========  ==========================================
Clock      Functional           Scan shift   Use
=========  ===================  ===========  ==========================================
``clk``    921.6 MHz, 1085 ps   10 ns        pipelines, FIFO, configuration, counters
``aclk``   460.8 MHz, 2170 ps   10 ns        AXI4-Lite channels and ``axi_irq``
=========  ===================  ===========  ==========================================

``aclk`` must be ``clk`` divided by two, with each rising edge of ``aclk``
aligned with a rising edge of ``clk``. The paths between the two domains are
timed as ordinary synchronous paths of one ``clk`` period and contain no
synchronizer, so the modem must deliver both clocks from one source with the
phase kept at the block's pins. The timing ECO raises ``clk`` to 952.32 MHz
and ``aclk`` to 476.16 MHz with the same relationship.

Both clocks enter at the south-west corner of the block, on M6 at the west
edge: ``clk`` at y = 5.136 um and ``aclk`` at y = 7.184 um, with ``rst_n`` and
``aresetn`` just above them (9.168 um and 11.152 um). The block's trees start
at these pins. The top's tree must balance its other sinks to the insertion
delay at the block's port registers, listed below from the clock report of
each revision (``make clock-report`` and ``make eco-clock-report``, extracted
wires, one session for SS and FF and one for TT). The ECO resizes no clock
cell, so both revisions agree within 0.3 ps.

========  ======  ============================  ============================
Clock     Corner  Base (run 30): mean, latest   ECO (round E11): mean, latest
========  ======  ============================  ============================
``clk``   SS      288.9 ps, 299.6 ps            289.1 ps, 299.9 ps
``clk``   TT      223.6 ps, 233.6 ps            223.7 ps, 233.8 ps
``clk``   FF      189.6 ps, 199.1 ps            189.7 ps, 199.3 ps
``aclk``  SS      167.5 ps, 168.0 ps            167.5 ps, 168.0 ps
``aclk``  TT      129.6 ps, 130.1 ps            129.6 ps, 130.1 ps
``aclk``  FF      110.0 ps, 110.5 ps            110.0 ps, 110.5 ps
========  ======  ============================  ============================

The port budgets count from the mean arrival at the port registers, so the
mean is the figure to balance to. The timing models carry the same delays in
their clock arcs (section 9).

3 Resets
========

Each reset input is asynchronous and active low. Inside the block a
two-flop synchronizer on the clock of its domain asserts and releases the
internal reset on the second rising edge after the input changes. The input
must stay low for at least two periods of its clock to be seen. Both resets
must be asserted together at power-up, with both clocks running, because the
state on either side of the clock boundary powers up unknown. Each reset acts
alone as listed below.

=============  ===========================================================================
Reset          Effect when asserted alone
=============  ===========================================================================
``rst_n``      Both pipelines are emptied, all 512 contexts are marked invalid, and the
               pending feedback, the feedback FIFO, the configuration registers and the
               counters return to their reset values. ``cmp_in_ready``, ``dcp_in_ready``,
               ``fb_in_ready`` and every output ``valid`` on ``clk`` are low from the cycle
               the internal reset asserts until it releases. The AXI4-Lite slave keeps
               running, and every access that the registers take under the reset
               answers SLVERR.
``aresetn``    The AXI4-Lite channels return to idle. An access in progress gets no
               response, and the master must not wait for one. The configuration,
               the counters, the interrupt and the traffic on ``clk`` are unchanged.
=============  ===========================================================================

4 Port budgets
==============

The external delay of every synchronous port is a share of the period of the
clock that times it, as listed below. The block meets its timing with these
input and output delays, and the modem top must meet the remainder on its
side.

==========================  ========  =======  ===============  ===============
Interface                   Clock     Share    921.6 MHz        952.32 MHz
==========================  ========  =======  ===============  ===============
``cmp_in``, ``cmp_out``     ``clk``   40%      434.0 ps         420.0 ps
``dcp_in``, ``dcp_out``     ``clk``   50%      542.5 ps         525.0 ps
``fb_in``, ``fb_out``       ``clk``   45%      488.3 ps         472.5 ps
``axi_*``                   ``aclk``  45%      976.6 ps         945.1 ps
==========================  ========  =======  ===============  ===============

``fb_in_ready`` is the inverse of the internal core reset. Scan ports are
timed in shift mode only.

The pins stand on the edges that face their interfaces in the modem, each
interface spread over two layers, as listed below from the hand-off
abstract of run 14 (the ECO keeps every pin).

=========  ======  =====  ==================================================
Edge       Layer   Pins   Ports
=========  ======  =====  ==================================================
north      M5      546    uplink from the PDCP (``cmp_*``)
north      M7      546
east       M4      546    downlink from the MAC side (``dcp_*``)
east       M6      546
south      M5      88     feedback (``fb_*``) and AXI4-Lite (``axi_*``)
south      M7      87
west       M4      17     scan
west       M6      20     clocks, resets, ``scan_en`` and scan
=========  ======  =====  ==================================================

The north pins run along the whole edge outside 5 um corner gaps, from the
uplink's input to its output. The east and west pins stand above the macro
row, the feedback pins in the channel mouths between the macros of each
direction and the AXI4-Lite pins in the gap between the two macro groups.

5 Register access
=================

The AXI4-Lite slave takes one access at a time. It accepts the write address
and the write data in either order and answers with ``axi_bvalid`` two
``aclk`` cycles after it holds both, and answers a read with ``axi_rvalid``
two cycles after the read address. A write and a read that wait together are
served in turn. The slave passes each access to the registers on ``clk`` by
one change of a request toggle, with the address and data held until the
registers return an acknowledge toggle equal to it. The registers act on the
single ``clk`` edge at which the two toggles differ, so each access takes
effect exactly once whichever ``clk`` edge of the ``aclk`` cycle sees it.

The outcomes where requests meet are listed below.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Address not in the register map                        SLVERR, no effect, read data 0.
Address with bits 1:0 not zero                         SLVERR, no effect, read data 0.
Write to ID or CONFIG                                  OKAY, no effect.
Read of INVALIDATE                                     OKAY, data 0.
Write to INVALIDATE                                    One invalidation request to the direction
                                                       of bit 8, whatever ``axi_wstrb``. Headers
                                                       already in the pipeline are handled as
                                                       the interface specification, section 8,
                                                       states.
Counter write and increment in one cycle               The write is kept and the increment is
                                                       lost.
IRQ_STATUS clear and a source event in one cycle       The bit stays set.
Any access taken while the core reset is asserted      SLVERR, no effect, read data not defined.
                                                       An idle slave's registers take an access
                                                       at the third ``clk`` edge after its last
                                                       address or data transfer (interface
                                                       specification, section 8).
AXI reset during an access                             No response. A write whose address and
                                                       data were both accepted may or may not
                                                       have taken effect. A read has no effect.
=====================================================  ==========================================

Counter events are registered once before they are added, so a register read
returns a count that is one ``clk`` cycle behind the ports.

6 Interrupt
===========

``axi_irq`` is an active-high level on ``aclk``. It is high while any bit of
IRQ_STATUS is set with the same bit of IRQ_MASK. A source event sets its bit
in IRQ_STATUS whatever the mask, and software clears it by writing one to it.
``axi_irq`` rises within four ``clk`` cycles of the port transfer that sets
the bit. It is cleared by the core reset, which clears IRQ_STATUS
and IRQ_MASK, and it is kept through an AXI reset. ``axi_irq`` falls within
three ``clk`` cycles after the internal core reset asserts, so after a
two-cycle reset it can still be high in the first cycle after release.

7 Scan
======

Every flop is a scan flop, the two flops of each reset synchronizer included.
The chains are stitched by location after placement, so ``scan_out`` is tied
low in the RTL and driven only in the netlist. The chains are listed below.

======  ========  ========
Chains  Clock     Shift
======  ========  ========
15      ``clk``   10 ns
1       ``aclk``  10 ns
======  ========  ========

No chain mixes the two clocks. The run records give the port of each chain.

``scan_en`` must be 0 in functional mode. In shift mode it is 1, it opens
every clock gate, and both clocks run at 10 ns. The scan ports sit on the
west edge.

8 Supply
========

The block's supply pins, VDD and VSS, are its M9 straps: 1.2 um wide, one of
each net every 6 um across the whole block. Signals inside the block use M1
to M7. The static IR drop limit is 2% per rail for the block and the modem's
grid together, of which the block takes 1.5%. The block's analysis feeds
each M9 strap where the modem's supply straps are taken to cross it, every
50 um up the die and 16 um wide. At TT on the workload, with 2.5 mW per SRAM
macro, the sign-off command's ir check passes the base (run 30, sign-off run
20) with 1.29% on VDD and 1.37% on VSS, and the 952.32 MHz revision (round
E11, sign-off run 21) with 1.33% and 1.42%, each read from the check's
voltage files. The worst points are a repair buffer at (2.40, 158.49) on
VDD, west of the first VDD strap, and an output buffer at (310.26, 145.26)
on VSS.
The modem's grid must keep its own drop, down to those crossings, under
0.5% (3.5 mV).

No signal of the top may cross the block. Its abstract blocks M1 to M8 over
the whole outline, because every rail stack lands on M8 and the macro grid
has straps there, and blocks M9 beside the supply straps, where the top's
own supply straps join them. Top-level cells stay outside the die
outline, and the pins can be reached from outside the edge on their own
layers.

9 Hand-off views
================

``make handoff`` gathers both revisions' views into ``build/handoff/``, with a
manifest that gives each file's revision and the run and commit that made it.
The base revision runs at 921.6 MHz and the ECO revision at 952.32 MHz. They
share the outline, pins, macros, power grid and clock-tree topology, but each
has its own abstract, netlist and timing models, since the ECO resizes and adds
cells.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``rohc_top.REV.odb``, ``.def``  routed database
``rohc_top.REV.gds``            merged layout with the SRAM macros
``rohc_top.REV.v``              routed netlist without physical-only cells
``rohc_top.REV.physical.v``     routed netlist with taps, fill and decap
``rohc_top.REV.lef``            abstract: pins on their edges and layers,
                                M1 to M8 blocked, M9 blocked beside the
                                supply straps, which are the supply pins
``rohc_top.REV.CORNER.lib``     timing model at SS, TT and FF, each written in
                                a session of its own corner on extracted wires
``rohc_top.REV.CORNER.spef``    extracted parasitics
``rohc_top.REV.MODE.sdc``       constraints of the func and shift modes
==============================  ===============================================

REV is ``base`` or ``eco``. The extraction rules have one corner, so the three
SPEF files of a revision are the same. ``make handoff-readback`` reads the
views as the modem top would (the LEF and Liberty of the block in a small top)
and fails where a port's figure in the model strays from the routed block's by
more than the 10 ps hold uncertainty.

The top must propagate its clocks, because the models carry the block's
insertion delay, and must apply its own 5% OCV derate to the models'
clock-to-output arcs, whose checks already hold the derate. The SRAM macro has
a typical-corner view only, so paths through it are estimates.

10 Layout figures
=================

The figures below come from run 30, the base at 921.6 MHz, from ECO round
E11 on it, and from the sign-off runs on both (sign-off runs 20 and 21 of
the run records), which both end in SIGNOFF PASS. Slacks depend on paths
through the SRAM macros, whose typical view stands in for SS and FF, so they
are estimates.

============================  =================================================
Figure                        Value
============================  =================================================
Outline                       die 312.66 x 208.44 um, core 308.34 x 204.12 um
Standard cells                154,859 (fill, tap and decap left out); 154,870
                              after the ECO
SRAM macros                   10 fakeram_256x128 in one row along the south edge
Clock insertion delay         section 2, both revisions
Worst setup slack (sign-off)  +23.9 ps at 921.6 MHz, +14.7 ps at 1050.06 ps
Worst hold slack (sign-off)   +12.1 ps (base), +9.8 ps (ECO), at FF
Static IR drop (sign-off)     1.29% VDD, 1.37% VSS (base); 1.33%, 1.42% (ECO)
Power at TT, workload         92.19 mW (base), 94.48 mW (ECO, at 1050.06 ps)
============================  =================================================

The sign-off command's slack check passes all 36 items (func and shift, SS,
TT and FF) on both revisions. The revision is constrained at 1050.06 ps and
2100.12 ps, 7 fs and 14 fs below the periods of 952.32 MHz and 476.16 MHz.
