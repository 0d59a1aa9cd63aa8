==============================================================
Run: padding timing measured for specification 8.2 and 9.2
==============================================================

The padding figures of specification sections 8.2 and 9.2 had been taken
from a few streams, and some held only there. The hold of an empty field was
counted from the request instead of the field's first decision. The egress
pause before the first padding beat was given as 31 or 32 cycles whatever
the packet before it was. The shortest closing pause *T* was given by the
place of the pause alone, and the longest ``s_axis_tready``-low run left out
refresh bursts. This record gives the runs from which both sections were
rewritten. They were made on the base revision's RTL, bench and model of
commit d406440, which change no RTL or bench file against 1c897df, and the
``egress`` command again with the 36-cycle check of the next commit. All
twelve commands ran again at commit c824c7c, which shares code between the
commands, and gave byte-identical result files. The 1,031 cycles of an empty
field were not measured again.

1. Method
=========

``scripts/padding/build.sh`` builds the testbench under ``probe.sv``, a
trace top that writes the ports and the packer's decision, hold count and
assembler state at every ``core_clk`` edge. ``scripts/padding/measure.py``
writes each case with the case builder of ``model/gen_cases.py``, runs it
and compares every row with the rule that the specification now states. It
prints ``MEASURE PASS`` or ``MEASURE FAIL`` and fails on a bench run without
a verdict, an unparsed trace line or a run in which nothing closed. The
shortest closing pause is found by bisection between 20 and 120 cycles. Every
case runs with ``m_axis_tready`` high, the next request presented at once,
``CTRL.REST_AGE`` 4 and bench flag bit 1 only, because the long-field checks
stop a run at a pause they do not expect. The commands below ran at 12
processes in about six minutes.

.. code-block:: sh

   scripts/padding/build.sh
   cd scripts/padding
   python3 measure.py rows 360 420
   python3 measure.py refresh 374 4      # also 374 10 and 1000 4
   python3 measure.py burst 1000 3       # also 374 3, 7264 3, 1000 1, 1000 2
   python3 measure.py split 997          # also 381
   python3 measure.py egress 10 130

2. Results
==========

Every command gave ``MEASURE PASS``. The table gives what each one covered.

==================  ===================================================================
Command             Result
==================  ===================================================================
``rows 360 420``    122 fields of 61 lengths, after every padding of 0 to 13 bytes in
                    0 to 4 beats: *T* after packets 1, 2 and 3 as in the first table of
                    9.2, first padding beat at *T* + 20
``refresh 374 4``   189 places: *T* 25 to 61 (the third packet after an end fragment
                    that opened the field), first padding beat at *T* + 20, longest run
                    67 cycles against the bound 68
``refresh 374 10``  188 of 189 places closed (the last packet of the run has no
                    traffic after it): *T* 25 to 36, longest run 12 cycles
``refresh 1000 4``  456 of 457 places closed: *T* 25 to 60, first padding beat at
                    *T* + 20, longest run 223 cycles against the bound 224
``burst``           *E* of 55, 50, 41, 27, 18, 13, 4 and 0 for a burst whose first IR
                    is 1 to 8 packets after the pause, after packets 1 and 2 of a
                    field, with 374-, 1,000- and 7,264-byte fields (``CTRL.REPEAT``
                    3) and with 1,000-byte fields at ``CTRL.REPEAT`` 1 and 2
``split``           an IR split by 53 bytes left: its 17-byte end fragment opens the
                    next field; runs of 70 (381 bytes) and 224 cycles (997 bytes),
                    both *N* - 22
``egress 10 130``   3,580 padding decisions after a hold in random traffic, 65 of them
                    after a packet whose last bytes came after the second cycle of the
                    hold; every egress pause as the rule of 8.2 gives, every first
                    padding beat 36 cycles after the hold starts
==================  ===================================================================

Some lines of the ``burst`` runs with 7,264-byte fields:

.. code-block:: text

   7264 bytes, REPEAT 3: pause after packet 1 of a field, first IR 1 packets after it:
     T 36, N 1811, fall after 58 beats, run 1789 cycles, E 55 (table 55)
   7264 bytes, REPEAT 3: pause after packet 1 of a field, first IR 8 packets after it:
     T 36, N 1811, fall after 108 beats, run 1734 cycles, E 0 (table 0)

The longest runs of 9.2's last table come from these runs: 12, 168 and 1,734
cycles with no refresh near the pause, 67, 223 and 1,789 cycles with the first
IR right after it. The column of fields opened by an end fragment of 17 to 19
bytes adds the one beat that such a fragment frees. It was run at 381 and 997
bytes, lengths at which the stream leaves 53 bytes for an IR, and not at 374,
1,000 or 7,264 bytes.

In ``egress``, every 8-byte end fragment that opened a field (37) waited 5
cycles for its read and gave a 26-cycle egress pause. The whole packets that
waited for their PDU words (26) had PDUs of 4 to 8 bytes and gave 25 to 30
cycles.

3. Bad input
============

With ``FILL_HOLD_CYCLES`` set to 33 in a scratch copy of ``frame_packer.sv``,
``rows 370 375`` and ``egress 10 14`` both failed:

.. code-block:: text

   374 field 3: field before padded 4 bytes in 2 beats; T [37, 29, 26] (rule [36, 28, 25]);
     first padding beat T + [20, 20, 20]  MISS
   MEASURE FAIL: 12 row(s) differ from the rule
   MEASURE FAIL: 124 row(s) differ from the rule

4. Found beside the figures
===========================

56 of the 120 ``egress`` runs stopped at the receiver's hold check, which
refuses an egress pause of less than 28 cycles before padding that a
placeable PDU followed, for example ``padding after an egress pause of 26
cycles, before the hold of 32 cycles`` after an 8-byte end fragment that
opened field 85. The design counts the hold as section 8.2 states, so the
check and the design disagreed there. Neither was changed in this run, and
those runs gave their rows up to the stop. The check was changed afterwards,
and ``egress 10 130`` then ran to the end in all 120 runs (run record
"receiver padding-hold check").

Not run: the final revision, whose packer is the base's; fields longer than
420 bytes in ``rows`` and ``refresh``, where only 1,000 bytes was swept;
``CTRL.REPEAT`` 1 and 2 outside ``burst`` at 1,000 bytes; and traffic other
than one RTP flow of 48-byte packets in 9.2's figures.
