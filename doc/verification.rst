==========================================
rohc_gse: top-level testbench
==========================================

1. Testbench
============

The testbench ``rohc_gse_tb`` drives the block at its ports only and checks
every output against the specification and the PDUs that the reference model
expects. It is written from the specification, the interface specification
and the testbench vectors document, without reference to the RTL, apart
from one figure taken from a run: the 12 cycles up to the first beat of an
8-byte end fragment that opens a field, within which the padding after it is
judged (section 5). It runs under Verilator (``--binary --timing``) from
the project's root, reads its vectors with ``$fgets`` and writes no file.

``core_clk`` runs at the period given by ``+period_ns`` (8.333 ns by default)
and ``apb_clk`` at 20 ns. Both resets fall 1 ns after time 0, so that their
asynchronous clears act, and ``core_rst_n`` is released at 251.3 ns.
``apb_rst_n`` is released 100 ns later, and the first APB access is presented
at that instant, so that every run makes an access in the first ``apb_clk``
cycle after an APB reset.

The testbench is built from the units listed below, one module a file.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``bench_pkg``          failure record, vector reader, CRC-32
``stream_source``      ingress AXI4-Stream master from ``ingress.hex``
``modulator_model``    data-field requests from ``dfl.hex``, random
                       ``m_axis_tready`` from the seed
``apb_master``         APB3 master running ``apb.hex``, access probe in reset
``gse_receiver``       data-field framing, GSE parser, reassembly, CRC-32,
                       fill-policy checks, PDU comparison
``either_link``        sides of linked either-or pairs, bound into
                       ``gse_receiver``; ``make bench-links`` only
``port_monitor``       handshake and reset rules at the ports
``rohc_gse_tb``        clocks, resets, phases, throughput, watchdog, verdict
=====================  ======================================================

``scripts/run_bench.sh`` builds the testbench in ``build/bench`` from the
files of ``design.json``, the kit's SRAM models (with ``FUNCTIONAL``) and a
behavioural model of ``sg13g2_slgcp_1`` in ``tb/sim``, and then runs every
``+test`` entry of ``design.json``, or the runs named on its command line. It
exits non-zero when a run fails.

2. Checks
=========

Every check below ends the run with ``BENCH FAIL`` and the first reason. The
last line is ``BENCH PASS`` only when no check failed.

========================  =====================================================
Check                     Rule
========================  =====================================================
PDU content               each reassembled PDU equals the next expected PDU
                          of its flow in protocol type, label, length and
                          every byte; an either-or pair accepts either block
Linked pairs              the either-or pairs that ``links.hex`` links come
                          out with the same block, first or second
                          (section 4.3; ``make bench-links`` only)
Completeness              every expected PDU is received, and no PDU arrives
                          that no flow expects
Start order               whole packets and start fragments begin the PDUs
                          in the order of ``expect.hex``
Field framing             ceil(``dfl_bytes``/4) beats, ``m_axis_tlast`` on the
                          last beat only, ``m_axis_tkeep`` all ones except the
                          last beat, which marks ``dfl_bytes`` mod 4 bytes
Request handshake         no egress beat outside a field, ``dfl_ready`` low
                          from the cycle after a request until the field's
                          last beat has been transferred, and high at every
                          other edge once it has risen after the core reset
GSE headers               S, E and LT as in the specification, section 7.1;
                          the GSE length fits in the field; label reuse only
                          after a labelled or reused packet of the same field
Padding                   first four bits zero, every padding byte zero
Split PDUs                CRC-32 over total length, protocol type, label and
                          PDU; total length equal to the PDU length plus 8;
                          the last PDU byte only in the end fragment, which
                          carries all four CRC-32 bytes after it
Fragment IDs              below the expected ``FRAG_IDS``, never started again
                          while open, middle and end only for an open ID
Fill policy               a start fragment fills the field; a PDU is split
                          only when it does not fit whole with its label and
                          its rest is at most 2,048 bytes; a middle fragment
                          is sent only where the end fragment does not fit,
                          and carries the field less 3 bytes or its PDU bytes
                          less one, whichever is fewer; a rest whose age
                          reached ``CTRL.REST_AGE`` is resumed before anything
                          else where it fits; with flag bit 1, no padding of
                          4 bytes or more while an open rest fits in them; a
                          rest fits where its end fragment fits, or where 4
                          bytes or more are left and it holds two or more PDU
                          bytes, so a rest with one PDU byte needs 8 bytes
Settled fields            every decision from the field start up to the first
                          whole packet or start fragment as the fill policy
                          gives it for the next PDU, the lowest free ID
                          included; a rest that does not fit is passed over,
                          and a PDU whose flow holds such a rest waits
                          behind it
Padding hold              the egress pause before the beat that holds the
                          first padding byte is at most the hold (32 cycles
                          in a field that carries a packet, else 1,024) plus
                          12. It is at least the hold minus 4 where the next
                          PDU would have fitted in the padding, whole or
                          split, no rest was open, ``m_axis_tready`` was high
                          for the pause and 16 cycles before it, and no late
                          bytes can shorten the pause (specification,
                          section 8.2): in an empty field (1,024 cycles);
                          after a whole packet with a PDU of more than 8
                          bytes whose beats after the one with its first byte
                          left with no egress pause (32 cycles); and after an
                          8-byte end fragment that opens a field, whose first
                          beat followed at most 12 cycles of
                          ``m_axis_tvalid`` low from the request and whose
                          second beat left with no pause (26 cycles)
Egress stall              ``m_axis_tvalid`` held, with data, keep and last
                          unchanged, until ``m_axis_tready``
Core reset                ``s_axis_tready``, ``m_axis_tvalid`` and
                          ``dfl_ready`` low at every edge in reset and at the
                          two edges after release; ``dfl_ready`` high within
                          six edges after release
Enable                    ``s_axis_tready`` low until a ``CTRL`` write with
                          ``ENABLE`` set has started since the last core reset
APB reset                 ``apb_pready`` low in reset
APB accesses              ``apb_pslverr`` as expected, read data where asked;
                          ``apb_pslverr`` low while ``apb_pready`` is low
Timed counters            ``CNT_FIELDS``, ``CNT_FRAGMENTS`` and
                          ``CNT_PAD_BYTES`` between the egress counts 4 cycles
                          before the ``SNAPSHOT`` access and at its end (plus
                          one start fragment, which is counted at its
                          decision)
Full-rate beats           a beat marked full rate is accepted in the first
                          cycle it is presented
Access in core reset      completes within 4 wait states with
                          ``apb_pslverr`` set
Throughput                flag bit 0: at least 4.0 bytes a cycle
Long fields               flag bit 2: ``s_axis_tready`` low only after an
                          ingress pause of 25 cycles or more, once for each
                          such pause; low from the 108th beat after the pause,
                          high again 13 cycles after the last beat of the
                          field in progress, and low for ceil(*F*/4) - *G* - 52
                          cycles, with *F* the padding bytes of that field and
                          *G* the pause
Watchdog                  an ingress beat, a GSE packet other than padding or
                          an APB access at least every 20,000 cycles plus the
                          longest idle count of the vectors
========================  =====================================================

The receiver finds a PDU's flow by its label, because a GSE packet carries no
flow index. When flows share a label, the PDU is compared with the next
expected PDU of each of them.

3. Resets and phases
====================

A run's own reset is asserted 1.3 ns after the ``core_clk`` edge at which the
ingress beat count of ``config.hex`` is reached, and is held for the length
given there. An optional eighth line of ``config.hex`` moves that offset, in
ps.

``core_rst_n`` (plans 1 and 3) ends the phase on every side. The receiver
checks the whole GSE packets of the field in progress, drops the rest of the
field and every open fragment ID, and removes the phase's outstanding PDUs,
so that the PDUs received form an in-order prefix of each flow. The ingress
source skips to the next phase and presents its first beat during the reset,
where it must not be accepted. The modulator keeps its next request valid
through the reset. The APB master drops the rest of the phase's operations.
With ``core_rst_n`` alone it makes one read of ``ID`` during the reset, which
must end at once with an error, and it starts the next phase 10 ``apb_clk``
cycles after the release, when the core reset's copy in the APB domain has
been released too.

``apb_rst_n`` alone (plan 2) loses only the APB access in flight. The next
operation is presented at the release, in the first ``apb_clk`` cycle, and
must complete normally. The datapath is checked exactly.

Without a reset (plan 0), a phase marker only orders the work. The APB master
passes it once the phase's operations are done, the last of which wait for
every expected PDU of the phase, and the ingress source starts the next phase
once that phase's leading operations of start condition 0 are done.
``static_rewrite`` and ``profile_write`` use such a phase for their stride
sweep.

4. Runs
=======

Each run reads the case of the same name from ``tests/cases``. The runs are
listed below with the design-review findings that they cover. The receiver's
checks of section 2 apply in every run, so R8 and S4 are covered by all of
them.

==================  ===========================================================  ==========
Run                 Purpose                                                      Findings
==================  ===========================================================  ==========
``workload``        back-to-back 48-byte RTP packets of one flow with 374-byte   throughput
                    fields at the egress rate; prints the throughput figure
``mixed``           a 324-byte PDU split by fields of 23, then 318, 319 or 320,  R1, R8, S5
                    then 8 bytes, one phase each, where the end fragment with
                    its CRC-32 does not fit the second field; nine flows,
                    both CID sizes, pass-through kinds, static mismatches, a
                    rest of exactly 2,048 bytes, fields of 0 to 7,264 bytes
                    at 70% egress ready
``voice_pt``        voice flow with talkspurts, a PT change, an SN gap and a     R3, S2
                    TS jump, decoded exactly against the model; short packets
                    back to back at full rate
``frag_short``      settled fields that use all four fragment IDs at an odd      R1, S5
                    ``CTRL.REST_AGE``; 1,500-byte packets in 374- and
                    1,000-byte fields, refused split of a maximum-length IR,
                    a rest read up to the word being written
``bulk_order``      one bulk flow in 4,826-byte fields with a slow modulator     R2
``malformed``       truncated, over-long, null-byte and bad-header packets       R6
``static_rewrite``  static rewrite at 29 offsets around a packet of that flow;   R5, D2
                    every flow index, with a static write to another flow;
                    second phase: ``TS_STRIDE0`` write swept over an IR-DYN
                    (section 4.3)
``stride_write``    ``TS_STRIDE`` writes during traffic                          S3
``apb_traffic``     register file, errors, snapshots and reads during traffic    S4
``reset_core``      ``core_rst_n`` alone inside a 1,500-byte packet, access in   R4, R7, S1
                    reset, second phase checked exactly
``reset_apb``       ``apb_rst_n`` alone after a ``SNAPSHOT``, compared read in   R4, S1
                    the first cycle after release
``reset_both``      both resets together inside a 1,500-byte packet, with an     R4, R7
                    APB access in flight
==================  ===========================================================  ==========

The throughput figure of the ``workload`` run is the accepted ingress bytes
divided by the cycles from the first to the last accepted beat, both
included. It is printed as ``FIGURE rtp48_bytes_per_cycle``. Because a beat
holds at most 4 bytes, the figure reaches 4.000 only when ``s_axis_tready``
never falls between those beats.

4.1 Runs with 7,264-byte fields
-------------------------------

Two more runs request 7,264-byte fields at the egress rate, the longest data
field of a DVB-S2 normal frame. Their cases are not in ``design.json``,
because the sign-off bench takes twelve runs at most, so they are run by name:

.. code-block:: sh

   scripts/run_bench.sh long_field long_field_gap

Both send 3,300 back-to-back 48-byte RTP packets of one flow, seven fields of
traffic, with the long-field checks of section 2. In ``long_field_gap`` the
ingress pauses three times: for 24 cycles in field 2, which must not close
it, for 64 cycles in field 3 and for 25 cycles in field 6. Each run prints the
figures below.

====================================  =========================================
Figure                                Meaning
====================================  =========================================
``long_field_bytes_per_cycle``        ingress bytes accepted after the first
                                      field's last beat, divided by the cycles
                                      in which ``s_axis_tvalid`` was high
``long_field_later_stall_cycles``     longest run of ``s_axis_tready`` low
                                      with ``s_axis_tvalid`` high, starting
                                      after the first field
``long_field_stall_cycles``           the same over the whole run
====================================  =========================================

Each run of ``s_axis_tready`` low is also printed with its start cycle, field,
pause and padding bytes. The results of ``scripts/run_bench.sh long_field
long_field_gap`` are given below.

==================  ======  =========  ===============================================
Run                 Result  Rate       ``s_axis_tready`` low
==================  ======  =========  ===============================================
``long_field``      pass    4.000      never; first field accepted at cycle 34, first
                                       ingress beat at cycle 364
``long_field_gap``  pass    3.763      649 cycles from cycle 16,160 in field 3 (64-cycle
                                       pause, 3,060 padding bytes); 1,472 cycles from
                                       cycle 30,034 in field 6 (25-cycle pause, 6,194
                                       padding bytes); none after the 24-cycle pause
==================  ======  =========  ===============================================

The rate of ``long_field_gap`` is below 4.0 only because of those two runs.
A start-up in which the first PDU arrives after the 1,024-cycle hold of an
empty field is not covered by any run. ``scripts/test_checks.py`` builds the
testbench with a packer hold of 40 cycles and requires ``long_field_gap`` to
fail, so that the long-field checks are seen to reject a wrong design.

4.2 Runs at 2 fragment IDs
--------------------------

``FRAG_IDS`` is a localparam of ``rohc_gse_pkg``, which neither a Verilator
``-G`` option nor a define can reach, and the sign-off bench overrides no
parameter. ``make bench-frag2`` therefore runs ``scripts/run_bench.sh
--frag-ids 2``, which compiles a copy of the package with ``FRAG_IDS`` set to
2 in place of the original and runs each case from a copy whose
``config.hex`` expects 2 IDs. The RTL files are not changed. The runs and
their results are given below.

==============  ======  ==============================================================
Run             Result  Notes
==============  ======  ==============================================================
``workload``    pass    4.000 bytes a cycle, no PDU split
``frag_short``  pass    211 PDUs, both IDs used
``bulk_order``  pass    182 PDUs, only ID 0 used, because the one flow resumes its own
                        rest first
==============  ======  ==============================================================

The same bench built at 4 IDs fails the 2-ID ``frag_short`` case at its second
field (a start fragment with ID 2 where the fill policy gives ID 0), so the
runs do depend on the ID count. ``mixed``, ``reset_core`` and ``reset_both``
also passed once at 2 IDs by hand, but are not part of the target. A build
at 3 IDs was not run.

4.3 Stride sweeps
-----------------

A ``TS_STRIDE`` write is served in one ``core_clk`` cycle, which the
testbench can place only through the beat count at which the APB master
starts it and the phase of ``apb_clk``. The second phase of
``static_rewrite`` and, in the final revision, of ``profile_write`` therefore
start the write at 60 points around one packet *x* of a flow in SO: from 16
beats before to 12 beats into *x*, every second beat, with *x* at four phases
of ``apb_clk`` 5 ns apart (testbench vectors, sections 6.1 and 8.1). The
generator shows that two neighbouring starts are less than one ``core_clk``
period apart over that range at any phase of the two clocks, so some step
serves the write in each cycle of the packet, the context read and the
encode included. Each step is an either-or pair of the two outcomes that
the specification, sections 6.3 and 6.9.2, allows.

===========================  ===============================  ================================
Sweep                        Write and swept packet *x*       Outcomes of *x* (and next packet)
===========================  ===============================  ================================
``static_rewrite``, RTP      ``TS_STRIDE0`` from 160 to 200;  IR-DYN that carries 160, or IR
                             *x* an IR-DYN (new TOS)          that carries 200
``profile_write``, IP/UDP    ``TS_STRIDE1`` with its own      IR of SN 16 and IR of SN 0, or
                             value; *x* the refresh IR of     IR of SN 0 and repeated IR of
                             SN 16                            SN 1
===========================  ===============================  ================================

An IR-DYN that carries 200 is neither outcome. In the IP/UDP sweep the pair
of the next packet is linked to that of *x* (testbench vectors, section 2.2),
because one write falls on the same side of both. The unit ``either_link``
fails the run when linked pairs come out on both sides of their write, as an
IR of SN 0 followed by another IR of SN 0 does. It is bound into the receiver
and reads the receiver's count of pairs taken with each block and the place
of each flow in its expected PDUs. The receiver takes every PDU of a data
field at one edge, so the unit solves the sides of the linked groups in a
field from those counts, with every pair that no link names free to take
either side. A field whose counts fit no such choice fails, and so does one
whose counts leave the side of a group open. Pairs lost at a core reset are
not judged.

The unit is not part of the sign-off bench. The sign-off command's design
check refuses every ``bind`` in a bench (``bench/inside``), and the receiver
holds no instance of the unit. ``make bench-links``, which ``make ci`` runs,
builds the final revision's bench with the unit and runs ``profile_write``;
it fails unless the unit judged every linked pair.

The RTP sweep has no linked pairs. A packet that reads a cleared context and
one whose entry a stride write marks after the read are both sent as IR with
stride index 0, and both leave valid clear (specification, sections 6.3 and
6.4). An RTP IR carries the packet's own SN. A write that clears the valid
bit before the read and also marks the entry therefore gives exactly the
PDUs of a write served after the read, and the base revision shows it at no
port.

4.4 Refresh bursts at field ends
--------------------------------

Six runs check the sustained stream of the specification, section 9.1, with
a refresh in it: back-to-back 48-byte RTP packets of one flow (UDP checksum
0, M = 0, TS step 160), ``m_axis_tready`` always high and a request always
waiting, at ``CTRL.REFRESH_SHIFT`` 4 and 10 with 374-, 1,000- and
7,264-byte fields. Flag bits 0 and 2 fail the run on any cycle of
``s_axis_tready`` low after the first beat. Each case starts its SN so that a
field ends with the start fragment of the first IR of a refresh burst
(testbench vectors, section 6.2), which sends no more than 528 packets. The
runs form an extra bench of ``rohc_gse_tb`` in both sign-off configurations,
so the bench check does not run them, and coverage and mutants do.

The six runs take about 0.5 s together.

4.5 Padding holds after late bytes
----------------------------------

``padding_hold`` checks the padding hold of the specification, section 8.2,
where the egress pause before the first padding beat can be shorter than 28
cycles, each time with a PDU after the padding that would have fitted in it.
Its rounds are 300 idle ingress cycles apart, with ``m_axis_tready`` always
high, ``CTRL`` 0x4A31 and every request following the field before at once
(testbench vectors, section 6.3). The figures below are those of the run on
the present RTL, which are the same in both revisions (run record "receiver
padding-hold check").

=====  ======  =================================================  ===============
Kind   Rounds  Content                                            Pause (cycles)
=====  ======  =================================================  ===============
end    10      a field of 20 to 60 bytes takes the start          26 in every
               fragment of a 120- to 400-byte TCP packet, a       round
               field of the rest's *R* bytes a middle fragment
               of *R* - 5 bytes, and a field of 60 to 200 bytes
               opens with the 8-byte end fragment
short  10      one or two RTP packets with PDUs of 4 to 8 bytes,  25 to 27 in 7
               the second reusing the label, most of them UO-1    rounds, 31 or
               with the marker set                                32 in 3
long   8       one whole packet with a PDU of 14 to 100 bytes     31 or 32
late   6       a whole 60- to 120-byte TCP packet whose ingress   8, 10 and 13
               pauses for 20 to 40 cycles before its last or      where the last
               last but one beat                                  bytes came
                                                                  late, else 32
=====  ======  =================================================  ===============

The receiver prints how many paddings it judged on the lower bound: here 10
after whole packets (31 cycles at least), all 10 after 8-byte end fragments
(26 cycles), and 15 paddings in used fields not judged. With the receiver
as it was before the check was changed, the run stops at its first field,
whose last PDU, of 6 bytes, came late: "padding after an egress pause of 27
cycles, before the hold of 32 cycles". ``scripts/test_checks.py`` requires the ten
judged end fragments, and builds the testbench with a packer hold of 28
cycles, which must fail the run at a 27-cycle pause after a whole packet,
and of 27 cycles, which must fail it at the 21-cycle pause after the first
round's end fragment. The run is an extra bench of ``rohc_gse_tb`` in both
sign-off configurations, so the bench check does not run it, and coverage
and mutants do. It takes about 0.2 s.

5. Readings of the specification
================================

The following points were decided where the documents leave a choice.

* The ingress idle count runs from the previous beat's transfer, the request
  idle count from the previous request's acceptance.
* ``dfl_ready`` must be low from the cycle after a request is accepted. A
  request of 0 bytes produces no field.
* Ready and valid must be low at the first two ``core_clk`` edges after the
  release of ``core_rst_n``, and ``dfl_ready`` must be high by the sixth.
* An access during a core reset "completes at once": the testbench allows up
  to 4 wait states.
* A whole packet must reuse the label wherever the specification allows it.
  The testbench checks only that a reused label resolves, so a whole packet
  that carries a label it could have reused is not detected.
* A PDU that fits whole with its 6-byte label must not be split. The
  specification also counts a PDU as fitting when only its size with label
  reuse fits, but the testbench accepts a split there.
* The lowest free fragment ID is checked only in settled fields. Elsewhere an
  ID is freed when its end fragment has left the packer, which the egress does
  not show to the cycle. Within a field, an ID freed by an end fragment is free
  for the next decision, because that decision starts again at step 1.
* The age of a rest counts the fields that started after the one holding its
  start fragment, the current field included. A rest is due at
  ``CTRL.REST_AGE`` (0 acts as 1), which the testbench follows from the
  ``CTRL`` writes and resets to 4 at a core reset.
* Bytes of the last beat beyond ``dfl_bytes`` are not checked.
* The specification starts the 32-cycle padding hold inside the packer, once
  the packet before has at most 8 bytes left to assemble, and shortens the
  egress pause by each cycle that those bytes come late (section 8.2). The
  egress shows a late PDU word as a pause before one of the packet's beats
  after its first, which holds header bytes only, so the testbench judges the
  lower bound only where those beats left with no pause, and never after a
  PDU of 8 bytes or fewer, whose words the compressor can deliver after the
  packet has started. Late bytes only shorten the pause, so the upper bound
  is judged after every packet. The testbench allows 4 cycles below the hold
  and 12 above it.
* An 8-byte end fragment that opens a field is judged against 26 cycles
  only where ``m_axis_tvalid`` was low for at most 12 cycles from the
  request to its first beat. The 12 cycles are the design's figure, which
  every end round of ``padding_hold`` gives, not the specification's: a rest
  whose last bytes are still to arrive delays that beat and shortens the
  pause by as many cycles.
* ``apb_pslverr`` matters only with ``apb_pready``. The testbench also requires
  it low otherwise, as the APB specification recommends.
* A settled request promises that the next PDU waits at the field start. The
  decisions after the first whole packet or start fragment depend on when the
  following PDU arrives, so they are held only to the general rules.
* Ingress bytes for the throughput figure are counted by ``s_axis_tkeep``.

6. Limits
=========

The testbench cannot set ``FRAG_IDS``, so every sign-off run uses the value
of the RTL package and checks the fragment IDs against line 5 of
``config.hex``. The runs at 2 IDs of section 4.1 stay outside the sign-off
bench, so they have no gate-level, coverage or mutant runs. Each run holds one
reset, so the requirement to reset in every cycle of an APB transfer and at
every word of a field is met only at the positions that the three reset cases
choose. The ROHC headers are compared byte for byte with the model and not
decoded by the testbench. The APB master drives the bus 1 ns after the
``apb_clk`` edge, because a process in the simulator runs a non-blocking
assignment as a blocking one.

7. Reset sweep testbench
========================

7.1 Testbench
-------------

The testbench ``reset_sweep_tb`` asserts each reset at its minimum length of
200 ns at many points of an APB transfer and of a data field, and checks what
the specification, section 3.2, and the interface specification, sections 4
and 6, state for each. It drives the block at its ports only, with the same
clocks and APB timing as the top-level testbench, and reads no vector file.
Its traffic comes from two flows: an RTP flow (flow 5) and an uncompressed
TCP flow (flow 200) with its own label. Data fields of 37 to 255 bytes are
requested without a gap, and ``m_axis_tready`` is high in 80% of the cycles.

The testbench is built from the units listed below.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``bench_pkg``          failure record, CRC-32 (shared with the top-level
                       testbench)
``sweep_pkg``          register map, flows, packet builders
``field_checker``      data-field requests, field framing, GSE parser,
                       reassembly, PDU and ROHC packet type comparison
``port_monitor``       handshake and reset rules at the ports (shared)
``reset_sweep_tb``     clocks, resets, ingress source, APB master, register
                       model, sweeps, watchdog, verdict
=====================  ======================================================

The ingress source and the request logic share ``core_rst_n`` with the block.
A core reset drops the packet and the field in progress on the testbench side
too, and the next packet and request are presented at the release, so that
they stand in the first cycle after it.

7.2 Runs
--------

Each run is selected by ``+sweep``. The four runs are listed below. A point is
one reset with its checks. The times are wall-clock seconds of the Verilator
build.

==============  ======  ========  ==================================================
Run             Points  Seconds   Sweep
==============  ======  ========  ==================================================
``apb``         157     1.0       ``apb_rst_n`` alone in every ``apb_clk`` cycle
                                  (0 to 10) of a write and a read of
                                  ``TS_STRIDE1`` at 4 ``core_clk`` phases and of
                                  ``CTRL`` at 2 phases, and in idle after an odd
                                  and an even number of transfers
``core``        89      0.8       ``core_rst_n`` alone in every ``apb_clk`` cycle
                                  of a write and a read of ``TS_STRIDE1`` and
                                  ``CTRL``, at 2 phases
``field``       53      0.3       ``core_rst_n`` alone at the request and at each
                                  of the 25 words of a 97-byte field, at 2 phases
``both``        111     0.8       both resets together, together with either
                                  released 200 ns first, and overlapping with
                                  either asserted and released first, in every
                                  cycle of a write and a read, from a random
                                  start state
==============  ======  ========  ==================================================

The phase is the fraction of a ``core_clk`` period between the first
``core_clk`` edge of the chosen ``apb_clk`` cycle and the fall of the reset.
The ``both`` run starts from Verilator's random initial values
(``+verilator+rand+reset+2``). Its clocks run for three ``apb_clk`` cycles
before both resets fall, so that every asynchronous clear sees an edge. The
other runs start from zero values, and their first reset falls 1 ns after
time 0, as in the top-level testbench. The design's own assertions are held
off until their domain's reset has been asserted once, so the random start
state does not fire them. The ``both`` run raises Verilator's error limit, so
that a failing point does not end the sweep.

7.3 Checks
----------

The checks are listed below. Every failure names its sweep point.

==========================  =====================================================
Check                       Rule
==========================  =====================================================
Abandoned transfer          after ``apb_rst_n`` every read-write register holds
                            its model value; the register of an abandoned write
                            holds its old or its new value, and the model takes
                            the one found
Write that nobody issued    after every point, packets of the RTP flow go out
                            with the packet type that the model predicts from
                            the writes performed; a ``TS_STRIDE`` or
                            ``CTX_CMD`` write that no transfer issued clears
                            the context and shows as an unexpected IR
Read data                   every read returns its own register's value; the
                            values of registers read one after the other differ
First access                presented in the first ``apb_clk`` cycle after each
                            release, completes and returns its own data
Transfer in core reset      completes, refused or with the register's old
                            value; refused once 4 edges have passed since the
                            fall, and within 8 edges; a refused read returns 0
Access in core reset        refused within 4 wait cycles (6 when it follows an
                            APB release)
Registers after core reset  every register at its reset value, ``STATUS`` and
                            the counters 0, static words unchanged
Field after core reset      the next field starts with a new request, has
                            ceil(``dfl_bytes``/4) beats with ``m_axis_tlast``
                            and ``m_axis_tkeep`` as specified, resumes no
                            fragment started before the reset, and every PDU
                            equals its packet
Ports in core reset         as in section 2 (``port_monitor``)
Counters                    ``CNT_PKT_IN`` and ``CNT_IR`` after a snapshot equal
                            the testbench's own counts since the core reset
Watchdog                    an APB access or a PDU at least every 2,500
                            ``apb_clk`` cycles, every wait bounded
==========================  =====================================================

7.4 Readings of the specification
---------------------------------

* The length of the core reset's copy in the APB domain is not stated. A
  refused access is accepted while its setup phase is at most 4 ``apb_clk``
  edges after the release of ``core_rst_n``, and the access is then repeated.
  The copy is asserted after the second edge after the fall, so a refusal is
  required only from the fourth.
* ``apb_prdata`` is checked to be 0 for a refused read only, because APB3
  defines it only for reads. Refused writes with other data are counted.
* An access presented in the first cycle after ``apb_rst_n`` while the core is
  still in reset must be refused. The APB side's own reset synchronizer may
  add its two cycles to the 4 wait cycles of an access in core reset.

7.5 Results
-----------

The four runs are an extra bench of the sign-off configuration, so they run
under the sign-off coverage and mutant checks. Their results are given below.

==========  ===========  ========================================================
Run         Result       Notes
==========  ===========  ========================================================
``apb``     pass
``core``    pass         0 refused reads and 0 refused writes with data; before
                         the bridge was corrected, 128 refused reads returned
                         the data of an earlier access
``field``   pass
``both``    pass         before the assertions were held off until the first
                         reset, they fired on the random start state
==========  ===========  ========================================================

8. Hand-off view check
======================

``scripts/handoff_check.py`` (``make handoff-check``) reads the hand-off views
back with their own tools, as the integration notes describe in their section
6.2. Its tests in ``scripts/test_checks.py`` build a small abstract and GDS
and require status 0 for matching pins, status 1 when one pin of the GDS lies
1 um from its abstract shape, and status 2 for a missing folder. The other
mismatches were seen once by hand on copies of the base views, each with
status 1:

=========================================  ==================================================
Bad input                                  Lines that failed
=========================================  ==================================================
slow model renamed as the fast one         fast corner conditions, and clock to
                                           ``m_axis_tvalid`` (2.336 ns at both corners)
fast model written with both corners       fast corner conditions (1.08 V, 125 C), and clock
loaded (``write_timing_model -scene``)     to ``m_axis_tvalid`` (2.340 ns at fast)
one abstract pin moved by 1 um             Metal4 pin shapes, and the label of
                                           ``apb_paddr[0]``
SDC naming a port that does not exist      SDC read with 1 warning (STA-0366)
SPEF without its first net                 1 loaded net without parasitics (``_41854_/Y``)
=========================================  ==================================================

9. Open weaknesses
==================

Every weakness found so far is listed below, with where it was seen and its
state. The sign-off misses also stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Weakness
     - Seen in
     - State
   * - Setup at slow misses by 1.565 ns on 135 endpoints (packer clock-gate
       enables behind drive-1 repair buffers on long wires)
     - sign-off, run record "base in the freeze outline"
     - closed: +0.338 ns (base, run record "closure of the base revision")
       and +0.146 ns (final, run record "final revision", section 9)
   * - 9 slew and 48 load misses at slow, and 99 ports meet logic without a
       buffer
     - sign-off
     - closed: port buffers at every data, reset and scan pin, and 0
       electrical misses at sign-off in both revisions (same records)
   * - Clock slew of 4 clock pins up to 182.5 ps against 150 ps
     - sign-off
     - closed: 124.7 ps (base) and 147.6 ps (final), same records
   * - Register skew 0.489 ns at slow and 0.303 ns at fast against 150 ps
     - ``clock_report``
     - open, pending: 0.497 and 0.283 ns (base), 0.633 and 0.386 ns (final)
       after three attempts (design review F3)
   * - Routed utilization 51.9% against 51.5%, because the routed netlist
       holds 0.8% more cell area than the netlist that sized the outline
     - run record "base in the freeze outline"
     - open, pending: the routed base holds 55.7% overall and 59.8% in the
       central column; the final revision 59.2% overall, 60.7% in the west
       bank and 63.2% in the central column, against 56% (``clock_report``
       and ``check_floorplan``, design review F5)
   * - The final revision is not built. The profile part of S3, its views and
       the comparison of pins and SRAM placement between the revisions are
       missing
     - design review S3
     - closed: built, signed off and compared with the base by
       ``revision_identity`` (run record "final revision", section 9)
   * - SRAM clock lead of ``u_fragment_3``, ``u_fragment_0`` and
       ``u_fragment_1`` at 0.808 to 0.824 ns against 0.8 ns at slow, final
       revision only
     - ``clock_report``, run record "final revision", section 9
     - open, pending
   * - One net of the base reaches a cumulative antenna ratio of 202.7
       against 200 under the stricter antenna deck; the kit's deck, which
       sign-off runs, passes it
     - ``make antenna-strict``, run record "closure of the base revision"
     - open, pending
   * - A ``TS_STRIDE`` write between a packet's context read and its encode
       (D2) is covered only by the context-loop model
     - design review D2
     - closed: the stride sweeps of section 4.3 serve the write in every cycle
       of a packet
   * - The stride sweeps rely on an APB write being served within about 100
       ``core_clk`` cycles of its start, and on ``s_axis_tready`` staying high
       in the sweep, for their phases. No run checks either, so a change of
       the RTL's timing can move every step to one phase unnoticed
     - section 4.3
     - open: on a copy of the RTL that prints each stride write and read
       request, the writes of both sweeps fell in every cycle from 11
       before to 13 after the read request of *x* (run record "RTL repairs",
       section 2)
   * - The refresh runs are an extra bench, which the bench check does not run
       and a release does not count. Coverage and mutants run them. Their
       field ends follow from the model's packet sizes, so a change of a GSE
       or ROHC format makes the generator refuse a case until its first SN
       is chosen again
     - section 4.4
     - open
   * - The receiver judges each either-or pair on its own, so the IP/UDP
       stride sweep cannot refuse a packet and the next one that take
       opposite sides of one write (an IR of SN 0 twice, the fault that the
       scoreboard's unmarked entry removed)
     - section 4.3
     - partly closed: ``either_link`` refuses linked pairs on both sides of
       their write, and ``profile_write`` fails under ``make bench-links`` on
       the RTL without the unmarked entry (run record "RTL repairs", section
       2). The unit is not in the sign-off bench, whose design check refuses a
       bind, and the RTP sweep cannot show that fault (section 4.3)
   * - Throughput is stated and tested only for fields of up to 1,000 bytes
       (D4)
     - design review D4
     - open, limit stated
   * - 2 fragment IDs are run in three cases outside the sign-off bench, 3 IDs
       not at all, and no netlist at 2 IDs has been built
     - section 4.1
     - open
   * - The top-level runs hold one reset each. The reset sweep covers every
       cycle of an APB transfer, but the words of one 97-byte field only
     - sections 6 and 7
     - open
   * - ROHC headers are compared byte for byte with the model and not decoded
       by the testbench
     - section 6
     - open
   * - The APB master drives 1 ns after the ``apb_clk`` edge, so no
       simulation exercises input hold on the APB side
     - section 6
     - open, simulator limit
   * - The lowest free fragment ID is checked only in settled fields, and the
       padding hold with 4 cycles below and 12 above
     - section 5
     - open, reading of the specification
   * - The lower bound of the padding hold is not judged after a whole packet
       with a PDU of 8 bytes or fewer, after a packet whose beats paused at
       the egress, or after a resumed rest other than an 8-byte end fragment
       that opens a field, so a packer that padded early there would pass;
       ``padding_hold`` leaves 15 of its 36 paddings in used fields unjudged.
       An 8-byte end fragment whose first beat came later than the 12 cycles
       measured on the present design is not judged either, so a slower read
       would leave those paddings unjudged rather than fail them;
       ``scripts/test_checks.py`` requires all ten end rounds of
       ``padding_hold`` to be judged
     - sections 2, 4.5 and 5
     - open
   * - The hand-off SPEF is one nominal extraction, and both timing models are
       built on it, while the sign-off timing extracts at maximum and minimum
       RC
     - hand-off views
     - narrowed: each model is built on its corner's copy of the extraction,
       whose capacitance is scaled as the sign-off timing scales it
       (integration notes, section 6.1); there is still one extraction
   * - The timing models hold no OCV derating, no power data, and ``VDD`` and
       ``VSS`` as plain inputs without ``pg_pin``
     - hand-off views
     - open, model writer
   * - The hand-off SDC holds the functional mode only, and its port delays
       refer to register clock pins of the netlist
     - hand-off views
     - narrowed: the shift mode has its own SDC; the port delays still refer
       to register clock pins
   * - Not read back: abstract obstructions against the GDS, the models path by
       path against the flat timing, the SPEF at the fast corner
     - section 8
     - open: the obstructions, the models path by path and the shift-mode
       SDC are not read back; the nominal SPEF is read at slow only and the
       corner copies in the flat comparison only (integration notes,
       section 6.2)
   * - The Liberty, SPEF and SDC mismatches of the view check were seen
       failing only by hand on copies of the real views, not in a test
     - section 8
     - open
   * - ``make handoff`` depends on the whole flow, so views from an existing
       final database need ``make -o FLOW_DIR/final/6_final.odb -o
       FLOW_DIR/final/6_final.gds handoff``
     - hand-off views
     - open
   * - Standalone OpenSTA crashes on ``get_property`` of an arrival at a pin
       of the model's instance, so the view check reads path objects instead
     - section 8
     - tool fault, worked around
   * - Figures that involve the SRAMs rest on the kit's Liberty and LEF
       abstracts and are estimates to that extent
     - integration notes, section 6.4
     - stated
   * - Final revision: a ``TS_STRIDE`` write between an IP/UDP packet's
       context read and its encode (IR with the SN read) is in no run
     - section 10.4
     - open, model has no such outcome
   * - Final revision: link loss is decoded only in the model's tests
     - section 10.4
     - open
   * - Final revision: ``frag_short``, ``bulk_order``, ``malformed`` and
       ``stride_write`` must run as an extra bench of the final sign-off
       configuration, which does not count them at a release
     - section 10.2
     - narrowed: the settled fields of ``frag_short`` are repeated in
       ``ipudp_loss``; the rest stays open
   * - Final revision: ``apb_rst_n`` during a ``PROFILE7`` write is swept at
       one ``core_clk`` phase, and ``core_rst_n`` during it not at all
     - section 10.1
     - open
   * - ``eco/20_ip_udp_bench.patch`` is a diff against the base ``tb/`` and
       ``design.json``; a later change to either needs the patch made again
     - section 10.1
     - open
   * - The design's own bench alone, which is what the sign-off counts at a
       release, leaves two mutants alive: ``apb_bridge.sv`` line 87,
       ``launch`` stuck at 0 in ``launch && !core_running`` (logic of
       ``refusal``), in both revisions, and ``gse_encapsulator.sv`` line 310,
       ``id_age[8]`` stuck at 1 in ``id_age[id] >= rest_age_limit`` (logic of
       ``due_mask``), in the final revision. The full benches of the sign-off
       run, the extra benches included, catch both (100%). The first lives
       because the probe in core reset skips its checks once ``core_rst_n``
       has risen by the answer, and an access held until the release answers
       only then
     - ``signoff run --release``, run record "release 1.0 from a clean
       checkout"
     - final revision closed: ``reset_core_ipudp`` and ``ipudp_loss`` catch
       them, 100% by the own bench alone (section 10.3); base open, because
       its bench is frozen with release 1.0
   * - ``eco_fix`` prints FLW-0062 ("has no stronger size and is buffered
       already") for every violator that it could neither size nor buffer,
       also when the cause is another one (no single output, no loads)
     - reading of ``flow/eco_fix.tcl``
     - open, message wording
   * - ``buffer_driver`` in ``flow/eco_fix.tcl`` repeats the location logic of
       ``buffer_macro_pin``, and ``flow/handoff.tcl`` repeats the SPEF
       corner scaling of ``flow/session.tcl``; ``scripts/antenna_strict.py``
       and ``scripts/scan_shift.py`` hold the same tool lookup
     - reading of the scripts and the duplicate-code search
     - open; left as they are in release 1.0, whose tree the clean-checkout
       run built, since a change to a flow script also changes the input
       hash of every stage that reads it
   * - The flops that drive the static SRAM inputs sample logic that the
       core reset clears asynchronously (85 of 85 bits in both revisions).
       One flop, ``static_firmware``, chooses between the firmware access and
       the pipeline read, so a disturbed edge gives the whole access or a
       read, but that rests on reading the RTL. ``reset_safe_pins`` counts
       these bits and fails on them only with ``--sampled``
     - section 11.2
     - open
   * - The long-field checks (flag bit 2) take the shortest closing pause as
       25 cycles at every place and expect ``s_axis_tready`` to fall before
       the padded field ends. They fail the design for a pause right after the
       first or second packet of a field (1,734 cycles low against 1,723 with
       7,264-byte fields), wherever the padded field ends before the fall,
       which holds for every closing pause in 374-byte fields, and for a pause
       between beat 9 and beat 10 of a packet, which gives no run. They also
       expect the fall 108 beats after the pause, which a refresh among the
       first seven packets after it brings forward to as few as 58 beats
       (specification, section 9.2). No long-field run has such a pause
     - specification, section 9.2
     - open

10. Final revision testbench
============================

10.1 Changes
------------

The testbench of the final revision is the base testbench with the patch
``eco/20_ip_udp_bench.patch``, which ``make final-src`` applies after the RTL
patch. It was written from the specification, section 6.9, the interface
specification, section 5.1, and the reference model, without reference to the
RTL patch. The IP/UDP formats reach the top-level testbench only as PDU
bytes, which it compares with ``expect.hex``, so it needs no change for them.
The patch changes the following.

* The run list of ``design.json``, given in section 10.2.
* The access that the APB master makes during a core reset alone is judged
  whether or not the reset has ended by its answer. The access is presented
  at least four ``apb_clk`` edges after the fall and the reset lasts at
  least 10, so it must be refused within 4 wait cycles (specification,
  section 3.2). The base testbench judged it only while ``core_rst_n`` was
  still low at the answer, so an access held until the release and then
  served normally passed there.
* The reset sweep expects ``ID`` to read 0x52470002 and keeps ``PROFILE7``
  in its register model, between ``TS_STRIDE1`` and ``TS_STRIDE2``. It is
  written with 0xC3A55A3C at every configuration, so every core reset must
  clear it and every APB reset must leave it. ``apb_rst_n`` is also asserted
  in every ``apb_clk`` cycle of a ``PROFILE7`` write, at one ``core_clk``
  phase (0.6), and the register must then hold its old or its new value.
  Flows 224 to 255 carry no traffic in the sweep, so the write changes no
  context.

10.2 Runs
---------

The sign-off bench takes twelve runs at most, so the final revision keeps
four base runs whose units the profile change reaches and moves four to
another bench. The runs are listed below.

======================  =========================================================
Run                     Purpose
======================  =========================================================
``workload_ipudp``      throughput over RTP and IP/UDP 48-byte packets back to
                        back; prints ``FIGURE rtp48_bytes_per_cycle``
``mixed``               base run
``voice_pt``            base run; full-rate context loop with static reads
``static_rewrite``      base run; static writes racing a packet
``apb_traffic``         base run; register file during traffic
``ipudp_alone``         profile registers from reset, IP/UDP type rows and
                        W-LSB selection, candidate rules, full-rate IP/UDP
``ipudp_mixed``         both profiles and pass-through together, stride and
                        static writes with IP/UDP flows
``profile_write``       profile bit flipped at 29 offsets around a packet in
                        both directions (D10), multi-flow writes in traffic;
                        second phase: stride sweep over an IP/UDP refresh IR
                        (section 4.3)
``ipudp_loss``          upstream losses as IP-ID steps, drops and uncompressed
                        packets that do not step the generated SN (D11); opens
                        with the settled fields of ``frag_short`` at
                        ``CTRL.REST_AGE`` 5, which age all four fragment IDs
``reset_core_ipudp``    as ``reset_core`` with IP/UDP flows; ``PROFILE`` read 0
                        after the reset; access in reset judged at its answer
``reset_apb_ipudp``     as ``reset_apb`` with IP/UDP flows; ``PROFILE`` kept
``reset_both_ipudp``    as ``reset_both`` with IP/UDP flows
======================  =========================================================

``frag_short``, ``bulk_order``, ``malformed`` and ``stride_write`` leave the
list. Their units (packer, fragment store, ingress and parser) are not
changed by the RTL patch, and ``ipudp_mixed`` holds a ``TS_STRIDE`` write.
They must stand in the final sign-off configuration as an extra bench of
``rohc_gse_tb`` with the same files, so that coverage and mutants still see
them. An extra bench does not count at a release, so the settled fields of
``frag_short``, which reach the rest age of every fragment ID, are repeated
at the start of ``ipudp_loss``. ``model/gen_cases.py`` builds them for both
runs from one function. A second extra bench of ``rohc_gse_tb`` runs the six
refresh runs of section 4.4 in both revisions.

10.3 Results
------------

The runs were made with these commands, on the merge of the specification,
the RTL patch and this patch.

.. code-block:: sh

   make final-src
   DESIGN_JSON=build/final/src/design.json BENCH_BUILD=build/final/bench \
     scripts/run_bench.sh

Both patches applied without offset or fuzz. Every run passed, in 7.1 s for
all twelve. The results are given below.

======================  ======  ===============================================
Run                     Result  Notes
======================  ======  ===============================================
``workload_ipudp``      pass    4.000 bytes a cycle, ``s_axis_tready`` never
                                low after the first beat
``mixed``               pass
``voice_pt``            pass
``static_rewrite``      pass
``apb_traffic``         pass
``ipudp_alone``         pass
``ipudp_mixed``         pass
``profile_write``       pass    the 58 pairs came out 27 times as before and
                                31 times as after the write
``ipudp_loss``          pass
``reset_core_ipudp``    pass
``reset_apb_ipudp``     pass
``reset_both_ipudp``    pass
======================  ======  ===============================================

The patched reset sweep was built from the same copy and its four runs
passed. Their results are given below.

==========  ======  ==================================================
Run         Points  Notes
==========  ======  ==================================================
``apb``     168     11 more than the base, for the ``PROFILE7`` write
``core``    89      0 refused reads and 0 refused writes with data
``field``   53
``both``    111     from a random start state
==========  ======  ==================================================

Coverage was measured once by ``signoff run`` with ``--only
design,bench,coverage``, on a configuration that was written for the trial
and not kept, because the final sign-off configuration does not exist yet.
It named ``build/final/src/design.json`` and held the reset sweep and the
four moved runs as extra benches, as section 10.2 requires. All runs passed.
Lines reached 100% (2,039 of 2,039) and branches 99.65% (864 of 867), and the
twelve runs alone reached 98.3% and 96.7%. The arms not reached are two
``else`` arms in ``crc32_gse`` and the ``scan_mode`` arm of ``reset_sync``,
which the base revision misses too.

Mutants were run once on the same configuration with ``--only mutants``. All
30 of the general draw and all 20 of the control draw were caught (one more
control mutant, in ``pdu_builder``, was proved equivalent and replaced). The
twelve runs alone caught 93.3% and 100%. Eleven of the 50 mutants fell in the
six modules that the RTL patch changes, and the first failing run was most
often ``workload_ipudp``.

On the base RTL with the same patch, the eight new runs fail as they must:
``ipudp_alone`` at its first read (``ID`` 0x52470001) and the others at the
first IP/UDP packet, which the base revision sends uncompressed. The four
base runs pass there.

At 93.3%, the twelve runs alone left two mutants alive (section 9). The settled
fields were then added to ``ipudp_loss`` and the probe in core reset was
made strict, as sections 10.1 and 10.2 describe. The twelve runs were made
again with the commands above, and every run passed, in 8.6 s for all twelve
(2.0 s for ``ipudp_loss``). The mutant and coverage checks were then run on
the final sign-off configuration, whose extra benches are the reset sweep
and the four moved runs, with the commands below. A release run takes no
``--only``, so the figures of the own bench come from the check's notes.

.. code-block:: sh

   signoff run signoff/rohc_gse_final.toml --only design,bench,mutants -j 4
   signoff run signoff/rohc_gse_final.toml --only design,bench,coverage -j 4

The figures before and after the change are given below. Both mutant runs
drew the same 50 mutants.

=========================================  ==================================  =====================
Figure                                     Before                              After
=========================================  ==================================  =====================
mutants, general, twelve runs alone        93.3% (28 of 30)                    100% (30 of 30)
mutants, control, twelve runs alone        100% (20 of 20)                     100% (20 of 20)
mutants, general and control, all benches  100%, 100%                          100%, 100%
first failing run, ``id_age`` mutant       ``frag_short`` (extra bench)        ``ipudp_loss``
first failing run, ``launch`` mutant       reset sweep ``both`` (extra bench)  ``reset_core_ipudp``
lines, all benches                         100% (2,039 of 2,039)               100% (2,039 of 2,039)
lines, twelve runs alone                   98.3%                               98.3%
branches, all benches                      99.65% (864 of 867)                 99.65% (864 of 867)
branches, twelve runs alone                96.7%                               96.7%
=========================================  ==================================  =====================

The two mutants end their runs with these lines:

.. code-block:: text

   ERROR 401113.121 ns receiver: field 6 byte 100: a fragment of ID 2 sent where the fill policy gives a whole packet
   ERROR 60051.000 ns apb: access during core reset took 16 wait cycles

The first is the seventh field of the settled sequence, in which the rest of
ID 2 is one field short of ``CTRL.REST_AGE`` 5. In the second, the access in
reset waits until the core's release and is then served without an error.
``build/final/src/design.json`` has the same SHA-256 before and after the
change (``e260ef6f...``), so the run list and the synthesis input are
unchanged.

10.4 Limits
-----------

* A ``TS_STRIDE`` write that meets an IP/UDP packet between its context read
  and its encode sends an IR that keeps the SN it was read with. The model
  has no such outcome, so the stride sweep of ``profile_write`` reaches it
  only on a refresh IR, whose outcome equals that of a write after the
  packet. A compressed packet turned into an IR is not run.
* Link loss is checked in the model's tests only (testbench vectors,
  section 8). The testbench does not decompress.
* Profile writes race a packet only one flow at a time. The writes that move
  several flows are placed where none of them has a packet in the loop.
* The runs moved to an extra bench do not count at a release, apart from the
  settled fields of ``frag_short``, which ``ipudp_loss`` repeats. The
  sign-off's gate simulation runs the twelve runs on the synthesized and on
  the final netlist (24 of 24 pass in the run record "release 1.0 from a
  clean checkout"); the moved runs ran on no netlist of this revision.

11. Static SRAM inputs in a core reset
======================================

``core_rst_n`` asserts asynchronously, and its clear reaches the registers one
by one, each after its own delay. A register that drives an SRAM input
directly therefore changes between clock edges, and the SRAM can take a partly
cleared address or data word while its enable and write enable are still set.
The static words must survive a core reset (specification, section 3.2), so
the inputs of the static SRAMs are checked structurally by
``scripts/reset_safe_pins.py``. No simulation shows the fault, because the
simulator clears every register at once.

11.1 Method
-----------

The check reads the RTL of a ``design.json`` with Yosys (``read_slang``),
flattens it and maps its small memories to flops. From each input of a
protected SRAM, its clock pins aside, it walks back through combinational cells
to flops, SRAM outputs, ports and constants. A bitwise cell or multiplexer is
followed bit by bit, and any other cell through all its inputs. An input group
passes when it reaches only flops without an asynchronous clear or set, SRAM
outputs, constants and ports other than the resets. It fails on any of the
following:

* a flop with an asynchronous clear or set
* a reset synchronizer's output, that is a flop whose output reaches an
  asynchronous clear or set
* a combinational path from ``core_rst_n`` or ``apb_rst_n``
* a latch, an undriven net or an unconnected input

The check exits with status 1 on a failure, and with status 2 when it cannot
run (no Yosys, Liberty or RTL file, an RTL error, or a cell that it has no
model for).

The protected SRAMs are held in a table in the script, given below. The
``--macro`` option replaces the table with an instance path.

================================================  ==========================================
Instances                                         Reason
================================================  ==========================================
``u_context_store.u_static_0`` to ``u_static_2``  static context words, which firmware writes
                                                  and a core reset must leave unchanged
                                                  (specification, sections 3.2 and 6.1)
================================================  ==========================================

The dynamic words and the fragment buffers are not protected. A core reset
clears every context-valid bit and abandons every rest, so their contents
after the reset never matter.

11.2 Sampled logic
------------------

A flop that drives a protected input can still sample logic that the reset
changes between edges. It can then load a mixed command at the first edge
after the reset's fall, and the SRAM takes that command at the next edge,
before a synchronous clear of the flop has acted. The check counts such flop
bits on a ``note`` line, with the asynchronously reset flops and reset ports
that they sample, and fails on them only with ``--sampled``. The count also
holds data flops that load only while no write is pending, which a structural
walk cannot tell apart from a write command.

11.3 Results
------------

``make reset-safe-pins`` checks both revisions in about 7 s and is part of
``make ci``. ``make signoff`` runs the check on the revision's own design among
the own checks. The tests in ``scripts/test_checks.py`` run it on the RTL of
both revisions and on three small designs in ``tests/cases/reset_safe_pins``.
The results are given below.

====================  ======  =========================================================
Design                Status  Result
====================  ======  =========================================================
base revision         0       every input of the three static SRAMs comes from flops
                              without asynchronous reset or from constants; 85 of 85
                              driving flop bits sample logic that the reset changes
final revision        0       the same
``clean_store``       0       command registers cleared by a copy of the reset that
                              asserts at a clock edge, also with ``--sampled``; a
                              second SRAM outside the table is not judged
``async_store``       1       address from an asynchronously cleared register, enable
                              through the synchronizer output, write enable also
                              through ``rst_n``
``retimed_store``     0, 1    as ``clean_store``, with a request register that the
                              reset clears asynchronously; it fails with ``--sampled``
====================  ======  =========================================================

In both revisions the other 27 input groups of the static SRAMs (``A_BM``,
``A_DLY`` and the BIST inputs) are tied to constants and pass.

11.4 Limits
-----------

* The check reads the RTL, not the netlist. Synthesis adds no asynchronous
  control, but a cell that scan insertion or an ECO puts on an SRAM input is
  not seen.
* The clock pins are not walked.
* A path through word-level logic (an adder or a comparison) is followed
  through every input bit, so such a path can fail an input that is safe.
