======================================
Run: layout of the repaired RTL
======================================

The RTL repairs after release 1.0 (run record "RTL repairs after release 1.0
and armed assertions") change the netlist of both revisions, so both were
laid out again with the flow of main, whose clock structure is that of
release 1.1 (floorplan document, section 8). The base ran first, since the
final revision starts from the base's final database. All runs used 8
threads in the working build folder.

1. Base revision
================

``make REVISION=base signoff`` ran on commit 2427656, whose RTL is that of
every later commit of this record. The synthesized netlist holds 39,265
cells, against 37,898 for release 1.0's RTL.

The stages gave the figures below, each at the flow's own estimate or
extraction.

==========================  ===================================================
Stage                       Result
==========================  ===================================================
global route                setup +0.216 ns, hold +0.055 ns, no overflow
detailed route              0 violations
ECO round 0                 setup -0.664 ns, TNS -14.327 ns, hold +0.051 ns,
                            38 electrical
ECO round 1                 +0.182 ns, hold +0.063 ns, 5 electrical
ECO round 2                 +0.247 ns, hold +0.063 ns, 2 electrical
ECO round 3                 stopped on RSZ-0074, round 2 kept
``eco_fix``                 +0.246 ns, hold +0.063 ns, 0 electrical
==========================  ===================================================

The first sign-off run failed on one check::

    FAIL  clocks       14 of 16 items passed, 360 s
            fail slew/func/typ_1p20V_25C: 152.57 ps (at most 150), u_header_parser.parse_ip_id[5]$_DFFE_PP_/CLK; 3 of 8043 pins over
    SIGNOFF FAIL rohc_gse-base (not signed off): 28 passed; failed: clocks

The three pins share one leaf, an ``sg13g2_buf_1`` that drives three flops
across about 110 um of wire (38 fF). The flow loads only the slow and fast
corners, where the pins stood at 253 ps and 90 ps, so neither the tree's
leaf sizing nor ``eco_fix`` saw the typical-corner limit. ``eco_fix`` now
sizes up the driver of every register clock pin over 230 ps at slow (commit
9d003c4). On the same ECO database it sized two leaves::

    [INFO FLW-0063] step 1: clock_leaf_2 sg13g2_buf_2 -> sg13g2_buf_4
    [INFO FLW-0063] step 1: clock_leaf_983 sg13g2_buf_1 -> sg13g2_buf_2
    [INFO FLW-0060] routed again: setup 0.246 ns, hold 0.063 ns, 0 electrical

The final database of the first run had md5 51b27cb4, and that of the
second f7ff42a5.

The second sign-off run, ``make REVISION=base RECORD=1 signoff`` on that
database, passed every check and wrote its figures to ``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed, 346 s
    PASS  drc          3 of 3 items passed, 1759 s
    figures: ... cell_area_um2=8.8937e+05 wire_length_um=3.246e+06 power_mw=34.579 setup_slack_ns=0.24568 hold_slack_ns=0.062853 ...
    SIGNOFF PASS rohc_gse-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the same make gave the figures below. ``make REVISION=base
antenna-strict`` on its GDS passed (``antenna_strict: pass, no gate breaks
an antenna rule``). The layout picture is ``repaired_base.png``.

======================================  =====================  =====================
Figure                                  Release 1.0            Repaired RTL
======================================  =====================  =====================
sign-off                                PASS (29)              PASS (29)
setup slack, slow                       +0.338 ns              +0.246 ns
hold slack                              +0.065 ns              +0.063 ns
power on the workload                   53.8 mW                34.6 mW
cell area                               955,846 um2            889,368 um2
utilization, overall                    55.7%                  51.8%
west bank, central column, D and E      --, 59.8%, --          53.2%, 53.3%, 46.1%
register skew, slow / fast              0.497 / 0.283 ns       0.240 / 0.097 ns
SRAM clock lead at slow                 0.589 to 0.792 ns      0.606 to 0.734 ns
scan shift, reset, SRAM pins            pass                   pass
static SRAM inputs (reset_safe_pins)    --                     pass
stricter antenna deck                   202.7 (fail)           pass
======================================  =====================  =====================

``clock_report`` failed on the register skew at slow, 0.240 ns against 150
ps, and ``check_floorplan`` on its estimate of the final revision, 58.2% in
the west bank and 58.6% in the central column against 56%. The base itself
meets 56% in every region.

2. Final revision
=================

``make REVISION=final RECORD=1 signoff`` started from the base's first final
database (md5 51b27cb4) and ran through ``eco_fix`` with the ``eco_fix`` of
commit 9d003c4. The synthesized netlist holds 42,026 cells.

==========================  ===================================================
Stage                       Result
==========================  ===================================================
global route                setup +0.215 ns, hold +0.051 ns, no overflow
detailed route              0 violations
ECO round 0                 setup -0.707 ns, TNS -18.956 ns, hold +0.045 ns,
                            20 electrical
ECO round 1                 -0.279 ns, hold +0.062 ns, 9 electrical
ECO round 2                 +0.159 ns, hold +0.062 ns, 6 electrical
``eco_fix``                 +0.155 ns, hold +0.061 ns, 1 electrical
==========================  ===================================================

Its sign-off failed on one SRAM output over its load limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context_store.u_dynamic_1.u_macro/A_DOUT[27] 80.58 fF (at most 64)

``eco_fix`` had skipped every macro driver. It now buffers such an output
just outside the macro (commit 6295f33, FLW-0084).
The run was stopped, and since the base's final database had changed in the
meantime, the remaining stages of the final revision ran by hand with the
commands of the Makefile (``eco_fix``, final database, GDS, sign-off with
``--record``, the own checks and the identity script), so that make would
not rebuild the revision from its floorplan. Its final database has md5
0f7cd3e5::

    [INFO FLW-0084] u_context_store.u_dynamic_1.u_macro/A_DOUT[27]: sg13g2_buf_4 macro_out_u_context_store_u_dynamic_1_u_macro_A_DOUT_27_ at (672.2, 792.0), in front of 2 loads
    [INFO FLW-0060] routed again: setup 0.155 ns, hold 0.061 ns, 1 electrical
    FAIL  electrical   17 of 19 items passed, 199 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context_store.u_static_2.read_data[35]$_DFF_P_/Q 318.2 fF (at most 300)
    PASS  drc          3 of 3 items passed, 1880 s
    SIGNOFF FAIL rohc_gse_final (not signed off): 29 passed; failed: electrical
    revision_identity: pins, SRAM places and power grid are identical

The new miss came from the routes of ``eco_fix``'s own changes, which it
judged on a new extraction (1 electrical) but did not repair. ``eco_fix``
now takes a second pass in that case (commit 3937414). Run on a copy of
this ECO database at 4 threads, the second pass sized the flop and left no miss on the flow's
extraction::

    [INFO FLW-0063] pass 2, step 1: u_context_store.u_static_2.read_data\[35\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    [INFO FLW-0060] pass 2, routed again: setup 0.155 ns, hold 0.061 ns, 0 electrical

That database then went through the final database, GDS, sign-off with
``--record``, the own checks and the identity script by hand in the same way
(final database md5 9db3f2c1)::

    PASS  electrical   19 of 19 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1977 s
    figures: ... cell_area_um2=9.3448e+05 power_mw=37.72 setup_slack_ns=0.20497 hold_slack_ns=0.059542 ...
    SIGNOFF PASS rohc_gse_final: 30 passed; not applicable: rebuilt, levels, faults, record
    revision_identity: pins, SRAM places and power grid are identical

Its figures are given below, against release 1.0's final revision. The own
checks gave the same figures as on the database before.

======================================  =====================  =====================
Figure                                  Release 1.0            Repaired RTL
======================================  =====================  =====================
sign-off                                PASS (30)              PASS (30)
setup slack, slow                       +0.146 ns              +0.205 ns
hold slack                              +0.073 ns              +0.060 ns
clock-pin slew, typical                 147.6 ps               133.7 ps
power on the workload                   57.7 mW                37.7 mW
cell area                               1,017,180 um2          934,480 um2
utilization, overall                    59.2%                  54.4%
west bank / central column / D and E    60.7%, 63.2%, --       57.0%, 56.3%, 46.1%
register skew, slow / fast              0.633 / 0.386 ns       0.289 / 0.131 ns
SRAM clock lead at slow                 0.612 to 0.824 ns      0.593 to 0.735 ns
scan shift, reset, SRAM pins            pass                   pass
static SRAM inputs (reset_safe_pins)    --                     pass
stricter antenna deck                   pass                   200.4 (fail)
pins, SRAM places, grid                 identical              identical
======================================  =====================  =====================

The overall utilization now meets the specification's 56%, but the west bank
and the central column miss it by 1.0 and 0.3 points. ``make REVISION=final
antenna-strict`` on the GDS before the second pass failed on 6 gates at a
cumulative ratio of 200.4 against 200 (rules ``Ant.b_Metal4`` to
``Ant.b_TopMetal2``). The layout picture is ``repaired_final.png``.

3. Not run
==========

* The stricter antenna deck was not run on the final revision's last GDS.
* Neither revision was built from a clean checkout, and the final revision
  was placed from the base's first final database, so a clean ``make
  signoff`` will not give these databases.
* The release bars, the hand-off views and the balance of the clock regions
  on extracted wires were not run.
