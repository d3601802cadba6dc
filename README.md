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

![Routed A0 layout of the mended RTL](runs/layout-small.png)

**State.** Commit b744f76 changed the entry move (review rows MOVE-1 and
SET-1): a store no longer takes a move's target slot, the source is not in the
row that stores fill, and no decision is granted in a move's copy push cycle,
so header and post pairs on a bin that removals left spread meet the rate
(bench test `move_traffic`, worst 4.965 cycles a pair; `runs/move-traffic-1.rst`).
A0, B0 and C0 are being laid out again from it, with A0's global placement
density lowered to 0.58 (`runs/a0-route-10.rst`); until their sign-offs land,
the layout figures below are of the RTL before it.

The RTL before b744f76 has a mended header admission (review rows ADM-1 and
ADM-2): cancels and headers take turns, a header refused for eight cycles
stops the issue of other commands, and a header is admitted only while no
header result waits in the egress, where header results leave in decision
order. With `res_ready` high, commands now keep `hdr_ready` low for at most 32
cycles while a header is offered (540 cycles under a cancel stream before),
and a header's result is offered within 7 + R - 1 cycles also when it is
accepted as the result port resumes after a stall. The three revisions were
built again from this RTL in the working checkout, one whole sign-off at a
time. A0, by a new run in its released outline with one site of global
placement padding that its global route needed, and B0, by its ECO rounds on
that layout, end in SIGNOFF PASS (28 and 29 checks; `runs/mend-1.rst`, and
again at commit 0133171 with the bench test `move_context`,
`runs/mend-2.rst`). C0, built again with a repair of the scan enable
network's slew that its first two layouts lacked (review row CR-6), ends in
SIGNOFF PASS (28 checks, `runs/mend-2.rst`). Every project check of the
three passes but one: `make measure` fails A0's slack at 1000 ps at SS
(-10.5 ps, an open item below), which B0's rounds then meet. A run from fresh clones of commit b916009 with empty build
folders (`runs/clean-run-2.rst`: `make signoff` for A0 and B0, C0's chain as
the same steps in a second clone) ended in SIGNOFF PASS for all three with the
same figures, and every project check passed but that item. The table's
figures come from these runs.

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
(`runs/mend-2.rst`), with the same figures from fresh clones of commit b916009
(`runs/clean-run-2.rst`); "measure" is `make measure` (A0), `make b0-measure` (B0)
or `make c0-measure` (C0) on the flow's extraction of the same layout. A0 and
B0 are from commit 0133171, whose layouts are those of commit ca2b851
(`runs/mend-1.rst`, the same wire length and sign-off figures); C0 is its
layout 3 (commit af91fe8). The release 1.1 column is from that release's run,
with the RTL before the mend.

| Target (statement of work) | A0, this RTL | B0, rounds on that A0 | C0, 909 ps, this RTL | Release 1.1 (A0 / B0), RTL before the mend | State |
|---|---|---|---|---|---|
| Clock: A0 1041.6 ps, B0 1000 ps, C0 909 ps, at SS 0.63 V 100 C with OCV, setup | estimate: sign-off +39.2 ps (36 of 36 slack items); measure +31.1 ps at SS | estimate: sign-off +41.8 ps at 1000 ps; measure +30.5 ps at SS | estimate: sign-off +33.8 ps at 909 ps (36 of 36 slack items); measure +34.6 ps at SS; shortest period met at SS 852.7 ps (`make c0-shortest-period`) | +67.3 / +57.2 ps | met (estimate); C0 met (estimate) |
| Hold at FF and every corner | estimate: sign-off +15.7 ps; measure +15.7 ps at FF | estimate: sign-off +15.7 ps; measure +15.7 ps at FF | estimate: sign-off +11.6 ps; measure +12.0 ps at FF | +14.0 / +14.0 ps | met (estimate); C0 met (estimate) |
| B0 margin: A0's worst slack at 1000 ps, endpoints under 42 ps | estimate: -10.5 ps, 670 endpoints under 42 ps (measure); -1.5 ps on sign-off's parasitics (B0's round 1 report) | - | - | +19.2 ps, 97 endpoints | reported |
| Insertion delay <= 350 ps, skew <= 80 ps, SRAM clock pins included | 343.4 / 64.1 ps at SS, 253.5 / 39.6 at TT, 205.7 / 28.5 at FF (measure) | the same (b0-measure) | 345.1 / 61.7 ps at SS, 258.5 / 41.9 at TT, 210.1 / 35.0 at FF (c0-measure) | 311.9 / 63.6 ps at SS | met; C0 met |
| Rectangle near 1.3:1 at 48% utilization; die at most 79,000 um2 | core 313.25 x 241.11 um (1.299:1), die 77,942 um2, the released outline, now fixed; 47.1% routed (measure) | the A0 outline | the A0 outline, die 77,942 um2; 47.2% routed (c0-measure) | 47.1% routed | met; C0 met |
| Hold-repair cells at most 9,356 and 753 um2 (release 1.1) | 3,452 cells, 207.5 um2 (`make breakdown`, `runs/breakdown-mend-1.txt`) | - | 4,632 cells, 284.4 um2 (`make c0-breakdown`, `runs/breakdown-c0-mend-2.txt`; reported, not bound for C0) | 3,390, 207.2 um2 | met; C0 reported |
| Standard-cell area at most 13,725 um2, taps and fill left out (release 1.1) | 13,135.5 um2, 80,642 logic instances (measure) | 13,135.5 um2 (b0-measure) | 13,246.0 um2, 84,277 cells (c0-measure; reported, not bound for C0) | 13,144.2 um2, 81,125 | met; C0 reported |
| Power no higher than release 1.0's (85.8 / 87.3 mW) | estimate: sign-off 86.11 mW | estimate: sign-off 87.68 mW | estimate: sign-off 91.38 mW | 85.6 / 87.2 mW | missed: A0 +0.33, B0 +0.34 mW (open items); C0 reported (plan: 93 mW or less) |
| SLVT at most 25% of cells | 0 of 80,642 cells | 2,000 of 80,642 (2.5%) (b0-measure) | 19,511 of 84,277 cells (23.2%) (c0-measure) | 0 / 2.5% | met; C0 met |
| At most 4% of instances changed by the ECO rounds | - | 2,007 of 80,642 logic instances (2.49%), limit 3,226 (`make eco-count`) | - (C0 is a new implementation, not an ECO) | 2,062 of 81,125 (2.54%) | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check passes | routing check passes | routing check passes | passes | met; C0 met |
| DRC (kit deck, no class beyond a stock block's) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows) | estimate (SRAMs are abstracts): no marker (sign-off drc) | estimate (SRAMs are abstracts): no marker (sign-off drc, 160 of 800 windows) | no marker | met (estimate); C0 met (estimate) |
| Global route without overflow before detailed routing | 0 tracks, with one site of global placement padding (without it 1 track on M2, `runs/mend-1.rst`); the flow stops otherwise | - | 0 tracks; the flow stops otherwise | 0 | met; C0 met |
| Static IR drop within 3% of the 0.7 V supply per rail (21 mV; doc/integration.rst, Power) | estimate: VDD 17.2 mV (2.46%), VSS 16.8 mV (2.40%) (`scripts/ir_report.py`) | estimate: VDD 17.8 mV (2.54%), VSS 17.3 mV (2.48%) at B0's 87.68 mW | estimate: VDD 19.1 mV (2.73%), VSS 18.7 mV (2.67%) at C0's 91.38 mW | 2.46 / 2.41%; 2.55 / 2.49% | met (estimate); C0 met (estimate) |
| Slew, capacitance, fanout limits, port buffers | electrical 13 of 13 in both modes at every corner (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins) | electrical 13 of 13 (estimate at the SRAM pins), with the flow's repair of the scan enable network (review row CR-6) | 13 of 13 | met (estimate); C0 met (estimate) |
| Full scan, 16 chains | 16 chains of 1,014 or 1,015 flops shift a pattern through (`make scan-test`) | the same chains (the rounds resize and swap cells, none added or removed) | 16 chains of 1,014 or 1,015 flops shift a pattern through (`make c0-scan-test`) | 16 chains of 1,013 or 1,014 | met; C0 met |
| No control output unknown after reset (four-state simulation) | `make reset-sim` passes on the RTL and the final netlist | - | `make c0-reset-sim` passes on the RTL and the final netlist | passes | met; C0 met |
| Netlist proved equal | `make equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | rounds 1 and 2 equal to A0's routed netlist, register by register (`make eco-equiv`) | `make c0-equiv-routed`: the routed netlist equal to the RTL (EQUIVALENT); sign-off equiv and rtl pass | as now | met; C0 met |
| About 50,000 cells | 65,200 after flat synthesis at `N_SEARCH` = 3, the allowed value nearest 50,000 (plan corrected; by unit in `doc/cell_count.rst`) | same netlist | 67,797 after flat synthesis at 909 ps (sign-off size) | 63,711 | corrected |
| One header and one post every 5 cycles (bins up to 16 entries) | 4.338 cycles per pair (sign-off bench) | same RTL | 4.338 cycles per pair (sign-off bench at C0) | 4.343 | met; C0 met |
| The same rate on a bin spread over eight rows (R2-3) | 4.616 cycles per pair over the steady window, settled after 16 pairs (entry move) | same RTL | 4.616 cycles per pair (sign-off bench at C0) | 4.616 | met; C0 met; a list held at three rows by traffic misses it (SET-1, open) |
| Header result within 7 + rows - 1 cycles with `res_ready` high from acceptance | worst excess -1 (sign-off bench, runs without back-pressure); the bench checks every header whose `res_ready` stays high, in every run, also after stalls (ADM-2) | same RTL | worst excess -1 (sign-off bench at C0) | -1; 2 cycles over after a stall at `N_SEARCH` = 6 (ADM-2) | met; C0 met |
| Headers not held back without bound by commands (interface: at most 32 cycles) | at most 20 cycles under cancel, post and random command streams; cancels beside headers at the full rate end in at most 17 cycles (bench `cancel_stream`, `cancel_fair`) | same RTL | same RTL | 540 cycles under a cancel stream (ADM-1) | met |
| Port budgets 40/50/45% of the period, drivers and loads | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass | sdc, constrained, exceptions, clocks pass at 909 ps | pass | met; C0 met |
| Bench, coverage, mutants | bench 15 of 15 items (12 runs, with test `move_context`), coverage passes; mutants 28 of 30 over all modules and 18 of 20 in control logic (one set aside by rule); survivors in rows MUT-1, MUT-17, MUT-90 and MUT-91 (no input tells them from the design) of `doc/design_review.rst`; in CI of commit 4c9fba4 the draw that is set aside (MUT-107's change and instance, draw 105) counted as a survivor: 17 of 20 | same RTL | bench 15 of 15, coverage, mutants 28 of 30 and 17 of 20 (C0 sign-off, bench before test `move_context`) | 28 of 30, 18 of 20 | met; C0 met |
| Whole sign-off | SIGNOFF PASS tme_a0, 28 checks (working checkout, `runs/mend-2-a0-excerpt.txt`); its timing, power, IR, DRC and LVS are estimates | SIGNOFF PASS tme_b0, 29 checks (working checkout, `runs/mend-2-b0-excerpt.txt`); estimates as A0's | SIGNOFF PASS tme_c0, 28 checks (working checkout, `runs/mend-2-c0-excerpt.txt`; bench before test `move_context`); estimates as A0's | SIGNOFF PASS both, fresh clone (`runs/release-1.1.rst`) | A0, B0, C0 met (estimates) |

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
`TME_PLACE_DENSITY` and `TME_GPL_NET_WEIGHT_MAX` are placement trials whose
defaults are release 1.0's (`runs/repair-placement-1.rst`); C0 sets its own
density in `flow/c0.mk`. `TME_CELL_PAD` (default 1) pads every cell by one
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
e2d270a with an empty HOME: 12 passed, 0 failed, 1,257 s, beside C0's
views check (`runs/clean-run-1.rst`); of commit
4c9fba4 with an empty HOME: 12 passed, 0 failed, 801 s, beside a whole
sign-off run (`runs/mend-2.rst`); of commit 7fc9a5b: 791 s (`runs/mend-1.rst`);
in a fresh clone of 322e6da for release 1.1: 12 passed, 0 failed, 1,430 s
(`runs/release-1.1.rst`). CI builds only A0; C0's checks run with `make
signoff-all-c0`.

## Open items

What is open, with its reason:

- **`make signoff` did not run as one command to its end**
  (`runs/clean-run-2.rst`): A0 and B0 ran inside it in a fresh clone of
  b916009; its C0 chain was stopped at its start and run as the same steps in
  a second fresh clone, with C0's checks beside its sign-off, to shorten the
  run by about an hour. Mutants counted draw 105 (review row MUT-107's change) a survivor
  in that run, whose proof stops at its CPU limit under load: 28 of 30 and
  17 of 20.
- **The scan enable repair is C0's only** (review row CR-6): the
  constraints hold `scan_en` constant, so no repair of the flow sees the
  slew of the scan enable network, which sign-off checks. C0's flow repairs
  it with `scan_en` free after the global route stage
  (`flow/test_enable_repair.tcl`, 15 pins over the limit before, none
  after, 9 buffers; `runs/mend-2.rst`); A0 and B0 are built without it and
  rest on their sign-off's electrical check, which they pass.
- **A0's power is 0.3 mW over release 1.0's**: 86.11 mW against 85.78 mW
  (the target "no higher than release 1.0's"). Against release 1.1 the
  standard cells take 0.48 mW more at TT (clock tree +0.19, repair buffers
  +0.20, logic +0.13 mW, `runs/breakdown-mend-1.txt`) with 6.6% more wire:
  the one site of placement padding that A0's global route needs with this
  RTL spreads the cells. B0 takes 87.68 mW, 0.34 mW over release 1.0's 87.35 mW, for the same reason.
- **A0 keeps less than its 42 ps for B0**: A0 meets 1041.6 ps (sign-off
  +39.2 ps), but 16 endpoints are under 42 ps (measure) and at 1000 ps it
  reads -10.5 ps on the flow's extraction (`make measure`, which fails that
  item) and -1.5 ps on sign-off's parasitics (release 1.1: +26.5 ps). B0's round 1
  resized 15 cells (+0.4 ps on the estimated wires, -7.2 ps on the rounds'
  own extraction) and round 2's 2,000 SLVT swaps carry B0 to +41.8 ps (sign-off)
  at 1000 ps.
- **Margins near their limits**: the clock insertion delay at SS is 343.4 ps
  for A0 and B0 and 345.1 ps for C0 (limit 350); C0's SLVT share is 23.2%
  (limit 25%).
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
  repair. C0 keeps A0's margins, with which its sign-off hold is +11.6 ps.
- **C0's power is mostly the SRAMs**: of 91.38 mW (its sign-off, an
  estimate), 77.72 mW is the SRAMs' (their Liberty views at the workload and
  the specification's fixed figures) and 13.67 mW the standard cells.
- **B0's list of moved cells is a committed file**: `[frozen] except` in
  `signoff/tme_b0.toml` names the cells that B0's rounds moved (one, a
  resized cell that legalization moved); `make b0-frozen` writes it, but
  `make signoff` does not, so any change of the A0 layout needs `make b0`
  and `make b0-frozen` run and the list committed before a release run
  (review row AR-10).
- **Repair buffers are not cut** (review row AR-8): 11,408 repair buffers and
  inverters (947.6 um2) in A0. Half of them come from the placer's own repair
  in timing-driven global placement; fewer placement repair passes,
  densities of 0.70 to 0.80 and a stronger timing weight each overflowed the
  global route (`runs/repair-placement-1.rst`).
- **Hold margins not compared again**: `make hold-margin` was not run on the
  layouts of the mended RTL; on release 1.1's it gave the differences of
  `runs/hold-margin-1.1.txt`, and sign-off hold is +15.7 ps for A0 now.
- **Global route reserves**: the overflow reaches 0 with the router's
  reserve lowered from the platform's 25% to 15% on M2, 20% on M3, 10% on M4
  and M5 and none on M6 and M7, a route of the repaired netlist once more as
  a whole, and now one site of padding in A0's global placement;
  keep-outs in front of the SRAM pin faces made it worse
  (`runs/a0-route-4.rst`).
- **Bump sites** are an integration assumption (`doc/integration.rst`): the
  IR figures hold for a staggered array with VDD and VSS alternating along
  every row and column, one site per 2,500 um2 for each rail. A sparser array
  or one that leaves a die edge without a rail needs the figure measured again.
- **Designed clock trunk**: the trunk and taps of the first plan gave worse
  slack and hold than the tree builder's tree, which the flow keeps
  (`runs/a0-route-2.rst`); the trunk stays selectable.
- **Sign-off rtl is not a full proof**: it leaves the compare points it cannot
  decide to 64 random runs of 20,000 cycles: 106 of A0's 51,003 compare
  points in this run (and of B0's; 117 in C0's), so the set it decides differs from
  run to run. The project's own equivalence proofs decide every point: the
  routed A0 and C0 netlists against the RTL (`make equiv-routed`, `make
  c0-equiv-routed`) and each B0 round against A0 (`make eco-equiv`).
- **DRC is sampled**: sign-off's drc runs the deck on 160 of the die's 800
  windows (its note), with the default draw for each revision here; other
  draws were run on release 1.1's layout (seeds 1 to 4, 314 distinct windows,
  `runs/drc-windows-1.1.txt`) and on C0's first layout (seed 2), not on the
  layouts of the mended RTL.
- A whole sign-off run took 53 to 61 minutes here, run alone, and 70 minutes
  for C0's with bench simulations and a measurement beside it; two side by side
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
(`make shortest-period`) and C0's scan enable repair, which stops the flow
while a pin stays over the slew limit (`flow/test_enable_repair.tcl`). Each of them is seen
to fail on a bad input (`make test-checks`, `make scan-test-fault`, `make
reset-sim-fault`, `tests/cases/ir_over`, `make grt-check-fault`, `make
c0-test-enable-repair-fault`, `make
eco-count-fault`, `make views-check-fault`, `make breakdown-fault`, `make
hold-margin-fault`, `make repair-buffers-fault`, `make drc-windows-fault`).
