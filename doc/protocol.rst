.. ============================================================================
.. protocol.rst : ROHC packet formats and context rules of rohc_top
.. ============================================================================

===================================
ROHC engine: protocol specification
===================================

1 Design
========

``rohc_top`` implements the RTP profile (profile 0x0001) of RFC 3095 for one
IPv4 or IPv6 header followed by UDP and RTP, in U-mode and O-mode. R-mode, list
compression and the timer-based timestamp are not implemented. Where RFC 3095
leaves a choice, this chapter fixes the simplest deterministic rule, so that the
RTL, the reference model and the testbench agree bit for bit. Every rule below
is evaluated once per header, in order of acceptance, and a header sees the
complete effect of every older header of its context. A feedback word acts on
the first header of its context that reads the pending entry after the word
was written. With the pipeline empty, as in the test vectors, that is the next
header of the context offered. Pipeline timing changes no other result.

All multi-octet fields are in network byte order. Bit 7 is the most
significant bit of an octet and is drawn first in the layouts. Arithmetic on
SN, IP-ID and offsets is modulo 2^16, on TS and TS_SCALED modulo 2^32.

2 Headers compressed
====================

The compressor compresses a header only when every condition of the list below
holds. Otherwise the header passes as "not compressed" (type 7): one output beat
with a byte count of 0, replaced length 0, extension 0, O-mode 0 and state 0,
and no context is read or changed.

1. CONTROL bit 0 is set.
2. The byte count (``cmp_in_side[29:23]``) is at least 40 for IPv4 or 60 for
   IPv6.
3. IPv4: version 4, IHL 5, reserved flag 0, MF 0, fragment offset 0,
   protocol 17, and UDP length equal to total length minus 20.
4. IPv6: version 6, next header 17, and UDP length equal to the payload length.
5. RTP: version 2 and CC 0.

Options, extension headers, fragments, CSRC lists and inconsistent lengths
therefore never reach a context. The header checksums are not checked.

3 Context identifier
====================

The CID comes from ``cmp_in_side[22:9]`` and is written as in RFC 3095,
section 5.2.3. The two forms are listed below.

=======  ====================================================================
Form     Coding
=======  ====================================================================
small    CID 0: no octet. CID 1 to 15: Add-CID octet ``1110 cccc`` placed
         before the first octet of the packet. Bits 22:13 are ignored.
large    SDVL after the first octet of the packet: one octet ``0ccccccc`` for
         CID 0 to 127, two octets ``10cccccc cccccccc`` for CID 128 to 16383.
=======  ====================================================================

The decompressor takes the context number from ``dcp_in_side[7:0]``. It skips
one Add-CID octet (any value ``1110xxxx``) on a small-CID bearer and one or two
SDVL octets on a large-CID bearer. It does not compare the CID with the context
number. A first octet ``11110xxx`` (feedback) makes the header malformed.

4 Packet formats
================

4.1 Packet layout
-----------------

Every packet that the engine emits or accepts is built from the parts below,
in this order (RFC 3095, section 5.7).

==========================  ==================================================
Part                        Present when
==========================  ==================================================
Add-CID octet               small CID 1 to 15
first octet of base header  always
CID octets                  large CID
rest of base header         always
extension                   UOR-2 or UO-1-ID with X = 1
IP-ID, 2 octets             IPv4 context with RND = 1 (compressed types only)
UDP checksum, 2 octets      the context's UDP checksum is nonzero (compressed
                            types only)
==========================  ==================================================

The IR and IR-DYN packets end with their chains and carry no trailing IP-ID or
checksum. A context is of class B when its IP header is IPv4 with RND = 0, and
of class A otherwise (IPv6, or IPv4 with RND = 1).

4.2 Base headers
----------------

The base headers are listed below. ``T`` is 0 for the ``-ID`` formats and 1
for the ``-TS`` formats. In UOR-2 of class A the 6 TS bits are the 5 bits of
the first octet followed by the most significant bit of the second.

==========  =====  ==========================================================
Format      Class  Octets (bit 7 first)
==========  =====  ==========================================================
IR          both   ``1111110 1`` , profile 0x01 , CRC-8 , static chain ,
                   dynamic chain
IR-DYN      both   ``11111000`` , profile 0x01 , CRC-8 , dynamic chain
UO-0        both   ``0 SN(4) CRC(3)``
UO-1        A      ``10 TS(6)`` , ``M SN(4) CRC(3)``
UO-1-ID     B      ``10 0 IPID(5)`` , ``X SN(4) CRC(3)``
UO-1-TS     B      ``10 1 TS(5)`` , ``M SN(4) CRC(3)``
UOR-2       A      ``110 TS(5)`` , ``TS(1) M SN(6)`` , ``X CRC(7)``
UOR-2-ID    B      ``110 IPID(5)`` , ``0 M SN(6)`` , ``X CRC(7)``
UOR-2-TS    B      ``110 TS(5)`` , ``1 M SN(6)`` , ``X CRC(7)``
==========  =====  ==========================================================

The CID octets of a large-CID bearer follow the first octet in every format.
UO-0 and UO-1-ID carry no marker bit, so they imply M = 0 (RFC 3095, section
5.7). The sideband type codes are IR 0, IR-DYN 1, the UOR-2 family 2, the UO-1
family 3 and UO-0 4.

4.3 Extensions
--------------

Extensions 0 to 2 are accepted and never emitted. Their fields are listed below
(RFC 3095, section 5.7.5).

=========  ==================================================================
Extension  Octets
=========  ==================================================================
0          ``00 SN(3) +T(3)``
1          ``01 SN(3) +T(3)`` , ``-T(8)``
2          ``10 SN(3) +T(3)`` , ``+T(8)`` , ``-T(8)``
=========  ==================================================================

In a ``-ID`` packet (T = 0) +T is IP-ID and -T is TS. In every other packet +T
is TS and -T is IP-ID. IP-ID bits in a class-A context are ignored.

Extension 3 starts with the flag octet ``11 S R-TS Tsc I ip rtp``. The fields
that follow, in order, are listed below.

=================  ===========================  ==============================
Field              Size                         Present when
=================  ===========================  ==============================
inner IP flags     ``TOS TTL DF PR IPX NBO      ip = 1
                   RND ip2``
SN                 8 bits                       S = 1
TS                 SDVL, 1 to 4 octets          R-TS = 1
TOS or TC          1 octet                      ip = 1 and TOS = 1
TTL or HL          1 octet                      ip = 1 and TTL = 1
IP-ID              2 octets                     I = 1
RTP flags          ``Mode(2) R-PT M R-X CSRC    rtp = 1
                   TSS TIS``
PT                 ``R-P PT(7)``                rtp = 1 and R-PT = 1
TS_STRIDE          SDVL                         rtp = 1 and TSS = 1
TIME_STRIDE        SDVL, ignored                rtp = 1 and TIS = 1
=================  ===========================  ==============================

The decompressor treats PR, IPX, ip2 or CSRC set to 1, TSS = 1 together with
Tsc = 1, and a Mode of 0 or 3 as malformed. DF, NBO and RND replace the
context's values (they are reserved and ignored for IPv6), and the new RND
already decides whether the trailing IP-ID of section 4.1 is present. The TS
field carries 7, 14, 21 or 29 bits for 1, 2, 3 or 4 octets (RFC 3095, section
4.5.6). With Tsc = 0 every TS bit of
the packet, base header and extension, is an unscaled TS bit.

The compressor emits extension 3 only after UOR-2, UOR-2-ID or UOR-2-TS, with
ip = 0, rtp = 0, Tsc = 1 and I = 0. S and R-TS are set by section 8.4, and the
TS field has the fewest octets that give the bits needed.

4.4 Bit concatenation
---------------------

Bits of one field from the base header are the more significant and bits from
the extension the less significant. For example SN(6) of UOR-2 and the 8 SN bits
of extension 3 give 14 SN bits. The ext-3 IP-ID is taken as 16 more bits of the
IP-ID offset, so with I = 1 the offset equals that field. This is the reading
chosen for a field whose meaning RFC 3095 leaves open, and the compressor never
relies on it.

5 Chains and CRCs
=================

5.1 Chains
----------

The compressor always sends RX = 1 in the RTP dynamic part, with TSS = 1 when
TS_STRIDE is nonzero, TIS = 0 and the context's mode. The chains are listed
below (RFC 3095, section 5.7.7).

==============  ==============================================================
Chain part      Octets
==============  ==============================================================
IPv4 static     ``0100 0000`` , protocol , source (4) , destination (4)
IPv6 static     ``0110`` flow label (20 bits over 3 octets) , next header ,
                source (16) , destination (16)
UDP static      source port (2) , destination port (2)
RTP static      SSRC (4)
IPv4 dynamic    TOS , TTL , identification (2) , ``DF RND NBO 00000`` ,
                0x00 (empty extension header list)
IPv6 dynamic    traffic class , hop limit , 0x00 (empty extension header list)
UDP dynamic     checksum (2)
RTP dynamic     ``10 P RX CC(4)`` , ``M PT(7)`` , SN (2) , TS (4) , 0x00
                (empty CSRC list) , ``000 X Mode(2) TIS TSS`` when RX = 1 ,
                TS_STRIDE in SDVL when TSS = 1 , TIME_STRIDE when TIS = 1
==============  ==============================================================

The compressor sends NBO = 1 and never byte-swaps the IP-ID. Mode is 1 for
U-mode and 2 for O-mode. TS_STRIDE is 1 to 65535, so its SDVL takes 1 to 3
octets. An IPv4 IR is therefore 39 to 42 octets plus the CID octets, and an
IPv6 IR 62 to 65 plus the CID octets (67 at most). The decompressor accepts
RX = 0 (X = 0, TS_STRIDE 0, mode unchanged) and TIS = 1, and treats a nonzero
list octet, a profile other than 0x01, a Mode of 0 or 3, or TS_STRIDE above
65535 as malformed. A first octet 0xFC (IR with D = 0) is an unknown type (7),
and it is not counted.

An IR or IR-DYN longer than 64 octets leaves ``cmp_out`` in two beats: octets 0
to 63, then the rest. Both beats carry the same sideband apart from the byte
count and the beat marks. On ``dcp_in`` the second beat holds octets 64 onwards
of the packet. The decompressor uses only the octets up to the end of the
header and ignores the rest of the beat.

5.2 CRC polynomials
-------------------

The three CRCs of RFC 3095, section 5.9.1 are listed below. Each starts with
every register bit at 1, takes each octet least significant bit first and has
no final inversion. In the usual catalogue notation they are CRC-3/ROHC,
CRC-7/ROHC and CRC-8/ROHC.

======  ====================================  ==========  ====  ============
CRC     Polynomial                            Reflected   Init  "123456789"
======  ====================================  ==========  ====  ============
CRC-3   1 + x + x^3                           0x6         0x7   0x6
CRC-7   1 + x + x^2 + x^3 + x^6 + x^7         0x79        0x7F  0x53
CRC-8   1 + x + x^2 + x^8                     0xE0        0xFF  0xD0
======  ====================================  ==========  ====  ============

One octet ``b`` updates a register ``c`` of width ``w`` as eight steps of
``c = (c >> 1) ^ (poly if (c ^ b) bit 0 else 0)`` with ``b`` shifted right each
step.

5.3 CRC coverage
----------------

CRC-8 of IR and IR-DYN covers every octet of the packet from its first octet
(the Add-CID octet when present) to the last octet of the dynamic chain, with
the CRC octet taken as 0.

CRC-3 (UO-0, UO-1 family) and CRC-7 (UOR-2 family) cover the original
uncompressed header: first the CRC-STATIC octets, then the CRC-DYNAMIC octets,
each group in header order (RFC 3095, section 5.9.2). The octet offsets are
listed below.

========  ==============================================  ====================
Header    CRC-STATIC octets                               CRC-DYNAMIC octets
========  ==============================================  ====================
IPv4      0-1 (version, IHL, TOS), 6-9 (flags, fragment   2-5 (total length,
          offset, TTL, protocol), 12-19 (addresses)       identification),
                                                          10-11 (checksum)
IPv6      0-3 (version, traffic class, flow label),       4-5 (payload length)
          6-39 (next header, hop limit, addresses)
UDP       0-3 (ports)                                     4-7 (length,
                                                          checksum)
RTP       0 (V, P, X, CC), 8-11 (SSRC)                    1-7 (M, PT, SN, TS)
========  ==============================================  ====================

So the CRC input is IP static, UDP static, RTP static, IP dynamic, UDP dynamic,
RTP dynamic: 23 + 17 octets for IPv4 and 47 + 13 for IPv6. The stored
CRC-STATIC is the register after the static octets, kept for each polynomial.
It changes with TOS or TC, TTL or HL, DF, P and X. PT is a CRC-DYNAMIC field
(octet 1 of RTP), so a PT change needs no new CRC-STATIC, but no compressed
format emitted here carries PT, so it still causes IR-DYN (section 8.3).

6 W-LSB encoding
================

6.1 Window
----------

Each compressor context keeps a window of up to ``WINDOW_DEPTH`` entries
(planned 4). An entry holds SN (16 bits), TS_SCALED (32 bits) and IP-ID offset
(16 bits), where the offset is IP-ID minus SN, and a mark that the header was
sent in the present state. The window is updated by the rules below.

1. After every header sent (IR and IR-DYN included), the header's entry is
   pushed with its mark set. When the window is full the oldest entry is
   dropped.
2. A new flow (section 8.1) and a TS reseed (section 7) empty the window
   before the header's own entry is pushed.
3. An ACK used in O-mode (section 10.1) removes every entry older than the
   oldest entry whose SN matches the acknowledged SN bits. Where two entries
   carry that SN the ACK does not tell which one arrived, so both are kept.
   With no match nothing is removed.
4. A mode change, a STATIC-NACK and a NACK (section 10.1) and a dynamic
   change (section 8.3) clear the marks of the entries in the window.

6.2 Interpretation interval and p
---------------------------------

A value v is decodable from its k least significant bits against reference r
when v lies in ``[r - p, r - p + 2^k - 1]`` (RFC 3095, section 4.5.1). The p
of each field is listed below.

===========  =====  ==========================================  ============
Field        Width  p                                           RFC 3095
===========  =====  ==========================================  ============
SN           16     1 for k <= 4, 2^(k-5) - 1 for k >= 5         4.5.1, 5.7
TS or        32     2^(k-2) - 1 for k >= 2, 0 for k < 2          4.5.3
TS_SCALED
IP-ID        16     0                                           4.5.5
offset
===========  =====  ==========================================  ============

6.3 Bit-string selection
------------------------

For each window entry the compressor forms the forward distance
``d = (v - r) mod 2^N``. When ``d >= 2^(N-1)`` (v precedes the entry) the
entry needs k = N. Otherwise k is found with the bit-string form of the LSB
selection function ``k = ceil(b + lg x - lg y)`` for ``p = a*2^(k-b) - c``,
``x = d - c + 1`` and ``y = 2^b - a``. Let ``e`` be the position of the leading
one of the value named. The results are listed below.

==========  ==================  ===========================================
Field       Condition           k
==========  ==================  ===========================================
SN          d <= 14             e(d+2), plus 1 when d+2 is not a power of 2
SN          d >= 15             larger of 5 and e(d) + 1, plus 1 when the
                                four bits below the leading one are all 1 and
                                any lower bit is 1
TS_SCALED   d = 0               0
TS_SCALED   d >= 1              e(d) + 1, plus 1 when the bit below the
                                leading one is 1 and any lower bit is 1
offset      any                 bit length of d (0 for d = 0)
==========  ==================  ===========================================

Each row gives the least k that places v in the interval for that entry, and
every larger k also does (the self-test checks this against the interval
definition). The field's k is the largest k over the valid entries. An empty
window gives k = N. The thresholds that follow are, for SN, d <= 2^k - 2 for
k <= 4 and d <= 31*2^(k-5) for k >= 5, and for TS_SCALED d <= 3*2^(k-2).

6.4 Fields carried without bits
-------------------------------

A format without TS bits implies ``TS_SCALED = r.TS_SCALED + (SN - r.SN)``
for the decompressor's reference r. The compressor may omit TS bits only when
this holds for every valid entry (``TS follows SN``). IP-ID offset bits may be
omitted when the offset k is 0.

6.5 Decoding
------------

The decompressor decodes k received bits ``m`` of an N-bit field against
reference r as ``w = r - p`` and ``v = w + ((m - w) mod 2^k)``, taken modulo
2^N. For k >= N the value is ``m mod 2^N``.

7 Timestamp scaling
===================

TS_SCALED is TS div TS_STRIDE and TS_OFFSET is TS mod TS_STRIDE (RFC 3095,
section 4.5.3). TS_STRIDE is 0 (none) or 1 to 65535.

7.1 Compressor
--------------

The compressor keeps TS_STRIDE, the last TS, the last TS_SCALED and a count of
unscaled repetitions still owed (``ts_left``). It keeps no TS_OFFSET. For each
header with last values ``L`` (TS) and ``Q`` (TS_SCALED), ``dTS = TS - L`` and
``dSN = SN - last SN``, the first matching rule below applies.

1. New flow: TS_STRIDE = 0, TS_SCALED = 0, no reseed.
2. TS_STRIDE nonzero, ``dTS = m * TS_STRIDE`` for some m from 0 to 15, and
   TS not below L (TS did not wrap past 2^32): TS_SCALED = Q + m.
3. ``dSN = 1`` and ``1 <= dTS <= 65535``: TS_STRIDE becomes dTS (a stride
   change), then reseed.
4. TS_STRIDE nonzero: reseed with the same stride.
5. Otherwise TS_SCALED = 0 and nothing else changes.

A reseed sets TS_SCALED = TS div TS_STRIDE (the divider's quotient), empties
the window, and sets ``ts_left`` to REPEAT bits 7:4 (1 when they are 0). While
``ts_left`` is nonzero or TS_STRIDE is 0 every header is IR or IR-DYN, which
carry the full TS, and each header sent decrements ``ts_left``. Compressed
packets always carry scaled TS bits (Tsc = 1). Note that a silence gap with
``dSN = 1`` is taken by rule 3 as a stride change and the next header changes
the stride back, which costs one more reseed and is accepted for the
simplicity of the rule.

7.2 Decompressor
----------------

The decompressor's reference holds SN, the full TS, TS_SCALED and the IP-ID
offset. The context holds TS_STRIDE and TS_OFFSET. TS is rebuilt by the first
matching rule below.

1. IR or IR-DYN: TS is the full value of the chain. TS_STRIDE is taken from the
   chain (0 with RX = 0 or TSS = 0).
2. No TS bits: ``TS = r.TS + (SN - r.SN) * TS_STRIDE`` and ``TS_SCALED =
   r.TS_SCALED + (SN - r.SN)``. This needs no division, so a header that
   follows the only received full-TS header directly decodes correctly (design
   case 4).
3. TS bits with Tsc = 0 (extension 3) or with TS_STRIDE 0: the bits are
   unscaled and decode against ``r.TS`` with the TS p (design case 2: r.TS =
   1,000,000, 13 bits of value 876 give 1,000,300).
4. Otherwise the bits decode against ``r.TS_SCALED`` and
   ``TS = TS_SCALED * TS_STRIDE + TS_OFFSET``.

After a header that passes rule 1 or 3, or that brings a new TS_STRIDE in
extension 3, TS_SCALED = TS div TS_STRIDE and
TS_OFFSET = TS mod TS_STRIDE (both 0 when TS_STRIDE is 0). Only the completed
TS is divided. The decompressor needs one correctly received full or unscaled
TS before scaled bits. The compressor repeats it ``ts_left`` times (3 by
default), so up to REPEAT[7:4] - 1 consecutive losses are survived.

8 Compressor
============

8.1 Context state
-----------------

A compressor context is valid or invalid. A header on an invalid context, a
header with ``cmp_in_side`` bit 30 (new flow), and a header whose static chain
(IP version, addresses, protocol or next header, flow label, ports, SSRC)
differs from the context reset the context before it is classified: state IR,
U-mode, count 0, window empty, TS_STRIDE 0, ``ts_left`` 0, refresh counters 0,
RND 0, pending feedback discarded and the SN of the last ACK used set to the
header's SN. INVALIDATE marks contexts invalid.

The context also keeps state (IR, FO or SO), mode (U or O), the optimistic
count, ``since_ir`` and ``since_dyn`` (headers since the last IR, and since the
last IR or IR-DYN, saturating at 65535), the last SN, TS, TS_SCALED and IP-ID,
the SN of the last ACK used (section 10.1) and the dynamic fields of section
8.3.

8.2 RND
-------

After the first header of a flow, RND is 1 when ``(IP-ID - last IP-ID) mod
2^16`` is 1024 or more, and 0 otherwise. The first header of a flow has RND 0.
For IPv6 RND is not used and the context is of class A.

8.3 Classification
------------------

Each header is classified by the ordered steps below. ``R`` is REPEAT bits 3:0
(1 when they are 0).

1. Reset the context when section 8.1 requires it.
2. Apply the pending feedback (section 10.1) unless the context was reset.
3. Run the timestamp rules of section 7.1.
4. A dynamic change is a difference from the context in any of: TOS or TC, TTL
   or HL, DF, RND, PT, RTP P, RTP X, UDP checksum zero or nonzero, and
   TS_STRIDE. On a dynamic change the state becomes FO if it was SO, and the
   count becomes 0.
5. Choose the packet by the first matching rule:

   a. ``cmp_in_side`` bit 31 (refresh): IR.
   b. State IR: IR.
   c. U-mode, REFRESH[15:0] nonzero and ``since_ir + 1 >= REFRESH[15:0]``: IR.
   d. State FO: IR-DYN.
   e. ``ts_left`` nonzero or TS_STRIDE 0: IR-DYN.
   f. U-mode, REFRESH[31:16] nonzero and ``since_dyn + 1 >= REFRESH[31:16]``:
      IR-DYN.
   g. The compressed packet of section 8.4.

6. Update the context. The window entry is pushed (section 6.1). In state IR
   or FO the count increases by 1 in both modes, and when it reaches R the
   state becomes SO and the count 0. ``ts_left`` decreases when nonzero.
   ``since_ir`` becomes 0 after IR and increases otherwise; ``since_dyn``
   becomes 0 after IR or IR-DYN and increases otherwise. The last values and
   the dynamic fields are replaced by the header's own.

The refresh bit leaves the state and the count unchanged apart from step 6.

8.4 Compressed packet choice
----------------------------

The inputs are ``ksn``, ``kts`` and ``kid`` from section 6.3, ``follow`` (TS
follows SN, section 6.4) and the header's M bit. ``kid`` is 0 in class A. The
first matching rule of the context's class is used.

==  =====  ===========================================  =========================
No  Class  Condition                                    Packet
==  =====  ===========================================  =========================
1   A      ksn <= 4, follow, M = 0                      UO-0
2   A      ksn <= 4, kts <= 6                           UO-1
3   A      ksn <= 6, kts <= 6                           UOR-2
4   A      ksn <= 14                                    UOR-2 + ext 3
5   B      ksn <= 4, follow, kid = 0, M = 0             UO-0
6   B      ksn <= 4, follow, kid <= 5, M = 0            UO-1-ID (X = 0)
7   B      ksn <= 4, kts <= 5, kid = 0                  UO-1-TS
8   B      ksn <= 6, follow, kid <= 5                   UOR-2-ID
9   B      ksn <= 6, kts <= 5, kid = 0                  UOR-2-TS
10  B      ksn <= 14, kid = 0                           UOR-2-TS + ext 3
11  B      ksn <= 14, kid <= 5, follow or kts <= 29     UOR-2-ID + ext 3
12  both   none of the above                            IR-DYN
==  =====  ===========================================  =========================

In extension 3, S = 1 when ``ksn > 6`` and R-TS = 1 when the TS bits of the
base header are fewer than ``kts`` (UOR-2-ID has none, so R-TS = 1 there unless
``follow``). The TS field then has the fewest octets n with base bits plus
7, 14, 21 or 29 at least ``kts``. In UOR-2 + ext 3 the 35 available bits always
suffice for k up to 32. Every field carries the least significant bits of SN,
TS_SCALED or the offset, split as in section 4.4. An IR-DYN chosen here leaves
the state unchanged.

9 Decompressor
==============

9.1 States
----------

A decompressor context is in NC, SC or FC (RFC 3095, section 5.3.2), with a
count of consecutive failures. The simplest choice of the k-out-of-n rules is
made: k = n = 3 for both transitions. The transitions are listed below. A
failure is a header whose every candidate fails its CRC.

=====  =====================================  ===================================
State  Header                                 Result
=====  =====================================  ===================================
any    IR passing CRC-8                       FC, failures 0
NC     any other type                         dropped, status 2
SC     IR-DYN or UOR-2 family passing         FC, failures 0
SC     UO-0 or UO-1 family                    dropped, status 2
SC     failure                                3rd consecutive: NC, failures 0
FC     any type passing                       FC, failures 0
FC     failure                                3rd consecutive: SC, failures 0
=====  =====================================  ===================================

A new context and one named by INVALIDATE are in NC with U-mode. The mode of a
context becomes the Mode field of every IR or IR-DYN with RX = 1 and of every
extension 3 with rtp = 1 that passes.

9.2 Candidates
--------------

A compressed header is decoded by up to three candidates, tried in the order
below, and the first whose CRC matches is taken (RFC 3095, sections 5.3.2.2.4
and 5.3.2.2.5).

1. Against the reference.
2. SN wraparound: the SN of candidate 1 plus 2^k, where k is the number of SN
   bits received, with TS (when inferred) and IP-ID recomputed from that SN
   against the reference.
3. Against the previous reference.

The rebuilt header of a candidate takes M from the packet (0 when absent, and
the M of extension 3 when rtp = 1), the IP-ID as offset plus SN (byte-swapped
when NBO = 0, or the trailing 2 octets when RND = 1), TS by section 7.2 and the
UDP checksum from the packet (0 when the context's checksum is 0). Extension-3
fields replace the context's values for that candidate. IR and IR-DYN have one
candidate, checked with CRC-8.

9.3 Reference update
--------------------

On success with candidate 1 or 2 the previous reference takes the old reference
and the reference takes the decoded header. On success with candidate 3 only the
reference is replaced, so the reference that failed is discarded. IR and IR-DYN
set both. The context's dynamic fields, TS_STRIDE and TS_OFFSET are updated
from the passing header only.

The presence of the trailing UDP checksum changes only with an IR or IR-DYN.
A compressed header that carries 0x0000 leaves it present.

9.4 Header rebuild
------------------

With ``P`` the payload length, equal to the packet length of
``dcp_in_side[31:18]`` minus the compressed header length, the lengths are set
as below. The IPv4 header checksum is then computed over the rebuilt IPv4
header. A result of 40 (IPv4) or 60 (IPv6) octets leaves on ``dcp_out``.

=====================  =========
Field                  Value
=====================  =========
IPv4 total length      40 + P
IPv6 payload length    20 + P
UDP length             20 + P
=====================  =========

The fixed fields are IPv4 version 4, IHL 5, MF 0, fragment offset 0, IPv6
version 6, and RTP version 2 with CC 0.

9.5 Status
----------

Every received header gives one ``dcp_out`` beat. Its compressed header length
is given for status 0 and 1 and is 0 otherwise. The status codes are 0
rebuilt, 1 CRC failure, 2 no valid context, 3 malformed (unknown type, fewer
valid octets than the header needs, or a field of section 4.3 or 5.1 that is
not accepted) and 4 decompressor disabled (CONTROL bit 1 clear, type 7, length
0, no context change). The repair field is 1 or 2 when candidate 2 or 3 passed.

10 Feedback
===========

10.1 Compressor
---------------

A word on ``fb_in`` with acknowledgement 3, mode 3 or bits 31:30 nonzero is
refused. Any other word is accepted and merged into the context's pending entry
as follows: the acknowledgement kind keeps the most severe (STATIC-NACK, then
NACK, then ACK), an ACK with SN replaces the stored SN bits and width, and a
nonzero mode replaces the stored mode. The entry is applied and cleared by the
next header of the context, in the order below.

1. A mode request that changes the mode sets the mode, the state FO (if SO)
   and the count 0. The ACK part of that word is ignored.
2. STATIC-NACK sets state IR and count 0.
3. NACK sets state FO (if SO) and count 0.
4. An ACK in O-mode with k SN bits (8, 12 or 16) is used only while
   ``(last SN - SN of the last ACK used) mod 2^16`` is below 2^k, so that
   its bits name exactly one header, and is ignored otherwise. A used ACK
   trims the window (section 6.1), and the newest SN up to the last SN that
   ends in its bits, ``last SN - ((last SN - bits) mod 2^k)``, becomes the
   SN of the last ACK used. When the entry that it matches (section 6.1,
   rule 3) is marked as sent in the present state, the ACK also sets state
   SO and count 0. Any other ACK leaves the state and count unchanged, an
   ACK without SN is ignored, and an ACK in U-mode has no effect.

In O-mode the REFRESH intervals do not apply.

10.2 Decompressor
-----------------

The decompressor emits at most one word for each header, as listed below. SN
bits are the 16-bit SN (width code 2) unless stated.

=======  ======================================  ===============================
Mode     Event                                   Word
=======  ======================================  ===============================
U        IR, IR-DYN or UOR-2 family passes, and  ACK, mode 2 (O-mode), SN of
         CONTROL bit 2 is set                    the header
O        IR, IR-DYN or UOR-2 family passes       ACK, mode 0, SN of the header
O        failure in FC                           NACK, SN of the reference
O        failure in SC or NC, or a header        STATIC-NACK, width 3, SN 0
         dropped with status 2
U        failure in FC, and CONTROL bit 2 is     NACK, SN of the reference
         set
U        failure in SC or NC, or a header        STATIC-NACK, width 3, SN 0
         dropped with status 2, and CONTROL
         bit 2 is set
=======  ======================================  ===============================

Between two passing headers a context sends a NACK at most once and a
STATIC-NACK at most once, and no NACK after a STATIC-NACK. A new context and
one named by INVALIDATE have sent neither. A failure counts in NC only for
its feedback, not for the state. A word offered with the FIFO full is dropped
and not marked sent, so the next failure sends it again. The test vectors
keep ``fb_out`` always ready, so no word is dropped in them.

11 Counters
===========

Each event below gives one pulse on the counter output named.

=====================  ======================================================
Output                 Event
=====================  ======================================================
``cnt_ir`` (cmp)       an IR leaves ``cmp_out`` (once for two beats)
``cnt_irdyn`` (cmp)    an IR-DYN leaves ``cmp_out``
``cnt_uor2`` (cmp)     a UOR-2 family packet leaves ``cmp_out``
``cnt_uo1`` (cmp)      a UO-1 family packet leaves ``cmp_out``
``cnt_uo0`` (cmp)      a UO-0 leaves ``cmp_out``
``cnt_pass``           a type-7 beat leaves ``cmp_out``
``cnt_fb_in``          a word is accepted on ``fb_in``
``cnt_fb_refused``     a word is refused on ``fb_in``
``cnt_ir`` (dcp) to    a header of that type is parsed on ``dcp_in``, whatever
``cnt_uo0`` (dcp)      its verdict
``cnt_crc_fail``       candidate 1 (or the CRC-8 of IR and IR-DYN) fails
``cnt_repair_wrap``    candidate 2 passes
``cnt_repair_prev``    candidate 3 passes
``cnt_dropped``        a ``dcp_out`` beat carries a status other than 0
``cnt_fb_dropped``     a feedback word is offered with the FIFO full
=====================  ======================================================

12 Notes on the design cases
============================

PT is a CRC-DYNAMIC field (section 5.3), not CRC-STATIC as the design cases
assume. Its change is still handled by IR-DYN. The header that starts a TS
reseed is always IR or IR-DYN (section 7.1), so its own W-LSB sizing never
waits for the quotient, but the next header of the context needs the quotient
in the window entry. The cases of a changed RND, a TS delivered as LSBs with
Tsc = 0, and lost unscaled repetitions are covered by sections 7.2 and 9, and
each has a directed vector in ``dcp_errors``.
