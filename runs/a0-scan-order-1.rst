Scan order by clock leaf and delay cells for hold repair, on the clock tree stage
=================================================================================

Flow: this branch's ``flow/scan_order.tcl`` (``TME_SCAN_ORDER=1``), ``flow/hold_cells.tcl`` (``TME_HOLD_CELLS``)
and ``flow/hold_count.tcl``; every other file as release 1.0 (1e9c860). Input: release 1.0's ``3_place.odb`` and
``3_place.sdc``, copied from the release build, so every run starts from the same placement and the same scan stitch.
Each run is ORFS's clock tree stage with the project's hooks, at 4 threads, called as the Makefile's ``ORFS`` does
(``$(LAYPNR)`` from ``tools/tools.mk``)::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk TME_ROOT=$PWD TME_BUILD=build/flow \
      OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="<TME_DONT_USE of flow/config.mk>" NUM_CORES=4 \
      HOLD_SLACK_MARGIN=<25|10|5> [TME_SCAN_ORDER=1] [TME_HOLD_CELLS="<cells>"] do-cts

with ``<cells>`` = ``HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L`` and the same
four ``_R`` cells (the flow loads LVT and RVT only). Run names: ``r10`` is the stitch's order (release 1.0), ``so``
the leaf order; ``buf`` buffers only, ``hb`` with the delay cells; then the margin. Each ``4_cts.odb`` was counted in
both modes by ``flow/hold_count.tcl`` (now ``make hold-count HOLD_COUNT_ODB=<run>/4_cts.odb NUM_CORES=4``), that
is ORFS's ``run`` target with ``RUN_SCRIPT=flow/hold_count.tcl LAYOUT_ODB=<run>/4_cts.odb
SDC=constraints/tme_<func|shift>.sdc``.

Timing is on placement parasitics with the tree propagated, as the flow's repair sees it; no sign-off run was made.
``r10_buf_25`` is release 1.0's clock tree stage again: 16,543 hold buffers, the same count as the release log.

The count script checked against release 1.0's ``5_1_grt.odb``: 18,712 hold cells, 1,505.7 um2; SI 13,492 cells in
11,430 chains, D 637, SRAM 1,972, other 2,611; 96,459 standard cells, 14,448.3 um2.

Scan order
----------

``TME: scan order`` lines of the ``so`` runs (same for every margin, the order is made before repair):

* links between different clock leaves: 12,856 of 16,206 flop-to-flop links before, 2,075 after;
* scan-in wire (sum of the Manhattan lengths of the links, scan input pin to first flop, flop to flop, last flop to
  the scan_out buffer): 35,710 um before, 58,503 um after (+22.8 mm, +64%; the placed design's HPWL is about
  1,030 mm, so about 2%). A leaf's flops in a chain's strip lie among those of about four other leaves: links within
  a leaf average 3.3 um, against 1.6 um for the stitch's links within a leaf and 2.2 um for its links across.

Hold cells at the clock tree stage
----------------------------------

Cells at each endpoint class (port: none in any run), all hold cells and their area, the design's standard cells
(taps and SRAMs left out), worst setup and hold slack in the functional mode, and worst hold / setup slack at the
16,222 SI pins in the shift mode (``constraints/tme_shift.sdc``), in ps. Row c counts a lockup latch (DLLx1, 0.2187
um2) at every link between leaves in place of the hold cells that run a put on those links; row c' (leaf order) does the
same on run b. No latch was built.

.. list-table::
   :header-rows: 1

   * - margin, order, repair
     - SI
     - D
     - SRAM
     - other
     - hold cells
     - hold area (um2)
     - std cells
     - std area (um2)
     - setup
     - hold
     - shift SI hold / setup
   * - 25 r10 a buffers (release 1.0)
     - 11,523
     - 516
     - 1,954
     - 2,557
     - 16,550
     - 1,336.9
     - 91,752
     - 13,999.5
     - 50.4
     - 18.0
     - 20.6 / 5,460.6
   * - 25 r10 b delay cells
     - 11,704
     - 273
     - 1,628
     - 288
     - 13,893
     - 904.5
     - 89,095
     - 13,567.1
     - 50.5
     - 24.4
     - 24.4 / 5,445.7
   * - 25 r10 c latches
     - 504
     - 516
     - 1,954
     - 2,557
     - 5,531 + 12,856 latches
     - 3,268.8
     - 
     - 
     - 
     - 
     - 
   * - 25 so a buffers
     - 4,349
     - 563
     - 2,129
     - 2,402
     - 9,443
     - 752.6
     - 84,879
     - 13,424.5
     - 45.1
     - 24.6
     - 24.9 / 5,460.0
   * - 25 so b delay cells
     - 4,004
     - 298
     - 1,621
     - 259
     - 6,182
     - 411.9
     - 81,618
     - 13,083.6
     - 43.0
     - 24.6
     - 24.8 / 5,412.9
   * - 25 so c latches
     - 2,493
     - 563
     - 2,129
     - 2,402
     - 7,587 + 2,075 latches
     - 1,061.3
     - 
     - 
     - 
     - 
     - 
   * - 25 so c' latches, delay cells
     - 2,354
     - 298
     - 1,621
     - 259
     - 4,532 + 2,075 latches
     - 762.8
     - 
     - 
     - 
     - 
     - 
   * - 10 r10 a buffers
     - 2,411
     - 314
     - 1,198
     - 2,726
     - 6,649
     - 535.6
     - 81,851
     - 13,198.3
     - 50.4
     - 9.7
     - 10.0 / 5,474.5
   * - 10 r10 b delay cells
     - 2,393
     - 165
     - 1,107
     - 495
     - 4,160
     - 281.8
     - 79,362
     - 12,944.4
     - 50.4
     - 9.8
     - 10.0 / 5,445.7
   * - 10 r10 c latches
     - 21
     - 314
     - 1,198
     - 2,726
     - 4,259 + 12,856 latches
     - 3,170.4
     - 
     - 
     - 
     - 
     - 
   * - 10 so a buffers
     - 335
     - 314
     - 1,337
     - 2,797
     - 4,783
     - 400.0
     - 80,219
     - 13,071.9
     - 49.5
     - 9.6
     - 10.0 / 5,471.6
   * - 10 so b delay cells
     - 322
     - 165
     - 1,261
     - 514
     - 2,262
     - 170.7
     - 77,698
     - 12,842.5
     - 49.5
     - 9.7
     - 10.0 / 5,433.4
   * - 10 so c latches
     - 18
     - 314
     - 1,337
     - 2,797
     - 4,466 + 2,075 latches
     - 830.1
     - 
     - 
     - 
     - 
     - 
   * - 10 so c' latches, delay cells
     - 8
     - 165
     - 1,261
     - 514
     - 1,948 + 2,075 latches
     - 605.9
     - 
     - 
     - 
     - 
     - 
   * - 5 r10 a buffers
     - 2,126
     - 317
     - 1,476
     - 2,611
     - 6,530
     - 529.8
     - 81,732
     - 13,192.5
     - 50.4
     - 5.7
     - 5.7 / 5,474.5
   * - 5 r10 b delay cells
     - 2,115
     - 163
     - 1,270
     - 375
     - 3,923
     - 269.2
     - 79,125
     - 12,931.8
     - 50.4
     - 5.7
     - 5.7 / 5,445.7
   * - 5 r10 c latches
     - 19
     - 317
     - 1,476
     - 2,611
     - 4,423 + 12,856 latches
     - 3,185.7
     - 
     - 
     - 
     - 
     - 
   * - 5 so a buffers
     - 301
     - 325
     - 1,182
     - 2,928
     - 4,736
     - 398.5
     - 80,172
     - 13,070.4
     - 49.5
     - 6.1
     - 6.1 / 5,471.6
   * - 5 so b delay cells
     - 289
     - 160
     - 1,329
     - 473
     - 2,251
     - 171.4
     - 77,687
     - 12,843.2
     - 49.5
     - 6.1
     - 6.1 / 5,433.4
   * - 5 so c latches
     - 18
     - 325
     - 1,182
     - 2,928
     - 4,453 + 2,075 latches
     - 831.3
     - 
     - 
     - 
     - 
     - 

Notes on the table:

* At 25 ps with buffers alone, release 1.0's hold repair stops at its buffer limit (RSZ-0508, 20% of the
  instances): its hold slack is 18.0 ps, not 25. Every other run meets its margin to within 0.6 ps. At equal margin the counts compare; the 25 ps row of release 1.0
  needs more cells than it shows.
* At 25 ps even links within a leaf miss (clock to QN plus the short wire, against the SI hold time and the 8 ps
  hold uncertainty): 2,356 such links took cells in ``so_buf_25``. At 10 and 5 ps none did, and the SI cells that
  remain are on links between leaves (314 in ``so_hb_10``).
* The delay cells also cut the D, SRAM and other classes: per area a delay cell gives up to twice a buffer's delay
  (at FF, RVT, 10 ps edge: HB4xp67 35 ps for 0.102 um2, HB2xp67 20 ps for 0.073 um2; BUFx2 14 ps for 0.073 um2),
  so a chain needs fewer cells.
* Setup after repair stays above the 42 ps setup margin in every run (43.0 to 50.5 ps on placement parasitics).
  The leaf order costs 1 to 8 ps of it, probably through the longer scan-in wires on the QN nets (not traced).
* Shift mode: SI hold slack is the functional mode's (the SI arcs are the same), setup has over 5 ns.
* A lockup latch costs three times the area of the hold cells it replaces or more in every row: a link between
  leaves needs on average 0.15 (10 ps) to 0.9 (25 ps) hold cells once the chains follow the leaves, each 0.06 to
  0.10 um2, against 0.22 um2 for a latch on every such link.

Global routing stage
--------------------

ORFS's global routing stage from ``so_hb_10`` with the same settings (``do-5_1_grt``), counted the same way:

* before the stage's don't-use fix in ``flow/hold_cells.tcl``: the stage applied DONT_USE_CELLS again after its first
  hook, and its hold repair put in 1,144 buffers and no delay cell: 3,377 hold cells, 255.7 um2;
* with it: 3,312 hold cells, 232.1 um2, all but one delay cells (SI 1,183, D 331, SRAM 1,279, other 519), setup
  30.5 ps and hold 10.5 ps on placement parasitics, global route overflow 0, shift SI hold 11.0 ps.

Release 1.0's global routing stage for comparison: 18,712 hold cells, 1,505.7 um2.

Delay cells and the other steps
-------------------------------

A script in the build folder (not committed) read ``so_hb_10``'s database in ORFS's ``run`` target, applied
DONT_USE_CELLS and ``flow/hold_cells.tcl``, and compared the delay cells before and after each step. With the cells
reserved (2,269 delay cells present),
``repair_design`` changed none to a delay cell, ``repair_timing -setup -setup_margin 80`` put in one (a cell named
hold*, from the hold pass inside setup repair), and ``repair_timing -hold -hold_margin 15`` put in or resized 544.
Hold repair also resizes buffers already on a hold path into delay cells: 10 to 19 instances named rebuffer* are delay
cells after the stages above (``hold delay cells on other instances``), each on a link to an SI pin or on a
hold-repaired logic path; in the clock tree stage the cells are reserved only after setup repair, so there no other
step can have chosen them.

Final layout with both, at the flow's margin of 25 ps
-----------------------------------------------------

From the same ``3_place.odb``: the clock tree stage with ``HOLD_SLACK_MARGIN=25 TME_SCAN_ORDER=1 TME_HOLD_CELLS=<cells>``
(``fin_so_hb_25``, the same result as ``so_hb_25``), then ORFS's ``do-route`` and ``do-finish`` with the same settings,
at 4 threads (build folder ``build/runs/fin_*``):

* global route overflow 0; detailed route 0 violations; wire 1,152,692 um (release 1.0: 1,138,224 um, +1.3%);
* hold cells 6,537, 432.7 um2 (SI 4,218, D 416, SRAM 1,642, other 261; the global routing stage added 355 cells);
  standard cells 85,301, 13,477.9 um2 (release 1.0: 18,712 hold cells, 1,505.7 um2; 96,459 cells, 14,448.3 um2);
* on the flow's own extraction (``6_final.spef``, the flow's corners) by ``flow/hold_count.tcl``: setup 64.6 ps,
  hold 17.8 ps, SI pins hold 21.0 ps; shift mode SI hold 21.0 ps, setup 5,374 ps. Release 1.0's final layout by the
  same command: setup 61.4 ps, hold 17.2 ps, SI hold 17.3 ps; shift SI hold 17.3 ps, setup 5,398 ps;
* ``make scan-test SCAN_LAYOUT=build/runs/fin_final/6_final.def SCAN_DIR=build/scan_final``: ``scan-test: PASS: 16
  chains`` (1,013 or 1,014 flops each, 860 s of simulation).
  The clock tree stage's netlist of ``so_buf_25`` (written to DEF by ``flow/write_def.tcl``) passed the same test:
  16 chains, 1,013 or 1,014 flops each.

Not run on this layout: sign-off (its hold at FF on sign-off's parasitics is what the margin is for), views,
equivalence, the reset simulation.

Release 1.0's behaviour with the defaults: the clock tree stage with neither variable gave the same ``4_1_cts.odb``
as the release (sha1 3f7bbbda6199d837cca2 in both logs), and the global routing stage from it the same
``5_1_grt.odb`` (39bc3113c9b4ec675925).

Why the delay cells were barred, and whether that holds for hold repair
-----------------------------------------------------------------------

The platform's ``config.mk`` bars ``*x1p*_ASAP7* *xp*_ASAP7*`` under the comment "Dont use cells to ease
congestion"; the project's TME_DONT_USE keeps that pattern. It takes every fractional-drive cell, and with them the
four delay cells HB1xp67 to HB4xp67, whose drive is 0.67 and whose load limit is 23 fF (a BUFx2's is 92 fF). A weak
cell driving a long wire or many loads is slow, has a slow edge, and spends routing on the logic it serves; that is
the reason for logic and repair buffers. A hold delay cell drives the one pin next to it and is meant to be slow;
it is narrower than a buffer of the same delay (HB1xp67 4 sites, BUFx2 5) and its pins have the same shapes as a
BUFx2's. The reason does not hold for hold repair, and the cells stay barred for every other step. The final run
above routed with 0 violations and overflow 0 with 6,535 delay cells among its hold cells; sign-off was not run on it.

Lockup latches: what building them would cost
---------------------------------------------

Not built, since they lose on area in every row. A latch (DLLx1, active-low) on each of the 2,075 links between
leaves of the leaf order would add 2,075 clock pins to the leaves (13% more sinks than the 16,222 flops, a longer
tree and more clock power), need DLLx1 taken off TME_DONT_USE for that step alone, and add 2,075 latches that
sign-off's clock and timing checks would see as sinks and as level-sensitive timing (time borrowing on the scan
paths); ``tests/scan_netlist.tcl`` traces chains through SI pins, buffers, delay cells and inverters only and would have to pass
through the latches, and the equivalence check would see 2,075 new state elements on the scan paths.

Recommendation
--------------

The leaf order with the delay cells reserved for hold repair (``TME_SCAN_ORDER=1``, ``TME_HOLD_CELLS`` the eight
HBnxp67 cells) gives the fewest hold cells and the least area at every margin: at 10 ps, 2,262 cells and 170.7 um2
against 6,649 and 535.6 um2 for the stitch's order with buffers (release 1.0's setting at that margin), and 4,160
and 281.8 um2 for the delay cells alone.
