==============================================================
Run: final revision, its own RTL in the frozen outline
==============================================================

The final revision's flow ran with its own RTL (``eco/`` patches applied by
``make final-src``) as ``make REVISION=final gds`` at 8 threads, from the
final database of the run "closure base" (flow of commit a76cfed). It reached
the clock tree, and its global route did not converge (sections 1 to 6).
With a smaller routing reserve (commit 2d5743c, section 7) it routed, and its
ECO reached a second round; that database was signed off as a trial outside
``make`` (section 8). With the ECO rounds stopped after round 2 and a new
remedy in ``eco_fix``, ``make`` built its final database and GDS, and
``make REVISION=final signoff RECORD=1`` judged them (section 9).

.. image:: final_revision.png
   :width: 600

The picture is the final revision's final database, drawn by ``make
REVISION=final routed-picture`` (section 9): the same SRAM places and pins
as the base, with the added logic in the west bank and the central column.

1. Netlist
==========

Synthesis gave 40,808 cells against the base's 37,888 (+7.7%), and a chip
area of 1,871,119 um2 against 1,831,152 um2, macros included (+39,967 um2),
from ``build/*/synth/synth_stat.txt``.

2. Frozen layout and anchors
============================

The placement script held 7,900 registers, clock gates and RTL-named cells
at their base places through global placement and placed 25,714 cells
afresh (``[INFO FLW-0070]``); the held cells moved 0.00 um on average and
0.24 um at most. The cells numbered by synthesis (``_12345_``) are other
cells in a changed netlist, so the placement script's line for them
(730 um mean) compares unrelated cells and is no measure of movement.

The identity script on the base's final database against the final
revision's clock-tree database (``scripts/revision_identity.py``)::

    pass  pins  208 ports with 375 shapes equal
    pass  SRAM  10 macros equal
    pass  grid  2 nets with 45712 shapes equal
          cells 8455 common cells moved by 2.36 um on average, 5.39 um at the 95th percentile, 1093.31 um at most; 414 only in the first, 725 only in the second
    revision_identity: pins, SRAM places and power grid are identical

The common cells are those named in the RTL, without the flow's gate copies.
Which cell moved by 1,093 um, after global placement held it, was not looked
up; the stages after placement (port buffers, clock-gate grouping, repair)
may move such cells.

3. Placement and clock tree
===========================

=============================  ====================  ======================
Figure (flow's estimates)      base, closure run     final revision
=============================  ====================  ======================
setup WNS after the tree       +0.300 ns             +0.279 ns
hold WNS after the tree        +0.043 ns             +0.039 ns
instances after the tree       42,008                45,059
west bank at the tree          52.5%                 57.4%
central column at the tree     56.8%                 59.7%
bands D and E at the tree      45.5%                 45.5%
SRAM clock lead, slow          0.540 ns              0.541 ns
=============================  ====================  ======================

Utilization is from ``scripts/check_floorplan.py`` on each clock-tree
database (``--revision final`` for the final one). All of the growth landed
in the west bank and the central column, where the compressor lies, as the
design review's row R9 foresaw; both regions were already over 56% or close
to it in the base revision.

4. Global route
===============

The flow's global route ran for 55 minutes: 50 overflow iterations, then
the router took the non-default rule off one clock net at a time
(``[WARNING GRT-0273]`` for ``clknet_2_1_1_core_clk_regs``,
``clknet_2_0_1_core_clk_regs`` and ``clknet_2_0_1_core_clk``) and began 50
more each time. It was stopped in its third such round. The base's global
route had ended after 10 iterations with no overflow.

To read the overflow, ``make REVISION=final congestion-probe`` routed the
same clock-tree database with the flow's routing resources and 5
iterations (``build/final/global_route_probe``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          160908         91227           56.70%             0 /  3 / 99
    Metal3          385907        204412           52.97%             2 /  0 / 59
    Metal4          431629        123468           28.61%             1 /  3 / 836
    Metal5          537319        122940           22.88%             4 /  0 / 272
    Total          1515763        542047           35.76%             7 /  6 / 1266

Of its 1,127 congested gcells, 865 have no capacity on the layer in use,
that is, routes pushed over a macro or a blockage, and 196 carry clock nets.
They cluster in two places (counts in 100 um squares): over the fragment
tiers at x 1,800 to 2,000 um and y 500 to 800 um, where ``u_fragment_1`` and
``u_fragment_2`` stand back to back, and at x 700 um, y 500 to 800 um, the
east end of the context banks around band B, where the compressor's new
logic sits.

5. Trial without leaf padding
=============================

To see whether the padding buffers alone stand between the final revision
and a global route, the same flow ran with ``runs/final_no_padding.patch``
applied (``skew_step`` of 100 ns, so that no leaf is padded at the tree or
at global route), from floorplan to global route at 8 threads on a copy of
the same base database. It is a trial; the committed flow keeps the padding.

=============================  ====================  ======================
Figure (flow's estimates)      final, with padding   final, no padding
=============================  ====================  ======================
instances after the tree       45,059                43,967
setup / hold after the tree    +0.279 / +0.039 ns    +0.287 / +0.040 ns
SRAM clock lead, slow          0.541 ns              0.594 ns
west bank at the tree          57.4%                 56.5%
central column at the tree     59.7%                 58.6%
global route                   no convergence        no convergence
=============================  ====================  ======================

Without padding the route again ran 50 overflow iterations, dropped the
non-default rule of ``clknet_1_0_1_core_clk_regs`` and began 50 more, and
was stopped after 25 minutes. The padding at the tree costs about one point
in each of the two regions; the rest of the excess lies in the logic, the
gate copies and the repair buffers, so padding alone does not make room.

6. Cause of the overflow
========================

The probe's congestion report (section 4) was read gcell by gcell with
``scripts/congestion_hotspots.py``, and the nets that must go round the
fragment tiers were counted with ``scripts/crossing_nets.py``::

    scripts/congestion_hotspots.py build/final/global_route_probe/congestion_probe.rpt \
      --window fragment-tiers:1700,400,2100,900 --window channel-B-mouth:700,500,800,850 \
      --window west-channel:0,750,100,850
    scripts/crossing_nets.py build/base/clock_tree/clock_tree.odb
    scripts/crossing_nets.py build/final/clock_tree/clock_tree.odb

Lines from the first::

    whole die                  1127 gcells   1256 overflow    865 without capacity    891 vertical    236 horizontal
    fragment-tiers              714 gcells    714 overflow    714 without capacity    714 vertical      0 horizontal
                             nets seen most: net21303 (57), net25677 (57), net25247 (57)
    channel-B-mouth             209 gcells    296 overflow     59 without capacity     18 vertical    191 horizontal
    west-channel                 70 gcells    105 overflow     17 without capacity     66 vertical      4 horizontal

The report sums to 1,256 overflow, where the router's log gave 1,266.

* 865 of its 1,127 congested gcells had no capacity left on their layer. Of
  these, 714 were vertical edges over the fragment tiers (x 1,700 to 2,100 um,
  y 400 to 900 um), and the nets seen most ran through 57 of them each.
  ``u_fragment_2`` (pins on its south edge, y 483 um) and ``u_fragment_1``
  (pins on its north edge, y 927 um) stand back to back with a 3.78 um seam,
  so they form one block 443 um tall and 685 um wide (x 1,415 to 2,101 um)
  that no vertical layer crosses: the SRAMs block Metal2 to Metal4, and
  Metal5 runs horizontally. A net with pins south and north of that block,
  within its width, must go round it through the central column. There are
  161 such nets in the base's clock-tree database and 156 in the final
  revision's (pins at their cells' centres), so the final revision has no
  more of them; their detours ran out of room in the central column, which
  the final revision fills to 59.7% against 56.8%.
* The next cluster (296 overflow, mostly horizontal) lay at x 700 to 800 um,
  y 500 to 850 um: the east mouth of the channel between ``u_dynamic_2`` and
  ``u_dynamic_1``, where every wire between the compressor's logic in that
  channel and the central column leaves through 204 um of height.
* The third (105, mostly vertical) lay in the channel west of the dynamic
  tiers at y 750 to 850 um, where nets go round the west end of the
  back-to-back block of ``u_dynamic_1`` and ``u_dynamic_0``.

The first and third are vertical demand that only Metal2 and Metal4 can
carry, the second horizontal demand on Metal3 and Metal5. The flow held back
65% of Metal2 and 30% of Metal3 from global route for the detailed router.

7. Third attempt: routing reserve, and two placement trials
===========================================================

Each trial started from the final revision's clock-tree or power-grid
database of section 3 and ran in a scratch folder at 4 threads; only the
routing reserve was taken into the committed flow, and the committed flow
then ran again at 8 threads.

===================================  ==================  =========================================
Trial                                From                Result
===================================  ==================  =========================================
reserve M2 0.45, M3 0.3, M4-5 0.05   clock tree          85 overflow after 50 iterations (12 min)
reserve M2 0.45, M3 0.15, M4-5 0.05  clock tree          no overflow after 15 iterations; setup
                                                         +0.204 ns, hold +0.049 ns after the
                                                         stage's repair (global-route estimates)
routability-driven placement         power grid          placer crashed (see below), twice
(global router), timing-driven
routability-driven placement         power grid          reached the clock tree; stopped unjudged
(global router), no timing drive                         once the reserve trial had converged
weak anchors (base places as start   power grid          matched cells moved 186.5 um on average
points only), timing-driven                              and 885.8 um at most in global placement;
                                                         stopped at the clock tree
===================================  ==================  =========================================

With the first reserve, the 85 overflow left lay all at x 749 to 756 um in
the mouth of the channel between the dynamic tiers (usage 26 to 28 against
a capacity of 25 to 27 per gcell) and in the channel west of them; the
fragment tiers' detours had found room. Giving back half of the Metal3
reserve cleared the mouth. The committed flow (commit 2d5743c) sets this
reserve for the final revision only, in ``flow/settings.tcl``; the base
keeps its own, so its signed-off database is unchanged. The detailed router
then has less room on Metal2 and Metal3 than in the base (see section 8 for
its run time and result).

The routability-driven placement with the global router's congestion and
timing drive stopped both times with signal 8 (a division fault) in
``dpl::Opendp::pointOffMacro``, called from the resizer's buffer insertion
inside the placer's timing-driven step; ``-keep_resize_below_overflow 0``
did not avoid it. Weak anchors gave up the base places (186.5 um average
movement against 0.00 um with fixed anchors), which the frozen-layout
method is meant to keep, so the committed placement keeps its fixed anchors.

8. Routed run
=============

``make REVISION=final gds routed-picture`` at 8 threads from the clock-tree
database of section 3 with the flow of commit 2d5743c; it was stopped in the
ECO stage, so ``routed-picture`` did not run, and the picture above was drawn
by ``flow/picture.py`` by hand from the round-2 database's DEF. The clean-checkout
base run (its own record) ran beside it at 8 threads from 21:50 to 01:17,
so the two shared the 15 cores and the stage times below are longer than
alone.

==============================  =========================  =========================
Figure (flow's own figures)     base, closure run          final revision
==============================  =========================  =========================
global route                    10 extra iterations        15 extra iterations
                                                           (2 min 42 s)
setup / hold after the stage    +0.053 / +0.006 ns         +0.204 / +0.049 ns
Metal2 / Metal3 usage           --                         49.0% / 46.0%
router's detailed-route time    16 min 42 s, 0 DRC         59 min 51 s, 0 DRC
first-pass violations           13,751                     26,478
wire length                     3,425,896 um               3,972,990 um
vias                            354,630                    405,036
==============================  =========================  =========================

The ECO stage's rounds, each judged on the flow's own extraction
(``build/final/eco/rounds.rpt``)::

    round   setup_ns    tns_ns   hold_ns  electrical
    0         -0.507    -1.107    -0.011          47
    1          0.077     0.000    -0.088          22
    2          0.142     0.000     0.078          15

Each round's incremental detailed route took about an hour (round 2: 66
minutes in its guides and stubborn-tiles passes, then an antenna diode and
another route), where the base's took about 20 minutes. Round 3 had begun on
13 nets when it was stopped at 01:53 for the time left in the session; the
``eco_fix`` stage, the final database and the GDS were not built by
``make``.

The database of round 2 (``build/final/eco/round_2.odb``) was taken through
``flow/final.tcl`` and ``flow/stream.py`` by hand in a scratch folder, copied
to ``build/final/final``, and signed off with ``signoff run
signoff/rohc_gse_final.toml -j 8 --out build/signoff_trial/final``. On the
same database:

* identity script against the base's final database: pins (208 ports, 375
  shapes), SRAM places (10) and power grid (45,712 shapes) identical; common
  cells moved 2.52 um on average;
* ``check_floorplan.py --revision final``: west bank 60.6%, central column
  63.2%, bands D and E 48.0%, against 56% (FAIL);
* own checks: scan_shift pass (8,111 flops in 9 chains), reset_xcheck pass
  (6 control outputs), sram_pins pass, clock_report FAIL (core_clk skew
  0.629 ns at slow and 0.384 ns at fast; SRAM clock lead of ``u_fragment_0``,
  ``u_fragment_1`` and ``u_fragment_3`` at 0.809 to 0.826 ns against 0.8;
  overall utilization 59.2%).

The trial sign-off ended ``SIGNOFF FAIL rohc_gse_final (not signed off): 29
passed; failed: electrical, record``. Timing, DRC (3,633 s), LVS, antenna,
routing, IR drop, power, gate simulation, equivalence, crossings and the
frozen pins passed. ``record`` fails because the trial was run without
``--record`` and ``runs/signoff.csv`` has no row for the final revision.
Lines from the run::

    FAIL  electrical   11 of 19 items passed, 363 s
      fail slew/func/slow_1p08V_125C: 7 pins over; worst _62461_/B1 3.182 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 7 pins over; worst _41741_/Y 322.1 fF (at most 300)
      fail slew/func/typ_1p20V_25C: 4 pins over; worst u_context_store.u_static_2.u_macro/A_ADDR[3] 0.5089 ns (at most 0.476)
      fail slew/func/fast_1p32V_m40C: 5 pins over; worst u_context_store.u_static_2.u_macro/A_ADDR[3] 0.4115 ns (at most 0.38)
    PASS  slack        39 of 39 items passed, 389 s
    PASS  lvs          12 of 12 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 3633 s
    figures: synth_cells=40798 cell_area_um2=1.017e+06 wire_length_um=3.9959e+06
             power_mw=57.735 setup_slack_ns=0.14611 hold_slack_ns=0.073093

The electrical misses are of the kind that the ``eco_fix`` stage sized to
zero in the base (drivers one size up, and a buffer at an SRAM input whose
driver is the strongest); it has not run on this database.

9. ECO through make, eco_fix and sign-off
=========================================

Two changes, each with its reason, and then the whole run from the routed
database:

* The ECO rounds of the final revision stop after round 2 (commit 4b9edf9,
  ``eco_rounds`` in the final revision's block of ``flow/settings.tcl``):
  each round's incremental detailed route takes one to one and a half hours
  here (section 8), and round 2 already meets setup and hold on the flow's
  extraction. The base keeps three rounds.
* ``eco_fix`` buffers a driver that has no stronger size (commit 98cb711):
  the first ``eco_fix`` run on this database found
  ``_62460_``, an ``sg13g2_o21ai_1`` (the only size of that cell), driving
  one load 344 um away through 858 um of routed wire, round the back-to-back
  ``u_dynamic_0`` and ``u_dynamic_1``, at 3.18 ns of slew against 2.507. The
  run was stopped 5 minutes in, and the stage now puts an ``sg13g2_buf_4``
  at such a driver's output, in front of its loads. The base's ``eco_fix``
  log has no such driver, so its database is unchanged.

``make REVISION=final gds`` at 8 threads then redid the ECO stage from the
routed database of section 8 (same rounds, same figures:
``build/final/eco/rounds.rpt``) from 03:49 to 06:10; ``eco_fix``, started
again with the change above, ran from 06:19 to 06:42, and the final database
and the GDS followed by 06:44. Lines from ``eco_fix``::

    [INFO FLW-0060] start: setup 0.142 ns, hold 0.078 ns, 15 electrical
    [INFO FLW-0065] _62460_: sg13g2_buf_4 driver_out__62460_ at its output, in front of 1 loads
    [INFO FLW-0064] u_context_store.u_static_2.u_macro/A_ADDR[5]: sg13g2_buf_4 macro_pin_u_context_store_u_static_2_u_macro_A_ADDR_5_ at (456.9, 136.1)
    [INFO FLW-0064] u_context_store.u_static_2.u_macro/A_ADDR[3]: sg13g2_buf_4 macro_pin_u_context_store_u_static_2_u_macro_A_ADDR_3_ at (454.4, 136.1)
    [INFO FLW-0064] u_fragment_store.u_fragment_1.u_macro/B_DIN[17]: sg13g2_buf_4 macro_pin_u_fragment_store_u_fragment_1_u_macro_B_DIN_17_ at (1844.0, 932.6)
    [INFO FLW-0060] sized, on the old wires: setup 0.142 ns, hold 0.078 ns, 0 electrical
    [INFO FLW-0050] sizing: 33 nets rerouted
    [INFO FLW-0060] routed again: setup 0.146 ns, hold 0.080 ns, 0 electrical

Ten other drivers went one size up. The stage took 23 minutes, its
detailed route 5 minutes, and one antenna diode another route.

``make REVISION=final signoff RECORD=1`` then ran the sign-off command on
the final database and the own checks (``build/signoff_full/final``), from
06:44 to 07:35. The verdict::

    SIGNOFF PASS rohc_gse_final: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=40798 cell_area_um2=1.0172e+06 wire_length_um=3.9952e+06 power_mw=57.723
             setup_slack_ns=0.14588 hold_slack_ns=0.073095
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  drc          3 of 3 items passed, 2810 s

==================================  ========================  =========================
Figure                              trial, round 2 (sec. 8)   sign-off, this section
==================================  ========================  =========================
verdict                             FAIL (electrical)         PASS, 30 passed
setup slack, slow                   +0.146 ns                 +0.146 ns
hold slack, worst                   +0.073 ns                 +0.073 ns
slew / load misses                  7 + 7 (slow), SRAM        0; worst slew 0.562 ns
                                    address slew at typ,      against 0.595 at an SRAM
                                    fast                      input
clock-pin slew, typical             --                        147.6 ps against 150
static IR drop, VDD / VSS           --                        0.181% / 0.161%
power on ``workload_ipudp``         57.7 mW                   57.7 mW
DRC, LVS, antenna, routing          clean                     clean
frozen ports, pins, order, outline  equal                     equal
==================================  ========================  =========================

The worst setup path runs from ``u_rohc_compressor.context_repetitions[0]``
to ``verdict_stride[12]``; the worst hold at slow is at
``u_fragment_2`` ``B_DIN[18]`` (+0.195 ns). ``runs/signoff.csv`` holds the
run's figures.

Own checks in the same ``make signoff`` and after it:

* scan_shift: pass, 8,111 flops in 9 chains;
* reset_xcheck: pass, 6 control outputs known after every reset, RTL and
  netlist;
* sram_pins: pass, every SRAM input meets setup and hold at slow and fast
  (the smallest margin is the hold of ``u_fragment_0`` ``A_ADDR`` at fast,
  0.106 ns);
* clock_report: FAIL. core_clk skew 0.633 ns at slow and 0.386 ns at fast
  against 150 ps; SRAM clock lead of ``u_fragment_3``, ``u_fragment_0`` and
  ``u_fragment_1`` 0.808 to 0.824 ns against 0.8 at slow; utilization 59.2%
  overall, 60.7% west bank, 63.2% central column against 56%;
* check_floorplan: FAIL on the same two regions;
* identity script, base final database against this one: pins (208 ports,
  375 shapes), SRAM places (10) and power grid (45,712 shapes) identical;
  common cells moved 2.52 um on average, 6.24 um at the 95th percentile.

The SRAM clock lead misses by 8 to 24 ps on the fragment buffers, whose
clock pins arrive at 1.156 to 1.172 ns against a register mean of 1.980 ns.
A delay on those clock pins would close it, but it would take from the hold
margins of those SRAMs' inputs (the smallest is 0.106 ns at fast) and
lengthen their read paths. It was not tried; the miss is listed.

After sign-off, ``make REVISION=final handoff`` wrote the final
revision's views and ``make REVISION=final handoff-check`` read every one
back: ``pass  overall  every view read back and agrees``. Each timing model
agrees with the flat netlist at ``core_clk`` to ``m_axis_tvalid`` to 0.1 ps
(slow 2.410 ns, fast 1.089 ns late). ``make REVISION=final routed-picture``
drew the picture at the top of this record.

The stricter antenna deck (``scripts/antenna_strict.py`` on
``build/final/final/6_final.gds``, 4 threads, 07:20 to 07:50) found no
gate over a rule: ``antenna_strict: pass, no gate breaks an antenna rule``
(its report holds 0 items). A first attempt at 06:44 stopped with ``cannot
run``, because KLayout wrote the report beside the GDS when given a relative
path; the script now passes absolute paths (commit cba8295).

The same final database was judged at the release bars on 25 December,
``signoff run signoff/rohc_gse_final.toml --release -j 4`` with its own
output folder: ``SIGNOFF PASS rohc_gse_final: 31 passed; not applicable:
rebuilt, levels, faults``, with the figures above. The lock check counts
here, as the run was made in the working tree. At a release of over 10,000
cells the command leaves out the kit's extra DRC rules, which the run of
``make REVISION=final signoff`` had passed::

    PASS  frozen       4 of 4 items passed, 319 s
    PASS  drc          3 of 3 items passed, 1136 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1585 s

10. Not done and not checked
============================

* The utilization target of 56% by region is missed in the west bank
  (60.7%) and the central column (63.2%); three attempts were made at
  global route (with padding, without padding, with a smaller routing
  reserve), and downsizing recovers too little (record "area recovery
  trial"); design review F5.
* Register skew (0.633 ns at slow) and the SRAM clock lead of three
  fragment buffers (0.808 to 0.824 ns) miss their targets (F3).
* The ECO rounds were stopped after round 2 by setting, not because a round
  gained nothing; a third round was not judged.
* The routability-driven placement and weak anchors were stopped at the
  clock tree and not judged at global route.
* The windows of section 6 were chosen by reading the report; the counts
  inside them come from the committed scripts.
* This run was made in the working build. The final revision's
  clean-checkout run is part of the release run (record "release 1.0 from
  a clean checkout").
