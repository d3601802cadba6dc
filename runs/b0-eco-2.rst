B0 ECO 2: rounds 1 and 2 on the A0 layout of route 9
=====================================================

Commands (commit b986e5c; A0 of route 9 in ``build/flow``, its whole sign-off
run's out folder ``build/signoff``)::

    make b0 ECO_THREADS=4          # ECO_ROUNDS = 2, ECO_SETUP_MARGIN = 60 ps, ECO_HOLD_MARGIN = 2 ps
    make eco-count b0-frozen eco-equiv b0-measure

Round 1 timed A0 with sign-off's SS and FF parasitics; round 2 with round 1's
own extraction. All slacks are at 1000 ps with B0's constraints, from the
rounds' reports (``build/b0/round*/round*.rpt``):

.. code-block:: text

   eco round1 before: setup WNS 28.6 ps, TNS 0.0 ps (slow); hold WNS 14.1 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 956
   eco round1 placed: setup WNS 33.9 ps, TNS 0.0 ps (slow); hold WNS 14.1 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 899
   eco round1: 0 cells added, 51 resized, 0 moved, 0 removed; 134 nets touched
   eco round1 after: setup WNS 24.2 ps, TNS 0.0 ps (slow); hold WNS 16.2 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 1579
   eco round2 before: setup WNS 24.2 ps, TNS 0.0 ps (slow); hold WNS 16.2 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 1579
   eco round2: 2000 cells swapped to SLVT
   eco round2: 0 cells added, 2000 resized, 0 moved, 0 removed; 0 nets touched
   eco round2 after: setup WNS 31.8 ps, TNS 0.0 ps (slow); hold WNS 16.2 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 77

"after" of round 1 is on the rounds' own extraction, which reads about 8 ps
worse than sign-off's (``runs/b0-eco-1.rst``); round 1's few resized cells
gained little, and round 2's SLVT swaps took the endpoints under 60 ps from
1,579 to 77. A0 itself already met 1000 ps (28.6 ps on sign-off's
parasitics), so B0 needed no repair of a failing path.

Routing: round 1's detailed route left one loop on ``net14752`` (M2), which
the wiring check found; the round removed that net's wires and routed it again
(commit b986e5c), and the check then found no fault. Round 2 changed no wire.

An earlier trial on the layout of route 7 (before ``-few_cells`` in round 1,
and with a sign-off extraction that no longer matched the rebuilt A0 database)
changed 6,470 logic instances (6.7%): the setup repair sized all cells together
for slack and area, and the hold repair added 685 buffers. Round 1 now changes
only cells of the paths under its margin (commit c595849).

Count (``make eco-count``):

.. code-block:: text

   eco count: added 0, resized 49, vt_swap 1984, moved 0, removed 0 (logic instances)
   eco count: changed logic instances 2033 of 96459 standard-cell logic instances of the start (taps, end caps, fill, decaps and macros left out): 2.11%, limit 4% = 3858
   eco count: added 64, resized 57, vt_swap 3239, moved 0, removed 59 (taps, end caps and fill included)
   eco count: changed instances with taps, end caps and fill 3419 of 284011 standard-cell instances of the start: 1.20%
   PASS: eco count: 2033 changed logic instances, within 4% (3858)

``make b0-frozen`` listed the 17 start cells whose place changed under
``[frozen]`` in ``signoff/tme_b0.toml``.

Equivalence (``make eco-equiv``): rounds 1 and 2 each EQUIVALENT to A0's
netlist (the equivalence checker exits 0), register by register.

Sign-off
--------

B0's whole sign-off run (``make signoff-b0 SIGNOFF_FLAGS=--record`` at commit
e1a02ef, 74 minutes, ``signoff-b0-excerpt.txt``) ended SIGNOFF FAIL with
27 checks passed: setup slack 41.1 ps and hold 13.5 ps at 1000 ps (slack 36 of
36 items), electrical, frozen (12 of 12), drc, lvs, routing, gatesim, equiv,
rtl, sdc, constrained, exceptions, clocks and goals among them. Power and ir
failed for one cause: the configuration let the power check take the bench's
workload at A0's 1.0416 ns, which it refuses for a mode signed off at 1 ns.
``signoff/tme_b0.toml`` now passes ``+period_ns=1.0`` to the workload
(commit 23f92cb); a run of only those two checks then passed: 87.3 mW, IR
drop VDD 2.55% and VSS 2.49%.

The whole B0 run was repeated with it inside release 1.0's ``make signoff``
from a fresh clone of commit 43cc6ba (``release-1.0.rst``,
``release-1.0-b0-excerpt.txt``), on the same rounds rebuilt there (51
resized, 2,000 swapped to SLVT, 2,033 changed logic instances): SIGNOFF PASS
tme_b0, 28 checks passed, setup +41.1 ps and hold +13.5 ps at 1000 ps, power
87.3 mW, ir and frozen (12 of 12) among them; its figures are the ``tme_b0``
rows of ``signoff.csv``.

``make b0-measure``: insertion and skew 324.3 / 50.6 ps at SS, 244.4 / 42.0 at
TT, 199.4 / 39.8 at FF (A0's); setup +32.4 ps at SS, hold +17.3 ps at FF on the
flow's extraction (A0 under B0's constraints: +21.4 ps); SLVT 2,000 of 96,459
cells (2.1%). ``make views-check`` read back every view of A0 and B0 (26
items).
