==============================================================
Run: final trial, the final flow with the base RTL as stand-in
==============================================================

The final revision's flow was run before its RTL existed, with the base RTL in
its place, so that it had to give back the base layout. The command was
``make REVISION=final FINAL_DESIGN=design.json final`` at 4 threads,
starting from the final database of the run "freeze base". Synthesis gave the
base netlist again, equal to it but for the source paths in its attributes. The
flow scripts were those of the commit that added the flow. The placement
script gained only a stop for a netlist with no matching cell after the run.

1. Frozen layout
================

The identity script found the pins, SRAM places and power grid of the placed,
the globally routed and the final database equal to the base's final
database::

    pass  pins  208 ports with 375 shapes equal
    pass  SRAM  10 macros equal
    pass  grid  2 nets with 45712 shapes equal
    revision_identity: pins, SRAM places and power grid are identical

The sign-off's ``[frozen]`` check, run with ``--only frozen`` on a copy of the
final configuration that read the base's ``design.json``, passed ports, pins,
pin order and outline with 0 changes on the final database. It passed the
same way on the power-grid database.

2. Anchors
==========

The first trial used the placer's incremental mode, which holds the placed
cells while it places the rest and then releases every cell for the last
round of spreading. The registers drifted by 40 um on average in that round.
Holding them fixed through the whole global placement kept them in place and
also brought the combinational cells closer to their base places, so the
flow holds them. The table lists the distance from the base's final database
in um (mean, 95th percentile, maximum), after global placement. The last
column is the base's own global placement against its final database, for
scale. The first trial's figures were measured with a session outside the
flow, because its stage report still counted repair buffers that share a
name with base cells.

=============================  ==================  ==================  ==================
Cells                          Released            Held (flow)         Base's own
=============================  ==================  ==================  ==================
7,918 registers and gates      40.2 / 126.4 / 237  0.00 / 0.00 / 0.24  4.9 / 7.1 / 641
22,500 numbered cells          49.8 / 153.7 / 738  17.7 / 51.4 / 608   3.1 / 8.0 / 223
=============================  ==================  ==================  ==================

After detailed placement the held run gave the same figures to within
0.1 um, from the same outside session.

3. Placement and global route
=============================

The figures are listed below beside those of the run "freeze base", at the
slow corner with 5% OCV. Placement has ideal clocks and global route has the
built tree. Utilization is from ``clock_report.py --utilization-only``.

==============================  ============  ============
Figure                          freeze base   final trial
==============================  ============  ============
placed setup WNS (ns)           +0.401        +0.179
placed setup TNS (ns)           0.000         0.000
clock tree register spread      0.260 ns      0.270 ns
SRAM clock lead, slow           0.586 ns      0.568 ns
global route WNS before repair  -0.840        -1.340
global route setup WNS (ns)     -0.083        -0.334
global route setup TNS (ns)     -0.088        -5.945
global route hold WNS (ns)      +0.004        +0.024
overflow (gcell edges)          0             0
utilization, global route       51.6%         51.5%
west bank                       50.9%         50.9%
central column                  55.4%         55.3%
bands D and E                   44.2%         43.9%
==============================  ============  ============

The worst global-route paths end at ``u_rohc_compressor.verdict_stride`` and
``u_rohc_compressor.u_builder.u_records``, where the base had met setup. The
registers stand where the base's final database put them, but the logic
between them is placed afresh, and the repair on routed wires did not recover
the 0.25 ns. This was not analysed further. The central column stands at
55.3% with the base netlist, which leaves less than one point for the
revision's growth in that region.

4. Routing and ECO
==================

Detailed routing ended with 0 router violations and 9 antenna nets, and the
ECO stage ended with 0 violations and 0 antenna nets after two antenna rounds.
The final database holds 118,413 instances. The flow's own figures on its own
extraction are listed below. Both runs met setup there, and the base then
missed by 1.565 ns in sign-off, so these figures say little about sign-off.

==============================  ============  ============
Figure (ECO stage)              freeze base   final trial
==============================  ============  ============
setup WNS before repair (ns)    -0.412        -0.770
setup WNS (ns)                  +0.069        +0.072
hold WNS (ns)                   +0.080        +0.080
utilization, final database     51.9%         51.7%
central column                  55.6%         55.6%
==============================  ============  ============

In the final database the registers lie 0.12 um on average and 46 um at
most from their base places, and the numbered cells 17.9 um on average and
51.4 um at the 95th percentile, from the outside session.

Neither the GDS nor the sign-off run was made on this database, so its
timing at sign-off, DRC and LVS are not known.
