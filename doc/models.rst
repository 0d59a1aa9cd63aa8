=====================================
rohc_gse Protocol Models
=====================================

Two Murphi models check the two protocols of ``rohc_gse`` that carry state
from one packet to the next: the ROHC context loop with its scoreboard, and
the GSE fragment IDs with the data-field fill policy. They were written before
the RTL and are run with Rumur. Each model holds the rules of the
specification, checks them at the smallest size at which requests collide, and
carries a ``VARIANT`` constant that selects one deliberate fault. Every variant
fails with a counterexample, and each counterexample below is written as a
bench case.

1. Context loop
===============

1.1 Design modelled
-------------------

``model/murphi/context_loop.m`` advances the loop one ``core_clk`` cycle per
step. In each cycle the environment chooses whether the parser takes a beat
and whether the encode stage may advance, so that ingress gaps and egress
stalls hold the pipeline at any stage. Packets of two flows, a scoreboard,
the context-valid register, the dynamic context and one pending APB write are
held in the state.

The loop runs as follows for one packet of flow f.

* Beat 0 carries the flow index.
* In the cycle in which beat 1 is taken, the read is requested, and a
  scoreboard entry is taken unmarked at the edge that ends the cycle. Beat 1
  is held while an entry of f is in the scoreboard, up to its write edge, or
  while the scoreboard is full.
* At the next edge, the read edge, the static words and the dynamic word of f
  are read and valid(f) is sampled, whether or not beat 2 has been taken.
* The SRAM output is captured one edge after the read edge and kept in the
  entry.
* After beat 9 the entry may encode. The encode takes the oldest entry, and
  its cycle ends with the write edge on port B, which releases the entry. The
  packet is an IR when valid(f) was clear at the read or when a TS-stride
  write marked the entry. An IR whose entry is not marked sets valid(f).
* The profile bit of the final revision is sampled with valid(f) at the read
  and kept in the entry, as the static words are. An entry that a static or
  profile write marked may still be compressed with the values it read.
* A static-word write is served only in a cycle without a context read,
  since the static SRAMs have one port. Profile-bit and TS-stride writes are
  served in any cycle. A write stores its value and clears valid(f) (every
  valid bit for a stride write) at the edge that ends the cycle served, and
  marks the entries of those flows that the scoreboard holds at that edge. A
  write at the edge that takes an entry is therefore seen by its read, and a
  write at the read edge or later marks it.
* A firmware write to a dynamic-context address completes with an error and
  changes nothing.
* ``core_rst_n`` clears valid, the scoreboard, the parser and the pending
  write at any cycle.

A checker follows the decompressor. Each packet is numbered by the parity of
its place in its flow, and each dynamic word by the number of the packet that
wrote it. Configuration is tracked as versions, and an IR records in the
checker the versions that the decompressor now holds.

1.2 Properties
--------------

The model checks the properties listed below. Covers make sure that the
collisions happen at all, and a cover that is never hit fails the run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Data
     - A compressed packet uses the dynamic word written back by the previous
       packet of its flow, the static words and the profile bit that the
       decompressor holds, and the TS stride in force at its last IR.
   * - Ownership
     - A valid context never holds a word that the compressor did not write.
   * - Order
     - Packets of a flow are encoded in arrival order.
   * - Firmware rule
     - After a configuration write to f is served, the first packet of f
       whose read edge comes after the write's edge is an IR.
   * - Capture
     - The context word is captured before the fields of its packet are in.
   * - Deadlock
     - Rumur's check for a state whose only move leads back to itself, and
       the liveness property that from every state the pipeline can drain
       with no entry, no packet and no pending write.
   * - Covers
     - Read held by an entry of its flow. Write served before the read
       request, at the entry edge, at the read edge, while the read is in the
       SRAM, while the fields come in, while the encode is held, in the encode
       cycle, and in the cycle of an IR write-back.
       Stride-marked entry sent as IR. Marked entry compressed with its old
       words. Scoreboard full.

1.3 Sizes and run time
----------------------

The table gives each configuration that ``run.sh`` checks. Times were
measured with Rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 24 22 12

   * - Configuration
     - Flows
     - Slots
     - Writes offered
     - States
     - Time
   * - ``context_loop``
     - 2
     - 2
     - static, stride, dynamic
     - 586,384
     - 16 s
   * - ``context_loop_final``
     - 2
     - 2
     - static, profile, dynamic
     - 1,060,950
     - 30 s
   * - ``context_loop_1slot``
     - 2
     - 1
     - all four
     - 1,045,125
     - 24 s

With two slots, two packets can sit between read and write-back while a third
is held at its beat 1. The one-slot run covers the hold on a full scoreboard.
Three flows with two slots did not finish in ten minutes and were cut. With
all four kinds of write and two slots, the model passes with 8,406,533 states
in 249 s, too close to the five-minute limit of ``run.sh``. That run is split
into the first two above, so that stride and profile writes meet in
``run.sh`` only with one slot. The base
revision has no profile bits, and ``context_loop`` is its configuration.

1.4 What the model leaves out
-----------------------------

* Beats 3 to 8 and the payload beats do nothing in the loop, so they are
  modelled as idle cycles, which the free ingress gaps already cover. The
  model therefore checks every stall pattern but not the 8-cycle budget from
  read issue to write edge, which belongs to timing.
* The design's single scoreboard entry holds every beat 1 while it is in use.
  The model holds beat 1 only for an entry of its flow or a full scoreboard,
  and frees a slot for another flow in the write-back cycle, so it allows
  more schedules than the design has.
* Packets that are sent uncompressed after their read, pass-through packets,
  refresh, and the rule that any SN step other than +1 forces IR-DYN for that
  packet and the next L packets. These only add IRs or packets without a read.
  IR-DYN counts as a compressed packet, because it relies on the static words.
* Word contents. Configuration versions are compared modulo 2, so two writes
  to one item within one packet's life look like none to the data check. The
  firmware rule and the marking do not depend on this.
* The APB clock crossing, APB reads, ``apb_rst_n`` and labels.
* The packet formats and the type choice of the IP/UDP profile, which use the
  loop as the RTP profile does. A profile write that changes no bit is a
  write without effect and is not modelled.

1.5 Rules the specification must state
--------------------------------------

The model runs only with the rules in the next table. The last column names
the variant whose counterexample shows the rule to be needed.

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - No.
     - Rule
     - Variant
   * - C1
     - The read is requested in the cycle in which beat 1 is taken, and the
       scoreboard entry is taken unmarked at the edge that ends it. The static
       read, the dynamic read on port A and the sample of valid(f) (and of the
       profile bit) all take place at the next edge, whether or not beat 2 has
       come. A held beat 1 requests nothing.
     - 8
   * - C2
     - A static-word write is served only in a cycle without a context read,
       because the static SRAMs have one port and the read would be lost.
       TS-stride and profile-bit writes are never held off. Every write stores
       its value and clears valid bits at one edge.
     - 5
   * - C3
     - Beat 1 is held while any scoreboard entry holds its flow, up to and
       including the cycle of its write-back. The entry is released at the
       write edge, and no earlier, so the next read of that flow comes at
       least two edges after the write edge. Port A and port B never address
       one word in one cycle.
     - 1, 2
   * - C4
     - The scoreboard has one entry for each packet that can be between read
       and write-back, and a read is held while it is full.
     - (1-slot run)
   * - C5
     - Each entry keeps its own copy of the captured dynamic word until its
       encode. The capture register at the macro pins loads on the second
       edge after every read without an enable, and a later read of another
       flow can land before an earlier packet encodes.
     - (structure)
   * - C6
     - A served write marks every entry of the flows it invalidates, and the
       write-back of a marked entry leaves valid(f) clear.
     - 3
   * - C7
     - An entry that a TS-stride write marked before its encode is sent as an
       IR. The TS stride is read at the encode, so without this rule a write
       between read and encode gives a compressed packet with the new stride
       on a context that the decompressor built with the old one. The profile
       bit is sampled at the read and needs no such rule.
     - 4
   * - C8
     - When a write is served in the cycle of an IR write-back of its flow,
       the clear wins and valid(f) stays clear.
     - 6
   * - C9
     - Firmware has no write path to the dynamic SRAMs. A write to a
       dynamic-context address completes with ``apb_pslverr`` and changes
       nothing.
     - 7
   * - C10
     - Entries encode oldest first, and there is no bypass. ``core_rst_n``
       drops every entry without a write-back and clears valid.
     - (order)
   * - C11
     - A profile write stores the new bit and clears valid(f) of every flow
       whose bit it changes at one edge. A read edge between the two would
       take the new bit with valid(f) still set.
     - 9

C7 keeps the rule of the Architecture Plan (section 3.1), which lets the
packet in flight go compressed with its old static words, and applies it to
the profile bit as well, since the bit is sampled with those words. Only the
TS stride, which is read at the encode, forces an IR.
C5 costs one 96-bit register per scoreboard entry.

1.6 Counterexamples
-------------------

Each case below is the shortest trace of its variant, in design terms, and is
to be run as a bench case against the correct RTL with the expected result
given.

1. **Scoreboard hold removed** (variant 1). Three packets A, B and C of one
   flow are sent back to back after reset while the egress is stalled, so
   that A's encode is held until C takes beat 1. A and B read with valid(f)
   clear and are IRs. A's write-back sets valid(f), and C's read edge falls
   in the cycle of B's write-back, so C captures an undefined word and goes
   out compressed from it. Expected: C's beat 1 waits for B's write-back, and
   the decoder rebuilds every header.
2. **Entry released before its write edge** (variant 2). The same three
   packets are sent, and each entry is released once its packet's fields are
   in while its write-back is held. B and C take beat 1 without waiting, and
   C's read meets B's write on the other port as in case 1. Expected: every
   beat 1 waits for the write edge of the packet before, the wrapper's
   same-address assertion never fires, and every packet decodes.
3. **Write not marking the entry** (variant 3). The first packet of flow f
   after reset (an IR) is read, and a static write to f is served in the
   cycle after the read edge. The IR's write-back sets valid(f), and the next
   packet of f goes out compressed. Expected: the next packet of f is an IR
   with the new fields.
4. **Stride-marked entry still compressed** (variant 4). An IR establishes
   flow f, and the second packet of f reads with valid(f) set. A TS-stride
   write takes effect at that packet's read edge, after the sample. The
   packet goes out compressed with the new stride. Expected: that packet and
   the next are IRs, and the decoder accepts both.
5. **Static write served in the read cycle** (variant 5). A static write to
   another flow is pending when the first packet of f after reset has taken
   beat 1. It is served in the read cycle, and the single port returns no
   static words of f. The IR carries words that are not the flow's, and the
   next packet of f goes out compressed against them. Expected: the write is
   served in the next cycle, the IR carries the flow's words, and every
   packet decodes.
6. **Set winning over clear** (variant 6). A static write to f is served in
   the cycle of the write-back of an IR of f. Expected: valid(f) stays clear,
   and the next packet of f is an IR.
7. **Firmware write to a dynamic word** (variant 7). An APB write to flow f's
   dynamic word lands in the encode cycle of an IR of f, and the context ends
   valid with a word the compressor never wrote. Expected: the access ends
   with ``apb_pslverr``, and the next packet of f is compressed correctly.
8. **Valid bit sampled at the entry edge** (variant 8). An IR establishes
   flow f. A static write to f takes effect at the edge that takes the entry
   of the next packet of f, and valid(f) is sampled at that edge, before the
   clear. The packet reads the new static words with valid(f) set and goes
   out compressed, although the decompressor holds the old words. Expected:
   valid(f) is sampled at the read edge, and the packet is an IR with the new
   fields. The bench offers the write in every cycle from beat 0 to beat 3.
9. **Profile bit stored before the clear** (variant 9, final revision). An IR
   establishes flow f. A profile-bit write to f stores the new bit at the
   edge that takes the entry of the next packet of f, and clears valid(f) one
   edge later, at its read edge. The packet takes the new profile with
   valid(f) set and goes out compressed under the new profile against a
   context that the decompressor built under the old one. Expected: a packet
   read before the write goes out under the old profile and decodes, and the
   first packet read after it is an IR of the new profile. The bench offers
   the write in every cycle from beat 0 to beat 3 of a packet of f.

2. Fragment IDs
===============

2.1 Design modelled
-------------------

``model/murphi/fragment_ids.m`` works at the level of data fields and GSE
packets. The encapsulator hands PDUs to the packer, the modulator requests
data fields of two lengths, and the packer fills each field one GSE packet at
a time with the policy below. Every GSE packet is delivered to a GSE receiver
in the model, which keeps one reassembly state per fragment ID. A message that
the receiver's state does not expect is an error. The packer handles its
field in this order.

1. Rests whose age has reached ``REST_AGE`` go first, oldest first.
2. The next PDU follows. If its flow has an open rest, that rest is resumed
   first. Otherwise the PDU goes whole if it fits, or it is split if an ID is
   free, the start fragment carries at least one byte, and the rest (the PDU
   bytes not sent plus the 4-byte CRC-32) fits the 2,048-byte buffer.
3. If the PDU can be neither placed nor split, the oldest rest that has a
   packet in the space left fills it. If that rest ends and frees an ID, step
   2 is tried again in the same field.
4. When no PDU waits, rests are resumed oldest first.
5. Otherwise the field is padded.

A start fragment takes the field to its end. A resumed rest that does not fit
goes as a middle fragment that keeps at least one PDU byte back, and the end
fragment carries its last PDU bytes and the CRC-32. The ID is freed when the
end fragment is sent, and it may then be used again in the same field. The age
of a rest is 0 at its split and counts every field end, its own field
included, up to ``REST_AGE``. The split may take any free ID, and the model
tries each.

Sizes are small integers that keep the order of the real sizes. The table
gives each one with the byte value that it stands for.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Quantity
     - Model
     - Design
   * - Whole packet header, with label
     - 2
     - 10 bytes
   * - Start fragment header
     - 3
     - 13 bytes
   * - Middle or end fragment header
     - 1
     - 3 bytes
   * - CRC-32
     - 1
     - 4 bytes
   * - Fragment buffer
     - 9
     - 2,048 bytes
   * - PDU length
     - 1 to 10
     - up to 2,048 bytes
   * - Data field
     - 5 or 8
     - 374 to 7,264 bytes
   * - ``REST_AGE``
     - 4
     - 4 (default)

As in the design, the longest PDU can always be split in a new field but not
always in the end of a field, and a PDU can be longer than a field.

2.2 Properties
--------------

The model checks the properties in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Order
     - PDUs of a flow complete at the receiver (whole, or by their end
       fragment) in arrival order.
   * - Padding
     - A field is padded only when no open rest and not the next PDU has a
       legal GSE packet in the space left.
   * - ID reuse
     - A start fragment never uses an ID that is open at the receiver, and a
       split never takes an ID that the packer holds.
   * - Buffer
     - A rest never exceeds its fragment buffer.
   * - Unexpected messages
     - A middle or end fragment on a closed ID, a middle fragment that leaves
       the end fragment without data and CRC-32, and an end fragment whose
       length does not complete the PDU are errors.
   * - Deadlock
     - Rumur's stuttering check, and the liveness property that from every
       state every PDU can be delivered with no rest open.
   * - Covers
     - Every ID open. Split taking the last free ID. Rest resumed ahead of a
       PDU of its flow. Rest filling the space of a PDU that cannot go.
       Padding while something waits that cannot fit.

2.3 Sizes and run time
----------------------

The table gives each configuration that ``run.sh`` checks, with times
measured on two threads. The queue is the number of PDUs that the packer can
see, so a queue of 2 puts a second PDU of a flow behind the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 20 12

   * - Configuration
     - ``FRAG_IDS``
     - Flows
     - Queue
     - States
     - Time
   * - ``fragment_ids``
     - 2
     - 3
     - 2
     - 1,780,268
     - 45 s
   * - ``fragment_ids_3ids``
     - 3
     - 4
     - 1
     - 393,029
     - 16 s
   * - ``fragment_ids_4ids``
     - 4
     - 5
     - 1
     - 1,194,914
     - 100 s

Every run has one flow more than IDs, so that a PDU of a new flow can find
every ID open. With three IDs and a queue of 2 the run took 771 s, most of it
in the liveness check, so the runs with three and four IDs use a queue of 1.

2.4 What the model leaves out
-----------------------------

* Labels and label reuse. The whole-packet header always carries its label,
  so a fit that needs the 4-byte reuse header is not covered.
* Word timing: the rest being written while it is read, the packer's one-cycle
  loop, the rotator and the egress handshake.
* Field values. The model carries lengths only, not the CRC-32 or Total
  Length contents.
* The CRC-32 is one unit. A middle fragment that keeps one PDU byte back
  therefore leaves at most one unit of its field, less than the shortest
  packet, while the design can leave 4 bytes, in which another rest's middle
  fragment may follow.
* A bound on delay. Liveness says that every PDU can still be delivered, not
  how soon, and fairness between flows is not checked.

2.5 Rules the specification must state
--------------------------------------

The model runs with the rules in the next table, and each names the variant
that shows it to be needed.

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - No.
     - Rule
     - Variant
   * - F1
     - When the next PDU can be neither placed nor split, a rest fills the
       space before any padding.
     - 1
   * - F2
     - A PDU whose flow has an open rest waits until that rest has ended.
     - 2
   * - F3
     - A split needs a free ID, at least one PDU byte in the start fragment,
       and a rest of the PDU bytes not sent plus 4 CRC bytes of at most 2,048
       bytes. Otherwise the PDU is treated as unsplittable in this field.
     - 3
   * - F4
     - An ID is freed when its end fragment has left the packer, and no
       earlier.
     - 4
   * - F5
     - Steps 1, 3 and 4 take the oldest rest that has a packet in the space
       left, not only the oldest rest.
     - 5
   * - F6
     - When the own-flow rest of the next PDU has no packet in the space left,
       step 3 applies to the other rests.
     - (cover)
   * - F7
     - Start and middle fragments carry PDU bytes only. A middle fragment
       carries the lesser of the space less 3 bytes and its PDU bytes less
       one, so the end fragment carries at least one PDU byte and the whole
       CRC-32.
     - 6
   * - F8
     - Padding closes a field only when no open rest and not the next PDU has
       a legal GSE packet in the space left. The packer never waits inside a
       field for a PDU.
     - 1, 5
   * - F9
     - The age of a rest starts at 0 at its split and counts every field end,
       its own included, up to ``REST_AGE``.
     - (structure)

F8 makes exact the rule that padding waits for "a space smaller than the
shortest GSE packet". A field can end with something waiting that has no
packet in the space left, and the model reaches this. A PDU that does not fit
whole needs at least 14 bytes for its start fragment, and a 2,048-byte PDU
needs 17 bytes because of F3. A rest with one PDU byte left needs an 8-byte
end fragment because of F7, so F5 is needed as well.

The V4 and V5 faults stay hidden when ``REST_AGE`` is 2 or 3 in the model's
units, because an aged rest is then always sent before the ID or the space is
at stake. The model and the bench cases below therefore run at the default of
4.

2.6 Counterexamples
-------------------

Each case is the shortest trace of its variant. Sizes are in model units with
bytes given where the case is to be built in the bench, which checks each
field with its GSE receiver model.

1. **Padding while a rest waits** (variant 1). PDU A (flow 0, 4) is split in a
   5-unit field, leaving a rest of 2. In the next 5-unit field PDU B (flow 1,
   1) goes whole and leaves 2 units, and PDU C (flow 1, 1) neither fits nor
   can be split there. The variant pads, while a middle fragment of A's rest
   would fit. Bench case: a field in which, after whole packets, 4 to 13 bytes
   remain, a PDU that does not fit is next, and a rest of another flow is
   open. Expected: the field ends with a middle fragment of that rest.
2. **PDU ahead of its own rest** (variant 2). PDU A (flow 0, 4) is split, and
   PDU B (flow 0, 1) goes whole in the next field before A's rest. Bench case:
   a flow of 1,500-byte PDUs followed by a 40-byte PDU of the same flow, with
   374-byte fields. Expected: the 40-byte PDU completes after the larger one.
3. **Split past the buffer** (variant 3). PDU A (flow 0, 2) goes whole in an
   8-unit field and leaves 4 units. PDU B (flow 0, 10) would leave a rest of 10
   in a buffer of 9. Bench case: a 2,048-byte PDU next when 14, 15 or 16 bytes
   remain in a field. Expected: no start fragment in that field, and the PDU
   starts the next field.
4. **ID freed at the first resume** (variant 4). PDU A (flow 0, 7) is split
   on ID 0, and its rest goes as a middle fragment in the next field, which
   frees ID 0 in the variant. PDU B (flow 1, 4) is then split on ID 0 while A
   is still open at the receiver. Bench case, with ``FRAG_IDS`` of 2: a PDU
   spread over at least three 374-byte fields while PDUs of other flows are
   split. Expected: no start fragment on an ID whose end fragment has not
   been sent.
5. **Only the oldest rest considered** (variant 5). PDUs A (flow 0, 7) and B
   (flow 1, 4) are split in two fields, and A's rest goes as a middle fragment
   in the third, leaving one PDU byte. In an 8-unit field PDU C (flow 2, 4)
   goes whole and leaves 2 units. A's end fragment needs 3, so the variant
   pads, while a middle fragment of B's rest fits. Bench case: a rest with one
   PDU byte left, 4 to 7 bytes at the end of a field, and a younger rest with
   at least two bytes left. Expected: a middle fragment of the younger rest
   ends the field.
6. **Middle fragment up to the last PDU byte** (variant 6). PDU A (flow 0, 6)
   is split in a 5-unit field, leaving a rest of 4. In the next 5-unit field
   its end fragment needs 6, and the variant's middle fragment takes all 4
   units, which leaves the CRC-32 alone to the end fragment. Bench case: a
   324-byte PDU split in a 23-byte field, then a field of 318, 319 or 320
   bytes, then one of 8 bytes. Expected: a 316-byte middle fragment with 313
   PDU bytes, 2 to 4 bytes of padding, and an 8-byte end fragment with the
   last PDU byte and the CRC-32.

3. Running the models
=====================

``model/murphi/run.sh`` (``make model``) needs the ``rumur`` package and a C
compiler, and installs nothing. It generates each verifier with Rumur,
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it with a limit of 300 s,
writing under ``build/model/``. It runs the six configurations of the correct
models, then every variant, which must fail with its named property. The
variants run on one thread without symmetry reduction, so that each gives the
same trace every time and names flows and IDs as they were. A verdict line is
printed for each run, and the script exits non-zero on any failure, timeout or
missing tool. A full run takes about six minutes, and no single run takes
more than two.
