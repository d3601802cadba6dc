Release 1.0: make signoff from a fresh clone
============================================

The run
-------

At commit 43cc6ba, in a new clone of the repository (``git clone``) with
``build/`` linked to an empty folder, on 8 threads as the Makefile sets them::

    make signoff SIGNOFF_FLAGS=--record

It started at 17:28:46 UTC on 2026-12-20 and ended at 22:25:00 with
``make signoff: exit 0 after 17774 s`` (4 h 56 min), with no FAIL line. ``--record`` writes each
sign-off run's figures into the clone's ``runs/signoff.csv``; those rows are
copied into this repository's ``runs/signoff.csv`` unchanged. Commit 43cc6ba
holds every change of this release: the proof of the routed netlist in
``make signoff-all``, the content hashes of the B0 stages, and the bench cases
for the surviving mutants. The commits after it change records and documents
only.

CI (``.ci/run`` with an empty ``HOME``, in a second new clone of 43cc6ba, run
beside the first part of this run): 12 passed, 0 failed, 1,490 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tme_a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Excerpts: ``release-1.0-a0-excerpt.txt`` and ``release-1.0-b0-excerpt.txt``.

Against the 29 checks that passed in a fresh-clone run of a46d558: ``lock`` is not
applicable here because the clone lay in a folder with no specification lock
beside it, and ``record`` because ``--record`` writes the figures instead of
comparing them. The lock check run in the working checkout at commit 43cc6ba
passed for both revisions (``signoff run signoff/tme_a0.toml --only lock``,
and the same for ``tme_b0.toml``: 2 of 2 items each).

Steps, from the files' times in the build folder and the run's output:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis to GDS and views (A0)
     - 17:28 to 17:39
     - 284,020 components in ``final.def``, byte for byte the DEF of the
       working checkout's ``make final`` (commit a46d558, same flow inputs)
   * - A0 whole sign-off
     - 17:39 to 19:20 (100 min; CI ran beside it for its first 25 min)
     - SIGNOFF PASS, 27 checks
   * - ``make equiv-routed``
     - 19:20 to 19:22
     - EQUIVALENT, 90 s for the proof
   * - ``make measure``
     - 19:22 to 19:50
     - every item PASS (figures below)
   * - ``make scan-test``
     - 19:50 to 20:07
     - PASS: 16 chains, 2,092 shift cycles, no mismatch (980 s)
   * - ``make reset-sim``, IR report
     - 20:07
     - RTL and netlist PASS; VDD 2.47%, VSS 2.41%
   * - B0 rounds, count, proof
     - 20:07 to 20:11
     - each round ran once (``build/b0/rounds.log``: round 1 at 20:07:48,
       round 2 at 20:08:41); eco-count PASS; both rounds EQUIVALENT to A0
   * - B0 whole sign-off
     - 20:11 to 21:47 (96 min)
     - SIGNOFF PASS, 28 checks
   * - ``make b0-measure``, IR report, ``make views-check``
     - 21:47 to 22:25
     - every item PASS (figures below)

Figures beside the README
-------------------------

The README's figures before this release are those of commit a46d558.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (a46d558)
     - This run
   * - A0 setup slack, sign-off (1041.6 ps)
     - +69.1 ps
     - +69.1 ps (0.069097 ns)
   * - A0 hold slack, sign-off
     - +12.6 ps
     - +12.6 ps (0.01263 ns)
   * - A0 power, sign-off
     - 85.8 mW
     - 85.778 mW
   * - Die, core, standard-cell area
     - 77,942 um2; core 313.25 x 241.11 um
     - 77,942 / 75,529 / 14,448 um2
   * - Cells after synthesis
     - 63,711
     - 63,711
   * - Bench: pair interval, latency excess, spread bin
     - 4.343; -1; 4.616 after 16 pairs
     - 4.343; -1; 4.616 after 16 pairs
   * - Mutants (all modules, control logic)
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20 (the bench cases of 43cc6ba)
   * - Sign-off rtl: compare points left to random cycles
     - not stated (the README called the netlist proved)
     - A0: 105 of 50,982 (a run of a46d558 noted 16,221); B0: 16,221 of
       50,982 (the run of a46d558 noted 105)
   * - A0 measure: setup at SS, at 1000 ps; hold at FF
     - +61.7 ps; +20.1 ps with 243 endpoints under 42 ps; +17.3 ps
     - +61.7 ps; +20.1 ps with 243 endpoints under 42 ps; +17.3 ps
   * - A0 insertion / skew at SS, TT, FF
     - 324.3 / 50.6, 244.4 / 42.0, 199.4 / 39.8 ps
     - 324.3 / 50.6, 244.4 / 42.0, 199.4 / 39.8 ps
   * - A0 utilization routed, placed; aspect
     - 48.8%, 46.2%; 1.299
     - 48.8%, 46.2%; 1.299
   * - A0 SLVT
     - 0 of 96,459
     - 0 of 96,459 (LVT 35,182, RVT 61,277)
   * - Scan chains
     - 16 chains of 1,013 or 1,014 flops
     - 16 chains of 1,013 or 1,014 flops, shift test PASS
   * - Reset simulation (RTL, netlist)
     - pass, 38 checks
     - pass, 38 checks of 41 cycles, on both
   * - IR drop A0 (VDD, VSS)
     - 2.47%, 2.41%
     - 2.47% (17.3 mV), 2.41% (16.9 mV)
   * - B0 rounds: round 1, round 2
     - 51 resized; 2,000 swapped to SLVT
     - 51 resized (setup 28.6 ps before, 24.2 ps after on the round's
       extraction); 2,000 swapped to SLVT (31.8 ps after)
   * - B0 changed logic instances
     - 2,033 of 96,459 (2.11%)
     - 2,033 of 96,459 (2.11%); 3,419 of 284,011 with taps and fill
   * - B0 rounds equal to A0
     - rounds 1 and 2 EQUIVALENT
     - rounds 1 and 2 EQUIVALENT
   * - B0 setup, hold, power (sign-off at 1000 ps)
     - +41.1 ps, +13.5 ps, 87.3 mW (power from a run of power and ir only)
     - +41.1 ps (0.041073 ns), +13.5 ps (0.013456 ns), 87.345 mW, in the
       whole run
   * - B0 IR drop (VDD, VSS)
     - 2.55%, 2.49%
     - 2.55% (17.8 mV), 2.49% (17.4 mV)
   * - B0 measure: setup at SS, hold at FF; SLVT
     - +32.4 ps, +17.3 ps; 2,000 (2.1%)
     - +32.4 ps (3 endpoints under 42 ps), +17.3 ps; 2,000 (2.1%); A0 under
       B0's constraints +21.4 ps
   * - B0 insertion / skew at SS, TT, FF
     - A0's
     - 324.3 / 50.6, 244.4 / 42.0, 199.4 / 39.8 ps (A0's)
   * - Views of both revisions read back
     - 26 items
     - 26 items (13 for each revision, the GDS of each among them)

Differences, explained
----------------------

* Mutants: 28 of 30 and 18 of 20 against 27 and 17. Commit 43cc6ba added the
  bench cases ``egress_order`` (control draw 109) and ``urgent_order``
  (draw 16). The four survivors left (draws 1, 17, 91, 107) have the argument
  why no input tells them from the design in ``doc/design_review.rst``, rows
  MUT-1, MUT-17, MUT-91 and MUT-107.
* Sign-off ``rtl``: the note gives how many compare points it could not prove
  and left to random cycles: this run left 105 of A0's 50,982 and 16,221 of
  B0's, where the run of a46d558 left 16,221 of A0's and 105 of B0's. The
  layouts are the same, so the set the check decides differs from run to run;
  the project sets no such figure. The project's own proofs (eqcheck) decide
  every point: the routed A0 netlist against the RTL (``make equiv-routed``,
  EQUIVALENT) and each B0 round against A0 (``make eco-equiv``, EQUIVALENT).
* ECO rounds: a fresh-clone run of ``make signoff`` at a46d558 seemed to run
  the rounds twice, once under ``make b0`` and again under ``make eco-count
  eco-equiv``. That run's folder is gone, so the cause was looked for here.
  ``make b0`` ends by printing the rounds' reports again, without a label,
  right before the next call's output (``--no-print-directory`` leaves no
  line between the calls), so the round figures appear twice in the output
  of one run. A copy of the repository at a46d558 (with the routed proof of
  3127301 added) and every tool replaced by a stub that writes the expected
  files ran each round once under ``make signoff``; in the working checkout,
  ``make b0`` followed by ``make eco-count`` ran no round again. No cause of a
  second real run was found. The B0 rules did compare file dates, though, so
  a new checkout or a touched round script ran the rounds again. Commit
  227bbf8 gives each B0 stage a hash of its inputs' content and settings, as
  the A0 stages have (with ``eco/round1.tcl``, ``eco/common.tcl`` and the B0
  constraints touched, ``make b0`` then ran nothing), writes a line to
  ``rounds.log`` each time a round runs, and labels the reports that
  ``make b0`` prints again. In this run ``rounds.log`` holds one line for each
  round.
* Setup, hold, power, areas, clock, scan, reset and IR figures of A0 are the
  README's to the last digit: the flow rebuilt the same layout.
