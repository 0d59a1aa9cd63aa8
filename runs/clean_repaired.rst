==================================================
Run: repaired RTL from a clean checkout
==================================================

Both revisions of the repaired RTL were built and signed off by the steps of
``make signoff`` in a fresh clone of commit d210b09, with an empty build
folder and an empty HOME, at 8 threads. The run is the one that the record
"layout of the repaired RTL" could not give, since there the final revision
was placed from an earlier base database and its last stages ran by hand.
The clone has no ``../shared``, so the sign-off command judged the lock not
applicable in it; ``make ci`` runs the lock check.

1. Course of the run
====================

A script in the clone ran the targets that ``make signoff`` runs, with the
final revision's flow beside the base's sign-off run rather than after it:

1. ``make REVISION=base build/base/final/6_final.gds``;
2. then, side by side, ``make REVISION=base signoff`` (the sign-off run and
   the own checks) and ``make REVISION=final final-src``, ``make
   REVISION=final build/final/final/6_final.gds`` and ``make REVISION=final
   signoff``;
3. then ``scripts/revision_identity.py`` on the two final databases.

``make REVISION=base antenna-strict`` and ``make REVISION=final
antenna-strict`` ran beside them on each GDS.

=====================================  ======  ========================
Step                                   Ended   Result
=====================================  ======  ========================
start (commit d210b09)                 19:10
base, synthesis to GDS                 20:20   status 0
base, stricter antenna deck            20:37   pass
base, sign-off run and own checks      20:50   status 2 (own checks)
final revision, sources to GDS         21:57   status 0
final revision, stricter antenna deck  22:21   fail (200.4)
final revision, sign-off and own       22:31   status 2 (own checks)
checks
identity of the two revisions          22:31   pass
=====================================  ======  ========================

Both ``make`` targets of the sign-off ended with status 2 only because
``clock_report`` and ``check_floorplan`` failed, as in the record "layout of
the repaired RTL"; every other own check passed.

2. Base revision
================

Every stage gave the lines of the record "layout of the repaired RTL": the
global and detailed route logs agree line for line in their timing, overflow
and violation lines, the ECO rounds gave setup -0.664, +0.182 and +0.247 ns
with round 3 stopped on RSZ-0074 and round 2 kept, and ``eco_fix`` sized
the same two clock leaves. The final database has md5 f7ff42a5, the same as
the signed-off database of that record, so its picture ``repaired_base.png``
stands for this run too::

    [INFO FLW-0060] pass 1, routed again: setup 0.246 ns, hold 0.063 ns, 0 electrical
    PASS  drc          3 of 3 items passed, 1720 s
    figures: ... cell_area_um2=8.8937e+05 wire_length_um=3.246e+06 power_mw=34.579 setup_slack_ns=0.24568 hold_slack_ns=0.062853 ...
    SIGNOFF PASS rohc_gse-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  core_clk  slow     7952   1.705   1.818   1.945   0.240
    FAIL  final estimate west bank, bands A to C   58.2% (limit 56%)
    FAIL  final estimate central column            58.6% (limit 56%)
    antenna_strict: pass, no gate breaks an antenna rule

3. Final revision
=================

Synthesis, placement, the clock tree, global and detailed route and the ECO
rounds gave the lines of the earlier record (ECO rounds -0.707, -0.279 and
+0.159 ns, round 2 kept). ``eco_fix``, now with both of its later repairs,
buffered the SRAM output ``u_dynamic_1/A_DOUT[27]``, sized six cells and
buffered two SRAM inputs in its first pass, and sized the flop that its own reroute had pushed over its
load limit in a second pass::

    [INFO FLW-0084] u_context_store.u_dynamic_1.u_macro/A_DOUT[27]: sg13g2_buf_4 macro_out_u_context_store_u_dynamic_1_u_macro_A_DOUT_27_ at (672.2, 792.0), in front of 2 loads
    [INFO FLW-0060] pass 1, routed again: setup 0.155 ns, hold 0.061 ns, 1 electrical
    [INFO FLW-0063] pass 2, step 1: u_context_store.u_static_2.read_data\[35\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    [INFO FLW-0060] pass 2, routed again: setup 0.155 ns, hold 0.061 ns, 0 electrical

The final database (md5 7b89aa1a) differs from the hand-built one of the
earlier record (9db3f2c1), whose two ``eco_fix`` repairs ran in two separate
runs. Its sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  lvs          12 of 12 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1891 s
    figures: ... cell_area_um2=9.3448e+05 wire_length_um=3.5639e+06 power_mw=37.719 setup_slack_ns=0.21155 hold_slack_ns=0.059542 ...
    SIGNOFF PASS rohc_gse_final: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  core_clk  slow     8255   1.749   1.866   2.038   0.289
    FAIL  west bank, bands A to C   57.0%   0.328 of  0.575 mm2
    FAIL  central column            56.3%   0.446 of  0.793 mm2
    antenna_strict: FAIL, 6 gates break an antenna rule, worst cumulative ratio 200.4
    revision_identity: pins, SRAM places and power grid are identical

The layout picture is ``clean_final.png``.

4. Figures
==========

==========================================  =================  =================
Figure                                      Base revision      Final revision
==========================================  =================  =================
sign-off                                    PASS (29)          PASS (30)
setup slack, slow                           +0.246 ns          +0.212 ns
hold slack                                  +0.063 ns          +0.060 ns
clock-pin slew, typical                     123.3 ps           133.7 ps
static IR drop                              0.068%             0.069%
power on the workload                       34.6 mW            37.7 mW
cell area                                   889,368 um2        934,478 um2
utilization, overall                        51.8%              54.4%
west bank / central column / D and E        53.2, 53.3, 46.1%  57.0, 56.3, 46.1%
register skew at slow / fast                0.240 / 0.097 ns   0.289 / 0.131 ns
SRAM clock lead at slow                     0.606 to 0.734 ns  0.593 to 0.735 ns
scan chains shifted                         9 of 9             9 of 9
control outputs known after reset           6 of 6             6 of 6
SRAM input timing (``sram_pins``)           pass               pass
static SRAM inputs (``reset_safe_pins``)    pass               pass
stricter antenna deck                       pass               200.4 (fail)
pins, SRAM places, power grid               --                 identical
==========================================  =================  =================

5. Sign-off again at commit 377087f
===================================

Commit 377087f changes the vectors of the final revision's
``profile_write`` and adds the linked-pair check of ``make bench-links``,
and no input of a flow stage. The clone was brought to that commit at 22:38,
and ``make REVISION=base signoff`` ran beside ``make REVISION=final
final-src`` and ``make REVISION=final signoff``, then the identity script.
``make`` found every stage unchanged by its input hashes and went straight
to the sign-off runs, which gave the verdicts and figures of sections 2 and
3 (base DRC 1,930 s, final revision 1,966 s), with the same own-check
failures, and ended at 23:13::

    SIGNOFF PASS rohc_gse-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rohc_gse_final: 30 passed; not applicable: lock, rebuilt, levels, faults
    revision_identity: pins, SRAM places and power grid are identical

The final databases kept md5 f7ff42a5 (base) and 7b89aa1a (final
revision).

6. Not run
==========

* ``RECORD=1`` was not given, so ``runs/signoff.csv`` keeps the figures of
  the working-build runs of the record "layout of the repaired RTL".
* The release bars and the hand-off views were not run.
