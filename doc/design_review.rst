.. ============================================================================
.. design_review.rst : architecture review findings and their fixes
.. ============================================================================

=============================
ROHC engine: design review
=============================

1 Findings
==========

The architecture was reviewed against the requirements by working concrete
cases through it. Findings R1 to R14 came from the first review of the plan,
R2a from writing the protocol specification, cases 1 to 5 from a second
review, and cases 6 to 11 from a review of the decompressor specification
after release 1.0, made from the requirements and the specifications alone,
of the redo of a repair's seed, the valid-bit gate of the awaited-seed mark,
the refusal of reserved Mode values and the offset shift. Each row gives the failing case, its severity, the fix as built with
the section of the design specification that holds it, its status, and the
runs that cover it. A status of "changed" means that the fix as built differs
from the fix first planned.

The runs named are the bench runs of the verification plan, section 2, which
all pass on the RTL, the Murphi models of its section 4, and the layout runs.
Layout figures are from run 2 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 9 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - Nothing formed TS_SCALED as TS div TS_STRIDE. A first IR with TS
       305,419,896 and stride 160 gives TS_SCALED 1,908,874, which adding m
       strides never reaches, and after a silence of 50 strides the scaled
       chain is lost.
     - serious
     - One pipelined divider in each direction seeds TS_SCALED, with m from 0
       to 15 between seeds. The planned divider of at most 4 cycles cannot be
       built at this clock, so the compressor's has 8 stages (C3 to C10) and
       the decompressor's 6 (6.5, 9.2).
     - fixed, changed
     - ts; compressor pipeline model
   * - R2
     - CRC-STATIC covers TOS and TTL but was rewritten only on IR, so a change
       of either failed every later CRC until the next IR. The plan's example,
       a PT change from 96 to 101, does not hold (R2a).
     - serious
     - The stored CRC-STATIC and its fields are rewritten when TOS, TTL, DF,
       RTP P or RTP X changes, and forwarded (6.2, 7, and protocol
       specification, section 5.3).
     - fixed
     - static_change
   * - R2a
     - PT is a CRC-DYNAMIC field (RFC 3095, section 5.9.2), not CRC-STATIC as
       the plan assumed, so R2 holds for TOS and TTL only.
     - minor
     - PT enters the CRC with the dynamic octets. A PT change is a dynamic
       change and is sent as IR-DYN, because no compressed format here carries
       PT (protocol specification, sections 5.3 and 12).
     - fixed
     - static_change (PT changes in mid-flow, both directions)
   * - R3
     - The IPv4 header checksum, a CRC-DYNAMIC field, was built after the
       verdict, so IPv4 UO-0 headers failed 7 times in 8.
     - serious
     - The checksum sum is formed in D4 from the selected row, and each
       candidate's checksum enters its CRC in D5 before the verdict (6.4, and
       ROHC engine: decompressor, section 3).
     - fixed
     - vectors (IPv4 cases with random IP-ID offsets)
   * - R4
     - D1 parsed fields whose position depends on RND and IP version, which
       arrive only with the context.
     - serious
     - D2 extracts the fields of every layout, D3 prepares the layouts from
       the row and from the older header's changes, and D4 selects (6.4).
     - fixed
     - static_change
   * - R5
     - An IPv6 IR with a large CID, RX and TS_STRIDE is 67 bytes and does not
       fit one 512-bit beat.
     - serious
     - A second beat for IR and IR-DYN over 64 bytes, marked in the sideband,
       inside the 2-cycle slot (interface specification, sections 3 and 4).
     - fixed
     - long_ir
   * - R6
     - Feedback applied in C2 was overwritten in C5 by the forwarded state of
       an older header, so back-to-back headers lost every NACK and mode
       request.
     - serious
     - The entry is read and cleared in C4 and applied in C5 after forwarding.
       A word merged in the cycle of the clear stays pending (6.3).
     - fixed
     - loopback, errors; compressor pipeline model
   * - R7
     - An AXI reset cleared the CID form and the enables and stopped live
       traffic. One global CID form could not serve small- and large-CID
       bearers together.
     - serious
     - The configuration is on ``clk`` and resets with the core only. The CID
       form travels in the sideband with each header (interface
       specification, sections 2 and 8).
     - fixed
     - resets, vectors
   * - R8
     - The compressor's base row needed at least 133 bits, making 12 macros at
       depth 4.
     - serious
     - No TS_OFFSET in the compressor, and the CRC-STATIC fields sit with the
       stored CRC in the static row (7).
     - fixed
     - synthesis of run 2 (5 macros in each direction at depth 2)
   * - R9
     - One macro row with 12 um channels filled the 257 um south edge and did
       not fit 12 or 13 macros.
     - serious
     - At depth 2 the compressor's macros are placed from the west core edge
       and the decompressor's from the east core edge, in facing pairs with
       8 um channels, leaving 92.75 um of cell rows between the groups for
       the AXI pins. Nets escape over the macros on M5 and M7, and the
       downlink pins sit above the row (8.2, 8.3).
     - fixed, changed
     - run 2 floorplan; global route (18 tiles over by one track); detailed
       route (no violations)
   * - R10
     - A hand-built trunk over about 290 gated branches was not balanced by the
       tree builder (84 ps of skew with 72 gates).
     - serious
     - The tree builder makes the whole tree with a root rule and SLVT
       buffers, gates are coarse, and port registers are not gated (10).
     - fixed
     - run 2 clock tree and clock report (295.4 ps insertion, 27.8 ps skew at
       SS)
   * - R11
     - Forwarding carried only the reference, so a header behind an IR or a
       stride change read a stale static row or stride.
     - minor
     - Whole updated rows are forwarded (6.2).
     - fixed
     - static_change (two IRs back to back, then UO-1)
   * - R12
     - An asynchronous assertion needs a flop that has no scan form, and a port
       could accept a transfer as reset began.
     - minor
     - Synchronous assertion and release through two flops, ports closed from
       the cycle the internal reset asserts (4, and interface specification,
       section 8).
     - fixed
     - resets; scan shift check (run 1); four-state reset check (RTL)
   * - R13
     - 7,500 um2 of cells is too little for about 13,400 flops and the
       arithmetic.
     - minor
     - The cells take 18,664 um2 with their scan twins, and the core is
       308.34 x 204.12 um at 52% utilization (8.1).
     - fixed, changed
     - synthesis and floorplan of run 2
   * - R14
     - An ECO with margin only in RTL depth would spend a fifth of its 5% touch
       budget on one 512-bit stage left near zero slack.
     - minor
     - The base repairs setup with 35 ps of margin and is signed off at
       1085 ps (9.4, 13).
     - fixed in the base, ECO not run
     - run 2 final timing (+44.9 ps setup at SS); ECO touch count not run
   * - 1
     - Context 7 is IPv4 with RND 0. The peer sets RND 1 and only its last
       repetition A arrives, accepted in cycle 0, followed by a UO-0 B in
       cycle 2. B selects its layout before A's verdict exists and fails its
       CRC. An IR that changes the IP version and a TTL change under the IPv4
       checksum fail the same way.
     - serious
     - The layout is prepared twice in D3, from the row and from A's parsed
       changes, and D4 selects with A's verdict (6.4, and ROHC engine:
       decompressor, section 10).
     - fixed
     - static_change; decompressor pipeline model at a limit of 14
   * - 2
     - Last TS 1,000,000, stride 160. A UOR-2 with extension 3 and Tsc 0
       carries TS 1,000,300 as 13 unscaled bits (value 876). Dividing 876
       gives 5 rem 76 where 6251 rem 140 is right.
     - serious
     - Unscaled TS bits are decoded against TS_REF for each candidate, the CRC
       covers the decoded TS, and only the completed TS is divided (6.5).
     - fixed
     - ts
   * - 3
     - The compressor's stride leaves the macro in C2, so a 4-cycle division is
       ready in cycle 6, after the row was written, and the next header finds
       no seed, forever. A stride changed in C5 from 160 to 320 at TS 32000
       leaves TS_SCALED 200 instead of 100.
     - serious
     - The stride is settled in C3 and reaches the next header in C2, so the
       divisor is final. The quotient lands in C11 and is written with the
       window row in C12, the row is forwarded until then, and the reseeding
       header is sent as IR or IR-DYN (6.5, and ROHC engine: compressor,
       section 6).
     - fixed
     - ts; compressor pipeline model
   * - 4
     - Three headers carry a full TS and then a UO-0 follows. The first two
       are lost. A is accepted in cycle 0 and the UO-0 B in cycle 2. A's seed
       is ready in cycle 6 but B decodes in cycle 5 and fails.
     - serious
     - TS_REF is kept and a header without TS bits takes TS_REF plus its SN
       delta times the stride, so B needs no seed. A header with scaled TS
       bits waits before D4 while an older header of its context awaits a
       seed (6.5, 6.6).
     - fixed; latency over 12 in the model, a miss
     - ts, vectors (dcp_errors case); decompressor pipeline model (fails on
       latency, 14 cycles)
   * - 5
     - Headers of different contexts accepted in cycles 0, 2 and 4. The first
       writes in D5 (cycle 5) while the third reads in D1 (cycle 5) on the
       same single-port macro. A read and a write four cycles apart always
       share a phase.
     - serious
     - Every write is an odd number of advances after the read (C6 and C12
       after C1, D7 and D9 after D2), and headers enter stage 1 in one slot
       phase only (6.1).
     - fixed
     - workload, vectors; compressor pipeline model, decompressor pipeline
       model at a limit of 14
   * - 6
     - Stride 160, reference SN 1000 at TS 4,294,967,140. An IR-DYN with SN
       1001 and TS 4 is one SN and, modulo 2^32, one stride on, and the
       wrap guard passes, so as written it continues the row and takes
       TS_SCALED 26,843,545 instead of 0. The UO-1 behind it fails.
     - serious as written
     - The TS step of the continuation test is taken in 33 bits, so a TS that
       wrapped below the reference's never continues it; the text now says
       so (ROHC engine: decompressor, section 7).
     - not a fault of the RTL; text corrected
     - errors (contexts 230 and 231), which fail on a copy of the RTL with a
       32-bit step
   * - 7
     - A class-A UO-1 whose payload reads as extension 3 with Mode 0 under
       class B, and an IR-DYN whose other IP version would put a reserved
       Mode in the RX octet, would be refused if the mark were one D2 flag.
     - serious as written
     - The extension and each IP version's chain are marked apart in D2, and
       each D3 layout takes the marks its class and version read (section
       6).
     - not a fault of the RTL; text corrected
     - errors (contexts 186 to 190 and 255), which fail on three altered
       copies of the RTL
   * - 8
     - A repair by the previous reference that takes its verdict while its
       reference still awaits a seed drops the offset shift, so the result
       depends on the spacing of the input.
     - minor
     - The divider returns its remainder with each quotient. The repaired
       row awaits it and the merge adds it to the shift, or D5 adds it when
       the merge falls in the verdict's cycle (section 4.2).
     - fixed
     - errors (contexts 74 and 75, which fail on the RTL before the fix);
       the bench's remainder check
   * - 9
     - The cycle of the redo for a header held in D5 after its grant was not
       defined, so a late or repeated redo would take the first division's
       quotient or spend grant slots.
     - minor
     - The redo flip-flop is set only in the cycle of the D5 grant, a grant
       clears the request, and the reset clears the flip-flop (section 7).
     - fixed in the text; the RTL already does so
     - errors (contexts 233 to 236, a dcp_out stall at 12 offsets); the
       bench's redo check with a single-grant rule
   * - 10
     - A repair by the previous reference of a header without TS bits and
       without a new stride must keep TS_SCALED_PREV plus the SN distance
       and TS_OFFSET (protocol specification, sections 7.2 and 9.3), where
       a redo would divide again.
     - remark
     - Such a header divides only when its reference has neither a valid
       nor an awaited seed, which an in-order channel does not leave, so it
       takes TS_SCALED_PREV plus the distance with the offset shift.
     - not reached in order
     - errors (context 237, across 2^32)
   * - 11
     - The offset shift is cut to the 24 bits of the SN-distance field, so
       after a new stride a repaired reference can need more.
     - remark
     - Bits 123 to 92 of the row hold a 32-bit shift while no TS_SCALED is
       awaited (section 4.2). The shift with the divider's remainder alone
       met the clock in its trial layout (run 21, +34.4 ps).
     - fixed; the RTL with it is not yet laid out
     - errors (contexts 70 and 71); stress (previous_stride)
