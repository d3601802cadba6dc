A0, B0 and C0 of the entry move's store reservation
===================================================

What was run
------------

All in the working checkout on one machine (15 cores, 47 GB), with ``build/`` linked to a folder outside it that
held no earlier build (every stage was made again), on 2026-12-23:

* A0: ``make views`` (8 threads) of the RTL of commit b744f76 with ``flow/config.mk`` of 5a013c9 (global placement
  density 0.58, ``runs/a0-route-10.rst``), then its whole sign-off, ``make signoff-run SIGNOFF_FLAGS=--record``,
  03:27 to 05:15 UTC. Beside it: B0's rounds, ``make b0 A0_BUILD=build/flow A0_SIGNOFF=build/signoff`` (started
  once the sign-off run had written its parasitics, which the rounds read), ``make b0-frozen``, ``make eco-count``,
  ``make eco-equiv``, A0's ``make equiv-routed``, ``make measure``, ``make scan-test``, ``make reset-sim`` and
  ``make b0-measure``; after it, ``scripts/ir_report.py build/signoff`` and ``make breakdown``.
* B0: its whole sign-off, ``signoff run signoff/tme_b0.toml -j 8 -D a0=build/flow -D b0=build/b0 --out
  build/signoff-b0 --record`` (the command of ``make signoff-b0``), from 05:16 UTC, with the ``[frozen] except``
  list of commit ed40e40.
* C0: ``make c0-views`` (7 threads), layouts 4a to 4c of ``runs/c0-route-4.rst``; layout 4c (commit 9c178ac) is
  C0's; its ``make c0-equiv-routed``, ``make c0-measure``, ``make c0-scan-test``, ``make c0-reset-sim`` and ``make
  c0-vt-recover-fault``.
* The stamps of the route stage of A0 and C0 were brought to the input list of commit 9c178ac (which adds
  ``flow/vt_recover.tcl`` to it) by making the stamp alone, since both layouts were built with the scripts of that
  commit (``flow/grt_check.tcl`` takes the new branch for C0 only).
* Not run: ``make signoff`` as one command; a run from a fresh clone.

A0
--

Global route overflow 0 at density 0.58; detailed routing 0 violations.

::

  SIGNOFF PASS tme_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures (``runs/signoff.csv``): setup +66.4 ps and hold +14.4 ps (FF) at 1041.6 ps, 85.79 mW, 13,183.9 um2
of standard cells, 1,178,764 um of wire, 64,008 cells after synthesis, IR 17.1 mV (2.45%) on VDD and 16.7 mV (2.39%)
on VSS; bench figures as in ``move-traffic-1.rst`` (pairs 4.338, spread bin 4.616 after 16 pairs,
``move_traffic`` 4.965); mutants 28 of 30 and 17 of 20 (survivors 2, 17, 90, 91 and 105; draw 105, review row
MUT-107's change, counted a survivor again under load). Excerpt: ``move-signoff-1-a0-excerpt.txt``.

The project's checks: ``equiv-routed`` EQUIVALENT; ``measure`` passes every item: setup +57.6 ps at SS at 1041.6 ps,
+16.0 ps at 1000 ps with 1,109 endpoints under 42 ps (the item that failed at -10.5 ps before, so
``signoff/pending`` loses its row), hold +14.5 ps at FF, insertion delay 333.4 ps and skew 66.5 ps at SS (249.7 and
49.4 at TT, 202.2 and 39.0 at FF), SLVT 0, 81,860 cells; ``scan-test`` 16 chains pass; ``reset-sim`` passes on the
RTL and the netlist. ``make breakdown``: hold repair 4,065 cells and 247.96 um2, other repair buffers and inverters
12,307 (``breakdown-move-1.txt``). SRAM paths at SS from ``timing/func/SS/sta.tsv``: read access time up to 336.8 ps,
setup time up to 214.0 ps.

B0
--

Rounds: A0 at 1000 ps on its sign-off parasitics +26.0 ps before round 1 (1,733 endpoints under 60 ps); round 1
resized 151 cells and touched 307 nets, +29.9 ps placed and +21.0 ps routed; round 2 swapped 2,000 cells to SLVT,
+40.8 ps; hold at FF 14.5 ps throughout. ``make eco-count``: 2,094 of 81,860 logic instances (2.56%, limit 3,274;
132 resized, 1,962 swapped, none added). ``make b0-frozen``: 28 resized cells moved by legalization, listed under
``[frozen] except``. ``make eco-equiv``: both rounds EQUIVALENT. ``make b0-measure``: setup +41.5 ps at SS at
1000 ps (one endpoint under 42 ps), hold +14.5 ps at FF, the insertion delay and skew of A0, 2,000 SLVT cells
(2.4%); A0 under B0's constraints +17.3 ps.

B0's whole sign-off::

  SIGNOFF PASS tme_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +49.6 ps and hold +14.4 ps at 1000 ps, 87.35 mW (release 1.0's B0: 87.345 mW), IR 17.7 mV (2.53%) on
VDD and 17.3 mV (2.47%) on VSS (``scripts/ir_report.py build/signoff-b0``), ``frozen`` 12 of 12 with the 28 moved
cells of ``[frozen] except``; mutants 28 of 30 and 18 of 20 (survivors 2, 17, 90 and 91). Its rtl check left 16,223
of 51,003 compare points to random simulation (A0's run: 83), with the SRAM macros' pins among them; the rounds'
own proofs (``make eco-equiv``) decide every point. SRAM paths at SS: read access time up to 296.9 ps, setup time up
to 173.7 ps. Excerpt: ``move-signoff-1-b0-excerpt.txt``.

C0
--

Layout 4c (``runs/c0-route-4.rst``): global route overflow 0, SLVT 23.00% after the swap back. ``make c0-measure``
passes every item: setup +25.8 ps at SS at 909 ps (one endpoint under 42 ps) and +105.0 ps at 1000 ps, hold +11.7 ps
at FF, insertion delay 333.7 ps and skew 68.7 ps at SS (248.2 and 46.1 at TT, 203.4 and 38.2 at FF), SLVT 19,531
of 84,909 cells (23.0%), 13,436.0 um2 of standard cells; ``c0-equiv-routed`` EQUIVALENT; ``c0-scan-test`` 16 chains
pass; ``c0-reset-sim`` passes on the RTL and the netlist; ``c0-vt-recover-fault`` PASS. Its whole sign-off,
``make signoff-c0 SIGNOFF_FLAGS=--record``, ran from 07:08 to 09:03 UTC, after B0's::

  SIGNOFF PASS tme_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +33.8 ps and hold +11.5 ps at 909 ps, 91.70 mW (SRAMs 77.71 mW, standard cells 13.98 mW), IR 19.2 mV
(2.74%) on VDD and 18.8 mV (2.68%) on VSS (``scripts/ir_report.py build/signoff-c0``), 66,587 cells after synthesis;
mutants 28 of 30 and 18 of 20 (survivors 2, 17, 90 and 91); its rtl check left 100 of 51,003 compare points to
random simulation. SRAM paths at SS: read access time up to 281.4 ps, setup time up to 133.8 ps. ``make
c0-breakdown`` with its power table: hold repair 4,992 cells and 310.86 um2 (``breakdown-c0-move-1.txt``). Excerpt:
``move-signoff-1-c0-excerpt.txt``. ``make views-check-c0`` after the sign-off: 13 views read back, each passes.

The views of A0 and B0 (``make views-check A0_BUILD=build/flow``, beside C0's sign-off): 26 read back, each passes.

``make c0-shortest-period`` on layout 4c with C0's sign-off parasitics was stopped after 30 minutes beside C0's
sign-off, without a result; it was not run again.
