Release 1.1: make signoff from a fresh clone
============================================

The run
-------

At commit 322e6da, in a new clone of the repository (``git clone``) with
``build/`` linked to an empty folder, on 8 threads as the Makefile sets them::

    make signoff SIGNOFF_FLAGS=--record

It started at 04:56:54 UTC on 2026-12-21 and ended at 09:55:49 with
``make signoff: exit 0 after 17940 s`` (4 h 59 min), with no FAIL line.
``--record`` writes each sign-off run's figures into the clone's
``runs/signoff.csv``; those rows are copied into this repository's
``runs/signoff.csv`` unchanged. Commit 322e6da holds every change of this
release: the flow defaults of the area recovery (commit 3957057: hold
margins by endpoint class, scan chains ordered by clock leaf after the tree,
the platform's delay cells for hold repair alone, the SRAM clock pins fed
20 ps before the earliest register), the list of the cells B0's rounds move
(``[frozen] except`` in ``signoff/tme_b0.toml``, commit 4f3a7c4), and the
scripts and records of that work. The RTL, the bench and the model are
release 1.0's. The commits after 322e6da change records and documents only.

CI (``.ci/run`` with an empty ``HOME``, in a second new clone of 322e6da, run
beside the first part of this run): 12 passed, 0 failed, 1,430 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tme_a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Excerpts: ``release-1.1-a0-excerpt.txt`` and ``release-1.1-b0-excerpt.txt``.

As in release 1.0, ``lock`` is not applicable here because the clone lay in a
folder with no specification lock beside it, and ``record`` because
``--record`` writes the figures instead of comparing them. The lock check
run in the working checkout at commit 322e6da (``signoff run
signoff/tme_a0.toml --only lock``, and the same for ``tme_b0.toml``, each
with its own ``--out``) passed for both revisions: 3 of 3 items each.

Steps, from the files' times in the build folder and the run's output:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis to GDS and views (A0)
     - 04:57 to 05:07
     - 267,916 components in ``final.def``, byte for byte the final DEF of
       the working checkout's ``make signoff-a0`` at commit 3957057 (run
       recovery, ``runs/recovery-1.rst``). The GDS differs from that run's
       in 269 of its 18,139,449 records, the library's and 268 structures'
       date records, and in nothing else (a record-by-record comparison)
   * - A0 whole sign-off
     - 05:07 to 06:48 (101 min; CI ran beside it for its first 24 min)
     - SIGNOFF PASS, 27 checks
   * - ``make equiv-routed``
     - 06:48 to 06:50
     - EQUIVALENT, 76 s for the proof
   * - ``make measure``
     - 06:50 to 07:09
     - every item PASS (figures below)
   * - ``make scan-test``
     - 07:09 to 07:23
     - PASS: 16 chains, 2,092 shift cycles, no mismatch (813 s)
   * - ``make reset-sim``, IR report
     - 07:23 to 07:24
     - RTL and netlist PASS; VDD 2.46%, VSS 2.41%
   * - B0 rounds, count, proof
     - 07:24 to 07:27
     - each round ran once (``build/b0/rounds.log``: round 1 at 07:24:10,
       round 2 at 07:24:56); eco-count PASS; both rounds EQUIVALENT to A0
   * - B0 whole sign-off
     - 07:27 to 09:17 (110 min)
     - SIGNOFF PASS, 28 checks (``frozen`` 12 of 12 on the list of commit 4f3a7c4)
   * - ``make b0-measure``, IR report, ``make views-check``
     - 09:17 to 09:56
     - every item PASS (figures below); views-check 26 items

Figures beside release 1.0
--------------------------

Release 1.0's figures are those of ``runs/release-1.0.rst`` (fresh clone of
43cc6ba). The working-checkout runs of the same layout (run recovery,
``runs/recovery-1.rst``) gave the same figures as this run wherever both
measured them, to the last digit shown; the rows name any exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (this run)
   * - A0 setup slack, sign-off (1041.6 ps)
     - +69.1 ps (0.069097 ns)
     - +67.3 ps (0.067302 ns)
   * - A0 hold slack, sign-off
     - +12.6 ps (0.01263 ns)
     - +14.0 ps (0.014045 ns)
   * - A0 power, sign-off (target: no higher than release 1.0's)
     - 85.778 mW
     - 85.622 mW
   * - Die, core, standard-cell area (sign-off size; target 13,725 um2)
     - 77,942 / 75,529 / 14,448 um2
     - 77,942 / 75,529 / 13,144 um2 (-9.0%)
   * - Hold-repair cells, A0 (``make breakdown``; targets 9,356 and 753 um2)
     - 18,712 (BUFx2, BUFx4), 1,505.7 um2
     - 3,390 (delay cells and buffers), 207.2 um2
   * - Repair buffers and inverters, A0 (``make breakdown``)
     - 12,668, 1,036.8 um2
     - 12,773, 1,042.2 um2
   * - Logic instances in the final layout; components in ``final.def``
     - 96,459; 284,020
     - 81,125; 267,916
   * - Routed wire, sign-off
     - 1,138,220 um
     - 1,146,990 um
   * - Cells after synthesis
     - 63,711
     - 63,711
   * - Bench: pair interval, latency excess, spread bin
     - 4.343; -1; 4.616 after 16 pairs
     - 4.343; -1; 4.616 after 16 pairs
   * - Mutants (all modules, control logic)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors (1, 17, 91, 107)
   * - Sign-off rtl: compare points left to random cycles
     - A0: 105 of 50,982; B0: 16,221 of 50,982
     - A0: 80 of 50,982; B0: 80 of 50,982
   * - Sign-off drc: windows; markers in rules not judged
     - 160 of 800; 95,005
     - 160 of 800 (and seeds 1 to 4 on the same layout, 314 distinct
       windows, ``runs/drc-windows-1.1.txt``); 95,084
   * - A0 measure: setup at SS, at 1000 ps; hold at FF
     - +61.7 ps; +20.1 ps with 243 endpoints under 42 ps; +17.3 ps
     - +60.8 ps; +19.2 ps with 97 endpoints under 42 ps; +14.3 ps
   * - A0 insertion / skew at SS, TT, FF (SRAM clock pins included)
     - 324.3 / 50.6, 244.4 / 42.0, 199.4 / 39.8 ps
     - 311.9 / 63.6, 233.8 / 46.1, 189.7 / 35.4 ps
   * - A0 utilization routed, placed; aspect
     - 48.8%, 46.2%; 1.299
     - 47.1%, 46.2%; 1.299
   * - A0 SLVT
     - 0 of 96,459 (LVT 35,182, RVT 61,277)
     - 0 of 81,125 (LVT 37,076, RVT 44,049)
   * - Scan chains
     - 16 chains of 1,013 or 1,014 flops, shift test PASS
     - 16 chains of 1,013 or 1,014 flops, shift test PASS
   * - Reset simulation (RTL, netlist)
     - pass, 38 checks of 41 cycles, on both
     - pass, 38 checks of 41 cycles, on both
   * - IR drop A0 (VDD, VSS)
     - 2.47% (17.3 mV), 2.41% (16.9 mV)
     - 2.46% (17.2 mV), 2.41% (16.8 mV)
   * - B0 rounds: round 1, round 2
     - 51 resized (setup 28.6 ps before, 24.2 ps after on the round's
       extraction); 2,000 swapped to SLVT (31.8 ps after)
     - 102 resized (26.5 ps before, 28.4 ps after); 2,000 swapped to SLVT
       (46.8 ps after)
   * - B0 changed logic instances (limit 4%)
     - 2,033 of 96,459 (2.11%); 3,419 of 284,011 with taps and fill
     - 2,062 of 81,125 (2.54%, limit 3,245); 3,726 of 267,907 with taps and
       fill
   * - B0 rounds equal to A0
     - rounds 1 and 2 EQUIVALENT
     - rounds 1 and 2 EQUIVALENT
   * - B0 setup, hold, power (sign-off at 1000 ps; power target 87.3 mW)
     - +41.1 ps (0.041073 ns), +13.5 ps (0.013456 ns), 87.345 mW
     - +57.2 ps (0.057192 ns), +14.0 ps (0.014045 ns), 87.183 mW
   * - B0 standard-cell area (sign-off size)
     - 14,450 um2
     - 13,147 um2 (13,146.6 in ``runs/signoff.csv``)
   * - B0 IR drop (VDD, VSS)
     - 2.55% (17.8 mV), 2.49% (17.4 mV)
     - 2.55% (17.8 mV), 2.49% (17.4 mV)
   * - B0 measure: setup at SS, hold at FF; SLVT
     - +32.4 ps (3 endpoints under 42 ps), +17.3 ps; 2,000 (2.1%); A0 under
       B0's constraints +21.4 ps
     - +47.2 ps (no endpoint under 42 ps), +14.3 ps; 2,000 (2.5%); A0 under
       B0's constraints +20.5 ps (73 endpoints under 42 ps)
   * - B0 insertion / skew at SS, TT, FF
     - 324.3 / 50.6, 244.4 / 42.0, 199.4 / 39.8 ps (A0's)
     - 311.9 / 63.6, 233.8 / 46.1, 189.7 / 35.4 ps (A0's)
   * - Views of both revisions read back
     - 26 items
     - 26 items (13 for each revision, the GDS of each among them: A0 270
       cells and 39 layers, B0 358 and 40; release 1.0: 263 and 39, 350
       and 40. A0's GDS gained the eight delay cells and two clock
       inverters, and lost three masters that its layout no longer uses)

Differences, explained
----------------------

* Hold-repair cells and area: the four flow defaults of the recovery.
  Margins by endpoint class (11 ps base against one 25 ps margin) take the
  padding off scan links inside a clock leaf and off most D paths; the chains
  ordered by clock leaf leave 2,075 links across leaves (12,856 before), which
  keep a 20 ps margin; the delay cells give up to 35 ps a cell where two or
  three buffers were needed; the earlier SRAM clock takes the SRAM inputs'
  chains from 1,972 cells to 265 (``runs/breakdown-1.1.txt`` by class,
  ``runs/a0-scan-order-1.rst``, ``runs/a0-sram-clock-1.rst``). The
  standard-cell area falls by 1,304.1 um2: 1,298.5 um2 of hold cells and
  33.7 um2 of logic rebuilt by repair, against 5.4 um2 more of repair
  buffers and 22.6 um2 more of other logic (``runs/breakdown-1.0.txt``,
  ``runs/breakdown-1.1.txt``). The utilization falls with it, by 1.7 points
  routed (48.8% to 47.1%). The placed utilization (46.2%) is taken before the
  tree and the hold repair, and is release 1.0's.
* A0 setup is 1.8 ps lower at sign-off (+67.3 against +69.1 ps) and 0.9 ps at
  SS in measure: the scan-in wire is 22.8 mm longer (2% of the routed wire,
  which grew by 8.8 mm, 0.8%), and the layouts differ after the tree.
* A0 hold is 1.4 ps better at sign-off and 3.0 ps lower in measure (+14.3
  against +17.3 ps at FF): the flow's margins are smaller on most endpoints,
  and each class keeps its margin in the flow's view (doc/plan.rst, Hold
  margins). Sign-off's worst hold is a scan link inside ``u_umq_search``
  (functional mode, FF); sign-off and measure time on different parasitics
  (sign-off's extraction, the flow's), and their worst hold differed by
  4.7 ps in release 1.0 and by 0.3 ps here.
* Skew at SS rose from 50.6 to 63.6 ps (limit 80): the SRAM clock pins are
  now the earliest sinks, 6 to 23 ps before the earliest register, where they
  were the latest; insertion fell by 9.7 to 12.4 ps at the three corners, since the
  latest sink is now a register.
* Power is 0.16 mW lower for A0. By the breakdown's instance power (A0
  workload), the hold cells take 0.157 mW less and the logic rebuilt by
  repair 0.030 mW less, while flops, clock tree and other logic take
  0.029 mW more; the SRAMs' 25.69 mW is unchanged.
* A0 at 1000 ps (the B0 margin): +19.2 ps with 97 endpoints under 42 ps
  against +20.1 ps and 243: fewer endpoints sit near the period. B0's round 1
  starts from 26.5 ps with 528 endpoints under 60 ps on sign-off's
  parasitics (28.6 ps and 956 in release 1.0); it resized 102 cells against
  51, and round 2's 2,000 SLVT swaps, the same cap as before, cover more of
  the near paths: B0's sign-off setup at 1000 ps is +57.2 ps
  against +41.1 ps, and b0-measure's +47.2 ps against +32.4 ps. B0's power
  (87.183 mW against 87.345) falls with A0's.
* B0's changed instances rose from 2.11% to 2.54% of the logic instances: the
  count is nearly the same (2,062 against 2,033) over 15,334 fewer logic
  instances.
* Sign-off ``rtl`` left 80 of A0's 50,982 compare points to random cycles
  (105 in release 1.0) and 80 of B0's (16,221 in release 1.0); the set it
  decides differs from run to run (release 1.0's record). The project's own proofs decide every point:
  ``make equiv-routed`` and ``make eco-equiv`` (EQUIVALENT).
* drc: 79 more markers in the 15 rules that stock blocks break too and that
  the check does not judge; none in a judged rule. The layouts differ in
  their hold cells and scan wiring.
* Mutants, bench, reset simulation, scan chains, cells after synthesis,
  die, core: the RTL and the floorplan are release 1.0's.
