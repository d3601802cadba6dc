C0 signed off: the slew of the scan enable network, and A0 and B0 with the bench of test move_context
=====================================================================================================

What was run
------------

All in the working checkout on one machine (15 cores, 47 GB), with ``build/`` linked to an empty folder outside it
(a new machine: every build was made again).

* Layouts: A0 by ``make views`` (8 threads) at commit 565bda1, and again at 0133171 before its sign-off (the stages'
  stamps took the changed ``flow/config.mk`` and ``flow/grt_check.tcl``), each time the layout of ``runs/mend-1.rst``
  (1,222,573 um of wire, the same as that run's); C0 by ``make c0-views`` (7 threads), first at 565bda1 (layout 2 of
  ``runs/mend-1.rst`` again, read for the cause below, not signed off) and then at commit af91fe8 (layout 3, with the
  scan enable repair).
* The cause: the flow's timer (OpenROAD, the kit's SS Liberty and C0's SRAM views) on layout 2's final database and
  SPEF, with C0's functional and shift constraints as they are and with ``unset_case_analysis`` on ``scan_en``.
* Sign-off: ``signoff run signoff/tme_c0.toml --only electrical,slack,clocks`` on layout 3 (its own folder,
  ``build/so-c0-elec``; stopped after slack had passed, the clock audits were left to the whole run), then the whole
  runs one at a time: C0 (``make signoff-c0-chain SIGNOFF_FLAGS=--record``, at commit af91fe8), then A0 (``make
  signoff-run SIGNOFF_FLAGS=--record``) and B0 (``make signoff-all-b0``) at commit 0133171, which adds the bench test
  ``move_context``.
* The project's checks: the C0 chain's ``c0-checks`` (``equiv-routed``, ``measure``, ``scan-test``, ``reset-sim``,
  ``scripts/ir_report.py``) and ``views-check-c0``; ``make c0-shortest-period``, ``make c0-breakdown``, ``make
  c0-test-enable-repair-fault``, ``make c0-picture``.
* Not run: a release run from a fresh clone; C0's whole sign-off with the bench of ``move_context`` (its design,
  bench and gatesim checks with that bench: below); sign-off drc with other seeds.

Cause of C0's slew misses
-------------------------

C0's functional constraints, like A0's, hold ``scan_en`` at 0 by case analysis, and the shift constraints hold it at
1. Timing analysis gives a constant net no slew, so no repair of the flow sees the slew of the scan enable network:
the scan flops' SE pins, the clock gates' test enables and the buffers between them and the port. Sign-off checks the
slew limit on every pin. On layout 2's final database with its SPEF at SS, the flow's timer reports no slew miss with
either mode's constraints; with ``scan_en`` set free it reports 39 pins over the 0.32 ns limit, the worst
``u_umq_bank0.u_partner_gate`` SE at 354.7 ps (sign-off: 29 pins, up to 0.336 ns). One of those nets: a BUFx3
(``load_slew28789``, built by repair_design for capacitance) drives the test enables of the four clock gates of
``u_prq_bank0`` and ``u_prq_bank1`` over 21 fF. A wider slew margin (layout 2, 35%) does not act on these nets,
since the timer sees no slew on them to compare with the limit.

The mend
--------

``flow/test_enable_repair.tcl``, sourced by ``flow/grt_check.tcl`` when ``TME_TEST_ENABLE_REPAIR`` is 1 (``flow/c0.mk``;
A0 and B0 keep 0 and are unchanged): after the global route stage's own repairs, ``scan_en`` is set free, the slew and
capacitance of every net are repaired on the global route's parasitics with the flow's margins (20% and 10%), the new
cells are legalized, ``scan_en`` is held at 0 again, and the flow stops if any pin is still over the limit. The global
route of the whole netlist that follows routes the new buffers. C0's slew margin goes back to A0's 20%.

``make c0-test-enable-repair-fault`` (``tests/test_enable_repair_fault.tcl``, 8 s): on layout 3's global route
stage database the repair passes as it is; with the ``scan_en`` port held to a slew limit of 1 ps, which no buffer
can meet (its input transition is 24.2 ps), the repair reports the pin and stops.

C0, layout 3
------------

``make c0-views`` at commit af91fe8: the scan enable repair found 15 pins over the limit on the global route's
estimate, resized 7 cells and added 9 buffers on 8 nets, and left none. Global route overflow 0 (tightest area 115%,
1.3% of the die above 100%), detailed routing ended with 0 violations, 1,243,770 um of wire (sign-off).

``make c0-measure``: 84,277 cells (LVT 19,244, RVT 45,522, SLVT 19,511: 23.2%, limit 25%), 13,246.0 um2 of standard
cells, utilization 47.2%; setup +34.6 ps at SS at 909 ps (one endpoint under 42 ps), +80.1 ps at 1000 ps, hold
+12.0 ps at FF; insertion delay and skew with the SRAM clock pins 345.1 / 61.7 ps at SS (limit 350 / 80), 258.5 /
41.9 at TT, 210.1 / 35.0 at FF.

Sign-off ``--only electrical,slack,clocks``: electrical 13 of 13, slack 36 of 36.

Whole sign-off (``runs/mend-2-c0-excerpt.txt``), 04:31 to 05:42 UTC: SIGNOFF PASS tme_c0, 28 checks passed (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Setup +33.8 ps at SS at 909 ps, hold +11.6 ps (worst
corner), 36 of 36 slack items; electrical 13 of 13; 91.38 mW at TT with C0's workload (SRAMs 77.72 mW, standard
cells 13.67 mW; an estimate); drc no marker on 160 of 800 windows; sign-off rtl left 117 of 51,003 compare points to
random cycles; mutants as in ``runs/mend-1.rst`` (survivors 2, 17, 90, 91 and 94; this run's bench is that of commit
af91fe8, before test ``move_context``). ``runs/signoff.csv`` holds its figures in place of layout 1's.

The C0 chain's checks (06:11 UTC, exit 0): ``c0-equiv-routed`` EQUIVALENT (58 s); ``c0-measure`` as above;
``c0-scan-test`` 16 chains of 1,014 or 1,015 flops shift the pattern through; ``c0-reset-sim`` passes on the RTL and
the final netlist; ``scripts/ir_report.py``: VDD 19.1 mV (2.73%), VSS 18.7 mV (2.67%), limit 3% (21 mV);
``views-check-c0``: 13 views read back. ``make c0-shortest-period`` on its sign-off's SS parasitics: 852.7 ps
(852.4 ps fails). ``make c0-breakdown`` (``breakdown-c0-mend-2.txt``): 4,632 hold cells, 284.4 um2; the 9 buffers
of the repair are the only difference from layout 1 in the counts by class (``load_slew*`` 141 against 132).

SRAM timing at SS from the sign-off reports, by the rule of ``runs/mend-1.rst``: the worst setup slack out of the
SRAMs +54.7 ps (``u_umq_bank3.hit[0]``, from ``rd_out[9]`` of its SRAM) and into them +61.9 ps (``wd_in[135]`` of
``u_umq_bank0``'s SRAM), so C0's SRAM paths close up to a read access time of 294.5 ps and a setup time of 111.9 ps
at SS.

A0 with the bench of test ``move_context``
------------------------------------------

C0's bench and gate-level bench with test ``move_context``: ``signoff run signoff/tme_c0.toml -j 4 -D build=build/c0
--only design,bench,gatesim --out build/so-c0-bench`` at commit 0133171 on layout 3, 06:53 to 07:10 UTC: design 14 of
14, bench 15 of 15, gatesim 24 of 24 (SIGNOFF PARTIAL, as any ``--only`` run).


``make signoff-run SIGNOFF_FLAGS=--record`` at commit 0133171 (``runs/mend-2-a0-excerpt.txt``), 05:51 to 06:44 UTC,
on the A0 layout built again (the flow's stamps took the new ``flow/config.mk`` and ``flow/grt_check.tcl``, whose
repair A0 leaves off): SIGNOFF PASS tme_a0, 28 checks; setup +39.2 ps, hold +15.7 ps, 86.11 mW, the same figures as
``runs/mend-1.rst`` in every row of ``runs/signoff.csv``. Bench 15 of 15 items; mutants 28 of 30 over all modules and
18 of 20 in control logic, survivors 2, 17, 90 and 91, with draw 105 set aside by the check's rule (changes of word
order, idle pins or scan mode) and redrawn. Draw 94 (review row MUT-94) is caught now by test ``move_context``.

CI
--

``HOME= ./.ci/run`` in a fresh clone of commit 4c9fba4 (the code of this record; later commits change records and
documents only), beside A0's whole sign-off: 12 passed, 0 failed, 801 s (06:23:58 to 06:37:19 UTC). Its sign-off
``--only lock,design,bench,coverage,mutants`` passed with mutants 28 of 30 and 17 of 20: draw 105 (the change of
review row MUT-107, in the same instance) was not set aside there, since the rule's proof (``pdr``) stopped at its
20 s CPU limit after 18.6 s of progress lines, and it counted as a survivor beside 90 and 91.

A0's checks again (``make checks TOOL_THREADS=4 EQUIV_THREADS=4`` after its sign-off, 06:45 to 07:20 UTC):
``equiv-routed`` EQUIVALENT; ``scan-test`` 16 chains pass; ``reset-sim`` passes on the RTL and the netlist; IR VDD
17.2 mV (2.46%) and VSS 16.8 mV (2.40%). ``measure`` gives the figures of ``runs/mend-1.rst`` (80,642 cells,
13,135.5 um2, setup +31.1 ps at SS, hold +15.7 ps at FF, insertion delay 343.4 / 64.1 ps at SS) and fails one of its
items, as it did there: the slack at 1000 ps at SS, -10.5 ps with 670 endpoints under 42 ps (the README's open item on
A0's margin for B0); so ``make checks`` exits 2.

B0 again
--------

``make signoff-all-b0 SIGNOFF_FLAGS=--record`` at commit 0133171, on the A0 layout above with its sign-off's
parasitics: round 1 resized 15 cells (setup -1.5 ps before, -7.2 ps after on the round's own extraction), round 2
swapped 2,000 cells to SLVT (+30.0 ps), the same edits as in ``runs/mend-1.rst``; ``eco-count`` 2,007 of 80,642
logic instances (2.49%, limit 3,226); ``eco-equiv`` EQUIVALENT for both rounds. Whole sign-off
(``runs/mend-2-b0-excerpt.txt``), 06:47 to 07:44 UTC: SIGNOFF PASS tme_b0, 29 checks, frozen 12 of 12 on the
committed list; setup +41.8 ps at 1000 ps, hold +15.7 ps, 87.68 mW, the same figures as ``runs/mend-1.rst`` in every
row of ``runs/signoff.csv``; mutants as A0's.
The chain's checks after the sign-off (``b0-measure`` and the IR report) ended at about 08:02 UTC with exit 0:
``b0-measure`` passes, and IR VDD 17.8 mV (2.54%) and VSS 17.3 mV (2.48%).
