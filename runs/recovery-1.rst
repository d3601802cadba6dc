Area recovery: A0 and B0 with release 1.1's flow defaults
=========================================================

The flow defaults of release 1.1 (commit 3957057): hold margins by endpoint
class (``TME_HOLD_MARGINS = classes``, ``flow/hold_margins.tcl``), scan chains
ordered by clock leaf after the tree (``TME_SCAN_ORDER = 1``,
``flow/scan_order.tcl``), the platform's delay cells HB1xp67 to HB4xp67
reserved for hold repair (``TME_HOLD_CELLS``, ``flow/hold_cells.tcl``), and the
SRAM clock pins fed 20 ps before the earliest register
(``TME_SRAM_CLOCK_EARLY = 20``, ``flow/sram_clock_early.tcl``). Placement,
floorplan, grid, pins, macros and the RTL are release 1.0's.

Runs
----

All in the working checkout, 8 threads, one whole sign-off at a time::

    make signoff-a0                          # from the RTL: synthesis stamp kept, floorplan to GDS, views, sign-off
    make equiv-routed measure reset-sim
    python3 scripts/ir_report.py build/signoff
    make b0 A0_SIGNOFF=build/signoff         # rounds 1 and 2 on sign-off's SS and FF parasitics of that A0 run
    make eco-count eco-equiv b0-measure views-check
    make signoff-b0
    python3 scripts/ir_report.py build/signoff-b0
    make scan-test SCAN_LAYOUT=build/a11/final.def   # build a11: the same settings on the command line

Build a11 ran the same flow with the settings given on the command line
(``make final BUILD=build/a11 TME_HOLD_MARGINS=classes TME_SRAM_CLOCK_EARLY=20
TME_SCAN_ORDER=1 TME_HOLD_CELLS="<the eight HB cells>"``) before the defaults
changed; its final DEF is byte for byte that of ``build/flow``, so its scan
test and its ``signoff --only slack,electrical`` run (setup +67.3 ps, hold
+14.0 ps, both PASS) hold for this layout too. The whole A0 flow, floorplan to
GDS, took about 8 minutes.

A0 against release 1.0
----------------------

======================================= ====================== =====================
Figure                                  Release 1.1 defaults   Release 1.0
======================================= ====================== =====================
Hold cells (``make breakdown``)         3,390                  18,712
Hold cell area                          207.2 um2              1,505.7 um2
  at scan inputs                        2,442                  13,492
  at other flop inputs                  605                    637
  at SRAM inputs                        265                    1,972
  at other pins and ports               78                     2,611
Repair buffers and inverters            12,773, 1,042.2 um2    12,668, 1,036.8 um2
Logic instances                         81,125                 96,459
Standard-cell area                      13,144.2 um2           14,448.3 um2
Utilization, routed (measure)           47.1%                  48.8%
Scan links across clock leaves          2,075                  12,856
Scan-in wire                            58.5 mm                35.7 mm
Hold cells, tree stage / global route   1,790 / 1,592          16,550 / 2,179
Global route overflow                   0                      0
Setup at SS, sign-off                   +67.3 ps               +69.1 ps
Hold, sign-off (FF)                     +14.0 ps               +12.6 ps
Setup at SS, measure                    +60.8 ps               +61.7 ps
Hold at FF, measure                     +14.3 ps               +17.3 ps
At 1000 ps, measure                     +19.2 ps, 97 under     +20.1 ps, 243 under
                                        42 ps                  42 ps
Insertion / skew SS                     311.9 / 63.6 ps        324.3 / 50.6 ps
Insertion / skew TT                     233.8 / 46.1 ps        244.4 / 42.0 ps
Insertion / skew FF                     189.7 / 35.4 ps        199.4 / 39.8 ps
Power, sign-off                         85.6 mW                85.8 mW
Instance power, all cells (breakdown)   37.12 mW               37.28 mW
IR drop VDD / VSS                       2.46% / 2.41%          2.47% / 2.41%
SLVT                                    0                      0
======================================= ====================== =====================

Differences explained:

* Hold cells: the class margins (11 ps base against 25 ps) take the padding
  off scan links within a leaf and most D paths; the leaf order leaves 2,075
  links that cross leaves (margin 20 ps); the delay cells give up to 35 ps a
  cell; the earlier SRAM clock takes the SRAM inputs' chains from 1,972 cells
  to 265.
* Skew at SS rose from 50.6 to 63.6 ps: the SRAM clock pins are now the
  earliest sinks (248.3 to 265.6 ps at SS), 6 to 23 ps before the earliest
  register, where they were the latest before. Insertion fell by about 12 ps,
  since the latest sink is now a register.
* Hold at FF (sign-off and measure) is 3 ps less: the margins are smaller;
  every class keeps its margin in the flow's view (doc/plan.rst, Hold
  margins).
* Setup is within 2 ps of release 1.0; the scan-in wire is 22.8 mm longer, 2%
  of the design's wire.

B0 against release 1.0
----------------------

Rounds (``build/b0/round*/round*.rpt``, at 1000 ps with B0's constraints):

.. code-block:: text

   eco round1 before: setup WNS 26.5 ps, TNS 0.0 ps (slow); hold WNS 14.1 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 528
   eco round1: 0 cells added, 102 resized, 1 moved, 0 removed; 215 nets touched
   eco round1 after: setup WNS 28.4 ps, TNS 0.0 ps (slow); hold WNS 14.3 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 1157
   eco round2: 2000 cells swapped to SLVT
   eco round2 after: setup WNS 46.8 ps, TNS 0.0 ps (slow); hold WNS 14.3 ps, TNS 0.0 ps (fast); endpoints under 60 ps of setup slack: 65

======================================= ====================== =====================
Figure                                  Release 1.1 defaults   Release 1.0
======================================= ====================== =====================
Changed logic instances (eco-count)     2,062 of 81,125        2,033 of 96,459
                                        (2.54%)                (2.11%)
Both rounds equal to A0 (eco-equiv)     EQUIVALENT             EQUIVALENT
SLVT                                    2,000 (2.5%)           2,000 (2.1%)
Setup at 1000 ps, sign-off              +57.2 ps               +41.1 ps
Hold, sign-off                          +14.0 ps               +13.5 ps
Setup at SS, b0-measure                 +47.2 ps               +32.4 ps
Hold at FF, b0-measure                  +14.3 ps               +17.3 ps
Power, sign-off                         87.2 mW                87.3 mW
IR drop VDD / VSS                       2.55% / 2.49%          2.55% / 2.49%
views-check                             every view read back   every view read back
======================================= ====================== =====================

The share of changed instances rose from 2.11% to 2.54%: the count of SLVT
swaps is the round's cap of 2,000 in both, over fewer logic instances, and
round 1 resized 102 cells against 51. B0's setup at 1000 ps gained about
15 ps (b0-measure): A0 starts closer to 1000 ps in round 1's view (26.5 ps,
528 endpoints under 60 ps, against 28.6 ps and 956), so the 2,000 swaps cover
more of the near paths.

Sign-off
--------

A0 (``runs/recovery-1-a0-excerpt.txt``)::

    SIGNOFF FAIL tme_a0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
            fail cell_area_um2: 13144, recorded as 14448 (within 289)

Every check of the layout and the design passed. ``record`` compares the
run's figures with ``runs/signoff.csv``, which holds release 1.0's; the
standard-cell area is the figure that this work set out to change, and it
moved by more than the check's 2%. A run with ``--record`` writes the new
figures: the release run of 1.1 is to make it. The whole run took 110
minutes (6,602 s for the timing audit of the constraints).

B0 (``runs/recovery-1-b0-excerpt.txt``), run as ``make signoff-b0
SIGNOFF_FLAGS=--record``; since the run failed, the B0 rows it wrote into
``runs/signoff.csv`` were taken back, and the file keeps release 1.0's rows
until the release run records 1.1's::

    SIGNOFF FAIL tme_b0 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

DRC windows
-----------

``signoff run signoff/tme_a0.toml -j 2 -D build=build/a11 --only drc --seed N
--out <own folder>`` on the GDS of build a11 (the layout of ``build/flow``):

======== ======== ============ ====================== ============================
Draw     Windows  New windows   Distinct so far        Verdict (drc check)
======== ======== ============ ====================== ============================
default  160      160          160                    PASS, 3 of 3 (A0 whole run)
seed 1   160      67           227                    PASS, 3 of 3
seed 2   160      38           265                    PASS, 3 of 3
seed 3   160      26           291                    PASS, 3 of 3
seed 4   160      23           314                    PASS, 3 of 3
======== ======== ============ ====================== ============================

Each window is one of the die's 32 x 25 grid cells; the lists are in
``runs/drc-windows-1.1.txt`` (``scripts/drc_windows.py``). The draws favour
the logic: few windows fall over the SRAMs, so each new seed adds fewer new
windows. Each seed run took 128 to 135 minutes at ``-j 2`` beside the other
runs.

Every check of the layout and the design passed (setup +57.2 ps and hold
+14.0 ps at 1000 ps, power 87.2 mW). ``frozen`` compares B0's cells with A0's
and allows the moves listed under ``[frozen] except`` in
``signoff/tme_b0.toml``; that list is written by ``make b0-frozen`` and still
named the 17 cells that release 1.0's rounds moved, while these rounds
legalized 34 other cells beside the 102 that round 1 resized. ``make
b0-frozen`` wrote the new list (commit of this record), and ``signoff run
signoff/tme_b0.toml -j 8 -D a0=build/flow -D b0=build/b0 --only frozen``
on the same layout passes (12 of 12 items).
