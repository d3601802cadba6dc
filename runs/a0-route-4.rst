Route 4: grid, scan-enable distribution and bump array (before the entry move)
==============================================================================

Commit: the RTL of commit e90113f (no entry move) with the flow of commits
e628ab4 (scan-enable leaves rebuilt from the port), f671e28 (M8 strap over
every rail and SRAM stripe, M9 straps 4 um, two cut columns a SRAM supply
stack) and 29be60f (bump array). Build folder ``build/a0-1``.

Commands::

    make final BUILD=build/a0-1 NUM_CORES=8
    # the global route check of 19cb9a0 stopped it (476 tracks); it went on with
    TME_ALLOW_OVERFLOW=1 make final BUILD=build/a0-1 NUM_CORES=6
    signoff run signoff/tme_a0.toml -j 6 -D build=build/a0-1 \
      --only drc,lvs,electrical,ir,power,routing,grid,macros,slack --out build/so-a0-1

Results of the sign-off checks that ran (55 minutes, of which drc 55):

* grid, lvs, macros, slack (36 of 36), power, routing pass.
* electrical: every slew, capacitance and fanout item passes; the only failure
  was the pending slew row of route 3, under which nothing fails any more. The
  row is removed.
* ir: VDD 16.4 mV (2.35%), VSS 17.3 mV (2.47%) by ``scripts/ir_report.py``,
  against 7.8% and 12.2% in route 3; both pending rows are removed.
* drc: no M7.W.2 marker (299 in route 3); the only failure was the pending
  row, which is removed.
* Worst setup slack 71.3 ps, hold 0.18 ps, power 85.4 mW.

Not run on this layout: the function checks (unchanged RTL), equivalence,
gatesim, the timing audit of the constraints, antenna. Detailed routing ended
with 0 violations.

Global route experiments on this placement
-------------------------------------------

The congestion map of route 3 and of this run showed the overflow in the middle
band at x = 200 to 240 um, y = 100 to 160 um (east of the matched-probe
table, where the UMQ channel meets the band), and at the mouth of the PRQ
channel (x = 60 to 100 um, y = 80 to 100 um); 92% of it horizontal. Each
experiment reran only the global route stage (``do-5_1_grt``) of this
placement, except the keep-outs, which need a new placement (build
``a0-2``). Overflow is in tracks; "final table" is the router's own total after
its last route.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - Reading
   * - stock reserve 25% on every layer (this run)
     - 476
     - 92% horizontal, in the two spots above
   * - placement keep-outs of 6.48 um in front of every SRAM pin face
       (soft blockages; hard ones stopped detailed placement on the taps under
       them)
     - 1,383
     - worse: the spots lie in the middle band, not at the pin faces, and the
       logic pushed out of the strips crowded the band
   * - reserves M2 and M3 25%, M4 to M7 10%
     - 20 (incremental updates after repair)
     - the rest at M9 strap columns (x = 84.4 and 219.5 um)
   * - same, and the repaired netlist routed once more as a whole (100 rounds)
     - 6, all on M6
     - M6 has 8 tracks a gcell edge, so 5 to 12% takes one of them
   * - M6 and M7 without reserve
     - 2 (M2 and M3)
     -
   * - M2 and M3 20%
     - 0 in the final table
     - kept
   * - the same with one site of padding beside each cell in the two
       channels (22,352 cells)
     - 0 in the final table
     - no gain over the reserves alone; not kept

The overflow check first read the router's congestion report, which a route
that ends clean does not rewrite: the report then held the markers of an
earlier route. The check now reads the router's own final table. It is seen to
fail by ``make grt-check-fault`` (half of every layer held back: 41,011
tracks).
