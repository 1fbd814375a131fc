.. ============================================================================
.. handoff1.rst : hand-off views of run 10 and round E1, read back
.. ============================================================================

==============================================
Hand-off 1: views of run 10 and round E1
==============================================

1 Build
=======

The hand-off folder holds both revisions of ``rohc_top``: the base is run 10
as built from commit 4c88506's scripts (921.6 MHz), and the ECO revision is
round E1 on it (952.32 MHz). The base database used here is the clean-checkout
rebuild of run 10, which is the same file as run 10's own (its hash gives the
key that round E1 was made from). ``make handoff`` ran in a clean clone at
commit adc4f6b over those two layouts and wrote the views, the constraints and
the manifest. The commands were as follows.

::

    make handoff BUILD=$BUILD THREADS=4            # 4 min 57 s, views and SDC
    make handoff BUILD=$BUILD THREADS=4            # 14 s, nothing to redo
    make handoff-readback BUILD=$BUILD THREADS=4   # 48 s, 12 sessions

The layouts predate the note of the commit that each run now leaves beside
its log, so their four notes (``6_final``, ``6_gds``, ``eco_final``,
``eco_gds``) were written as 4c88506 by hand. Every other commit in the
manifest was recorded by its run.

2 Contents
==========

Each file below is present once for each revision, named
``rohc_top.base.*`` and ``rohc_top.eco.*``.

==================  ======================================================  ================
File                Contents                                                Run
==================  ======================================================  ================
``odb``, ``def``    routed database                                         final stage
``gds``             merged layout with the SRAM macros                      GDS merge
``v``               routed netlist without taps, fill and decap             SS views
``physical.v``      routed netlist with every cell and its supplies         SS views
``lef``             abstract (section 3)                                    SS views
``ss/tt/ff.lib``    timing model, each corner in a session of its own       views per corner
``ss/tt/ff.spef``   extracted parasitics                                    views per corner
``func/shift.sdc``  each mode's constraints as resolved on the layout       SDC per mode
==================  ======================================================  ================

The timing models are written from the constraints without the port driver.
The mode SDCs keep it, and the functional one is the same as the final
stage's own SDC but for its header. The extraction rules hold one process
corner, so the three SPEF files of a revision carry the same values.

3 Abstract
==========

The abstract writer keeps the pins of the database but blocks every layer
over the whole die. Its M9 blockage covers the supply pins, so the top cannot
reach them, and it also blocks the six threshold-voltage implant layers. The
blockages are now written again from the database, as listed below.

=========================  ==========================  ==========================
Layer                      Written by the tool         Hand-off abstract
=========================  ==========================  ==========================
LVTN to SLVTP (implants)   whole die                   none
M1 to M7                   whole die                   whole die
M8                         whole die                   whole die
M9                         whole die, over the pins    beside the 102 strap pins
=========================  ==========================  ==========================

M8 stays blocked although signals use only M1 to M7, because every via stack
from the rails to the M9 straps lands on it and the macro grid has straps on
it. The read-back finds the pins below, the same in both revisions, each on
the edge and layers that the floorplan gives its interface. The VDD and VSS
pins are the 1.2 um M9 straps, one of each net every 6 um.

=========  ======  =====  ===============================================
Edge       Layer   Pins   Ports
=========  ======  =====  ===============================================
north      M5      546    uplink (``cmp_*``)
north      M7      546
east       M4      546    downlink (``dcp_*``)
east       M6      546
south      M5      88     feedback and AXI4-Lite
south      M7      87
west       M4      17     scan
west       M6      20     clocks, resets and scan
=========  ======  =====  ===============================================

The writer's own abstract fails the read-back with seven findings (the six
implant layers and the supply pins under the M9 blockage), and the hand-off
abstract passes. The failing runs, here and in section 4, were the SS top
session of round E1 run by hand through the router, as below.

::

    READBACK_ROLE=top VIEW_CORNER=SS READBACK_LEF=$E/views/rohc_top.abstract.lef \
      READBACK_LIB=$HANDOFF/rohc_top.eco.ss.lib READBACK_TOP=tests/cases/handoff_top.v \
      READBACK_BLOCK=$HANDOFF/readback/eco.SS.block READBACK_OUT=/tmp/raw.top \
      CORE_PERIOD_PS=1050.069 AXI_PERIOD_PS=2100.138 $PNR flow/handoff_readback.tcl

For the old model, READBACK_LEF is the hand-off abstract and READBACK_LIB
the SS model of the old views.

4 Timing models
===============

The views script extracted the wires and wrote the SPEF, but wrote the model
before reading the SPEF back, so the models held no wire delay at all. The
model is now written after ``read_spef``. The read-back makes one session per
revision and corner for each side. The block side reads the routed database
with its SPEF. The top side reads the technology and cell LEFs, the block's
LEF and its Liberty at that corner, and ``tests/cases/handoff_top.v``, which
ties every port of the block to a top port of the same name. Both sides time
every port against its clock at the clock port, with no external delay, no
uncertainty, a 10 fF load and the 5% OCV derate. The setup figure is the
period less the setup slack of an input, the hold figure is the negated hold
slack, and the output figures are the latest and earliest arrival. The
worst of each interface in run 10 is listed below in ps, for the routed
block and for the model read by the top.

======  =========  ===============  ===============  ===============  ================
Corner  Interface  Setup            Hold             Output, latest   Output, earliest
                   block / model    block / model    block / model    block / model
======  =========  ===============  ===============  ===============  ================
SS      uplink      190.7 / 194.5    206.8 / 206.8    718.9 / 719.8    406.1 / 406.1
SS      downlink    146.3 / 146.3    195.1 / 195.1    624.7 / 625.4    404.6 / 404.3
SS      feedback    138.9 / 138.9    209.3 / 209.2    648.0 / 648.6    405.2 / 404.9
SS      axi         261.6 / 261.6     62.1 /  62.1    496.3 / 496.8    255.3 / 255.3
TT      uplink      113.6 / 116.1    169.8 / 169.8    532.9 / 533.4    303.0 / 302.9
TT      downlink     69.7 /  69.8    167.1 / 167.1    459.5 / 459.9    308.4 / 308.3
TT      feedback     75.7 /  75.7    171.0 / 171.0    485.5 / 485.9    305.3 / 305.1
TT      axi         162.4 / 162.4     58.3 /  58.3    345.0 / 345.4    187.7 / 187.7
FF      uplink       73.6 /  75.2    152.2 / 152.2    429.9 / 430.2    246.3 / 246.2
FF      downlink     33.5 /  35.2    156.7 / 156.7    376.5 / 376.8    255.4 / 255.4
FF      feedback     43.5 /  43.5    150.9 / 150.9    395.7 / 395.9    250.7 / 250.6
FF      axi         105.2 / 105.1     57.9 /  57.9    262.4 / 262.7    151.3 / 151.3
======  =========  ===============  ===============  ===============  ================

Round E1 gives the figures below, in the same form.

======  =========  ===============  ===============  ===============  ================
Corner  Interface  Setup            Hold             Output, latest   Output, earliest
                   block / model    block / model    block / model    block / model
======  =========  ===============  ===============  ===============  ================
SS      uplink      190.8 / 194.5    206.8 / 206.8    718.8 / 719.7    406.1 / 406.1
SS      downlink    133.5 / 136.5    195.0 / 195.0    624.6 / 625.3    404.5 / 404.3
SS      feedback    138.9 / 138.9    209.2 / 209.2    647.9 / 648.6    405.1 / 404.8
SS      axi         261.6 / 261.6     62.1 /  62.1    496.3 / 496.8    255.3 / 255.3
TT      uplink      113.6 / 116.1    169.8 / 169.8    532.9 / 533.3    303.0 / 302.9
TT      downlink     66.6 /  68.7    164.3 / 164.3    459.4 / 459.8    308.3 / 308.3
TT      feedback     75.7 /  75.7    171.0 / 171.0    485.4 / 485.8    305.2 / 305.0
TT      axi         162.4 / 162.4     58.3 /  58.3    345.0 / 345.4    187.7 / 187.7
FF      uplink       73.6 /  75.2    152.2 / 152.2    429.9 / 430.2    246.3 / 246.2
FF      downlink     33.5 /  35.2    155.1 / 155.1    376.5 / 376.7    255.3 / 255.3
FF      feedback     43.5 /  43.5    150.9 / 150.9    395.7 / 395.9    250.7 / 250.5
FF      axi         105.2 / 105.2     57.9 /  57.9    262.4 / 262.7    151.3 / 151.3
======  =========  ===============  ===============  ===============  ================

The figures are taken at the block's clock pin, so they contain the block's
insertion delay. This is why an input's hold figure is near 200 ps at SS.
No worst path of an interface, for setup or for hold, starts or ends at an
SRAM, so none of these figures rests on the SRAM's typical-only view.

Port by port, the model is never more than 8.4 ps from the block, and never
more than 0.4 ps on the optimistic side. The largest gap at each corner is
listed below in ps. A positive gap for setup, hold or the latest output, and
a negative one for the earliest output, means that the model is the more
pessimistic. The gaps of the two revisions agree within 0.1 ps.

======  ========================  ========================  ==============  ================
Corner  Setup                     Hold                      Output, latest  Output, earliest
======  ========================  ========================  ==============  ================
SS      +4.3 (``axi_bready``)     +8.4 (``dcp_out_ready``)  +1.0            -0.7
TT      +2.9 (``axi_bready``)     +3.0 (``dcp_out_ready``)  +0.8            -0.4
FF      +2.2 (``axi_bready``)     +1.2 (``cmp_out_ready``)  +0.6            -0.4
======  ========================  ========================  ==============  ================

The read-back fails on a gap above 10 ps, the hold uncertainty. The model
that the old views script wrote for round E1 at SS fails it on every
interface, as below.

====================  =====================  =====================
Worst gap at SS, E1   Written before wires   Written after wires
====================  =====================  =====================
setup                 +134.8 ps              +4.3 ps
hold                  -151.7 ps              +8.4 ps
output, latest        -353.5 ps              +1.0 ps
output, earliest      -304.6 ps              -0.7 ps
====================  =====================  =====================

5 Use at the modem top
======================

The model matches the block only when the top propagates its clocks and
applies its OCV derate to the model, as it does to its own cells. With ideal
clocks the model's clock tree arcs, which carry the insertion delay, are not
counted, and the read-back was off by +195 ps (setup), -301 ps (hold) and
-335 ps (latest output) at SS. Without the derate, the model's checks are
still right, because they already hold the block's derate, but its
clock-to-output arcs are not: the latest output came 33 ps early and the
earliest 31 ps late.

The model times 2,293 of the 2,359 data ports. The other 66 are the unused
header bytes 60 to 63 (``cmp_in_data[511:480]``, with ``cmp_in_side[24:23]``)
and the constant ``dcp_out_data[511:480]``, which have no timing arc in the
model or path in the block.

6 From a clean checkout
=======================

A clean clone at commit 37339db ran ``make handoff-readback`` from an empty
build folder with THREADS=4: synthesis, the base layout, the ECO round, the
views of both revisions and the twelve read-back sessions took 20 min 51 s,
and every read-back passed with its largest gap at 4.3 ps. That clone holds
two RTL fixes made after run 10, so its layouts are not those of run 10 and
round E1, and its figures are not used above.

7 Not checked
=============

No top was placed or routed against the abstract, so pin access from outside
the block is unchecked. The GDS, DEF and databases are copies of the
layouts that sign-off run 3 judged on both revisions, with its DRC misses,
and were not checked again here. The scan and reset ports were left out of the
comparison. The read-back drives the block's inputs with ideal edges and
no wire, so the tables of the model against input slew and load were not
exercised beyond their first points.
