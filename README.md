# Sweetbriar-TME tag-matching engine

`tme` is the MPI tag-matching engine of one network port of an HPC network
interface chip. It keeps the posted receives and the unexpected messages as
two ordered lists in eight 256x256 SRAMs, matches each incoming header against
the posted receives in at most 7 cycles plus one per further row, and serves
post, probe, matched probe, matched receive, cancel and configuration commands
from the host. It is implemented flat in ASAP7, from Verilog RTL to GDS, for
960 MHz (revision A0); revision B0 at 1.0 GHz is planned as timing ECO rounds
on the routed A0 database.

![Routed A0 layout](runs/layout.png)

The block is **not signed off**. The last whole sign-off run (commit d4ac59d,
`runs/signoff-excerpt.txt`) ended SIGNOFF FAIL with 25 checks passed, drc and
electrical failed and ir open; all three now stand in `signoff/pending`. The
figures below come from the runs named in each row; what is open is listed
under *Open items*. The layout figures are of commit d4ac59d; the entry move
that closed review case R2-3 (commit 9f2595e) has not been laid out yet.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, operations, results, ordering rules, registers, reset: the contract to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification: pipeline, hazards, SRAM port schedule, clocking, scan, floorplan, power grid, B0 plan, cell count |
| [doc/design_review.rst](doc/design_review.rst) | Review table: every finding, its fix and the test or run that shows it |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: edges, budgets, supplies, scan, views |
| [runs/](runs/) | Run table and records, layout pictures, sign-off excerpts |
| [tools/README.rst](tools/README.rst) | Which tool runs each step, and their versions |

## Targets against measured results

Figures are from commit d4ac59d (run *route 3*, `runs/`) unless the row names
another run. "Sign-off" means `signoff run signoff/tme_a0.toml -j 8 --record
--out build/signoff` on that layout; "measure" means `make measure`.

| Target (statement of work) | Measured | Run | State |
|---|---|---|---|
| 960 MHz (1041.6 ps) at SS 0.63 V 100 C with OCV, setup | sign-off worst setup slack +81.2 ps, slack 36 of 36 items pass; measure +73.6 ps at SS | sign-off, measure | met |
| Hold at FF (and every corner) | sign-off worst hold +6.2 ps; measure +7.3 ps at FF, +18.6 ps at SS | sign-off, measure | met |
| B0 margin: worst slack at 1000 ps, endpoints under 42 ps | +32.0 ps, 56 endpoints under 42 ps | measure | reported |
| Insertion delay <= 350 ps, skew <= 80 ps, SRAM clock pins included | 315.3 / 50.4 ps at SS, 235.6 / 38.7 at TT, 191.2 / 32.9 at FF | measure | met |
| Rectangle near 1.3:1 at 48% utilization | core 312.12 x 240.30 um (1.299:1), 48.0% routed | measure | met |
| SLVT at most 25% of cells | 0 of 86,183 cells | measure | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check passes with top layers M7 and M9 | sign-off | met |
| DRC (kit deck, no class beyond a stock block's) | 299 markers of M7.W.2 on the SRAM supply via stacks | sign-off drc | **open** |
| Static IR drop within 3% per rail | VDD 7.8%, VSS 12.0% (route 2) | sign-off ir | **open** |
| Slew, capacitance, fanout limits | 70 clock-gate test-enable pins over the 320 ps slew limit at SS | sign-off electrical | **open** |
| Full scan, 16 chains | 16 chains of 1,012 or 1,013 flops shift a pattern through | `make scan-test` | met |
| No control output unknown after reset (four-state simulation) | `hdr_ready`, `cmd_ready` and `res_valid` 0 or 1 in all 38 checks after reset, on the RTL and on the final netlist; both mutants caught (`runs/reset-sim-route-3.txt`) | `make reset-sim`, `make reset-sim-fault` | met |
| Clock gating | 201 gates through the ICG wrapper, reset in every enable | synthesis | met |
| About 50,000 cells | 63,720 after the flat synthesis at `N_SEARCH` = 3 (nearest allowed value) with the entry move, 61,785 before it with the same synthesis tool (commit 9f2595e); plan corrected; by unit in `doc/cell_count.rst` | `make cell-count`, `make synth` | corrected |
| One header and one post every 5 cycles (bins up to 16 entries) | 4.34 cycles per pair | bench `test=workload` | met |
| The same rate on a bin whose 16 entries are spread over eight rows (R2-3) | 4.62 cycles per pair over the steady window, after settling in 16 pairs (limit 100) | bench `test=full_bins`, sign-off function checks at commit 9f2595e | met |
| Header result within 7 + rows - 1 cycles | worst excess 0 over all runs (-1 in most) | bench, every run | met |
| Port budgets 40/50/45% of the period, drivers and loads | sdc, constrained and exceptions pass at placement | `make early` | met at placement |
| Bench, coverage, mutants | 12 runs pass; coverage passes; mutants 27 of 30 and 17 of 20 (commit 9f2595e) | sign-off function checks | met |
| Equivalence of the netlist with the RTL | placed netlist equivalent (the equivalence checker); sign-off equiv and rtl pass | `make equiv`, sign-off | met |
| B0 at 1.0 GHz by ECO rounds | not started | - | **open** |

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
| `make signoff` | The whole sign-off run on the routed layout |
| `make signoff-all` | The sign-off run, then the measurements, the scan test, the reset simulation and the IR report per rail |
| `make reset-sim` | Four-state reset simulation of the RTL and of the final netlist |
| `make early` | Early sign-off of the placed layout: constraints, exceptions, taps |
| `make cell-count` | Cell count by unit into `doc/cell_count.rst` |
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
conformance check, the measurement scripts against a bad layout, and the
equivalence check of the placed netlist against the RTL, and the changed-instance
count of B0 against its two bad inputs (`make eco-count-fault`).

## Open items

The statement of work's acceptance is not reached. What is open, with its
reason:

- **Static IR drop** (3% per rail): 7.8% on VDD and 12.0% on VSS, worst at the
  corner SRAMs. The M8 straps that carry current across to the bump sites are
  0.288 um wide, because the grid generator stops with unrepaired channels
  once M8 straps are defined; wider straps drawn by script cut the SRAMs' via
  arrays (`runs/a0-grid-1.rst`). Listed in `signoff/pending`.
- **Slew on clock-gate test enables**: 70 pins over the limit at SS after the
  repair margins were added; the scan-enable leaf buffers drive up to 40 loads
  in a 40 um tile. Listed in `signoff/pending`.
- **DRC, M7 maximum width**: 299 markers in the checked windows, all on the
  M7 pads of the via stacks that join the SRAMs' M4 supply pins to M9, which
  are 14 cuts wide. The rail stacks already have a column limit; the SRAM
  connection needs one too. Listed in `signoff/pending`.
- **Global routing overflow**: the global router ends with an overflow (525
  tracks on 481 edges in route 3) that detailed routing then clears; the flow
  starts detailed routing without waiting for zero overflow.
- **Designed clock trunk**: the trunk and taps of the plan were built and gave
  worse slack and hold than the tree builder's own tree, which the flow keeps
  (`runs/a0-route-2.rst`).
- **Revision B0** (1.0 GHz by ECO rounds on the routed A0 database): rounds 1
  and 2 ran on the layout of A0 route 3 (`runs/b0-eco-1.rst`); the whole
  sign-off run of `signoff/tme_b0.toml` has not been made, only its
  `--only lock,design,sdc` run (design passed; the sdc check's constraint
  audit timed out after 60 minutes on a loaded machine, so no verdict) and
  its `--only frozen` run (passed).
- The whole sign-off run takes over an hour on this layout, most of it in the
  timing audit of the constraints; its last record is `runs/signoff.csv`.

Sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed
off. The project's own scripts cover what it does not measure: utilization,
SLVT share, insertion delay and skew, slack at 1000 ps, floorplan and scan
conformance (`make measure`), the scan shift simulation (`make scan-test`), the
four-state reset simulation (`make reset-sim`) and the IR drop per rail
(`scripts/ir_report.py`). Each of them is seen to fail on a bad input (`make
test-checks`, `make scan-test-fault`, `make reset-sim-fault`,
`tests/cases/ir_over`).
