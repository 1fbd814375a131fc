.. ============================================================================
.. decompressor.rst : decompressor pipeline, context rows and verdict
.. ============================================================================

=====================================
ROHC engine: decompressor
=====================================

1 Design
========

``rohc_dcp`` decompresses one ROHC header every 2 cycles on ``dcp_in`` and
returns one result beat on ``dcp_out`` for every header it accepts, dropped
headers included. It implements the decompressor of the protocol specification
bit for bit. The header moves through stages D0 to D9 as one pipeline that
either advances or holds as a whole. A one-bit slot phase toggles on every
advance. The advance enable and the phase are flip-flops, so every hold is
decided one cycle ahead.

A header takes two advances to be parsed (D1 and D2) while it stays in the
ingress register at the pins, reads its context in D2, decodes in D4, takes
its verdict in D5 and leaves on ``dcp_out`` from D6. A static row that the
header changed is written in D7, and its dynamic row in D9. The first output
cycle comes 7 cycles after the acceptance cycle when nothing holds.

The stage banks that only load on an advance run on coarse clock gates
(``rohc_clock_gate``, test enable ``scan_en``), as do the D1 result, the
second egress entry and each divider stage. The D5 seed register loads only
when a header enters D5, and the D6 bank also in the cycle of a grant in D5
(section 7). The port registers at the pins, the valid flags, the kill marks,
the seed requests and the dynamic rows, which also change while the pipeline
holds, stay on ``clk``.

The context lives in three static and two dynamic ``fakeram_256x128`` macros,
each behind ``rohc_sram_256x128`` (instances ``u_static0`` to ``u_static2``,
``u_dyn0`` and ``u_dyn1``). The 256 context valid bits are flip-flops.

2 Ports
=======

``rohc_dcp`` has the ports fixed by the internal contract, listed below. The
data, sideband and feedback formats are those of the interface specification.

====================  ===  ======================================================
Port                  Dir  Function
====================  ===  ======================================================
``clk``, ``rst``      in   core clock, synchronous active-high reset
``scan_en``           in   scan shift enable, test enable of the clock gates
``in_*``              --   ``dcp_in``: valid, ready (flip-flop), data, side
``out_*``             --   ``dcp_out``: valid, ready, data, side (flip-flops)
``fb_valid``          out  push into the feedback FIFO, with ``fb_data``
``fb_ready``          in   FIFO not full
``cfg_enable``        in   CONTROL bit 1, sampled in D2
``cfg_request_o``     in   CONTROL bit 2, sampled in D5
``inv_*``             in   one-cycle invalidation request
``cnt_*``             out  one-cycle event pulses, registered
====================  ===  ======================================================

3 Stages
========

The stages are listed below with the phase in which a header holds each of
them when nothing holds, and the arrival time of the latest path into the
stage's registers. The times come from a synthesis of ``rohc_dcp`` alone at
the slow corner with the RVT and LVT libraries, a clock of 1,050 ps with 30 ps
of uncertainty, the flow's register and cell settings and medium effort. They
count from the launching edge, with ideal clocks and wire loads by fan-out,
before the buffering that the synthesis tool leaves to layout. The paths into
D3 start at the macro clock.

=====  =====  =============================================================  ===========
Stage  Phase  Work                                                           Depth (ps)
=====  =====  =============================================================  ===========
D0     --     ingress register at the east pins; waits for phase 1           --
D1     1      CID skip, packet type, extension-3 positions of the TS and     1,053
              the RTP flags, ends of both dynamic chains
D2     0      fields of every layout, read from windows at the D1            1,126
              positions; extension and trailing octets; IPv6 IR tail from
              the second beat; CRC-8 sums over octets 0 to 55 and 0 to 31;
              macro read; valid bit read; context matches with headers
              that will be in D5, D7 and D9; IR and IR-DYN seed request
D3     1      macro data (read again while the pipeline holds) and           1,024
              forwarding; layouts A and B (design case 1); IR static
              image; CRC-8 of the second-beat tail; seed grant for IR and
              IR-DYN
D4     0      layout select by a registered flag; LSB decoding against       1,145
              the reference and the previous reference, the SN
              wraparound sharing the first decoder; IP-ID per SN half; TS
              product reduced to four carry-save rows; CRC bases; IPv4
              checksum sum; chain continuity check; seed request for
              unscaled or inferred TS; small-step distance; CRC-8 end
D5     1      TS from five carry-save rows; IPv4 checksum and CRC-3 or       1,097
              CRC-7 of each candidate, the TS octets entering through a
              carry select; small-step compare; verdict; context update,
              also loaded into the row of a younger header of the context;
              feedback decision; own seed merge
D6     0      header rebuild; the beat enters the egress buffer on the       --
              advance; feedback word offered to the FIFO; redo of a
              division whose first candidate lost (section 7)
D7     1      static macro write when the header changed the static row      --
D8     0      dynamic row in flight                                          --
D9     1      dynamic macro write and valid bit write                        --
=====  =====  =============================================================  ===========

The times are those of the RTL before the class-based hold and the small step
of section 7; that synthesis was not repeated, and the layout's reports give
the present paths (integration notes, section 8). The divider runs beside
the pipeline in six stages of 2, 3, 3, 3, 3 and 2 radix-4 digits. Its latest path arrives at 1,138 ps, the merge of a seed into
the rows of D6 to D9 at 1,004 ps, and the path through the holds into
``in_ready`` at 996 ps.

With the tool's estimate of layout and buffering, the latest path misses the
1,050 ps clock by 6 ps at medium effort, by 69 ps and meets it with 2 ps to
spare with two other seeds, and meets it with 1 ps to spare at high effort.
The latest paths are the D4 decoding into the TS rows and the D5 verdict into
the rows of D4 and D6.

4 Context rows
==============

4.1 Static row
--------------

``u_static0`` holds the source address and ``u_static1`` the destination
address, each in bits 127:0 with the first address octet in bits 127:120 for
IPv6 and in bits 31:24 for IPv4. ``u_static2`` holds the fields below. The
static macros are written only by an IR that passes and by a header that
passes with a new TOS, TTL, DF, PT, RTP P or RTP X.

=======  ======================================
Bits     Field
=======  ======================================
15:0     UDP source port
31:16    UDP destination port
63:32    SSRC
83:64    IPv6 flow label
91:84    protocol or next header
99:92    TOS or traffic class
107:100  TTL or hop limit
114:108  RTP payload type
115      RTP P
116      RTP X
117      IP version: 0 IPv4, 1 IPv6
118      IPv4 DF
127:119  0
=======  ======================================

4.2 Dynamic row
---------------

``u_dyn0`` holds the reference (bits 63:0) and the previous reference (bits
127:64). Each reference is laid out as below.

=======  ======================================
Bits     Field
=======  ======================================
15:0     SN
47:16    TS_SCALED
63:48    IP-ID offset (IP-ID minus SN)
=======  ======================================

``u_dyn1`` holds the fields below. Bits 127:125 are used only while the row
is in flight, and bits 123:92 hold the offset shift except while a TS_SCALED
is awaited or while the row is exact (section 7.1). They are written with the
row, but a row is written only after its seed is in, so a row that the
engine wrote never has bit 127 set. A row never written holds whatever the
macro powered up with, so bits 127 and 124 read from the macros count only
while the context's valid bit is set (section 9).

=======  ================================================================
Bits     Field
=======  ================================================================
31:0     TS of the reference (the last full TS)
63:32    TS of the previous reference
79:64    TS_STRIDE
80       TS_SCALED of the reference is valid
81       TS_SCALED of the previous reference is valid
82       RND
83       NBO
84       UDP checksum present
86:85    state: 0 NC, 1 SC, 2 FC
88:87    consecutive failures
89       O-mode
91:90    feedback already in the FIFO: 0 none, 1 NACK, 2 STATIC-NACK
107:92   offset shift bits 15:0; TS_OFFSET while the row is exact; 0 while a
         TS_SCALED is awaited
117:108  offset shift bits 25:16; 0 while the row is exact or a TS_SCALED
         is awaited
120:118  offset shift bits 28:26; while a TS_SCALED is awaited, the tag
         of the older division that the previous reference awaits
121      offset shift bit 29; while a TS_SCALED is awaited, the
         previous reference awaits the older division of bits 120:118
122      offset shift bit 30; while a TS_SCALED is awaited, a TS of the
         row has passed 2^32 since the divided TS
123      offset shift bit 31 (sign); while a TS_SCALED is awaited, the
         previous reference awaits it as well
124      with bit 127 clear and bit 80 set: the row is exact (section 7.1);
         in flight with bit 127 set: tag bit 0 of the awaited division
126:125  in flight: tag bits 2:1 of the awaited division
127      in flight: a division is awaited, for the reference's TS_SCALED
         while bit 80 is clear, for the context's TS_OFFSET while it is set
=======  ================================================================

The row keeps the offset shift, the context's TS_OFFSET less the one that the
reference's TS and TS_SCALED imply (``TS_REF - TS_SCALED_REF x TS_STRIDE``).
An exact row has a shift of zero and keeps the context's TS_OFFSET in its
place, for the small step of section 7.1. A header with scaled bits computes
``TS = TS_REF + (TS_SCALED - TS_SCALED_REF) x TS_STRIDE + shift``, which
equals ``TS_SCALED x TS_STRIDE + TS_OFFSET`` modulo 2^32. The previous
reference keeps its own TS, which no longer gives the context's TS_OFFSET
once a header with unscaled TS bits has moved it, so scaled bits decoded
against it add to
``TS_REF - (TS_SCALED_REF - TS_SCALED_PREV) x TS_STRIDE + shift``. D4 adds
the shift to the correction rows of scaled bits for both references, so the
product trees keep their inputs.

A header whose TS_SCALED comes from the divider takes TS_SCALED and TS_OFFSET
from one TS, so its shift is zero, as is the shift after scaled bits. A
header without TS bits that stays on its reference carries the shift on. A
header without TS bits that the previous reference repairs makes that
reference's TS the new reference, while the context's TS_OFFSET stays
(protocol specification, section 9.3). D5 forms its shift in 32 bits from
the registered row, as the current reference's implied TS_OFFSET plus the
old shift, less the previous reference's implied TS_OFFSET.

While a reference's TS_SCALED is awaited, its TS_SCALED field holds the SN
distance that the quotient is to be added to. A header without TS bits that
inherits the wait adds its own SN distance, and the reference that it
replaces keeps its distance as the previous reference, which then awaits the
same seed (bit 123). A repair by a previous reference that waits inherits
the wait from it, and an IR or IR-DYN that continues a waiting reference
sets both references to wait. The merge writes the quotient plus the
distance into each waiting reference and clears the shift. The reference
becomes exact with the remainder as TS_OFFSET, unless the row is marked as
having passed 2^32 (bit 122).

A repair by a previous reference that does not wait, while the reference's
TS_SCALED is awaited, needs the context's TS_OFFSET, which is then the
remainder of that division, because a row that waits keeps
``TS_REF = dividend + SN distance x TS_STRIDE``. The divider returns its
remainder, and the result queue carries it beside each quotient. The
repaired row keeps the previous reference's part of the shift and awaits the
remainder with bits 127 and 80 set, and the merge adds the remainder to the
shift. A repair whose verdict falls in the cycle of the merge adds it in D5.
Headers without TS bits carry such a wait on, and a header with scaled bits
is held for it as for any seed (section 7).

A header with unscaled TS bits owns a division and may pass while its
reference's TS_SCALED is still awaited. The reference that it replaces, or
the previous reference that a repair by candidate 3 keeps, then becomes a
previous reference that waits for the older division (bit 121, with its tag
in bits 120:118), and its TS_SCALED field keeps its SN distance. The older
result always reaches the queue head first, and the merge adds its quotient
to that distance. A UO-0 that the previous reference repaired while both
divisions were awaited would need the older quotient and the newer
remainder, so such a UO-0 is held (section 7), and a row never awaits two
values for one reference. An IR or IR-DYN sets both references and clears
the mark.

5 Macro slots and forwarding
============================

Headers enter D1 only on an advance into phase 1, so every read (D2) falls in
phase 0 and every write (D7 for the static macros, D9 for the dynamic ones)
in phase 1. A read and a write never meet on a macro (design case 5), and the
static and dynamic macros are written by different headers in one cycle. The
macro returns data only in the cycle after a read, so a header held in D3
reads its row again in every held cycle. No write happens while the pipeline
holds, so it reads the same row.

A header reads its row at the end of D2. The older headers of its context
are then in D4, D6 and D8, and in D5, D7 and D9 when it is in D3. The rows
that D3 uses are selected as listed below, with the context matches computed
in D2 and registered.

===========================  ==============================================
Row part                     Source in D3
===========================  ==============================================
dynamic row and valid flag   D7, else D9, else macro and valid bit
static row                   D7 when that header changed it, else macro
===========================  ==============================================

The header in D5 is still taking its verdict. When it has the same context,
its update is loaded into the D4 row of the younger header on the advance
out of D5, and its changed static row is taken in D4 from D6 by a
registered flag. D4 therefore decodes from registers. A NACK level raised in
D6 and a seed merged while the header is in D4 are added to the row that it
carries on. Every header carries the row it used, updated or not, so a
dropped or disabled header forwards the context unchanged.

The loop from the reference used in D4 to the update at the end of D5 closes
in two cycles. The choice between layouts A and B, which depends on the
verdict of the header in D5, is also registered on that advance.

6 Verdict
=========

D5 decides each header by the first matching rule below.

1. CONTROL bit 1 clear when the header was in D2: status 4, type 7, no change.
2. Malformed: status 3 (unknown type, a field refused by the protocol
   specification such as a Mode of 0 or 3, a second beat missing, fewer valid
   octets than the header, or a packet length below the header length).
3. IR: CRC-8 over the packet decides.
4. Context in NC (or its valid bit clear): status 2.
5. Context in SC and a UO-0 or UO-1: status 2.
6. IR-DYN: CRC-8 decides.
7. Otherwise the candidates are tried in the order reference, SN wraparound,
   previous reference, and the first whose CRC-3 or CRC-7 matches wins.

Only an unknown type and the CID framing are judged ahead of rules 4 and 5.
Without a context the layout of a compressed header or an IR-DYN is unknown,
so such a header with a refused field gives status 2 in NC, and a UO-0 or
UO-1 gives status 2 in SC. Every refused field is found in D2, where the
extension and the IPv4 and IPv6 readings of the chain are marked apart. Each
layout of D3 takes the marks that its class and IP version read (an extension
counts only where the class has one), D4 selects the flag with the layout,
and it reaches D5 as one registered flag.

A failure (status 1) counts in SC and FC; the third in a row moves FC to SC and
SC to NC. A pass sets FC and clears the count and the sent-feedback level.
Candidates 1 and 2 move the reference to the previous reference; candidate 3
replaces the reference only; IR and IR-DYN set both. A candidate whose
scaled TS bits meet an invalid seed never matches.

The CRC of a candidate is the CRC-STATIC of the final static fields continued
over the dynamic octets. CRC-STATIC is computed in D4 for every header from the
row as forwarded and the header's own changes, so it is never stale and is not
stored. The octets that differ between candidates (identification, IPv4
checksum, SN, TS) enter through a separate term from a zero register. Each TS
octet enters as two terms, for its sum without and with the carry from the
octets below, and the carry selects one.

Candidates 1 and 2 share one decoder. The TS product takes the k-bit distance,
and the 2^k term of a negative delta, or of the wraparound, enters as a
correction row of each candidate, so the product of candidate 2 needs no
multiplier of its own. The new TS_SCALED and the SN distance passed on with an
awaited seed are formed for every candidate before the winner is known.

7 Timestamp seeds
=================

A seed is TS_SCALED = TS div TS_STRIDE. A header needs one in these cases:

- IR or IR-DYN with TS_STRIDE: asked for in D2, from the chain (TS and
  TS_STRIDE are both in the packet), granted in D3.
- TS bits with Tsc = 0 or TS_STRIDE 0 (rule 3 of the protocol specification,
  design case 2): TS decoded in D4, granted in D5.
- No TS bits and a reference without a valid or awaited seed, or no TS bits
  with a new TS_STRIDE in extension 3: dividend the inferred TS,
  ``TS_REF + SN distance x TS_STRIDE`` modulo 2^32, divisor the header's
  stride. Dividing TS_REF and adding the SN distance would differ where the
  step passes 2^32.

An IR, IR-DYN or header with unscaled TS bits whose TS lies a small step from
an exact reference takes its TS_SCALED from a compare in D5 instead
(section 7.1). Its division still runs, and its result is dropped.

Grants go to the oldest request, one a cycle. Each division has a 3-bit tag.
Its result enters a queue of four entries six cycles after its grant and can
be taken from the queue head in that cycle by its owner, the oldest header
waiting, in D5 to D9. In that cycle the result is merged into every row in
flight that waits for that tag, with the SN distance that each waiting
reference keeps added, and a row that awaits only the context's TS_OFFSET
adds the remainder to its offset shift (section 4.2). A header that takes
its own result while held in D5 keeps it until it leaves.

A header without TS bits whose reference awaits a seed does not divide: it
inherits the wait, adding its own SN distance (design case 4). An IR or IR-DYN
whose SN and TS equal those of the reference, or are one more and one stride
more, with the stride unchanged, does the same (the TS step is taken in 33
bits, so a TS that wrapped below the reference's is never one stride more): its TS_SCALED is the
reference's plus the SN distance, exactly the quotient, and the result of its
own division is dropped. This holds only on a valid context whose row has not
crossed the TS wrap, so the row must be valid and
``(TS_SCALED_REF + 1) x TS_STRIDE`` must not pass 2^32. A row that UO-0
carried across the wrap keeps a TS_SCALED above TS div TS_STRIDE, and a row
left by INVALIDATE or never written holds arbitrary bits. A row with an
offset shift, or one that awaits only TS_OFFSET, is not continued either,
because a repair by the previous reference left its TS_SCALED counting from
another TS_OFFSET or in an earlier stride. While the row's
seed is awaited its TS_SCALED is not known in D4, so a header that inherits
the wait with a TS below the reference's (past the wrap, or a step back)
marks the row, and a marked row is not continued. Three holds keep the results exact:

- A header that carries scaled TS bits enters D4 only when no older header
  of its context awaits a seed, or the awaited result is at the queue head
  in the next cycle. A header without TS bits (a UO-0, or a UO-1-ID or
  UOR-2-ID of class B without TS bits in its extension) enters D4 only when
  no older header of its context leaves, or holds, a previous reference that
  waits for an older division (section 4.2), or that division's result is at
  the queue head in the next cycle.
- A header that owns a division is not written in D9 before its result is in.
- The egress buffer holds two beats; the pipeline holds when it could
  overflow.

Whether a header carries scaled TS bits, or none, depends on the class of its
context as well as on the packet (protocol specification, section 4.1): in
class A (IPv6 or RND = 1) every UO-1 and UOR-2 has base TS bits, while in
class B a UO-1-ID or UOR-2-ID has none and takes TS bits only from the -T
field of extension 1 or 2 or from extension 3 with R-TS = 1. Extension 3 with
Tsc = 0 makes every TS bit of the packet unscaled. D1 marks each packet for
both classes, and the hold takes the class from the youngest older header of
the context in flight: from the row that it leaves in D6 to D9, or in D4 and
D5 when the class is the same whether that header passes or not (an IR is
never taken there). Without such a header the packet is taken as carrying
both, which costs nothing, because every hold needs an older header of the
context.

A header flagged for a small step counts as giving its seed from its first
cycle in D5, before its verdict. Where the verdict divides after all (the
step out of range, or candidate 3 won), the next header of the context enters
D4 with a row that waits, and it stays in D4, whose row takes each merge,
until the seed is in: the pipeline holds from the cycle after that verdict,
decided from registers.

A division granted in D5 starts before the verdict and takes the first
candidate's TS. Candidate 2 has the same TS only when the TS came in bits.
When candidate 3 wins, or candidate 2 wins on an inferred TS, the header
divides again in the cycle after its verdict (a redo), before any younger
request, and the divider drops the first division one stage in. The result
under the header's tag is therefore TS div TS_STRIDE of the winner's TS, as
the protocol specification, sections 7.2 and 9.3 require, and the row waits
for it like any other seed. The redo takes the winner's TS from the D6 result
register, which also loads in the cycle of the grant in D5 (D6 is empty
then, so a header held in D5 has it too), and the divisor, addend and tag
from the D5 seed register, which loads only when a header enters D5, so it
still holds them when the header has moved to D6. No verdict signal reaches
the divider's operands: the verdict only sets the redo flip-flop, and that
flip-flop selects the dividend of the divider's first stage. The flip-flop is
set only in the cycle of the D5 grant, from that cycle's verdict, and a grant
clears the header's request, so a header held in D5 is granted and redone
once. The reset clears the flip-flop. A redo puts
the quotient at the queue head 7 cycles after the first grant.

The first hold costs cycles only where a header with scaled TS bits follows,
within two headers of its context, a header whose TS_SCALED has to come from
the divider: an IR or IR-DYN that starts a flow, changes the stride or moves
TS by 16 strides or more, a header with unscaled TS bits that moves TS as
far, or a header whose reference lost its seed. A quotient is at the queue
head 6 cycles after its grant, while the next header of the context reaches
D4 3 cycles after a grant in D3 and 1 cycle after a grant in D5. The held
header enters D4 as its seed reaches the queue head (one cycle later behind
a redo), so one header waits at most 7 cycles there or, behind a flagged
step that divides after all, in D4. A header with scaled bits right behind a
small step waits one cycle, because the step is known only in D5. The second hold costs 2 cycles, 3 after a redo, because a header
granted in D5 reaches D9 four cycles later and its quotient comes six cycles
after the grant; a small step keeps its division and so meets it too. A
stream of headers that each own a division, such as UOR-2 or UO-1-ID with
extension 3 and Tsc = 0, therefore takes more than 2 cycles per header even
though none of them is held before D4. The rate run measures first outputs
up to 19 cycles after acceptance, 14 behind small steps, 13 in counterexample
P16, 12 in the seed stream and 9 in streams of unscaled headers behind a
reseed (2.500 cycles per header), the errors run up to 18, and the pipeline
model finds 15 (section 12 and the design specification, section 14). Since
every hold stops the whole pipeline, no legal stream gives a first output
later than 28 cycles after acceptance (design specification, section 6.6).
Repetitions of an IR or IR-DYN that continue the reference, and every header
without TS bits other than those of the repair hold, are never held.

7.1 Small steps
---------------

A header that would take its TS_SCALED from the divider with the stride
unchanged, an IR or IR-DYN or a header with unscaled TS bits, has
TS = TS_REF + d. When the reference is exact and TS_OFFSET + d lies in 0 to
16 strides less one, its TS_SCALED is the reference's plus m, the number of
whole strides in TS_OFFSET + d, and its TS_OFFSET is the rest. The
compressor of this block reseeds with IR or IR-DYN wherever its rule 2 fails
(protocol specification, section 7.1), so a TS moved off the stride grid by
up to 15 strides reaches the decompressor as a small step.

A row is exact when TS_SCALED and TS_OFFSET of its reference are exactly TS
div and mod TS_STRIDE. Its offset shift is then zero, and the row keeps
TS_OFFSET in the seed field in its place, marked by bit 124 (section 4.2).
A row becomes exact when it takes a division's result, its own in D5 or a
merged one, unless its TS passed 2^32 since the divided TS, and after a small
step. It stays exact after scaled bits with k up to 16, an inferred TS or an
IR or IR-DYN that continues it, with the stride unchanged, as long as the
new TS does not pass the reference's the wrong way, which is where TS wraps:
such a step is below 2^32. A repair by the previous reference, a new stride,
unscaled bits that divide and a row without a seed clear it. A row is used
only on a valid context, so a macro row never written since reset is not
taken as exact.

D4 forms d for both layouts from registers, from the decoder's distance for
unscaled bits and from the chain TS for an IR or IR-DYN, and registers it
where it lies in -2^16 to 2^20 - 1, with a flag that the header may take the
step. Unscaled bits over a TS_REF within 2^20 of 2^32 are left to the
divider, where TS_REF + d could wrap. D5 adds TS_OFFSET and compares the sum
with the 16 multiples of the stride at once, in 22 bits beside the CRC
checks: the highest multiple reached below 16 strides gives m and the rest,
and a sum outside 0 to 16 strides less one leaves the header to its
division. The verdict takes TS_SCALED from the compare when the first or
second candidate wins, both of which have the header's TS. The header's
division, granted as before, runs on and its owner drops the result. When
candidate 3 wins, the header keeps its division and redoes it as any other
(section 7).

A header with scaled bits right behind a header that may take a small step
waits one cycle before D4, because the flag is known only from D5. The first
cycle of that header in D5 releases the one behind before the verdict; where
the verdict divides after all (the sum out of range, or candidate 3 won),
the header behind waits in D4 (section 7), which costs no more cycles than
the wait before D4 would have.

7.2 Limits of the seed path
---------------------------

Steps of 16 strides or more, steps back below TS_OFFSET, a wrap past 2^32, a
stride change and the first seed of a flow still divide, and a header with
scaled bits right behind such a header waits for the quotient before D4. A
header with scaled bits decodes them in D4 against the low k bits of the
older header's quotient, and its verdict in D5 needs the TS that they give,
because the CRC covers it. A divider that produces digits by recurrence gives
the most significant digits first, so the low bits that the decoding needs
are the last to be known, and no part of the decoding can start earlier. The
pipeline model meets the limit of 12 cycles only when a quotient is at the
queue head at most 4 cycles after its grant (the 6 of this design give 15 in
the model, which leaves out the small step, the redo and streams of more than
three headers). A late verdict, taken once the quotient is in, cannot hand a
decided row to the next header of its context, because the winning
candidate, the state and the failure count all follow from the CRC, so the
next header is held instead.

The rate run's stream in which unscaled TS bits 16 to 1,000 strides and a part
of a stride on take turns with scaled bits, each pair behind the one before
at full rate, takes 4.850 cycles per header with first outputs up to 19
cycles after acceptance, because each scaled header waits for the division
of the header before it. This is over the figures that the design
specification, section 6.6, gives for every other stream, and it is listed
as a miss of its own.

Three redesigns were built earlier on copies of the RTL of release 1.0 and
measured with the bench, the pipeline model and a synthesis of ``rohc_dcp``
alone as in section 3. Each is a patch with its own record (seed studies
shortdiv, smallstep and reciprocal), and ``make seed-study-NAME`` repeats its
bench figures on that RTL. The small step of section 7.1 follows the second
of them, rebuilt on the present row: the study kept TS_OFFSET in spare bits
of the row, which the offset shift now uses, and let the scaled header
behind a small step enter D4 at once, dropping the seed where candidate 3
won. The figures of the studies are listed below, in cycles per header, with
the latest first output in cycles after acceptance; they were measured with
the bench of that release, which lacks the present streams.

=====================  ========  ===========  ===========  ===========  ===========
Figure                 Release   Shorter      Small step   Reciprocal   Limit
                       1.0       divider                   of stride
=====================  ========  ===========  ===========  ===========  ===========
dcp_errors             2.045     2.034        2.000        2.000        2.000
design cases           2.295     2.246        2.131        2.230        2.000
counterexample P16     2.000     2.050        2.133        2.000        2.000
seed stream            3.806     3.484        2.645        2.968        2.000
latest output, rate    17        15           13           13           12
latest output, errors  18        11           15           15           12
model passes at        15        14 to 18     17 to 18     12           12
                                 by stride    with large
                                              steps
latest new path (ps)   --        1,095 to     within       1,026 to     about 990
                                 1,123        20 ps of     1,145
                                              release 1.0
cells added            --        none         1,000 to     11,100
                                              2,300
=====================  ========  ===========  ===========  ===========  ===========

- Shorter divider. A division skips the quotient digits that the stride
  makes zero, so a seed is at the queue head 5 cycles after its grant for
  strides of 16 to 1023 and 4 from 1024. The SN distance is added at the
  merge, and an inferred TS is granted in D4. A 16-bit stride never leaves
  few enough digits for 3 cycles at three radix-4 digits a stage. At 5
  cycles a stream like the one above still takes 4.5 cycles per header.
- Small step. As in section 7.1, in three versions of the hold.
- Reciprocal of the stride. The dynamic row keeps a 32-bit reciprocal that
  the divider forms with each new stride, and a two-cycle product gives the
  quotient of every seed with an unchanged stride (exact for every TS and
  every stride, checked on 38.7 x 10^9 quotients). A new stride still needs
  a division, and a header with unscaled TS bits decodes its TS late in D4,
  so its product starts in D5 and the next header waits 2 cycles. The
  pipeline model, at most three headers, passes at 12, while the bench's
  longer streams reach 13 and 15. The product's two cycles miss the clock in
  every synthesis draw, and the present row has no 32 bits to spare for it.

Meeting both limits on every stream would need a quotient in one cycle from a
TS known only at the end of D4, which none of the three reaches. The holds
of section 7 stay for large steps, and the rate and latency misses stand
(design specification, section 6.6).

8 Feedback
==========

The decision is made in D5 by the rules of the protocol specification, with
the context's mode after the header. The word is offered to the FIFO once, in
D6. A NACK or STATIC-NACK that the FIFO takes raises the row's sent level to 1
or 2, and no further word of that level or below is offered until a header
passes. Every header that can offer a word writes its row in D9, so a header
refused with status 2 writes the row that it read, with only the level
raised. A header refused with status 3 or 4 writes nothing. A word offered
with the FIFO full is dropped (``cnt_fb_dropped``) and leaves the level as it
was, so the next failure offers it again. Because the level is raised in D6
and added there to the row of the header in D4, a failure in D5 on the header
behind it already sees it.

A context whose valid bit is clear has sent no word, whatever level its row
holds. Such a context is in U-mode, so it sends a NACK or STATIC-NACK only
with CONTROL bit 2 set. The header that offers its first word makes the
context valid in NC with U-mode, level 0 and the seed marked invalid and not
awaited, so that the row keeps the level raised in D6, and an IR is never
taken as a continuation of that row (section 7). This holds for a header
that an invalidation reached in flight as well (section 9).

9 Invalidation and reset
========================

``inv_valid`` clears the valid bits at the end of its cycle and clears the
valid flag of every row in flight of the context (all contexts with
``inv_all``), in every stage from the ingress register to D9. The invalidation
therefore reaches every header of the context whose verdict in D5 comes after
that cycle. Such a header takes its verdict with the flag clear and is dropped
with status 2 (section 6, rule 4), and an IR among them passes on its CRC-8 but
leaves the context invalid. A header whose verdict came in that cycle or
earlier keeps its output, whether it is still in the egress buffer or has left
``out_*``. Every header in flight writes the valid bit clear, and the younger
headers forwarding from it see the context invalid, with two exceptions after
the invalidation cycle: a header that offers its first feedback word (section
8) writes the context valid in NC, and a header reached by the invalidation
that finds such a row and does not pass writes it back valid, so that the
level raised after the invalidation survives every header that was in flight
at it. An IR in flight never revalidates the context, even where it passes on
such a row. An invalidation in the cycle of a D9 write of the same context
wins.

``rst`` empties the pipeline, the divider, the result queue and the egress
buffer, clears all valid bits and holds ``in_ready`` and ``out_valid`` low.
The ready flip-flop is set through the reset, so ``in_ready`` is high in the
first cycle after it, and a header taken then waits one cycle in the ingress
register for phase 1.
The registers of the gated banks are not reset. Their contents are used only
under a valid flag that is.

A reset does not write the macros, which power up with arbitrary rows, and
every header reads its context's row, valid or not. D3 therefore clears the
mark of an awaited seed (bit 127 of ``u_dyn1``) in a row read from the macros
while the context's valid bit is clear. Without that, a refused header on a
context never written carried a mark whose tag no division would bring,
and a header of the UO-1 or UOR-2 family behind it held the whole pipeline
for good (section 7). The continuation test of section 7 is gated by the
valid bit in the same way. Other fields of such a row may start a division
for a refused header, which completes and is dropped.

10 Design cases
===============

The review cases that concern the decompressor are resolved as below.

====  ==========================================================================
Case  Resolution
====  ==========================================================================
1     D3 prepares layouts A (row as forwarded) and B (A with the packet-carried
      RND, IP version, UDP checksum and TS_STRIDE of the header in D5). D4
      takes B when that header is of the same context and passed, by a flag
      registered on the advance. The IPv4 checksum sum and CRC-STATIC are
      computed in D4 from the selected row, so they need no second copy.
2     Bits with Tsc = 0 decode against TS_REF of each candidate in D4; the CRC
      covers the result; only the completed TS is divided.
4     TS_REF is kept in both references; a header without TS bits takes
      TS = TS_REF + (SN - SN_REF) x TS_STRIDE and needs no seed. An IR or
      IR-DYN starts its division in D3, early enough to be written with its
      own row in D9. The rule that a fully received TS is divided before the
      next header's decode holds for every header that needs the quotient
      there only when the TS continues the reference (section 7). Otherwise a
      following header with scaled bits is held, because the division needs
      six cycles.
5     Reads in phase 0 (D2), writes in phase 1 (D7 static, D9 dynamic),
      forwarding from D5, D7 and D9.
====  ==========================================================================

11 Choices where the protocol is silent
=======================================

- The beat accepted right after a first-of-two beat is taken as its second beat.
  A beat marked second that follows no first beat is accepted and dropped
  without a result. A header whose second beat has not arrived when it leaves
  D2 is malformed.
- The CID octets are skipped and not compared with the context number.
- ``cnt_ir`` to ``cnt_uo0`` count every header with a known type while
  CONTROL bit 1 is set, malformed ones included.
- The IR-DYN IP version used for its seed is taken from the packet (an IPv4
  chain has octet 7 of the rest zero, an IPv6 chain never); if the layout
  selects the other version the seed is dropped.

12 Status
=========

The RTL passes every decompressor case of ``tests/cases`` (dcp_errors, long_ir,
o_mode, static_change, ts_seed, u_ipv4, u_ipv6) bit for bit in a scratch
testbench, with random source gaps and sink stalls, together with three
streams of its own: contexts interleaved, the design cases, and IR repetitions
and refreshes followed at once by scaled headers. The bench's rate run, with
the source always valid and the sink always ready, measures the figures
below in sign-off's bench check. Every case takes exactly 2 cycles per header
except the streams that hold a header for a seed or hold the write of a
division's owner (section 7). The streams behind a reseed each use a stride
of 160 after an IR-DYN that moves TS by 12,345.

===============================  ==================  ==============================
Stream                           Cycles per header   Note
===============================  ==================  ==============================
dcp_errors                       2.023               88 headers
design cases                     2.230               61 headers
seed stream                      2.935               31 headers, up to 12 cycles
unscaled stream (UOR-2-TS)       2.500               12 headers, up to 9 cycles
UO-1-ID with unscaled bits       2.500               12 headers, up to 9 cycles,
                                                     with a TS step or a new stride
unscaled bits, then headers      2.500               24 headers, up to 9 cycles
without TS bits
unscaled bits 1 to 50 on, then   2.600               40 headers, up to 14 cycles,
scaled bits                                          with 3 or 4 TS octets
unscaled bits 16 to 1,000        4.850               40 headers, up to 19 cycles,
strides on, then scaled bits                         a miss of its own (section 7.2)
small step repaired by the       2.000               16 headers, up to 14 cycles
previous reference
other cases                      2.000               P16 up to 13 cycles
===============================  ==================  ==============================

The latest first output over the run's 1,225 decompressor headers comes 19
cycles after acceptance, in the stream of large steps, and over the errors
run's 3,458 headers 18 cycles, against the limit of 12. Streams that the bench
does not contain can reach up to 28 cycles, the bound of the design
specification, section 6.6. With ``+seed=8`` the workload run also meets the case and measures 2.001 cycles
per header (two UO-1 held 1 cycle each), while its default seed measures
2.000.

The results of the synthesis of section 3, of the RTL before the class-based
hold and the small step, are listed below.

====================  ==============  =======================================
Figure                Value           Note
====================  ==============  =======================================
cells                 58,032          55,965 at high effort
registers             8,335           12 clock gates
latest path           1,056 ps        1,119 ps on the worst of 3 seeds
====================  ==============  =======================================

The area is about 23,000 cells above the aim of 35,000. The largest parts are
the parse of D2 and the D3 layouts, the two TS decoders and their products,
the divider, the four copies of the static row in D4 to D7, and the dynamic
rows of D6 to D9.
