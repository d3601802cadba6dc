Runs
====

Each row is a run that decided something; its record is in the file named in
the last column. Slack and hold are the worst at SS and FF from the project's
measurements on extracted parasitics (``make measure``) unless the stage is
placement, where they are the placed estimate at SS with ideal clocks. The
overflow is the global router's, in tracks, after its repair passes; the
routing count is the sign-off routing check's. Area is standard cells only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Routing markers
     - Area (um2)
     - Record
   * - place 1
     - 5880b60, ``N_SEARCH`` 4
     - placement
     - 72.2
     - 0
     - -
     - -
     - -
     - 12,624.5
     - a0-place-1.rst
   * - route 1
     - 795ebda
     - GDS, sign-off stopped at 38 min
     - 65.9
     - 0
     - 5.0
     - 728 (283 after repair)
     - 0
     - 13,475.2
     - a0-route-1.rst
   * - route 2
     - 00e5e24
     - GDS, sign-off stopped during the timing audit
     - 68.7
     - 0
     - 7.2
     - 780 (92 after repair)
     - 0
     - 13,397.7
     - a0-route-2.rst
   * - trunk
     - 00e5e24, ``TME_CLOCK_TREE=trunk``
     - clock tree (after-tree figures)
     - 35.9
     - -
     - -33.4
     - -
     - -
     - -
     - a0-route-2.rst
   * - grid 1
     - not committed (reverted)
     - GDS, power and ir only
     - -
     - -
     - -
     - 735 (141 after repair)
     - 0
     - -
     - a0-grid-1.rst
   * - route 3
     - d4ac59d
     - GDS, whole sign-off
     - 73.6
     - 0
     - 7.3
     - 525
     - 0
     - 13,567.8
     - a0-route-3.rst

   * - route 4
     - e90113f RTL, flow of 29be60f
     - GDS, sign-off checks of the layout
     - 71.3 (sign-off)
     - 0
     - 0.2 (sign-off)
     - 476 (stopped; went on by hand)
     - 0
     - -
     - a0-route-4.rst
   * - grt 1 to 6
     - on route 4's placement
     - global route
     - -
     - -
     - -
     - 1,383 to 0
     - -
     - -
     - a0-route-4.rst
   * - route 5
     - 230c320
     - GDS, slack and electrical
     - 66.3
     - 0
     - 5.0
     - 0
     - 0
     - -
     - a0-route-5-9.rst
   * - route 6
     - 82ff041 (entry move)
     - GDS, 9 grid markers
     - 65.9
     - 0
     - 11.3
     - 0 (1 at 20% on M2)
     - 9
     - -
     - a0-route-5-9.rst
   * - route 7
     - f355f45
     - GDS, sign-off stopped after 59 min
     - -
     - 0
     - -
     - 0
     - 0
     - -
     - a0-route-5-9.rst
   * - route 8
     - 2adfa3f, 6 threads
     - GDS, measure
     - 61.7
     - 0
     - 17.3
     - 0
     - 0
     - -
     - a0-route-5-9.rst
   * - route 9
     - 2adfa3f, 8 threads
     - GDS, whole sign-off twice (PASS at f802482)
     - 61.7
     - 0
     - 17.3
     - 0
     - 0
     - 14,448
     - a0-signoff-1.rst, a0-signoff-2.rst
   * - B0 eco 1
     - 8d346b2, on route 3
     - B0 GDS, sign-off sdc and frozen only
     - 60.1 at 1000 ps
     - 0
     - 2.8
     - -
     - 0
     - -
     - b0-eco-1.rst
   * - B0 eco 2
     - b986e5c, on route 9
     - B0 GDS, whole sign-off
     - 32.4 at 1000 ps
     - 0
     - 17.3
     - -
     - 0
     - 14,450
     - b0-eco-2.rst
   * - release 1.0, A0
     - 43cc6ba, fresh clone, 8 threads
     - GDS, whole sign-off PASS
     - 61.7
     - 0
     - 17.3
     - 0
     - 0
     - 14,448
     - release-1.0.rst
   * - release 1.0, B0
     - 43cc6ba, fresh clone, on the A0 of the same run
     - B0 GDS, whole sign-off PASS
     - 32.4 at 1000 ps
     - 0
     - 17.3
     - -
     - 0
     - 14,450
     - release-1.0.rst

   * - recovery A0
     - 3957057, working checkout, 8 threads
     - GDS, whole sign-off: every check but record passes (record holds release 1.0's cell area)
     - 60.8
     - 0
     - 14.3
     - 0
     - 0
     - 13,144
     - recovery-1.rst
   * - recovery B0
     - 3957057, on the A0 above
     - B0 GDS, whole sign-off failed only frozen, on release 1.0's list of moved cells (rewritten since)
     - 47.2 at 1000 ps
     - 0
     - 14.3
     - -
     - 0
     - 13,147
     - recovery-1.rst
   * - release 1.1, A0
     - 322e6da, fresh clone, 8 threads
     - GDS, whole sign-off PASS (the layout of recovery A0, byte for byte)
     - 60.8
     - 0
     - 14.3
     - 0
     - 0
     - 13,144
     - release-1.1.rst
   * - release 1.1, B0
     - 322e6da, fresh clone, on the A0 of the same run
     - B0 GDS, whole sign-off PASS
     - 47.2 at 1000 ps
     - 0
     - 14.3
     - -
     - 0
     - 13,147
     - release-1.1.rst
   * - C0 trial
     - 78d3618, A0's settings at 909 ps
     - global route stage (its repair done)
     - -2.5 (-36.5 after the tree)
     - -
     - 11.0 after the tree
     - 2 (M2 1, M4 1)
     - -
     - 13,553
     - c0-trial.rst
   * - C0 layout 1
     - 78d3618 (attempt 3a)
     - GDS, whole sign-off: all passed but record (no C0 row yet); the
       second run with ``--record``: SIGNOFF PASS
     - 45.9
     - 0
     - 11.6
     - 0
     - 0
     - 12,989
     - c0-signoff-1.rst
   * - C0 layout 2
     - 2a3086d (C0's hold margins)
     - GDS, whole sign-off stopped after electrical failed (4 clock-gate
       test-enable pins over the slew limit at SS); not kept
     - 39.3
     - 0
     - 13.7
     - 0
     - 0
     - 12,990
     - c0-signoff-1.rst
   * - mend A0, first
     - cb7d7cc (mended RTL, padding, outline from utilization)
     - GDS, whole sign-off: SIGNOFF PASS; not kept (core 314.064 x
       241.650 um, not the released outline)
     - 50.2
     - 0
     - 16.6
     - 0 (1 without padding)
     - 0
     - 13,203
     - mend-1.rst
   * - mend A0
     - ca2b851 (released outline fixed)
     - GDS, whole sign-off: SIGNOFF PASS
     - 31.1
     - 0
     - 15.7
     - 0
     - 0
     - 13,135
     - mend-1.rst
   * - mend B0
     - ca2b851, rounds 1 and 2 on mend A0
     - GDS, whole sign-off: SIGNOFF PASS (29 checks)
     - 30.5 at 1000 ps
     - 0
     - 15.7
     - -
     - 0
     - 13,135
     - mend-1.rst
   * - mend C0, layout 1
     - ca2b851 (``flow/c0.mk`` of release 1.1's tree)
     - GDS, whole sign-off: SIGNOFF FAIL, electrical only (49 pins over the
       slew limit at SS)
     - 34.1
     - 0
     - 11.9
     - 0
     - 0
     - 13,245
     - mend-1.rst
   * - mend C0, layout 2
     - e33c41b (slew margin 35%)
     - GDS, whole sign-off stopped after electrical failed (29 pins);
       insertion delay 358.0 ps at SS, over 350
     - 45.8
     - 0
     - 12.0
     - 0
     - 0
     - 13,096
     - mend-1.rst
   * - mend C0, layout 3
     - af91fe8 (scan enable repair)
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - 34.6
     - 0
     - 12.0
     - 0
     - 0
     - 13,246
     - mend-2.rst
   * - route 10a (A0, density 0.60)
     - b744f76 (store reservation)
     - global route: 2 tracks over, stopped
     - -
     - -
     - -
     - 2
     - -
     - -
     - a0-route-10.rst
   * - move A0 (density 0.58)
     - 5a013c9
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - 57.6
     - 0
     - 14.5
     - 0
     - 0
     - 13,184
     - move-signoff-1.rst
   * - move B0 (rounds 1 and 2)
     - ed40e40
     - whole sign-off: SIGNOFF PASS (29 checks)
     - 41.5 (1000 ps)
     - 0
     - 14.5
     - -
     - 0
     - 13,185
     - move-signoff-1.rst
   * - move C0, layout 4a
     - b744f76
     - GDS; ``make c0-measure`` failed the SLVT share (27.1%)
     - 45.7
     - 0
     - 11.7
     - 0
     - -
     - 13,436
     - c0-route-4.rst
   * - move C0, layout 4c
     - 9c178ac (SLVT swap back)
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - 25.8
     - 0
     - 11.7
     - 0
     - 0
     - 13,436
     - c0-route-4.rst, move-signoff-1.rst

The fresh-clone ``make signoff`` of commit f173b98 (A0 and C0 signed off; B0's steps after its rounds stopped
when two makes wrote one temporary file) is in ``clean-run-1.rst``. The sign-off of all three revisions from fresh
clones of commit b916009 (SIGNOFF PASS for A0, B0 and C0, the figures of ``mend-2.rst``; release 1.2) is in
``clean-run-2.rst``, with excerpts ``clean-run-2-a0-excerpt.txt``, ``clean-run-2-b0-excerpt.txt`` and
``clean-run-2-c0-excerpt.txt``.

A probe of the entry move's settling under traffic (review row SET-1) is in ``settle-probe-1.rst``. The bench test
``move_traffic`` and the probes of the entry move with its store reservation (review rows MOVE-1, MOVE-2, SET-1) are
in ``move-traffic-1.rst``; the layouts of that RTL are in ``a0-route-10.rst`` (A0's global placement density),
``c0-route-4.rst`` (C0's SLVT share) and ``move-signoff-1.rst`` (the three layouts, their sign-offs and checks, with
excerpts ``move-signoff-1-a0-excerpt.txt``, ``move-signoff-1-b0-excerpt.txt`` and ``move-signoff-1-c0-excerpt.txt``), and the layout breakdown in ``breakdown-move-1.txt``.

Bench runs that decided something are in ``bench-r2-2.rst`` and
``bench-r2-3.rst``; the mend of the header admission, its bench cases before and after, and the three layouts
of the mended RTL with their sign-offs are in ``mend-1.rst``; C0's third layout, with the repair of the scan enable
network's slew, its sign-off and the sign-offs of A0 and B0 again with the bench test ``move_context`` (the same
layouts and figures) are in ``mend-2.rst``. Layout breakdowns by class are ``breakdown-1.0.txt``,
``breakdown-1.1.txt`` and ``breakdown-mend-1.txt``
(``make breakdown``), ``breakdown-c0-mend-1.txt`` and ``breakdown-c0-mend-2.txt`` (``make c0-breakdown``), hold margin comparisons ``hold-margin-1.0.txt`` and
``hold-margin-1.1.txt`` (``make hold-margin``), the repair buffers of release
1.0 ``repair-buffers-1.0.txt``; the records of the area recovery's trials are
``a0-scan-order-1.rst``, ``a0-sram-clock-1.rst`` and
``repair-placement-1.rst``; C0's trial and placement attempts are in
``c0-trial.rst`` (placed picture ``c0-trial-placed.png``), its layouts and
checks in ``c0-signoff-1.rst``, its hold margin comparison in
``hold-margin-c0-1.txt``. The cell count by unit is in ``doc/cell_count.rst``
(``make cell-count``). Pictures:
``placed.png`` (placement of run recovery A0), ``layout.png`` and
``layout-small.png`` (routed A0 of the entry move's store reservation, ``move-signoff-1.rst``; ``make picture
PICTURE_DEF=build/flow/final.def`` with ``PICTURE_RESOLUTION`` 0.4275 and 0.95),
``c0-layout.png`` (routed C0 layout 4c, ``move-signoff-1.rst``; ``make c0-picture PICTURE_DEF=build/c0/final.def``) and ``congestion.png`` (the RUDY
estimate of routing congestion over the routed layout of recovery A0, which
release 1.1's A0 layout is byte for byte). Sign-off excerpts are in ``mend-2-c0-excerpt.txt`` (C0's layout 3), ``mend-2-a0-excerpt.txt`` and
``mend-2-b0-excerpt.txt`` (A0 and B0 with test ``move_context``),
``mend-1-a0-excerpt.txt``, ``mend-1-b0-excerpt.txt`` and ``mend-1-c0-fail-excerpt.txt`` (the mended RTL),
``release-1.1-a0-excerpt.txt`` and ``release-1.1-b0-excerpt.txt`` (release
1.1),
``recovery-1-a0-excerpt.txt`` and ``recovery-1-b0-excerpt.txt`` (run recovery),
``release-1.0-a0-excerpt.txt`` and ``release-1.0-b0-excerpt.txt`` (release
1.0), ``c0-layout1-excerpt.txt`` and ``c0-layout2-excerpt.txt`` (C0's two
whole runs), ``signoff-excerpt.txt``, ``signoff-b0-excerpt.txt`` and
``early-excerpt.txt`` (earlier runs), and the recorded figures in
``signoff.csv``.
