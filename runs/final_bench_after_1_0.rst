==============================================
Run: final revision's bench after release 1.0
==============================================

At the release bars the sign-off command counts only the design's own bench.
In release 1.0 the final revision's twelve runs alone caught 93.3% of the
general mutant draw (28 of 30), and two mutants lived until an extra bench
reached them (run record "release 1.0 from a clean checkout", section 9).
The bench patch of the final revision was then changed, as the verification
document describes in section 10, and its signed-off final database was
judged again at the release bars with the new bench.

1. Run
======

The run used the working build's final database of the final revision (md5
9565346d, the database of release 1.0) and the final sources of commit
537f93a, rebuilt with ``make REVISION=final final-src``. The design file of
the final revision has the same SHA-256 as before (``e260ef6f...``), so no
layout stage changed. The command was::

    signoff run signoff/rohc_gse_final.toml --release -j 8 --out build/signoff_after10/final

It ran from 18:32 to 18:49 on 25 December and gave ``SIGNOFF PASS
rohc_gse_final: 31 passed; not applicable: rebuilt, levels, faults``. The
lock check applies in the working tree. Lines from the run::

    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 742 s
    figures: ... power_mw=57.723 setup_slack_ns=0.14588 hold_slack_ns=0.073095

2. Result
=========

The figures of the own bench before and after the change are given below.

=================================  ===================  ===================
Figure                             Release 1.0          After 1.0
=================================  ===================  ===================
mutants, general                   93.3% (28 of 30)     100% (30 of 30)
mutants, control                   100% (20 of 20)      100% (20 of 20)
coverage, lines                    98.3%                98.3%
coverage, branches                 96.7%                96.7%
gate simulation, twelve runs       24 of 24             24 of 24
=================================  ===================  ===================

The check named no surviving mutant. The timing, power and layout figures
are those of the release, since the database is the same. The own checks
and the identity check were not run again, because no layout stage
changed. The base revision's bench is frozen with release 1.0, and its
own bench alone still leaves the ``apb_bridge`` mutant alive (verification
document, section 9).
