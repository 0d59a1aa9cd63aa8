==========================================
rohc_gse: testbench vectors
==========================================

1. Vector files
===============

Every testbench run is selected by ``+test=NAME`` and reads its vectors from
``tests/cases/NAME/``. The vectors are written by the reference model
(``model/gen_cases.py``) from fixed seeds, and each directory holds a README
line that says so. The files are ``$readmemh`` text with one hexadecimal word a
line and no comments, and each ends with a terminator line of all F's.

The files of a case are listed below. ``links.hex`` is written only for a
case that links either-or pairs.

================  =====  ======================================================
File              Bits   Line format
================  =====  ======================================================
``ingress.hex``   64     [31:0] ``tdata``, [35:32] ``tkeep``, [36] ``tlast``,
                         [37] full rate (section 4), [47:40] ``tuser``,
                         [63:48] idle cycles (``tvalid`` low) before the beat
``dfl.hex``       32     [12:0] ``dfl_bytes``, [15] settled (section 4),
                         [31:16] idle cycles before the request is presented
``apb.hex``       64     [31:0] write data or expected read data, [43:32]
                         ``paddr``, [44] write, [45] compare read data, [46]
                         expect ``pslverr``, [63:48] start condition
``expect.hex``    64     expected PDUs, section 2
``config.hex``    32     run settings, section 5
``links.hex``     64     linked either-or pairs, section 2.2
================  =====  ======================================================

A phase marker is a line ``FFFE000000000000`` in ``ingress.hex`` and
``apb.hex`` and a line ``A5FE000000000000`` in ``expect.hex``. Markers
separate the phases of the cases that reset the core (section 5), and the
stride sweep that ``static_rewrite`` and ``profile_write`` run as a second
phase without a reset (sections 6.1 and 8.1). The second phase's ingress
starts once its leading operations of start condition 0 are done.

2. Expected PDUs
================

Each PDU takes a descriptor line, a label line and ceil(*length*/8) data
lines, in the order in which the compressor produces the PDUs. The fields are
given below.

==========  ==========  =======================================================
Line        Bits        Content
==========  ==========  =======================================================
descriptor  63:56       0xA5
            55:48       flow index
            47:32       GSE protocol type (0x0800 for an uncompressed packet)
            31          either-or flag (section 2.1)
            11:0        PDU length in bytes
label       47:0        GSE label, bits 47:40 sent first (static word 2,
                        bits 63:16)
data        63:0        PDU bytes 8\ *k* to 8\ *k* + 7, the first in bits 7:0;
                        bytes past the length are 0
==========  ==========  =======================================================

The PDU bytes, length, label and protocol type of every PDU are exact, and so
is the order of the PDUs of one flow. Whole packets and start fragments begin
the PDUs in the order of the file, because the packer takes them from one
queue. The order in which split PDUs complete, the packing of data fields,
fragment IDs, label reuse and padding depend on timing and are checked by the
receiver's invariants instead: the fill policy, per-flow order, CRC-32 and
total length of every split PDU, fragment IDs below ``FRAG_IDS`` and never
reused while open, and field length equal to the request. Settled requests
(section 4) fix the packing of their fields.

2.1 Either-or blocks
--------------------

A descriptor with bit 31 set opens a pair of blocks for one packet, and the
testbench must receive exactly one of them in that place of the flow. The
first block is the packet compressed against the old context. The second is
the outcome when a static write is served before the packet's context read,
which is an IR. The second descriptor has bit 31 clear. The PDUs that follow
are the same under both outcomes.

In ``static_rewrite`` the pair is correct when the write is
served after the context read of the flow's previous packet and before the
context read of its next one. The previous packet starts 9 to 37 beats before
the write is started, and the next starts at least 120 idle cycles after the
paired packet's last beat, so any APB latency below about 100 ``core_clk``
cycles keeps the write in that window.

The stride sweeps of sections 6.1 and 8.1 pair a packet with a ``TS_STRIDE``
write.
There the first block is the outcome of the write served after the packet's
context read, and the second that of the write served before it. Where the
two outcomes also differ in the flow's next packet, that packet has a pair of
its own, linked to the first (section 2.2).

2.2 Linked pairs
----------------

Pairs that the same write decides are linked, and the testbench must receive
the first block of all of them or the second block of all of them. Each line
of ``links.hex`` links one pair to an earlier pair of the same flow, in the
fields below. A pair's place counts the flow's expected PDUs in the order of
``expect.hex`` from 0, over all phases, with each pair counted once. Lines
are in the order of the linked pairs, and a pair linked to a linked pair
joins its group.

==========  =======================================================
Bits        Content
==========  =======================================================
63:56       0
55:48       flow index
47:24       place of the earlier pair
23:0        place of the linked pair
==========  =======================================================

3. Register operations
======================

Operations run one at a time in file order. Each starts once the previous one
has completed and the number of ingress beats accepted in the current phase
has reached its start condition. The start condition 0xFFFF waits until every
expected PDU of the phase has been received.

Every case opens with the configuration, whose operations have start
condition 0. For each flow used, ``CTX_SEL``, ``CTX_DATA_LO``,
``CTX_DATA_HI`` and ``CTX_CMD`` write static words 0, 1 and 2. The
``TS_STRIDE`` registers that the case sets follow, and ``CTRL`` with
``ENABLE`` set comes last.

The following rules apply to the checks.

* Read data is compared only where bit 45 is set. A read that is expected to
  end with ``pslverr`` is never compared.
* ``ID`` is read without comparison, because the final revision returns a
  different value.
* After drain, every case except the first phase of a reset case writes
  ``SNAPSHOT`` and reads every counter. ``CNT_PKT_IN`` to ``CNT_UOR2`` are
  compared, and ``STATUS`` must read 0. ``CNT_FIELDS``, ``CNT_FRAGMENTS`` and
  ``CNT_PAD_BYTES`` depend on the modulator's timing and are not compared
  with the file. The testbench checks them against the egress instead.
  ``static_rewrite`` also leaves ``CNT_IR``, ``CNT_UO0`` and ``CNT_UO1``
  uncompared, because they depend on the outcome of its either-or pairs, and
  ``CNT_IR_DYN`` too after its second phase.
* An operation that is in progress when a reset is asserted is not checked.
  The vectors place only accesses without effect where a reset can cut them.

4. Data-field requests
======================

Requests are presented in file order. The idle count of the first request
is counted from the release of ``core_rst_n`` at the start of the run. After
the last line the testbench repeats its length with no gap until the run is
drained. A request of 0 bytes is accepted and produces no field (``mixed``
has one). The request list is not split into phases. After a core reset the
testbench goes on with the next line.

In ``frag_short`` and ``mixed`` the first request waits 30,000 cycles, so that
the content of the first field is fixed. In ``mixed`` a 130-byte field holds a
110-byte whole packet and a 20-byte start fragment of a 2,051-byte IR, whose
rest is exactly 2,048 bytes.

A request with bit 15 set is settled. It is presented after the ingress has
delivered every packet that it can, so the next PDU is waiting at the start
of its field, and the field's decisions up to the first whole packet or start
fragment follow from the fill policy alone. The testbench checks each of them,
the lowest free fragment ID included. Only ``frag_short`` has settled requests.
Its first 45 fields (300 bytes, except a 16-byte and a 10-byte one, 3,000 idle
cycles apart, at ``CTRL.REST_AGE`` 5) each end with a fragment or a whole
packet that fills them. They open all four fragment IDs, resume a rest that
is one field short of due, leave a rest behind whole packets until it is due,
resume the own rest of the waiting PDU's flow while it is not the oldest, and
resume the oldest rest in ID 2 and in ID 3 where the waiting PDU can neither
fit nor split. The 46th request is a settled 124-byte field, which holds a
110-byte whole packet and then 14 bytes of padding, because splitting the
following 2,051-byte IR there would leave a rest of 2,054 bytes.

A beat with bit 37 set in ``ingress.hex`` must be accepted in the first cycle
in which it is presented. ``voice_pt`` marks 199 back-to-back RTP packets of
40 to 47 bytes, which the context loop takes at the full rate.

5. Run settings and resets
==========================

The lines of ``config.hex`` are listed below.

====  =========================================================================
Line  Setting
====  =========================================================================
0     percentage of cycles with ``m_axis_tready`` high (100 = always ready)
1     random seed of the testbench (the case's generator seed)
2     reset plan: 0 none, 1 ``core_rst_n``, 2 ``apb_rst_n``, 3 both together
3     ingress beat count at which the reset is asserted
4     reset length in ns (200)
5     expected ``FRAG_IDS`` (4)
6     flags: bit 0 throughput workload, bit 1 no padding while an open rest
      has a packet in the space left (specification, section 8.2), bit 2
      long-field checks of ``s_axis_tready``
====  =========================================================================

In ``reset_core`` and ``reset_both`` the reset is asserted inside a
1,500-byte packet of the first phase. In ``reset_both`` accesses without
effect run from 40 beats before to 40 beats after the reset, so that one is in
flight when it is asserted. The ingress lines of that phase that
have not been sent by then are skipped, and the testbench moves to the
second phase in all three files once the reset is released. The PDUs received
in the first phase must be an in-order prefix of each flow's expected PDUs.
The second phase configures the block again and is checked exactly, counters
included. ``reset_apb`` has a single phase, and its traffic and counters are
checked exactly. Its last access before the reset is a ``SNAPSHOT``, the
odd-numbered access since the start, with the ingress quiet for 400 cycles
around it. The reset falls 60 beats into the next packet, and the first access
after the release reads ``CNT_PKT_IN``, which must still hold the snapshot.
A request toggle that the core kept through the reset would repeat the
``SNAPSHOT`` and count that packet.

6. Cases
========

The fourteen cases of the sign-off bench's run list are listed below.
Beats count ingress beats of all phases, and PDUs count expected PDUs, each
either-or pair once. The sign-off bench runs all of them except
``long_field`` and ``long_field_gap``, which are run by name, as the
top-level testbench document, section 4.1, describes. The refresh cases of
section 6.2 and the padding-hold case of section 6.3 run in extra benches of
both sign-off configurations.

==================  ======  =====  =====  =====  ==============================================
Case                Beats   PDUs   APB    Ready  Content
==================  ======  =====  =====  =====  ==============================================
``workload``        7,200   600    30     100    600 back-to-back 48-byte RTP packets of one
                                                 flow, 374-byte fields requested continuously,
                                                 flag bit 0
``long_field``      39,600  3,300  30     100    3,300 back-to-back 48-byte RTP packets of
                                                 one flow, 7,264-byte fields requested
                                                 continuously, flag bits 1 and 2
``long_field_gap``  39,600  3,300  30     100    as ``long_field``, with ingress pauses of 24,
                                                 64 and 25 cycles before packets 700, 1,300
                                                 and 2,400 (counted from 0)
``mixed``           44,636  702    126    70     six RTP flows (CIDs 3, 17, 127, 128, 201, 255;
                                                 strides 160, 240, 320, 480; UDP checksum;
                                                 random IP-ID; M bits; odd and even TOS, TTL
                                                 and PT, DF clear, TOS and TTL changes),
                                                 TCP-like, UDP, ICMP and IP-fragment
                                                 pass-through, a candidate with the reserved
                                                 flag set, three static mismatches, pauses
                                                 inside packets, a 2,048-byte IR split at the
                                                 buffer limit, fields of 0 to 7,264 bytes
``voice_pt``        9,810   620    186    100    one voice flow with SN + 1 and TS + 160,
                                                 talkspurts with M set and a TS jump, one PT
                                                 change, one SN gap, one TS jump, a refresh at
                                                 SN 1,024, then 200 back-to-back packets of 40
                                                 to 47 bytes at full rate, during which the
                                                 static words of another flow are read
``frag_short``      49,225  211    138    100    45 settled fields at ``CTRL.REST_AGE`` 5 that
                                                 use all four fragment IDs, then six flows of
                                                 1,500-byte packets with voice and large RTP,
                                                 374- and 1,000-byte fields, the refused split
                                                 of a 2,051-byte IR whose ingress pauses
``bulk_order``      23,966  182    54     30     one bulk flow of 1,500-byte packets, some cut
                                                 short, and voice flows of both CID sizes,
                                                 4,826-byte fields 1,000 cycles apart
``malformed``       1,123   46     42     90     truncation at beats 0, 3, 6, 8, 12 and 99,
                                                 over-long packets, null bytes before and in
                                                 the last beat, bad checksum, version, IHL and
                                                 Total Length, a one-beat bad header, pauses
                                                 inside dropped packets, valid non-candidates
                                                 with IHL 6, 11 and 15
``static_rewrite``  22,363  1,851  2,562  100    29 rewrites of static word 1 started from 16
                                                 beats before to 12 beats into a packet, new
                                                 addresses, ports and SSRC, then every other
                                                 flow index configured and sent three packets
                                                 around a static write to one flow, and two
                                                 more, each after word 0 of half of the flows
                                                 (by index parity) is written again; second
                                                 phase: the stride sweep of section 6.1
``stride_write``    6,236   372    135    80     five flows with TS steps 90, 160, 320, 400 and
                                                 20,000, then three rounds of ``TS_STRIDE``
                                                 writes that invalidate every flow, the last
                                                 for strides of 0 to 3 and a TS near 2^32
``apb_traffic``     25,260  360    259    60     register reads, static-word reads, a command
                                                 on word 3, snapshots, errored accesses and
                                                 ignored address bits during traffic
``reset_core``      13,155  170    116    75     ``core_rst_n`` alone at beat 200 of a
                                                 1,500-byte packet, then a second phase
``reset_apb``       10,735  141    76     100    ``apb_rst_n`` alone after a ``SNAPSHOT``
                                                 during traffic
``reset_both``      14,130  170    164    50     both resets together at beat 57 of a
                                                 1,500-byte packet among accesses, then a
                                                 second phase
==================  ======  =====  =====  =====  ==============================================

6.1 Stride sweep
----------------

The second phase of ``static_rewrite`` sweeps a ``TS_STRIDE0`` write over a
packet of an RTP flow (flow 12, 48 bytes, ``CTRL`` 0x4A11, so ``REPEAT`` 1)
in 60 steps. In a step the flow is in SO, and an 80-byte TCP packet of
another flow (the pacer) is followed without a gap by the swept packet *x*,
which has a new TOS and so is an IR-DYN. The write of 200 over 160 is started
from 16 beats before to 12 beats into *x*, every second beat, while *x*
starts at four phases of ``apb_clk``, 5 ns apart, which the pacer's idle
count sets. The pacer is never compressed, so a write started during it
meets no other packet of the loop. A write of 160 after *x* clears every
context, and the next packet of the flow, an IR under both outcomes, starts
200 idle cycles after *x*. The pairs are listed below.

======  ==============================  ==============================
Packet  Write after the encode          Write before the encode
======  ==============================  ==============================
*x*     IR-DYN that carries 160         IR that carries 200
======  ==============================  ==============================

``model/gen_cases.py`` computes the ``apb_clk`` edge at which each write can
start, relative to the first beat of its *x*, from the ingress timing with
``s_axis_tready`` high. It refuses a sweep in which two neighbouring starts
over the 16 cycles before *x* and the 12 of *x* are one ``core_clk`` period
or more apart, at any phase of the two clocks.

6.2 Refresh bursts at field ends
--------------------------------

The six refresh cases are listed below, counted as in section 6.

====================  ======  =====  =====  =====  ==============================================
Case                  Beats   PDUs   APB    Ready  Content
====================  ======  =====  =====  =====  ==============================================
``refresh_4_374``     1,284   107    30     100    back-to-back 48-byte RTP packets of one flow
                                                   (UDP checksum 0, M = 0, TS step 160) at
                                                   ``CTRL`` 0x4431 (``REPEAT`` 3,
                                                   ``REFRESH_SHIFT`` 4), 374-byte fields
                                                   requested continuously, flag bits 0 to 2
``refresh_4_1000``    1,236   103    30     100    as ``refresh_4_374``, 1,000-byte fields
``refresh_4_7264``    3,792   316    30     100    as ``refresh_4_374``, 7,264-byte fields
``refresh_10_374``    1,056   88     30     100    as ``refresh_4_374`` at ``CTRL`` 0x4A31
                                                   (``REFRESH_SHIFT`` 10)
``refresh_10_1000``   1,824   152    30     100    as ``refresh_10_374``, 1,000-byte fields
``refresh_10_7264``   6,336   528    30     100    as ``refresh_10_374``, 7,264-byte fields
====================  ======  =====  =====  =====  ==============================================

In each refresh case the flow's first SN is chosen so that the packer of the
model, with every PDU waiting, ends a field with the start fragment of the
first IR of a refresh burst (four IRs and three UOR-2 at ``REPEAT`` 3). The
stream goes on for 20 packets or more after that IR and then ends. The
generator refuses a case in which no field ends so.

6.3 Padding holds
-----------------

``padding_hold`` is counted as in section 6.

================  ======  =====  =====  =====  ==============================================
Case              Beats   PDUs   APB    Ready  Content
================  ======  =====  =====  =====  ==============================================
``padding_hold``  1,243   44     42     100    a TCP-like flow and an RTP flow at ``CTRL``
                                               0x4A31, flag bit 1; six RTP packets in a
                                               400-byte field, then 34 rounds 300 idle
                                               ingress cycles apart: 10 of a start, middle
                                               and 8-byte end fragment in fields of 20 to
                                               60, *R* and 60 to 200 bytes, 10 of one or
                                               two RTP packets with PDUs of 4 to 8 bytes, 8
                                               of one whole packet with a PDU of 14 to 100
                                               bytes, and 6 of a whole TCP packet whose
                                               ingress pauses for 20 to 40 cycles before its
                                               last or last but one beat; a last 100-byte
                                               packet
================  ======  =====  =====  =====  ==============================================

Every request follows the field before at once, so each round's first field
is open and empty when its first packet arrives, and the padding that ends a
round is followed by the next round's first PDU, which would have fitted in
it. The first round is an end round (verification document, section 4.5).

7. Generation and self-checks
=============================

``python3 model/gen_cases.py`` writes every case, and the same seeds always
give the same files. ``python3 -m pytest model -q`` runs the model's own
checks. These cover the CRC check values, the packet formats and packet-type
sequences, the fill policy, and a round trip of every case. In the round trip
the expected PDUs of each case are packed into data fields at 2 and 4
fragment IDs, read back by a GSE receiver, decompressed by an RFC 3095
U-mode decompressor and compared with the original packets. The tests also
replay each case from its ``ingress.hex`` and ``apb.hex`` alone into a fresh
model and compare the result with ``expect.hex`` and the expected read data.
The settled fields of ``frag_short`` are packed by the model's fill policy
with every PDU waiting, and each must end with a fragment or a whole packet
that fills it, so that no decision depends on arrival timing. In the
stride sweep of ``static_rewrite`` every pair must be the IR-DYN that carries
160 and the IR that carries 200, and an IR-DYN that carries 200 must match
neither. The pairs of the sweep in ``profile_write`` must give SN 16 and 0 for
*x* and SN 0 and 1 for the next packet, so that SN 0 twice crosses the
sides, and the next packet's pair must be linked to that of *x*. Every line
of ``links.hex`` must name two pairs of one flow. Each refresh case must hold the burst IR IR IR IR UOR-2 UOR-2 UOR-2
around the split IR. Every check is
also fed a deliberately bad input, which it must reject, and a stride sweep at
two phases of ``apb_clk`` must be refused.

8. Cases of the final revision
==============================

The final revision's testbench runs eight cases of its own and four of the
base (``mixed``, ``voice_pt``, ``static_rewrite`` and ``apb_traffic``), and
its extra bench runs the refresh cases of section 6.2. The eight are written
by the same generator with the model's IP/UDP option, and their README line
names the final revision. The base cases are not changed.
Their formats are those of sections 1 to 5, with the following additions.

* ``configure`` also writes the ``PROFILE`` registers that hold a bit of an
  IP/UDP flow, after the strides and before ``CTRL``.
* ``ID`` is compared (0x52470002) in ``ipudp_alone``, whose first operations
  read ``ID`` and every ``PROFILE`` register before the configuration and
  write and read back each of them. Every other case reads the eight
  registers back after drain, and the reset cases also read them at the start
  of the second phase, where a core reset has cleared them, and after an APB
  reset, which leaves them as written.
* Either-or pairs are used for ``PROFILE`` writes in ``profile_write``. The
  write flips the bit of one flow while one of its packets is in the loop, and
  a second write restores the bit once that packet has left. The next packet
  of the flow is then an IR of its own profile under both outcomes, so only
  the one packet has two outcomes. The second block of a pair is the IR of the
  new profile, or the uncompressed packet when the new profile is RTP and the
  packet is not an RTP candidate.

The cases are listed below, counted as in section 6.

====================  ======  =====  =====  =====  ============================================
Case                  Beats   PDUs   APB    Ready  Content
====================  ======  =====  =====  =====  ============================================
``workload_ipudp``    9,600   800    51     100    300 back-to-back 48-byte RTP packets of one
                                                   flow, 300 48-byte IP/UDP packets of one
                                                   flow, then 200 of the two in turn, 374-byte
                                                   fields requested continuously, flag bit 0
``ipudp_alone``       9,827   647    132    100    five IP/UDP flows (CIDs 9, 32, 44, 130 and
                                                   255, one with UDP checksum) at ``REPEAT`` 3,
                                                   1, 0 and 2 and ``REFRESH_SHIFT`` 5, 10 and 2;
                                                   IP-ID offset steps of +1, +2 and +63 in
                                                   UO-1, +64 and -1 as IR-DYN, a second step
                                                   while UO-1 repetitions are left, a step
                                                   during and one right after the UOR-2
                                                   repetitions; TOS, TTL, DF and checksum-flag
                                                   changes; TL 39 and 40, MF, static miss,
                                                   wrong UDP length, TCP, IHL 6 and a bad
                                                   checksum on one flow; 140 back-to-back
                                                   packets of 40 to 47 bytes, 139 of them
                                                   marked full rate
``ipudp_mixed``       20,577  360    133    70     two RTP and three IP/UDP flows, RTP packets
                                                   carried under the IP/UDP profile, UDP
                                                   packets of an IP/UDP flow that never match
                                                   its static words, TCP, random IP-ID steps,
                                                   IP/UDP PDUs up to 1,371 bytes, pauses inside
                                                   packets, a ``TS_STRIDE`` write and a static
                                                   write of one IP/UDP flow between packets
``profile_write``     22,981  1,709  470    100    the bit of an RTP flow and of an IP/UDP flow
                                                   flipped at 29 offsets from 16 beats before
                                                   to 12 beats into one of their packets, with
                                                   two flows of the same register beside them;
                                                   then a ``PROFILE3`` write that changes no
                                                   bit among traffic, and three writes to
                                                   ``PROFILE3`` and ``PROFILE4`` that move 3, 4
                                                   and 5 of eight flows while the others run;
                                                   second phase: the stride sweep of section 8.1
``ipudp_loss``        9,616   679    64     90     an IP/UDP flow that loses 1, 13, 30, 62, 64
                                                   and 300 packets upstream (IP-ID steps), more
                                                   losses during UO-1 repetitions, IR-DYN and
                                                   UOR-2, a packet dropped on its checksum and
                                                   two sent uncompressed; an RTP flow with an
                                                   SN gap beside it
``reset_core_ipudp``  10,747  170    176    75     as ``reset_core``, with two IP/UDP flows
``reset_apb_ipudp``   8,743   141    110    100    as ``reset_apb``, with two IP/UDP flows
``reset_both_ipudp``  9,772   170    224    50     as ``reset_both``, with two IP/UDP flows
====================  ======  =====  =====  =====  ============================================

Link loss is a property of the decompressor, which the testbench does not
model. For ``ipudp_loss`` the model's tests remove 13 PDUs of the IP/UDP flow
before every UO-0 that follows 14 others, and 30 before every UO-1 that
follows 31 UO-0 packets, and require the packet after the gap to decode. With
14 removed the next UO-0 must fail its CRC. The testbench compares the
block's PDUs with the same ``expect.hex`` byte for byte.

The model's tests also check that ``ipudp_alone`` reaches the rows of the
type table that are named above, and that the pairs of ``profile_write``
differ only for the flipped flow while the flows beside it stay in UO-0.

8.1 Stride sweep of the final revision
--------------------------------------

The second phase of ``profile_write`` sweeps a ``TS_STRIDE1`` write, which
leaves the register's value, over a packet of an IP/UDP flow (flow 40, 48
bytes, ``CTRL`` 0x4411, so ``REPEAT`` 1 and ``REFRESH_SHIFT`` 4), in the 60
steps of section 6.1. The flow is in SO and *x* carries SN 16, a refresh IR,
so a write served after the context read and one served after the encode
give the same blocks. The next packet starts 120 idle cycles after *x*, and
its pair is linked to that of *x* (section 2.2). The pairs are listed below.

=====================  ==========================  ==========================
Packet                 Write after the read        Write before the read
=====================  ==========================  ==========================
*x*                    IR of SN 16                 IR of SN 0
next                   IR of SN 0                  repeated IR of SN 1
=====================  ==========================  ==========================

A second ``TS_STRIDE1`` write after the next packet clears every context, and
the flow starts again 400 idle cycles later from SN 0. The pause closes a
1,000-byte field, whose padding has left the egress by then, so the IRs of
the restart never find ``s_axis_tready`` low, which would move the later
steps off their ``apb_clk`` phases. The flow's ``PROFILE`` bit is the only
one set in this phase, so the writes of ``configure`` clear the bits of the
first phase's flows.
