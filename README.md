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

![Routed A0 layout of the RTL with the entry move's store reservation](runs/layout-small.png)

**State.** The RTL of commit b744f76 mends the entry move under traffic
(review rows MOVE-1 and SET-1): a store into the moving bin no longer takes a
move's target slot, the move's source is not in the row that stores fill, and
no decision is granted in a move's copy push cycle. Header and post pairs on a
bin that removals left spread now meet the 5-cycle rate (bench test
`move_traffic`: 4.965 cycles a pair at worst, against 7.97 before;
`runs/move-traffic-1.rst`), and the header latency bound holds with no cycle
to spare (row MOVE-2). The three revisions were laid out again from it in the
working checkout, one whole sign-off at a time (`runs/move-signoff-1.rst`):
A0, with its global placement density lowered from 0.60 to 0.58 so that its
global route ends without overflow (`runs/a0-route-10.rst`), ends in SIGNOFF
PASS (28 checks); B0, by its two ECO rounds on that layout, ends in SIGNOFF PASS (29 checks); C0,
whose flow now swaps SLVT cells with slack to spare back to LVT so that its
SLVT share stays under the 25% (`runs/c0-route-4.rst`), ends in SIGNOFF PASS (28 checks). Every
project check of A0, B0 and C0 passes, A0's slack at 1000 ps
among them (+16.0 ps on the flow's extraction, -10.5 ps before). The
table's figures come from these runs; the RTL before b744f76 and its
figures are in release 1.2 (`runs/clean-run-2.rst`).

**Releases.** Release 1.1 is commit 66adf01
(`66adf010b99b2119c981d95657dbc1df743f3205`), with the RTL before the mend;
its records are `runs/release-1.1.rst`. Release 1.0 is commit 1e9c860.
Release 1.2, with C0, is commit 340b43c (`340b43ceb095624b76bc733159a803383c416364`), the records of the run of
`runs/clean-run-2.rst` on commit b916009. Releases are named by commit in
[doc/releases.rst](doc/releases.rst).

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

"Sign-off" is the revision's whole `signoff` run in the working checkout
(`runs/move-signoff-1.rst`); "measure" is `make measure` (A0), `make
b0-measure` (B0) or `make c0-measure` (C0) on the flow's extraction of the same
layout. A0 is the layout of commit 5a013c9's flow, B0 the rounds on it
(`[frozen] except` of commit ed40e40), C0 its layout 4c (commit 9c178ac), all
from the RTL of b744f76. The release 1.2 column is from that release's run
(`runs/clean-run-2.rst`), with the RTL before b744f76.

| Target (statement of work) | A0, this RTL | B0, rounds on that A0 | C0, 909 ps, this RTL | Release 1.2 (A0 / B0 / C0) | State |
|---|---|---|---|---|---|
| Clock: A0 1041.6 ps, B0 1000 ps, C0 909 ps, at SS 0.63 V 100 C with OCV, setup | estimate: sign-off +66.4 ps (36 of 36 slack items); measure +57.6 ps at SS | estimate: sign-off +49.6 ps at 1000 ps; measure +41.5 ps at SS | estimate: sign-off +33.8 ps at 909 ps (36 of 36 slack items); measure +25.8 ps at SS | +39.2 / +41.8 / +33.8 ps | A0 met (estimate); B0 met; C0 met |
| Hold at FF and every corner | estimate: sign-off +14.4 ps; measure +14.5 ps at FF | estimate: sign-off +14.4 ps; measure +14.5 ps at FF | estimate: sign-off +11.5 ps; measure +11.7 ps at FF | +15.7 / +15.7 / +11.6 ps | A0 met (estimate); B0 met; C0 met |
| B0 margin: A0's worst slack at 1000 ps, endpoints under 42 ps | +16.0 ps, 1,109 endpoints under 42 ps (measure); +26.0 ps on sign-off's parasitics (B0's round 1 report) | - | - | -10.5 ps, 670 endpoints | reported |
| Insertion delay <= 350 ps, skew <= 80 ps, SRAM clock pins included | 333.4 / 66.5 ps at SS, 249.7 / 49.4 at TT, 202.2 / 39.0 at FF (measure) | the same (b0-measure) | 333.7 / 68.7 ps at SS, 248.2 / 46.1 at TT, 203.4 / 38.2 at FF (c0-measure) | 343.4 / 64.1, 343.4 / 64.1, 345.1 / 61.7 ps at SS | met |
| Rectangle near 1.3:1 at 48% utilization; die at most 79,000 um2 | core 313.25 x 241.11 um (1.299:1), die 77,942 um2, the released outline; 47.2% routed (measure) | the A0 outline | the A0 outline; 47.5% routed (c0-measure) | 47.1 / 47.1 / 47.2% | met |
| Hold-repair cells at most 9,356 and 753 um2 (release 1.1) | 4,065 cells, 247.96 um2 (`make breakdown`, `runs/breakdown-move-1.txt`) | - | 4,992 cells, 310.9 um2 (`make c0-breakdown`, `runs/breakdown-c0-move-1.txt`; reported, not bound for C0) | 3,452 cells, 207.5 um2 (A0) | A0 met; C0 reported |
| Standard-cell area at most 13,725 um2, taps and fill left out (release 1.1) | 13,183.9 um2, 81,860 logic instances (measure) | 13,185.0 um2 (b0-measure) | 13,436.0 um2, 84,909 cells (c0-measure; reported, not bound for C0) | 13,135.5 / 13,135.5 / 13,246.0 um2 | A0 met; C0 reported |
| Power no higher than release 1.0's (85.78 / 87.35 mW) | estimate: sign-off 85.79 mW | estimate: sign-off 87.35 mW | estimate: sign-off 91.70 mW | 86.11 / 87.68 / 91.38 mW | A0 missed by 0.01 mW; B0 missed by 0.01 mW; C0 reported (plan: 93 mW or less) |
| SLVT at most 25% of cells | 0 of 81,860 cells | 2,000 of 81,860 (2.4%) (b0-measure) | 19,531 of 84,909 cells (23.0%) (c0-measure), after `flow/vt_recover.tcl` (27.1% without it) | 0 / 2.5% / 23.2% | met |
| At most 4% of instances changed by the ECO rounds | - | 2,094 of 81,860 logic instances (2.56%), limit 3,274 (`make eco-count`) | - (C0 is a new implementation, not an ECO) | 2,007 of 80,642 (2.49%) | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check passes | routing check passes | routing check passes | passes | A0 met; B0 met; C0 met |
| DRC (kit deck, no class beyond a stock block's) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows) | estimate (SRAMs are abstracts): no marker (sign-off drc) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows) | no marker | A0 met (estimate); B0 met; C0 met |
| Global route without overflow before detailed routing | 0 tracks at a global placement density of 0.58 (2 tracks at 0.60, `runs/a0-route-10.rst`); the flow stops otherwise | - | 0 tracks; the flow stops otherwise | 0 | met |
| Static IR drop within 3% of the 0.7 V supply per rail (21 mV; doc/integration.rst, Power) | estimate: VDD 17.1 mV (2.45%), VSS 16.7 mV (2.39%) (`scripts/ir_report.py`) | estimate: VDD 17.7 mV (2.53%), VSS 17.3 mV (2.47%) at B0's 87.35 mW | estimate: VDD 19.2 mV (2.74%), VSS 18.8 mV (2.68%) at C0's 91.70 mW | 2.46 / 2.40%; 2.54 / 2.48%; 2.73 / 2.67% | A0 met (estimate); B0 met; C0 met |
| Slew, capacitance, fanout limits, port buffers | electrical 13 of 13 in both modes at every corner (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins), with the flow's repair of the scan enable network (review row CR-6) | 13 of 13 | A0 met (estimate); B0 met; C0 met |
| Full scan, 16 chains | 16 chains of 1,014 or 1,015 flops shift a pattern through (`make scan-test`) | the same chains (the rounds resize and swap cells, none added or removed) | 16 chains shift a pattern through (`make c0-scan-test`) | the same | met |
| No control output unknown after reset (four-state simulation) | `make reset-sim` passes on the RTL and the final netlist | - | `make c0-reset-sim` passes on the RTL and the final netlist | passes | met |
| Netlist proved equal | `make equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | rounds 1 and 2 equal to A0's routed netlist, register by register (`make eco-equiv`) | `make c0-equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | as now | met |
| About 50,000 cells | 64,008 after flat synthesis at `N_SEARCH` = 3, the allowed value nearest 50,000 (plan corrected; by unit in `doc/cell_count.rst`) | same netlist | 66,587 after flat synthesis at 909 ps (sign-off size) | 65,200 / 67,797 | corrected |
| One header and one post every 5 cycles (bins up to 16 entries) | 4.338 cycles per pair (sign-off bench, workload); 4.965 at worst on bins that removals left spread (`move_traffic`, review row MOVE-1) | same RTL | 4.338 cycles per pair; `move_traffic` 4.965 (sign-off bench at C0) | 4.338; the `move_traffic` cases took up to 7.97 | met |
| The same rate on a bin spread over eight rows (R2-3) | 4.616 cycles per pair over the steady window, settled after 16 pairs (entry move) | same RTL | 4.616 cycles per pair (sign-off bench at C0) | 4.616 | met |
| Header result within 7 + rows - 1 cycles with `res_ready` high from acceptance | worst excess 0 over the bench runs, -1 in the workload (sign-off bench); the bench checks every header whose `res_ready` stays high, in every run, also after stalls (ADM-2); no cycle to spare (review row MOVE-2) | same RTL | worst excess 0 (sign-off bench at C0) | -1 | met |
| Headers not held back without bound by commands (interface: at most 32 cycles) | at most 20 cycles under cancel, post and random command streams; cancels beside headers at the full rate end in at most 17 cycles (bench `cancel_stream`, `cancel_fair`) | same RTL | same RTL | the same | met |
| Port budgets 40/50/45% of the period, drivers and loads | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass at 909 ps | pass | A0 met; B0 met; C0 met |
| Bench, coverage, mutants | bench 15 of 15 items (12 runs, with test `move_traffic`), coverage passes; mutants 28 of 30 over all modules and 17 of 20 in control logic, survivors 2, 17, 90, 91 and 105 (rows MUT-1, MUT-17, MUT-90, MUT-91 of `doc/design_review.rst`; 105, MUT-107's change, counted a survivor under load as in CI of commit 4c9fba4) | same RTL; B0's run: 28 of 30 and 18 of 20, survivors 2, 17, 90 and 91 | bench 15 of 15, coverage, mutants 28 of 30 and 18 of 20 (C0 sign-off) | 28 of 30, 17 of 20 | met |
| Whole sign-off | SIGNOFF PASS tme_a0, 28 checks (working checkout, `runs/move-signoff-1-a0-excerpt.txt`); its timing, power, IR, DRC and LVS are estimates | SIGNOFF PASS tme_b0, 29 checks (working checkout, `runs/move-signoff-1-b0-excerpt.txt`); estimates as A0's | SIGNOFF PASS tme_c0, 28 checks (working checkout, `runs/move-signoff-1-c0-excerpt.txt`); estimates as A0's | SIGNOFF PASS all three (fresh clones) | A0 met (estimate); B0 met; C0 met |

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
| `make c0-test-enable-repair-fault` | C0's scan enable repair on its global route stage database: it passes as it is, and stops once the `scan_en` port is held to a slew of 1 ps |
| `make c0-vt-recover-fault` | C0's SLVT share step (`flow/vt_recover.tcl`) on its global route stage database: it passes as it is, and stops once cells are swapped to SLVT over 25% with no slack allowed for a swap back |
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
TME_SCAN_ORDER=0 TME_HOLD_CELLS= TME_CELL_PAD=0` select release 1.0's flow
settings (one hold margin of 25 ps, the SRAM clock buffers beside the nearest
leaf buffer, the scan order of the stitch, buffers only for hold, no
padding), on the mended RTL; the layouts of releases 1.0 and 1.1 come from
their own commits.
`TME_PLACE_DENSITY` (A0's default 0.58 since the entry move's store
reservation, 0.60 before, `runs/a0-route-10.rst`) and `TME_GPL_NET_WEIGHT_MAX`
(release 1.0's default) are placement trials (`runs/repair-placement-1.rst`);
C0 sets its own density in `flow/c0.mk`. `TME_CELL_PAD` (default 1) pads every cell by one
site in global placement, which A0's global route needs with the mended RTL
(`runs/mend-1.rst`); `TME_CELL_PAD=0` builds without it.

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
ed40e40 (this RTL, before the records of its sign-offs) with an empty HOME:
12 passed, 0 failed, 1,629 s, beside B0's whole sign-off
(`runs/move-signoff-1.rst`); of commit
e2d270a with an empty HOME: 12 passed, 0 failed, 1,257 s, beside C0's
views check (`runs/clean-run-1.rst`); of commit
4c9fba4 with an empty HOME: 12 passed, 0 failed, 801 s, beside a whole
sign-off run (`runs/mend-2.rst`); of commit 7fc9a5b: 791 s (`runs/mend-1.rst`);
in a fresh clone of 322e6da for release 1.1: 12 passed, 0 failed, 1,430 s
(`runs/release-1.1.rst`). CI builds only A0; C0's checks run with `make
signoff-all-c0`.

## Open items

What is open, with its reason:

- **This RTL's layouts were not built by `make signoff`, nor from a fresh
  clone** (`runs/move-signoff-1.rst`): each stage ran by its own make target
  in the working checkout, one whole sign-off at a time, B0's rounds and the
  project's checks beside A0's sign-off. Release 1.2's run
  (`runs/clean-run-2.rst`) did not run `make signoff` to its end either: its
  C0 chain ran as the same steps in a second clone.
- **Not run on this RTL's layouts**: `make c0-shortest-period` (stopped
  after 30 minutes beside C0's sign-off; release 1.2's C0 met 852.7 ps), `make
  hold-margin` and sign-off drc with other seeds. The views of all three
  were read back (`make views-check`, `make views-check-c0`: 26 and 13
  views pass).
- **B0's sign-off rtl check decided fewer points**: it left 16,223 of 51,003
  compare points to random simulation (A0's run 83, C0's 100), the SRAM
  macros' pins among them; it passed, and `make eco-equiv` proves both rounds
  equal to A0 register by register.
- **The scan enable repair is C0's only** (review row CR-6): the
  constraints hold `scan_en` constant, so no repair of the flow sees the
  slew of the scan enable network, which sign-off checks. C0's flow repairs
  it with `scan_en` free after the global route stage
  (`flow/test_enable_repair.tcl`; on layout 4c no pin was over the limit and
  it added 2 cells); A0 and B0 are built without it and rest on their
  sign-off's electrical check.
- **A0's power is 0.01 mW over release 1.0's**: 85.79 mW against 85.78 mW
  (the target "no higher than release 1.0's"; release 1.2: 86.11 mW).
  B0 takes 87.35 mW, 0.01 mW over release 1.0's (87.353 against 87.345 mW; release 1.2: 87.68 mW).
- **A0 keeps less than its 42 ps for B0**: A0 meets 1041.6 ps (sign-off
  +66.4 ps) and 1000 ps (+16.0 ps on the flow's extraction, `make measure`;
  +26.0 ps on sign-off's parasitics), but 1,109 endpoints are under 42 ps at
  1000 ps. B0's round 1 resized 151 cells (+21.0 ps on the rounds' own
  extraction) and round 2's 2,000 SLVT swaps carry B0 to +40.8 ps
  (round 2's report) and +49.6 ps (sign-off) at 1000 ps.
- **Margins near their limits**: the clock insertion delay at SS is 333.4 ps
  for A0 and B0 and 333.7 ps for C0 (limit 350), C0's skew at SS 68.7 ps
  (limit 80); C0's SLVT share is 23.0% (limit 25%) only after
  `flow/vt_recover.tcl` swaps 3,466 cells back to LVT.
- **Mutant MUT-94 has no test for PRQ context 2** (`doc/design_review.rst`):
  an entry move's switch that ignores a search of one context on the moving
  bin. Test `move_context` (run
  `test=seq_wrap+urgent_order+merge_forward+move_context`) fails the draw's
  instance (PRQ context 1) and the copies of the RTL with PRQ context 0 or a
  UMQ context stuck; sign-off `--only mutants` with it: 28 of 30 and 18 of
  20, survivors 2, 17, 90 and 91. For PRQ context 2, which only headers take,
  no input was found: an argument from the RTL (review row MUT-94) says that
  no header holds context 2 in a cycle in which that compare alone could
  hold back a switch, and a monitor
  over 14.0 million bench cycles saw none, but eqcheck on the RTL against
  that copy ended inconclusive after 2,218 s, so it is not proved. At
  `N_SEARCH` 4 to 6 the test does not reach PRQ contexts 2 and up.
- **A list of 16 live entries with pairs in flight is outside the rate's
  figure** (review row SET-1): with four pairs in flight such a list holds up
  to 20 live entries, more than the statement of work's 16. At three rows it
  is spread only in cycles in which no pair's entry is stored, so it can stay
  at three rows while pairs go on, and the interface does not ensure the rate
  there. In the probe that found it (`runs/settle-probe-1.rst`, 48 starts at
  each of `N_SEARCH` 3 and 6) every window now began at two rows, at 4.616
  and 4.960 cycles a pair (`runs/move-traffic-1.rst`). At two rows such pairs
  take 4.66 cycles at `N_SEARCH` = 3 and 5.00 at 4 to 6.
- **The header latency bound holds with no cycle to spare** (review row
  MOVE-2): a move's copy push now takes a decision cycle, and the worst
  excess in six of the twelve bench runs rose from -1 to 0 cycles. The bound
  is shown by the bench's check of every header, not proved.
- **The stall latency test shows the old fault at `N_SEARCH` = 3 too**:
  its drawn cases met the bound at 3 on the RTL before the mend (worst
  excess 0) and failed only at 6 (excess 2, `runs/mend-1.rst`); its cancel
  cases (a header behind late command results of its bin and a later
  header of another bin) fail that RTL at 3 to 6 (a result 8 cycles after
  acceptance, bound 7), and the mended RTL passes them at 3 to 6.
- **C0's own hold margins are not applied**: `make c0-hold-margin` on C0's
  first layout gave base 17 ps, 23 across clock leaves, 19 at input ports and
  25 at SRAM inputs (doc/plan.rst, Revision C0, Hold margins); the layout
  built with them failed sign-off's electrical check on four clock-gate
  test-enable pins (slew 0.328 ns at SS against 0.32 ns), the scan enable
  network that C0's flow now repairs; they were not tried again with that
  repair. C0 keeps A0's margins, with which its sign-off hold is +11.5 ps.
- **C0's power is mostly the SRAMs**: of 91.70 mW (its sign-off, an estimate), 77.71 mW is the SRAMs' (their Liberty views at the workload and the specification's fixed figures) and 13.98 mW the standard cells.
- **B0's list of moved cells is a committed file**: `[frozen] except` in
  `signoff/tme_b0.toml` names the cells that B0's rounds moved (28 resized
  cells that legalization moved); `make b0-frozen` writes it, but
  `make signoff` does not, so any change of the A0 layout needs `make b0`
  and `make b0-frozen` run and the list committed before a release run
  (review row AR-10).
- **Repair buffers are not cut** (review row AR-8): 12,307 repair buffers and
  inverters (1,008.3 um2) in A0 (`runs/breakdown-move-1.txt`). Half of them come from the placer's own repair
  in timing-driven global placement; fewer placement repair passes,
  densities of 0.70 to 0.80 and a stronger timing weight each overflowed the
  global route (`runs/repair-placement-1.rst`).
- **Hold margins not compared again**: `make hold-margin` was not run on the
  layouts of the mended RTL or of this RTL; on release 1.1's it gave the
  differences of `runs/hold-margin-1.1.txt`, and sign-off hold is +14.4 ps
  for A0 now.
- **Global route reserves**: the overflow reaches 0 with the router's
  reserve lowered from the platform's 25% to 15% on M2, 20% on M3, 10% on M4
  and M5 and none on M6 and M7, a route of the repaired netlist once more as
  a whole, one site of padding in A0's global placement, and now a density
  of 0.58 (`runs/a0-route-10.rst`); keep-outs in front of the SRAM pin faces made it worse
  (`runs/a0-route-4.rst`).
- **Bump sites** are an integration assumption (`doc/integration.rst`): the
  IR figures hold for a staggered array with VDD and VSS alternating along
  every row and column, one site per 2,500 um2 for each rail. A sparser array
  or one that leaves a die edge without a rail needs the figure measured again.
- **Designed clock trunk**: the trunk and taps of the first plan gave worse
  slack and hold than the tree builder's tree, which the flow keeps
  (`runs/a0-route-2.rst`); the trunk stays selectable.
- **Sign-off rtl is not a full proof**: it leaves the compare points it cannot
  decide to 64 random runs of 20,000 cycles: 83 of A0's 51,003 compare
  points in this run (16,223 of B0's, the SRAM macros' pins among them; 100 of C0's), so the set it decides differs
  from run to run. The project's own equivalence proofs decide every point: the
  routed A0 and C0 netlists against the RTL (`make equiv-routed`, `make
  c0-equiv-routed`) and each B0 round against A0 (`make eco-equiv`).
- **DRC is sampled**: sign-off's drc runs the deck on 160 of the die's 800
  windows (its note), with the default draw for each revision here; other
  draws were run on release 1.1's layout (seeds 1 to 4, 314 distinct windows,
  `runs/drc-windows-1.1.txt`) and on C0's first layout (seed 2), not on the
  layouts of the mended RTL or of this RTL.
- A whole sign-off run took 53 to 61 minutes here, run alone, and 108 minutes
  for A0's of this RTL with B0's rounds, layouts and checks beside it; two side by side
  exceeded the machine's 47 GB. The configurations set `patience = 6` since
  the timing audit once ran past 60 minutes on a loaded machine.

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
the slack by path class (`make path-classes`), the shortest period met
(`make shortest-period`), C0's scan enable repair, which stops the flow
while a pin stays over the slew limit (`flow/test_enable_repair.tcl`), and
C0's SLVT share step, which stops the flow while more than 25% of the cells
are SLVT (`flow/vt_recover.tcl`). Each of them is seen
to fail on a bad input (`make test-checks`, `make scan-test-fault`, `make
reset-sim-fault`, `tests/cases/ir_over`, `make grt-check-fault`, `make
c0-test-enable-repair-fault`, `make c0-vt-recover-fault`, `make
eco-count-fault`, `make views-check-fault`, `make breakdown-fault`, `make
hold-margin-fault`, `make repair-buffers-fault`, `make drc-windows-fault`).
