Bench: pairs on a bin spread over eight rows
============================================

Run: ``signoff run signoff/tme_a0.toml --only lock,design,bench,coverage,mutants
-j 3`` at commit 9f2595e, which adds the entry move of review case R2-3. The
spread-bin case of ``test=full_bins`` fills both lists of bin 26 to 64 entries
and thins them to two entries a row, then sends header and post pairs in groups
of four with a ``BIN_COUNT`` read of each list after each group, until both
lists read two rows or fewer. The next 100 pairs are the steady window.

Before the move (commit e90113f, eight entries one to a row, no settling):

.. code-block:: text

   full_bins: R2-3 pairs take 3.970 cycles on bin 27 of one row and 10.899 cycles on bin 26 of eight rows
   figures: bench_pair_interval_cycles=4.343 bench_hdr_latency_excess_cycles=-1 bench_spread_bin_pair_interval_cycles=10.899

Every search of the bin read eight rows, which took about 10 port cycles of
each list per pair.

With the move:

.. code-block:: text

   full_bins: bin 26 after 4 pairs: 16 entries in 4 PRQ rows, 16 entries in 5 UMQ rows
   full_bins: bin 26 after 8 pairs: 16 entries in 2 PRQ rows, 16 entries in 4 UMQ rows
   full_bins: bin 26 after 12 pairs: 16 entries in 2 PRQ rows, 16 entries in 3 UMQ rows
   full_bins: bin 26 after 16 pairs: 16 entries in 2 PRQ rows, 16 entries in 2 UMQ rows
   full_bins: R2-3 pairs take 3.970 cycles on bin 27 of one row, and 4.616 cycles on bin 26 over the steady window after it settled in 16 pairs
   PASS  mutants      2 of 2 items passed, 889 s
   figures: bench_pair_interval_cycles=4.343 bench_hdr_latency_excess_cycles=-1 bench_spread_bin_settle_pairs=16 bench_spread_bin_pair_interval_cycles=4.616

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e90113f)
     - After (9f2595e)
     - Limit
   * - Spread-bin pair interval (cycles)
     - 10.899
     - 4.616
     - 5.0
   * - Spread-bin settling (pairs)
     - -
     - 16
     - 100
   * - Pair interval, workload (cycles)
     - 4.343
     - 4.343
     - 5.0
   * - Worst header latency excess (cycles)
     - -1
     - -1
     - 0
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26, 14
   * - Cells after ``make synth`` (same tool)
     - 61,785
     - 63,720
     - -
   * - Synthesis area, SRAMs included (um2)
     - 32,191.0
     - 32,398.1
     - -

The PRQ settled during the first group, partly while the thinning commands
ran. The UMQ needed 16 pairs, because a UMQ copy push that meets a decision
abandons the move, and the pairs decide in about two of every five cycles. The
three surviving mutants of each draw lie in code that the move did not change
(the write engine's next read, the urgent bins, the merge count, a snoop
compare and two egress terms).

The first draft of the move let the copy read take only cycles that every
search left free. Written against this case, that rule would have left the
copy read waiting behind the spread bin's own eight-row searches; review row
R3-10 records it, and the copy read goes ahead of command reads.

``make ci-function`` (the same checks at ``-j 8``, pinned to three cores) gave
the same items and figures on commit 6f8db79.

Not run with the move: gate-level simulation, the equivalence check and the
layout.
