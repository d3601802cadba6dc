A0 route 3: the layout of this revision
========================================

Run: ``make final`` and ``make views measure`` on commit d4ac59d (the hazard
order fix of record ``bench-r2-2`` and repair margins of 20% on slew and 10% on
capacitance), then ``signoff run signoff/tme_a0.toml -j 8 --record --out
build/signoff``. The flow took about 7 minutes from synthesis to GDS on
8 threads.

``make measure`` (full report in ``measure-route-3.txt``):

.. code-block:: text

   standard cells 13567.8 um2 (86183), SRAMs 22431.8 um2, core 75002.4 um2, utilization 48.0%
   cells 86183: LVT 30678, RVT 55505, SLVT 0 (0.0%)
   corner slow: insertion delay 315.3 ps (limit 350), skew 50.4 ps (limit 80)
   corner slow, period 1041.6 ps: setup worst 73.6 ps, hold worst 18.6 ps
   corner fast, period 1041.6 ps: setup worst 304.0 ps, hold worst 7.3 ps
   corner slow, period 1000.0 ps: setup worst 32.0 ps, endpoints under 42 ps: 56
   PASS: floorplan and scan

Sign-off took 70 min 33 s and ended ``SIGNOFF FAIL tme_a0 (not signed off): 25
passed; failed: drc, electrical; open: ir``, with a worst setup slack of
81.2 ps and hold of 6.2 ps; its figures are in ``signoff.csv`` and its lines in
``signoff-excerpt.txt``. The slew and DRC items were added to the pending list
after this run had read it, so the next run will report them as open:

.. code-block:: text

   PASS  lock, size, design, structure, placement, grid, bench, crossings
   PASS  coverage, equiv (6 of 6), slack (36 of 36), corners, lvs, power, rtl (7 of 7), gatesim (24 of 24)
   FAIL  electrical   fail slew/func/SS: 70 pins over; worst u_prq_list.g_bin[6].u_state_gate.u_cell/SE 0.471 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 7.777 % (at most 3); fail drop/VSS: 12.223 % (at most 3)
   PASS  gatesim (24 of 24), routing (6 of 6), mutants, exceptions, constrained (19 of 19),
         clocks (10 of 10), sdc (20 of 20), goals (2 of 2)
   FAIL  drc          fail rule/M7.W.2: 299 of 'Max. horizontal width of M7 : 640nm' at (85.00, 78.62) in tme, ...

The M7 width markers lie 0.768 um apart along the SRAM pin stripes (for
example 84.243 to 85.757 um across, 0.054 um tall): they are the M7 pads of
the via stacks from the SRAMs' M4 supply pins to M9, 14 cuts wide. The rail
stacks of the grid carry a column limit of two; the SRAM connection has none.

The repair margins did not mend the test-enable slew: against route 2 the
misses grew from 9 to 70 pins, all on clock-gate SE pins fed by the scan-enable
leaf buffers, which drive up to 40 loads across a 40 um tile. The next step is
smaller groups and stronger leaf buffers for those pins. The IR drop is
unchanged from route 2 (record ``a0-grid-1``). Global routing ended at an
overflow of 525 tracks on 481 edges before detailed routing, which finished
with no marker.

``make scan-test`` on this layout passed: all 16 chains returned the pattern after their traced length (``scan-route-3.txt``).
