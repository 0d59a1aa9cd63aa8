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
``make signoff RECORD=1`` at 8 threads. The picture is the final database of
that run.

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

The first ECO stopped with RSZ-0074 in its first repair, in
``repair_design`` on net ``_16526_``, before any round was routed. The
estimate of a touched net from its global route fails when the incremental
router has not routed every pin of that net, so the global-route source for
touched nets does not serve as written.

5. ECO on extracted wires
=========================

The ECO was rewritten (commit f36c978): every routed net keeps its extracted
parasitics, and only a net that the repair makes or changes is estimated, on
placement wires with the corner scaling and the signal factor of section 2,
until the next round extracts it. Each round is judged on the new extraction
alone, by its worst setup or hold slack and its electrical misses, and the
rounds stop when one gains less than 5 ps and no electrical miss. A probe on
the routed database showed the cause of the worst paths: ``sg13g2_inv_1``
cells driving 240 and 267 fF, which two resizes took from -0.919 ns to
+0.012 ns on the extracted wires. The rounds (``build/base/eco/rounds.rpt``,
flow's extraction, slow corner for setup, both corners for hold)::

    round   setup_ns    tns_ns   hold_ns  electrical
    0         -0.919   -16.407    -0.028          50
    1          0.329     0.000     0.071          10
    2          0.338     0.000     0.071           7
    3          0.340     0.000     0.071           7

Round 1 resized 50 cells and added 17 repair buffers, 46 hold buffers and 27
diodes, and rerouted 255 nets; round 2 rerouted 14 and round 3 two, and
round 2 was kept. ``repair_design`` left seven misses on extracted nets:
four drivers 1 to 3% over their 0.30 pF load limit, one flop output at the
limit, and two SRAM address inputs of ``u_fragment_2`` at 0.40 and 0.39 ns
against the macro's 0.38 ns, driven by ``sg13g2_buf_16`` across 300 um. A
last scripted stage, ``eco_fix``, gives each such driver the next drive
strength and puts an ``sg13g2_buf_4`` in front of each SRAM input whose
driver is already the strongest (``build/base/eco_fix/eco_fix.log``)::

    [INFO FLW-0060] start: setup 0.338 ns, hold 0.071 ns, 7 electrical
    [INFO FLW-0063] step 1: _41156_ sg13g2_inv_1 -> sg13g2_inv_2
    [INFO FLW-0063] step 1: _41241_ sg13g2_a21o_1 -> sg13g2_a21o_2
    [INFO FLW-0064] u_fragment_store.g_fragment_2.u_fragment_2.u_macro/B_ADDR[1]: sg13g2_buf_4 ...
    [INFO FLW-0060] routed again: setup 0.338 ns, hold 0.071 ns, 0 electrical

Detailed routing ended with no violations in every round and in ``eco_fix``.

6. Sign-off
===========

The whole sign-off ran on the final database of this run with
``make REVISION=base signoff RECORD=1`` at 8 threads (flow of commit
f36c978, ``signoff`` 1.6d). A first run failed only because the pending rows
of setup, electrical and clock slew had nothing left under them; the rows
were removed and the run repeated. Its verdict::

    SIGNOFF PASS rohc_gse-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ====================  ======================
Figure                         freeze base (signed)  closure base (signed)
=============================  ====================  ======================
setup WNS, slow                -1.565 ns             +0.338 ns
hold WNS, all corners          +0.044 ns             +0.065 ns
electrical misses              57                    0
clock-pin slew, typical        182.5 ps (4 over)     124.7 ps
register skew (sign-off)       --                    0.474 ns
port-register skew             --                    0.225 ns
mean clock arrival, slow       about 2.2 ns          1.851 ns
static IR drop                 0.17%                 0.169% (2.03 mV)
power on the workload          38.3 mW               53.8 mW (clock 34.4)
cell area                      890,847 um2           955,846 um2
wire length                    3.23 m                3.43 m
DRC, LVS, antenna, routing     pass                  pass
=============================  ====================  ======================

The flow's own extraction gave +0.338 ns of setup on the same database, so
after this change the flow and sign-off agree on the worst slack. The power
rose by 15 mW, nearly all in the clock: the 1,734 gate copies and the 3,314
padding buffers switch on every edge.

The own checks in ``make signoff`` on the same database:

=================  ======  ====================================================
Check              Result  Figure
=================  ======  ====================================================
scan_shift         pass    9 chains, 7,809 flops, 1,030 shifts on each clock
reset_xcheck       pass    6 control outputs known after every reset
sram_pins          pass    every SRAM input meets setup and hold, both corners
clock_report       FAIL    core_clk skew 0.497 ns slow, 0.283 ns fast
                           (150 ps); central column 59.8% (56%); SRAM clock
                           lead 0.589 to 0.792 ns at slow passes
check_floorplan    FAIL    central column 59.8%; final-revision estimate
                           60.1% west bank, 65.7% central column
=================  ======  ====================================================

Utilization by region (``clock_report``): 55.7% overall, 54.9% in the west
bank, 59.8% in the central column, 47.6% in bands D and E. The central
column holds 472,898 um2 of cells at detailed route, of which 256,810 um2 are
flops, 32,418 um2 gate copies, 51,497 um2 clock-tree and padding buffers and
21,747 um2 placement repair buffers (a count by cell name on the routed
database, not a committed script).

7. Not done and not checked
===========================

* The register skew stays at 0.497 ns against the 150 ps of the
  floorplan document. Three trees have been routed (freeze base: 0.489 ns
  signed; the first routed trial, whose wide gate groups spread arrivals to
  3.3 ns; this run: 0.497 ns), and none came near 150 ps: the tree builder balances gated and free branches
  only coarsely, and the padding is sized on estimates that the routed
  wires move again.
* Area: the 1,734 gate copies (53,485 um2) and 3,314 padding buffers
  (48,103 um2) cost about 101,600 um2 in all (a count by cell name on the
  final database, not a committed script), and the
  central column is at 59.8% in the base revision itself. The outline was
  sized for 884,003 um2 of cells at 51.5%; this run holds 955,846 um2. No
  area recovery was run.
* The ECO's new nets are estimated on placement wires until the next round
  extracts them, so a repair decision on a net made in the same round rests
  on an estimate; every round is judged on extraction alone.
* The kit's stricter antenna deck of ``signoff help closing`` was not run on
  this GDS.
* The clean-checkout sign-off run of both revisions has not been made.
