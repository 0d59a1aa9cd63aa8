==========================================================
Run: closure of the base revision in the frozen outline
==========================================================

.. image:: closure_base.png
   :width: 600

The run "freeze base" missed setup by 1.565 ns at the slow corner. Its worst
path ran from ``u_frame_packer.crc_open`` (a drive-1 flop carrying 215 fF)
through eight ``sg13g2_buf_1`` fanout buffers to 64 ``header_shift`` flops,
and the packer's clock gates received their clock up to 0.8 ns before their
registers. The changes below were judged at global route, then taken through
detailed routing, the ECO rounds and the whole sign-off with ``make gds`` and
``make signoff RECORD=1`` at 8 threads.

1. Correlation
==============

The slack that the flow saw at each stage of "freeze base" was compared with
sign-off's slack on its final database, for the 300 worst endpoints at
sign-off. The gap is the flow's slack less sign-off's. The comparison was read
with the stage databases of that run, the flow's own parasitic estimates and
sign-off's SPEF at the slow corner.

==============================  ==========  =========  =========  ===========
Stage and parasitics            Endpoints   Median     10th pct   90th pct
==============================  ==========  =========  =========  ===========
placement, ideal clocks         300         1.905 ns   0.599 ns   2.654 ns
clock tree, placement wires     52 of 300   >0.764 ns  0.336 ns   1.288 ns
global route, before repair     157 of 300  0.149 ns   -0.208 ns  0.753 ns
==============================  ==========  =========  =========  ===========

Endpoints whose stage slack lay above 0.8 ns were not listed at the clock-tree
and global-route stages, so those medians are lower bounds. The wire
capacitance of each net was compared the same way, the placement estimate
against the extracted typical value.

=======================  ======  ===================  ======================
Estimated net load       Nets    Median of ratios     Ratio of the sums
=======================  ======  ===================  ======================
under 50 fF              36,065  0.99 to 1.01         0.98 to 1.01
50 to 100 fF             1,272   1.06                 1.34
over 100 fF              551     1.33                 1.42
all                      37,888                       1.14
=======================  ======  ===================  ======================

Short nets are estimated well, and the long nets that detour around the SRAM
strips come out about 40% heavier. Sign-off also scales the extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and uses the
kit's cut resistance (20 ohm a via against the platform's 2), which neither
the estimates nor the flow's own extraction did. The worst path gained 2 ns
between global route and sign-off, almost all on the drive-1 buffers that the
repair had strung along its long nets.

2. Changes
==========

* Wire RC: every estimate carries sign-off's corner scaling of capacitance
  and the kit's cut resistance, and signal wires a factor of 1.14 (the ratio
  of the sums above). The flow's extraction sets the same cut resistance and
  is read at each corner with the capacitance scaled as sign-off scales it.
* Repair: ``sg13g2_buf_1`` is left out of every repair, nets are split at
  500 um, and setup is repaired with a margin of 0.3 ns at placement and the
  clock tree and 0.2 ns at global route.
* Ports: every data, reset and scan port gets an ``sg13g2_buf_4`` at its pin
  in the placement stage.
* Clock gates: a new stage splits every gated bank into groups of at most
  four registers within 60 um and puts a copy of the gate at each group. Only
  the root nets get a tree, so the copies take the place of leaf buffers.
* Clock routes: on Metal4 and Metal5 only, with double spacing on the upper
  half of the tree, and estimated with those layers' RC. The leaf padding is
  measured again on the global routes.
* ECO: rounds of extraction, repair on the extracted wires, incremental
  route, until a round gains nothing. Nets that the repair touches are
  estimated from their global routes, never from placement.

3. Trials at global route
=========================

The first trial gave each gate copy a group of eight registers and left the
tree builder free to build below the copies. It put 3,341 buffers
(151,548 um2) into the tree, and the central column reached 64.3% at global
route. With groups of four and a tree on the root nets only, the tree took
931 buffers (42,230 um2) and the column 58.8%. That trial routed with no
overflow and +0.201 ns of setup at global route, and it was routed in detail:

=============================  ====================  ======================
Figure                         freeze base (signed)  first routed trial
=============================  ====================  ======================
setup WNS, slow                -1.565 ns             -0.622 ns
setup TNS, slow                -41.27 ns             -10.995 ns
hold WNS, fast                 +0.044 ns             -0.546 ns
electrical violations          57                    60
register arrival, slow         2.2 ns mean           2.013 ns mean, 3.320 max
=============================  ====================  ======================

The routed figures of the trial are the flow's extraction before its ECO.
Three gate copies had groups that spanned up to 300 um, because the grouping
bounded only the count, and their registers arrived up to 1.3 ns late, which
made the hold misses. The ECO then stopped with RSZ-0074 on a net that
``repair_antennas`` had given a diode without a global route. Groups are now
also bounded by the 60 um cluster diameter, and the ECO leaves antennas to
its rounds after detailed routing.

4. Routed closure run
=====================

With the grouping bounded by diameter, the tree on placement wires spread the
registers over 0.336 ns at slow (mean 1.666 ns, against about 2.2 ns before),
and global route left no overflow and +0.053 ns of setup after repair. The
padding on the global routes inserted 2,159 more buffers. Detailed routing
ended with no violations. The flow's extraction, read as sign-off reads its
corners, gave:

=============================  ====================  ======================
Figure                         freeze base (signed)  closure run, routed
=============================  ====================  ======================
setup WNS, slow                -1.565 ns             -0.919 ns
setup TNS, slow                -41.27 ns             -16.407 ns
hold WNS                       +0.044 ns             -0.028 ns
electrical violations          57                    50
=============================  ====================  ======================

The ECO stopped again with RSZ-0074 in its first repair, this time in
``repair_design`` on net ``_16526_``, before any round was routed. The
estimate of a touched net from its global route fails when the incremental
router has not routed every pin of that net, so the global-route source for
touched nets does not serve as written. No final database, GDS or sign-off
run followed, and the pending list keeps the figures of "freeze base".

5. Not done and not checked
===========================

* No sign-off run of the closure flow. Its routed figures above are the
  flow's own extraction, which now uses sign-off's corner scaling and cut
  resistance but has not been compared with sign-off on this database.
* The clock slew, the routed skew and the routed utilization of the new tree
  were not measured.
* Area: gate copies (1,734) and two rounds of padding (1,155 and 2,159
  buffers) cost more than the tree buffers they replaced, and the central
  column reached 58.8% at global route in the trial of section 3.
* The next attempt should estimate touched nets on placement wires scaled by
  the measured factor, or repair by sizing alone between extractions, and
  pad leaves once, on global-route wires only.
