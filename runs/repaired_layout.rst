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
after 29327fa). On the same ECO database it sized two leaves::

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
