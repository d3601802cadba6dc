# Sweetbriar-TME tag-matching engine

`tme` is the MPI tag-matching engine of one network port of an HPC network
interface chip. It keeps the posted receives and the unexpected messages as
two ordered lists in eight 256x256 SRAMs, matches each incoming header against
the posted receives in at most 7 cycles plus one per further row, and serves
post, probe, matched probe, matched receive, cancel and configuration commands
from the host. It is implemented flat in ASAP7, from Verilog RTL to GDS:
revision A0 at 960 MHz, revision B0 at 1.0 GHz by timing ECO rounds on the
routed A0 database, and revision C0 at 1.1 GHz (909 ps), a new implementation
of the same RTL in the A0 outline.

![Routed A0 layout of release 1.1](runs/layout-small.png)

**State.** Release 1.1 (commit 66adf01, run at commit 322e6da) signs off both revisions from a
fresh clone: one `make signoff SIGNOFF_FLAGS=--record` built A0 from the RTL
to GDS, ran its whole sign-off (SIGNOFF PASS, 27 checks), ran B0's ECO rounds
on that layout and B0's whole sign-off (SIGNOFF PASS, 28 checks), and every check of the
project's own passed (`runs/release-1.1.rst`). Release 1.1 recovers area
against release 1.0 (commit 1e9c860) with four flow defaults: hold margins by
endpoint class, scan chains ordered by clock leaf after the tree, the
platform's delay cells for hold repair alone, and the SRAM clock pins fed
20 ps before the earliest register. The hold-repair cells fell from 18,712
(1,505.7 um2) to 3,390 (207.2 um2) and the standard-cell area from 14,448.3
to 13,144.2 um2 (-9.0%) (`runs/breakdown-1.0.txt`,
`runs/breakdown-1.1.txt`), with both revisions' power below release 1.0's.
The RTL, the bench and the floorplan are release 1.0's. The table's figures
come from the release run at commit 322e6da unless a row names another.

**Revision C0 (release 1.2 in progress).** C0 is built by `make c0` from the
same RTL with its own settings (`flow/c0.mk`: synthesis at 909 ps, LVT, RVT
and SLVT, setup margin 20 ps, placement density 0.55 with one site of
padding, C0's own hold margins) in `build/c0`; A0 and B0 keep theirs, and A0's
final DEF from this tree equals release 1.1's byte for byte. C0's whole
sign-off passes: SIGNOFF PASS tme_c0 (28 checks) with setup +43.8 ps at SS
at 909 ps, hold +11.1 ps, 91.2 mW and IR drop 2.72% (VDD) and 2.66% (VSS),
all estimates (see below the targets table), and every project check of C0
passes (measure, 16 scan chains, reset simulation, routed netlist proof,
views); no ECO stage was needed, and the routed layout meets setup at SS down
to 863.9 ps (an estimate).
Its figures in the table's C0 column come from development runs in the working
checkout (`runs/c0-signoff-1.rst`, `runs/c0-trial.rst`), not yet from a
release run; release 1.2's run from a fresh clone is open.

**Release 1.1 is commit 66adf01** (`66adf010b99b2119c981d95657dbc1df743f3205`), which adds
the records of this run to commit 322e6da, whose flow, scripts and
configuration made it. Release 1.0 is commit 1e9c860. Releases are named by
commit in [doc/releases.rst](doc/releases.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, operations, results, ordering rules, registers, reset: the contract to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification: pipeline, hazards, entry move, SRAM port schedule, clock tree as built, scan, floorplan, power grid, B0 rounds, revision C0, cell count |
| [doc/design_review.rst](doc/design_review.rst) | Review table: every finding, its fix and the test or run that shows it |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration of the three revisions: edges, budgets, clock, supplies and bump sites, scan, views |
| [doc/releases.rst](doc/releases.rst) | Releases by commit: the runs their figures come from, what each closes and leaves open |
| [runs/](runs/) | Run table and records, layout pictures, sign-off excerpts |
| [tools/README.rst](tools/README.rst) | Which tool runs each step, and their versions |

## Targets against measured results

"Sign-off" is the whole `signoff` run of the release unless the row names
another; "measure" is `make measure` (A0), `make b0-measure` (B0) or `make
c0-measure` (C0) on the flow's extraction, in the same run. C0's column comes
from the development runs of `runs/c0-signoff-1.rst` on the layout that the
flow of commit 78d3618 builds.

| Target (statement of work) | A0, release 1.1 (322e6da) | B0, release 1.1 (rounds on that A0) | C0, 909 ps (development run, commit 78d3618) | Release 1.0 (A0 / B0) | State |
|---|---|---|---|---|---|
| Clock: A0 1041.6 ps, B0 1000 ps, C0 909 ps, at SS 0.63 V 100 C with OCV, setup | estimate: sign-off +67.3 ps (36 of 36 slack items); measure +60.8 ps at SS | estimate: sign-off +57.2 ps at 1000 ps; measure +47.2 ps at SS | estimate: sign-off +43.8 ps at 909 ps (36 of 36 slack items); measure +45.9 ps at SS; shortest period met at SS 863.9 ps (`make c0-shortest-period`) | estimate: +69.1 / +41.1 ps | A0, B0, C0 met (estimate) |
| Hold at FF and every corner | estimate: sign-off +14.0 ps; measure +14.3 ps at FF | estimate: sign-off +14.0 ps; measure +14.3 ps at FF | estimate: sign-off +11.1 ps; measure +11.6 ps at FF | estimate: +12.6 / +13.5 ps | A0, B0, C0 met (estimate) |
| B0 margin: A0's worst slack at 1000 ps, endpoints under 42 ps | estimate: +19.2 ps, 97 endpoints under 42 ps (measure) | - | - | estimate: +20.1 ps, 243 endpoints | reported |
| Insertion delay <= 350 ps, skew <= 80 ps, SRAM clock pins included | 311.9 / 63.6 ps at SS, 233.8 / 46.1 at TT, 189.7 / 35.4 at FF (measure) | the same (b0-measure) | 325.5 / 61.5 ps at SS, 241.6 / 41.2 at TT, 197.5 / 31.8 at FF (c0-measure) | 324.3 / 50.6 ps at SS | met; C0 met |
| Rectangle near 1.3:1 at 48% utilization; die at most 79,000 um2 | core 313.25 x 241.11 um (1.299:1), die 77,942 um2; 47.1% routed (measure), down 1.7 points with the area | the A0 outline | the A0 outline, die 77,942 um2; 47.2% routed (sign-off), 46.9% (c0-measure) | 48.8% routed | met; C0 met |
| Hold-repair cells at most 9,356 and 753 um2 (release 1.1) | 3,390 cells, 207.2 um2 (`make breakdown` on the release layout, `runs/breakdown-1.1.txt`) | - | 4,208 cells, 255.7 um2 (`make c0-breakdown`, `runs/breakdown-c0-1.txt`; reported, not bound for C0) | 18,712, 1,505.7 um2 | met; C0 reported |
| Standard-cell area at most 13,725 um2, taps and fill left out (release 1.1) | 13,144.2 um2, 81,125 logic instances | 13,146.6 um2 (sign-off size) | 12,988.5 um2, 81,690 cells (c0-measure; reported, not bound for C0) | 14,448.3 um2, 96,459 | met; C0 reported |
| Power no higher than release 1.0's | estimate: sign-off 85.6 mW | estimate: sign-off 87.2 mW | estimate: sign-off 91.2 mW: SRAMs 77.7 (29.2 from their Liberty at the workload, 48.5 the specification's fixed figures), standard cells 13.5 | estimate: 85.8 / 87.3 mW | met (estimate); C0 reported (plan: 93 mW or less) |
| SLVT at most 25% of cells | 0 of 81,125 cells | 2,000 of 81,125 (2.5%) | 12,393 of 81,690 cells (15.2%, c0-measure) | 0 / 2.1% | met; C0 met |
| At most 4% of instances changed by the ECO rounds | - | 2,062 of 81,125 logic instances (2.54%), limit 3,245 (`make eco-count`) | - (C0 is a new implementation, not an ECO) | 2,033 of 96,459 (2.11%) | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check passes | routing check passes | routing check passes | passes | met; C0 met |
| DRC (kit deck, no class beyond a stock block's) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows); on the same layout seeds 1 to 4: PASS for each, 160 windows each, 314 distinct windows of 800 with the default draw (`runs/drc-windows-1.1.txt`, run recovery) | estimate (SRAMs are abstracts): no marker (sign-off drc) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows) | estimate: no marker | met (estimate); C0 met (estimate) |
| Global route without overflow before detailed routing | 0 tracks; the flow stops otherwise | - | 0 tracks (attempt 3a of `runs/c0-trial.rst`); the flow stops otherwise | 0 | met; C0 met |
| Static IR drop within 3% per rail (the limit in doc/integration.rst, Power), also at B0's power | estimate: VDD 2.46%, VSS 2.41% (`scripts/ir_report.py`) | estimate: VDD 2.55%, VSS 2.49% at B0's 87.2 mW | estimate: VDD 2.72%, VSS 2.66% at C0's 91.2 mW | estimate: 2.47 / 2.41%; 2.55 / 2.49% | met (estimate); C0 met (estimate) |
| Slew, capacitance, fanout limits, port buffers | electrical 13 of 13 in both modes at every corner (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins) | 13 of 13 | met (estimate); C0 met (estimate) |
| Full scan, 16 chains | 16 chains of 1,013 or 1,014 flops shift a pattern through (`make scan-test`) | the same chains (the rounds resize, swap and move cells, none added or removed) | 16 chains shift a pattern through (`make c0-scan-test`) | 16 chains | met; C0 met |
| No control output unknown after reset (four-state simulation) | `make reset-sim` passes on the RTL and the final netlist | - | `make c0-reset-sim` passes on the RTL and the final netlist | passes | met; C0 met |
| Netlist proved equal | `make equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | rounds 1 and 2 equal to A0's routed netlist, register by register (`make eco-equiv`) | `make c0-equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | as now | met; C0 met |
| About 50,000 cells | 63,711 after flat synthesis at `N_SEARCH` = 3, the allowed value nearest 50,000 (plan corrected; by unit in `doc/cell_count.rst`) | same netlist | 67,965 after flat synthesis at 909 ps (sign-off size) | same | corrected |
| One header and one post every 5 cycles (bins up to 16 entries) | 4.343 cycles per pair (sign-off bench) | same RTL | 4.343 cycles per pair (sign-off bench at C0) | same | met; C0 met |
| The same rate on a bin spread over eight rows (R2-3) | 4.616 cycles per pair over the steady window, settled after 16 pairs (entry move) | same RTL | 4.616 cycles per pair (sign-off bench at C0) | same | met; C0 met |
| Header result within 7 + rows - 1 cycles | worst excess -1 (sign-off bench) | same RTL | worst excess -1 (sign-off bench at C0) | same | met; C0 met |
| Port budgets 40/50/45% of the period, drivers and loads | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass at 909 ps | pass | met; C0 met |
| Bench, coverage, mutants | bench 15 of 15 items (12 runs), coverage passes; mutants 28 of 30 over all modules and 18 of 20 in control logic; the four survivors have the argument why no input tells them from the design (rows MUT-1, MUT-17, MUT-91, MUT-107 in `doc/design_review.rst`) | same RTL | bench 15 of 15, coverage, mutants 28 of 30 and 18 of 20 (C0 sign-off) | 28 of 30, 18 of 20 | met; C0 met |
| Whole sign-off | SIGNOFF PASS, 27 checks, fresh clone (`runs/release-1.1-a0-excerpt.txt`); its timing, power, IR, DRC and LVS are estimates | SIGNOFF PASS, 28 checks, fresh clone (`runs/release-1.1-b0-excerpt.txt`); estimates as A0's | SIGNOFF PASS, 28 checks (`make signoff-c0 SIGNOFF_FLAGS=--record`, `runs/c0-layout1-record-excerpt.txt`); in the working checkout, not yet a release run; estimates as A0's | SIGNOFF PASS both, fresh clone | met (estimate); C0 met (estimate, development run) |

"Estimate" marks a figure that rests on the SRAMs' models. The kit gives
`fakeram7_256x256` and `fakeram7_64x28` one Liberty view, at typical
conditions (0.7 V, 25 C: clock to `rd_out` 218 ps, setup and hold 50 ps),
which the flow, sign-off, B0's rounds and the views read at SS, TT and FF
alike; the functional constraints derate only the SRAMs' cell delay, by 10%
(a 240 ps read), not their setup and hold checks. The SRAMs' power is that
view's at the workload plus the specification's fixed figure per macro, and
the IR drop rests on that power. In the layout the SRAMs are abstracts (LEF only), so DRC
and LVS do not see inside them. The SRAM read access and setup times at SS up
to which each revision's SRAM paths still close are in
[doc/integration.rst](doc/integration.rst), section SRAM timing these views
rest on.

## Building

The flow needs the machine's installed tools: the `signoff` sign-off command,
the synthesis, place-and-route and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys and KLayout. `build/` may be a link to a folder
outside the checkout. Each stage keeps a hash of its inputs and runs again only
when they change.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at `N_SEARCH` = 3 (`make synth N_SEARCH=4` for another size) |
| `make place` | Floorplan, SRAM placement, pins, taps, power grid, scan swap and stitching, placement |
| `make final` | Clock tree, repair, routing, fill, DEF and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make measure` | The project's own measurements: utilization, SLVT share, insertion and skew, slack at 1000 ps, conformance |
| `make signoff-a0` | The whole sign-off run of A0 (`SIGNOFF_FLAGS=--record` records it in `runs/signoff.csv`) |
| `make signoff-all` | A0: the whole sign-off run, then the proof of the routed netlist against the RTL, the measurements, the scan test, the reset simulation and the IR report per rail |
| `make signoff-b0` | The whole sign-off run of B0 |
| `make signoff-all-b0` | B0: the ECO rounds from A0's layout and sign-off parasitics, the count, the proof, the whole sign-off run, the measurements and the IR report |
| `make signoff` | All three revisions from the RTL to GDS: the A0 and B0 chain (A0's build and sign-off, then B0's rounds, sign-off and checks with A0's checks beside them, then the views of both read back) then C0's build, sign-off, checks and views check, one chain after the other (two whole sign-off runs side by side exceed the machine's memory), each step printed with its start and end; the logs are `build/signoff-chain.log` and `build/signoff-c0-chain.log` |
| `make c0` | Revision C0 from the RTL to GDS in `build/c0` (`C0_BUILD`) at 7 threads (`C0_THREADS`) |
| `make c0-TARGET` | Any target above for C0, in its build folder with its settings, constraints and sign-off configuration: `c0-synth`, `c0-place`, `c0-grt`, `c0-route`, `c0-views`, `c0-measure`, `c0-scan-test`, `c0-reset-sim`, `c0-equiv-routed`, `c0-hold-margin`, `c0-sram-timing`, `c0-shortest-period`, `c0-breakdown`, `c0-picture` ... |
| `make signoff-c0` | The whole sign-off run of C0 (`signoff/tme_c0.toml`) into `build/signoff-c0` |
| `make signoff-all-c0` | C0: the whole sign-off run and the checks after it (`make checks`: routed netlist proof, measurements, scan test, reset simulation, IR report) |
| `make views-check-c0` | Every view of C0 read back by the tool that uses it |
| `make grt` | The global route stage alone (its repair and the overflow check), for trials judged before detailed routing |
| `make path-classes` | Worst setup slack at SS by path class (register, SRAM, port to register, SRAM, port) of a stage database, routed again as the global route stage routes it (`PATH_CLASSES_ODB`, `PATH_CLASSES_PARASITICS`) |
| `make shortest-period` | The shortest period at which the routed layout meets setup at SS, by bisection on sign-off's SS parasitics (else the hand-off SPEF) |
| `make grt-picture` | Pictures of the tree stage's DEF with the global router's congestion map |
| `make grt-check-fault` | The global route overflow check, seen to stop on a route with half of every layer held back |
| `make equiv-routed` | The routed netlist (`6_final.odb`) proved equal to the RTL; `make equiv-routed-fault` shows the check finding an inverted register input |
| `make reset-sim` | Four-state reset simulation of the RTL and of the final netlist |
| `make early` | Early sign-off of the placed layout: constraints, exceptions, taps |
| `make cell-count` | Cell count by unit into `doc/cell_count.rst` |
| `make breakdown` | Instances, area and power of the final layout by class (flops, clock tree, hold repair by the pin its chain ends at, repair buffers, logic, port buffers, taps, fill) into `$(BUILD)/breakdown.txt`; `BREAKDOWN_DEF`, `BREAKDOWN_POWER` (sign-off's `power/instances.tsv`, read when it is there); `make breakdown-tiny` and `make breakdown-fault` run it on a small good layout and on bad inputs |
| `make hold-margin` | The flow's hold slack after the tree and after the global route stage against sign-off's at every mode and corner, by endpoint class (`RESULTS`, `SIGNOFF_OUT`); `make hold-margin-fault` shows it stopping on a sign-off folder with a corner missing |
| `make sram-timing` | SRAM clock pins against the registers, hold of every SRAM input by pin class, setup into and out of the SRAMs, on a stage database |
| `make hold-count` | Hold cells of a tree-stage database by endpoint class, scan links by clock leaf |
| `make repair-buffers` | Repair buffers and inverters by original net, class, stage and place (`runs/repair-buffers-1.0.txt`); `make repair-buffers-fault` on a bad name list |
| `make ci` | What CI runs (below) |
| `make b0` | Revision B0: timing ECO rounds (`eco/round1.tcl` ...) on a copy of the routed A0 database, then B0's DEF, netlist and GDS; `A0_BUILD`, `A0_SIGNOFF`, `B0_BUILD`, `ECO_ROUNDS` |
| `make eco-round1` (`2`, `3`) | One ECO round into `$(B0_BUILD)/roundN` |
| `make eco-count` | Changed instances of all rounds (B0 DEF against A0 DEF) against 4% of A0's standard-cell logic instances |
| `make b0-frozen` | Writes the moved and added cells into `[frozen]` of `signoff/tme_b0.toml` |
| `make eco-equiv` | Each round's netlist proved equal to A0's, register by register |
| `make b0-views` | B0's hand-off views, as `make views` writes A0's |
| `make views-check` | Every view of A0 and B0 read back by the tool that uses it |
| `make b0-measure` | Insertion delay, skew and slack at every corner on B0, and A0's slack under B0's constraints |
| `make eco-count-fault`, `eco-equiv-fault`, `views-check-fault` | The B0 checks, each seen to fail on a bad input |

The area recovery of release 1.1 is in the flow's defaults (`flow/config.mk`).
Given on the command line, `TME_HOLD_MARGINS=uniform TME_SRAM_CLOCK_EARLY=
TME_SCAN_ORDER=0 TME_HOLD_CELLS=` build release 1.0's layout again (one hold
margin of 25 ps, the SRAM clock buffers beside the nearest leaf buffer, the
scan order of the stitch, buffers only for hold).
`TME_PLACE_DENSITY` and `TME_GPL_NET_WEIGHT_MAX` are placement trials whose
defaults are release 1.0's (`runs/repair-placement-1.rst`); C0 sets its own
density in `flow/c0.mk`.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/tme_a0.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement with the early sign-off, the floorplan and scan
conformance check, the measurement scripts against a bad layout, the
equivalence check of the placed netlist against the RTL, the changed-instance
count of B0 against its two bad inputs (`make eco-count-fault`), the layout
breakdown on a small layout and on its bad inputs (`make breakdown-tiny`,
`make breakdown-fault`), the hold margin comparison on a sign-off folder
with a corner missing (`make hold-margin-fault`), and the four-state reset
simulation of the RTL with its fault case. CI in a fresh clone of commit
105c640 with an empty HOME: 12 passed, 0 failed, 17 min 36 s; in a fresh
clone of 322e6da for release 1.1: 12 passed, 0 failed,
1,430 s (`runs/release-1.1.rst`). CI builds only A0; C0's checks run with
`make signoff-all-c0`.

## Open items

What is open, with its reason:

- **Release 1.2's run has not been made**: C0's figures come from
  development runs in the working checkout (`runs/c0-signoff-1.rst`); the
  fresh-clone `make signoff SIGNOFF_FLAGS=--record` of all three revisions,
  with A0's final DEF compared byte for byte with release 1.1's and B0's
  `frozen` on its committed list (review rows CR-2 and CR-3), is open. The
  new `make signoff` (the A0 and B0 chain and C0 side by side) has been run
  only in its parts, not as a whole.
- **C0's own hold margins are not applied**: `make c0-hold-margin` on C0's
  layout gives base 17 ps, 23 across clock leaves, 19 at input ports and
  25 at SRAM inputs (doc/plan.rst, Revision C0, Hold margins); the layout
  built with them failed sign-off's electrical check on four clock-gate
  test-enable pins (slew 0.328 ns at SS against 0.32 ns), and its sign-off
  was stopped there. C0 keeps A0's margins, with which its sign-off hold is
  +11.1 ps.
- **C0's power is mostly the SRAMs**: of 91.2 mW (an estimate), 77.7 mW is the SRAMs'
  (29.2 mW from their Liberty views at the workload, 48.5 mW the
  specification's fixed figures that sign-off adds) and 13.5 mW the
  standard cells.
- **C0's sign-off rtl is not a full proof either**: 56 of 50,982 compare
  points rest on random cycles; `make c0-equiv-routed` decides every point
  (EQUIVALENT).
- **B0's list of moved cells is a committed file**: `[frozen] except` in
  `signoff/tme_b0.toml` names the cells that B0's rounds may move; `make
  b0-frozen` writes it and it is committed, but `make signoff` does not write
  it, so any change of the A0 layout needs `make b0` and `make b0-frozen` run
  and the list committed before a release run (review row AR-10). The list of
  commit 322e6da matches the rounds of release 1.1 (`frozen` passed, 12 of 12
  items).
- **Repair buffers are not cut** (review row AR-8): 12,773 repair buffers and
  inverters (1,042.2 um2), as many as release 1.0's. Half of them come from
  the placer's own repair in timing-driven global placement; fewer placement
  repair passes, densities of 0.70 to 0.80 and a stronger timing weight each
  overflowed the global route, also with release 1.1's hold settings
  (`runs/repair-placement-1.rst`). The area target is met without them.
- **Hold margins on the new layout** (`runs/hold-margin-1.1.txt`): the SRAM
  inputs' difference moved to -17.9 ps against their 16 ps margin and D from a
  register to -9.4 ps against the 11 ps base; sign-off hold is +14.0 ps
  in the release run, and the margins were not changed again (doc/plan.rst, Hold
  margins).
- **One global route spot** (review row AR-9): at (239.4, 122.5) um on M4 two
  partial flows (class margins alone, SRAM clock alone) ended 1 track over;
  the flow with all of release 1.1's settings routes without overflow.
- **B0's round 1** gains little: A0 met 1000 ps before the rounds (26.5 ps on
  sign-off's parasitics in the release 1.1 run, 28.6 ps in release 1.0), its resized
  cells (102) gained about 10 ps on the estimated wires, and the detailed
  route took most of it back (28.4 ps after it); round 2's SLVT swaps carry
  B0's margin.
- **Global route reserves**: the overflow reached 0 by lowering the router's
  reserve from the platform's 25% to 15% on M2, 20% on M3, 10% on M4 and M5
  and none on M6 and M7, and by routing the repaired netlist once more as a
  whole; keep-outs in front of the SRAM pin faces made it worse
  (`runs/a0-route-4.rst`). Detailed routing ended clean from route 7 on
  (route 6 left 9 grid markers, mended in the grid script).
- **Bump sites** are an integration assumption (`doc/integration.rst`): the
  IR figures hold for a staggered array with VDD and VSS alternating along
  every row and column, one site per 2,500 um2 for each rail. A sparser array
  or one that leaves a die edge without a rail needs the figure measured again.
- **Designed clock trunk**: the trunk and taps of the first plan gave worse
  slack and hold than the tree builder's tree, which the flow keeps
  (`runs/a0-route-2.rst`); the trunk stays selectable.
- **Header latency in the bench is a figure, not a failing check**: every run
  without result back-pressure prints `hdr_latency_excess_cycles`, and
  sign-off's goals check holds the worst over all runs to 0 or less (-1); a
  run itself does not fail on an excess, so a mutant whose only effect is a
  later header result would be caught by no run. None of the four surviving
  mutants is of that kind (rows MUT-1, MUT-17, MUT-91, MUT-107).
- **Sign-off rtl is not a full proof**: it leaves the compare points it cannot
  decide to 64 random runs of 20,000 cycles: 80 of A0's 50,982 compare
  points and 80 of B0's in the release 1.1 run (105 and 16,221 in
  release 1.0's; a run at commit a46d558 on release 1.0's layouts left
  16,221 of A0's and 105 of B0's), so the set it decides differs from run to
  run.
  The project's eqcheck proofs decide every point: the routed A0 netlist
  against the RTL (`make equiv-routed`) and each B0 round against A0
  (`make eco-equiv`).
- **DRC is sampled**: sign-off's drc runs the deck on 160 of the die's 800
  windows (its note). On the layout of release 1.1 (built byte for byte by
  the release run and by run recovery), `signoff run signoff/tme_a0.toml
  --only drc --seed N` for seeds 1 to 4 gave PASS for each, 160 windows
  each, 314 distinct windows of 800 with the default draw
  (`runs/drc-windows-1.1.txt`, `runs/recovery-1.rst`); 486 windows have not
  been checked. C0's sign-off drc ran 160 windows with the default draw, and
  `signoff run signoff/tme_c0.toml --only drc --seed 2` another draw of 160:
  PASS (`runs/c0-signoff-1.rst`).
- A whole sign-off run takes 70 to 100 minutes here, most of it in drc and in
  the timing audit of the constraints; the configurations set `patience = 6`
  since that audit ran past 60 minutes on a loaded machine. `make signoff`
  took 4 h 59 min from a fresh clone for release 1.1 (`runs/release-1.1.rst`)
  and 4 h 56 min for release 1.0.

Sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed
off. The project's own scripts cover what it does not measure: utilization,
SLVT share, insertion delay and skew, slack at 1000 ps, floorplan and scan
conformance (`make measure`, `make b0-measure`), the scan shift simulation
(`make scan-test`), the four-state reset simulation (`make reset-sim`), the IR
drop per rail (`scripts/ir_report.py`), the global route overflow check
(`flow/grt_check.tcl`), the changed-instance count (`make eco-count`), the
layout breakdown by class (`make breakdown`), the hold margin comparison
(`make hold-margin`), the SRAM timing report (`make sram-timing`), the repair
buffer report (`make repair-buffers`), the windows of a drc run (`make
drc-windows`), the views check (`make views-check`, `make views-check-c0`),
the slack by path class (`make path-classes`) and the shortest period met
(`make shortest-period`). Each of them is seen
to fail on a bad input (`make test-checks`, `make scan-test-fault`, `make
reset-sim-fault`, `tests/cases/ir_over`, `make grt-check-fault`, `make
eco-count-fault`, `make views-check-fault`, `make breakdown-fault`, `make
hold-margin-fault`, `make repair-buffers-fault`, `make drc-windows-fault`).
