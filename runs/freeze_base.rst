==========================================================
Run: base revision in the RTL-freeze outline
==========================================================

.. image:: freeze_base.png
   :width: 600

The base revision with the registered packer handshakes and the corrected APB
bridge was taken from synthesis through every stage to GDS in the outline
computed for RTL freeze (die 2,120.16 x 1,413.44 um), with ``make gds`` at 8
threads, and the whole sign-off ran on the result with ``make signoff
RECORD=1``.

1. Placement
============

Synthesis gave 37,898 cells. Placed at a density of 0.50, setup met with
+0.401 ns at the slow corner with ideal clocks, against -0.629 ns in the
trial of the same outline before the handshakes were registered. The
floorplan check passed::

    pass  utilization west bank, bands A to C   42.8% of  0.575 mm2 (limit 56%)
    pass  utilization central column            47.7% of  0.793 mm2 (limit 56%)
    pass  utilization bands D and E             38.6% of  0.348 mm2 (limit 56%)

2. Clock tree
=============

The tree builder's own tree left the registers spread over 0.69 ns at slow:
2,258 ungated registers 20 buffers deep at 2.64 to 3.07 ns, and the gated
banks and the registers near the root up to 0.4 ns earlier. Two changes
followed, judged on the tree stage alone.

* Buffers of drive 8 and 16 at most 200 um apart, in place of drive 4 and 8
  at 100 um, took the insertion delay from about 2.8 to 2.2 ns.
* Every leaf net more than 150 ps before the late edge (95th percentile) got
  one ``sg13g2_buf_4`` for each 150 ps. One round inserted 1,060 buffers::

      [INFO FLW-0038] 1517 leaf nets from 1.759 to 2.305 ns, late edge 2.227 ns
      [INFO FLW-0039] 1060 skew buffers inserted

  Two further rounds with smaller buffers, tried on a trial tree, added 1,191
  buffers and moved the late edge by 0.1 ns without narrowing the spread, so
  the flow keeps one round.

Each SRAM now has its own tap on the register tree, which the previous run's
single SRAM tree could not give::

    [INFO FLW-0032] registers at 2.162 ns, 419 candidate taps
    [INFO FLW-0033] u_context_store.u_static_0.u_macro: tap clknet_leaf_1_core_clk (1.484 ns), 0.585 ns early

==========================  ===============  ===============
Figure (clock-tree stage)   Routed base      This run
==========================  ===============  ===============
register spread, slow       0.52 ns          0.260 ns
register spread, fast       --               0.281 ns
SRAM leads, slow            0.38 to 0.81 ns  0.52 to 0.68 ns
hold buffers                --               322
setup WNS after repair      +0.192 ns        +0.106 ns
==========================  ===============  ===============

3. Global route
===============

With the stock capacity settings (half of Metal3 and 15% of Metal4 and
Metal5 held back) one gcell column just east of the context bank overflowed
in band B, where every context-bank signal leaves the bank::

    Total          1341338        482427           35.97%             7 /  4 / 208
    bbox = (748.8000, 720.0000) - (756.0000, 727.2000) on Layer -

The same overflow came without the SRAM-edge diodes, so they were not its
cause. With 30% of Metal3 and 8% of Metal4 and Metal5 held back the route had
no overflow. A region adjustment for the strip alone gave the router negative
derated resources (-1,637% on Metal3) and was dropped. 1,011 diodes were placed
at the SRAM pins and at the gates that the SRAMs drive, pins held by tie cells
excepted.

4. Routing and ECO
==================

The detailed router ended with no violation after nine iterations. Read back
from its own extraction, the routed database gave -0.412 ns of setup and
-0.032 ns of hold at the flow's corners. The ECO stage buffered 10 slew,
36 load and 7 fanout misses, repaired setup to +0.069 ns and hold with 192
buffers, repaired the slew that the hold cells caused, and routed 371 nets
again.

5. Sign-off
===========

The sign-off verdict was::

    SIGNOFF FAIL rohc_gse-base (not signed off): 22 passed; failed: routing, antenna, drc, lvs, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The failures of routing, antenna, drc, lvs and record are each a row of
``signoff/pending`` from the previous run under which nothing failed any
more, and the rows have been removed, so the misses are setup, electrical and
clock slew. Antennas, routing, LVS and the kit's DRC deck are clean (the
deck took 45 minutes). The supply short and the n-well marker
at the SRAM seam of the previous run are gone with the 3.78 um seam. The
table compares the two routed runs.

============================  ===============  ===============
Figure (sign-off)             Routed base      This run
============================  ===============  ===============
setup WNS (ns)                -0.616           -1.565
setup TNS (ns)                -9.76            -41.27
failing setup endpoints       66               135
hold WNS (ns)                 +0.068           +0.044
slew / load misses at slow    148 / 109        9 / 48
antenna nets                  12               0
routing shorts                1                0
LVS                           1 short          clean
DRC markers                   1                0
clock pins over slew          2                4
============================  ===============  ===============

Setup is worse than the flow reported. The ECO stage ended with +0.069 ns on
its own in-session extraction, but sign-off's parasitics give -1.565 ns, and
the same database read in the flow with sign-off's SPEF gives -1.565 ns too,
so the two timers agree and the difference lies in the parasitics that the
repair saw. The worst path starts at ``u_frame_packer.crc_open``, whose drive-1
flop carries 215 fF, and runs through two drive-1 fanout buffers that carry
168 and 200 fF of routed wire to the clock-gate enable of
``u_header_gate``::

     2  215.4893    1.1080    1.1676    3.3845 v u_frame_packer.crc_open$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     7  168.2171    1.0633    0.9032    7.2865 ^ fanout24625/X (sg13g2_buf_1)
     2  200.4861    1.0322    0.8565   10.5073 v place17755/X (sg13g2_buf_1)
                                       -1.5651   slack (VIOLATED)

A second ECO round on the first round's wiring was started and stopped: its
setup repair went from -0.919 to +0.012 ns after three resizes and one pin
swap, because every net that a move touches loses its extracted parasitics
and is estimated from placement, which is far shorter than these routed
wires. The repair on a routed database therefore cannot be judged from its
own report. The fix belongs before routing: stronger drivers and port
buffers where a net crosses between regions, and repair against global-route
parasitics with margin.

The gate enables also lose about 0.8 ns to the clock tree, since each
``sg13g2_slgcp_1`` sits near the root and its clock arrives at about 1.4 ns,
while the launching registers are clocked at about 2.2 ns.

The 99 ports without a buffer come from the flow, which inserts no port
buffers. The electrical misses at the SRAM data inputs of ``u_fragment_1``
(2.62 ns against the macro's 0.595 ns) are on the same long nets.

6. Own checks
=============

``make signoff`` ran the project's own checks on the final database after
the sign-off run::

    scan_shift: every chain shifts, 7809 flops in 9 chains
    reset_xcheck: 6 control outputs known after every reset
    pass  overall                   51.9%   0.891 of  1.717 mm2
    pass  central column            55.6%   0.441 of  0.793 mm2
    FAIL  core_clk  slow     7718   1.902   2.155   2.391   0.489
    FAIL  core_clk  fast     7718   0.846   0.956   1.149   0.303
    sram_pins: every SRAM input meets setup and hold at slow and fast

Every SRAM clock pin leads the registers by 0.53 to 0.68 ns at slow. Register
skew is 0.489 ns at slow with sign-off's parasitics, against 0.793 ns in the
previous run and the budget of 150 ps. The 1,060 skew buffers were sized on
placement parasitics, and the routed clock wires spread the leaves again.

7. Not run
==========

The final revision has not been started, so no comparison of pins and SRAM
placements between the revisions has been run. The kit's stricter antenna
deck was not run on the GDS.
