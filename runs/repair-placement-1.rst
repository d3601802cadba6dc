Repair buffers: where they sit, and placement settings tried against them
=========================================================================

What was read and run
---------------------

* Analysis: ``make repair-buffers`` (flow/repair_buffers.tcl, flow/repair_names.tcl) on the release 1.0 build
  (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 43cc6ba, runs/release-1.0.rst), with the stage
  databases 2_floorplan, 3_3_place_gp, 3_4_place_resized, 3_place, 4_cts and 5_1_grt against 6_final. Output:
  runs/repair-buffers-1.0.txt.
* Runs: placement and clock tree from release 1.0's 2_floorplan.odb (and 2_floorplan.sdc), each in a build folder of
  its own, one at a time, 4 threads::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk TME_ROOT=$PWD TME_BUILD=build/runs/NAME \
         OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="<TME_DONT_USE>" NUM_CORES=4 SETTINGS do-place do-cts

  and, where named, ``do-5_1_grt`` after it (global route with its repair and flow/grt_check.tcl). Figures of 3_place
  and 4_cts come from flow/stage_figures.tcl (placement-estimated wires, propagated clocks after the tree: the figures
  that flow/post_cts.tcl prints) and from ``make repair-buffers REPAIR_STAGES="2_floorplan 3_3_place_gp 3_place"
  REPAIR_LAYOUT_STAGE=4_cts``.
* Check of the start point: run *base* (no setting) and runs *base2* and *base3* (with TME_PLACE_DENSITY and
  TME_GPL_NET_WEIGHT_MAX in flow/config.mk at their defaults) give 3_place.odb and 4_cts.odb byte for byte equal to
  release 1.0's (sha1 ca7bbdd8... and 3f7bbbda...). Run *tdw10v* (``TME_GPL_NET_WEIGHT_MAX=10``) gives the 4_cts.odb
  of run tdw10 byte for byte (sha1 dc18289c...).
* Not run: detailed routing, sign-off, B0. The hold margin and flow/post_cts.tcl are unchanged (25 ps).

Where the repair buffers sit (release 1.0, runs/repair-buffers-1.0.txt)
-----------------------------------------------------------------------

12,668 repair buffers and inverters (rebuffer 5,750 BUF and 6,404 INV, load_slew 37, remap INV 477; no split or
wire cells), 1,036.8 um2, on 5,104 original nets. The other 4,200 remap cells are rebuilt logic, not buffers.

=========== ===== ===== ===== ========= ============= =======
class       cells   um2  nets cells/net median fanout HPWL um
=========== ===== ===== ===== ========= ============= =======
sram_read     280  22.0   222      1.26             5  33,453
host          216  18.8    67      3.22             1  10,298
scan_clock    192  22.7    43      4.47            63   1,748
high_fanout 4,269 399.2   494      8.64            53  49,763
sram_input     66   5.0    18      3.67            22   3,176
other       7,645 569.2 4,260      1.79             7 241,879
=========== ===== ===== ===== ========= ============= =======

Stage that added them: floorplan 80, timing-driven global placement (3_3_place_gp) 6,444, the repair after placement
(3_4_place_resized: repair_design and flow/repair.tcl) 1,983, clock tree stage (flow/post_cts.tcl) 1,101, global
route repair 3,060.

Causes read from it:

* Half of the cells (6,444) come from the two repair passes inside timing-driven global placement (at density overflow
  0.3 and 0.18), nearly all on "other" nets (4,000, median fanout 7, 57 um of HPWL on average) and on nets of more
  than 32 loads (2,137). These are wire and load repairs of nets whose loads lie far apart.
* High-fanout nets are few (494) but take 8.6 cells each; most are driven by u_hazard and the two searches and reach
  both lists across the centre column (tile map: the densest tiles are the PRQ channel at x 60-80 um, the middle band
  and the UMQ channel).
* SRAM read data to the match units is small: 280 cells, 22 um2 (2% of the area). A one-off query of release 1.0's
  3_place.odb (a Tcl query of register places, not committed) found the bank registers already in their channels: u_prq_bank0..3 88-100%
  within x 33-82 um, u_umq_bank0..3 87-100% within x 215-265 um. Placement regions for the bank logic could save at
  most part of those 22 um2 and were not run.
* 3,060 cells come from the setup repair after global routing, which this item does not change.

Runs
----

Figures at 4_cts unless named 3_place. "repair" = repair buffers and inverters as above; "cells" = standard cells
without taps and fill; WNS = worst setup slack at SS on placement-estimated wires; hold = hold buffers after
flow/post_cts.tcl (margin 25 ps). GRT = global route overflow after its repair (the flow stops above 0).

======== ============================================ ============== ============ ========== ========= ========== ======== ======
run      setting                                      repair 3_place repair 4_cts repair um2 cells um2 WNS 1041.6 WNS 1000   hold
======== ============================================ ============== ============ ========== ========= ========== ======== ======
base     none (release 1.0)                                   10,709       10,736      850.1  13,999.5       50.4      8.8 16,550
keep02   GPL_KEEP_OVERFLOW=0.2                                12,473       12,783    1,001.3  14,310.4       48.4      6.8 17,145
keep0    GPL_KEEP_OVERFLOW=0                                   9,870       11,236      906.8  14,104.1       18.8    -22.8 16,756
dens70   PLACE_DENSITY=0.70                                    9,757       10,393      836.9  14,033.0       63.3     21.7 16,530
dens75   PLACE_DENSITY=0.75                                    9,453        9,488      776.0  13,920.0       35.4     -6.2 16,314
dens80   PLACE_DENSITY=0.80                                    9,403        9,263      763.6  13,858.0       11.8    -29.8 16,193
pm20     setup margin 20 ps in flow/repair.tcl only            9,822       11,370      878.1  14,002.5       64.3     22.7 16,694
rt0      GPL_ROUTABILITY_DRIVEN=0 (databases as base)         10,709       10,736      850.1  13,999.5       50.4      8.8 16,550
srs      -skip_register_spreading (databases as base)         10,709       10,736      850.1  13,999.5       50.4      8.8 16,550
tdw10    -timing_driven_net_weight_max 10                     10,328       10,692      814.6  13,930.1       57.3     15.7 16,559
tdw10rc  tdw10, -routability_target_rc_metric 0.95            10,446       10,719      841.4  13,981.8       59.3     17.7 16,573
tdw10d58 tdw10, PLACE_DENSITY=0.58                            10,433       10,848      826.8  13,926.8       63.5     21.9 16,577
======== ============================================ ============== ============ ========== ========= ========== ======== ======

Utilization at 4_cts (standard cells and SRAMs over the core): base 48.24%, keep02 48.65%, keep0 48.37%, dens70
48.28%, dens75 48.13%, dens80 48.05%, pm20 48.24%, tdw10 48.14%, tdw10rc 48.21%, tdw10d58 48.14%. Run pm20 used a
variable of flow/repair.tcl for its margin that was not kept; GPL_KEEP_OVERFLOW, GPL_ROUTABILITY_DRIVEN and
GLOBAL_PLACEMENT_ARGS are the flow scripts' own variables, given on the command line.
Stages that added the 4_cts cells (global placement / repair after placement / clock tree): base 6,843 / 2,265 /
1,539; keep0 0 / 7,835 / 3,297; dens75 6,101 / 1,871 / 1,437; pm20 6,814 / 1,540 / 2,938; tdw10 7,169 / 2,207 / 1,227.

Global route (``do-5_1_grt``): dens70 overflow 13 tracks, dens75 19, tdw10 3, tdw10rc 2, tdw10d58 2; each stopped by
flow/grt_check.tcl, so none was routed further. Release 1.0 itself ends at 0 after the check's full reroute (673
before it), so the route has little room left at density 0.60 with release 1.0's 16,550 hold buffers.

The worst 1000 ps endpoints of dens75 and dens80 are SRAM write data inputs (u_prq_bank2 wd_in[52] and others), whose
paths carry chains of up to seven hold buffers added for the SRAM's clock arriving about 90 ps after the launching
flop at FF; that is the SRAM-input hold question, not wire.

Judgement
---------

* Keeping fewer of the placement's own repair passes (keep02, keep0) gives more repair cells after the tree and
  worse setup: the early buffers also steer the timing-driven placement. Not taken.
* A lower setup margin after placement (pm20) only moves the repair to the clock-tree stage. Not taken.
* A higher density cuts repair cells most (dens75: 1,248 fewer, 74 um2 less, 80 um2 less standard-cell area, 236
  fewer hold buffers) but overflows the global route at 0.70 and 0.75 today. It is put behind TME_PLACE_DENSITY
  (default 0.60) to be tried again once the hold-repair work has taken most of the 16,550 hold buffers (1,337 um2 at
  4_cts) out of the rows and routes.
* Stronger timing weights (tdw10) are better on every placement and clock-tree figure (35.5 um2 less repair area,
  69 um2 less standard-cell area, +6.9 ps at both periods) but overflowed the global route by 3 tracks; with a
  tighter routability target (tdw10rc) or a density of 0.58 (tdw10d58) by 2 tracks. It is put behind
  TME_GPL_NET_WEIGHT_MAX (empty by default: the placer's 5).
* Padding was not run: the flow pads no cell today, and padding spreads cells, which lengthens the wires that the
  analysis names as the cause; it could only serve to pair with a higher density against the overflow.

No setting reached global route without overflow, so none was routed further and none becomes a default. Release 1.0
is at the edge of routability (every placement change above gave 2 to 19 tracks of overflow), and its hold buffers
(16,550 at 4_cts, 18,712 final) take room in the rows and the routes. The recommendation is to run dens75 and tdw10
again (``TME_PLACE_DENSITY=0.75``, ``TME_GPL_NET_WEIGHT_MAX=10``) on the flow with the reduced hold repair, and to
route the one that reaches global route without overflow.

With the reduced hold repair
----------------------------

The two settings were run again on the flow with the hold settings of release 1.1 (hold margins by class, SRAM clock
20 ps early, scan order by leaf, delay cells for hold), from synthesis, as ``make final`` with the settings on the
command line (builds a12 and a13; 4 threads), against build a11, the same flow with release 1.0's placement settings:

===== ==================================== ============ ============= =============== ============= ==================
Build Placement setting                    Hold cells   Hold cells    Setup / hold at Global route  Result
                                           (tree stage) (global route tree stage (ps) overflow
                                                        stage)
===== ==================================== ============ ============= =============== ============= ==================
a11   release 1.0 (density 0.60)           1,790        1,592         57.7 / 10.8     0             routed clean
a12   ``TME_GPL_NET_WEIGHT_MAX=10``        2,324        1,639         62.1 / 10.8     7             stopped
a13   ``TME_PLACE_DENSITY=0.70``           2,025        1,150         63.8 / 7.0      12            stopped
===== ==================================== ============ ============= =============== ============= ==================

Both still overflow the global route, so neither is taken and release 1.0's placement settings stay the defaults.
The repair buffers of a11 (12,773 buffers and inverters, 1,042.2 um2, ``scripts/layout_breakdown.py`` on its final
DEF) are as many as release 1.0's (12,668, 1,036.8 um2): the hold work does not change them, and three kinds of
placement change (fewer placement repair passes, density, timing weight), each tried at two or more values, did not
reach a routable layout with fewer of them.
