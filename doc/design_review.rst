======================================
rohc_gse: design review of the plan
======================================

1. Method
=========

The plan was reviewed by reading, against the owner's requirements, by
engineers who had no part in it. They worked concrete cases through the plan
step by step and reported only faults that they could show with a failing
case. A second reading of the plan added cases S1 to S5. Every finding changed
the specification. Later findings from the project's own work are added as
D rows, and F rows replace D rows that a bench measurement settled.

2. Findings
===========

The findings are listed below with their fix and the test or run that covers
each. The state column says whether that test passes on the current design,
as run by ``scripts/run_bench.sh`` and the placed flow of the run record
"grown core".

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - 1,000-byte fields, back-to-back 1,500-byte pass-through packets, four
       IDs: in field 5 no ID is free, no rest is due, and the whole field is
       padding while 2,052 bytes of rest wait.
     - high
     - When a new PDU can be neither placed nor split, the oldest rest fills
       the space. Padding only when nothing waits. Age counts from the split.
       (specification 8.2)
     - bench run ``frag_short`` (no padding while a rest that fits waits);
       fragment-ID Murphi model
     - passes
   * - R2
     - 4,826-byte fields, one bulk flow of 1,500-byte packets: a rest
       completes after 12 later packets of its own flow.
     - high
     - An open ID records its flow, and a new PDU of that flow resumes the
       rest first. (specification 8.2, step 3a)
     - bench run ``bulk_order`` (per-flow order); fragment-ID Murphi model
     - passes
   * - R3
     - Voice flow with SN +1 and TS +160: UO-0 cannot infer TS, so every
       packet would be IR-DYN, and a PT change would go unseen.
     - high
     - Dynamic word 2 holds a stride index, PT, DF and the checksum flag.
       Refresh at SN multiples of 2^``REFRESH_SHIFT``. (specification 6.2)
     - bench run ``voice_pt``; model decompressor rebuilds every header
     - passes
   * - R4
     - ``apb_rst_n`` alone after three writes clears the request toggle, and
       the core performs a write that nobody issued.
     - high
     - Every handshake flop on both sides is cleared by either reset, each
       reset is synchronized into the other domain, ``apb_pslverr`` while
       either is in reset. (specification 3.2)
     - bench runs ``reset_apb``, ``reset_core``, ``reset_both``; reset-sweep
       bench
     - passes, resets swept at every APB cycle
   * - R5
     - After power-up the SRAMs hold random data, so the first packet follows
       a random state. A static rewrite leaves the old context in use.
     - high
     - 256-bit context-valid register cleared by ``core_rst_n``. A static
       write clears valid(*f*) and marks the in-flight entry. Firmware never
       writes the dynamic SRAMs. (specification 6.2, 6.3)
     - gate simulation from random and all-ones states; bench run
       ``static_rewrite``; context-loop Murphi model
     - passes (bench, and gate simulation in the sign-off run of "routed base")
   * - R6
     - Total Length 1,500 with TLAST after 396 bytes: the GSE header
       announced 1,510 bytes, and the rest never finishes.
     - high
     - Length normalization to the Total Length. (specification 4.2)
     - bench run ``malformed``
     - passes
   * - R7
     - A core reset alone left an open data field without its end.
     - medium
     - The mode adaptation and the shaper share ``core_rst_n``, so the field
       is abandoned on both sides. (specification 3.2, integration notes)
     - bench run ``reset_core``
     - passes
   * - R8
     - A field that opens with a rest and then reuses a label has no label to
       reuse. A start fragment with label reuse changes the Total Length and
       the CRC-32.
     - medium
     - Start fragments always carry the label. Reuse only for whole packets
       after a labelled packet in the same field. (specification 8.2)
     - bench GSE receiver in every run
     - passes
   * - R9
     - With the first unit placement the west region is at 55.6% in the base
       and 66.7% in the final revision, while the east bands sit at 28%.
     - high
     - Header build, payload splice and PDU FIFO in the central column;
       rotator, staging, egress slice and per-ID state in the east bands; no
       region above 56%; utilization by region in CI.
     - CI floorplan check by region; trial placement of the final netlist
     - passes at placement
   * - R10
     - DIN hold at the SRAM inputs is 0.93 to 1.00 ns at the slow corner, and a
       register beside the pin gives 0.39 ns.
     - medium
     - SRAM clock pins 0.5 to 0.8 ns early; remaining hold by delay cells at
       the wrapper inputs.
     - post-CTS report on every SRAM input pin
     - passes (run record "routed base": +0.291 ns hold at slow, +0.069 at fast)
   * - S1
     - ``apb_rst_n`` falls alone while ``core_clk`` runs. The two core-side
       flops of the toggle clear up to 0.5 ns apart, and their XOR looks like
       a request.
     - high
     - The other domain's reset is synchronized on assertion too and used as
       a synchronous clear. Toggles cross through four stages, two more than
       that reset. Minimum reset 200 ns. (specification 3.2)
     - bench runs ``reset_apb``, ``reset_core``; reset-sweep bench; crossing
       check
     - passes, resets swept at every APB cycle
   * - S2
     - SN 101 is lost on the link, SN 102 to 114 are lost before the block,
       and 115 goes as UO-0 against reference 101. The decompressor, still at
       100, decodes 99.
     - high
     - Any SN step other than +1 sends IR-DYN for that packet and the next
       *L* packets. (specification 6.4)
     - bench run ``voice_pt`` (SN gap)
     - passes
   * - S3
     - A TS stride register changes from 160 to 240 while a flow uses it; the
       next UO-0 is decoded with the old stride.
     - high
     - A stride write clears every valid bit and marks every in-flight entry.
       A profile write acts as a static write of each flow it changes.
       (specification 6.3)
     - bench run ``stride_write``; context-loop Murphi model (variants 4
       and 9); model test ``test_profile_write_in_mid_traffic``
     - stride part passes; profile part passes in the models, final bench
       not yet run
   * - S4
     - A packet of a flow whose static words were never written is sent with
       a label from the unwritten SRAM.
     - medium
     - ``CTRL.ENABLE``, cleared by ``core_rst_n``, holds ``s_axis_tready`` low
       until firmware sets it after writing the static contexts.
       (interface 2)
     - every bench run (ready low until enabled)
     - passes
   * - S5
     - A 2,048-byte RTP packet sent as IR is a 2,051-byte PDU. With 14 bytes
       left in a field, 2,050 bytes must be stored in a 2,048-byte buffer.
     - high
     - A split is allowed only if the rest is at most 2,048 bytes.
       (specification 8.2, step 3c)
     - bench run ``frag_short`` (maximum-length IR)
     - passes
   * - D1
     - Workload with 374-byte fields: step 5 pads a field as soon as nothing
       waits, and every PDU that arrives during the padding is held back.
       The ingress rate fell to 3.951 bytes per cycle.
     - medium
     - The packer waits up to 32 cycles (1,024 while the field is empty) for a
       PDU before it pads under step 5. (specification 8.2)
     - bench run ``workload``
     - passes
   * - D2
     - A ``TS_STRIDE`` write lands between a packet's context read and its
       encode. The packet is compressed with the new stride against a context
       that the decompressor holds with the old one.
     - high
     - A packet of the loop whose entry a stride write marked is sent as IR.
     - context-loop Murphi model (variant 4); stride sweeps of
       ``static_rewrite`` and ``profile_write``, which serve the write in
       every cycle of a packet
     - passes; the sweeps failed in two one-cycle windows before the
       scoreboard and stride-register fixes
   * - D3
     - The static words are read at beat 1 and the dynamic words at beat 2. A
       static write served between the two reads gives an IR with the old
       fields.
     - medium
     - Both reads and the valid bit are sampled at one edge, the edge after
       the one that takes the scoreboard entry.
     - context-loop Murphi model (variant 8); bench run ``static_rewrite``
     - passes
   * - F4
     - Throughput with 7,264-byte fields. Back-to-back 48-byte RTP packets of
       one flow keep 4.000 bytes per cycle with no cycle of ``s_axis_tready``
       low. A pause of 25 cycles or more, up to 38 cycles after a field
       start and more after a refresh (specification 9.2), closes the field
       with padding, and the compressor buffers only 108 beats, or as few as
       58 where a refresh follows the pause: a 64-cycle pause before 3,060
       bytes of padding holds the ingress for 649 cycles, a 25-cycle pause
       before 6,194 bytes for 1,472 cycles, at worst 1,734 cycles with no
       refresh near the pause and 1,790 cycles with one.
     - medium
     - None in hardware. The sustained rate holds for fields of 374 to 7,264
       bytes (specification 9.1). The
       run after a pause and its longest are stated (specification 9.2), and the
       shaper must hold up to 7,160 bytes. Buffering the whole padding would
       take one more 512 x 32 SRAM, which the outline has no room for.
     - bench runs ``long_field`` and ``long_field_gap``, run by name outside
       the sign-off bench
     - passes; not in the sign-off bench
   * - D5
     - The parser's checksum accumulator had no reset, so a four-state
       simulation left a control output unknown after reset.
     - medium
     - The accumulator is reset.
     - four-state Icarus run of the front end
     - passes
   * - D6
     - ``core_rst_n`` during an APB read: the refused read returns the last
       read's data on ``apb_prdata`` instead of 0.
     - low
     - ``apb_bridge`` loads ``apb_prdata`` with every response, and with 0
       when the access is refused or aborted.
     - reset-sweep bench, runs ``+sweep=core`` and ``+sweep=both``
     - passes
   * - D7
     - From a random start, RTL assertions fire before the first reset has
       acted.
     - low
     - Each assertion is checked from the first assertion of its own
       domain's reset on. The hold-off is simulation code, left out of
       synthesis with the assertions.
     - reset-sweep bench, run ``+sweep=both``
     - passes
   * - D8
     - Placed in the RTL-freeze outline, the fragment store's read queue
       count reached the packer's ``pdu_data_ready`` through 15 cells across
       two regions (-0.629 ns), and the CRC-32 state reached the packer's
       ``header_shift`` (-0.616 ns routed). A resumed rest was also read at
       only 4 words in 5 cycles.
     - medium
     - ``read_valid`` and ``read_ready`` are registers, with a two-word rest
       queue in the packer, and the packer keeps a registered copy of the
       CRC-32's ready. A word leaving the store's queue frees its place for a
       read in the same cycle. A resumed rest starts one cycle later.
       (specification 8.4)
     - bench run ``frag_short`` and the workload (4.000 bytes a cycle)
     - passes
   * - D9
     - The APB bridge started and answered an access on ``apb_psel`` alone and
       never read ``apb_penable``, so a refusal could complete in the setup
       phase.
     - low
     - A refusal waits for the access phase. A refused access takes one wait
       cycle. (interface 4)
     - reset-sweep bench, runs ``+sweep=apb`` and ``+sweep=core``
     - passes
   * - D10
     - Final revision. A ``PROFILE`` write stores the new bit in the register
       file, and the clear of valid(*f*) reaches the context store one cycle
       later. A packet of *f* whose read falls in that cycle takes the new
       profile with valid(*f*) set and is compressed under it, against a
       context that the decompressor built under the old profile.
     - high
     - The profile bits are kept in the context store beside the valid bits.
       The new bit and the clear are written at one edge, and the bit is
       sampled with valid(*f*) at the read. (specification 6.9.7)
     - context-loop Murphi model (variant 9); final bench run with a profile
       write offered in every cycle from beat 0 to beat 3
     - model passes; bench not yet run
   * - D11
     - Final revision, *L* = 3. The IP-ID offset of an IP/UDP flow steps by
       40, and by 40 again two packets later, while UO-1 repetitions are left.
       A decompressor that lost the first UO-1 packets still holds the offset
       before both steps, 80 below the new one, and 6 bits relative to the
       newest offset decode to a wrong IP-ID.
     - medium
     - An offset change goes in UO-1 only when the packet would otherwise be
       UO-0 and the step is 1 to 63. Any other change gives IR-DYN.
       (specification 6.9.3)
     - model test ``test_ip_udp_offset_changes``
     - passes in the model; bench not yet run
   * - D12
     - Final revision. An IP/UDP packet of 28 to 39 bytes ends before beat 9,
       where the packet type is chosen, so it cannot be compressed.
     - low
     - None in hardware. Such packets are sent uncompressed, which keeps the
       context loop of the base revision. (specification 6.9.1)
     - model test ``test_ip_udp_candidates_and_static_miss``
     - open, limit stated
   * - F1
     - Setup against routed parasitics. Run "freeze base" missed setup by
       1.565 ns. Its repair had seen placement and global-route estimates
       only, long nets came out 40% heavier once routed, and drive-1
       buffers carried 168 to 215 fF on the worst path.
     - high
     - Wire RC with sign-off's corner scaling and a measured factor of 1.14,
       drive-1 buffers out of repair, nets split at 500 um, margins of
       0.3 and 0.2 ns, ECO rounds on extracted wires with placement
       estimates only for the nets that a round changes.
     - run record "closure of the base revision", section 6
     - passes: +0.338 ns signed (SIGNOFF PASS)
   * - F2
     - 99 ports met logic without a buffer, and SRAM data inputs saw up to
       2.621 ns of slew on long routed nets.
     - medium
     - A port buffer at every data, reset and scan pin in the placement
       stage. Drivers still over their limit after the ECO rounds get the
       next drive strength, and an SRAM input whose driver is the strongest
       gets a buffer outside the macro (ECO stage ``eco_fix``).
     - run record "closure of the base revision", section 6
     - passes: 0 electrical misses signed
   * - F3
     - Register skew of 0.489 ns at slow on routed wires, and gate enables
       losing 0.8 ns to gates clocked near the root.
     - medium
     - Gate copies of at most four registers within 60 um, a tree on the
       root nets only, clock routes on Metal4 and Metal5, padding again on
       global routes.
     - run record "closure of the base revision", section 6
     - enables and clock slew pass (124.7 ps signed in the base, 147.6 ps
       in the final revision); register skew open: 0.497 ns (base) and
       0.633 ns (final revision) at slow (clock_report)
   * - F5
     - Area headroom for the final revision. The routed base sits at 51.9%
       with the central column at 55.6%, and the final revision adds 7.7%
       of cells (6.1% of cell area) there.
     - high
     - Routing only, so far: the final revision's global route keeps 45% of
       Metal2 and 15% of Metal3 in reserve, against 65% and 30% in the base.
       Downsizing off the critical paths gives back 0.8% of the cells' area
       and 0.2 points in the central column (run record "area recovery
       trial"), so it was not put into the flow. The gate copies and padding of F3 (about 101,600 um2)
       raised the routed base to 55.7% overall and the central column to
       59.8%, so the clock structure must give area back before the final
       revision can fit.
     - floorplan check, clock_report; run record "final revision"
     - open: the final revision reached 57.4% (west bank) and 59.7%
       (central column) at the clock tree, and routed only with a smaller
       global-route reserve (commit 2d5743c); it is signed off (SIGNOFF PASS)
       at 59.2% overall, 60.7% and 63.2% against 56% on its final database
       (run record "final revision", section 9, and the same in the run
       record "release 1.0 from a clean checkout")

3. Clock structure of release 1.1
=================================

The clock structure of section 8 of the floorplan document was read in the
same way before its runs, by an engineer who had no part in it, with concrete
cases worked on the base's placement of release 1.0 and the kit's Liberty.
The findings and what became of them are listed below. The trials are in the
run record "clock structure trials".

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - A stage buffer does not match the gate. With 20 fF at slow,
       ``sg13g2_slgcp_1`` takes 0.215 ns, ``sg13g2_buf_1`` 0.173 ns and
       ``sg13g2_buf_2`` 0.142 ns. ``u_gse_encapsulator.packet_fresh`` (free)
       and ``packet_kind[0]`` (gated), 3.78 um apart, came 60 ps apart.
     - high
     - Free registers sit behind an ``sg13g2_slgcp_1`` held open by a tie
       cell, which has the gate's delay at every corner.
     - clock tree stage, stage delays by kind
     - closed: at the tree stage of trial 5 the gates took 0.126 to
       0.209 ns and the gates held open 0.131 to 0.203 ns (mean 0.152 and
       0.157 ns, slow)
   * - C2
     - First stages drove 1 to 5 leaf buffers and first stage plus leaf took
       0.205 to 0.395 ns at slow (0.744 ns with five leaves), more than the
       whole skew budget.
     - high
     - A first stage drives one or two leaf buffers that stand beside it. Each
       leaf is timed with every candidate cell and keeps the one nearest its
       region's median. Groups of at most three registers may span 240 um.
     - clock tree stage, leaf offsets and region spreads
     - open: trial 5 left the leaves 74 ps before to 63 ps after their
       region's median and 0.102 to 0.129 ns of spread within a region at
       slow (skew 0.153 ns slow, 0.081 ns fast, tree stage); sizing the two
       leaves of a first stage in turns, or timing the outliers again, did
       no better (trials 6 and 7)
   * - C3
     - The tree builder takes only register clock pins and macros as sinks,
       so the region roots and the free first stages would not be sinks and
       the builder would walk through them.
     - high
     - Not seen: with ``-clk_nets`` the builder took every load of a listed
       net as a sink (core_clk: 7 sinks, the region roots; each region net:
       its first stages) and built no tree below them. A second call in the
       same session stops at CTS-0065, so every tree is built in one call.
     - clock tree stage log, CTS-0098 to CTS-0102
     - closed
   * - C4
     - Balancing to half a buffer's delay leaves up to 72 ps between regions.
       At fast a buffer keeps 0.41 of its slow delay and a wire 0.85, so delay
       set against wire returns as skew at fast.
     - medium
     - The latest region is the fixed target, the last delay buffer and the
       root take the sizes that land nearest, within 15 ps at slow. The
       spreads are reported at slow and fast.
     - clock tree stage, FLW-0038 and the region table
     - closed at the tree stage: regions 1 to 23 ps from the target at slow
       in trial 5, means 1.553 to 1.584 ns after repair. Open on global
       routes: the regions drift up to 45 ps from their balance when the new
       cells are routed (0.248 ns of skew at slow in the test of the run
       record "clock structure trials", section 2), and 0.138 ns between
       global route and the extracted wires. A balance on the extracted
       wires, routed and extracted again, left them within 40 ps and the
       skew at 0.156 ns slow and 0.100 ns fast (run record "base revision
       with the clock structure of release 1.1", section 4); it is not yet
       a stage of the flow
   * - C5
     - The plan's delays were low: gate 0.146 to 0.188 ns, leaf 0.167 to
       0.207 ns, a lead of 0.32 to 0.40 ns, and a trunk of about 1 ns to the
       band A and band D roots against 0.43 to 0.71 mm to the southern ones.
     - low
     - The figures in the plan are taken from the trials, and each gate's lead
       and enable slack are reported.
     - clock tree stage, gate table
     - closed
   * - C6
     - Four SRAMs of release 1.0 were tapped from nets across a strip, and
       the balance moves the registers' mean after the taps.
     - medium
     - Taps come only from the trunk or the tree of the band that the macro
       faces, before the balance, and a macro that leaves its window is
       tapped again.
     - clock tree stage, FLW-0032 to FLW-0035
     - closed at the tree stage: trial 5 tapped every macro from its own band
       or the trunk, with leads of 0.616 to 0.637 ns at slow
