C0 layout 4: the entry move's store reservation, and the SLVT share
===================================================================

The first C0 layouts of the RTL of commit b744f76, each ``make c0-views`` in ``build/c0`` (7 threads), on
2026-12-23.

Layout 4a, ``flow/c0.mk`` as in release 1.2
-------------------------------------------

The global route ended without overflow at C0's density of 0.55 with one site of padding. ``make c0-measure``
failed one item: SLVT 22,997 of 84,909 cells, 27.1%, over the specification's 25% (release 1.2's layout 3: 23.2%).
Setup at SS +45.7 ps and hold at FF +11.7 ps at 909 ps; insertion delay 337.7 ps and skew 75.9 ps at SS. The
equivalence of the routed netlist passed (``make c0-equiv-routed``); its other checks were stopped.

Layout 4b, with power recovery (not kept)
-----------------------------------------

``repair_timing -recover_power 50`` after the global route's repairs (``flow/vt_recover.tcl`` in its first form):
the flow's own ``RECOVER_POWER`` stops on ``report_power`` with two corners loaded (STA-0103), and the command run
directly changed no cell: the share stayed 27.08%, and the flow stopped on it before detailed routing.

Layout 4c, SLVT cells with slack to spare swapped back to LVT
-------------------------------------------------------------

``flow/vt_recover.tcl`` as committed with ``flow/c0.mk``'s settings (target 23%, at least 60 ps of setup slack on
every output, at most 1,000 cells a pass, then a setup repair to the flow's 20 ps margin), on the global route's
parasitics::

  TME: SLVT share before recovery 27.08% (22994 of 84907 cells), target 23%
  TME: SLVT pass 1: 19588 candidates, 1000 swapped to LVT, share 25.90%, setup WNS 21.4 ps
  TME: SLVT pass 2: 18580 candidates, 1000 swapped to LVT, share 24.73%, setup WNS 21.4 ps
  TME: SLVT pass 3: 17576 candidates, 1000 swapped to LVT, share 23.55%, setup WNS 21.4 ps
  TME: SLVT pass 4: 16569 candidates, 466 swapped to LVT, share 23.00%, setup WNS 20.2 ps
  TME: SLVT share after recovery 23.00% (19528 of 84907 cells), setup WNS 20.2 ps
  TME: global route overflow 0 tracks after the route of the repaired netlist

19,588 of the 22,994 SLVT cells had 60 ps of setup slack or more at every output on these parasitics.
