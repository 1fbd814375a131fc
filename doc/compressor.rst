.. ============================================================================
.. compressor.rst : compressor pipeline, context rows and timestamp seeds
.. ============================================================================

=====================================
ROHC engine: compressor
=====================================

1 Design
========

``rohc_cmp`` compresses one IPv4 or IPv6/UDP/RTP header every 2 cycles from
``cmp_in`` and returns one output beat for every header it accepts, or two for
an IR or IR-DYN longer than 64 octets. It implements the compressor of the
protocol specification bit for bit at every ``WINDOW_DEPTH`` from 2 to 8. The
header moves through stages C1 to C12 as one pipeline that either advances or
holds as a whole. A one-bit slot phase toggles on every advance.

A header is parsed and reads its context in C1, applies the timestamp rules in
C3, sizes its fields in C4, is classified in C5, writes its static and base
rows in C6, is assembled from C6 to C9 and leaves on ``cmp_out`` from C10. Its
window entry stays in flight until C12, where it is written together with the
quotient of a timestamp reseed. The first output cycle comes 10 cycles after
the acceptance cycle when the output does not hold.

The context lives in three static macros (``u_static0`` to ``u_static2``), one
base macro (``u_dyn0``) and ceil(``WINDOW_DEPTH``/2) window macros (``u_dyn1``
and up), each a ``rohc_sram_256x128``, so there are 1 + ceil(``WINDOW_DEPTH``/2)
dynamic macros. The 256 context valid bits and the pending-feedback table are
flip-flops.

2 Ports
=======

``rohc_cmp`` has the ports fixed by the internal contract, listed below. The
data, sideband and feedback formats are those of the interface specification.

===========================  ===  ==================================================
Port                         Dir  Function
===========================  ===  ==================================================
``clk``, ``rst``             in   core clock, synchronous active-high reset
``scan_en``                  in   scan shift enable, opens every clock gate
``in_*``                     --   ``cmp_in``: valid, ready, data, side
``out_*``                    --   ``cmp_out``: valid, ready, data, side
``fb_valid``, ``fb_data``    in   one feedback word, registered at the pins
``cfg_enable``               in   CONTROL bit 0, sampled in C1
``cfg_ir_refresh``           in   REFRESH bits 15:0, sampled in C4
``cfg_fo_refresh``           in   REFRESH bits 31:16, sampled in C4
``cfg_repeat``               in   REPEAT bits 3:0, sampled in C5
``cfg_ts_repeat``            in   REPEAT bits 7:4, sampled in C3
``inv_*``                    in   one-cycle invalidation request
``cnt_*``                    out  one-cycle event pulses
===========================  ===  ==================================================

``in_ready`` and the stall of the pipeline come from flip-flops. ``out_ready``
reaches only the output queue. The header counters pulse when the first beat
of a header leaves, ``cnt_fb_in`` and ``cnt_fb_refused`` one cycle after the
word arrives.

3 Stages
========

The stages are listed below with the work of each and the arrival time of its
worst path into the next stage's registers, from the synthesis of the whole
compressor at a window depth of 4 (slow corner, RVT, wires estimated from the
area, clock to output of the launching flip-flop included). The budget is
1,050 ps less setup, about 1,020 ps.

=====  ============================================================  =============
Stage  Work                                                          Arrival (ps)
=====  ============================================================  =============
C0     acceptance into the ingress register at the north pins        --
C1     parse of IPv4 or IPv6, UDP and RTP, pass decision; context    815
       matches against C3 to C11; macro read; valid bit read
C2     macro data (240 ps after the edge) and forwarding; static     1,088
       compare; CRC-STATIC; TS and SN deltas; divisor of a reseed
C3     timestamp rules with 16 parallel multiple tests; CRC-3 and    1,118
       CRC-7 continued over the CRC-DYNAMIC octets; RND; window in
       age order; W-LSB of SN and IP-ID offset; divider digits 1, 2
C4     W-LSB of TS_SCALED against every window entry; TS follows     1,066
       SN; pending feedback read and cleared, ACK match and guard;
       state of the older header from its C5; refresh counts
C5     feedback, state update and packet choice                      1,059
C6     static and base row write; assembly of the packet             1,134
C7     CRC-8 over 67 octets; winding-back map for the length         795
C8     CRC-8 wound back and placed                                   752
C9     TS_SCALED bits from the base and relative value; first beat   1,151
       into the output queue (worst path from ``out_ready``)
C10    first output cycle; second beat of a long IR or IR-DYN        773
C11    quotient lands                                                274
C12    window row write                                              --
--     divider stage, two radix-4 digits (C3 to C10)                 1,055
=====  ============================================================  =============

By the synthesis tool's layout estimate, which it optimizes against, the whole
compressor meets 1,050 ps with 30 ps to spare. The area-based figures above
are more pessimistic, several of the adders on these paths were built as
ripple chains because the layout estimate allowed it, and repeated runs move
the figures by up to about 80 ps. The paths above 1,020 ps are the ones that
layout must watch.

4 Slots and forwarding
======================

4.1 Phase and macro slots
-------------------------

The ingress register takes a header whenever it is empty in phase 0, so
``in_ready`` is high every other cycle and falls in the cycle after an
acceptance. A header does its C1 work in the cycle in which it leaves the
ingress register, and it leaves only on an advance from phase 1. Every header
is therefore in its C1 in phase 1 and in C6 and C12 in phase 0. All macro reads are made in C1 and all writes in C6 (static
and base macros) and C12 (window macros), so a read and a write never meet on
one single-port macro (design case 5). With the sink always ready the ingress
register empties in the cycle after the acceptance and the rate is one header
every 2 cycles.

The pipeline holds when the output queue's second entry is full. The macro
returns data only in the cycle after a read, so a header held in C2 reads its
row again in every held cycle. Writes are made only in cycles that advance.

4.2 Forwarding
--------------

A header in C2 takes its context from the macros and from the older headers
of the same context still in flight, matched on the context number in C1. The
header accepted n slots earlier is called dn here; in this header's C2 it sits
in C(2+2n). The sources are listed below.

============  ======  ==========================================================
Older header  Stage   Parts taken
============  ======  ==========================================================
d1            C4      static fields, CRC-STATIC, dynamic fields, last TS,
                      TS_STRIDE, ``ts_left``, RND, its window entry and position
d1            C6      state, count, mode, ``since_ir``, ``since_dyn``, window
                      count, ``state_entries`` and the SN of the last ACK
                      used, taken by the younger header in its C4
d2            C6      static and base rows as written
d1 to d5      C4-C12  their window entries, by ring position
stored        --      rows as read in C1
============  ======  ==========================================================

The matches are decided in C1 against the older headers that are not stale
in that cycle, and they are kept when a matched header turns stale later
(section 8). The last header of the context is the newest matching source,
or the stored row when none is in flight. Its SN, IP-ID offset and TS_SCALED
are taken from the matches directly, apart from the window merge, to keep the
deltas short. The state decided in C5 reaches the next header of the context
two cycles later at its C4, where it replaces the stored state before C5.

4.3 Window ring
---------------

The window is a ring of ``WINDOW_DEPTH`` positions. Each header takes the
position after that of the last header and writes its entry there in C12,
together with the other entry of the same macro row (its partner). The entry
of age a is at the last position less a, modulo the depth. The window count
gives how many of the newest entries are valid. A new flow and a reseed set it
to 0 before the header's own entry is counted, an ACK used in O-mode lowers it
to the age of the oldest matching entry plus one, and every header raises it
by one up to the depth.

The marks of the entries sent in the present state (ROHC engine: protocol
specification, section 6.1) are always the newest entries, so the base row
keeps only their number, ``state_entries``. A header that resets the context,
changes the mode, applies a NACK or STATIC-NACK or brings a dynamic change
sets it to 1, and every other header raises it by one up to the depth. An ACK
moves the state to SO when the age of its oldest matching entry is below
that number.

The partner is taken in C2 from the stored row or from the older header that
pushed it. If that header has not yet written, its entry is taken from its
C12 write while the younger header waits in C4, C6, C8 or C10.

5 Context rows
==============

5.1 Static macros
-----------------

``u_static0`` holds the source address and ``u_static1`` the destination
address, IPv6 octet 0 in bits 127:120 and an IPv4 address in bits 31:0.
``u_static2`` is listed below. The static macros are written when the context
is reset or when one of the fields of ``u_static2`` differs from the context.

=========  =====  ================================================================
Bits       Width  Field
=========  =====  ================================================================
15:0       16     UDP source port
31:16      16     UDP destination port
63:32      32     SSRC
83:64      20     IPv6 flow label (0 for IPv4)
84         1      IPv6
92:85      8      TOS or traffic class
100:93     8      TTL or hop limit
101        1      DF (IPv4)
108:102    7      RTP PT
109        1      RTP P
110        1      RTP X
111        1      UDP checksum nonzero
114:112    3      CRC-STATIC register for CRC-3
121:115    7      CRC-STATIC register for CRC-7
127:122    6      unused, 0
=========  =====  ================================================================

The stored CRC-STATIC continues into CRC-3 and CRC-7 in C3. When the header
changes TOS or TC, TTL or HL, DF, P or X, or resets the context, the value
computed in C2 from its own fields replaces it and is written in C6.

5.2 Base macro
--------------

``u_dyn0`` is listed below. Every header that is neither passed nor stale
writes it in C6.

=========  =====  ================================================================
Bits       Width  Field
=========  =====  ================================================================
31:0       32     last TS
47:32      16     TS_STRIDE (0 none)
51:48      4      ``ts_left`` after this header
53:52      2      state: 0 IR, 1 FO, 2 SO
54         1      O-mode
58:55      4      count toward REPEAT bits 3:0
74:59      16     ``since_ir``
90:75      16     ``since_dyn``
94:91      4      window count, 0 to ``WINDOW_DEPTH``
97:95      3      ring position of the last header's entry
98         1      RND
102:99     4      ``state_entries``, entries sent in the present state
118:103    16     SN of the last ACK used
127:119    9      unused, 0
=========  =====  ================================================================

Last SN and last IP-ID are those of the entry at the ring position.

5.3 Window macros
-----------------

Window macro ``u_dyn(m+1)`` holds ring positions 2m in bits 63:0 and 2m+1 in
bits 127:64. An entry is listed below.

=========  =====  ================================================================
Bits       Width  Field
=========  =====  ================================================================
15:0       16     SN
47:16      32     TS_SCALED
63:48      16     IP-ID offset (IP-ID minus SN)
=========  =====  ================================================================

The depth sets the macros and widths as listed below. The position field of
the base row has 3 bits and the window count 4 bits at every depth. With an
odd depth the upper half of the last window row is unused.

=======  =============  ==============  =============  ================
Depth    Window macros  Dynamic macros  Total macros   Window entries
=======  =============  ==============  =============  ================
2        1              2               5              2
3, 4     2              3               6              3, 4
5, 6     3              4               7              5, 6
7, 8     4              5               8              7, 8
=======  =============  ==============  =============  ================

The window macros after ``u_dyn1`` sit in generate blocks, so their instances
are ``g_dyn2.u_dyn2``, ``g_dyn3.u_dyn3`` and ``g_dyn4.u_dyn4`` where the depth
has them.

6 Timestamp seeds
=================

6.1 Rules in C3
---------------

The timestamp rules of the protocol specification depend only on the header's
own TS and SN and on the last header's TS, SN, TS_STRIDE, TS_SCALED and
``ts_left``, never on feedback or state. They are therefore decided in C3, and
the next header of the context takes the result at its C2. The test
dTS = m x TS_STRIDE for m from 0 to 15 runs as 16 parallel equality tests of
dTS against a carry-save sum of the shifted strides, without a carry chain. A
TS below the last TS never takes rule 2.

6.2 Divider
-----------

A reseed divides the header's TS by the final stride. The divisor is chosen in
C2 from dTS (when dSN is 1 and dTS is 1 to 65535) or the last stride, so the
division starts in C3 whatever the rule turns out to be. The divider is a
radix-4 restoring array of 16 digits, two per stage, in eight stages from C3 to
C10, and it takes a new division in every cycle that advances. Its quotient
lands in C11 and is written with the window row in C12. The remainder is not
kept, because the compressor holds no TS_OFFSET.

6.3 Base and relative value
---------------------------

Every header carries TS_SCALED as a base and a relative value. A reseed
starts an epoch with relative value 0 and an unknown base named by its tag (a
3-bit acceptance count, unique among the headers in flight). Rule 2 adds m to
the relative value and keeps the base. A header taking its last value from
the stored window uses that entry as its base. Rules 1 and 5 set base and
relative value to 0.

All valid window entries of a header belong to its epoch, because a reseed
empties the window. W-LSB and the test of TS following SN therefore use
relative values only: entries of older headers in flight carry theirs, stored
entries and the entry written in C12 are brought to the header's base in C3.
The quotient is needed only for the TS bits of a compressed header, which are
put in place in C9, and for the window entry written in C12.

A header waiting for a quotient takes it from the reseeding header's C11 when
it is itself in an odd stage (C9) and from its C12 write in an even stage (C2,
C4, C6 and C8). Compressed packets always carry scaled TS bits, and
``ts_left`` keeps at least the reseeding header itself an IR or IR-DYN, so
the first header that needs the quotient's bits is at least one header
younger. It is in C9 when the quotient lands, so the TS bits are always known
in time (design case 3).

7 Pending feedback
==================

A word on ``fb_in`` is registered at the pins and merged in the next cycle
into the entry of its context. Refused words change nothing. The fields of an
entry are listed below.

======  =====  ======================================================================
Field   Width  Content
======  =====  ======================================================================
kind    2      0 none, 1 ACK, 2 NACK, 3 STATIC-NACK; a word keeps the more severe
width   2      SN width of the last ACK with SN, 3 when there is none
SN      16     SN bits of that ACK, right-aligned
mode    2      last nonzero mode request
======  =====  ======================================================================

The table has 256 entries in 16 groups of 16, each group on its own clock
gate. The header in C4 reads its context's entry and clears it in the cycle
that it advances. A word merged into the same entry in that cycle is kept for
the next header. The read entry, and the match of the ACK's SN bits against
every window position, enter C5, where the feedback is applied after the
forwarded state, in the order of the protocol specification. The guard of an
ACK (ROHC engine: protocol specification, section 10.1) and its SN completed
from the last SN are formed in C4 against the forwarded SN of the last ACK
used, so C5 takes them from registers.

8 Invalidation and reset
========================

An invalidation clears the valid bits of the context, or of all contexts, at
the end of its cycle. A header that has read its context (in C2 or later, or
in C1 in that cycle) is marked stale. It writes no row and sets no valid bit,
but it is classified and leaves as if the invalidation had come after it.
Every header that reads its context later, including one accepted in the
invalidation cycle or still waiting in the ingress register, finds the
context invalid and resets it. With nothing held this is every header
accepted from the invalidation cycle on.

A stale header stays a forwarding source for the younger headers that read
the context before the same invalidation, and is no source for a header that
reads it afterwards, because the matches are taken in C1 (section 4.2). Every
header that leaves the compressor must decode at a decompressor that has
received all older headers. The output of a stale header stands, so such a
decompressor has taken its update, and a younger stale header must be
compressed against it too. For example, header A of a flow in SO carries
TTL 63 after a run of TTL 64 and leaves as IR-DYN, and header B, accepted two
cycles later, carries TTL 64 again. The invalidation lands while A is in C3
and B in C1. Compared with the stored row, B would find no change and leave
as UO-0, which the decompressor rebuilds with A's TTL of 63, so B would fail
its CRC. With A's row forwarded, B finds the TTL changed and leaves as IR-DYN,
as it would without the invalidation.

A reset empties the pipeline and the output queue, clears the valid bits and
the pending feedback, and holds ``in_ready`` and ``out_valid`` low from the
cycle it asserts. The macros are not cleared.

9 Output queue
==============

The output queue has two entries of 544 bits. The head is the port register
on ``cmp_out``. The second entry takes the beat that the pipeline sends in the
cycle in which the head stops, and the pipeline holds while it is full. A long
IR or IR-DYN sends its second beat from C10 in the cycle after the first.
The header counters pulse when the first or only beat of a header leaves.

10 Synthesis
============

A synthesis of ``rohc_cmp`` alone with the slow RVT libraries at 1,050 ps, the
interface budgets at the ports and the macros as black boxes of their timing
view gave the figures below. Every flip-flop of the library has an inverted
output only, and the flip-flops kept in their own polarity (as equivalence
checking needs) cost about 15,000 inverters of these counts.

=======  ========  ==========  ===========  =====================================
Depth    Cells     Flip-flops  Area (um2)   Layout estimate at 1,050 ps
=======  ========  ==========  ===========  =====================================
2        52,183    14,796      15,014       met, 8 ps to spare
4        55,884    15,102      16,816       met, 30 ps to spare
8        61,874    15,714      20,359       met, 17 ps to spare
=======  ========  ==========  ===========  =====================================

The pending-feedback table takes about 15,500 cells of these (5,632
flip-flops with their hold multiplexers and the 256-way read), the divider
about 4,400 and the output queue about 3,400.
