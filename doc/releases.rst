Releases
========

Each release is named by its commit. The table is written in the commit that
follows the release's own, since a commit cannot name itself; a tag of the
same name (``v1.0``) stands in the repository where the release was made and
is not needed to find it.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 25 25

   * - Release
     - Commit
     - Runs its figures come from
     - Closes
     - Leaves open
   * - 1.2
     - 340b43c (``340b43ceb095624b76bc733159a803383c416364``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of b916009
       with an empty build folder for A0 and B0, and C0's chain as the same
       steps in a second fresh clone (``runs/clean-run-2.rst``, excerpts
       ``runs/clean-run-2-a0-excerpt.txt``, ``-b0-`` and ``-c0-``, rows in
       ``runs/signoff.csv`` unchanged); CI (``.ci/run``) in a fresh clone of
       a023877: 12 passed, 0 failed. b916009 is the last commit that changes
       the design, bench or flow; a023877 changes documents and 340b43c adds
       the records of that run.
     - The mended header admission (ADM-1, ADM-2) in all three revisions,
       each signed off (SIGNOFF PASS for ``tme_a0``, ``tme_b0`` and
       ``tme_c0``); C0 at 909 ps (setup +33.8 ps, hold +11.6 ps, 91.38 mW);
       B0 at 1000 ps (+41.8 ps, 2,007 changed logic instances, 2.49%); the
       scan enable repair of C0 (CR-6); test ``move_context`` (MUT-94's
       draw).
     - The README's open items at 340b43c: A0's slack at 1000 ps
       (``signoff/pending``), a list held at three rows missing the rate
       (SET-1), ``make signoff`` not run as one command to its end, the scan
       enable repair only in C0, A0 and B0 power 0.3 mW over release 1.0,
       MUT-94's PRQ context 2 not proved, C0's own hold margins not applied,
       repair buffers not cut, and those of release 1.1.
   * - 1.1
     - 66adf01 (``66adf010b99b2119c981d95657dbc1df743f3205``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 322e6da
       with an empty build folder (``runs/release-1.1.rst``, excerpts
       ``runs/release-1.1-a0-excerpt.txt`` and
       ``runs/release-1.1-b0-excerpt.txt``, rows in ``runs/signoff.csv``,
       ``runs/breakdown-1.1.txt``); CI (``.ci/run``) in a fresh clone of
       322e6da: 12 passed, 0 failed. 322e6da is the last commit that changes
       the flow or its configuration; 66adf01 adds the records of that run.
     - Area recovery of both revisions, each signed off again (SIGNOFF PASS
       for ``tme_a0`` and ``tme_b0``): hold-repair cells 3,390 and 207.2 um2
       (18,712 and 1,505.7 um2 in 1.0), standard-cell area 13,144.2 um2
       (-9.0%), power 85.6 and 87.2 mW (85.8 and 87.3), every target of
       release 1.0 still met; drc seeds 1 to 4 pass on the same layout.
     - The README's open items at 66adf01: repair buffers not cut (AR-8),
       the global route spot of partial flows (AR-9), B0's list of moved
       cells written by ``make b0-frozen`` and committed by hand before a
       release run (AR-10), B0's round 1 gains little, global route
       reserves, bump sites as an integration assumption, the designed clock
       trunk not used, the bench's latency bound a figure, sign-off rtl's
       points left to random cycles, drc on a sample of windows (486 of 800
       never drawn).
   * - 1.0
     - 1e9c860 (``1e9c8606ac3ead563e25f3f2e0e85a15470f0a4b``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 43cc6ba
       with an empty build folder (``runs/release-1.0.rst``, excerpts
       ``runs/release-1.0-a0-excerpt.txt`` and
       ``runs/release-1.0-b0-excerpt.txt``, rows in ``runs/signoff.csv``);
       CI (``.ci/run``) in a fresh clone of 43cc6ba: 12 passed, 0 failed.
       43cc6ba is the last commit that changes the design, bench or flow;
       1e9c860 adds the records of that run.
     - A0 at 1041.6 ps and B0 at 1000 ps signed off (SIGNOFF PASS for
       ``tme_a0`` and ``tme_b0``); both revisions rebuild from the RTL with
       one command; the routed A0 netlist proved equal to the RTL and each B0
       round to A0; mutants 28 of 30 and 18 of 20, the four survivors argued
       in ``doc/design_review.rst``.
     - The README's open items at 1e9c860: B0's round 1 gains little, global
       route reserves, bump sites as an integration assumption, the designed
       clock trunk not used, the bench's latency bound a figure and not a
       failing check, sign-off rtl's points left to random cycles, drc on a
       sample of windows.
   * - none
     - a46d558
     - ``runs/a0-signoff-2.rst`` (A0), ``runs/b0-eco-2.rst`` (B0)
     - Tagged ``v1.0`` where it was made, but not a release: A0 was signed
       off, B0's whole sign-off had failed power and ir on its
       configuration's workload period and was not repeated.
     - Release 1.0 above completes it.
