=======================================================
Run: RTL repairs after release 1.0 and armed assertions
=======================================================

Five faults were found in both revisions after release 1.0, and the RTL
assertions were found to be off in most bench runs. This record gives the
runs that showed each fault, the runs of the repaired RTL and its sign-off
bench, coverage and mutant figures. The layout of the repaired RTL is in the
records "layout of the repaired RTL" and "repaired RTL from a clean
checkout".

1. Faults and tests
===================

Each fault has a test that failed before its repair, except the stride
write in the cycle of the read request in the base revision, which no port
shows (section 2). The table gives the repair's commit and the test. The
failing lines of section 2 come from the bench and vectors of commit 2427656
run on the RTL before each repair, and for the read request from those of
commit 4fd63c1.

=============================  ========  ================================================
Fault                          Commit    Test
=============================  ========  ================================================
RX flags byte 0x0A in every    df581cd   vectors regenerated from the model with 0x05;
RTP IR and IR-DYN                        every run of both benches
CRC-32 bytes in a middle       7401a4d   three phases at the start of ``mixed`` (324-byte
fragment                                 PDU, second request of 318, 319 or 320 bytes);
                                         two receiver checks
TS_STRIDE write in the cycle   00b6638,  stride sweep in ``profile_write`` with linked pairs
of the read request, and new   b785d8d   (IP/UDP, final revision, ``make bench-links``,
                                         outside the sign-off bench) for the read request;
stride seen before the mark              stride sweep in ``static_rewrite`` (RTP, both
                                         revisions) for the new stride
Refresh burst at a field end   5f5663c   six refresh runs, an extra bench of both
holds the ingress                        configurations
Static SRAM pins move in a     68b6e97   ``scripts/reset_safe_pins.py`` on both
core reset                               revisions' RTL
=============================  ========  ================================================

2. Before the repairs
=====================

RTL of commit 3e7b296 (release 1.0's function) with the vectors of 2427656,
base bench (``scripts/run_bench.sh``): all twelve runs failed on the IR
header CRC-8, for example::

    test=workload   FAIL  BENCH FAIL: 14 error(s), first receiver: field 0 byte 0: PDU of flow 1 (expected PDU 0 of that flow, phase 0): byte 3 is 0xf8, expected 0xce

RTL of commit 05e7d04 (RX byte repaired, the other four faults present)
with the bench, vectors and check of 2427656::

    base   test=mixed           FAIL  first receiver: field 1 byte 0: middle fragment of ID 0 carries the last PDU byte and 1 CRC-32 byte(s)
    base   test=static_rewrite  FAIL  first receiver: field 193 byte 234: PDU of flow 12 (expected PDU 204 of that flow, phase 1): byte 3 is 0xb0, expected 0xf6
    final  test=ipudp_mixed     FAIL  first receiver: field 259 byte 0: middle fragment of ID 0 carries the last PDU byte and 2 CRC-32 byte(s)
    base   test=refresh_4_374   FAIL  first bench: s_axis_tready low from cycle 1049 (8737.000 ns), in field 5, after 685 ingress beats with no ingress pause of 25 cycles before it
    base   test=refresh_10_7264 FAIL  first bench: s_axis_tready low from cycle 6473 (53935.000 ns), in field 2, after 6109 ingress beats with no ingress pause of 25 cycles before it
    reset_safe_pins: 15 input groups of the 3 protected SRAMs can move between clock edges in a reset

All six refresh runs failed in the same way, at both ``REFRESH_SHIFT``
values and all three field lengths. In the final revision ``mixed`` and
``static_rewrite`` failed with the same lines as in the base. The byte
0xb0 is the CRC-8 of an IR-DYN that carries the new stride 200 while its
entry was not yet marked.

Two of the older runs also failed on the new receiver checks before the
packer repair: the final revision's ``ipudp_mixed`` (above) and
``frag_short`` built with 2 fragment IDs (``make bench-frag2``), whose
fields had carried CRC-32 bytes in middle fragments since release 1.0 without
a check that saw them.

The stride write in the cycle of the read request was run with the bench and
vectors of commit 4fd63c1 on the present RTL, with the scoreboard entry again
taken marked by a stride write in the cycle of ``lookup_request`` (the repair
of 00b6638 undone in both revisions). The same undo in the final revision's
sources under ``make bench-links`` gave the same line::

    final  test=profile_write   FAIL  first link: flow 40: linked either-or PDUs 430, 431 of one write came out on both sides of it: PDU(s) 430 with the write before the read at 367143.647 ns, and the data field with PDU(s) 431 at 369560.217 ns held 1 pair(s) with the write after the read and 0 before it
    base   test=static_rewrite  pass
    final  test=static_rewrite  pass

PDU 430 of flow 40 is the swept refresh IR, sent as IR of SN 0, and PDU 431
the next packet, again an IR of SN 0. In the RTP sweep of ``static_rewrite``
the same write gives the PDUs of a write served after the read, which is
allowed (top-level testbench document, section 4.3), so it passes.

The IP/UDP sweep of commit 2427656 never served the write in the cycle of the
read request. The restart after each step's second write met a padded
1,000-byte field, and ``s_axis_tready`` was low for 69 cycles in every step.
That moved each step 575 ns later, 5 ns back in ``apb_clk`` phase, which
cancelled the 5 ns steps of the sweep. Every write of that sweep then fell in
one of 13 cycles from 10 before to 14 after the read request, never in the
cycle of the request itself, and ``profile_write`` passed on the RTL without
the repair. The restart now waits 400 idle cycles. A copy of the RTL that prints each stride write and read
request gave the cycles below, counted from the read request of the swept
packet.

===========================  =====================  ====================
Sweep                        Cycles reached         Cycles missed
===========================  =====================  ====================
``static_rewrite``, both     -13 to +13             none
revisions
``profile_write``, 200 idle  13 cycles of -10 to    0 and 11 others
                             +14
``profile_write``, 400 idle  -11 to +14             none
===========================  =====================  ====================

The bench of commit 4fd63c1 also failed on two links files edited by hand,
with the repaired RTL: all pairs of the sweep linked in one group, and a
link to a plain PDU::

    test=profile_write  FAIL  first link: flow 40: linked either-or PDUs 16, 17, 34, 35, ... of one write came out on both sides of it: PDU(s) 16 with the write before the read at 221507.806 ns, and the data field with PDU(s) 448 at 373468.394 ns held 1 pair(s) with the write after the read and 0 before it
    test=profile_write  FAIL  first link: flow 40: PDUs 16, 18 are linked, but 1 of them came out without a pair

``make bench-links`` on the repaired RTL with ``links.hex`` of
``profile_write`` deleted in a scratch copy ran the bench to a pass with no
links, and the target then failed on its own line::

    bench-links: the link check did not judge every linked pair

3. Armed assertions
===================

Every assertion block waited for a flag set by a falling edge of the
synchronized reset, which never came in a run with one reset, since the
synchronizer starts low in the Verilator build. The flags are now set on the
reset level at a clock edge (commit 05e7d04). To show it, the condition of
the port assertion in ``rohc_gse.sv`` was made to fail whenever the flag is
set, in a scratch copy, and ``workload`` was run::

    old arming  test=workload  pass  FIGURE rtp48_bytes_per_cycle 4.000
    new arming  test=workload  FAIL  [279000] %Error: rohc_gse.sv:625: Assertion failed in rohc_gse_tb.dut: stream port active while the core is in reset

No assertion fired in any run of either revision with the flags armed, the
new same-address assertion of ``sram_tp_256x32`` included.

4. Sign-off bench, coverage and mutants
=======================================

``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` on the
repaired RTL of commit 2427656 (the CI targets ``ci-signoff`` and
``ci-signoff-final``) gave the figures below. Both runs passed every check.

===================================  ================  ================
Figure                               Base revision     Final revision
===================================  ================  ================
bench items                          16 of 16          16 of 16
lines, all benches                   100%              100%
branches, all benches                99.7%             99.7%
lines, own bench alone               99.9%             98.3%
branches, own bench alone            99.5%             96.8%
mutants, general, own bench alone    96.7%             100%
mutants, control, own bench alone    95.0%             95.0%
run time                             324 s             396 s
===================================  ================  ================

Each draw was caught in full by all benches together. The own benches left
two mutants to the reset sweeps. One is the ``apb_bridge`` refusal mutant of
release 1.0, already listed. The other is new, at the stride register of the
repaired write path (bit 12 of ``TS_STRIDE2`` taken from other registers'
writes). ``apb_traffic``, which both own benches run, now ends by writing
each stride register last with the complement of the other three, in turn,
and reading all four back. A first version of that pattern, in which the
last write restored the mutated bit, still let the mutant live in the CI
run of commit 92a2970. With the present pattern the sign-off command's own
mutant build of that run fails the mutant in ``apb_traffic`` and passes
without it::

    +signoff_mutant=92  BENCH FAIL: 1 error(s), first apb: op 264 read 0x014: 0x00004a5a, expected 0x00005a5a
    no mutant           BENCH PASS

The same checks on commit 29327fa, with the present pattern, gave 96.7%
(general) and 100% (control) by the base's own bench alone, and 100% and
100% by the final revision's, with the other figures of the table unchanged.
The one mutant that the base's own bench still leaves to the reset sweeps is
the ``apb_bridge`` refusal mutant. ``make ci`` runs the same checks of both
revisions on every landing. On a clean clone of commit 92a2970 with an empty
HOME, ``.ci/run`` ended with status 0 in 20 min 23 s.

5. Not checked
==============

* The base revision has no test for a stride write in the cycle of the read
  request, because its RTP packets show it at no port (section 2).
* The linked-pair unit ``either_link`` is not in the sign-off bench of
  either revision: the sign-off command's design check refuses its ``bind``
  (``fail bench/inside: 1 places where the bench reaches inside the design:
  tb/either_link.sv:235 bind gse_receiver``), and the receiver may change
  only for the CRC-32 placement. ``make bench-links`` runs it in CI.
* No run checks that the stride sweeps reach every cycle around the read
  request; the table of section 2 was measured on a copy of the RTL.
* The refresh runs are an extra bench, so the bench check of the sign-off
  command does not run them and a release does not count them. Coverage and
  mutants run them.
* Metastability of ``static_firmware`` at a reset edge is argued from the
  RTL, and no simulation shows it.
