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
Back-to-back macros are 3.78 um apart (section 2) and need no more, nor do
the strips at the core edges.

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

``core_clk`` enters at the south edge centre, below the central column.
``apb_clk`` enters at the north edge with the APB pins and clocks 91 registers
at the bridge. Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``,
and their test enable opens them in scan shift. The structure below is that of
release 1.1. Release 1.0 built a tree on the root nets only, with a copy of a
gate at every group of four registers and two rounds of leaf padding; its
figures are in section 8.7.

8.1 Why the structure changed
-----------------------------

The SRAM strips block Metal1 to Metal4 and carry the supply straps on Metal5,
and Metal4 is the only vertical clock layer. No clock wire crosses a strip
from north to south: it goes round the strip's end, through the central
column or the 40 um strip west of the context bank. The tree builder of 1.0
placed its branch points by geometry, so branches that fed band A from band B
were estimated at 480 um and routed at about 1,100 um. At sign-off those
leaves came 0.21 to 0.28 ns later than their placement estimate, while the
upper tree kept its estimate to within 25 ps (run "release 1.0 from a clean
checkout", base, arrivals of the tree's buffers at the tree stage against
sign-off). The tree also built the gate copies and the free registers as two
trees (CTS-0011: 1,819 gate sinks, 2,280 register sinks) balanced only at the
root, and the 3,314 padding buffers of 150 ps each then brought the leaves to
the late edge. Register skew was 0.336 ns at the tree stage and 0.497 ns at
sign-off, and the clock structure took 147,220 um2 of the base
(section 8.7).

8.2 Levels
----------

From the root down, every register of ``core_clk`` sees the same kinds of
stage:

=====  ==================  =====================================  ==============================
Level  Stage               Cells                                  Built by
=====  ==================  =====================================  ==============================
1      trunk               ``sg13g2_buf_8``, ``_16``, in the      tree builder on the root net,
                           central column                         its sinks the region roots
2      region root         one ``sg13g2_buf_16`` (or ``_8``,      flow, at the region's mouth;
                           ``_4``) for each region, with delay    balance by measurement
                           buffers in front of it                 (section 8.5)
3      region tree         ``sg13g2_buf_8``, ``sg13g2_buf_16``    tree builder on the region net
4      first stage         ``sg13g2_slgcp_1``: the gate, a copy   flow (clock gates stage)
                           of it, or a gate held open by a tie
                           cell for free registers
5      leaf                one or two leaf buffers beside the     flow (clock gates stage),
                           first stage, each driving up to 8      sized at the tree stage
                           registers
=====  ==================  =====================================  ==============================

Levels 4 and 5 are the same for gated and free registers. No buffer matches
the gate's delay at both corners (an ``sg13g2_buf_2`` is 73 ps faster at slow
and 32 ps at fast with 20 fF), so free registers sit behind a gate held open,
whose delay is the gate's own. The region trees then see sinks of one cell
and about one load, because a group's leaf buffers stand beside its first
stage and the wire to the registers lies below the leaf.

8.3 Regions
-----------

Each register belongs to the region that holds it. A region's tree never
leaves it, so no clock wire below the region root crosses a strip. The
registers in the strip west of the context bank join the nearest band. The
column is cut into four slices of equal height, because the tree builder gave
the two halves of a first trial trees of unequal depth (139 and 145 ps of
spread at its sinks, against 8 to 27 ps in the bands).

==============  =========================  ==========================  =========
Region          Outline                    Root placed at              Registers
==============  =========================  ==========================  =========
band A          west bank, 1,075.7 to      column's west edge, band    675
                1,279.8                    centre
band B          west bank, 593.8 to 798.0  column's west edge          826
band C          west bank, 130.1 to 334.3  column's west edge          881
column 0 to 3   central column, four       slice centre                875, 1,138,
                slices of 346.8 um,                                    974, 1,085
                south to north
band D          east bank, 926.7 to        column's east edge          543
                1,178.8
band E          east bank, 231.1 to 483.3  column's east edge          721
==============  =========================  ==========================  =========

Registers are counted on the base's placement of release 1.1 before the
clock gates stage (7,718 ``core_clk`` registers, 5,513 of them behind 107
gates). ``apb_clk`` is one region with its root at its port. The tree
builder moves each region root from where it is placed to the root point of
its tree, so the trunk runs along the band to the band's centre.

8.4 First stages and leaves
---------------------------

Within a region the registers of each gate, and the free registers, are split
by location into groups of at most 16 registers within 120 um, or of at most
three within 240 um. Each group gets a first stage at its centre: the gate
itself for the first group of a bank, a copy of the gate for the others, or a
gate held open for free registers. Beside it stand one or two leaf buffers,
each with half of the group's registers, so that a first stage drives one or
two buffer inputs and a leaf at most 8 registers, which is the Liberty fanout
limit.

A light leaf arrives early, because both its first stage and its own buffer
see little load, and at light load the drive strengths do not order the
delays (``sg13g2_buf_2`` is faster than ``sg13g2_buf_4``). After the trees are
built, every leaf is timed with each of ``sg13g2_buf_2``, ``_4`` and ``_8`` in
turn, and leaves of at most three registers also with ``sg13g2_buf_1`` and
``sg13g2_dlygate4sd1_1``. Each keeps the cell that lands nearest the median
leaf of its region.

The enable path of a gate ends at the gate, whose clock leads its registers
by the first stage and the leaf. That lead measured 0.27 to 0.40 ns at slow at
the tree stage of the trials, against about 0.45 ns in release 1.0, whose
worst enable slack was +0.636 ns at sign-off
(``u_rohc_compressor.u_builder.u_records.g_row[0].u_gate``). A gate whose
bank spans regions gets a copy in each, all on the same enable net. The clock
tree stage reports each gate's lead and enable slack.

8.5 Trees, balance and taps
---------------------------

The tree builder builds every region's tree from its root and the trunk on
the root net in one call, with clusters of 8 sinks within 100 um and buffers
at most 200 um apart. The trunk's only sinks are the region roots on the
column's edges, so the trunk stays in the column. A second call in the same
session stops in the builder's characterization (CTS-0065).

Each macro is tapped from the trunk or from the tree of the band that its
clock pins face, never across a strip, at a net whose arrival puts its clock
pins 0.5 to 0.8 ns ahead of the registers' mean arrival at slow (0.65 ns
aimed). The taps come before the balance, so that their loads are in its
measurement, and a macro that the balance moves out of its window is tapped
again.

The regions differ in size and in their distance from the root. The latest
region sets the target. Every other region gets ``sg13g2_buf_4`` delay
buffers behind its root, in front of its tree, while it lies more than half
a buffer (0.12 ns) early, and the last buffer then takes the size
(``sg13g2_buf_1`` to ``_8``) and the root the size (``sg13g2_buf_16``, ``_8``
or ``_4``) that land nearest. Behind the root only the root's short output
net changes, while the long trunk net into the root keeps its route. The
balance is measured at slow, aims at 15 ps, and changes cells only through
the resizer. It runs again on the global routes, where the nets that it
changes are estimated on placement until they are routed. No leaf is
padded.

Clock nets are routed on Metal4 and Metal5 only, with double spacing on the
upper half of each tree, and estimated with those layers' resistance and
capacitance.

8.6 Budgets
-----------

Register skew is budgeted at 150 ps at slow and fast. Trial 5 of the run
record "clock structure trials" measured its parts at the tree stage on
placement estimates: 8 to 27 ps at the region trees' sinks, 0.10 to 0.13 ns
within a region from the first stages and leaves (each leaf within 74 ps of
its region's median), and 1 to 23 ps between the regions after the balance,
for 0.153 ns in all at slow and 0.081 ns at fast. The global routes moved the
regions up to 0.19 ns apart before their balance, while the spread within a
region held. Insertion delay was 1.56 ns at slow: about 0.5 to 0.7 ns of
trunk to the region roots, 0.55 to 0.7 ns of region tree, and 0.3 to 0.4 ns
of first stage and leaf. The port budgets count from the mean clock arrival,
so it does not consume them.

The area budget follows the final revision. It held 1,017,000 um2 of cells
on 1,717,000 um2 of free core (59.2%), and 56% allows 961,000 um2, so it must
give back about 56,000 um2. By region, the west bank must give back 27,000 of
its 349,000 um2 and the central column 57,000 of its 501,000 um2. Its clock
structure took 160,779 um2: 50,096 in the west bank, 88,242 in the column and
22,442 in bands D and E (``scripts/clock_structure.py`` on its final database
of release 1.0). On the base, trial 5 took 56,404 um2 (21,397 in the west
bank, 26,165 in the column), 90,816 less than release 1.0. Scaled to the
final revision's registers, that gives back about 95,000 um2 in all, and
about 28,000 and 59,000 um2 in the west bank and the column, which is at the
limit there. Fewer hold buffers are expected with less skew, but they are
not counted on.

8.7 Release 1.0 and the counts
------------------------------

``scripts/clock_structure.py`` counts the cells of each clock network by
class and region from a database. On the final databases of release 1.0
(run "release 1.0 from a clean checkout"), ``core_clk`` held:

=================  ================  ================  =============================
Class              base (um2)        final (um2)       cells (base / final)
=================  ================  ================  =============================
gates              3,300             3,547             107 / 115
gate copies        52,806            57,402            1,712 / 1,861
tree buffers       42,774            44,045            943 / 971
padding            48,103            55,550            3,314 / 3,827
SRAM taps          236               236               10 / 10
all                147,220           160,779           6,086 / 6,784
=================  ================  ================  =============================

The clock tree stage writes its arrivals by region and class to
``clock_tree/clock_latency.rpt``, and the global route stage the same on the
global routes, so that a tree is judged there before detailed routing.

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
