A0 route 2: SRAM clocks on the free-running tree
=================================================

Run: ``make final BUILD=build/flow3`` and ``signoff run signoff/tme_a0.toml -j 8
-D build=build/flow3 --out build/signoff-full3`` on commit 00e5e24, with
``make views measure BUILD=build/flow3``. The sign-off run was stopped after
the checks below had reported; its timing audit (the sdc, constrained and
exceptions checks) was still tracing ports after 80 minutes on a fully loaded
machine, and drc had not finished.

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, grid, crossings, coverage
   PASS  equiv        6 of 6 items passed
   PASS  macros, lvs, parasitics, corners
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst u_umq_bank3.u_partner_gate.u_cell/SE 0.3422 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 7.8221 % (at most 3), 54.8 mV at u_umq_bank3.u_sram.u_macro (297.277, 44.064)
                      fail drop/VSS: 11.985 % (at most 3), 83.9 mV at u_prq_bank2.u_sram.u_macro (18.785, 44.064)

``make measure``:

.. code-block:: text

   standard cells 13397.7 um2 (84002), SRAMs 22431.8 um2, core 74827.4 um2, utilization 47.9%
   cells 84002: LVT 30003, RVT 53999, SLVT 0 (0.0%)
   corner slow: insertion delay 319.3 ps (limit 350), skew 46.0 ps (limit 80)
   corner typical: insertion delay 238.7 ps (limit 350), skew 34.9 ps (limit 80)
   corner fast: insertion delay 192.8 ps (limit 350), skew 30.0 ps (limit 80)
   corner slow, period 1041.6 ps: setup worst 68.7 ps, hold worst 17.9 ps
   corner fast, period 1041.6 ps: setup worst 297.6 ps, hold worst 7.2 ps
   corner slow, period 1000.0 ps: setup worst 27.1 ps, endpoints under 42 ps: 102

The SRAM clock fix of route 1 cleared gatesim, power, equiv and rtl. The nine
slew misses remained: the test-enable pins of the clock gates were now driven
by repair buffers, but repair had judged them on estimated wires and they came
out 2 to 7% over the limit after extraction. Repair now runs with a slew margin
of 20% and a capacitance margin of 10% (commit d4ac59d).

IR drop. The worst points are SRAMs at the die corners, far from the nearest
bump of their rail: VSS bumps start 50 um in from the die edge. Current from a
corner SRAM reaches a bump site through 0.288 um M8 straps, about 1.4 ohm per
um, so the lateral path dominates. Attempts are in record ``a0-grid-1``.

The designed clock trunk of the plan was built once on this RTL
(``make final BUILD=build/flow4 TME_CLOCK_TREE=trunk``). Most registers sit
behind 200 clock gates, and the trunk's taps drove 89, 999 and 115 direct
sinks, so the gated branches were balanced tap by tap. After the tree the worst
setup slack was 35.9 ps and hold -33.4 ps, against 52.3 ps and +13.0 ps with
the tree builder's own tree and the SRAM clock pins hung on it afterwards. The
flow keeps the tree builder's tree (``TME_CLOCK_TREE = stock``); the trunk stays
selectable.
