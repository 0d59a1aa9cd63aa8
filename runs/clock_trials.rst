==========================================================
Run: clock structure trials
==========================================================

.. image:: clock_trial_5.png
   :width: 600

The clock structure of release 1.1 (floorplan document, section 8) was tried
on the base revision's detailed placement, which the new flow rebuilds
byte-identical to release 1.0's. Each trial ran the clock gates and clock
tree stages by hand at 4 threads, with ``FLOW_DIR`` set to a folder of its
own, and was judged on the stage's own report (``clock_latency.rpt``, the
flow's placement estimates, after timing repair) and on
``scripts/clock_structure.py``. The picture shows trial 5: SRAMs grey, gates
and copies dark blue, gates held open light blue, leaf buffers green, region
tree and trunk buffers orange with flylines from each driver to its loads,
region roots red, SRAM taps purple.

1. Trials
=========

The trials are listed below with the cause that each one found and the
change that followed. Skew is the spread of the ``core_clk`` register clock
pins, as ``scripts/clock_report.py`` computes it.

=====  ================================================  ===============  =============================================
Trial  Structure                                         Skew slow/fast   Found
=====  ================================================  ===============  =============================================
1      two column halves, ``sg13g2_buf_2`` in front of   stopped          a second tree builder call in the session
       free registers, leaves at the clusters' centres                    stops at CTS-0065, so all trees are built in
                                                                          one call; the balance moved its own target
                                                                          and added 26 buffers in turn to every region
                                                                          before it was stopped
2      gates held open in front of free registers,       0.352 / 0.176    the column halves' trees were built with
       leaves beside their first stage, one drive step                    path depths of 3 to 5 (CTS-0102), 137 and
       up or down by leaf delay                                           145 ps of spread at their sinks against 8 to
                                                                          26 ps in the bands; leaves of 1 to 3
                                                                          registers came 37 to 77 ps early
3      column in four slices, fixed target for the       0.253 / 0.105    the taps, chosen after the balance, loaded
       balance, one drive step toward the region median                   the trees of bands D and E and moved their
                                                                          registers 0.08 ns later
4      as 3, every leaf timed with each cell             --               stopped with STA-0341 after its script was
                                                                          edited while it ran; not judged
5      as 4, taps before the balance, groups of up to    0.153 / 0.081    the global routes move the regions apart
       three registers within 240 um                                      again (section 2)
6      as 5, the first and second leaves of each first   --               leaves 74 ps before to 73 ps after their
       stage sized in turns, each with the other held                     median (1% and 99%: -48 and +60 ps), no
                                                                          better than 5, with 515 ``sg13g2_buf_8``
                                                                          against 113; stopped after the sizing
7      as 5, then every leaf over 30 ps from its median  0.167 / 0.095    the leaves still late were ``sg13g2_buf_8``
       timed again with each cell, the others held                        whose input load slows their first stage
                                                                          (up to +100 ps); not kept
=====  ================================================  ===============  =============================================

Trial 5 at the tree stage, after timing repair:

=========================================  ======================  ======================
Figure                                     release 1.0 (base)      trial 5
=========================================  ======================  ======================
register skew, slow / fast                 0.336 / 0.171 ns        0.153 / 0.081 ns
insertion delay, mean at slow              1.666 ns                1.563 ns
region means at slow                       --                      1.553 to 1.584 ns
spread within a region at slow             --                      0.102 to 0.129 ns
spread at the region trees' sinks          --                      8 to 27 ps
SRAM clock lead at slow                    0.514 to 0.676 ns       0.616 to 0.637 ns
gate lead over its registers at slow       about 0.45 ns           0.279 to 0.396 ns
worst enable slack (flow's estimate)       --                      +0.406 ns
setup WNS / hold WNS (flow's estimate)     +0.279 / +0.039 ns      +0.317 / +0.039 ns
clock cells of core_clk                    6,086, 147,220 um2      2,628, 56,404 um2
utilization, overall / central column      53.1% / 56.8%           49.3% / 52.1%
=========================================  ======================  ======================

The release 1.0 column is the base's clock tree stage of that release (run
"closure base"), and its clock cells are counted on its final database.
Utilization is ``scripts/clock_report.py``'s measure on each clock tree
database. The
clock cells of trial 5 by class and region were:

================  =====  =========  =========  ==========  ===========
Class             Cells  um2        west bank  column      bands D, E
================  =====  =========  =========  ==========  ===========
gates             107    3,300      1,357      1,481       463
gate copies       534    16,471     5,367      9,346       1,758
gates held open   223    6,878      3,054      2,097       1,727
their tie cells   223    1,618      719        494         406
leaf buffers      1,290  17,295     6,608      7,934       2,752
tree buffers      226    10,251     4,037      4,672       1,542
region roots      9      272        114        89          69
balance buffers   6      82         0          53          29
SRAM taps         10     236        142        0           94
all               2,628  56,404     21,397     26,165      8,842
================  =====  =========  =========  ==========  ===========

The leaves of trial 5 took ``sg13g2_buf_4`` (719), ``sg13g2_buf_2`` (407),
``sg13g2_buf_8`` (113), ``sg13g2_buf_1`` (33) and ``sg13g2_dlygate4sd1_1``
(32), which left them 74 ps before to 63 ps after their region's median at
the tree stage (FLW-0041). The balance added six delay buffers and resized
five region roots, and left the regions 1 to 23 ps from the target at slow
(FLW-0038).

2. Global route of trial 5
==========================

Global route of trial 5 (8 threads) ended with no overflow. Before its
balance, the regions had moved apart: their means at slow ranged from
1.624 ns (band B) to 1.815 ns (column slice 0), and the skew was 0.348 ns at
slow and 0.180 ns at fast. The spread within each region stayed at 0.098 to
0.135 ns, and at the region trees' sinks at 9 to 54 ps, so the trunk and the
upper trees carried the change. The balance on the global routes then
stopped twice on the resizer (EST-0104, "inconsistent parasitics state"):
first after cells that the balance had inserted and removed by hand, then on
estimates from global routes inside incremental routing. The balance now
changes cells only through the resizer and never removes one, and inside
incremental routing the nets it changes are estimated on placement.

The balance measured every region within 35 ps of its target, but after the
new cells were legalized and routed the skew was 0.301 ns at slow. Band C,
whose delay buffer stood in front of its root, came 0.29 ns later at the
root's input than before the balance: the buffer had taken over the long
trunk net to the band's centre, whose placement estimate had stood in for its
global route during the measurement. With the buffer behind the root, where
only the root's short output net changes, the same test gave 0.248 ns at
slow and 0.139 ns at fast after the new route (regions 1.718 to 1.808 ns).
The remaining change comes from routes that move when the new cells are
legalized and routed again. Each of these tests was a session by hand on
trial 5's clock tree database at 8 threads, with the flow's own commands.

3. Final revision at the tree stage
===================================

The clock gates and clock tree stages of trial 5's flow (before the changes
of section 2) were run by hand at 4 threads on the final revision's detailed
placement of release 1.0, to see whether the final revision can fit in 56%.
Its figures are the flow's, after the tree's timing repair, against the same
stage of release 1.0's final revision:

=======================================  ======================  ======================
Figure                                   release 1.0 (final)     final, new structure
=======================================  ======================  ======================
register skew, slow / fast               --                      0.201 / 0.085 ns
clock cells of core_clk                  121,792 um2             61,027 um2
utilization, overall                     56.1%                   52.2%
west bank                                57.4%                   54.0%
central column                           59.7%                   54.9%
bands D and E                            45.5%                   43.0%
setup WNS / hold WNS                     --                      +0.352 / +0.045 ns
SRAM clock lead at slow                  --                      0.489 to 0.653 ns
=======================================  ======================  ======================

Release 1.0's final revision grew from these figures to 59.2%, 60.7% and
63.2% at its final database, and its clock cells by 38,987 um2 (to
160,779 um2), mostly padding on its global routes, which the new structure
does not add. One macro stood at
0.489 ns, under the window, after the last legalization; the flow of section
2 taps a macro again when the balance moves it out of its window, but not
after the last legalization. The final revision's full run has not been
made.

4. Not run
==========

The sizing of trials 6 and 7 was not kept, so the flow does not hold it and
those two trials do not rebuild from the repository. The trials were not
routed in detail or signed off. Their figures are the
flow's own estimates, and the trials' placements were legalized at 4 threads,
so they are not byte-identical to a run at the flow's 8 threads.
