A0 route 1: first routed layout and first whole sign-off
=========================================================

Run: ``make final`` then ``signoff run signoff/tme_a0.toml -j 8 --out
build/signoff-full`` on commit 795ebda (``N_SEARCH`` = 3). The flow took
5 min 53 s from synthesis to GDS on 8 threads. The sign-off run was stopped
after 38 minutes, once the cause of its failures was known; drc, clocks, sdc,
constrained, exceptions, goals, record and mutants had not reported by then.

Figures of the project's measurements (``make measure``):

.. code-block:: text

   standard cells 13475.2 um2 (85146), SRAMs 22431.8 um2, core 74827.4 um2, utilization 48.0%
   cells 85146: LVT 30987, RVT 54159, SLVT 0 (0.0%)
   corner slow: insertion delay 317.6 ps (limit 350), skew 53.6 ps (limit 80)
   corner typical: insertion delay 235.8 ps (limit 350), skew 38.3 ps (limit 80)
   corner fast: insertion delay 189.8 ps (limit 350), skew 30.9 ps (limit 80)
   corner slow, period 1041.6 ps: setup worst 65.9 ps, hold worst 26.5 ps
   corner fast, period 1041.6 ps: setup worst 295.7 ps, hold worst 5.0 ps
   corner slow, period 1000.0 ps: setup worst 24.3 ps, endpoints under 42 ps: 278

Sign-off lines that failed:

.. code-block:: text

   FAIL  crossings    fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst u_umq_bank3.u_partner_gate.u_cell/SE 0.3464 ns (at most 0.32)
   ERROR power        the workload test=workload fails on the final netlist: BENCH ERROR cycle 44
   FAIL  equiv        fail macros: 8 of 2173 macro inputs differ from the synthesised netlist:
                      u_umq_bank3.u_sram.u_macro/clk, u_umq_bank2.u_sram.u_macro/clk, ...
   FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones
   FAIL  rtl          fail macros: 8 of 2173 macro inputs differ from the RTL

Passed: lock, size, design, structure, placement, grid, bench, coverage,
parasitics, slack (36 of 36 items), corners, macros, lvs, routing.

Diagnosis. After the tree was built, each SRAM clock pin was hung on a new
buffer fed from the input net of the nearest leaf buffer of the register tree.
For the eight bank SRAMs the nearest leaf was one behind a clock gate, so the
SRAMs were clocked only when that gate was open. The synthesized netlist passed
every gate-level run; the final one failed them all, and both equivalence
checks named the SRAM clock pins. The slew misses were on ``scan_en``: the
scan-enable tree grouped only the flops' SE pins, leaving the clock gates' test
enables and the SRAM enable gating on the port's own net. The ``other`` entry
for ``rst_n`` in the shift mode matched nothing, since sign-off does not search
the shift mode.

Fix (commit 00e5e24): the SRAM clock buffers take only leaves whose drivers
reach the clock port through buffers and inverters; every load of ``scan_en``
is grouped into the leaf buffers; the unsearched crossing entry is removed.
Global routing ended with an overflow of 728 tracks on 601 edges (283 after
the incremental repair), which detailed routing cleared: the sign-off routing
check found no violation. Next run: ``a0-route-2``.
