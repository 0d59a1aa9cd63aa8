==============================================================
Run: receiver padding-hold check
==============================================================

The testbench receiver judged every padding after a hold against 32 cycles
less a margin of 4, taking the start of the hold at the egress. The
specification, section 8.2, starts the hold inside the packer, once the
packet before has at most 8 bytes left to assemble, so the egress pause is
shorter by each cycle that those bytes reach the packer late, and it is 26
cycles after an 8-byte end fragment that opens a field. The check refused
those pauses. Commit 59d4afb changed the check and added the run
``padding_hold``, and commit 805f146 changed the receiver's report line and
comments only. No RTL, constraint, flow or layout changed, so this record has
no layout picture. The runs of sections 2 and 5 used commit 805f146, those
of sections 3 (by hand) and 4 commit 59d4afb. Commit 4fa1b16 reordered the
receiver's hold task with no change in behaviour; at it ``padding_hold``
printed the same receiver lines in both revisions, the checks of section 5
gave the same results and figures, and pytest gave 207 passed.

1. The check
============

The upper bound (the hold plus 12) is judged after every padding, as before.
The lower bound (the hold less 4) is judged, where the next PDU would have
fitted in the padding, no rest was open and ``m_axis_tready`` was high for
the pause and 16 cycles before it, only in these places:

* in an empty field, against 1,024 cycles, as before;
* after a whole packet with a PDU of more than 8 bytes, whose last 8 bytes
  are then PDU bytes, where every beat after the one with its first byte
  left with no egress pause, against 32 cycles. The first beat holds header
  bytes only, which do not wait for PDU words, and the packer starts the
  hold only once the bytes before the last 8 are assembled, so a late PDU
  word shows as a pause before one of the later beats;
* after an 8-byte end fragment that opens a field, where ``m_axis_tvalid``
  was low for at most 12 cycles from the request to its first beat and its
  second beat left with no pause, against 26 cycles. The 12 cycles are the
  design's figure (every end round below gives it); a rest whose last bytes
  are still to arrive delays that beat and shortens the pause by as many
  cycles.

The bench files were searched for other checks that take the hold's start at
the egress. ``rohc_gse_tb.sv`` times ``s_axis_tready`` against field ends
and ingress pauses, and ``field_checker.sv``, ``either_link.sv`` and the
other bench files hold no hold check, so the receiver's check was the only
one changed.

2. Runs
=======

``padding_hold`` is described in the verification document, section 4.5,
and the testbench vectors, section 6.3.

.. code-block:: sh

   scripts/run_bench.sh padding_hold                               # base
   make final-src
   DESIGN_JSON=build/final/src/design.json scripts/run_bench.sh padding_hold

Both revisions passed with the same lines:

.. code-block:: text

   INFO receiver: 58 fields, 26 whole, 8 reused label, 10 start, 10 middle, 10 end, 5069 padding bytes
   INFO receiver: egress pause before padding in a used field at most 32 cycles
   INFO receiver: early side of the hold judged after 10 whole packets (pause at least 31 cycles)
     and 10 8-byte end fragments opening a field (at least 26); 15 paddings in used fields not
     judged, since late bytes can shorten their pause
   BENCH PASS

The pause of every padding was read from a scratch copy of the receiver that
printed each one (not committed). Of the 36 paddings in used fields, 21 came
after a pause of less than 28 cycles and before a PDU that would have fitted
in them, each of which the check as it was would have refused:

=========================  ======================================================
Paddings                   Egress pause before the first padding beat (cycles)
=========================  ======================================================
10 end rounds              26 in each, after 12 cycles of ``m_axis_tvalid`` low
                           from the request to the first beat
10 short rounds            25 to 27 in seven rounds that ended with a UO-1 or
                           UOR-2 PDU of 4 to 6 bytes, after an egress pause of 5
                           or 6 cycles inside that packet; 31 or 32 in three
                           that ended with a PDU of 7 or 8 bytes
8 long rounds              31 or 32, all judged
6 late rounds              8, 10 and 13 after an egress pause of 23, 22 and 19
                           cycles inside the packet; 32 in the other three, two
                           of them judged
the first field            27, after a 6-byte UOR-2 PDU with an egress pause
                           of 5 cycles inside its packet
=========================  ======================================================

With the receiver of commit 76a6765 (the check as it was) in a scratch
design file, the same run stopped at its first field:

.. code-block:: text

   test=padding_hold   FAIL   BENCH FAIL: 1 error(s), first receiver: field 0 byte 218:
     padding after an egress pause of 27 cycles, before the hold of 32 cycles

3. Bad inputs
=============

``scripts/test_checks.py`` builds the testbench with the packer's
``FILL_HOLD_CYCLES`` changed in a scratch copy of ``frame_packer.sv``. Both
runs failed as required, and so the new tests passed:

.. code-block:: text

   hold 28: BENCH FAIL: 1 error(s), first receiver: field 30 byte 24:
            padding after an egress pause of 27 cycles, before the hold of 32 cycles
   hold 27: BENCH FAIL: 1 error(s), first receiver: field 3 byte 8:
            padding after an egress pause of 21 cycles, before the hold of 26 cycles

With a hold of 28 cycles the whole packets before field 30 gave 28-cycle
pauses, which the margin allows.

The test that requires ten judged end fragments was run by hand on a scratch
copy of the receiver with ``END_FIRST`` set to 11: the run passed, but its
line gave 0 end fragments judged and 25 paddings not judged, which the
test's assertion refuses.

4. Random traffic of ``scripts/padding``
========================================

``measure.py egress`` no longer accepts a stop at the receiver's hold check.
``PADDING_JOBS=8 python3 measure.py egress 10 130`` ran all 120 random runs
to ``BENCH PASS``, where 56 had stopped on the check before (run record
"padding timing measured for specification 8.2 and 9.2"):

.. code-block:: text

   egress: 4701 held paddings in seeds 10 to 129, 92 of them after a packet whose last bytes
     came later than the second cycle of the hold; 0 differ from the rule or leave other than
     36 cycles after the hold starts; shortest hold at the egress 25 cycles
   MEASURE PASS: 0 row(s) differ from the rule

82 of those paddings came after a pause of less than 28 cycles: 62 after an
8-byte end fragment that opened a field (26 cycles each), 2 after an 8-byte
end fragment later in a field (27 cycles), and 18 after packets with label
reuse whose PDU words came late (25 or 26 cycles). Only the first 62 are of
a kind whose lower bound the receiver judges.

5. Sign-off checks
==================

The sign-off command ran the steps of ``make ci`` for both revisions at
commit 805f146 (``-j 4`` each, side by side, with ``make final-src`` run
first):

.. code-block:: sh

   signoff run signoff/rohc_gse.toml --only lock,design,bench,coverage,mutants -j 4 --out build/s13/so_base
   signoff run signoff/rohc_gse_final.toml --only lock,design,bench,coverage,mutants -j 4 --out build/s13/so_final

Both ended in ``SIGNOFF PARTIAL`` with every check that ran passed, as
before the change. Coverage and mutants ran ``padding_hold`` in both.

========================================  ==============  ==============
Check                                     Base            Final
========================================  ==============  ==============
lock, design, bench, coverage, mutants    5 passed        5 passed
bench items                               16 of 16        16 of 16
lines / branches, all benches             100% / 99.7%    100% / 99.7%
lines / branches, own bench alone         99.9% / 99.5%   98.3% / 96.8%
mutants all / control, own bench alone    96.7% / 100%    100% / 100%
========================================  ==============  ==============

``python3 -m pytest -q model scripts`` at commit 805f146: 207 passed.

6. Not done
===========

No gate-level or layout run was made: the RTL is unchanged. The release
bars were not run. The limits of the check are listed in the verification
document, section 9.
