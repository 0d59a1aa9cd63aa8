==========================================
rohc_gse: interface specification
==========================================

1. Ports
========

All ports are single-ended digital pins. Inputs are sampled and outputs
launched on the rising edge of the clock named in the table.

==================  =====  ======  ==========  =============================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  =============================================
``core_clk``        in     1                   core clock, 120 MHz
``core_rst_n``      in     1       async       core reset, active low
``apb_clk``         in     1                   APB clock, 50 MHz
``apb_rst_n``       in     1       async       APB reset, active low
``s_axis_tvalid``   in     1       core_clk    ingress beat valid
``s_axis_tready``   out    1       core_clk    ingress beat accepted (registered)
``s_axis_tdata``    in     32      core_clk    ingress bytes, lane 0 first
``s_axis_tkeep``    in     4       core_clk    byte present
``s_axis_tlast``    in     1       core_clk    last beat of a packet
``s_axis_tuser``    in     8       core_clk    flow index, read on beat 0
``m_axis_tvalid``   out    1       core_clk    egress beat valid
``m_axis_tready``   in     1       core_clk    egress beat accepted
``m_axis_tdata``    out    32      core_clk    egress bytes, lane 0 first
``m_axis_tkeep``    out    4       core_clk    byte present (last beat only partial)
``m_axis_tlast``    out    1       core_clk    last beat of a data field
``dfl_valid``       in     1       core_clk    data-field request valid
``dfl_ready``       out    1       core_clk    data-field request accepted
``dfl_bytes``       in     13      core_clk    data-field length in bytes
``apb_psel``        in     1       apb_clk     APB3 select
``apb_penable``     in     1       apb_clk     APB3 enable
``apb_pwrite``      in     1       apb_clk     APB3 write
``apb_paddr``       in     12      apb_clk     APB3 byte address
``apb_pwdata``      in     32      apb_clk     APB3 write data
``apb_prdata``      out    32      apb_clk     APB3 read data
``apb_pready``      out    1       apb_clk     APB3 ready
``apb_pslverr``     out    1       apb_clk     APB3 error
``scan_en``         in     1       both        scan shift enable
``scan_mode``       in     1       static      test mode
``scan_in``         in     9       both        scan chain inputs (8 on apb_clk)
``scan_out``        out    9       both        scan chain outputs (8 on apb_clk)
==================  =====  ======  ==========  =============================================

A transfer takes place on a stream port in every cycle in which valid and
ready are both high. Once valid is high it stays high, with its data
unchanged, until the transfer. No port accepts a transfer while the logic
behind it is in reset.

2. Ingress stream
=================

Packets follow the ingress rules of the specification (sections 4 and 5).
``s_axis_tready`` is low while ``CTRL.ENABLE`` is 0. Firmware writes the
static words of every flow that the shaper can send before it sets
``CTRL.ENABLE``, so that no packet leaves with an unwritten label. A packet
whose flow has never been written is still sent, with whatever label the SRAM
holds, so the rule is the firmware's.

3. Data-field request and egress
================================

A request (``dfl_valid`` and ``dfl_ready`` high) starts one data field of
``dfl_bytes`` bytes. The field is sent on the egress in order, and
``dfl_ready`` stays low until its last beat has been transferred. A new
request may be presented at any time and waits. The egress may pause within a
field (``m_axis_tvalid`` low) for the following causes:

* a PDU's bytes are still arriving,
* the packer waits for a PDU before it pads (specification, section 8.2),
* one cycle where a start fragment's header meets its PDU bytes,
* one cycle at the start of every resumed rest (specification, section 8.4).

4. APB3 slave
=============

Every access takes at least 6 ``apb_clk`` cycles, because it crosses into
``core_clk`` and back by a toggle handshake. ``apb_pready`` is held low until
the core has served the access. Only 32-bit accesses at word-aligned
addresses are defined: ``apb_paddr[1:0]`` is ignored.

The request is passed to the core at the end of the setup phase, while
``apb_penable`` is still low, to shorten the crossing by one cycle.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are given only in the
access phase, after an edge at which ``apb_psel`` and ``apb_penable`` were
both high.

``apb_pslverr`` is set, and the access has no effect, when:

* the address is not in the register map,
* ``core_rst_n`` or its synchronized copy is asserted, in which case the
  access completes after one wait cycle, or in the cycle after the copy is
  asserted if its request had already left,
* a read-only register is written.

One access at a time crosses, so two APB accesses are always served in their
order. An APB access and the pipeline can meet on one resource in the cases
given in section 6.

5. Register map
===============

The registers are listed below. Offsets are byte addresses. Fields not listed
read as 0 and ignore writes.

=======  ====================  ======  ============  ==========================================
Offset   Name                  Access  Reset         Fields
=======  ====================  ======  ============  ==========================================
0x000    ``ID``                RO      0x52470001    block identifier and revision (1 base,
                                                     2 final)
0x004    ``CTRL``              RW      0x00004A30    0 ENABLE; 5:4 REPEAT (*L*);
                                                     11:8 REFRESH_SHIFT; 15:12 REST_AGE
0x008    ``STATUS``            RO      0             0 a rest is open; 11:8 bit 8 + *n* set
                                                     while fragment ID *n* is open
0x010    ``TS_STRIDE0``        RW      160           15:0 TS stride
0x014    ``TS_STRIDE1``        RW      320           15:0 TS stride
0x018    ``TS_STRIDE2``        RW      240           15:0 TS stride
0x01C    ``TS_STRIDE3``        RW      480           15:0 TS stride
0x020    ``SNAPSHOT``          WO                    any write copies every counter into its
                                                     readable register at once
0x040    ``CTX_SEL``           RW      0             7:0 flow; 9:8 word (0 to 2)
0x044    ``CTX_DATA_LO``       RW      0             31:0 static word bits 31:0
0x048    ``CTX_DATA_HI``       RW      0             31:0 static word bits 63:32
0x04C    ``CTX_CMD``           WO                    0 write (1) or read (0) of the static word
                                                     that ``CTX_SEL`` names
0x080    ``CNT_PKT_IN``        RO      0             packets accepted
0x084    ``CNT_HDR_DROP``      RO      0             packets dropped on the header check
0x088    ``CNT_EARLY_LAST``    RO      0             packets completed with zero bytes
0x08C    ``CNT_NULL_BYTE``     RO      0             beats with a null byte before the last
0x090    ``CNT_OVERLONG``      RO      0             packets with bytes beyond TL
0x094    ``CNT_STATIC_MISS``   RO      0             candidates whose static fields differ
0x098    ``CNT_UNCOMP``        RO      0             PDUs sent uncompressed
0x09C    ``CNT_IR``            RO      0             IR packets
0x0A0    ``CNT_IR_DYN``        RO      0             IR-DYN packets
0x0A4    ``CNT_UO0``           RO      0             UO-0 packets
0x0A8    ``CNT_UO1``           RO      0             UO-1 packets
0x0AC    ``CNT_UOR2``          RO      0             UOR-2 packets
0x0B0    ``CNT_FIELDS``        RO      0             data fields sent
0x0B4    ``CNT_FRAGMENTS``     RO      0             PDUs split
0x0B8    ``CNT_PAD_BYTES``     RO      0             padding bytes sent
0x100    ``PROFILE0..7``       RW      0             final revision: profile bit of flows
                                                     32 *n* to 32 *n* + 31; base: reads 0
=======  ====================  ======  ============  ==========================================

``CTRL.REPEAT`` is 1 to 3 and 0 acts as 1. ``CTRL.REFRESH_SHIFT`` is 4 to 12;
values below 4 act as 4 and above 12 as 12. ``CTRL.REST_AGE`` is 1 to 15 and 0
acts as 1. The ``CTRL`` fields read back as written, values out of range
included. A ``TS_STRIDE`` of 0 acts as 1.

Counters are 32 bits wide and wrap. They count in ``core_clk``, and the
values read are those of the last ``SNAPSHOT`` write (0 after reset).

Write-only registers read as 0. A ``CTX_CMD`` write whose ``CTX_SEL`` names
word 3 completes without an SRAM access and without an error. A refused access
returns 0 on ``apb_prdata``.

A ``CTX_CMD`` write reads or writes one static word. Its ``apb_pready`` comes
once the SRAM access is done, so a following read of ``CTX_DATA_LO`` and
``CTX_DATA_HI`` returns the word read.

5.1 Profile bits (final revision)
---------------------------------

The final revision holds one profile bit for each of the 256 flows, in eight
32-bit registers. Its ``ID`` reads 0x52470002. The bits are described below.

==================  ==========================================================
Item                Value
==================  ==========================================================
addresses           ``PROFILE0`` to ``PROFILE7`` at 0x100 to 0x11C
layout              bit *b* of ``PROFILE``\ *n* is the bit of flow 32 *n* + *b*
width               32 bits per register, every bit used
reset value         0 (every flow uses the RTP profile), by ``core_rst_n``
access              read and write
bit 0               RTP profile (0x0001)
bit 1               IP/UDP profile (0x0002)
==================  ==========================================================

A write stores all 32 bits of its register. For every flow whose bit changes,
it clears valid(*f*) and marks the scoreboard entry of *f* in the same
``core_clk`` cycle, as a static write of that flow does. The next packet of
each such flow that reads its context goes out as IR of the new profile. A
write that changes no bit has no effect on any context. A read returns the
bits as stored. The write completes in the same number of cycles as any other
register write, since it does not wait for the static SRAM. The effects on
packets in the pipeline are given in the specification, section 6.9.7.

In the base revision the range reads as 0, and a write completes without an
error and without effect.

6. Shared resources
===================

The cases in which two requests meet on one address or resource are listed
below with their outcome.

=================================  ===================================================
Case                               Outcome
=================================  ===================================================
``CTX_CMD`` and the pipeline on    The pipeline reads once a packet, at beat 1 or
the static SRAM                    later. The firmware access is served in the next
                                   cycle in which the pipeline does not read, at most
                                   5 cycles later.
static write and a packet of       valid(*f*) is cleared when the write is served. A
that flow in the loop              packet whose context read follows that cycle goes
                                   out as IR with the new fields. A packet whose read
                                   came earlier may go out compressed with the old
                                   fields; its write-back leaves valid(*f*) clear, so
                                   the next one is an IR.
``TS_STRIDE`` write and packets    Every valid bit is cleared, and every packet in the
in the loop                        loop leaves its flow invalid, as above.
``PROFILE`` write and a packet of  Final revision. As a static write of every flow
a changed flow in the loop         whose bit changes. A packet keeps the profile bit
                                   that it read with valid(*f*), so a packet read
                                   before the write goes out under the old profile
                                   and the next one is an IR of the new profile
                                   (specification, section 6.9.7).
read and write of one fragment     A rest may be read while it is written. The read
buffer                             trails the write by at least one word, so the word
                                   read is always the word written.
``SNAPSHOT`` and a counter event   An event in the cycle of the copy counts in the
                                   next snapshot.
either reset and an APB access     See the specification, section 3.2.
first access after a reset         An APB access in the first ``apb_clk`` cycle after
                                   ``apb_rst_n`` is released waits until the core's
                                   handshake is out of reset, then completes
                                   normally. A packet, request or egress beat in the
                                   first cycle after ``core_rst_n`` is released waits
                                   for ready, which rises two cycles later.
=================================  ===================================================
