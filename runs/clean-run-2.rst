Sign-off of all three revisions from fresh clones of b916009
============================================================

What was run
------------

Commit b916009 (the Makefile of e2d270a, which gives each make its own temporary stage-hash file), with empty build
folders, on 2026-12-22:

* clone 1: ``make signoff SIGNOFF_FLAGS=--record``, started 18:50:54 UTC. Its A0 and B0 chain (8 threads) ran to the
  end. Its C0 chain was then stopped at its start (23:31:37, four seconds into C0's synthesis), since C0 ran in clone 2.
* clone 2: ``make c0-views`` (C0's build, 7 threads) from 21:26 UTC, beside B0's steps in clone 1; once B0's whole
  sign-off had ended (22:56:16), the steps of ``signoff-c0-chain`` run by a script of the same commands:
  ``make signoff-c0 SIGNOFF_FLAGS=--record``, with ``c0-equiv-routed``, ``c0-measure``, ``c0-scan-test`` and
  ``c0-reset-sim`` beside it (as the chain runs A0's checks beside B0), then ``scripts/ir_report.py
  build/signoff-c0`` and ``make views-check-c0``. C0 was moved to clone 2 so that it started during B0's steps, which shortened the run;
  ``make signoff`` runs the same steps one after the other.

One whole sign-off ran at a time. Beside the first hour of A0's sign-off ran CI of commit a023877 (documents only
over b916009) and the bench probes of ``settle-probe-1.rst`` (2 threads). Sign-off's lock check is not applicable in a
clone without the locked copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Exit
   * - a0-build (clone 1)
     - 18:50:54 to 18:59:36
     - 0
   * - a0-signoff
     - 18:59:36 to 20:44:47
     - 0
   * - a0-checks, beside b0
     - 20:44:47 to 21:27:33
     - 1 (``measure``'s listed item)
   * - b0 (rounds, eco-count, eco-equiv, sign-off, b0-measure, scan, reset, IR)
     - 20:44:47 to 23:27:38
     - 0
   * - views-check (A0 and B0)
     - 23:27:38 to 23:31:37
     - 0
   * - c0-build (clone 2)
     - 21:26 to 21:51
     - 0
   * - c0-signoff
     - 22:56:20 to 00:56:58
     - 0
   * - c0-equiv-routed, c0-measure, c0-scan-test, c0-reset-sim, beside c0-signoff
     - 22:56:20 to 23:39:49
     - 0
   * - c0 IR report and c0-views-check
     - 00:56:58 to 00:58:59
     - 0

Results
-------

::

  SIGNOFF PASS tme_a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tme_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tme_c0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A0's and B0's figures equal those of ``runs/mend-2.rst`` and ``clean-run-1.rst``, and ``--record`` wrote
``runs/signoff.csv`` with no change: A0 wire 1.2226e+06 um, 86.107 mW, setup +39.2 ps, hold +15.7 ps; B0 87.680 mW,
setup +41.8 ps at 1000 ps, hold +15.7 ps, ``frozen`` 12 of 12 on the committed list. Bench figures: pairs 4.338
cycles, spread bin 4.616 cycles after settling in 16 pairs, header latency excess -1. Mutants 28 of 30 and 17 of 20
for both, survivors 2, 17, 90, 91 and 105 (105, review row MUT-107's change, counted a survivor as in CI of commit
4c9fba4, ``runs/mend-2.rst``).

A0's checks: ``equiv-routed`` EQUIVALENT; ``scan-test`` 16 chains pass; ``reset-sim`` passes on the RTL and the
netlist; IR VDD 17.2 mV (2.46%) and VSS 16.8 mV (2.40%); ``measure`` fails its item at 1000 ps as listed in
``signoff/pending`` (setup -10.5 ps, 670 endpoints under 42 ps), which is why a0-checks exits 1.

B0: round 1 resized 15 cells and touched 33 nets, round 2 swapped 2,000 cells to SLVT; ``eco-count`` 2,007 of 80,642
logic instances (2.49%, limit 3,226; 13 resized and 1,994 swapped); ``eco-equiv`` EQUIVALENT for both rounds;
``b0-measure`` setup +30.5 ps at SS and hold +15.7 ps at FF at 1000 ps, insertion delay 343.4 ps and skew 64.1 ps at
SS, A0 under B0's constraints -9.2 ps; IR VDD 17.8 mV (2.54%) and VSS 17.3 mV (2.48%). Views of A0 and B0: 26 read
back.

C0's figures equal those of ``runs/mend-2.rst`` and ``clean-run-1.rst``, and ``runs/signoff.csv`` did not change:
wire 1.2438e+06 um, 91.385 mW, setup +33.8 ps at 909 ps, hold +11.6 ps; mutants as A0's. C0's checks:
``c0-equiv-routed`` EQUIVALENT; ``c0-measure`` passes (84,277 cells, 13,246.0 um2, SLVT 23.2%, setup +34.6 ps at SS
at 909 ps, insertion delay 345.1 ps and skew 61.7 ps at SS); ``c0-scan-test`` 16 chains pass; ``c0-reset-sim``
passes on the RTL and the netlist; IR VDD 19.1 mV (2.73%) and VSS 18.7 mV (2.67%); 13 views read back.

So every project check of the three revisions passes on this commit but A0's ``measure`` item at 1000 ps, which
``signoff/pending`` lists. Excerpts: ``clean-run-2-a0-excerpt.txt``, ``clean-run-2-b0-excerpt.txt`` and
``clean-run-2-c0-excerpt.txt``.

Not run
-------

``make signoff`` as one command to its end: its C0 chain was stopped and run as the same steps in the second clone,
with C0's checks beside its sign-off in place of after it. ``make hold-margin``, ``make breakdown`` and drc draws
other than the default were not run.

CI
--

``HOME= ./.ci/run`` in a fresh clone of commit a023877 (documents over b916009), 20:15:11 to 20:35:47 UTC: 12
passed, 0 failed (1,236 s).
