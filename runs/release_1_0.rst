==============================================================
Run: release 1.0 from a clean checkout
==============================================================

Release 1.0 is to be commit 5b92807. Its sign-off run is ``make signoff`` in a
fresh clone of that commit, with an empty build folder and an empty HOME, at
8 threads: the base revision from synthesis to its sign-off run and own
checks, then the final revision from its sources to its sign-off run and own
checks, then the identity check of the two final databases. The run has
built every database of both revisions. The base's half has finished; the
final revision's sign-off run, own checks and the identity check remain.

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
session, one minute into the final revision's sign-off run. ``make signoff``
in the clone goes on from there. Since the sign-off runs are not stages,
that resumption runs the base's sign-off again before the final revision's.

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
own checks             11:55            --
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
