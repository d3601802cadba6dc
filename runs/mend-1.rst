Header admission mended: tests, the three layouts of the new RTL and their sign-offs
====================================================================================

What was run
------------

All in the working checkout on one machine (15 cores, 47 GB), with ``build/`` linked to a folder outside it.

* Bench: Verilator builds of the bench (``tb/tme_tb.sv`` with the model and the RTL, a latch model of the clock gate
  and a 256x256 SRAM model whose write replaces the word, in the build folder only) on four RTL versions: the RTL of
  commit 616e7fe (before the change), the same with ``N_SEARCH`` = 6, the same with only ``~prq_command_waiting``
  taken out of the header admission (a change that starves cancels instead), and the mended RTL (commit
  1c0c406) at ``N_SEARCH`` = 3, 4, 5 and 6. Every bench run at every ``N_SEARCH`` of the mended RTL passes.
* Sign-off's function checks: ``signoff run signoff/tme_a0.toml --only lock,design,bench,coverage,mutants`` on the
  mended RTL with the bench of commit cb7d7cc, then again in CI (fresh clone of commit 9ac9741, bench of commit
  cdd1254).
* Layouts: A0 by ``make views`` (8 threads), with two trials at the global route stage (``make grt``, 4 threads, own
  build folders), first with the core sized from the utilization (not kept) and then in the released outline; B0 by
  ``make b0 A0_SIGNOFF=build/signoff`` on the kept A0 layout; C0 by ``make c0-views`` (7 threads), layout 1 with
  ``flow/c0.mk`` unchanged and layout 2 with a slew margin of 35%.
* Sign-off: ``signoff run signoff/tme_a0.toml --only parasitics`` into its own folder (``build/signoff-a0-par``), whose
  SPEF files timed B0's round 1 on the first A0 layout; then the whole runs, one at a time: A0 (``make signoff-run
  SIGNOFF_FLAGS=--record``) on each A0 layout, B0 (``make signoff-b0 A0_SIGNOFF=build/signoff
  SIGNOFF_FLAGS=--record``) and C0 (``make signoff-c0 SIGNOFF_FLAGS=--record``) on each C0 layout, the second
  stopped after its electrical check had failed.
* The project's checks: ``make equiv-routed``, ``measure``, ``scan-test``, ``reset-sim``, ``breakdown``,
  ``views-check``, ``eco-count``, ``eco-equiv``, ``b0-views``, ``b0-measure``, ``c0-equiv-routed``, ``c0-measure``,
  ``c0-scan-test``, ``c0-reset-sim``, ``views-check-c0``, ``c0-breakdown``, ``c0-shortest-period``,
  ``scripts/ir_report.py`` on each sign-off folder, and ``make sram-timing`` on A0's routed database with its
  sign-off parasitics.
* Not run: a release run from a fresh clone, sign-off drc with other seeds, C0's own hold margins, a third C0
  layout or an ECO stage on C0, ``make hold-margin`` on the new layouts.

Bench before and after
----------------------

Each line is one bench test on one RTL; "fails" means the run ends with BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 616e7fe
     - 616e7fe, N_SEARCH 6
     - 616e7fe without the cancel's hold
     - Mended, N_SEARCH 3 to 6
   * - ``cancel_stream``: 4-row bin, a cancel every 4 cycles, header wait (bound 32)
     - fails: 540 cycles of header wait, 5 headers in 554 cycles
     - fails
     - passes
     - passes: 7 cycles
   * - ``cancel_stream``: 3-row bin, a cancel every 1 to 4 cycles
     - fails: 240 cycles
     - fails
     - passes
     - passes: 6 cycles
   * - ``cancel_stream``: posts, random commands at the full rate
     - passes: 30 and 32 cycles
     - passes
     - passes
     - passes: 20 and 17 cycles
   * - ``cancel_fair``: one cancel at a time beside eight-row headers (bound 40)
     - passes: 17 cycles
     - passes
     - fails: 2,090 cycles
     - passes: 17 cycles (N 3)
   * - ``cancel_fair``: headers taken while a cancel waits, two-row bins (bound 3)
     - -
     - -
     - -
     - at most 2 (N 3), 3 (N 6); 7 with the hold taken away (survivor 6)
   * - ``stall_latency``: header taken as the result port resumes after a stall that filled the egress
     - passes: worst excess 0 (at the bound)
     - fails: excess 2 (a result in cycle 9, bound 7)
     - passes
     - passes: worst excess -1

At ``N_SEARCH`` = 3, which the bench runs, the RTL before the change met the latency bound in every case drawn here
(worst excess 0); the fault shows at ``N_SEARCH`` = 6. The stall test therefore fails on the old RTL only in the
build at ``N_SEARCH`` = 6, not in sign-off's bench; this is a listed weakness of the test, not of the RTL.

The mended RTL keeps the figures of the bench: pair interval 4.338 cycles (4.343 before), spread bin 4.616 cycles
after 16 pairs, header latency excess -1, in all twelve runs (sign-off bench: 15 of 15 items). At ``N_SEARCH`` = 4
to 6 the spread bin takes 4.960 cycles per pair.

Sign-off's function checks
--------------------------

* Mended RTL, bench of commit cb7d7cc: lock, design, bench (15 of 15), coverage and mutants pass; mutants caught 26
  of 30 over all modules and 16 of 20 in control logic. Survivors 6 (the cancel's hold of headers taken away), 16
  (PRQ context 0 always counted for urgency), 94, 90, 107 and the known 2, 17, 91.
* The bench answers survivors 6 and 16 (commit cdd1254): ``cancel_fair`` counts the headers taken while a cancel
  waits, and ``urgent_order`` checks the order of command results when no bin is urgent, in several command slots
  (copies of the RTL with each mutant fail them). In CI of commit 9ac9741 (fresh clone): mutants 28 of 30 and 17 of
  20; survivors 2, 17, 90, 91 and 94 (``doc/design_review.rst``, rows MUT-1, MUT-17, MUT-90, MUT-91, MUT-94).

A0
--

The first build of A0 from the mended RTL with release 1.1's settings stopped at the global route stage: overflow
1 track on M2 at one gcell edge at (219.45, 111.15) um, 2.8% of the die above 100% of what detailed routing can fill,
tightest area 117% at (240.5, 103.7) um, where the band's logic meets the south-east SRAM column's pins. Worst setup
slack after the tree +54.6 ps.

======================================  ===========  ================================================================
Trial (``make grt``)                    Overflow     Notes
======================================  ===========  ================================================================
Density 0.58                            1 track      tightest area 117% at (231.4, 104.9) um, 2.3% of the die above
                                                     100%; +64.0 ps after the tree
One site of global placement padding,   0            0.6% of the die above 100%; +67.8 ps after the tree; kept as
density 0.60                                         A0's default (``TME_CELL_PAD`` in ``flow/config.mk``)
======================================  ===========  ================================================================

That layout was routed and signed off (SIGNOFF PASS tme_a0, 28 checks: setup +58.3 ps, hold +16.2 ps, 86.16 mW, IR
drop 2.52% and 2.42%), but its outline was not A0's: the floorplan sizes the core from the synthesized area at 48%
utilization, and the larger synthesis of the mended RTL gave a core of 314.064 x 241.650 um (die 318.384 x 245.970
um, 78,313 um2) against the released 313.254 x 241.110 um. It was not kept. ``flow/config.mk`` now fixes A0's core
at the released outline (``TME_CORE_SIZE``, as C0 does), and A0 was built again with it and the padding.

The A0 layout kept (``make views``): die 317.574 x 245.430 um, global route overflow 0 (tightest area 114%, 0.6% of
the die above 100%), detailed routing ended with 0 violations, 1,222,576 um of wire. ``make measure``: 80,642 cells
(LVT 36,288, RVT 44,354, no SLVT), 13,135.5 um2 of standard cells, utilization 47.1%; setup +31.1 ps at SS with 16
endpoints under 42 ps, -10.5 ps at 1000 ps with 670 endpoints under 42 ps; hold +15.7 ps at FF; insertion delay and
skew with the SRAM clock pins 343.4 / 64.1 ps at SS, 253.5 / 39.6 at TT, 205.7 / 28.5 at FF. ``make equiv-routed``: EQUIVALENT. ``make
scan-test``: 16 chains of 1,014 or 1,015 flops (16,229 registers; the new RTL adds seven) shift the pattern through.
``make reset-sim``: passes on the RTL and the netlist. ``make breakdown`` (``breakdown-mend-1.txt``, with the sign-off's
power table): 3,452 hold cells, 207.5 um2.

B0
--

``make b0 A0_SIGNOFF=build/signoff`` on the A0 layout kept, with the parasitics of its whole sign-off run. Slacks at
1000 ps with B0's constraints, from the rounds' reports:

=====================================  ===========================  ===============  =======================  =============
Step                                   Parasitics                   Setup WNS at SS  Endpoints under 60 ps    Hold at FF
=====================================  ===========================  ===============  =======================  =============
A0, before round 1                     sign-off's SPEF              -1.5 ps          1,262                    15.6 ps
Round 1, edits placed                  sign-off's SPEF, estimates   +0.4 ps          1,261                    15.6 ps
                                       on 33 changed nets
Round 1, routed                        the rounds' own extraction   -7.2 ps          1,841                    15.7 ps
Round 2, 2,000 SLVT swaps placed       the rounds' own extraction   +30.0 ps         438                      15.7 ps
=====================================  ===========================  ===============  =======================  =============

Round 1 resized 15 cells and routed 33 nets again; round 2 swapped 2,000 cells (its limit). ``make eco-count``:
2,007 changed logic instances of 80,642 (2.49%, limit 3,226), 13 resized and 1,994 swapped, none added; one
resized cell moved in legalization, and ``make b0-frozen`` wrote it into ``[frozen] except``. ``make eco-equiv``:
both rounds EQUIVALENT to A0's routed netlist, register by register. ``make b0-measure``:
80,642 cells, SLVT 2,000 (2.5%), setup +30.5 ps at SS and hold +15.7 ps at FF at 1000 ps, insertion and skew as
A0's; A0 under B0's constraints -9.2 ps (a reference, which the target now reports without judging it, since A0 need
not meet 1000 ps). ``make views-check``: 26 views of A0 and B0 read back.

On the first A0 layout (not kept, above) the rounds had met 1000 ps with no edit in round 1 and +41.6 ps after round
2. A ``make eco-count`` without ``A0_SIGNOFF`` ran the rounds of that layout again with the flow's own SPEF; B0 was
then built again with sign-off's parasitics before any of its checks. The rounds' stamps take the parasitics'
content, so the folder named by ``A0_SIGNOFF`` must be the same for every B0 target.

C0
--

Layout 1: ``make c0-views`` with ``flow/c0.mk`` as in release 1.1's tree (density 0.55, one site of padding, margin
20 ps, LVT, RVT and SLVT, slew margin 20%): overflow 0, worst slack after the tree +20.8 ps, detailed routing clean.
``make c0-measure``: 84,268 cells (LVT 19,243, RVT 45,520, SLVT 19,505: 23.1%, limit 25%), 13,245.4 um2, utilization
47.2%; setup +34.1 ps at SS at 909 ps, hold +11.9 ps at FF; insertion delay and skew 346.8 / 63.6 ps at SS (limit
350), 259.6 / 43.2 at TT, 212.7 / 37.2 at FF. ``make c0-equiv-routed``: EQUIVALENT; ``c0-scan-test``: 16 chains
pass; ``c0-reset-sim`` passes; ``views-check-c0``: 13 views read back. ``make c0-shortest-period`` on its sign-off's
SS parasitics: 858.2 ps. ``make c0-breakdown`` (``breakdown-c0-mend-1.txt``): 4,632 hold cells, 284.4 um2. Its
whole sign-off failed electrical only (below): 49 pins over the 0.32 ns slew limit at SS, the worst the test-enable
pins of clock gates (up to 0.368 ns). They hang on nets that the timing repair's rebuffering built (for example
``net784`` from ``rebuffer784``, which joins the test enables of clock gates in five units and the inputs of two
logic cells, over about 66 um in x); whether a slew repair ran on these nets after that rebuffering was not
checked.

Layout 2: the same with a slew margin of 35% (``flow/c0.mk``, commit e33c41b): overflow 0, detailed routing clean.
``make c0-measure``: 82,552 cells (SLVT 18,486: 22.4%), 13,096.1 um2,
utilization 47.0%; setup +45.8 ps at SS, hold +12.0 ps at FF; insertion delay and skew 358.0 / 71.0 ps at SS, over
the 350 ps limit, 265.4 / 42.8 at TT, 218.1 / 33.5 at FF. Its whole sign-off was stopped once electrical had failed (29 pins over at SS, worst 0.336 ns at
``u_umq_bank0.u_partner_gate`` SE, the same nets); slack had passed, 36 of 36 items (setup +38.3 ps at SS, hold
+11.7 ps at FF). A third layout and a scripted repair of these nets on the routed database were not made in this
work; C0 is not signed off.

Sign-off runs
-------------

========================  ==================  ==================  ==================  ==================
Item                      A0, first layout    A0, kept            B0                  C0
                          (not kept)
========================  ==================  ==================  ==================  ==================
Command                   ``make signoff-run  ``make signoff-run  ``make signoff-b0   ``make signoff-c0
                          SIGNOFF_FLAGS=      SIGNOFF_FLAGS=      A0_SIGNOFF=         SIGNOFF_FLAGS=
                          --record``          --record``          build/signoff       --record``
                                                                  SIGNOFF_FLAGS=
                                                                  --record``
Time (UTC)                23:03 to 00:04      00:10 to 01:05      01:05 to 02:00      02:00 to 02:55
Verdict                   SIGNOFF PASS, 28    SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF FAIL: 27
                          checks              checks              checks (frozen)     passed, electrical
                                                                                      failed (layout 1)
Setup at SS               +58.3 ps            +39.2 ps            +41.8 ps at         +34.2 ps at 909 ps
                                                                  1000 ps
Hold, worst corner        +16.2 ps            +15.7 ps            +15.7 ps            +11.6 ps
Slack items               36 of 36            36 of 36            36 of 36            36 of 36
Power (estimate)          86.16 mW            86.11 mW (SRAMs     87.68 mW (SRAMs     91.39 mW (SRAMs
                                              74.19)              75.22)              77.71)
IR drop VDD / VSS         17.6 / 16.9 mV      17.2 / 16.8 mV      17.8 / 17.3 mV      19.1 / 18.7 mV
(estimate)                (2.52 / 2.42%)      (2.46 / 2.40%)      (2.54 / 2.48%)      (2.73 / 2.67%)
Die (sign-off)            78,313 um2          77,942 um2          77,942 um2          77,942 um2
Synthesis cells           65,200              65,200              65,200              67,797
DRC                       0 markers, 160 of   0 markers, 160 of   0 markers           0 markers
                          800 windows         800 windows
Sign-off rtl              -                   106 of 51,003       106 of 51,003       117 of 51,003
                                              points on random    points on random    points on random
                                              cycles              cycles              cycles
========================  ==================  ==================  ==================  ==================

Every run's bench, coverage and mutants passed (mutants as in CI: survivors 2, 17, 90, 91 and 94). The C0 column
is layout 1's run; ``runs/signoff.csv`` holds the figures that it recorded although it failed. Layout 2's run was
stopped after 9 minutes, when electrical had failed (above).
``scripts/ir_report.py`` on each folder gives the same drops, each under 3% (21 mV).

Two whole sign-off runs side by side (A0 and C0, with the function checks and a measurement beside them) used the
machine's 47 GB: the kernel stopped C0's sign-off process twice (out of memory; A0's sign-off process alone held up
to 18 GB, and each timer of a mode and corner about 3 GB). The runs above are one at a time; ``make signoff`` now
runs its two chains one after the other.

SRAM timing at SS from the sign-off reports
-------------------------------------------

From each run's ``timing/func/SS/sta.tsv``: the worst setup slack of the endpoints on SRAM pins (into the SRAMs) and
of the endpoints whose worst path starts at an SRAM clock pin (out of the SRAMs). The SRAM read is timed at 239.8 ps
(218 ps, derated by 1.10) and its setup at 50 ps (not derated); a path closes while the real value stays below the
timed one plus the slack. ``make sram-timing`` on A0's routed database with A0's sign-off parasitics reads the same
worst endpoints (91.0 ps out of and 146.2 ps into the SRAMs, the flow's timer).

========  ===================  ===================  =====================  =====================
Revision  Out of the SRAMs,    Into the SRAMs,      SRAM read access time  SRAM setup time up to
          worst slack          worst slack          up to which its paths  which its paths close
                                                    close
========  ===================  ===================  =====================  =====================
A0        +93.9 ps             +140.0 ps            333.7 ps               190.0 ps
B0        +53.6 ps             +99.7 ps             293.4 ps               149.7 ps
C0        +49.1 ps             +114.8 ps            288.9 ps               164.8 ps          
========  ===================  ===================  =====================  =====================

In A0 and B0 the worst path out of the SRAMs ends at ``u_umq_bank0.hit[0]`` and the worst SRAM input is
``wd_in[167]`` of ``u_umq_bank0``'s SRAM. C0's figures are layout 2's (its stopped run had written the timing
reports); layout 1's were +49.2 and +64.0 ps. C0 is not signed off, so its figures are a statement of its timing
reports only.For the first A0 layout (not kept) the same reports gave +95.0 and +146.4 ps.

CI
--

``HOME= ./.ci/run`` in a fresh clone of commit 9ac9741: 12 passed, 0 failed, 827 s; in a fresh clone of commit ca2b851 (the released outline for A0): 12 passed, 0 failed, 812 s; in a fresh clone of commit 7fc9a5b (the records): 12 passed, 0 failed, 791 s.
