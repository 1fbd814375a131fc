.. ============================================================================
.. handoff2.rst : hand-off views of run 14 and round E3, read back
.. ============================================================================

==============================================
Hand-off 2: views of run 14 and round E3
==============================================

``make handoff handoff-readback THREADS=2`` ran in the clean clone of commit
``8917c00`` that holds run 14 and round E3 (sign-off runs 4 and 5), and took
5 minutes. The manifest gives every file of both revisions with the log and
commit of the run that made it, all ``8917c00``; the files and the read-back
are as described in ``handoff1.rst``, sections 2 to 4. The abstract of each
revision has the 2,396 signal pins of the timing model and 102 supply shapes
on M9, on the edges and layers below.

=========  ======  =====
Edge       Layer   Pins
=========  ======  =====
north      M5      546
north      M7      546
east       M4      546
east       M6      546
south      M5      88
south      M7      87
west       M4      17
west       M6      20
=========  ======  =====

The worst figure of each interface is listed below in ps, for the routed block
and for the model read by the top, for run 14. Round E3 differs from it by
0.1 ps at most.

======  =========  ===============  ===============  ===============  ================
Corner  Interface  Setup            Hold             Output, latest   Output, earliest
                   block / model    block / model    block / model    block / model
======  =========  ===============  ===============  ===============  ================
SS      uplink      182.3 / 182.4    206.4 / 206.4    712.6 / 713.8    411.6 / 411.2
SS      downlink    104.0 / 104.0    220.7 / 220.7    636.9 / 637.6    387.4 / 387.2
SS      feedback    157.7 / 157.7    210.1 / 210.1    640.0 / 640.6    393.4 / 393.3
SS      axi         189.0 / 189.0     73.7 /  73.7    422.8 / 423.4    260.4 / 260.4
TT      uplink      116.6 / 116.6    170.2 / 170.2    520.7 / 521.5    308.2 / 308.1
TT      downlink     58.0 /  58.0    177.5 / 177.5    466.8 / 467.4    289.9 / 289.9
TT      feedback     87.0 /  87.0    169.9 / 169.9    473.6 / 474.0    293.2 / 293.1
TT      axi         107.0 / 107.0     75.0 /  75.0    304.2 / 304.6    195.1 / 195.0
FF      uplink       79.5 /  79.5    153.8 / 153.8    415.3 / 415.6    249.6 / 249.5
FF      downlink     34.6 /  34.6    155.6 / 155.6    374.8 / 375.2    236.0 / 236.0
FF      feedback     50.1 /  50.2    151.3 / 151.3    383.4 / 383.7    238.6 / 238.5
FF      axi          59.4 /  59.4     73.4 /  73.4    238.3 / 238.6    158.6 / 158.5
======  =========  ===============  ===============  ===============  ================

Port by port, the largest gaps between model and block are those below, in
ps, the same for both revisions, and every session ends ``check: PASS``
against the 10 ps limit.

======  ========  ========  ==============  ================
Corner  Setup     Hold      Output, latest  Output, earliest
======  ========  ========  ==============  ================
SS      +4.3      0.0       +1.2            -0.6
TT      +2.9      0.0       +0.8            -0.4
FF      +2.2      0.0       +0.5            -0.4
======  ========  ========  ==============  ================

No worst path of an interface starts or ends at an SRAM, so none of these
figures rests on the SRAM's typical-only view. The views are not committed.
