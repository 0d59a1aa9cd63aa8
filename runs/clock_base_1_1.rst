==========================================================
Run: base revision with the clock structure of release 1.1
==========================================================

.. image:: clock_base_1_1.png
   :width: 600

The base revision was built with ``make REVISION=base gds`` at 8 threads
from commit 8a785fb of the flow (the clock structure of the floorplan
document, section 8). Floorplan to detailed placement gave databases
byte-identical to release 1.0's (``detail_place.odb`` md5 e294a013). The
picture is the clock structure of the global-route database, drawn by
``flow/clock_picture.py`` from ``scripts/clock_structure.py --points``, with
the colours of the run record "clock structure trials". The layout picture
of the same database is ``clock_base_1_1_layout.png``.

1. Stops on the way
===================

The first three runs of the clock stages stopped, each on a fault of the new
scripts, and each was mended before the next:

* global route, EST-0104 in ``repair_design``, after the balance had
  inserted and removed cells by hand (commit bafceff: resizer commands only);
* clock tree, FLW-0034 on ``u_fragment_2``: the second pass of the SRAM taps
  used the candidates of the first, whose arrivals the balance had moved, and
  the tree walk stopped at balance buffers (commit 7b83b87);
* global route, EST-0104 in the balance, on the resizing of a routed region
  root inside incremental routing (commit 8a785fb: roots keep their size on
  global routes).

2. Clock tree and global route
==============================

The figures below are the flow's own, on its placement estimates at the tree
stage and its global-route estimates after the global route's repair. The
release 1.0 column is the base's run "closure base" at the same stages.

======================================  =====================  =====================
Figure                                  release 1.0            this run
======================================  =====================  =====================
register skew at the tree, slow / fast  0.336 / 0.171 ns       0.153 / 0.081 ns
register skew at global route           --                     0.236 / 0.127 ns
insertion delay at global route, slow   --                     1.915 ns
region means at global route, slow      --                     1.864 to 1.951 ns
SRAM clock lead at the tree, slow       0.514 to 0.676 ns      0.600 to 0.644 ns
gate lead at global route, slow         about 0.45 ns          0.297 to 0.427 ns
worst enable slack at global route      --                     +0.705 ns
setup WNS / hold WNS at global route    +0.053 / +0.006 ns     +0.193 / +0.040 ns
overflow                                0                      0
clock cells of core_clk                 147,220 um2            56,617 um2
utilization at global route, overall    55.5%                  49.8%
west bank                               54.7%                  50.3%
central column                          59.6%                  52.2%
bands D and E                           47.5%                  43.5%
======================================  =====================  =====================

The balance on the global routes left the regions 0 to 30 ps from its
target as measured, and band A 60 ps early (under half a buffer, and its root
keeps its size there). The repair and the new routes that followed moved the
region means to 1.864 to 1.951 ns, and band C's own spread is 0.161 ns at
slow, the widest. The clock cells of the global-route database by class and
region were:

================  =====  =========  =========  ==========  ===========
Class             Cells  um2        west bank  column      bands D, E
================  =====  =========  =========  ==========  ===========
gates             107    3,300      1,357      1,481       463
gate copies       534    16,471     5,367      9,346       1,758
gates held open   223    6,878      3,054      2,097       1,727
their tie cells   223    1,618      719        494         406
leaf buffers      1,290  17,295     6,608      7,934       2,752
tree buffers      226    10,251     4,037      4,672       1,542
region roots      9      316        136        89          91
balance buffers   17     250        94         98          58
SRAM taps         10     236        142        0           94
all               2,639  56,617     21,513     26,211      8,892
================  =====  =========  =========  ==========  ===========

Lines from the global route stage's log:

.. code-block:: text

   [INFO FLW-0038] band_b: 0.122 ns before the target, -0.005 ns after balance
   [INFO FLW-0038] column_2: 0.151 ns before the target, 0.030 ns after balance
   [INFO FLW-0040] 6 balance buffers inserted, target 1.924 ns
   worst slack max 0.193
   worst slack min 0.040

3. Detailed route
=================

Detailed routing ended with no violations (DRT-0199). The ECO stage's first
round read the flow's own extraction of the routed database, with sign-off's
corner scaling, and ``scripts/clock_report.py`` was run on the routed
database with that extraction (``round_0.spef`` at each corner):

======================================  =====================  =====================
Figure, routed, flow's extraction       release 1.0 signed     this run, routed
======================================  =====================  =====================
register skew, slow / fast              0.497 / 0.283 ns       0.261 / 0.162 ns
mean register arrival, slow             1.943 ns               1.840 ns
region means, slow                      --                     1.793 to 1.931 ns
region means, fast                      --                     0.747 to 0.836 ns
spread within a region, slow            --                     0.085 to 0.151 ns
SRAM clock lead, slow                   0.589 to 0.792 ns      0.592 to 0.719 ns
setup / hold before the ECO rounds      -0.919 / --            -0.694 / -0.005 ns
electrical misses before the ECO        50                     56
======================================  =====================  =====================

The release 1.0 column is sign-off's, except the figures before the ECO
rounds, which are those of run "closure base" at the same point. The spread
within each region held from global route, but the regions moved apart by
0.138 ns at slow and 0.089 ns at fast, about as much as on the global routes
before their balance. The register skew therefore rests on the balance that
was made on estimates, and the next step is a balance on the extracted wires
of the ECO stage. Band C, the widest at 0.151 ns, has two region-tree nets
that the tree builder gave 16 first stages each, twice the Liberty fanout
limit (the only clock nets over it), and the ECO stage's fanout split puts a
buffer in front of half of their loads only after this measurement
(FLW-0051 in round 1). A sink clustering diameter of 60 um in place of
100 um, or ``-balance_levels``, left those two nets as they were (two runs
of the tree builder alone on trial 5's clock gates database, at 3 threads,
with the same spread at the region trees' sinks). Such nets are to be split
evenly at the tree stage.

4. Balance on the extracted wires (trial)
=========================================

``runs/clock_balance_trial.tcl`` (4 threads) balanced the regions of the
routed database on the flow's extraction of section 3, routed the seven
changed nets as an ECO round routes them (legalization of the new cells,
incremental global and detailed route, antenna check, fill), and extracted
the result again:

======================================  =====================  =====================
Figure, flow's extraction               routed (section 3)     balanced and routed
======================================  =====================  =====================
register skew, slow / fast              0.249 / 0.155 ns       0.156 / 0.100 ns
region means, slow                      1.793 to 1.931 ns      1.815 to 1.854 ns
region means, fast                      0.747 to 0.836 ns      0.764 to 0.821 ns
spread within a region, slow            0.085 to 0.151 ns      0.082 to 0.142 ns
balance buffers added                   --                     7
======================================  =====================  =====================

The skew before the balance is 0.249 ns here against clock_report's 0.261 ns
in section 3; the trial reads the same extraction in a flow session, with
the flow's constraints. The balance held through the new route (the balanced
estimate was 0.155 ns at slow), so a balance on extracted wires in the ECO
stage is the next change to the flow. The spread within band C (0.142 ns)
is then the largest part of what remains, and at fast the balance made at
slow leaves the column's southern slices 57 ps before band D.

5. ECO rounds
=============

The ECO stage's rounds, each judged on the flow's extraction:

.. code-block:: text

   round   setup_ns    tns_ns   hold_ns  electrical
   0         -0.694   -15.152    -0.005          56
   1          0.286     0.000     0.067          10
   2          0.279     0.000     0.072           6

Round 3 stopped in its last ``repair_design`` with RSZ-0074 ("Failed to
build tree from global routes for pin '_45035_/Y' and net '_16526_'"), the
hazard of incomplete global routes after incremental routing that the ECO
stage otherwise avoids by estimating changed nets on placement. The stage
wrote no database. Round 2's database stands at 49.9% utilization (west
bank 50.5%, central column 52.3%), with 56,798 um2 of clock cells, four of
them the fanout buffers of band C's two nets.

6. ECO with the best round kept, and sign-off
=============================================

The ECO stage now ends its rounds when a round stops on a tool error and
keeps the best round written so far (commit 61e2aa0). The run was made
again in a fresh build folder from the RTL and flow of commit 3e7b296 with
the ECO script of 61e2aa0, at 8 threads, with ``make REVISION=base
signoff``. Every stage up to detailed routing repeated the figures above,
and so did rounds 0 to 2. Round 3 stopped again::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_45035_/Y' and net '_16526_' at grid (601200, 730800): found route to 1 pins, expected 2
    [WARNING FLW-0083] round 3 stopped: RSZ-0074
    [INFO FLW-0054] round 2 kept

``eco_fix`` sized two flops and buffered the inputs of two fragment-buffer
pins, and took the six electrical misses to none::

    [INFO FLW-0060] start: setup 0.162 ns, hold 0.072 ns, 6 electrical
    [INFO FLW-0060] routed again: setup 0.163 ns, hold 0.072 ns, 0 electrical

The sign-off command passed every check but one. The record check failed,
because the figures moved from those recorded for release 1.0 and the run
was not made with ``RECORD=1``::

    SIGNOFF FAIL rohc_gse-base (not signed off): 29 passed; failed: record
    fail cell_area_um2: 8.5737e+05, recorded as 9.5585e+05 (within 1.91e+04)
    fail power_mw: 32.919, recorded as 53.754 (within 1.08)
    figures: ... setup_slack_ns=0.43824 hold_slack_ns=0.072048 ...
    PASS  drc          3 of 3 items passed, 1482 s

The own checks gave the figures below, against release 1.0's signed base.

======================================  =====================  =====================
Figure                                  Release 1.0            This run
======================================  =====================  =====================
setup slack, slow, sign-off             +0.338 ns              +0.438 ns
hold slack, sign-off                    +0.065 ns              +0.072 ns
power on the workload                   53.8 mW                32.9 mW
cell area                               955,850 um2            857,370 um2
utilization, overall                    55.7%                  49.9%
west bank / central column / D and E    --, 59.8%, --          50.5%, 52.3%, 43.6%
register skew, slow / fast              0.497 / 0.283 ns       0.259 / 0.136 ns
SRAM clock lead at slow                 0.589 to 0.792 ns      0.593 to 0.721 ns
scan shift, reset, SRAM pins            pass                   pass
======================================  =====================  =====================

``clock_report`` failed on the skew at slow only, and ``check_floorplan``
on its estimate of the final revision's central column, 57.6% against 56%.
The base itself meets 56% in every region. This run holds release 1.0's RTL,
so it is a check of the flow, not a signed layout. The layout picture is
``clock_check_base.png``.

7. Not run
==========

The final revision was not built with the new flow beyond the tree stage of
the trials record. The balance on the extracted wires (section 4) is not a
stage of the flow.
