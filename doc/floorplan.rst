==========================================================
rohc_gse: floorplan, power grid and clocking
==========================================================

1. Outline
==========

The block is a 3:2 rectangle. The core is a whole number of rows and sites, and
the die adds a margin for the pins. The outline was fixed at RTL freeze from the
routed base revision, as derived below, and is the same for both revisions.

==================  ==========================  ==============================
Item                Size (um)                   Derivation
==================  ==========================  ==============================
die                 2,120.16 x 1,413.44         3:2, 2.997 mm2
core                2,081.76 x 1,387.26         4,337 sites x 367 rows
core origin         (19.20, 11.34)              40 sites, 3 rows
row, site           3.78, 0.48                  ``CoreSite`` of the kit
margin east/west    19.20
margin south/north  11.34 and 14.84             rows start on the row grid
==================  ==========================  ==============================

The core is 2.888 mm2. The ten SRAMs take 1.171 mm2 of it, so 1.717 mm2 is left
for standard cells. Utilization is the standard-cell area, without fill and
decap, over that free area.

The routed base revision of the run named "routed base" held 884,003 um2 of
standard cells. At 51.5% that needs 1.717 mm2 of free area, or a core of
2.887 mm2, which in 3:2 rounds to 367 rows of 4,337 sites. The final revision's
limit of 56% then allows 0.961 mm2 of cells, 8.7% more than the base, against
the 8% that the IP/UDP profile is expected to add. The earlier cores of
1,900.80 x 1,270.08 um and 2,036.64 x 1,360.80 um left 1.243 and 1.601 mm2 free,
which put the routed netlist at 71% and 55%.

2. SRAM banks
=============

The SRAMs lie as horizontal strips in two banks, with every pin edge facing a
logic band. The context bank sits 40 um from the west core edge, which leaves
a strip for the ingress wiring from the west pins. The fragment bank is flush
with the east core edge. Each bank is stacked from the core top down. A gap is
a logic band when a pin edge faces into it, and back-to-back strips stand one
seam apart. The
bands of a bank share the height that its macros leave.

The placement script finds every macro by its instance name, checks its master
and places it as listed below, north to south. A macro whose pins face south is
placed in R0 and one whose pins face north in MX.

=======================  ===========  ======  =====  ==========  ==========
Instance                 Size (um)    Orient  Pins   x (um)      y (um)
=======================  ===========  ======  =====  ==========  ==========
``u_static_0``           784.5x118.8  R0      south       59.20    1,279.82
``u_dynamic_0``          702.8x137.0  MX      north       59.20      938.70
``u_dynamic_1``          702.8x137.0  R0      south       59.20      797.95
``u_dynamic_2``          702.8x137.0  MX      north       59.20      456.83
``u_static_1``           784.5x118.8  R0      south       59.20      334.27
``u_static_2``           784.5x118.8  MX      north       59.20       11.34
``u_fragment_0``         685.5x219.8  R0      south    1,415.47    1,178.83
``u_fragment_1``         685.5x219.8  MX      north    1,415.47      706.86
``u_fragment_2``         685.5x219.8  R0      south    1,415.47      483.31
``u_fragment_3``         685.5x219.8  MX      north    1,415.47       11.34
=======================  ===========  ======  =====  ==========  ==========

The context stack holds 767.25 um of macros and two seams of 3.78 um in a core
of 1,387.26 um, so each of its three bands is 204.15 um tall. The fragment
stack holds 879.08 um and one seam, and each of its two bands is 252.20 um
tall. A seam separates back-to-back macros, whose Metal4 supply pins of
opposite nets and n-wells would otherwise touch.

3. Bands and regions
====================

The bands and the central column between the banks hold the logic. Their
contents and sizes are given below.

=============  ====================  ===============  =========================================
Band           Between               Height (um)      Logic
=============  ====================  ===============  =========================================
A              static 0, dynamic 0   204.15           parser, static context compare
B              dynamic 1, dynamic 2  204.15           ingress, compressor context loop
C              static 1, static 2    204.15           context scheduling, APB context access
column         the two banks         571.79 wide      header build, payload splice, PDU FIFO,
                                                      encapsulator, packer loop, APB, clock root
D              fragment 0, 1         252.20           length request, rotator, per-ID state
E              fragment 2, 3         252.20           staging register, egress slice
=============  ====================  ===============  =========================================

Utilization is budgeted by region. A region's free area is its core area less
the macro footprints in it, as listed below. No region may exceed 56%.

==========================  ====================  ================  ============
Region                      x (um)                Free area (mm2)   Limit
==========================  ====================  ================  ============
west bank, bands A to C     19.20 to 843.68       0.575             56%
central column              843.68 to 1,415.47    0.793             56%
bands D and E               1,415.47 to 2,100.96  0.348             56%
==========================  ====================  ================  ============

Because Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west,
north-south wires can pass only through the central column and the west
strip. The sliver of 81.6 um between the dynamic macros' east edge and the
column belongs to the west region.

4. Keep-outs
============

Rows are cut 8 um east and west of every macro and 4 um north and south of it.
The 4 um, one row, keeps cells off the pin edge so that the router reaches the
Metal2 and Metal3 pins, while the capture registers still sit next to the pins.
Back-to-back macros abut, and the strips at the core edges need no more.

5. Pins
=======

The signal pins are placed by edge and height as listed below. Each group is
kept 10 um inside its span. East and west pins are on Metal3, north and south
pins on Metal4, at least 2 um apart.

=========================================  =====  ======  ===============================
Pins                                       Edge   Layer   Span
=========================================  =====  ======  ===============================
``s_axis_*``                               west   Metal3  band B, y 583.7 to 781.6
``dfl_*``                                  east   Metal3  band D, y 911.5 to 1,152.4
``m_axis_*``                               east   Metal3  band E, y 231.1 to 472.0
``scan_en``, ``scan_mode``, ``scan_*[n]``  north  Metal4  west 30% of the central column,
                                                          in chain order
``apb_*``, ``apb_clk``, ``apb_rst_n``      north  Metal4  east 70% of the central column
``core_clk``, ``core_rst_n``               south  Metal4  die centre, 1,060.1 +/- 40
=========================================  =====  ======  ===============================

Scan pins are ordered ``scan_en``, ``scan_mode``, then ``scan_in[n]`` and
``scan_out[n]`` for n from 0 to 8, west to east, so that chain n lies below its
own pins.

6. Routing layers
=================

Signals are routed on Metal2 to Metal5, and cell pins use Metal1. TopMetal1
carries only the supply grid and TopMetal2 belongs to the chip. Tracks on
Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y, from the die
origin. The kit's own pitches miss the cell grid, so these match the site width
and one ninth of the row height.

Global routing holds back 65% of Metal2, 30% of Metal3 and 8% of Metal4 and
Metal5, so that detailed routing finds room beside the cell pins. Every
context-bank signal leaves band B eastwards past the bank's end, and one gcell
column there overflowed by up to 8% with half of Metal3 held back.

The SRAM views carry no antenna values, so every signal pin of a macro gets an
``sg13g2_antennanp`` diode beside it before global routing, as does every gate
that a macro drives. Pins held by tie cells get none.

7. Power grid
=============

The grid has three parts, listed below. Both supplies are joined by one rule
for every cell (``VDD``, ``VSS``) and every SRAM (``VDD!`` and ``VDDARRAY!`` to
``VDD``, ``VSS!`` to ``VSS``).

===========  ======================  ===========  ===========  ==========================
Layer        Use                     Width (um)   Pitch (um)   Connection
===========  ======================  ===========  ===========  ==========================
Metal1       row rails               0.44         3.78         via stacks to TopMetal1
Metal5       straps over each SRAM   1.2          20 per pair  to the Metal4 pins, and
                                                               to TopMetal1
TopMetal1    stripes over the core   2.2          75.6 a pair  block supply pins
===========  ======================  ===========  ===========  ==========================

The SRAMs' supply pins run north-south on Metal4 over the whole macro height.
``VDD!`` covers only the 38.8 um (47.0 um on the two-port macros) next to the
pin edge, and ``VDDARRAY!`` the rest. With one pair of Metal5 straps every
20 um, each of those zones is crossed by at least one ``VDD`` strap. The
straps take 12% of the Metal5 tracks over the macros, and the rest stays free
for east-west signals.

Every TopMetal1 stripe is a block pin, so the chip feeds the grid along the
whole stripe. The longest path of the block's own current is then a Metal1 rail
between two stripes of one net, 75.6 um apart. At an assumed 100 mW, spread
evenly over the 360 rows, a rail carries 0.11 uA/um. A rail of 0.44 um at
0.135 ohm/sq has 0.31 ohm/um, so its drop midway is
0.31 x 0.11 uA x 75.6\ :sup:`2` / 8, about 0.03 mV. The via stacks add a
similar amount. This estimate leaves nearly all of the 24 mV (2% of 1.2 V) to
the chip's grid, with which the limit is shared.

8. Clocking
===========

``core_clk`` enters at the south edge centre, below the central column, where
the clock root sits. Its register tree is built with clusters of 8 sinks at
most, which is the Liberty fanout limit of the kit, from ``sg13g2_buf_8`` and
``sg13g2_buf_16`` at most 200 um apart. ``apb_clk`` enters at the north edge
with the APB pins and has a small tree of its own at the bridge.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, and their
test enable opens them in scan shift. A gate that clocks a whole bank would sit
far from most of its registers, and a subtree below it would put its own clock
ahead of theirs by up to 0.8 ns, which every enable path loses. Before the tree
is built, each gated bank is therefore split by location into groups of at
most four registers, and each group gets its own copy of the gate at its
centre. A drive-1 gate clocks four registers within the clock slew limit of
150 ps at typical. Only the two root nets get a tree, so a gate copy takes the
place of a leaf buffer and drives its registers directly. The tree builder
clusters the gates like registers, 8 within 60 um.

The builder balances the gate tree against the register tree only coarsely.
After the tree is built, each leaf net whose registers arrive more than half a
step before the late edge of the tree (the 95th percentile of the leaf
arrivals) gets one ``sg13g2_buf_4`` for each 150 ps, between its driver and
its registers. The same padding is measured again on the global routes,
because routed clock wires spread the leaves again. Register skew is budgeted
at 150 ps.

Clock nets are routed on Metal4 and Metal5 only, with double spacing on the
upper half of the tree, and their estimates use those layers' resistance and
capacitance, so that the routed tree keeps the arrivals it was balanced on.

The SRAM clock pins leave the register tree before it is built. Each macro has
a buffer beside its clock pins, fed from the register tree at a tap chosen for
that macro, so that its clock pins lead the registers' mean arrival by 0.5 to
0.8 ns at the slow corner. A tap is sought within 400 um of the macro first and
then further out, because the corner macros lie where the tree arrives late.
The lead meets most SRAM input hold and leaves the rest to delay cells.

The port budgets count from the mean clock arrival at the registers, so the
insertion delay of about 1.7 ns at the slow corner does not consume them. A
port register is placed next to its pins, and the skew between port registers
and the mean is held to 2% of the period.

9. Scan
=======

Every register is replaced by ``sg13g2_sdfrbpq_1`` before the power grid is
built, and the clock gates come from the RTL with their test enable. After
global placement the chains are stitched by location as listed below.

=======  =========  =====================================================
Chain    Clock      Flops
=======  =========  =====================================================
0 to 7   core_clk   vertical strips of ``core_clk`` flops, west to east,
                    equal to within one flop
8        apb_clk    every ``apb_clk`` flop
=======  =========  =====================================================

A chain runs down the west half of its strip and back up the east half, in
bands 15 um tall, so both ends lie near the north edge. No chain ends on a
synchronizer's first stage (``stage_first``), whose output would otherwise
leave the block.

10. Placement
=============

The flow is synthesized by ORFS and then placed by its own stages: floorplan,
scan replacement, power grid, global placement, scan stitching and detailed
placement with electrical and setup repair. The results of the frozen
outline are listed below, at the slow corner with scan flops, 5% OCV and
250 ps of setup uncertainty. Placement has ideal clocks, global route has the
built tree. They come from the run named "freeze base" in the run table.

==============================  ============  ============
Figure                          Placed        Global route
==============================  ============  ============
instances (fill excluded)       36,495        41,558
setup WNS (ns)                  +0.401        -0.083
setup TNS (ns)                  0.000         -0.088
overflow (gcell edges)          --            0
west bank utilization           42.8%
central column utilization      47.7%
bands D and E utilization       38.6%
==============================  ============  ============

The figures rest on the SRAMs' Liberty and LEF views, which give the read and
setup times at each corner, and global route estimates its wires, so these
figures are estimates. The routed and extracted figures are in the run
record.

After detailed routing, two ECO stages work on the routed database. The
first runs rounds of extraction, repair on the extracted wires (nets that a
round changes are estimated on placement wires until the next extraction),
incremental global and detailed route and antenna repair, and keeps the best
round by its worst setup or hold slack and its electrical misses. The second
(``eco_fix``) gives each driver still over its slew or load limit the next
drive strength, and puts a buffer outside the macro in front of an SRAM input
whose driver is already the strongest. On the run "closure base" the rounds
took setup from -0.919 ns to +0.338 ns and the electrical misses from 50 to
7, and ``eco_fix`` took those 7 to 0 (run record "closure of the base
revision", section 5).

11. Final revision
==================

The final revision is laid out in the base revision's floorplan, which is
frozen. Its flow starts from the base revision's final database
(``build/base/final/6_final.odb``) and keeps the items listed below.

================================  ======================================  ==================================
Item                              Kept by                                 Compared by
================================  ======================================  ==================================
die, core, rows and tracks        copy from the base database             sign-off, ``[frozen]`` outline
signal pins (name, layer, shape)  copy from the base database             sign-off, ``[frozen]`` ports, pins
                                                                          and pin order; identity script
SRAM places and orientations      copy from the base database             identity script
power grid and supply pins        base grid script on the same rows and   identity script
                                  macros
constraints and limits            the same SDC files and limits file      sign-off configuration
================================  ======================================  ==================================

The final floorplan script runs the base floorplan script on the new netlist
first, so that synthesis buffers, tie cells and keep-outs are treated alike,
and then replaces the outline, rows, tracks, pins and SRAM places with those
of the base database. It stops when a macro or a signal port of either
revision is missing from the other. The identity script
(``scripts/revision_identity.py``) compares every pin shape, every SRAM's
master, place and orientation, and every shape of the supply nets of two
final databases, and ``make signoff`` runs it on both revisions.

Global placement is anchored to the base, following "Analytical Placement and
Flow-Based Spreading with Heterogeneous Cells", part 2, which ties each cell
to its earlier place with a two-pin net to a fixed anchor (after Darav et
al., "Multi-Commodity Flow-Based Spreading in a Commercial Analytic Placer",
FPGA 2019). Registers, clock gates and cells named in the RTL keep their names
through flat synthesis, so they are matched to the base by name. They are
held at their base places, which is the strong end of that method, while the
placer solves the rest quadratically around them and spreads it. They are
then released for scan stitching and legalization. The placer's
density-driven spreading stands in for flow-based spreading. Synthesis
numbers the combinational cells anew and tie cells carry a numbered suffix,
so these are placed afresh. The stage writes how far the matched cells and
the numbered cells lie from their base places to
``global_place/displacement.rpt``. Scan replacement, the power grid, scan
stitching, detailed placement, clock tree, routing and ECO are the base's own
stages.

The final revision must stay at or below 56% utilization, overall and in
each region of section 3. The clock report of its sign-off run measures this
on the final database.

The flow was tried with the base RTL in place of the final revision's, which
must give back the base layout, and was taken through routing and ECO without
sign-off. The figures of that run ("final trial" in the
run table) are listed below against the base's run "freeze base". Distances
are from the base's final database, after global placement.

==========================================  ================  ================
Figure                                      freeze base       final trial
==========================================  ================  ================
pins, SRAM places, power grid               --                identical
registers and gates moved, mean / maximum   --                0.00 / 0.24 um
numbered cells moved, mean / 95th pct.      --                17.7 / 51.4 um
placed setup WNS (ns)                       +0.401            +0.179
global route setup WNS (ns)                 -0.083            -0.334
overflow (gcell edges)                      0                 0
utilization at global route, overall        51.6%             51.5%
central column                              55.4%             55.3%
utilization of the final database           51.9%             51.7%
central column                              55.6%             55.6%
==========================================  ================  ================

With its own RTL, the final revision was routed with a smaller global-route
reserve on Metal2 and Metal3 (``flow/settings.tcl``, final revision's block)
and signed off in this floorplan (run record "final revision", section 9).
Pins, SRAM places and power grid are identical to the base's final database,
and the common cells moved 2.52 um on average. Its utilization misses the
56%: 59.2% overall, 60.7% in the west bank, 63.2% in the central column and
48.0% in bands D and E (design review F5).
