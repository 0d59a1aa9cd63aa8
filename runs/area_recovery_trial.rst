===================
Area recovery trial
===================

Question
========

Can downsizing off the critical paths give back enough cell area to bring
the central column of the base revision under the 56% that the final
revision needs as headroom (design review F5)?

What ran
========

``runs/area_recovery_trial.tcl`` at 4 threads, on the base revision's final
database of run "closure base" (the script as committed with this record),
with the final database's extracted wires scaled by corner as the
flow scales them. OpenROAD's ``repair_timing -recover_power 100
-setup_margin 0.15`` downsized every cell it could while keeping 0.15 ns of
setup slack; ``sg13g2_buf_1`` stays out of use as in the flow. Nothing was
placed or routed again, and the database it wrote is not used by the flow.
Utilization was measured on that database by ``scripts/clock_report.py
--utilization-only``. The run was made twice, with the same figures.

A first attempt without an incremental global route crashed the resizer
(signal 11 in ``grt::GlobalRouter::addDirtyNet``); the script opens one.

Result
======

=======================  ==============  ==============
Figure                   final database  after recovery
=======================  ==============  ==============
cells resized                            1,156
design area, um2         2,126,788       2,119,427
setup slack, ns          +0.338          +0.171
hold slack, ns           +0.071          +0.057
utilization, overall     55.7%           55.2%
west bank, bands A to C  54.9%           54.1%
central column           59.8%           59.6%
bands D and E            47.6%           47.2%
=======================  ==============  ==============

Tool lines::

    final |     -0.3% |     1156 |    0.171 | u_gse_encapsulator.u_head_gate.u_cell_copy_2/GATE
    [INFO RSZ-0141] Resized 1156 instances.
    FAIL  central column            59.6%   0.473 of  0.793 mm2

Conclusion
==========

Downsizing gives back 7,361 um2, 0.8% of the cells' area, and 0.2 points in
the central column; the column needs 3.8 points to reach 56% in the base and
7.2 points in the final revision (63.2% after its second ECO round). Sizing
cannot close F5. The area lies in the clock structure (gate copies about
53,500 um2, leaf padding about 48,100 um2) and in the logic itself, so the
headroom has to come from the clock tree's structure or from the floorplan,
which is frozen. The recovery was not put into the flow: it would change the
signed-off base database and gain too little to matter.
