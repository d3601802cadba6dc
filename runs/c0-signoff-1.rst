C0 at 909 ps: its layout, two whole sign-off runs and the project's checks
==========================================================================

What was run
------------

All in the working checkout, C0's build folder ``build/c0``, 7 threads (``C0_THREADS``), one whole sign-off at a
time.

* Layout 1, C0's layout: ``make c0-views`` with ``flow/c0.mk`` as it stands (committed at 78d3618; attempt 3a of
  ``runs/c0-trial.rst``, A0's hold margins and SRAM clock lead).
* Its whole sign-off, twice: ``make signoff-c0`` (``signoff run signoff/tme_c0.toml -j 7 -D build=build/c0 --out
  build/signoff-c0``), 114 min, excerpt ``c0-layout1-excerpt.txt``; then ``make signoff-c0 SIGNOFF_FLAGS=--record``
  on the same layout, 101 min, excerpt ``c0-layout1-record-excerpt.txt``, which wrote C0's rows of
  ``signoff.csv``.
* The project's checks on layout 1: ``make c0-measure``, ``make c0-scan-test``, ``make c0-reset-sim``, ``make
  c0-equiv-routed``, ``make views-check-c0``, ``make c0-sram-timing`` on ``4_cts.odb`` and on ``6_final.odb`` (with
  ``SRAM_TIMING_SPEF_DIR=build/c0/views``, and once on placement estimates), ``make c0-shortest-period`` on the first
  sign-off run's SS parasitics, ``make c0-hold-margin`` (``hold-margin-c0-1.txt``), ``scripts/ir_report.py`` on the
  sign-off folder, ``make c0-breakdown`` with the second run's power table, and ``flow/vt_share.tcl`` by unit.
* Layout 2, tried and not kept: the same flow with the hold margins that ``make c0-hold-margin`` gives (base 17 ps, 23
  across clock leaves, 19 at input ports, 25 at SRAM inputs), built with them on make's command line, then ``make
  c0-measure``, ``c0-scan-test``, ``c0-reset-sim``, ``c0-equiv-routed``, ``c0-sram-timing`` and its whole sign-off,
  which was stopped after 17 minutes when ``electrical`` had failed (below).
* A0 against release 1.1: ``make final`` in the working checkout (at the scripts of 78d3618) and in a clone of commit
  66adf01, each with an empty build folder, 8 threads: the two ``final.def`` are equal byte for byte (sha256
  a5ed242bfd07a6b34bc6a1fe2caaf36d21f004767dfdb248bff698ef4e89d46c). A0's and B0's sign-offs were not run again.
* DRC on other windows: ``signoff run signoff/tme_c0.toml --only drc --seed 2 -j 4 -D build=build/c0 --out
  build/signoff-c0-drc2``: PASS, 3 of 3 items, 160 of the 800 windows (75,263 markers in 16 rules that stock blocks
  break too, not judged).
* Not run: an ECO stage on C0 (none was needed), sign-off drc with seeds beyond 2, the release run from a fresh clone.

Layout 1 (C0)
-------------

Sign-off figures are the whole run's; measure figures ``make c0-measure``'s on the flow's extraction (hand-off SPEF).

==============================================  =============================================================
Item                                            Layout 1
==============================================  =============================================================
Whole sign-off, first run                       SIGNOFF FAIL: 28 passed, record failed (no C0 row in
                                                ``signoff.csv`` yet: "run once with --record"); every other
                                                check passed
Whole sign-off, second run (``--record``)       SIGNOFF PASS tme_c0: 28 passed; record not applicable (it
                                                wrote C0's 17 figures to ``signoff.csv``); every figure as
                                                in the first run
Setup at SS 0.63 V 100 C with OCV, 909 ps       sign-off +43.8 ps; measure +45.9 ps
Hold (sign-off, worst corner FF)                +11.1 ps; measure +11.6 ps at FF, +29.2 at SS, +18.0 at TT
Shortest period meeting setup at SS             863.9 ps (1,158 MHz), sign-off's SS parasitics
Power, workload at 0.909 ns                     91.2 mW (plan: 93 mW or less), details below
IR drop (``scripts/ir_report.py``)              VDD 19.0 mV, 2.72%; VSS 18.6 mV, 2.66% (limit 3%)
Cells, Vt (measure)                             81,690: LVT 25,022, RVT 44,275, SLVT 12,393 (15.2%, limit 25%)
Standard-cell area, utilization                 12,988.5 um2; 46.9% (measure), 47.2% (sign-off)
Die, outline                                    77,942 um2, core 313.254 x 241.110 um (A0's)
Insertion delay / skew with the SRAM pins       325.5 / 61.5 ps at SS, 241.6 / 41.2 at TT, 197.5 / 31.8 at FF
                                                (limits 350 and 80)
Global route overflow before detailed routing   0 (flow/grt_check.tcl); detailed routing ended with 0
                                                violations
Hold cells inserted (tree stage, global route   2,345 and 1,842; in the final layout 4,208 hold cells,
stage)                                          255.7 um2 (``make c0-breakdown``, ``breakdown-c0-1.txt``)
Scan shift, 16 chains at 100 MHz                PASS, chains of 1,013 and 1,014 flops
Reset simulation, RTL and final netlist         PASS
Routed netlist against the RTL                  EQUIVALENT (``make c0-equiv-routed``); sign-off equiv and rtl
                                                pass (rtl: 56 of 50,982 compare points on random cycles)
Hand-off views                                  read back: abstract, Liberty of each corner, netlist, SPEF of
                                                each corner, SDC of each mode, GDS (``make views-check-c0``)
Bench at C0 (sign-off)                          15 of 15 items: 4.343 cycles per pair, header latency excess
                                                -1, spread bin 4.616 cycles per pair after 16 pairs
==============================================  =============================================================

Power against the SRAMs' own Liberty power: sign-off gives 91.2 mW, of which 77.7 mW for the nine SRAMs (its figure
``macro_power_mw``) and 13.5 mW for the standard cells (clock 3.1, registers 4.1, logic 6.2; leakage of all cells
1.4 mW). Its per-instance table (``power/instances.tsv``) prices the SRAMs from their Liberty views at the workload's
activity at 29.2 mW together (3.09 to 3.52 mW for each 256x256 bank, the UMQ banks highest, 3.08 mW for the 64x28
table); the rest of the SRAM figure, 48.5 mW, equals the specification's ``power.macro_mw`` (6.0 mW for each 256x256
SRAM and 0.5 mW for the 64x28), which sign-off adds (its note: the SRAMs' power is only what Liberty and
``power.macro_mw`` state). Against A0 (85.6 mW at 1041.6 ps in release 1.1), C0 adds 5.6 mW.

The SRAM timing of CR-1 (``make c0-sram-timing``) and the SLVT cells by unit are in doc/plan.rst, section Revision C0.

Layout 2 (C0's derived hold margins), not kept
----------------------------------------------

=============================================  ================================================================
Item                                           Layout 2
=============================================  ================================================================
Whole sign-off                                 stopped after 17 min: electrical FAIL, 11 of 13 items; slew at SS
                                               in both modes, 4 pins over, worst
                                               ``u_prq_bank2.u_partner_gate.u_cell/SE`` 0.3279 ns and
                                               ``u_prq_bank3.u_partner_gate.u_cell/SE`` 0.3265 ns (at most
                                               0.32); lock, size, placement, structure, design, grid, crossings,
                                               equiv, lvs, bench, parasitics, slack (36 of 36) and corners had
                                               passed
Setup / hold (measure)                         +39.3 ps at SS, +13.7 ps at FF
Cells, SLVT                                    81,617; 13,477 (16.5%)
Hold cells inserted (tree, global route)       2,763 and 1,134
SRAM inputs (``make c0-sram-timing``, routed)  720 hold cells at SRAM inputs (layout 1: 364); hold at FF +22.5
                                               ps; setup into the SRAMs +99.7 ps, out of them +36.6 ps at SS
Scan, reset simulation, routed netlist proof   PASS, PASS, EQUIVALENT
=============================================  ================================================================

The failing pins are the test enables of two clock gates, on the scan-enable nets, whose slew the flow repairs on
estimated wires with a 20% margin; the changed hold repair moved cells on those nets, and the extracted wires took
the slew 2.5% over the limit. Mending it needs a slew fix on those nets (a stronger driver by an ECO on the routed
database, or more slew margin in the flow) and then a whole sign-off of that layout, which was not run: the one
whole sign-off that could still run went to layout 1 with ``--record``. C0 therefore keeps A0's margins, and the
derived margins are an open item.
