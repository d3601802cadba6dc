Routes 5 to 9: global route reserves, the entry move, grid repairs, port buffers
================================================================================

Each run is ``make final`` in its own build folder at the commit named, with the
thread count named (``NUM_CORES``). Each measure figure below was measured on
the build folder of its own route. Routes 8 (6 threads) and 9 (8 threads)
gave the same figures to the last digit because they are the same layout: at
the same flow inputs, ``make final`` in two empty build folders, one at 8
threads (``build/flow``, commit a46d558) and one at 6 (``make final
BUILD=build/a0-6t NUM_CORES=6``, commit 227bbf8, which changed no flow input),
wrote byte-identical ``final.def`` and ``6_final.spef`` files (``cmp``); their
GDS files differ only in the date in the header. This record once said that
results differ between thread counts: no run showed that.
"measure" is ``make measure`` (OpenROAD on the flow's extraction).

Route 5 (build ``a0-5``, commit 230c320, RTL without the entry move, 6 threads)
---------------------------------------------------------------------------------

The first run with the per-layer global route reserves and the overflow check.

* Global route: overflow 0; detailed routing 0 violations.
* measure: setup +66.3 ps at SS (1041.6 ps), +24.7 ps at 1000 ps with 163
  endpoints under 42 ps; hold +5.0 ps at FF; insertion 360.9 ps and skew
  87.7 ps at SS (FAIL): the SRAM clock pins arrived from 290.6 to 360.9 ps,
  the latest at u_prq_bank2, whose clock buffer stood beside the SRAM pin and
  left a wire of up to 70 um on the tree's net.
* ``signoff --only slack,electrical,routing,ir``: electrical and routing pass;
  slack fails hold at FF by 0.23 ps on ``cmd_comm[15]`` into its input
  register.
* Changes that followed (commit bde5d07): the SRAM clock buffer is placed
  beside its leaf, so that it drives the long wire; hold margin 25 ps.

Route 6 (build ``a0-6``, commit 82ff041 and bde5d07, with the entry move, 8 threads)
-------------------------------------------------------------------------------------

* Synthesis: 63,720 cells (61,785 before the move with the same tool).
* Global route: one M2 track over at a reserve of 20% (x = 239.4 um, an M9
  strap column); the check stopped the flow. With 15% (commit 66d5f43): 0.
* Detailed routing ended with 9 violations, all in the grid: two M8 shorts
  between SRAM straps that run on beside the matched-probe table and rail
  straps of the other net, and seven M9 spacing markers where an M9 strap
  ended short of M8 to M9 vias beyond its end. The die grew to 317.57 x
  245.43 um with the move, which shifted the grid against the SRAMs.
* measure: setup +65.9 ps at SS, +24.3 ps at 1000 ps with 36 endpoints under
  42 ps; hold +11.3 ps at FF; insertion and skew 330.9 / 43.7 ps at SS,
  253.4 / 40.9 at TT, 209.7 / 38.5 at FF.

Route 7 (build ``a0-7``, commits f355f45, 8 threads)
----------------------------------------------------

* Grid repairs of commit f355f45 (rail straps give way to SRAM straps within
  the M8 spacing; M9 straps lengthened over the vias beyond their ends, in a
  chain): 0 detailed routing violations; global route overflow 0.
* Whole sign-off run started on it and stopped after 59 minutes: at 53
  minutes a make target of B0 that depends on the A0 layout had rebuilt the
  build folder under it from placement, after the commit below. Until then: lock, structure, design, placement,
  grid, bench, crossings, equiv, coverage, parasitics, slack (36 of 36),
  corners, lvs, macros, power, ir (VDD and VSS within 3%), gatesim, routing and
  rtl passed; electrical failed on ``port_buffers``: the port ``hdr_valid``
  met an AND2 with no buffer. Timing-driven global placement had taken its port
  buffer out. The flow now puts a buffer back on such a port and keeps every
  port buffer through the repairs (commit 2adfa3f).

Route 8 (build ``a0-8``, commit 2adfa3f, 6 threads)
---------------------------------------------------

* One port buffer put back (``hdr_valid``); global route overflow 0; detailed
  routing 0 violations.
* measure: setup +61.7 ps at SS, +20.1 ps at 1000 ps with 243 endpoints under
  42 ps; hold +17.3 ps at FF, +33.0 ps at SS; insertion and skew 324.3 / 50.6
  ps at SS, 244.4 / 42.0 at TT, 199.4 / 39.8 at FF; utilization 48.8% routed
  (46.2% at placement), aspect
  1.299.

Route 9 (build ``flow``, commit 2adfa3f, 8 threads): the A0 layout
-------------------------------------------------------------------

The same commit as route 8 at the flow's own thread count, which ``make
final`` uses; the same layout as route 8 (see above). Its whole sign-off run and measurements are in
``a0-signoff-1.rst``.
