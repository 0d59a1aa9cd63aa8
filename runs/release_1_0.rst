==============================================================
Run: release 1.0 from a clean checkout
==============================================================

Release 1.0 is commit 5b92807 (tag v1.0). Its sign-off run is ``make signoff`` in a
fresh clone of that commit, with an empty build folder and an empty HOME, at
8 threads: the base revision from synthesis to its sign-off run and own
checks, then the final revision from its sources to its sign-off run and own
checks, then the identity check of the two final databases. The run has
finished. Both revisions gave SIGNOFF PASS (base 29 passed, final revision
30 passed), each with the figures of its signed-off record, and the identity
check passed. Two own checks fail in both revisions, clock skew and
utilization by region (with the final revision's overall utilization and
SRAM clock lead), as in the records, so ``make signoff`` ended with status
2. The hand-off views of both revisions were written and read back in the
clone, and both final databases pass the sign-off command's release bars.

1. Course of the run
====================

The run began at 08:05 on 25 December and was stopped by hand at 09:09,
after the base's detailed route, at the end of a working session. It was
started again in the same clone at 09:34, and ``make`` went on from the ECO
stage, since every earlier stage's input hash was unchanged. A first restart
in an environment holding only PATH and HOME had stopped at once, because
synthesis needs FLOW_HOME; it built nothing.

While the base's sign-off run was going, ``make REVISION=final final-src``
and ``make REVISION=final global_route`` built the final revision's stages
from synthesis to global route beside it (10:53 to 11:43). When ``make
signoff`` reached the final revision, it found those stages' input hashes
unchanged and began at detailed routing (11:55).

The run was stopped by hand again at 15:22, at the end of a working
session, one minute into the final revision's sign-off run. It was started
again in the same clone at 15:44 with the same command. Since the sign-off
runs are not stages, ``make`` ran the base's sign-off run and own checks
again (15:45 to 16:41), with the same verdict and figures, then found every
stage of the final revision unchanged and ran its sign-off run (16:41 to
17:30), its own checks and the identity check (17:33). ``make`` exited with
status 2, because ``clock_report`` and ``check_floorplan`` failed in each
revision; every other check passed. Each final database was compared by
md5 after the run: base 76dae307, final revision 9565346d, unchanged.

Beside the repeated base sign-off run, the clone also ran ``make
REVISION=final handoff`` and ``handoff-check`` (15:45 to 15:49), ``make
REVISION=final antenna-strict`` (16:03 to 16:31) and the release bars on
the final revision (16:03 to 16:40).

The stage times below are the ends of each stage's log.

=====================  ===============  ==================================
Stage                  Base, ended      Final revision, ended
=====================  ===============  ==================================
synthesis              08:06            10:55 (beside the base's sign-off)
global placement       08:10            11:00
clock tree             08:26            11:23
global route           08:38            11:43
detailed route         09:05            12:54
ECO rounds             10:40            14:50
eco_fix                10:53            15:21
sign-off run           11:51            stopped at 15:22
sign-off run, again    16:37            17:30
own checks             16:41            17:33
identity check         --               17:33
=====================  ===============  ==================================

2. Reproduction
===============

Every stage database of both revisions, from synthesis to the final
database (33 files), was compared by md5 with the working build's, and each
is equal. The base's working build was signed off in run "closure base"
(final database md5 76dae307). The ECO rounds gave the same figures::

    round   setup_ns    tns_ns   hold_ns  electrical
    0         -0.919   -16.407    -0.028          50
    1          0.329     0.000     0.071          10
    2          0.338     0.000     0.071           7
    3          0.340     0.000     0.071           7

The final revision's databases from synthesis to the ECO rounds equal those
of the working build whose final database was signed off in record "final
revision", section 9 (md5 d80d35aa for synthesis, 10e81e8c for the
floorplan, be6e7923 for global placement, 37e596be for the clock tree,
9e5546e2 for global route, 7d0e69a8 for detailed route and d0569469 for
the ECO rounds). Its ECO rounds gave the same figures::

    round   setup_ns    tns_ns   hold_ns  electrical
    0         -0.507    -1.107    -0.011          47
    1          0.077     0.000    -0.088          22
    2          0.142     0.000     0.078          15

The final revision's ``eco_fix`` and final databases equal the working
build's signed-off final database (md5 9565346d), whose sign-off is in
record "final revision", section 9. Since both final databases are
byte-identical to the signed-off ones, the layout pictures of the records
"closure of the base revision" and "final revision" show them, and no new
picture was drawn.

3. Base revision: sign-off
==========================

``SIGNOFF PASS rohc_gse-base: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``. The lock check is not applicable in a clone
without the neighbouring lock folder. Lines from the run::

    PASS  bench        16 of 16 items passed, 104 s
    PASS  slack        39 of 39 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  lvs          12 of 12 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 3498 s
    figures: ... cell_area_um2=9.5585e+05 wire_length_um=3.428e+06
             power_mw=53.754 setup_slack_ns=0.33814 hold_slack_ns=0.065153

The repeated run (15:45 to 16:37) gave the same verdict and figures; its
DRC took 3,172 s.

Lines are covered to 100% and branches to 99.6% (822 of 825). The mutants
are caught to 100% and the control mutants to 100%; by the design's own
bench alone, which binds at a release, 96.7% and 100%.

The same final database was then judged at the release bars, ``signoff run
signoff/rohc_gse.toml -D revision=base --release -j 4`` with its own output
folder, beside the final revision's detailed route. It gave ``SIGNOFF PASS
rohc_gse-base: 29 passed`` with the same figures. At a release of over
10,000 cells the command leaves out the kit's extra DRC rules, and says
so::

    PASS  drc          3 of 3 items passed, 1768 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The run of ``make signoff`` had passed them.

4. Base revision: own checks
============================

The own checks ran in the same ``make`` and gave the figures of run "closure
base".

=================  =======  ====================================================
Check              Result   Figure
=================  =======  ====================================================
scan_shift         pass     every chain shifts, 7,809 flops in 9 chains
reset_xcheck       pass     6 control outputs known after every reset
sram_pins          pass     every SRAM input meets setup and hold, both corners
clock_report       FAIL     core_clk skew 0.497 ns slow, 0.283 ns fast (150 ps);
                            central column 59.8%
check_floorplan    FAIL     central column 59.8% (56%); final estimate west
                            bank 60.1%, central column 65.7%
=================  =======  ====================================================

Both failures stand in ``signoff/pending`` and the design review (F3 and
F5).

5. Base revision: hand-off views
================================

``make REVISION=base handoff`` and ``make REVISION=base handoff-check`` ran
in the clone after the sign-off run, beside the final revision's detailed
route. Every view was read back and agrees, and the timing models match the
flat netlist at ``m_axis_tvalid`` to 0.0 ps at both corners::

    pass  liberty  slow: model against flat netlist at m_axis_tvalid, late 2.350 ns / 2.350 ns, early 2.299 ns / 2.299 ns, at most 0.0 ps apart (10 ps allowed)
    pass  liberty  fast: model against flat netlist at m_axis_tvalid, late 1.058 ns / 1.058 ns, early 1.038 ns / 1.038 ns, at most 0.0 ps apart (10 ps allowed)
    pass  pins     208 abstract pins labelled in the GDS on their layer and shape
    pass  overall  every view read back and agrees

The stricter antenna deck (``make REVISION=base antenna-strict``) gave the
figure of run "closure base", one net at a cumulative ratio of 202.7
against 200::

    antenna_strict: FAIL, 6 gates break an antenna rule, worst cumulative ratio 202.7

6. Final revision: sign-off
===========================

``SIGNOFF PASS rohc_gse_final: 30 passed; not applicable: lock, rebuilt,
levels, faults``. The frozen check compares the database with the base's
final database of the same clone (ports, pins, pin order, outline). Lines
from the run::

    PASS  bench        16 of 16 items passed, 331 s
    PASS  frozen       4 of 4 items passed, 379 s
    PASS  slack        39 of 39 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  lvs          12 of 12 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 2886 s
    figures: ... cell_area_um2=1.0172e+06 wire_length_um=3.9952e+06
             power_mw=57.723 setup_slack_ns=0.14588 hold_slack_ns=0.073095

These are the figures of record "final revision", section 9. The typical
clock-pin slew is 147.63 ps against 150. Lines are covered to 100% (2,039
of 2,039) and branches to 99.65% (864 of 867); by the design's own bench
alone, 98.3% and 96.7%. The mutants are caught to 100% (30 of 30) and the
control mutants to 100% (20 of 20); by the design's own bench alone, 93.3%
and 100%.

7. Final revision: own checks
=============================

=================  =======  ====================================================
Check              Result   Figure
=================  =======  ====================================================
scan_shift         pass     every chain shifts, 8,111 flops in 9 chains
reset_xcheck       pass     6 control outputs known after every reset
sram_pins          pass     every SRAM input meets setup and hold, both corners
clock_report       FAIL     core_clk skew 0.633 ns slow, 0.386 ns fast (150
                            ps); SRAM clock lead of u_fragment_3, u_fragment_0
                            and u_fragment_1 0.808 to 0.824 ns (0.8 ns);
                            utilization 59.2% overall, 60.7% west bank, 63.2%
                            central column (56%)
check_floorplan    FAIL     west bank 60.7%, central column 63.2% (56%); bands
                            D and E 48.0%
=================  =======  ====================================================

Lines from ``clock_report``::

    FAIL  overall                   59.2%   1.017 of  1.717 mm2
    FAIL  west bank, bands A to C   60.7%   0.349 of  0.575 mm2
    FAIL  central column            63.2%   0.501 of  0.793 mm2
    FAIL  core_clk  slow     8020   1.768   1.980   2.401   0.633
    FAIL  core_clk  fast     8020   0.786   0.894   1.173   0.386
    FAIL  u_fragment_1/A_CLK       1.156   0.824   0.516   0.377

These are the figures of record "final revision", section 9, and each
stands in ``signoff/pending``.

8. Identity of the two revisions
================================

``scripts/revision_identity.py`` compared the two final databases of the
clone and passed::

    pass  pins  208 ports with 375 shapes equal
    pass  SRAM  10 macros equal
    pass  grid  2 nets with 45712 shapes equal
          cells 8455 common cells moved by 2.52 um on average, 6.24 um at the 95th percentile, 1093.31 um at most; 414 only in the first, 725 only in the second
    revision_identity: pins, SRAM places and power grid are identical

9. Final revision: hand-off views, antenna and release bars
===========================================================

``make REVISION=final handoff`` and ``make REVISION=final handoff-check``
passed in the clone. The timing models match the flat netlist at
``m_axis_tvalid`` to 0.0 ps at slow and 0.1 ps at fast::

    pass  liberty  slow: model against flat netlist at m_axis_tvalid, late 2.410 ns / 2.410 ns, early 2.364 ns / 2.364 ns, at most 0.0 ps apart (10 ps allowed)
    pass  liberty  fast: model against flat netlist at m_axis_tvalid, late 1.089 ns / 1.089 ns, early 1.071 ns / 1.071 ns, at most 0.1 ps apart (10 ps allowed)
    pass  pins     208 abstract pins labelled in the GDS on their layer and shape
    pass  overall  every view read back and agrees

``make REVISION=final antenna-strict`` passed::

    antenna_strict: pass, no gate breaks an antenna rule

``signoff run signoff/rohc_gse_final.toml --release -j 4 --out
build/signoff_release/final`` on the clone's final database gave ``SIGNOFF
PASS rohc_gse_final: 30 passed`` with the same figures. As for the base, the
kit's extra DRC rules were left out at a release of over 10,000 cells, and
the command says so; the ``make signoff`` run had passed them. At the
release bars the command counts the design's own bench only and names the
mutants that it leaves alive: in the final revision ``gse_encapsulator.sv``
line 310 (``id_age[8]`` stuck at 1) and ``apb_bridge.sv`` line 87
(``launch`` stuck at 0), and in the base the same ``apb_bridge.sv`` mutant.
Both are listed in the verification document, section 9.

10. Result
==========

=============================  ===================  ===================
Item                           Base revision        Final revision
=============================  ===================  ===================
sign-off command               PASS, 29 passed      PASS, 30 passed
release bars                   PASS, 29 passed      PASS, 30 passed
own checks passed              3 of 5               3 of 5
identity of the revisions      pass                 pass
hand-off views read back       pass                 pass
stricter antenna deck          FAIL (202.7)         pass
final database md5             76dae307             9565346d
=============================  ===================  ===================

The misses are those of the signed-off records, and each stands in
``signoff/pending`` with its cause: register clock skew and utilization by
region in both revisions, and the final revision's overall utilization and
SRAM clock lead.
