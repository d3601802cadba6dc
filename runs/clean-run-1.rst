make signoff from a fresh clone of f173b98
==========================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f173b98 with an empty build folder (8 threads for
the A0 and B0 chain, 7 for C0), 11:48 to 16:41 UTC on 2026-12-22, beside two bench jobs of at most 2 and 3 threads
and CI. Make exited 2. Sign-off's lock check is not applicable in a clone without the locked copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Exit
   * - a0-build
     - 11:48:11 to 11:56:19
     - 0
   * - a0-signoff
     - 11:56:19 to 13:13:05
     - 0
   * - b0 (rounds, eco-count, eco-equiv, sign-off, b0-measure, IR)
     - 13:13:05 to 13:39:26
     - 1
   * - a0-checks, beside b0
     - 13:13:05 to 13:51:33
     - 1
   * - views-check
     - 13:51:33 to 13:55:23
     - 0
   * - c0-build
     - 13:55:23 to 14:04:07
     - 0
   * - c0-signoff
     - 14:04:07 to 15:49:22
     - 0
   * - c0-checks
     - 15:49:22 to 16:38:40
     - 0
   * - c0-views-check
     - 16:38:40 to 16:41:17
     - 0

Results
-------

::

  SIGNOFF PASS tme_a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tme_c0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A0's sign-off figures equal those of ``runs/mend-2.rst`` (wire 1.2226e+06 um, 86.107 mW, setup +39.2 ps, hold
+15.7 ps), and so do C0's (wire 1.2438e+06 um, 91.385 mW, setup +33.8 ps at 909 ps, hold +11.6 ps). A0's checks:
``equiv-routed`` EQUIVALENT, ``scan-test`` 16 chains pass, ``reset-sim`` passes on the RTL and the netlist, IR VDD
17.2 mV (2.46%) and VSS 16.8 mV (2.40%), and ``measure`` fails its item at 1000 ps as listed in ``signoff/pending``
(setup -10.5 ps, 670 endpoints under 42 ps), which is why a0-checks exits 1. C0's checks and views pass (16 chains,
IR 19.1 / 18.7 mV, 2.73 / 2.67%, 13 views read back).

B0 is not signed off by this run. Its rounds ran and gave the edits of ``runs/mend-2.rst`` (round 1: 15 cells
resized, setup -1.5 ps before and -7.2 ps after; round 2: 2,000 SLVT swaps, +30.0 ps), and ``b0-measure`` passed (setup
+30.5 ps at 1000 ps at SS, insertion delay 343.4 ps). ``eco-count``, ``eco-equiv`` and B0's sign-off stopped at once,
without a line of their own output, while A0's checks ran beside them: both makes checked A0's stage hashes and the RTL
list at the same moment through one temporary file name (``mv: cannot stat 'build/flow/rtl_files.txt.new'``), and the
IR report then found no solver log. A0's databases were not touched (their dates are those of the build).

The mend is commit e2d270a: each make writes the hash through a temporary file of its own. Thirty makes of
``rtl-list`` started at once gave 24 errors before it and none after; thirty of the synthesis hash gave 19 errors
before and none after. ``make signoff`` has not been run again with it.

Not run
-------

B0's sign-off, ``eco-count`` and ``eco-equiv`` in this clone; the bench of commit 2fcc66a (cancel cases of test
``stall_latency``), which came after f173b98, ran in CI and ``--only lock,design,bench`` runs, not in this run's
sign-offs.

CI of the mend
--------------

``HOME= ./.ci/run`` in a fresh clone of commit e2d270a, 16:41:10 to 17:02:07 UTC: 12 passed, 0 failed (1,257 s). Its
mutants check passed with survivors 2, 17, 90, 91 and 105, as in CI of commit 4c9fba4 (``runs/mend-2.rst``).
