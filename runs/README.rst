==========================================================
rohc_gse: run table
==========================================================

The unrouted runs were made with ``make place`` and ``make global_route``
from the committed scripts at 6 threads, with ideal clocks. The routed runs
were made with ``make gds`` and ``make signoff`` at 8 threads, and its figures are
sign-off's, with extracted parasitics and propagated clocks. Timing is at the
slow corner with scan flops, 5% OCV and 250 ps of setup uncertainty. Hold is
the worst of both corners. Area is the standard-cell area, without fill, over
the free core area. The runs that decided something have a record of their
own.

=============  ==============  =========  =========  ==========  ==========  =====  ========
Run            Stage reached   WNS (ns)   TNS (ns)   Hold (ns)   Overflow    DRC    Area
=============  ==============  =========  =========  ==========  ==========  =====  ========
first core     global route    -3.49      -838.5     -0.65       1,258       --     61.3%
grown core     global route    -0.46      -3.26      -0.65       0           --     47.3%
density 0.50   placement       +0.273     0.000      -0.53       --          --     47.3%
outline 51.5   placement       -0.629     -1.97      -0.59       --          --     44.1%
routed base    ECO, GDS        -0.62      -9.76      +0.068      0           1      55.5%
freeze base    ECO, GDS        -1.565     -41.27     +0.044      0           0      51.9%
closure base   ECO, GDS        +0.338     0.000      +0.065      0           0      55.7%
clean base     ECO, GDS        +0.338     0.000      +0.065      0           0      55.7%
final trial    ECO             -0.334     -5.945     -0.63       0           0      51.7%
final          clock tree      +0.279     0.000      +0.039      1,266       --     --
final, no pad  clock tree      +0.287     0.000      +0.040      --          --     --
final routed   ECO round 2     +0.146     0.000      +0.073      0           0      59.2%
area recovery  sizing only     +0.171     0.000      +0.057      --          --     55.2%
final signed   ECO, GDS        +0.146     0.000      +0.073      0           0      59.2%
release base   ECO, GDS        +0.338     0.000      +0.065      0           0      55.7%
release final  ECO, GDS        +0.146     0.000      +0.073      0           0      59.2%
bench 1.0+     ECO, GDS        +0.146     0.000      +0.073      0           0      59.2%
clock trial 5  clock tree      +0.317     0.000      +0.039      --          --     49.3%
base 1.1       ECO round 2     +0.279     0.000      +0.072      0           0      49.9%
clock check    ECO, GDS        +0.438     0.000      +0.072      0           0      49.9%
repaired base  ECO, GDS        +0.246     0.000      +0.063      0           0      51.8%
repaired fin.  ECO, GDS        +0.205     0.000      +0.060      0           0      54.4%
clean rep. b.  ECO, GDS        +0.246     0.000      +0.063      0           0      51.8%
clean rep. f.  ECO, GDS        +0.212     0.000      +0.060      0           0      54.4%
=============  ==============  =========  =========  ==========  ==========  =====  ========

The closure run's figures are sign-off's (SIGNOFF PASS), on the final
database after its ECO stages; "clean base" is the same flow from a clean
checkout, with a byte-identical final database and the same sign-off. The final revision's two runs (with and without
leaf padding) stopped in global route: their timing is the flow's after the
tree, and the overflow is that of the five-iteration probe in its record. "final
routed" is the same revision with the smaller routing reserve, signed off as
a trial on its ECO round-2 database (SIGNOFF FAIL on 7 slew and 7 load
misses, record "final revision", section 8). "final signed" is the same revision
through ``eco_fix`` and ``make REVISION=final signoff`` (SIGNOFF PASS,
record "final revision", section 9). "release base" and "release final"
are the two halves of release 1.0's ``make signoff`` from a clean checkout
of commit 5b92807 (SIGNOFF PASS for both), with final databases
byte-identical to those of "closure base" and "final signed" (record
"release 1.0 from a clean checkout"). "bench 1.0+" judged the same final
database (md5 9565346d) as "release final" again at the release bars with the stricter
bench of the final revision (SIGNOFF PASS, record "final revision's bench
after release 1.0"). "base 1.1" is ``make REVISION=base gds`` with that structure, which stopped
in its third ECO round (RSZ-0074); its figures are the flow's own extraction
of round 2's database, and its DRC count the router's (record "base
revision with the clock structure of release 1.1"). "clock trial 5" is the base with the clock structure of release 1.1, taken
by hand through the clock tree stage at 4 threads; its figures are the
flow's after the tree's timing repair, and its area is at that stage (record
"clock structure trials"; release 1.0's base stood at 53.1% there). "area recovery" downsized the
closure run's final database off its critical paths, on its extracted wires
and without routing again; its slack is the flow's. For the unrouted runs WNS and TNS are taken at global route and hold at
placement, and the records give the placed setup figures beside them. DRC is
not run before detailed routing. The DRC count of the routed run is the
kit's deck, and the router's own check found none. The final trial was routed
but not signed off, so its timing is taken as for the unrouted runs and its
DRC count is the router's. "repaired base" and "repaired fin." are the
two revisions of the RTL repaired after 1.0, signed off in the working
build (SIGNOFF PASS for both; record "layout of the repaired RTL"). "clean
rep. b." and "clean rep. f." are the same two revisions from a clean checkout
of commit d210b09 by the steps of ``make signoff`` (SIGNOFF PASS for both),
the base with a byte-identical final database, the final revision with
``eco_fix``'s two repairs in one run (record "repaired RTL from a clean
checkout"). "clock check" is the base of release 1.0's RTL
with the flow of main after 1.0 through sign-off, whose checks all passed but
the record of moved figures (record "base revision with the clock structure
of release 1.1", section 6).
