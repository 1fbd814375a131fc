.. ============================================================================
.. specification.rst : design specification of the ROHC engine rohc_top
.. ============================================================================

=====================================
ROHC engine: design specification
=====================================

1 Function and scope
====================

``rohc_top`` compresses and decompresses RTP/UDP/IP headers for the data plane
of a 5G handset modem. It implements the RTP profile (0x0001) of RFC 3095 in
U-mode and O-mode, with 256 contexts in each direction shared by every ROHC
bearer of the modem. The compressor takes the first 64 bytes of each IPv4 or
IPv6/UDP/RTP packet from the PDCP and returns the compressed header. The
decompressor takes the start of each received ROHC packet from the MAC side and
returns the rebuilt header. The payload never passes through the block.

Each direction accepts one header every 2 core cycles, back-to-back headers on
one context included. The compressor returns its first output beat 10 cycles
after acceptance and the decompressor 7 cycles after it. Behind timestamp
seeds that need a division a decompressor header can leave up to 28 cycles
after acceptance, over the limit of 12, because the whole pipeline holds
while a header waits for the quotient (section 6.6). A TS that moves less than
16 strides from an exact reference takes its seed from a compare instead;
larger steps, stride changes and the first seed of a flow divide (section
6.5). The block is one
flat level in ASAP7 with a window depth (``WINDOW_DEPTH``) of 2 and 10 SRAM
macros. It is laid out at 921.6 MHz,
and a timing ECO on the routed database is to bring it to 952.32 MHz
(section 13).

The ports, sideband fields, feedback word and registers are given in the
interface specification, and the packet formats and protocol rules in the
protocol specification. The stages and context rows of each direction are
given in ROHC engine: compressor and ROHC engine: decompressor, which are
authoritative for their pipelines. This document fixes the architecture, the
physical design and the budgets.

Figures marked "run 1" and "run 2" come from the first and second layout runs
at a window depth of 2, and run 2 is the current layout. Its timing figures
are the flow's own reports at the corner named. Figures marked "estimate" are
derived by hand and were not measured.

2 Units and data flow
=====================

The units of ``rohc_top`` are listed below. Every instance has the name given,
because the floorplan and the scan and clock scripts find objects by it.

===============  ================  =====  =================================================
Instance         Module            Clock  Function
===============  ================  =====  =================================================
u_core_reset     rohc_reset_sync   clk    core reset synchronizer, drives ``rst``
u_axi_reset      rohc_reset_sync   aclk   AXI reset synchronizer, drives ``arst``
u_cmp            rohc_cmp          clk    compressor pipeline C0 to C12, 5 macros
u_dcp            rohc_dcp          clk    decompressor pipeline D0 to D9, 5 macros
u_fb_fifo        rohc_fb_fifo      clk    8 words of 32 bits ahead of ``fb_out``
u_axi            rohc_axi_slave    aclk   AXI4-Lite channel state only
u_regs           rohc_regs         clk    configuration, interrupt, counters
===============  ================  =====  =================================================

Uplink headers enter on ``cmp_in`` at the north edge, pass the compressor from
its ingress register (C0) and leave on ``cmp_out`` at the north edge from C10.
Downlink packets enter on ``dcp_in`` at the east edge, pass the decompressor
from D0 and leave on ``dcp_out`` at the east edge from D6. The decompressor's
feedback decisions go through ``u_fb_fifo`` to ``fb_out``, and feedback from
the peer's decompressor enters on ``fb_in`` into the compressor's
pending-feedback table. Both use the south edge. Configuration from ``u_regs``
fans out to both pipelines, and each pipeline sends one-cycle event pulses to
the counters in ``u_regs``.

Every port output is driven by a flip-flop, and every port input is captured
by a flip-flop before it steers any logic, so no combinational path crosses the
block. Backpressure on ``cmp_out`` or ``dcp_out`` therefore reaches the
pipeline one cycle late, and each egress stage holds two beats.

3 Clocks
========

The block has the two clocks listed below. Both come from the modem's clock
generator at the south-west corner.

=====  ============  ===========  ========  =========================================
Clock  Period func   Frequency    Shift     Use
=====  ============  ===========  ========  =========================================
clk    1085.069 ps   921.6 MHz    10 ns     both pipelines, FIFO, registers, counters
aclk   2170.138 ps   460.8 MHz    10 ns     AXI4-Lite channel state
=====  ============  ===========  ========  =========================================

The clock ``clk`` is 30 times the 30.72 MHz NR reference. ``aclk`` has half its
frequency, and its rising edges coincide with every other rising edge of
``clk``. The constraints define both clocks from their ports and time them
together, so paths between them are ordinary synchronous paths without
synchronizers. The timer gives a ``clk`` to ``aclk`` path one ``clk`` period,
because the worst launch edge is the ``clk`` edge between two ``aclk`` edges.

The block cannot tell which ``clk`` edge is aligned with ``aclk``. A request
from ``u_axi`` to ``u_regs`` is therefore one change of a toggle, with address
and data held until ``u_regs`` returns an equal acknowledge toggle, so each
access takes effect exactly once whichever ``clk`` edge sees it.

4 Resets
========

Each reset input is asynchronous and active low. Its synchronizer, two
flip-flops in the reset's own domain, asserts and releases the internal reset
synchronously two cycles after the input changes. ASAP7 scan flip-flops have
no asynchronous reset, so every register is reset synchronously. The context
valid bits (2 x 256) and the pending-feedback table are flip-flops, so a reset
never writes a macro. The effect of each reset at the ports is given in the
interface specification, section 8.

5 Modes
=======

Sign-off uses the two modes below. The uncertainty is 30 ps for setup and 10 ps
for hold in both, with 5% derates early and late on cells and nets and 10% on
the SRAM macros, which have a typical view only.

=======  ===========  ============================================================
Mode     ``scan_en``  Clocks
=======  ===========  ============================================================
func     0            ``clk`` 1085.069 ps, ``aclk`` 2170.138 ps
shift    1            ``clk`` and ``aclk`` 10 ns
=======  ===========  ============================================================

Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, and power and IR drop
at TT.

6 Pipelines and context loops
=============================

6.1 Slots and macro phases
--------------------------

Each direction moves its headers through its stages as one pipeline that
either advances or holds as a whole. A one-bit slot phase toggles on every
advance, and a header enters stage 1 only in one of the two phases, so two
headers in flight are always an even number of stages apart. Every context
macro is read in one stage and written in a stage an odd number of advances
later, so reads fall in one phase and writes in the other, and a read and a
write never meet on a single-port macro. The stages are listed below.

=============  ====  =========================================  ==========
Direction      Read  Writes                                     Advances
=============  ====  =========================================  ==========
compressor     C1    C6 (static and base), C12 (window)         5 and 11
decompressor   D2    D7 (static), D9 (dynamic and valid bit)    5 and 7
=============  ====  =========================================  ==========

The compressor's ingress register takes a header only in phase 0, so
``cmp_in_ready`` is high every other cycle. The decompressor's ingress
register takes a header in either phase, and a header taken in the other
phase waits one cycle there. Writes are made only in cycles that advance. The
macro returns data only in the cycle after a read, so a header held in the
stage after its read reads its row again in every held cycle.

6.2 Forwarding
--------------

A header younger than one that will write its context row takes the updated
row from the youngest older header of the same context in flight, matched on
the context number, and only from stages whose update is final. The sources
are listed in ROHC engine: compressor, section 4.2, and ROHC engine:
decompressor, section 5. In short:

- The compressor takes the older header's fields, stride and window entry in
  C2 from its C4, the static and base rows in C2 from the header two slots
  older in C6, and in its own C4 the state that the older header decided in
  C5.
- The decompressor takes the dynamic row in D3 from D7 or D9, and the update
  of the older header in D5 is loaded into its D4 row as that header leaves
  D5.
- A compressor header that has read its context when the context is
  invalidated is stale. It leaves as classified and writes nothing. It still
  forwards to the younger headers that read the context before the
  invalidation, so they leave as if the invalidation had come after them,
  and every header that reads the context later finds it invalid.

6.3 Compressor context loop
---------------------------

The compressor's loop runs from the state decided in C5 to the C4 of the next
header of the same context, two cycles later, so it holds one cycle of logic
(feedback merge, classifier and state update). Pending feedback is read and
cleared in C4 and applied in C5 after forwarding, so forwarded state never
overwrites it. A feedback word merged into an entry in the cycle that C4
clears it stays pending for the next header.

6.4 Decompressor context loop
-----------------------------

The decompressor's loop runs from the reference used in D4 through the verdict
at the end of D5 to the D4 of the next header, two cycles of logic with no idle
cycle: layout select, LSB decoding of three candidates, TS multiply, IPv4
checksum, CRC and verdict. Fields whose position depends on the context (RND,
IP version) are prepared twice in D3, once from the row as forwarded and once
with the changes of the older header still taking its verdict, and D4 selects
with that header's verdict.

6.5 Timestamp seeds
-------------------

TS_SCALED is TS div TS_STRIDE (RFC 3095, section 4.5.3). Each direction has a
pipelined divider, whose result is called a seed. A 32 by 16 bit quotient takes
16 radix-4 digits.

The compressor's divider has eight stages of two digits, from C3 to C10, and
takes a new division on every advance. A reseed divides the header's TS by the
final stride, known in C2 because the older header settles its timestamp rules
in C3. The quotient lands in C11 and is written with the window row in C12,
and the row is forwarded until then. The reseeding header is sent as IR or
IR-DYN, so the first header that can need the quotient's bits is the next
header of the context, which places its TS bits in C9 in the cycle the
quotient lands.

The decompressor's divider has six stages of 2, 3, 3, 3, 3 and 2 digits, and
its result returns six cycles after the grant. The decompressor keeps the last
full TS (TS_REF), so a header without TS bits needs no seed. A header that
carries scaled TS bits enters D4 only when no older header of its context
awaits a seed. Whether a UO-1 or UOR-2 carries scaled bits depends on the
class of its context, which the hold takes from the older header in flight:
a UOR-2 or UO-1-ID whose TS bits are all unscaled (extension 3 with Tsc = 0),
and a UO-1-ID or UOR-2-ID of class B without TS bits, are not held for a
seed. A header with scaled bits is held when it follows, within two headers
of its context, a header whose TS_SCALED has to come from the divider, until
that seed is at the queue head.

An IR, IR-DYN or header with unscaled TS bits whose TS lies less than 16
strides from an exact reference (one whose TS_SCALED and TS_OFFSET are TS
div and mod TS_STRIDE) takes TS_SCALED from a compare with the multiples of
the stride in D5 and needs no quotient, so a header with scaled bits behind
it waits one cycle. The cases and the merge rules are given in ROHC engine:
decompressor, sections 7 and 7.1.

For the steps that still divide, the pipeline model meets the latency limit
only with a quotient at most 4 cycles after its grant, which needs four
radix-4 digits a stage against the three of section 9.2. A late verdict
leaves the next header of the context without a decided row, so that header
is held instead. Of the three redesigns first built as studies on copies of
the RTL (a divider that skips the digits the stride makes zero, the small
step, and a reciprocal of the stride with a two-cycle product), the small
step is the one built into the design; the others miss the clock or the
rate. Their figures are given in ROHC engine: decompressor, section 7.2.

6.6 Rate and latency
--------------------

Latency is counted from the acceptance cycle to the first cycle of the first
output beat, with the output never held. The figures are listed below against
the limit of 12 cycles.

=============  ==========  =======  =========================================  =====
Direction      Stages      Nominal  Worst                                      Limit
=============  ==========  =======  =========================================  =====
compressor     C0 to C12   10       10                                         12
decompressor   D0 to D9    7        28 (19 in the bench, 15 in the model)      12
=============  ==========  =======  =========================================  =====

The nominal figures and the rate come from the bench's workload run, which
prints 2.000 cycles per header and latencies of 10 and 7 cycles. The
decompressor takes exactly 2 cycles per header on every test case, except on
three kinds of stream. In the first, a header that needs a real division is
followed within two headers of its context by a header with scaled TS bits,
which waits before D4 for the quotient. In the second, headers that each own
a division follow one another, such as UOR-2 or UO-1-ID with extension 3 and
Tsc = 0. Such a header is granted in D5 and reaches D9 four cycles later, but
its quotient comes six cycles after the grant, so the pipeline holds 2
cycles before its write; a small step keeps its division and drops the
result, so it meets this hold too. In the third, a header with scaled bits
right behind a small step waits one cycle before D4. The bench's rate run
measures 2.023 cycles per header on the dcp_errors case, 2.230 on its stream
of the design cases, 2.935 on its seed stream, 2.500 on its streams of
unscaled headers behind a reseed, 2.600 where unscaled steps of 1 to 50 take
turns with scaled bits, and 4.850 where unscaled steps of 16 to 1,000 strides
take turns with scaled bits. First outputs come up to 19 cycles after
acceptance in the last stream and up to 14 in the others, and the errors run
gives up to 18 (ROHC engine: decompressor, section 12). The figures of the
miss are therefore 2.935 cycles per header and 18 cycles on every stream of
the bench but the one of large steps, which passes them and is listed as a
miss of its own.

No legal stream gives a first output later than 28 cycles after acceptance.
With the output ready, a header leaves 7 cycles after acceptance plus every
cycle in which the pipeline holds meanwhile. Headers stand two stages apart,
and every hold falls in phase 1, in which a header passes three positions
before its beat leaves: in D1, in D3 and in D5. The one exception is the wait
in D4 of a header behind a small step whose verdict divides after all, which
takes the place of the wait in D3 for the same quotient and ends in the same
cycle. Each hold waits for a quotient. The division of the header in D5 is
granted in the first cycle of that position and its quotient is at the queue
head 6 cycles later, or 7 after a redo, while the divisions of the headers in
D7 and D9 were granted earlier. One position therefore holds at most 7
cycles, and 7 + 3 x 7 = 28. The figure is reached only where three headers
of a context in a row each wait for the quotient of the header before them
and own a division that is redone. Only a header without TS bits held by the
repair hold whose extension 3 brings a new TS_STRIDE (a UO-1-ID or UOR-2-ID
of class B) both waits and divides, so streams without it leave within 21
cycles. Because the pipeline holds as a whole, a header of another context,
or of one never written, is delayed by the same holds.

The decompressor's pipeline model finds 15 cycles, which is below what the
RTL gives. It runs at most three headers on two contexts, its quotient always
comes 6 cycles after the grant, so it has no redo, none of its decompressor
headers both waits for a seed and owns a division, and it models neither the
small step nor the class of a context (each of its headers is marked as
carrying scaled or unscaled bits). The misses follow from the divider's
latency (section 6.5) and stand (section 14).

7 Memories
==========

Every context table is held in the kit's single-port ``fakeram_256x128``
(16.72 x 84 um, pins on the left edge on M4, 218 ps clock to output in its
typical view). One row holds one context. Each macro sits in a
``rohc_sram_256x128`` wrapper whose own macro instance is ``u_macro``. The
tables at a window depth of 2 are listed below, and their row layouts are
given in the pipeline chapters.

=============  ================  =======  ================================================
Direction      Instances         Macros   Table
=============  ================  =======  ================================================
compressor     u_static0..2      3        static fields, CRC-STATIC fields, stored CRC
compressor     u_dyn0            1        base: TS_STRIDE, last TS, state, counts
compressor     u_dyn1            1        window, 2 entries of 64 bits
decompressor   u_static0..2      3        static fields
decompressor   u_dyn0            1        reference and previous reference
decompressor   u_dyn1            1        TS of both references, TS_STRIDE, state
=============  ================  =======  ================================================

The compressor has 1 + ceil(``WINDOW_DEPTH``/2) dynamic macros, so the block
has 10 to 13 macros for depths 2 to 8.

8 Floorplan
===========

8.1 Outline
-----------

The outline was derived from the synthesized cell area and the macros at 52%
utilization of a 3:2 die whose core lies 2.16 um inside it, and it is frozen
from the RTL freeze on (``flow/settings.tcl``). A later netlist keeps the
outline and reaches its own utilization in it. With h the core
height and m the inset, the core area is (1.5 (h + 2m) - 2m) h. The floorplan
counts every flip-flop as its scan twin, which replaces it before placement.
The derivation is listed below.

==========================================  ============  =====================================
Item                                        Value         Source or derivation
==========================================  ============  =====================================
cells at synthesis                          121,745       run 2, 24,360 of them registers
area at synthesis                           30,648 um2    run 2, macros included
macro area                                  14,045 um2    10 x 16.72 x 84
cell area                                   16,603 um2    30,648 - 14,045
cell area with scan twins                   18,664 um2    run 2 floorplan
core area at 52%                            62,902 um2    (18,664 + 14,045) / 0.52
core height                                 204.12 um     756 rows of 0.270 um
core width                                  308.34 um     5,710 sites of 0.054 um
die                                         312.66 x      core + 2 x 2.16 um, 3:2
                                            208.44 um
utilization at the floorplan                52.0%         run 2; 52.2% in run 14
utilization after global route              56.3%         run 2, repair buffers included
==========================================  ============  =====================================

8.2 Macro row
-------------

The macros stand upright in one row on the south edge of the core, the
compressor's from the west core edge and the decompressor's from the east core
edge, each group in the order of its instance names. A pair is a macro in MY,
with its pins on its east edge, an 8 um channel and a macro in R0, with its
pins on its west edge. Pairs stand back to back 0.072 um apart. An odd macro
left over gets a channel of its own: the compressor's faces the free middle of
the row, and the decompressor's stands in R0 against the east core edge. Every
x is rounded to the row's site grid, so channels are 8.01 um wide. The
positions of run 2 are listed below, as the lower-left corner of each outline
in die coordinates, at y = 2.16 um.

====  ==================  ===========  ==========  ====================================
No.   Instance            Orientation  x (um)      Pins face
====  ==================  ===========  ==========  ====================================
1     u_cmp.u_dyn0        MY           2.160       channel 1 (18.88 to 26.89)
2     u_cmp.u_dyn1        R0           26.892      channel 1
3     u_cmp.u_static0     MY           43.686      channel 2 (60.41 to 68.42)
4     u_cmp.u_static1     R0           68.418      channel 2
5     u_cmp.u_static2     MY           85.212      channel 3 (101.93 to 109.94), open
6     u_dcp.u_dyn0        MY           202.770     channel 4 (219.49 to 227.50)
7     u_dcp.u_dyn1        R0           227.502     channel 4
8     u_dcp.u_static0     MY           244.296     channel 5 (261.02 to 269.03)
9     u_dcp.u_static1     R0           269.028     channel 5
10    u_dcp.u_static2     R0           293.760     channel 6 (285.75 to 293.76)
====  ==================  ===========  ==========  ====================================

Between the two groups, 92.75 um of standard-cell rows reach down to the
core's south edge. ASAP7 rows narrower than 14 um beside a macro get no tap
cells, so such rows are dropped, and channels 1, 2 and 4 to 6 take routing
only. Every channel, up to 6 um above the macros, carries a soft placement
blockage, so that its nets can climb out.

A channel between two pin edges serves 2 x 267 signal pins. The pins leave on
M4 and turn north on M5 and M7, which run freely over the macros (their
obstructions stop at M4). Over a pair and its channel, 41.45 um wide, M5 has
863 tracks and M7 has 647, against 534 nets (estimate). Run 2's global route
left 18 tiles over their capacity by one track each, and detailed routing
ended with no violations.

8.3 Pins
--------

The pins of run 2 are listed below. Pins on the north and south edges use
vertical layers and pins on the east and west edges horizontal ones, the two
layers of an edge taken in turn and each pin set on a track of its layer.

=====  ================================  =====  =================  =======  ============
Edge   Ports                             Pins   Span (um)          Layers   Mean step
=====  ================================  =====  =================  =======  ============
north  ``cmp_in``                        546    5.15 to 156.18     M5, M7   0.277 um
north  ``cmp_out``                       546    156.49 to 307.54   M5, M7   0.277 um
east   ``dcp_in``                        546    88.24 to 145.74    M4, M6   0.106 um
east   ``dcp_out``                       546    145.84 to 203.41   M4, M6   0.106 um
south  ``fb_in`` in channels 1 to 3      34     19.69 to 109.07    M5, M7   in channels
south  AXI4-Lite, ``axi_irq``            107    110.89 to 201.76   M5, M7   0.857 um
south  ``fb_out`` in channels 4 to 6     34     220.28 to 292.88   M5, M7   in channels
west   clocks and resets                 4      5.14 to 11.15      M6       2.0 um
west   ``scan_en``, ``scan_in``,         33     89.92 to 201.71    M4, M6   3.5 um
       ``scan_out``
=====  ================================  =====  =================  =======  ============

On the north edge each bus keeps its handshake and sideband at the outer end
and its data bytes toward the middle, so the two buses never cross. The east edge is used only above the macro row and its
halo, with ``dcp_in`` next to the macros. ``fb_in`` is spread over the
compressor's channel mouths and ``fb_out`` over the decompressor's. The clocks
and resets enter at the south end of the west edge, the nearest edge to the
modem's clock generator, and scan above the macro row.

9 Timing
========

9.1 Stage budgets
-----------------

The RTL is pipelined for a logic depth of 1050 ps, the period of the ECO clock
(952.32 MHz, 1050.07 ps). The base flow repairs setup with a margin of 35 ps at
1085.069 ps, which is the same target. The budget of each kind of path at SS
is derived below (estimate). Clock to output of an SDFHx1 (RVT) flip-flop is
90 ps and its setup 36 ps at 20 ps slew. The macro's clock is planned 50 ps
ahead of the registers (section 10), its clock to output of 218 ps is derated
by 10%, and its setup is 50 ps. The last column divides the remainder by 1.05
for the late derate.

=========================  ======================================================  =====  =====
Path                       Terms (ps)                                              Left   Logic
=========================  ======================================================  =====  =====
flip-flop to flip-flop     1050 - 30 unc - 20 skew - 10 OCV - 95 CK-Q - 36 setup   859    818
macro read to flip-flop    1050 + 50 early - 240 macro - 30 - 20 - 10 - 36         764    728
flip-flop to macro input   1050 - 50 early - 50 setup - 30 - 20 - 10 - 95          796    758
=========================  ======================================================  =====  =====

At about 30 ps a level of RVT logic with its wire, a flip-flop stage holds 27
levels.

9.2 Loops and dividers
----------------------

The decompressor's loop of section 6.4 needs about 1,760 ps of RVT logic
against 2 x 818 = 1,636 ps (estimate), so its cells use LVT or SLVT as timing
requires. Run 2's final layout holds 1.25% SLVT, 25.4% LVT and 73.4% RVT
cells, by the project's own Vt share script, against the SLVT cap of 25%. The
compressor's loop of section 6.3 holds one cycle of logic in a two-cycle window.

A divider stage of two radix-4 digits arrives at 1,055 ps in the compressor's
own synthesis and one of three digits at 1,138 ps in the decompressor's, both
before layout and against about 1,020 ps (ROHC engine: compressor, section 3,
and ROHC engine: decompressor, section 3). A divider of four cycles would need
four digits a stage, so at this clock neither divider can be shorter than it
is. Both close in run 2's layout (section 9.4).

9.3 Port budgets
----------------

Port delays are shares of the period of the port's clock, counted from the
mean clock arrival at the registers. The external delays and the time left
inside the block are listed below, for the base clock and the ECO clock.

=========  =====  ================  ================  ================  ================
Ports      Share  External 921.6    Internal 921.6    External 952.32   Internal 952.32
=========  =====  ================  ================  ================  ================
cmp_*      40%    434.0 ps          651.0 ps          420.0 ps          630.0 ps
dcp_*      50%    542.5 ps          542.5 ps          525.0 ps          525.0 ps
fb_*       45%    488.3 ps          596.8 ps          472.5 ps          577.5 ps
axi_*      45%    976.6 ps          1193.6 ps         945.1 ps          1155.1 ps
=========  =====  ================  ================  ================  ================

The tightest is ``dcp_*`` at the ECO clock. After 30 ps of uncertainty, 40 ps
for a port register's clock off the mean and 36 ps of setup, 419 ps remain for
the wire and input buffer from an east pin to its ingress register.

9.4 Results
-----------

The worst slacks of run 14 through the flow are listed below, from the
flow's own reports with OCV derates and uncertainty. The placed figures are
before timing repair, and the tree's figures before its repair.

=================================  ============  ===========  ===========
Step                               SS setup      SS hold      FF hold
=================================  ============  ===========  ===========
placed                             -49.6 ps      +0.5 ps      -5.9 ps
clock tree, before repair          -76.6 ps      -64.6 ps     -43.3 ps
after clock tree and repair        +9.6 ps       +30.4 ps     +10.0 ps
after global route                 +16.8 ps      +7.8 ps      -6.1 ps
routed and repaired                +25.5 ps      +26.4 ps     +5.7 ps
final, extracted parasitics        +25.5 ps      +32.1 ps     +11.8 ps
=================================  ============  ===========  ===========

Every setup and hold check of the functional mode therefore passes at
1085.069 ps in the flow. The routed FF figure is from a session with both
corners loaded, and the final one from FF alone. The sign-off command's own
figures are in the run records. The ECO clock of 1050.06 ps takes 35 ps from
every path, so the base's worst paths miss it by about 10 ps before the ECO
(section 13).

10 Clock tree
=============

The tree builder makes the whole tree of ``clk`` from its pin at the west edge
with SLVT buffers (BUFx4 to BUFx16f, BUFx16f at the root), a skew target of
40 ps, and a rule of double width and spacing on the root and trunk nets.
The root buffer is then moved from the pin to the midpoint of the first VSS
and VDD straps, because it draws the most current of any cell and at the
core's edge its rail ran 5.3 um to the first VDD strap (section 11).
Insertion is capped at 350 ps and skew at the port registers of ``cmp``,
``dcp``, ``fb`` and ``axi`` at 80 ps. The project's own script
(``make clock-report``) measures both at the port registers, since sign-off
counts all registers. The results are listed below.

==============================  ==========  ========  ====================================
Tree                            Insertion   Skew      Source
==============================  ==========  ========  ====================================
``clk``, LVT buffers, SS        416 ps      --        run 1, over the cap
``clk``, SLVT buffers, SS       301.8 ps    27.1 ps   run 14, 3,046 port registers
``clk``, SLVT buffers, FF       197.7 ps    18.3 ps   run 14
``aclk``, SS                    172.2 ps    0.9 ps    run 14, 103 port registers
``aclk``, FF                    113.2 ps    1.1 ps    run 14
==============================  ==========  ========  ====================================

The clock pins of the ten macros are taken off before the tree is built. Each
macro then gets its own buffer at its channel mouth, fed from the ungated
point of the tree whose arrival best meets a target 50 ps ahead of the
registers that feed the macro. The lead as built and the worst hold slack at
each macro's 138 inputs are listed below, from ``make macro-hold`` on run 14
(extracted parasitics, one corner a session). The lead is the mean arrival
at the feeding registers less the macro's clock arrival.

=====================  ==============  ==============  ==============  ==============
Macro                  Lead, SS        Lead, FF        Hold, SS        Hold, FF
=====================  ==============  ==============  ==============  ==============
``u_cmp.u_dyn0``       50.4 ps         35.8 ps         +99.9 ps        +31.3 ps
``u_cmp.u_dyn1``       41.7 ps         27.6 ps         +125.8 ps       +33.6 ps
``u_cmp.u_static0``    54.6 ps         37.7 ps         +116.8 ps       +30.9 ps
``u_cmp.u_static1``    55.1 ps         38.2 ps         +128.0 ps       +41.2 ps
``u_cmp.u_static2``    61.4 ps         47.1 ps         +126.8 ps       +43.6 ps
``u_dcp.u_dyn0``       44.1 ps         29.0 ps         +99.6 ps        +22.0 ps
``u_dcp.u_dyn1``       44.0 ps         29.3 ps         +90.5 ps        +21.5 ps
``u_dcp.u_static0``    35.0 ps         19.2 ps         +110.2 ps       +21.5 ps
``u_dcp.u_static1``    33.5 ps         17.8 ps         +110.7 ps       +22.0 ps
``u_dcp.u_static2``    34.3 ps         18.8 ps         +112.4 ps       +21.8 ps
=====================  ==============  ==============  ==============  ==============

The lead shrinks with the tree's delays at FF, and it varies from layout to
layout with the taps that the tree offers: 32.6 to 51.1 ps at FF in run 13,
and 17.8 to 47.1 ps in run 14, against the planned 50 ps. It is enough,
because hold repair makes up the rest on the macro inputs: in run 14 every
macro input meets hold at FF by 21.5 ps or more beyond the 10 ps of
uncertainty, with 131 hold buffers on macro inputs in all (13 in run 13). A
longer lead would only take time from the register to macro paths.

Hold is repaired at FF with a target of 10 ps above the 10 ps hold
uncertainty. The margin covers what routing takes back: in run 14, FF hold
fell from +10.0 ps after the tree's repair to -6.1 ps at global route, and
the repairs after global and detailed routing brought it back to +11.8 ps on
the extracted wires. The hold buffers of each step are listed below.

=====================================  ==========  ==========
Step                                   Run 10      Run 14
=====================================  ==========  ==========
after the tree and its repair          --          1,802
after global route and its repair      --          6,249
final (FF pass on the routed block)    11,242      6,249
of all standard cells                  7.6%        4.4%
=====================================  ==========  ==========

Run 10's scan chains were stitched before the tree, so chain neighbours often
hung on different leaves, with a mean skew of -26 ps at FF against -10 ps for
neighbours on one leaf. Run 14 orders each chain by clock leaf once the tree
is built (section 12), and hold buffers whose loads are scan inputs fell to
780 of the 6,249. Most of the rest feed the data inputs of pipeline
registers, among them 2,580 chains behind a single inverter and 1,130 behind
an AO32 gate, where launch and capture hang on different clock gates.

Clock gates (ICGx1 with SE tied to ``scan_en``) are coarse: pipeline stage
banks, the divider stages, the second egress entry, the pending-feedback table
in groups of 16 entries, and the configuration registers. Port registers are
not gated. Run 2's synthesized netlist holds 41 clock gates.

11 Power grid
=============

Standard cells are fed by M1 rails. Straps on M9, 1.2 um wide, run across the
core with one VDD and one VSS strap every 6 um, and a via stack of two cut
columns joins each rail to every M9 strap of its net that it crosses, so M2 to
M7 carry signals alone. Over each macro, M5 straps (0.12 um at a pitch of
4 um) cross its M4 supply bars, and M8 straps (1.6 um at a pitch of 10 um)
join them to M9. M8 stays over the macros, because an M8 strap over the logic
lies along the rails and cuts the via stacks of every rail under it. The
block's supply pins are its M9 straps, where the modem top connects.

The technology LEF lets V6 cuts stand 34 nm apart, against 45 nm in the
design rules, so every cut layer of a stack takes a pitch of 0.114 um. The
M5 to M8 stacks over the macros are six rows tall, which keeps their M6 pads
under the 640 nm width limit. The router sees V1 spacing as 18 nm, while the
rules want 30 nm corner to corner, so a V1 blockage reaches 30 nm past each
stack cut. Some cells, the scan flip-flops among them, hold V1 shapes of their
own beside the rails, which neither the placer nor the router relates to the
stacks. Once placement is final, a stack V1 cut within 30 nm of such a shape
is taken out and the other cut of its pair stays (``flow/stack_cuts.tcl``).
In run 14 this reduced 958 of the 27,655 pairs to one cut and took out both
cuts of 17 pairs.

The static IR limit of 2% per rail covers the block and the modem top, because
the drops add, and the block's share is 1.5% per rail. The analysis feeds the block where the top's supply straps are
taken to cross it: every 50 um up the die, 16 um wide, each reaching every M9
strap of its net at three points. The rails carry each cell's current to the
nearest stack, so the strap pitch sets most of the drop. The figures below
come from the sign-off command's power and IR checks at TT on the workload,
with 2.5 mW for each macro.

==========================  ===============  ===============  =====================================
Grid                        Power (mW)       Drop VDD, VSS    Run
==========================  ===============  ===============  =====================================
12 um, a feed point every   not recorded     49.1%, 48.2%     sign-off 1, on run 2
48 um along x
12 um, every strap fed      90.9             3.80%, 2.46%     run 7
6 um, every strap fed       90.6             1.59%, 1.53%     run 8
6 um, stacks cut beside     89.4             1.42%, 1.13%     sign-off 4, on run 14
cell V1, frozen outline
6 um, root buffer at the    91.6             1.08%, 1.33%     run 23
core's edge moved between
the first straps
==========================  ===============  ===============  =====================================

With a feed point every 48 um along x, three of every four straps were fed
only through the M1 rails. The first VDD strap stands 6 um from the core's
west edge, and the clock root buffer, which the tree leaves at the clk pin
there, was the worst VDD point (1.44% in run 22) until it was moved between
the first straps (section 10). The worst VSS point is now an output buffer at
the east edge, 5.1 um from the last VSS strap. The modem top's grid keeps
0.5% of the limit (3.5 mV) for its own drop down to the crossings.

12 Test
=======

Full scan replaces every flip-flop by SDFH after the floorplan, the two
flip-flops of each reset synchronizer included. Sixteen chains are stitched by
location after global placement. Each chain runs through its strip of the die
in bands two rows high, and within a band the flip-flops of one clock gate
follow each other. Once the clock tree is built, each chain keeps its
flip-flops and is ordered again: its flip-flops are grouped by the leaf net of
the tree that clocks them, and the groups follow each other in the order of
their first flip-flop in the chain. The last flip-flop stays last, since the
path to ``scan_out`` can leave it through a gate of its functional fan-out.
In run 14 this cut the chain neighbours on different leaves from 10,798 to
1,196 and the hold buffers on shift paths to 780 (section 10). No chain mixes
clocks, and no chain ends on the first stage of a synchronizer. SDFHx1 has
only an inverted output, so every chain inverts at each stage, and the shift
check expects that. The check (``make scan-shift-final``) flushes every chain
of the routed netlist.

The chains are listed below, from the scan stitching of run 14.

=======  =====  ==================  ===========================
Chains   Clock  Flip-flops each     Shift at 10 ns
=======  =====  ==================  ===========================
0..14    clk    1,616 or 1,617      16.2 us a load
15       aclk   120                 1.2 us a load
=======  =====  ==================  ===========================

Clock gates pass the clock in shift because SE is tied to ``scan_en``. The
reset synchronizers are ordinary scan cells in shift. In capture their
outputs reset the logic behind them, which ATPG controls.

13 ECO to 952.32 MHz
====================

After netlist freeze the core clock is to rise to 952.32 MHz (31 times the
reference, 1050.0672 ps, +3.3%) and ``aclk`` to 476.16 MHz. The constraints
use 1050.06 ps and 2100.12 ps, because the sign-off command reads a period to
six digits and takes 1050.067 ps as 1050.07 ps. The ECO rounds work on the
base's routed database. The RTL, function, outline, pins, macros, power grid
and clock-tree topology are frozen, and clock buffers may only be resized.
Sizing, Vt swaps, buffering, cloning and moves may touch at most 5% of the
base's standard-cell instances over all rounds. The port budgets keep their
shares of the period (section 9.3), because the constraints take both periods
from the environment and derive every budget from them. Each round is proved
equivalent to the frozen RTL.

A round (``make eco``, ``flow/eco.tcl``) reads the base's final database with
the faster periods and extracts its wires. It holds every clock net and the
cell that drives it, repairs setup to a 20 ps margin at SS by sizing and Vt
swaps (SLVT is allowed for data cells here), and repairs only the hold ends
that miss 10 ps at FF. The unchanged cells are locked while the new and
resized ones are legalized, and the nets of every changed cell are routed
again. The hold pass at FF alone and the finish stage of the base follow.
Round 1 on run 14, the base in the frozen outline (round E3 of the run
records), gave the figures below. It ran first at 1050.069 ps, 1.8 fs longer
than the period of 952.32 MHz, and then at 1050.067 ps, which the sign-off
command reads as 1050.07 ps, and both sign-off runs failed the goal on the
period alone. At 1050.06 ps the round gives the same cells and figures.

==================================  ==============  ==============
Figure (flow reports)               Base at ECO     After round 1
==================================  ==============  ==============
SS setup, 1050.06 ps                -9.5 ps         +20.0 ps
SS setup TNS                        -85.4 ps        0
FF hold, FF alone                   +11.8 ps        +10.2 ps
cells resized                       --              69
cells swapped to another Vt         --              203
hold buffers added                  --              7
share of the 143,487 base cells     --              0.19%
SLVT share                          1.77%           1.92%
router violations                   0               0
==================================  ==============  ==============

One round was enough. The ECO's sign-off configuration includes the locked
limits, whose periods are upper bounds, runs the modes at the faster periods,
compares the layout with the base in a frozen table (ports, pins and their
order, outline, logic and clock tree), and has goals for the period and the
touched share.

14 Protocol models
==================

Two Murphi models checked the protocol and the pipelines before the RTL. The
message model holds one context: the compressor, a channel of two packets
that loses packets, the decompressor, and a feedback path of one word that
loses words. SN is 3 bits, UO-0 carries 1 SN bit read in [ref + 1, ref + 2],
UOR-2 and IR carry the whole SN, the window holds 2 entries, the compressor
moves up after 1 packet in U-mode and refreshes with IR every 4 headers, and
the decompressor moves down after 2 failures in a row. These are the smallest
sizes at which a late ACK, a lost packet and a refresh meet. The CRC is exact
over the original header, so a CRC collision is not modelled. The model's
compressor moves up in O-mode only on an ACK of a header sent in its present
state. The model checks that every header delivered is the one sent, that NC
delivers only IR and SC no UO-0 (RFC 3095, section 5.3.2), that its compressor
reaches SO in O-mode only after an ACK, that a UO-0 sent in O-mode never fails
in FC, that every message has a defined outcome in every state, and that from
every reachable state the context can be synchronized again. The design moves
up after R headers in both modes (protocol specification, section 8.3), which
RFC 3095, section 5.4.1, allows. The model leaves that move out in O-mode, so
its checks of O-mode cover only a compressor that moves up on an ACK.

The pipeline model runs one direction cycle by cycle with up to three headers:
the slot phase, the reads and writes of the single-port macros, read data that
lasts one cycle, row forwarding, the pending-feedback table, the divider with
its grants and results, whole-pipeline holds, and invalidation. It checks that
no read meets a write, that a younger header always uses the update of the
older header of its context, that no feedback word is lost, that a quotient is
stored with the stride it was divided by and is in before a row or a TS field
needs it, that the valid bit follows invalidation, and that the first output
beat leaves within 12 cycles. The message model and the compressor's pipeline
model pass. The decompressor's pipeline model fails on latency alone. It
finds a first output 15 cycles after acceptance: it fails at a limit of 14
and passes at 15, in a run longer than ``make model`` allows. The RTL gives
up to 28 (section 6.6), through streams that the model leaves out. The model
does not hold the small step of the seed path or the class of a context
(section 6.5), and was not run again for them.

The models found these faults.

- An ACK delivered late can name a newer header once the SN has moved by the
  range of the ACK's SN bits, and then trims the window past the
  decompressor's reference. The compressor now uses an ACK only while its SN
  has moved by less than 2^k since the last ACK it used, where k is the ACK's
  SN width (8, 12 or 16), and otherwise ignores it.
- A decompressor that has asked for O-mode but is still in U-mode sent no
  feedback, while the compressor had already switched to O-mode and stopped
  its refreshes. After a lost IR the pair never recovered. A decompressor with
  CONTROL bit 2 set now sends NACK and STATIC-NACK in U-mode too.
- A decompressor seed result that returns while its owner is held in D5 was
  merged before the owner marked its row as waiting, so the row waited for
  ever. The result is now applied after the owner's own update in D5.
- A stale compressor header forwarded to no one, so a younger stale header
  was classified against the stored row, not as if the invalidation had come
  after it, and could fail at a decompressor that had taken the older
  header's update. Stale headers now forward to younger stale headers. The
  RTL does the same, because a header takes its forwarding sources in C1 and
  keeps them when they turn stale later (ROHC engine: compressor, section 8).
- The decompressor's first output leaves late when a header with scaled TS
  bits waits before D4 for the seed of an older header of its context. This
  stands as a miss against the limit of 12, in the bench (up to 19 cycles),
  in the model (15) and at worst (28, section 6.6).
- The decompressor's model first counted waited cycles only up to 7, so it
  could show no first output later than 14 cycles. It now counts every
  waited cycle and holds the headers that the RTL holds: a header with
  scaled TS bits for an awaited seed, and a UO-0 for the older seed of a
  previous reference (ROHC engine: decompressor, section 7).
- With the quotient 3 or 4 cycles after its grant (DIVIDER 3 or 4) the
  decompressor's model meets the limit of 12, and with 5 it misses it. A
  divider of 4 cycles for every stride does not fit this clock (section 9.2
  and ROHC engine: decompressor, section 7.2), so the divider was kept, and
  only small steps take their seed without it (section 6.5).

The following had to be decided while writing the models, and the sections
above follow them.

- Headers enter stage 1 only in one slot phase. Without that rule a header
  accepted an odd number of cycles after an older one (possible after a stall)
  both misses the older header's update and can read in the cycle of a write.
- A pending-feedback entry merges words: the most severe acknowledgement
  (STATIC-NACK over NACK over ACK), the newest SN and the newest mode request.
  A word that arrives in the cycle its entry is cleared stays pending.
- An older header awaits a seed from the cycle it asks for a division, so a
  header with scaled TS bits waits for a request that is not yet granted.
- In U-mode the IR refresh interval must be longer than the packets sent in
  the IR and FO states together, or the compressor never reaches SO.

The models' sizes and run times and the bench tests made from their
counterexamples are given in the verification plan, sections 3 and 4.

15 Changes from the plan
========================

The build changed the items of the architecture plan listed below.

==================  ============================  ============================  ==================================================
Item                Plan                          As built                      Reason
==================  ============================  ============================  ==================================================
window depth        4, 11 macros                  2, 10 macros                  The first synthesis at depth 4 gave 127,018 cells
                                                                                (24,666 flip-flops, 32,604 um2 with macros)
                                                                                against the plan's 50,000. Depth 2 is the
                                                                                accepted depth nearest 50,000.
outline             core 262.8 x 175.2 um         core 308.34 x 204.12 um       The cell area is 18,664 um2 with scan twins, not
                                                                                8,500 (section 8.1).
dividers            at most 4 cycles              8 stages (compressor),        16 radix-4 digits need more than four stages at
                                                  6 stages (decompressor)       this clock (section 9.2). The compressor's
                                                                                quotient is first needed in C9 of the next header.
stages and writes   C0 to C9 with write-back in   C0 to C12, writes in C6 and   Every write is an odd number of advances after the
                    C5, D0 to D7 with write-back  C12, D0 to D9, writes in D7   read, so reads and writes use different slot
                    in D5                         and D9                        phases (design review, case 5).
latency             10 and 8 cycles               10 and 7 cycles, 19 worst     Section 6.6.
                                                  in the bench, 28 bound
clock tree          BUFx12 tree, about 300 ps     SLVT buffers, 302 ps in       LVT buffers gave 416 ps in run 1, over the cap of
                    (estimate)                    run 14                        350 ps.
macro clock lead    50 ps                         17.8 to 47.1 ps at FF, 33.5   The tap is the point of the tree whose arrival
                                                  to 61.4 ps at SS (run 14)     fits best, weighed against its distance from the
                                                                                macro. Hold repair makes up the rest: every
                                                                                macro input meets hold at FF by 21.5 ps or more
                                                                                (section 10).
power grid          M8 and M9 mesh, 21.6 um       M9 straps at 6 um, M8 over    An M8 strap over the logic cuts the rails'
                                                  the macros only               via stacks (section 11).
==================  ============================  ============================  ==================================================
