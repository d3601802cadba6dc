A0 sign-off 1: the layout of route 9
====================================

Commit 2adfa3f, build folder ``build/flow`` (``make final``, 8 threads), with
the entry move of R2-3 in the RTL. Command::

    make signoff-all SIGNOFF_FLAGS=--record

which ran ``signoff run signoff/tme_a0.toml -j 8 -D build=build/flow --out
build/signoff --record`` (69 minutes), then ``make measure``, ``make
scan-test``, ``make reset-sim`` and ``scripts/ir_report.py``. The excerpt is
``signoff-excerpt.txt``; the recorded figures are the ``tme_a0`` rows of
``signoff.csv``.

Sign-off: SIGNOFF FAIL, 27 checks passed. The only failure is drc's pending
item: the row ``tme_a0:drc:rule/M7.W.2`` was still in ``signoff/pending``
although nothing fails under it (no M7.W.2 marker, and no other DRC class).
The row was left in by mistake when the IR rows were removed, and is gone from
commit e1a02ef; the whole run was not repeated before the B0 sign-off run,
which came next.

Figures of the run:

* setup slack 69.1 ps at 1041.6 ps (the 42 ps margin of DR-9 held), hold
  12.6 ps; slack 36 of 36 items, corners 11 of 11.
* electrical 13 of 13 (slew, capacitance, fanout and port buffers in both
  modes at every corner).
* ir: VDD 17.3 mV (2.47%), VSS 16.9 mV (2.41%) by ``scripts/ir_report.py``;
  B0's 4.2% more current gives about 2.57% and 2.51%.
* drc: no marker of any class; lvs, routing, grid, macros, power (85.8 mW),
  parasitics pass.
* design, bench (pair interval 4.343 cycles, latency excess -1, spread-bin
  interval 4.616 after 16 pairs), coverage, mutants, gatesim (24 of 24),
  equiv, rtl, structure, crossings, sdc, constrained, exceptions, clocks,
  goals (4 of 4: die area 77,942 um2 under 79,000) pass.
* synthesis 63,711 cells; standard-cell area 14,448 um2; wire 1.138 m.

``make measure`` (OpenROAD on the flow's extraction of ``make views``):

.. code-block:: text

   standard cells 14448.3 um2 (96459), SRAMs 22431.8 um2, core 75528.7 um2, utilization 48.8%
   cells 96459: LVT 35182, RVT 61277, SLVT 0 (0.0%)
   insertion delay 324.3 ps (limit 350), skew 50.6 ps (limit 80)     at SS, SRAM clock pins included
   insertion delay 244.4 ps (limit 350), skew 42.0 ps (limit 80)     at TT
   insertion delay 199.4 ps (limit 350), skew 39.8 ps (limit 80)     at FF
   SS 1041.6 ps: setup worst 61.7 ps, hold worst 33.0 ps, 0 endpoints under 42 ps
   SS 1000.0 ps: setup worst 20.1 ps, 243 endpoints under 42 ps
   TT 1041.6 ps: setup worst 222.7 ps, hold worst 21.4 ps
   FF 1041.6 ps: setup worst 283.6 ps, hold worst 17.3 ps
   conformance: utilization 46.2% at placement (48 +- 3), aspect 1.299, 9 SRAMs, M7 top signal layer, floorplan and scan

The measurements and sign-off's own timing differ by a few picoseconds
(setup 61.7 against 69.1 ps at SS): they read different extractions.
