==========================================================
rohc_gse: ROHC compressor and GSE-Lite encapsulator
==========================================================

1. Description
==============

The block ``rohc_gse`` sits between the traffic shaper and the mode adaptation
of the gateway modem's single wideband forward carrier. It takes IPv4 packets
at 4 bytes per cycle, compresses the headers of configured RTP flows with ROHC
(RTP profile, unidirectional mode), wraps every packet in GSE and packs the GSE
packets into BBFRAME data fields of the length that the modulator requests.

The block is one flat level on IHP SG13G2. ``core_clk`` runs at 120 MHz
(8.333 ns), so the datapath carries 3.84 Gb/s. The APB3 register interface runs
on ``apb_clk`` at 50 MHz, asynchronous to ``core_clk``.

Two revisions are built from one set of sources. The base revision is described
here. The final revision adds the ROHC IP/UDP profile (section 6.9) in the same
outline, with the same pins, memories and constraints.

The datapath runs west to east through these units:

============================  =====================================================
Unit                          Function
============================  =====================================================
``ingress_buffer``            AXI4-Stream slave, length normalization
``header_parser``             IPv4, UDP and RTP field extraction, classification
``context_store``             static and dynamic context SRAMs, valid register,
                              scoreboard, firmware access to static words
``rohc_compressor``           packet type choice, header build, payload splice
``gse_encapsulator``          GSE header fields, CRC-32, fragment ID state
``frame_packer``              data-field fill, fragmentation, egress
``fragment_store``            fragment buffers
``apb_bridge``                APB3 slave, handshake into ``core_clk``
``control_registers``         register file and counters
============================  =====================================================

Ports and registers are specified in the interface specification
(``interface.rst``). The floorplan and the power grid are in ``floorplan.rst``.

2. Conventions
==============

Bytes travel in network order. On both streams byte lane 0
(``tdata[7:0]``) carries the first byte of a beat, and lane 3
(``tdata[31:24]``) the fourth. A multi-byte field is sent most significant byte
first.

A packet of *L* bytes occupies ceil(*L*/4) beats. A beat is counted from 0, so
bytes 4*k* to 4*k*+3 arrive in beat *k*.

The following documents are cited:

* RFC 3095, RObust Header Compression (ROHC): Framework and four profiles.
* ETSI TS 102 606-1, Generic Stream Encapsulation (GSE), Part 1: Protocol.
* ETSI EN 302 307-1, DVB-S2, section 5.1 (mode adaptation and the data field).

3. Clocks and resets
====================

3.1 Clocks
----------

Two clocks are used. Their figures are given below.

=============  ==========  =========================================
Clock          Period      Use
=============  ==========  =========================================
``core_clk``   8.333 ns    datapath, SRAMs, register file, counters
``apb_clk``    20 ns       APB3 slave and its half of the handshake
=============  ==========  =========================================

In scan shift both clocks run at 40 ns. ``scan_en`` selects the scan path of
every flop and enables the test input of every clock gate. ``scan_mode``
bypasses the reset synchronizers.

3.2 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous on assertion.
Each is released through a two-stage ``reset_sync`` in its own domain. Each is
also brought into the other domain through a two-stage synchronizer and used
there as a synchronous clear of that domain's half of the APB handshake. The
request and acknowledge toggles cross through four stages, two more than the
reset, so the clear always reaches a flop before a toggle that the reset
changed. A running domain is therefore never disturbed by the other domain's
reset: no false request and no false acknowledge can arise.

Each reset must be held low for at least 200 ns, which is 10 cycles of
``apb_clk`` and 24 cycles of ``core_clk``. This covers the two-stage reset
synchronizer of each domain, the two-stage crossing into the other domain,
the four-stage toggle synchronizers and the two-stage copy of the core reset
for the static SRAMs. Both clocks must run during reset. The
resets may be released in any order.

The effects of each reset are listed below.

================  ==============================================================
Reset             Effect
================  ==============================================================
``core_rst_n``    Every packet, PDU, rest and data field in progress is
                  abandoned. ``s_axis_tready``, ``m_axis_tvalid`` and
                  ``dfl_ready`` are low from the assertion until two
                  ``core_clk`` cycles after the release. Every context-valid
                  bit, every register and every counter returns to its reset
                  value, so ``CTRL.ENABLE`` is cleared. The static words are
                  not changed. An APB access during this time completes at
                  once with ``apb_pslverr`` set and has no effect.
``apb_rst_n``     The APB slave is idle and ``apb_pready`` is low. An access in
                  progress is abandoned. If its request had reached the core
                  before the reset did, the core performs it, otherwise not.
                  The datapath is not affected.
================  ==============================================================

The shaper's stream logic and the mode adaptation's egress and request logic
share ``core_rst_n`` with the block, so a packet or data field in progress is
abandoned on both sides of a port.

The static words must survive a core reset that asserts at any time. The
flops behind the static SRAM pins (the pipeline read, the firmware access,
``CTX_SEL``, ``CTX_DATA_LO`` and ``CTX_DATA_HI``) therefore have no
asynchronous clear. They are cleared at a ``core_clk`` edge by a copy of the
synchronized core reset that passes two more flops, so no pin of a static SRAM
changes between clock edges. A single flop selects the firmware access or the
pipeline read for the pins. A static-word write in progress is therefore either
completed with its own address and word or not performed, and no other word is
written. The dynamic words and the fragment buffers can be changed by a reset
during a write. This is harmless, because every valid bit is cleared and every
rest is abandoned.

4. Ingress
==========

4.1 Stream
----------

A packet is a sequence of beats ending with ``s_axis_tlast``. The flow index is
taken from ``s_axis_tuser`` of beat 0. ``s_axis_tready`` is a registered output
and is low while ``CTRL.ENABLE`` is 0 or the core is in reset.

4.2 Length normalization
------------------------

The PDU length always equals the IPv4 Total Length (TL), because GSE lengths
are sent before the PDU ends. Beat 0 is checked first. The packet is dropped up
to ``s_axis_tlast`` and counted in ``CNT_HDR_DROP`` unless all of the following
hold:

* the version is 4,
* IHL is 5 or more,
* TL is 20 to 2,048 and at least 4 x IHL.

The rest of the header check (the IPv4 header checksum over 4 x IHL bytes) is
made by the parser. A packet that fails it is dropped after parsing and also
counted in ``CNT_HDR_DROP``.

Every packet is counted in ``CNT_PKT_IN``, dropped or not. A packet dropped on
beat 0 is counted in ``CNT_PKT_IN`` and ``CNT_HDR_DROP`` only.

The packet is then normalized to exactly TL bytes as follows.

* A byte whose ``s_axis_tkeep`` bit is low is taken as a zero byte in its place.
  A beat is counted in ``CNT_NULL_BYTE`` when it has a low ``s_axis_tkeep``
  bit on a byte below TL, comes no later than the beat that holds byte TL-1,
  and is not the ``s_axis_tlast`` beat. Beats dropped after byte TL-1 are not
  counted.
* If ``s_axis_tlast`` arrives in a beat before the one that holds byte TL-1,
  the packet is completed with zero bytes up to TL and counted in
  ``CNT_EARLY_LAST``. After an early ``s_axis_tlast`` at most one more beat is
  taken. ``s_axis_tready`` is then low while the zero beats are inserted, at
  least one cycle for each.
* Beats after the one that holds byte TL-1 are accepted and dropped up to
  ``s_axis_tlast``, and the packet is counted in ``CNT_OVERLONG``.

Bytes of the last normalized beat beyond TL are ignored. ``CNT_NULL_BYTE``,
``CNT_EARLY_LAST`` and ``CNT_OVERLONG`` also count a packet that then fails
the header checksum.

5. Parser and classification
============================

The parser extracts the following fields at fixed beats, for IHL of 5.

======  ===================================================================
Beat    Fields
======  ===================================================================
0       version, IHL, TOS, TL
1       identification (IP-ID), DF, MF, fragment offset
2       TTL, protocol, header checksum
3       source address
4       destination address
5       UDP source port, destination port
6       UDP length, UDP checksum
7       RTP V, P, X, CC, M, PT, sequence number (SN)
8       RTP timestamp (TS)
9       RTP SSRC
======  ===================================================================

A packet is an RTP candidate when IHL is 5, the reserved flag and MF are 0, the
fragment offset is 0,
the protocol is 17, TL is 40 or more, the UDP length equals TL - 20, and the RTP
header has V = 2, P = 0, X = 0 and CC = 0. A candidate whose source and
destination addresses, ports and SSRC equal its flow's static words 0 and 1
(section 6.1) is compressed. A candidate that differs is sent uncompressed and
counted in ``CNT_STATIC_MISS``. Every other packet is sent uncompressed.

6. ROHC compressor
==================

6.1 Static context
------------------

Each flow has three 64-bit static words, one in each static SRAM, at the
address of its flow index. Only firmware writes them (section 8 of the
interface specification). Their layout is given below.

======  ======================================================================
Word    Bits
======  ======================================================================
0       63:32 source address, 31:0 destination address
1       63:48 UDP source port, 47:32 UDP destination port, 31:0 SSRC
2       63:16 GSE label (6 bytes, bits 63:56 sent first), 15:0 protocol type
        of the flow's ROHC packets
======  ======================================================================

The label of word 2 is used for every packet of the flow, compressed or not.

6.2 Dynamic context
-------------------

The dynamic context is owned by the compressor. It is read for every packet
and written back for every candidate that matches its static words. The
three 32-bit words are laid out as follows.

======  ======================================================================
Word    Bits
======  ======================================================================
0       31:16 SN reference, 15:0 IP-ID offset (IP-ID - SN, modulo 2^16)
1       31:0 TS reference
2       31:24 TOS, 23:16 TTL, 15:9 RTP PT, 8 DF, 7 UDP checksum present,
        6:5 TS stride index, 4:3 compressor state, 2:1 repetitions left,
        0 spare (written 0)
======  ======================================================================

The compressor states are IR (0), FO (1), SE (2) and SO (3). The stride index
selects one of the four registers ``TS_STRIDE0`` to ``TS_STRIDE3``.

A 256-bit context-valid register in flops says which flows have a context. It
is cleared by ``core_rst_n``. The write-back of an IR sets the flow's bit. The
SRAM contents after power-up or scan therefore never matter.

6.3 Context loop
----------------

The context read of a packet is requested, with the flow index of beat 0, in
the cycle in which the compressor takes beat 1. The scoreboard entry is taken
at the edge that ends that cycle. At the next edge, the read edge, the static
and dynamic SRAMs are read and valid(*f*) (in the final revision also the
profile bit) is sampled, whether or not beat 2 has come. The SRAM outputs are
captured two edges later. The packet type is chosen and the context written
back once SN (beat 7), TS (beat 8) and SSRC (beat 9) are in. With back-to-back
beats the write edge comes 8 cycles after the read edge (section 6.9.8). A
40-byte packet, the shortest candidate, is 10 beats long, so the next packet
takes its beat 1 after the previous write-back.

The scoreboard has one entry, since a packet leaves the loop before the next
packet's beat 1. The entry holds the flow index of the packet from its read
request to its write-back, or for a packet that is not compressed, to the
cycle after its header end. Beat 1 of the next packet waits while the entry is
in use, so per-flow order holds under any egress stall, and the two ports of a
dynamic SRAM never address one word in one cycle. There is no bypass.

Firmware writes can meet a packet of the same flow in the loop. The outcome is
fixed as follows.

* A write to any static word of flow *f* clears valid(*f*) in the cycle it is
  served, and marks every scoreboard entry of *f*, so that its write-back
  leaves valid(*f*) clear. The next packet of *f* that reads the context after
  the write is served goes out as IR with the new fields.
* A write to any ``TS_STRIDE`` register stores the new value, clears every
  valid bit and marks every scoreboard entry at one edge.
* In the final revision, a write to a ``PROFILE`` register acts as a static
  write of every flow whose profile bit it changes.

A packet whose read came before a static write was served may still go out
compressed against the old context. The order between such a packet and the
write is free. A packet whose entry a stride write marks before the packet is
encoded is sent as IR, because the stride is read at encode and would
otherwise be applied to a context that the decompressor holds with the old
value. The profile bit of the final revision is sampled with valid(*f*) at
the read, so a profile write meets a packet in the loop as a static write
does (section 6.9.7).

Every firmware write stores its value and clears the valid bits at one edge,
and the scoreboard entry is taken unmarked. A write that takes effect at the
edge that takes the entry, or earlier, is therefore seen by the read and falls
wholly before the packet. A write that takes effect at the read edge or
later, while the entry is held, marks it and falls wholly after the read.
Static-word writes share the single port of the static SRAMs, so they are
served only in cycles without a pipeline read and never take effect at a read
edge. Stride writes, and in the final revision profile writes, are never held
off.

6.4 Packet type choice
----------------------

For a compressed packet of flow *f* the compressor computes these conditions
against the context.

==================  ==========================================================
Condition           Definition
==================  ==========================================================
``ir_trigger``      valid(*f*) is clear, or SN mod 2^``REFRESH_SHIFT`` = 0
``dyn_trigger``     TOS, TTL, PT, DF or the UDP checksum-present flag
                    differs from the context, or SN - SN reference is not 1
                    (modulo 2^16), or IP-ID - SN differs from the IP-ID offset,
                    or TS - TS reference (modulo 2^32) differs from the stride
                    that the context's stride index selects
==================  ==========================================================

The UDP checksum-present flag is 1 when the UDP checksum is not zero. *L* is
``CTRL.REPEAT`` (1 to 3; 0 acts as 1). The type and the new state follow from
the table, read top to bottom, where the first matching row applies.

===============================  ===========  =============  ================
Condition                        Type sent    New state      New repetitions
===============================  ===========  =============  ================
``ir_trigger``                   IR           IR             *L*
``dyn_trigger``                  IR-DYN       FO             *L*
state IR, repetitions > 0        IR           IR             repetitions - 1
state FO, repetitions > 0        IR-DYN       FO             repetitions - 1
state IR or FO                   UOR-2        SE             *L* - 1
state SE, repetitions > 0        UOR-2        SE             repetitions - 1
M = 0                            UO-0         SO             0
M = 1                            UO-1         SO             0
===============================  ===========  =============  ================

An SN step other than +1 is therefore followed by IR-DYN for that packet and
the next *L* packets, so a decompressor that lost packets before the gap is
brought back before any SN is sent as LSBs again.

The stride index is chosen when an IR or IR-DYN is sent. For an IR of a flow
whose valid bit is clear, or of a packet whose entry a stride write marked, it
is 0. Otherwise, if TS - TS reference equals
``TS_STRIDE``\ *k* for some *k*, the lowest such *k* is taken, else the index
is kept. The write-back stores the packet's own SN, IP-ID offset, TS, TOS, TTL,
PT, DF and checksum flag with the new state, repetitions and stride index.

6.5 W-LSB encoding
------------------

UO-0 and UO-1 packets carry the 4 least significant bits of SN, and UOR-2 the 6
least significant bits (RFC 3095, section 4.5.1). They are sent only when SN
is the reference plus 1. With the interpretation offset of 1 that RFC 3095
gives SN, a decompressor that lost up to 2^*k* - 3 packets still decodes the
same SN.

TS is scaled (RFC 3095, section 4.5.3). TS_SCALED is floor(TS / TS_STRIDE),
where TS_STRIDE is the stride that the context selects. UO-1 carries the 6
least significant bits of TS_SCALED and UOR-2 also 6. UO-0 carries none, since
TS is the reference plus one stride. The division is made by a sequential
divider, which accepts a new packet at least every 10 cycles.

IP-ID is sent as its offset from SN, which does not change while the context
is used, so compressed packets carry no IP-ID bits. The IR dynamic chain states
RND = 0 and NBO = 1.

6.6 Packet formats
------------------

CID is the flow index, in the large CID space (RFC 3095, section 5.1.3). It is
encoded in one byte for flows 0 to 127 and in two bytes (0x80, flow) for flows
128 to 255. The CID bytes follow the first byte of every packet. *C* is the
number of CID bytes.

The IR and IR-DYN packets of the RTP profile (RFC 3095, section 5.7.7) are
built as follows. The TS stride is encoded as a self-describing variable-length
value (RFC 3095, section 4.5.6) of *S* bytes: 1 byte below 128, 2 bytes
(0x80 | high bits, low byte) below 16,384, else 3 bytes.

==================  ==========  ==================================================
Field               Bytes       Value
==================  ==========  ==================================================
packet type         1           0xFD (IR, D = 1) or 0xF8 (IR-DYN)
CID                 *C*         flow index
profile             1           0x01
CRC-8               1           section 6.7
IPv4 static         10          IR only: 0x40, protocol 0x11, source address,
                                destination address
UDP static          4           IR only: source port, destination port
RTP static          4           IR only: SSRC
IPv4 dynamic        6           TOS, TTL, IP-ID, DF << 7 | 0x20, 0x00
UDP dynamic         2           UDP checksum
RTP dynamic         9           0x90, M << 7 | PT, SN, TS, 0x00
RTP RX field        1           0x05 (mode 1, TIS = 0, TSS = 1)
TS stride           *S*         TS_STRIDE of the chosen index
==================  ==========  ==================================================

An IR header is therefore 39 + *C* + *S* bytes and an IR-DYN header
21 + *C* + *S* bytes.

The compressed packets (RFC 3095, sections 5.7.1, 5.7.2 and 5.7.4) are built
as follows. Bit 7 is the first bit of a byte.

==========  ======================================  ======================
Type        Bytes after the first and CID           First byte
==========  ======================================  ======================
UO-0        none                                    0, SN[3:0], CRC-3
UO-1        M, SN[3:0], CRC-3                       1, 0, TSs[5:0]
UOR-2       TSs[0], M, SN[5:0]; 0, CRC-7            1, 1, 0, TSs[5:1]
==========  ======================================  ======================

TSs is TS_SCALED. When the context's checksum flag is 1, the 2-byte UDP
checksum follows the compressed header. The payload (bytes 40 to TL-1 of the
packet) follows every header. The PDU length is the header length plus
TL - 40.

An uncompressed packet is sent as it is, TL bytes, with protocol type 0x0800.

6.7 CRCs
--------

The three ROHC CRCs use the polynomials of RFC 3095, section 5.9.1. Each is
computed least significant bit first (reflected), with every register bit set
to 1 at the start and no final inversion. The values that the tests need are
given below.

=======  =============================  ==========  =========================
CRC      Polynomial                     Reflected   Coverage
=======  =============================  ==========  =========================
CRC-3    1 + x + x^3                    0x6         the 40 original header
                                                    bytes, in packet order
CRC-7    1 + x + x^2 + x^3 + x^6 + x^7  0x79        the 40 original header
                                                    bytes, in packet order
CRC-8    1 + x + x^2 + x^8              0xE0        the IR or IR-DYN header
                                                    from its first byte to its
                                                    last, CRC byte taken as 0
=======  =============================  ==========  =========================

The CRC-3 and CRC-7 cover the original header in packet order, rather than the
static-then-dynamic order of RFC 3095, section 5.9.2. The terminal's
decompressor is configured to match.

6.8 Counters
------------

The compressor counts each packet type sent, each uncompressed packet and each
dropped packet in the counters of the interface specification.

6.9 IP/UDP profile (final revision)
-----------------------------------

This subsection applies to the final revision only. The base revision has no
profile bits. It reads the ``PROFILE`` range as 0 and ignores writes to it.

The final revision keeps one profile bit per flow in a 256-bit register that
firmware writes over APB (``PROFILE0`` to ``PROFILE7``, interface
specification, section 5.1). A flow whose bit is 0 is compressed with the RTP
profile exactly as in sections 6.1 to 6.8. A flow whose bit is 1 uses the
ROHC IP/UDP profile (profile 0x0002, RFC 3095, section 5.11) in
unidirectional mode. For such a flow the compressor generates the SN and keeps
it in the existing SN field of the dynamic context, and it sends the UO-0,
UO-1 and UOR-2 formats of that profile. The profile bit joins the packet type
choice inside the context loop. It adds no pin, no SRAM and no cycle to the
loop.

6.9.1 Candidates and static words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet of a flow whose profile bit is 1 is an IP/UDP candidate when IHL is
5, the reserved flag and MF are 0, the fragment offset is 0, the protocol is
17, TL is 40 or more, and the UDP length equals TL - 20. The RTP header is not
checked, and bytes 28 to TL-1 of the packet are its payload.

A candidate is compressed when its source and destination addresses equal
static word 0 and its ports equal bits 63:32 of static word 1. Bits 31:0 of
word 1 (the SSRC of an RTP flow) are not compared. A candidate that differs
is sent uncompressed and counted in ``CNT_STATIC_MISS``. Every other packet of
the flow is sent uncompressed.

IP/UDP packets of 28 to 39 bytes are sent uncompressed. The packet type of
both profiles is chosen at beat 9, so that the context loop of section 6.3
stays as it is.

6.9.2 Dynamic context and SN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dynamic words keep the layout of section 6.2. For an IP/UDP flow, word 0
holds the SN of the last packet sent (the SN reference) and the IP-ID offset
(IP-ID - SN, modulo 2^16). Word 1, the PT field and the stride index of word 2
are written but never read for such a flow.

The SN of a compressed packet is the SN reference plus 1 (modulo 2^16) when
valid(*f*) was set at the context read, and 0 when it was clear. Only
compressed packets step the SN. A packet that is dropped, sent uncompressed or
counted as a static miss leaves the context as it was. The IP-ID offset is
taken against the generated SN, so a source that steps its IP-ID by one for
every packet keeps a constant offset.

A ``TS_STRIDE`` write meets a packet of an IP/UDP flow as listed below, by the
edge at which it takes effect (section 6.3). Cycles are those of the loop
table in section 6.9.8.

===============================  ============================================
Edge of the stride write         Outcome
===============================  ============================================
end of cycle 0 (the entry is     before the packet: it reads valid(*f*)
taken) or earlier                clear and is sent as IR with SN 0
end of cycle 1 to end of         after the read: the packet is sent as IR
cycle 7                          and keeps the SN that it was read with. Its
                                 write-back leaves valid(*f*) clear, so the
                                 next packet is an IR with SN 0.
end of cycle 8 (the type is      after the packet: it is sent as chosen,
chosen) or later                 and the next packet is an IR with SN 0
===============================  ============================================

6.9.3 Packet type choice
~~~~~~~~~~~~~~~~~~~~~~~~

For a compressed packet of an IP/UDP flow *f* the compressor computes these
conditions against the context.

=====================  =======================================================
Condition              Definition
=====================  =======================================================
``ir_trigger``         valid(*f*) is clear, or SN mod 2^``REFRESH_SHIFT`` = 0
``offset_step``        the IP-ID offset minus the context's IP-ID offset
                       (modulo 2^16) is 1 to 63, and the context is in state SE
                       or SO with 0 repetitions left
``dyn_trigger``        TOS, TTL, DF or the UDP checksum-present flag differs
                       from the context, or the IP-ID offset differs from the
                       context's and ``offset_step`` is false
=====================  =======================================================

The type and the new state follow from the table, read top to bottom, where
the first matching row applies. *L* is ``CTRL.REPEAT`` as in section 6.4.

===============================  ===========  =============  ================
Row                              Type sent    New state      Repetitions left
===============================  ===========  =============  ================
``ir_trigger``                   IR           IR             *L*
``dyn_trigger``                  IR-DYN       FO             *L*
state IR, repetitions > 0        IR           IR             repetitions - 1
state FO, repetitions > 0        IR-DYN       FO             repetitions - 1
state IR or FO                   UOR-2        SE             *L* - 1
state SE, repetitions > 0        UOR-2        SE             repetitions - 1
IP-ID offset differs             UO-1         SO             *L*
state SO, repetitions > 0        UO-1         SO             repetitions - 1
otherwise                        UO-0         SO             0
===============================  ===========  =============  ================

The first six rows are those of the RTP profile. A new IP-ID offset is
therefore sent in UO-1 in that packet and the next *L* packets before a UO-0
relies on it. A second change while those repetitions are left gives IR-DYN,
because a decompressor that lost the earlier UO-1 packets may still hold the
offset before them, and 6 bits relative to the newest offset would not decode
against it.

The SN step of section 6.4 needs no check, since every SN is the reference
plus 1. The SN starts at 0 with the IR that follows a clear valid bit, so the
refresh IR comes every 2^``REFRESH_SHIFT`` compressed packets of the flow.

6.9.4 W-LSB encoding
~~~~~~~~~~~~~~~~~~~~

UO-0 carries the 4 least significant bits of SN, and UO-1 and UOR-2 carry 5
(RFC 3095, section 4.5.1). The interpretation offset is 1 for 4 bits and 0 for
5 bits, so the SN is decoded in [reference - 1, reference + 14] from UO-0 and
in [reference, reference + 31] from UO-1 and UOR-2. A decompressor that lost
up to 13 consecutive packets of the flow on the link decodes the next UO-0,
and one that lost up to 30 decodes the next UO-1 or UOR-2.

IP-ID is sent as its offset from SN (RFC 3095, section 4.5.5). UO-0 and UOR-2
carry no IP-ID bits. UO-1 carries the 6 least significant bits of the offset,
decoded with an interpretation offset of 0 in [reference, reference + 63].
The decompressor rebuilds IP-ID as SN plus the offset. The IR dynamic chain
states RND = 0 and NBO = 1, as for the RTP profile.

6.9.5 Packet formats
~~~~~~~~~~~~~~~~~~~~

CID is encoded as in section 6.6. The IR and IR-DYN packets of the IP/UDP
profile (RFC 3095, section 5.11.1) are built as follows.

==================  ==========  ==================================================
Field               Bytes       Value
==================  ==========  ==================================================
packet type         1           0xFD (IR, D = 1) or 0xF8 (IR-DYN)
CID                 *C*         flow index
profile             1           0x02
CRC-8               1           section 6.9.6
IPv4 static         10          IR only: 0x40, protocol 0x11, source address,
                                destination address
UDP static          4           IR only: source port, destination port
IPv4 dynamic        6           TOS, TTL, IP-ID, DF << 7 | 0x20, 0x00
UDP dynamic         2           UDP checksum
SN                  2           generated SN
==================  ==========  ==================================================

An IR header is therefore 27 + *C* bytes and an IR-DYN header 13 + *C* bytes.

The compressed packets (RFC 3095, section 5.11.3) are built as follows. Bit 7
is the first bit of a byte, and *ID* is the IP-ID offset.

==========  ======================================  ======================
Type        Bytes after the first and CID           First byte
==========  ======================================  ======================
UO-0        none                                    0, SN[3:0], CRC-3
UO-1        SN[4:0], CRC-3                          1, 0, ID[5:0]
UOR-2       0 (X), CRC-7                            1, 1, 0, SN[4:0]
==========  ======================================  ======================

When the context's checksum flag is 1, the 2-byte UDP checksum follows the
compressed header. The payload (bytes 28 to TL-1 of the packet) follows every
header, and the PDU length is the header length plus TL - 28. The protocol
type is that of static word 2, as for the RTP profile.

The header lengths for one CID byte are given below.

==========  ===================  ===================
Type        Checksum flag 0      Checksum flag 1
==========  ===================  ===================
IR          28                   28
IR-DYN      14                   14
UO-0        2                    4
UO-1        3                    5
UOR-2       3                    5
==========  ===================  ===================

6.9.6 CRCs
~~~~~~~~~~

The polynomials, bit order and start values are those of section 6.7. CRC-3
and CRC-7 cover the 28 original header bytes (IPv4 and UDP) in packet order.
CRC-8 covers the IR or IR-DYN header from its first byte to its last, with the
CRC byte taken as 0. The generated SN is not part of the original header, so a
wrongly decoded SN is caught through the IP-ID that the decompressor rebuilds
from it.

6.9.7 Profile writes
~~~~~~~~~~~~~~~~~~~~

A ``PROFILE`` write does not wait for the static SRAM. For every flow whose
bit it changes, it acts as a static write of that flow (section 6.3). In the
cycle in which the new bit is stored, valid(*f*) is cleared and the
scoreboard entry of *f*, if any, is marked. Flows whose bit the write leaves
unchanged are not affected.

The bit is sampled with valid(*f*) at the context read, and a packet is
handled wholly under the profile it read. The write is not held off by a
read, and whatever its cycle, a packet sees it wholly before or wholly after
its own read. The outcomes are listed below.

================================  =============================================
Packet of a changed flow          Outcome
================================  =============================================
context read after the write      reads the new bit with valid(*f*) clear and
                                  goes out as IR of the new profile
context read before the write,    keeps the old profile and is encoded against
not yet encoded                   the old context, compressed or not. Its
                                  write-back leaves valid(*f*) clear, so the
                                  next packet of *f* is an IR of the new
                                  profile.
encoded before the write          sent unchanged from the PDU queue, the
                                  packer or a fragment buffer
================================  =============================================

The decompressor takes the profile of a context from the IR that set it up,
so a sequence of packets around a profile write decodes in order. The bit
must never be stored a cycle before the clear of valid(*f*). A packet whose
read fell between the two would otherwise be compressed under the new profile
against a context that the decompressor built under the old one.

6.9.8 Context loop
~~~~~~~~~~~~~~~~~~

The loop keeps the 8-cycle bound of section 6.3 for both profiles. The table
gives its cycles for back-to-back beats, counted from the cycle in which beat
1 is taken. The IP/UDP profile needs the profile bit from cycle 4 and the
generated SN from cycle 5.

=======  ======  ==========================================================
Cycle    Beat    Loop step
=======  ======  ==========================================================
0        1       read requested, scoreboard entry taken
1        2       read issued, SRAM read edge, valid(*f*) and profile bit
                 sampled
3        4       SRAM outputs, valid(*f*) and profile bit captured
4        5       addresses and ports compared, SN reference + 1 formed
5        6       CRC-3 and CRC-7 of the IP/UDP header complete
6        7       IP-ID offset against the SN, refresh check, fields compared
7        8       IP-ID offset compared with the context's
8        9       SSRC compared (RTP only), packet type chosen
9                write-back on port B, entry released
=======  ======  ==========================================================

The write edge comes 8 cycles after the read is issued, as in the base
revision. The next packet's read request, at its own beat 1, still follows
it.

6.9.9 Counters
~~~~~~~~~~~~~~

Packets of IP/UDP flows count in the same counters as those of RTP flows,
by the type sent.

7. GSE encapsulation
====================

7.1 GSE packets
---------------

Every PDU is sent in one GSE packet or split into fragments (ETSI TS 102 606-1,
section 4.2). The fixed header holds S, E, the label type (LT) and the 12-bit
GSE length, which counts the bytes after it. The fields of each kind of packet
are listed below, in order.

==============  ====  ====  ====  ==================================================
Packet          S     E     LT    Fields after the fixed header
==============  ====  ====  ====  ==================================================
whole           1     1     00    protocol type (2), label (6), PDU
whole, reuse    1     1     11    protocol type (2), PDU
start           1     0     00    fragment ID (1), total length (2), protocol
                                  type (2), label (6), first part of the PDU
middle          0     0     11    fragment ID (1), next part of the PDU
end             0     1     11    fragment ID (1), last part of the PDU, CRC-32 (4)
==============  ====  ====  ====  ==================================================

The total length counts the PDU, the protocol type and the label
(PDU length + 8). Middle and end fragments carry LT = 11 so that they can never
be read as padding. Start and middle fragments carry PDU bytes only. The end
fragment carries at least one PDU byte, followed by the CRC-32 of the split
PDU as its last 4 bytes. The CRC-32 covers the total length, the protocol
type, the label and the PDU. It is the CRC-32 of ETSI TS 102 606-1 (polynomial
0x04C11DB7, register set to all ones at the start, most significant bit first,
no final inversion).

The fragment ID is the index of the fragment buffer that holds the rest (0 to
``FRAG_IDS`` - 1).

7.2 Sizes
---------

The sizes that the packer compares are given below, for a PDU of *P* bytes and
a rest of *R* bytes (the unsent PDU bytes plus the 4 CRC bytes).

=====================  =============================
Packet                 Size in bytes
=====================  =============================
whole                  *P* + 10
whole, reuse           *P* + 4
start, *n* PDU bytes   *n* + 13
middle, *n* bytes      *n* + 3
end                    *R* + 3
=====================  =============================

The shortest GSE packet is a middle fragment of one byte, 4 bytes long.
Because the end fragment keeps at least one PDU byte, a rest with one PDU byte
left (*R* = 5) has no middle fragment and needs an 8-byte end fragment.

8. Frame packer
===============

8.1 Data fields
---------------

The modulator requests a data field by ``dfl_valid`` with its length in bytes
on ``dfl_bytes`` (1 to 8,191; 0 is accepted and ignored). A request is accepted
when ``dfl_ready`` is high, which is whenever the packer has no field in
progress and is not in reset. The field is sent on the egress as
ceil(``dfl_bytes``/4) beats, ``m_axis_tlast`` on its last beat, with
``m_axis_tkeep`` all ones except on that beat, where it marks the
``dfl_bytes`` mod 4 bytes that remain (all ones when that is 0). Padding bytes
are zero.

8.2 Fill policy
---------------

Each open fragment ID holds its flow, its rest length, its age and the order
of its split. Age counts the data fields that started since the split. The
packer fills a field by taking one decision after another until the field is
full. *F* is the space left in the field. A rest has a packet in *F* when
its end fragment fits or it has at least two PDU bytes left.

1. If *F* is less than 4, the rest of the field is padding.
2. If a rest's age has reached ``CTRL.REST_AGE``, the oldest such rest that
   has a packet in *F* is resumed.
3. Otherwise, if a new PDU is waiting:

   a. if its flow has an open rest, that rest is resumed if it has a packet
      in *F*, and step d applies if it has none;
   b. else, if the whole packet fits, it is sent whole;
   c. else, if a fragment ID is free, *F* is 14 or more and the rest would be
      at most 2,048 bytes, it is split: a start fragment fills the field and
      its rest is written to the lowest free ID's buffer;
   d. else, the oldest rest that has a packet in *F* is resumed, and if it
      ends and frees an ID, the next decision starts again at step 1;
   e. else the rest of the field is padding.

4. Otherwise, the oldest rest that has a packet in *F* is resumed.
5. Otherwise the rest of the field is padding.

A resumed rest goes out as an end fragment if it fits. Otherwise it goes out
as a middle fragment of the lesser of *F* - 3 and *R* - 5 bytes. If that is
*R* - 5, the field keeps 0 to 4 bytes for the next decision. A fragment ID is
freed once its end fragment has left the packer.

A new PDU is waiting when its descriptor has reached the packer at the time of
the decision. The descriptor arrives at the earliest 5 cycles after the
ingress transfer of the packet's header-end beat, which is beat 9, the last
header beat when IHL is more than 10, or the last beat of a shorter packet. A
decision can take the PDU from the 7th cycle after that transfer. The first
decision of a field is taken 3 cycles after the request is accepted. Each
later decision is taken as soon as the GSE packet before it starts to be
assembled, before the first beat of that packet leaves the egress. A PDU that
arrives while a long fragment is sent therefore waits for the decision after
the one taken at the start of that fragment. Padding is the exception. It is
decided only once the packet before has at most 8 bytes left to assemble, and
under step 5 only after the hold below.

Once a PDU has been taken as a whole packet or a start fragment, the field
waits for its bytes with the egress paused, however long the ingress pauses
after the header-end beat. A pause before the header-end beat delays the
decision instead, and can let the hold run out (section 9.2).

Before it pads the rest of a field under step 5 with no rest open, the packer
waits for a new PDU for up to 32 cycles once the field carries a packet, or up
to 1,024 cycles while the field is still empty. The egress pauses during that
wait. This keeps short fields from closing between two packets of a stream,
which would otherwise hold back every PDU that arrives while the padding is
sent. All other padding is never delayed.

The 32 cycles start once the GSE packet before has at most 8 bytes left to
assemble, whether or not those bytes have reached the packer, and the 1,024
cycles at the first decision of the field, 3 cycles after the request is
accepted. While ``m_axis_tready`` is high, the beat that holds the first
padding byte leaves 36 cycles after the 32 cycles start, where the packet
before has been assembled within them, and the first beat of a field that
stays empty leaves 1,031 cycles after the request is accepted.

The packer assembles a GSE packet 4 bytes per cycle from its first byte, so
its last 1 to 4 bytes (its length mod 4, or 4) come last. Where the last 8
bytes of the packet before are assembled in the first two cycles of the hold,
``m_axis_tvalid`` is low for 32 cycles before the beat that holds the first
padding byte if that beat also holds all of those last 1 to 4 bytes, and for
31 cycles otherwise. Each cycle by which the last of them comes later
shortens this by one. It comes later where bytes have not reached the packer
when the hold starts: the bytes of a packet whose ingress pauses after its
header-end beat, the words of a PDU of 8 bytes or fewer, which the compressor
can deliver after the packet has started, and the words of a resumed rest,
which the fragment store reads only once the rest is taken. An 8-byte end
fragment that opens a field waits 5 cycles for its read, so ``m_axis_tvalid``
is then low for 26 cycles before the first padding beat.

A rest is due when its age is at least ``CTRL.REST_AGE``. The age saturates at
15. Oldest means the earliest split. The candidate label for reuse is set by
whole and start packets only. A whole packet fits when its size with reuse,
where reuse applies, is at most *F*.

Label reuse applies only to a whole packet, and only when the last packet of
the same field that carried or reused a label had the same label. This
candidate label is cleared at every field start. A whole packet reuses the
label whenever this rule allows it. A start fragment always carries its label.

8.3 Fragment buffers
--------------------

Each buffer holds 512 words of 32 bits, one rest of up to 2,048 bytes. A rest
is written as it arrives and may be resumed while it is still being written.
The read address then trails the write address by at least one word, because
the macro has no collision logic.

8.4 Handshakes with the fragment store and the CRC-32
-----------------------------------------------------

The fragment store is placed in the east bands, and the CRC-32 sits with the
encapsulator, both away from the packer loop in the central column. Every
signal of their handshakes with the packer therefore leaves a register and is
taken into a register after a few gates. The signals are listed below.

================  ===========================================  =====================================
Signal            Driven from                                  Taken into
================  ===========================================  =====================================
``read_valid``    store register, from the next queue count    packer rest queue (two words)
``read_data``     store queue (four words)                     packer rest queue
``read_ready``    packer register, from the next count of its  store queue pointer, count and read
                  rest queue                                   issue
``crc_ready``     CRC-32 state and hold register               packer register ``crc_open``
================  ===========================================  =====================================

A resumed rest is read ahead into the store queue. A read is issued only while
the queue and the reads in flight leave a place for its word, and a word that
leaves the queue frees its place for a read in the same cycle, so a rest is
read at one word per cycle. The packer's rest queue keeps that rate with a
registered ready. It adds one cycle at the start of every resumed rest.

The CRC-32 takes a word from its last prefix cycle on, because every word
first passes its hold register. The packer's copy of the ready therefore rises
with the data phase, and it falls in the cycle after the last word is sent.
The drain of a rest does not wait for the CRC-32, because its start fragment
has already taken a word in the data phase and only the drain's last word ends
that phase.

9. Throughput
=============

9.1 Sustained streams
---------------------

Every unit carries 4 bytes per cycle. A sustained stream of back-to-back
48-byte RTP packets of one flow is accepted without a cycle of
``s_axis_tready`` low once ``CTRL.ENABLE`` is set, for every data-field length
from 374 bytes, the shortest DVB-S2 data field, to 7,264 bytes that the
modulator requests at the egress rate, and at every ``CTRL.REFRESH_SHIFT``. In
such a stream a 48-byte packet takes 12 cycles and leaves as a 14-byte GSE
packet with label reuse, or 20 bytes as the first packet of a field, so the
packer fills the field as fast as the PDUs arrive. Where 4 to 13 bytes are
left at the end of a field, too few for the next packet, the packer waits for
that PDU under step 5 and then pads them under step 3e. The wait ends within
12 cycles, well inside the hold. Fields of 374 and 7,264 bytes end so, with 4
and 6 bytes of padding.

A refresh sends ``CTRL.REPEAT`` + 1 IR packets in a row. Each IR is a 50-byte
PDU that leaves as a 54-byte GSE packet, or 60 bytes with its label, so it
takes 14 or 15 egress cycles against 12 at the ingress. A field end inside the
burst adds the 13 cycles from the acceptance of the next request to the first
beat of a field that opens with a resumed rest. The PDU FIFO and the hold
buffer take up this backlog, and the shorter packets after the burst clear it.

The compressor keeps each packet as a record from its header end until the last
word of its ROHC header is built. The record queue has three entries. A waiting
packet of *B* beats has all of its beats in the hold buffer, and the packet
whose header is being built keeps at least its payload beats there. Three held
records and the next packet up to its header end therefore need at least 3\ *B*
words of the hold buffer. For 48-byte packets of either profile that is 36
words against 32, so the hold buffer fills before the record queue. Only
packets of 40 bytes or less can fill the record queue first.

At start-up the first field is accepted while the ingress is still held by
``CTRL.ENABLE``. The ingress is not held back as long as the first PDU reaches
the packer within the 1,024-cycle hold of an empty field (section 8.2). If it
arrives later, the whole field is padding, and the ingress can be held back
for up to ceil(``dfl_bytes``/4) cycles while it is sent. The first packets of a
flow are IR packets, so the buffer figures of section 9.2 do not apply there.

Uncompressed traffic cannot be carried at the full ingress rate, because GSE
headers and the cycles between fields take part of the egress. The ingress is
then held back by ``s_axis_tready``. Fewer fragment IDs means fewer PDUs split
at once, never a larger share of padding.

9.2 Pauses in the ingress
-------------------------

A pause in the ingress can close a field. In a stream of 48-byte packets of one
flow the packer already waits 8 of every 12 cycles for the next PDU, so a pause
of 25 cycles or more between two packets can let its 32-cycle hold run out,
and a shorter pause never does. The rest of the field, *F* bytes, is then
padding. It leaves the egress as *N* beats, from the beat that holds the
first padding byte to the last beat of the field, of which none can be taken
back. *N* is ceil(*F*/4) where the field length is a multiple of 4. A pause
inside a packet up to its header-end beat (beat 9) delays the next decision by
as much and acts in the same way. A pause between beat 9 and beat 10 never closes the field, because
the packet then still has more than 8 bytes left to assemble (section 8.2).

The hold starts once the packet before the pause has at most 8 bytes left to
assemble. The shortest pause *T* that closes the field is therefore 25 cycles
where the packer keeps up with the stream, and longer by as many cycles as the
assembly of that packet lags its arrival. The field start delays the first
packets of a field, by an amount that depends on how the field before ended.
The table gives *T* by the place of the pause and by that end, where *P* is
the number of beats of the field before that hold padding.

==========================================  ============  ============  ============
Field before ended                          After packet  After packet  After a later
                                            1 of the      2 of the      packet
                                            field         field
==========================================  ============  ============  ============
with no padding                             26 cycles     25 cycles     25 cycles
with 1 to 3 bytes of padding (step 1)       26 + *P*      25 cycles     25 cycles
with 4 to 13 bytes of padding (step 3e)     34 + *P*      26 + *P*      25 cycles
==========================================  ============  ============  ============

*P* is 1 or 2 after step 1, so *T* is 27 or 28 after the first packet. It is
1 to 4 after step 3e, so *T* is 35 to 38 after the first packet and 27 to 30
after the second. A field that opens with a 20-byte packet and carries only
14-byte packets after it ends with (*L* - 20) mod 14 bytes of padding, where
*L* is its length. Fields of 374, 1,000 and 7,264 bytes therefore end with 4,
0 and 6 bytes in 2, 0 and 2 beats, so *T* is 36, 26 and 36 cycles after the
first packet of the field after them and 28, 25 and 28 after the second. A
field that carries IR packets can end in any of the three ways. For example,
with ``CTRL`` = 0x4A31 and 1,000-byte fields, the first field of a flow ends
with 2 bytes of padding in one beat, so *T* is 27 after the first packet of
the second field.

The table holds where the field before was assembled in step with the stream,
and where the field opens with a 20-byte packet. A refresh puts the packer
behind, since each IR takes 14 or 15 egress cycles against 12 at the
ingress, and a field end inside the burst adds the field start (section 9.1).
*T* is then longer by that lag until the packer has caught up. With a
refresh every 16 packets (``CTRL.REFRESH_SHIFT`` = 4), *T* reaches 61 cycles
with 374-byte fields and 60 cycles with 1,000-byte fields, after the packets
that follow the end fragment of a split IR at the start of a field.

A pause before the first packet of a field leaves that field empty, so the
1,024-cycle hold applies to it. For a pause of *G* cycles, where *G* is at
least *T*, the first padding beat leaves *T* + 20 cycles after the last
ingress beat before the pause, in every case above.

The PDUs that arrive during the padding wait in the compressor. Its PDU FIFO
(16 words) fills first, after which the payload hold buffer (32 words) fills.
Where the packets after the pause are compressed to 10-byte PDUs, the two hold
108 beats, nine packets, and neither the descriptor FIFO (8 entries) nor the
record queue (section 9.1) is the limit. ``s_axis_tready`` therefore falls
once 108 beats have been accepted after the pause, and it rises 13 cycles
after the last beat of the padded field, when the next field takes the waiting
PDUs. It is low for *N* + *T* - *G* - 77 cycles, where that figure is
positive.

A refresh whose IR packets, with 50-byte PDUs, come among the first seven
packets after the pause fills the PDU FIFO sooner. ``s_axis_tready`` then
falls after as few as 58 beats, and the run is longer by *E* cycles, which
depends on where the first IR of the burst comes after the pause:

=====================  ====  ====  ====  ====  ====  ====  ====  =====
First IR of the burst  1st   2nd   3rd   4th   5th   6th   7th   later
=====================  ====  ====  ====  ====  ====  ====  ====  =====
*E* (cycles)           55    50    41    27    18    13    4     0
=====================  ====  ====  ====  ====  ====  ====  ====  =====

These figures hold for every ``CTRL.REPEAT``. *E* is also 55 where the burst
starts before the pause and two or three of its IR packets come after it, and
37 where only its last one does. All figures of this section hold while
``m_axis_tready`` is high and the next request is presented at once.

The longest run follows the shortest closing pause right after the first
packet of a field, with a refresh right after the pause: *N* - 22 cycles. The
first packet of a field is a 20-byte packet with its label or, where the field
before split a PDU, its end fragment. In this stream that end fragment is at
least 17 bytes, and one of 17 to 19 bytes leaves one more beat of padding than
a 20-byte packet. The table below gives the runs for three field lengths,
with the ingress bytes that the traffic shaper must hold in the longest.

=============  ============  ===============  ====================  ==============
Field (bytes)  No refresh    Refresh right    Also opened by an     Ingress bytes
               near the      after the pause  end fragment of 17
               pause                          to 19 bytes
=============  ============  ===============  ====================  ==============
374            12 cycles     67 cycles        68 cycles             272
1,000          168 cycles    223 cycles       224 cycles            896
7,264          1,734 cycles  1,789 cycles     1,790 cycles          7,160
=============  ============  ===============  ====================  ==============

A larger PDU buffer would shorten the run. Covering 7,264-byte fields would
take about 490 more words of PDU storage, one more 512 x 32 two-port SRAM,
which the outline has no room for. The hold is not lengthened either, because
every cycle of hold pauses the egress of a field that the modulator has
already requested.

The figures of this section and the padding figures of section 8.2 were
measured on the testbench with ``scripts/padding`` (run record "padding timing
measured for specification 8.2 and 9.2").
