# Sweetbriar-TME tag-matching engine

`tme` is the MPI tag-matching engine of one network port of an HPC network
interface chip. It keeps the posted receives and the unexpected messages as
two ordered lists in eight 256x256 SRAMs, matches each incoming header against
the posted receives in at most 7 cycles plus one per further row, and serves
post, probe, matched probe, matched receive, cancel and configuration commands
from the host. It is implemented flat in ASAP7, from Verilog RTL to GDS:
revision A0 at 960 MHz, and revision B0 at 1.0 GHz by timing ECO rounds on the
routed A0 database.

![Routed A0 layout, run route 9](runs/layout-small.png)

**State.** Both revisions are **signed off**. One run of `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 43cc6ba, with an empty
build folder, built both from the RTL and ended SIGNOFF PASS for A0 and for B0
(`runs/release-1.0.rst`, `runs/release-1.0-a0-excerpt.txt`,
`runs/release-1.0-b0-excerpt.txt`, `runs/signoff.csv`). The figures below come
from that run unless a row names another; the layouts are those of commit
2adfa3f (A0, run *route 9*, rebuilt byte for byte) and of the ECO rounds of
commit b986e5c (B0).

**Release 1.0 is commit 1e9c860** (`1e9c8606ac3ead563e25f3f2e0e85a15470f0a4b`), whose README and records show both
revisions signed off. Releases are named by commit in
[doc/releases.rst](doc/releases.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, operations, results, ordering rules, registers, reset: the contract to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification: pipeline, hazards, entry move, SRAM port schedule, clock tree as built, scan, floorplan, power grid, B0 rounds, cell count |
| [doc/design_review.rst](doc/design_review.rst) | Review table: every finding, its fix and the test or run that shows it |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration of both revisions: edges, budgets, clock, supplies and bump sites, scan, views |
| [doc/releases.rst](doc/releases.rst) | Releases by commit: the runs their figures come from, what each closes and leaves open |
| [runs/](runs/) | Run table and records, layout pictures, sign-off excerpts |
| [tools/README.rst](tools/README.rst) | Which tool runs each step, and their versions |

## Targets against measured results

"Sign-off" is the run of `signoff` named in the row; "measure" is `make
measure` (A0) or `make b0-measure` (B0) on the flow's extraction.

| Target (statement of work) | A0 (layout of route 9, release 1.0 run) | B0 (rounds of commit b986e5c, release 1.0 run) | State |
|---|---|---|---|
| Clock: A0 1041.6 ps, B0 1000 ps, at SS 0.63 V 100 C with OCV, setup | sign-off +69.1 ps (36 of 36 slack items); measure +61.7 ps at SS | sign-off +41.1 ps at 1000 ps (36 of 36 slack items); measure +32.4 ps at SS | A0 met; B0 met |
| Hold at FF and every corner | sign-off +12.6 ps; measure +17.3 ps at FF | sign-off +13.5 ps; measure +17.3 ps at FF | A0 met; B0 met |
| B0 margin: A0's worst slack at 1000 ps, endpoints under 42 ps | +20.1 ps, 243 endpoints under 42 ps (measure) | - | reported |
| Insertion delay <= 350 ps, skew <= 80 ps, SRAM clock pins included | 324.3 / 50.6 ps at SS, 244.4 / 42.0 at TT, 199.4 / 39.8 at FF (measure) | 324.3 / 50.6 ps at SS, 244.4 / 42.0 at TT, 199.4 / 39.8 at FF | met |
| Rectangle near 1.3:1 at 48% utilization; die at most 79,000 um2 | core 313.25 x 241.11 um (1.299:1), die 77,942 um2 (sign-off goals); 48.8% routed (measure) | the A0 outline | met |
| SLVT at most 25% of cells | 0 of 96,459 cells | 2,000 of 96,459 (2.1%) | met |
| At most 4% of instances changed by the ECO rounds | - | 2,033 of 96,459 logic instances (2.11%); 3,419 of 284,011 with taps and fill (1.20%) (`make eco-count`) | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check passes | routing check passes | met |
| DRC (kit deck, no class beyond a stock block's) | no marker (sign-off drc); the M7.W.2 markers of route 3 are gone | no marker (sign-off drc) | met |
| Global route without overflow before detailed routing | 0 tracks (476 before the per-layer reserves); the flow stops otherwise | - | met |
| Static IR drop within 3% per rail, also at B0's power | VDD 2.47%, VSS 2.41% (`scripts/ir_report.py`) | VDD 2.55%, VSS 2.49% at B0's 87.3 mW | met |
| Slew, capacitance, fanout limits, port buffers | electrical 13 of 13 in both modes at every corner | electrical 13 of 13 | met |
| Full scan, 16 chains | 16 chains of 1,013 or 1,014 flops shift a pattern through (`make scan-test`) | same chains (the rounds added, moved and removed no cell) | met |
| No control output unknown after reset (four-state simulation) | `hdr_ready`, `cmd_ready`, `res_valid` known in 38 checks after reset, on the RTL and the final netlist (`make reset-sim`); the fault cases catch the unknown | - | met |
| Netlist proved equal | sign-off equiv proves the routed netlist equal to the synthesized one, every compare point decided; sign-off rtl compares the routed netlist with the RTL and left 105 of 50,982 compare points to 64 random runs of 20,000 cycles (its note), so it is no full proof; the project's own proof (eqcheck) shows the placed netlist (`make equiv`, in CI) and the routed netlist (`make equiv-routed`, in `make signoff-all`) equal to the RTL, every point decided | rounds 1 and 2 proved equal to A0's routed netlist, register by register (`make eco-equiv`); sign-off equiv proves B0's netlist equal to A0's synthesized one; sign-off rtl left 16,221 compare points to random cycles | met |
| About 50,000 cells | 63,711 after flat synthesis at `N_SEARCH` = 3, the allowed value nearest 50,000 (plan corrected; by unit in `doc/cell_count.rst`) | same netlist | corrected |
| One header and one post every 5 cycles (bins up to 16 entries) | 4.343 cycles per pair (sign-off bench) | same RTL | met |
| The same rate on a bin spread over eight rows (R2-3) | 4.616 cycles per pair over the steady window, settled after 16 pairs (entry move) | same RTL | met |
| Header result within 7 + rows - 1 cycles | worst excess -1 (sign-off bench) | same RTL | met |
| Port budgets 40/50/45% of the period, drivers and loads | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass | met |
| Bench, coverage, mutants | bench 15 of 15 items (12 runs), coverage passes; mutants 28 of 30 over all modules and 18 of 20 in control logic; the four survivors have the argument why no input tells them from the design (rows MUT-1, MUT-17, MUT-91, MUT-107 in `doc/design_review.rst`) | same RTL | met |
| Whole sign-off | SIGNOFF PASS tme_a0, 27 checks passed (lock and record not applicable in the clone) | SIGNOFF PASS tme_b0, 28 checks passed, frozen 12 of 12 among them | met |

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
| `make signoff` | Both revisions from the RTL to GDS, both sign-off runs, the project's checks, and the views of both read back |
| `make grt-check-fault` | The global route overflow check, seen to stop on a route with half of every layer held back |
| `make equiv-routed` | The routed netlist (`6_final.odb`) proved equal to the RTL; `make equiv-routed-fault` shows the check finding an inverted register input |
| `make reset-sim` | Four-state reset simulation of the RTL and of the final netlist |
| `make early` | Early sign-off of the placed layout: constraints, exceptions, taps |
| `make cell-count` | Cell count by unit into `doc/cell_count.rst` |
| `make breakdown` | Instances, area and power of the final layout by class (flops, clock tree, hold repair by the pin its chain ends at, repair buffers, logic, port buffers, taps, fill) into `$(BUILD)/breakdown.txt`; `BREAKDOWN_DEF`, `BREAKDOWN_POWER` (sign-off's `power/instances.tsv`, read when it is there); `make breakdown-tiny` and `make breakdown-fault` run it on a small good layout and on bad inputs |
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

## Test

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/tme_a0.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement with the early sign-off, the floorplan and scan
conformance check, the measurement scripts against a bad layout, the
equivalence check of the placed netlist against the RTL, the changed-instance
count of B0 against its two bad inputs (`make eco-count-fault`), the layout
breakdown on a small layout and on its bad inputs (`make breakdown-tiny`,
`make breakdown-fault`), and the four-state reset simulation of the RTL with
its fault case.

## Open items

What is open, with its reason:

- **B0's round 1** gains little: A0 met 1000 ps before the rounds (28.6 ps on
  sign-off's parasitics), its few resized cells gained about 5 ps on the
  estimated wires, and the detailed route took most of it back; round 2's SLVT
  swaps carry B0's margin.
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
  decide to 64 random runs of 20,000 cycles: 105 of A0's 50,982 compare
  points and 16,221 of B0's in the release run, where a run at commit a46d558
  on the same layouts left 16,221 of A0's and 105 of B0's, so the set it
  decides differs from run to run.
  The project's eqcheck proofs decide every point: the routed A0 netlist
  against the RTL (`make equiv-routed`) and each B0 round against A0
  (`make eco-equiv`).
- **DRC is sampled**: sign-off's drc ran the deck on 160 of the die's 800
  windows (its note); other windows (`--seed`) were not run.
- A whole sign-off run takes 70 to 100 minutes here, most of it in drc and in
  the timing audit of the constraints; the configurations set `patience = 6`
  since that audit ran past 60 minutes on a loaded machine. `make signoff`
  took 4 h 56 min from a fresh clone (`runs/release-1.0.rst`).

Sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed
off. The project's own scripts cover what it does not measure: utilization,
SLVT share, insertion delay and skew, slack at 1000 ps, floorplan and scan
conformance (`make measure`, `make b0-measure`), the scan shift simulation
(`make scan-test`), the four-state reset simulation (`make reset-sim`), the IR
drop per rail (`scripts/ir_report.py`), the global route overflow check
(`flow/grt_check.tcl`), the changed-instance count (`make eco-count`), the
layout breakdown by class (`make breakdown`) and the views check (`make
views-check`). Each of them is seen to fail on a bad input
(`make test-checks`, `make scan-test-fault`, `make reset-sim-fault`,
`tests/cases/ir_over`, `make grt-check-fault`, `make eco-count-fault`,
`make views-check-fault`, `make breakdown-fault`).
