B0 ECO 1: rounds 1 and 2 on the routed A0 layout of route 3
===========================================================

Run: ``make b0 eco-count b0-frozen eco-equiv eco-equiv-fault eco-count-fault b0-views
views-check views-check-fault b0-measure`` with ``A0_BUILD`` the build folder of A0 route 3
(``a0-route-3.rst``), ``A0_SIGNOFF`` the out folder of that route's sign-off run and
``ECO_ROUNDS`` = 2, ``ECO_SETUP_MARGIN`` = 60 ps, ``ECO_HOLD_MARGIN`` = 2 ps, on 4 threads; then
``signoff run signoff/tme_b0.toml --only lock,design,sdc -j 4`` and ``--only frozen``. Round 1
took about two minutes, round 2 one, the GDS half a minute. All slacks are at 1000 ps with B0's
constraints.

Rounds (``round1/round1.rpt`` and ``round2/round2.rpt`` in ``B0_BUILD``):

.. code-block:: text

   eco round1 before: setup WNS 40.6 ps, TNS 0.0 ps (slow); hold WNS 2.3 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 481
   eco round1 placed: setup WNS 49.7 ps, TNS 0.0 ps (slow); hold WNS 2.3 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 259
   eco round1: 0 cells added, 414 resized, 2 moved, 0 removed; 841 nets touched
   eco round1 after: setup WNS 38.8 ps, TNS 0.0 ps (slow); hold WNS 2.8 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 1027
   eco round2 before: setup WNS 38.8 ps, TNS 0.0 ps (slow); hold WNS 2.8 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 1027
   eco: SLVT pass 1: 400 paths under 60 ps, 1686 cells swapped, setup WNS 38.8 -> 53.4 ps
   eco: SLVT pass 2: 22 paths under 60 ps, 283 cells swapped, setup WNS 53.4 -> 60.1 ps
   eco round2: 0 cells added, 1969 resized, 0 moved, 0 removed; 0 nets touched
   eco round2 after: setup WNS 60.1 ps, TNS 0.0 ps (slow); hold WNS 2.8 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 0

"before" of round 1 is on sign-off's SPEF of A0, "placed" on that SPEF with estimates on the
changed nets, "after" on the rounds' own extraction of the routed result. The same extraction
reads A0 itself at 32.6 ps setup and 2.9 ps hold, so round 1 gained about 6 ps on like
parasitics and round 2 about 21. The detailed router ended both rounds with no violation, and
the wiring check found no fault.

Count (``make eco-count``):

.. code-block:: text

   eco count: added 0, resized 370, vt_swap 1895, moved 1, removed 0 (logic instances)
   eco count: changed logic instances 2266 of 86183 standard-cell logic instances of the start (taps, end caps, fill, decaps and macros left out): 2.63%, limit 4% = 3447
   eco count: added 541, resized 435, vt_swap 3410, moved 1, removed 396 (taps, end caps and fill included)
   eco count: changed instances with taps, end caps and fill 4783 of 269634 standard-cell instances of the start: 1.77%
   PASS: eco count: 2266 changed logic instances, within 4% (3447)

A resized cell that legalization moved counts once, as resized; ``make b0-frozen`` lists the
128 start cells whose place changed (126 of them resized) under ``[frozen]`` in
``signoff/tme_b0.toml``.

Equivalence (``make eco-equiv``): both rounds EQUIVALENT (the equivalence checker exits 0), register by register,
the scan paths included; ``make eco-equiv-fault`` found the inverted register input (exit 1).
``make eco-count-fault`` and ``make views-check-fault`` failed on their bad inputs as they must.
``make views-check`` read back every view of A0 route 3 and of B0.

Sign-off's timing reports of B0 (``timing/func/SS/setup.rpt`` and ``FF/hold.rpt``, written by the
``--only lock,design,sdc`` run on its own extraction): worst setup 60.3 ps at SS (an SRAM read into
``u_prq_bank3.hit[0]``), worst hold 6.3 ps at FF; A0 read 81.2 ps and 6.2 ps at 1041.6 ps in its
sign-off run. ``--only frozen`` passed its 12 items (128 moved cells allowed by the list, 2,265
resized, none added or removed, 1,552 nets routed again).

``make b0-measure``:

.. code-block:: text

   standard cells 13572.5 um2 (86183), SRAMs 22431.8 um2, core 75002.4 um2, utilization 48.0%
   PASS: utilization
   cells 86183: LVT 28673, RVT 55541, SLVT 1969 (2.3%)
   PASS: SLVT share
   corner fast: 16203 sinks, 9 of them SRAM clock pins
   insertion delay 191.5 ps (limit 350), skew 33.2 ps (limit 80)
   PASS: clock at fast
   corner slow: 16203 sinks, 9 of them SRAM clock pins
   insertion delay 316.0 ps (limit 350), skew 51.0 ps (limit 80)
   PASS: clock at slow
   corner typical: 16203 sinks, 9 of them SRAM clock pins
   insertion delay 236.1 ps (limit 350), skew 39.1 ps (limit 80)
   PASS: clock at typical
   corner slow, period 1000.0 ps, 34653 endpoints
   setup worst 60.9 ps, total 0.0 ps
   hold worst 18.7 ps, total 0.0 ps
   endpoints with less than 42 ps of setup slack: 0
   PASS: timing at slow, 1000.000000 ps
   corner typical, period 1000.0 ps, 34653 endpoints
   setup worst 226.8 ps, total 0.0 ps
   hold worst 16.6 ps, total 0.0 ps
   endpoints with less than 42 ps of setup slack: 0
   PASS: timing at typical, 1000.000000 ps
   corner fast, period 1000.0 ps, 34653 endpoints
   setup worst 284.6 ps, total 0.0 ps
   hold worst 7.1 ps, total 0.0 ps
   endpoints with less than 42 ps of setup slack: 0
   PASS: timing at fast, 1000.000000 ps
   A0 before the rounds, with B0's constraints:
   corner slow, period 1000.0 ps, 34653 endpoints
   setup worst 33.3 ps, total 0.0 ps
   hold worst 18.6 ps, total 0.0 ps
   endpoints with less than 42 ps of setup slack: 41
   PASS: timing at slow, 1000.000000 ps

The project's measurement (OpenROAD, B0's hand-off SPEF of each corner) reads B0 at 60.9 ps of
setup slack at SS against A0's 33.3 ps under the same constraints, with no endpoint under 42 ps
(A0: 41). The clock tree is A0's: insertion delay and skew moved by under 1 ps at each corner.

Round 3 was run once on its own after the above (``make eco-round3``), not as part of B0:

.. code-block:: text

   eco round3 before: setup WNS 60.1 ps, TNS 0.0 ps (slow); hold WNS 2.8 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 0
   eco round3: 185 cells added, 64 resized, 0 moved, 0 removed; 488 nets touched
   eco round3 after: setup WNS 60.1 ps, TNS 0.0 ps (slow); hold WNS 6.6 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 0

It routed with no violation and no wiring fault, its netlist was proved equal to A0's
(``make eco-equiv-round ROUND=3``), and ``scripts/eco_count.py`` counts 2,515 changed logic
instances (2.92%) for A0 to round 3. B0 stays at round 2.

The ``--only lock,design,sdc`` run ended ``SIGNOFF FAIL``: ``lock`` N/A (no locked folder beside
that checkout), ``design`` PASS (14 of 14 items), ``sdc`` ERROR after 4,793 s, because the
constraint audit at SS had not finished after 60 minutes; the machine ran other sign-off runs
then. The constraints of B0 therefore have no sign-off verdict from this run.

Not run: the whole sign-off run of ``signoff/tme_b0.toml``.
