.. ============================================================================
.. interface.rst : ports, sideband fields and registers of rohc_top
.. ============================================================================

=====================================
ROHC engine: interface specification
=====================================

1 Ports
=======

``rohc_top`` has the ports below. Every port except ``rst_n`` and ``aresetn``
is synchronous to the clock given. A transfer on a valid/ready pair takes place
on a rising edge of its clock at which both ``valid`` and ``ready`` are high.
Byte 0 of a data bus is ``data[7:0]``, byte 1 is ``data[15:8]``, and so on.

============================  ======  =====  ========================================
Port                          Dir     Clock  Function
============================  ======  =====  ========================================
``clk``                       in      --     core clock, 921.6 MHz
``rst_n``                     in      async  core reset, active low
``aclk``                      in      --     AXI4-Lite clock, 460.8 MHz, rising edge
                                             aligned with every other ``clk`` edge
``aresetn``                   in      async  AXI4-Lite reset, active low
``cmp_in_valid``              in      clk    uncompressed header offered
``cmp_in_ready``              out     clk    compressor accepts
``cmp_in_data[511:0]``        in      clk    first 64 bytes of the IP packet
``cmp_in_side[31:0]``         in      clk    sideband, table 2
``cmp_out_valid``             out     clk    compressed header beat offered
``cmp_out_ready``             in      clk    PDCP accepts
``cmp_out_data[511:0]``       out     clk    compressed header, byte 0 first
``cmp_out_side[31:0]``        out     clk    sideband, table 3
``dcp_in_valid``              in      clk    received ROHC packet start offered
``dcp_in_ready``              out     clk    decompressor accepts
``dcp_in_data[511:0]``        in      clk    first 64 bytes of the ROHC packet
``dcp_in_side[31:0]``         in      clk    sideband, table 4
``dcp_out_valid``             out     clk    result offered
``dcp_out_ready``             in      clk    MAC side accepts
``dcp_out_data[511:0]``       out     clk    rebuilt IP/UDP/RTP header
``dcp_out_side[31:0]``        out     clk    sideband, table 5
``fb_in_valid``               in      clk    feedback word for the compressor
``fb_in_ready``               out     clk    high in every cycle outside core reset
``fb_in_data[31:0]``          in      clk    feedback word, table 6
``fb_out_valid``              out     clk    feedback word from the decompressor
``fb_out_ready``              in      clk    PDCP accepts
``fb_out_data[31:0]``         out     clk    feedback word, table 6
``axi_awvalid``               in      aclk   write address valid
``axi_awready``               out     aclk   write address ready
``axi_awaddr[11:0]``          in      aclk   write byte address
``axi_wvalid``                in      aclk   write data valid
``axi_wready``                out     aclk   write data ready
``axi_wdata[31:0]``           in      aclk   write data
``axi_wstrb[3:0]``            in      aclk   byte enables
``axi_bvalid``                out     aclk   write response valid
``axi_bready``                in      aclk   write response ready
``axi_bresp[1:0]``            out     aclk   OKAY (0) or SLVERR (2)
``axi_arvalid``               in      aclk   read address valid
``axi_arready``               out     aclk   read address ready
``axi_araddr[11:0]``          in      aclk   read byte address
``axi_rvalid``                out     aclk   read data valid
``axi_rready``                in      aclk   read data ready
``axi_rdata[31:0]``           out     aclk   read data
``axi_rresp[1:0]``            out     aclk   OKAY (0) or SLVERR (2)
``axi_irq``                   out     aclk   interrupt, active high, level
``scan_en``                   in      --     scan shift enable, 0 in functional mode
``scan_in[15:0]``             in      --     scan chain inputs
``scan_out[15:0]``            out     --     scan chain outputs
============================  ======  =====  ========================================

2 Compressor sideband
=====================

``cmp_in_side`` travels with each header on ``cmp_in`` as listed below.

=======  =========================================================================
Bits     Field
=======  =========================================================================
7:0      context number, 0 to 255
8        CID form of the bearer: 0 small, 1 large
22:9     CID to write into the compressed header (small CID: 0 to 15 in bits 12:9,
         bits 22:13 zero)
29:23    number of valid bytes in ``cmp_in_data``, 1 to 64
30       new flow: the context is reset before this header and an IR is sent
31       refresh: an IR is sent for this header, the context is kept
=======  =========================================================================

3 Compressor output sideband
============================

``cmp_out_side`` travels with each beat on ``cmp_out`` as listed below. Every
accepted header gives one beat, or two for an IR or IR-DYN longer than 64 bytes.

=======  =========================================================================
Bits     Field
=======  =========================================================================
7:0      context number
14:8     number of valid bytes in this beat, 0 to 64 (0 when not compressed)
21:15    length of the uncompressed header that the compressed header replaces
22       first beat of two
23       second beat of two
26:24    packet type: 0 IR, 1 IR-DYN, 2 UOR-2, 3 UO-1, 4 UO-0, 7 not compressed
27       extension present (UOR-2)
28       context is in O-mode
30:29    compressor state after this header: 0 IR, 1 FO, 2 SO
31       CID form, as received
=======  =========================================================================

4 Decompressor sideband
=======================

``dcp_in_side`` travels with each beat on ``dcp_in`` as listed below.

=======  =========================================================================
Bits     Field
=======  =========================================================================
7:0      context number, 0 to 255
8        CID form of the bearer: 0 small, 1 large
15:9     number of valid bytes in this beat, 1 to 64
16       first beat of two
17       second beat of two
31:18    length of the received ROHC packet in bytes, header and payload
=======  =========================================================================

The second beat of a packet must be offered in the cycle after its first beat
is taken, in which ``dcp_in_ready`` is high. A header whose second beat comes
later is malformed (status 3) unless the pipeline held it until the beat
arrived.

5 Decompressor output sideband
==============================

``dcp_out_side`` travels with the single result beat of each received header,
as listed below. A dropped header also gives a beat, with no valid data bytes.

=======  =========================================================================
Bits     Field
=======  =========================================================================
7:0      context number
14:8     number of valid bytes of the rebuilt header (40 for IPv4, 60 for IPv6,
         0 when dropped)
21:15    length of the compressed header, to be stripped from the packet
24:22    packet type received: 0 IR, 1 IR-DYN, 2 UOR-2, 3 UO-1, 4 UO-0, 7 unknown
26:25    repair: 0 none, 1 SN wraparound, 2 previous reference
29:27    status: 0 rebuilt, 1 CRC failure, 2 no valid context, 3 malformed,
         4 decompressor disabled
30       context is in O-mode (not defined for status 4)
31       CID form, as received
=======  =========================================================================

The packet type is not defined for a packet with no octet after its Add-CID
octet, which is malformed (status 3).

6 Feedback word
===============

``fb_in_data`` and ``fb_out_data`` share the format below. The PDCP converts
between these words and FEEDBACK-1 or FEEDBACK-2 elements. A FEEDBACK-1 element
is an ACK with 8 SN bits and no mode.

=======  =========================================================================
Bits     Field
=======  =========================================================================
7:0      context number
23:8     SN bits, right-aligned
25:24    SN width: 0 eight bits, 1 twelve bits, 2 sixteen bits, 3 no SN
27:26    mode: 0 no request, 1 U-mode, 2 O-mode, 3 R-mode
29:28    acknowledgement: 0 ACK, 1 NACK, 2 STATIC-NACK, 3 reserved
31:30    reserved, 0
=======  =========================================================================

A word on ``fb_in`` with a reserved code, a request for R-mode or nonzero bits
31:30 is refused: it changes no context and is counted.

7 Registers
===========

The AXI4-Lite slave decodes a 12-bit byte address. Accesses are 32 bits wide
and word aligned, and ``axi_wstrb`` is honoured on RW and RW1C registers. The
registers are listed below. An address that is not listed answers SLVERR.

=======  ===============  ======  ==================================================
Offset   Name             Access  Fields
=======  ===============  ======  ==================================================
0x000    ID               RO      0x524F4843
0x004    CONTROL          RW      0 compressor enable, 1 decompressor enable,
                                  2 decompressor requests O-mode; reset 0x3
0x008    REFRESH          RW      15:0 IR refresh interval in headers, 31:16
                                  IR-DYN refresh interval, U-mode; reset 0x0100_0200
0x00C    REPEAT           RW      3:0 repetitions before the compressor moves up a
                                  state; 7:4 unscaled TS repetitions; reset 0x33
0x010    INVALIDATE       WO      7:0 context, 8 decompressor (0 compressor), 9 all
                                  contexts of that direction; reads 0
0x014    IRQ_STATUS       RW1C    0 CRC failure, 1 header dropped, 2 feedback out
                                  dropped, 3 feedback in refused
0x018    IRQ_MASK         RW      same bits, 1 enables the source onto axi_irq
0x01C    CONFIG           RO      7:0 window depth, 16:8 contexts per direction
0x100    CMP_IR           RW      IR headers sent
0x104    CMP_IRDYN        RW      IR-DYN headers sent
0x108    CMP_UOR2         RW      UOR-2 headers sent
0x10C    CMP_UO1          RW      UO-1 headers sent
0x110    CMP_UO0          RW      UO-0 headers sent
0x114    CMP_PASS         RW      headers not compressed
0x118    DCP_IR           RW      IR headers received
0x11C    DCP_IRDYN        RW      IR-DYN headers received
0x120    DCP_UOR2         RW      UOR-2 headers received
0x124    DCP_UO1          RW      UO-1 headers received
0x128    DCP_UO0          RW      UO-0 headers received
0x12C    DCP_CRC_FAIL     RW      CRC failures of the first candidate
0x130    DCP_REPAIR_WRAP  RW      headers repaired by SN wraparound
0x134    DCP_REPAIR_PREV  RW      headers repaired by the previous reference
0x138    DCP_DROPPED      RW      headers dropped
0x13C    FB_IN            RW      feedback words accepted
0x140    FB_IN_REFUSED    RW      feedback words refused
0x144    FB_OUT           RW      feedback words sent on fb_out
0x148    FB_OUT_DROPPED   RW      feedback words dropped with the FIFO full
=======  ===============  ======  ==================================================

Counters are 32 bits and wrap. A write replaces a counter's value. IRQ_STATUS
bits 0 to 3 are set by the events that DCP_CRC_FAIL (repairs included),
DCP_DROPPED, FB_OUT_DROPPED and FB_IN_REFUSED count. Bits outside the listed
fields of CONTROL, REPEAT and IRQ_MASK read 0 and ignore writes.

8 Outcomes where requests meet
==============================

Where two requests meet in one cycle, or a request meets a reset, the block
behaves as listed below. Feedback merging and invalidation are described for
each pipeline in ROHC engine: compressor, sections 7 and 8, and ROHC engine:
decompressor, section 9.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Back-to-back headers on one context
     - Each header uses the update of the one before it, taken by forwarding
       inside the pipeline. The rate stays one header every 2 cycles, with
       exceptions in the decompressor. A header with scaled TS bits behind a
       header whose seed needs a division (a new flow, a new stride, or a TS
       step of 16 strides or more), or a header without TS bits behind a
       repair that awaits two seeds, waits for that seed up to 7 cycles (6
       behind a division, 7 behind one that is redone). Behind a TS step of
       less than 16 strides the seed comes from a compare, and a header with
       scaled bits waits 1 cycle. A header that owns a division holds the
       pipeline before its context write up to 3 cycles, so a stream of such
       headers (UOR-2 or UO-1-ID with extension 3 and Tsc = 0) takes 2.500
       cycles per header in the bench. The pipeline holds as a whole, so a
       header can leave up to 21 cycles later than its nominal 7 (design
       specification, section 6.6). In the bench, small steps that take
       turns with scaled bits give 2.600 cycles per header and first outputs
       up to 14 cycles after acceptance, and large steps 4.850 and 19.
   * - Counter write and counter increment in one cycle
     - The write is kept and the increment is lost.
   * - IRQ_STATUS clear and a source event on the same bit in one cycle
     - The bit stays set.
   * - Feedback word on ``fb_in`` in the cycle a header clears the pending
       entry of its context
     - The new word is kept and merged into the entry (the most severe
       acknowledgement, the newest SN and the newest mode request). The next
       header of the context acts on it.
   * - INVALIDATE with compressor headers of that context in flight
     - A header that has already read its context leaves as classified but
       writes no row. Its update still reaches the younger headers that read
       the context before the invalidation. Every later header of the context,
       including one still in the ingress register, starts from an invalid
       context and is sent as IR.
   * - INVALIDATE with decompressor headers of that context in flight
     - The invalidation reaches every header of the context whose verdict comes
       after it. Such a header is judged as on an invalid context, so it is
       dropped with status 2, and an IR among them passes on its CRC-8 but
       leaves the context invalid. A header whose verdict came earlier keeps
       its output, and a header whose result has already left ``dcp_out`` is
       never reached. No header in flight makes the context valid again,
       except in NC with the level of a NACK or STATIC-NACK sent after the
       invalidation, which every later header keeps until one passes
       (protocol specification, section 10.2). An invalidation in the cycle
       of a write of the same context wins.
   * - AXI access against the core reset
     - The core reset is judged in the ``clk`` cycle in which the registers
       take the access. That cycle ends at the ``clk`` edge after the
       ``aclk`` edge that issues the access, and an idle slave issues an
       access at the ``aclk`` edge after the one at which it holds the
       address (and the write data). An access taken under the reset answers
       SLVERR and has no effect, and its read data is not defined. A write
       whose last address or data transfer is one or two ``clk`` cycles
       before the ``clk`` edge that releases the internal reset is taken
       after the release, so it answers OKAY and takes effect. The response
       and the effect always agree.
   * - AXI reset during an access
     - No response, and the master must not wait for one. The configuration
       and counters are kept. A write whose address and data were both
       accepted may or may not have taken effect.
   * - Core reset (``rst_n``) alone
     - Both pipelines are emptied, all 512 contexts become invalid, the
       feedback FIFO and the pending feedback are cleared, and the
       configuration registers, IRQ_STATUS, IRQ_MASK and the counters take
       their reset values. The AXI4-Lite slave keeps running, and every
       access that the registers take under the reset answers SLVERR.
   * - AXI reset (``aresetn``) alone
     - Only the AXI4-Lite channel state returns to idle. Traffic on ``clk``,
       the configuration, the counters and ``axi_irq`` are unchanged.

From the cycle in which an internal reset asserts until the cycle in which it
releases, no port behind it accepts a transfer and no valid output behind it
is high. Under the core reset ``cmp_in_ready``, ``dcp_in_ready``,
``fb_in_ready``, ``cmp_out_valid``, ``dcp_out_valid`` and ``fb_out_valid`` are
low. Under the AXI reset every ready and valid output of the AXI4-Lite port
is low. The first cycle after a reset releases is an ordinary cycle.

The AXI4-Lite slave takes one access at a time. It answers a write with
``axi_bvalid`` two ``aclk`` cycles after it holds both the write address and
the write data, and a read with ``axi_rvalid`` two ``aclk`` cycles after it
holds the read address. A write and a read that wait together are served in
turn.
