Probe: an entry move's settling under header and post pairs
===========================================================

What was run
------------

A copy of the bench, made in a build folder and not committed, with the three tasks of the patch below added to
``tb/tme_tb.sv`` of commit b916009 and its two runs (``+test=settle_busy``, seeds 1 and 2) set as the bench's runs in
a copy of ``design.json``; ``signoff run signoff/tme_a0.toml -j 2 --only design,bench`` built it with Verilator and ran
it, on 2026-12-22 at about 19:55 UTC. A second copy with ``N_SEARCH`` = 6 as the default of ``rtl/tme.v``
ran the same. Both runs of each copy passed the bench's scoreboard (every result as the model).

Each of 24 starts a run fills bin 26 with 64 receives of one communicator (source 1, tags 0 to 63) and 64 messages of
another (source 2), then removes six of every eight entries of each list by cancels and exact posts offered at once
(four patterns of kept slots, cancels first or interleaved), and starts header and post pairs of a third
communicator (source 7, at most four in flight) 0 to 4 cycles after the last removal's result. 200 pairs run with
``BIN_COUNT`` reads of both lists queued among them after every fourth completed pair; then, with the bin quiet for
the reads, 100 pairs without reads measure the interval (``pair_interval``, first to last match), and ``BIN_COUNT``
is read before and after them and, where a list is still above two rows, again 600 idle cycles later. A control
runs the same on bin 28 holding 16 receives and 16 messages packed in two rows.

Results
-------

==============================================  ===================  ===================
Window of 100 pairs without reads                ``N_SEARCH`` = 3     ``N_SEARCH`` = 6
==============================================  ===================  ===================
UMQ at two rows before the window (of 48)        24                   30
  cycles per pair                                4.616                4.960
UMQ at three rows before the window (of 48)      24                   18
  and at three rows after it                     24                   18
  cycles per pair                                4.970 to 5.596       4.848 to 5.586
  windows above 5.000 cycles                     15                   2
Two rows 600 idle cycles later                   24 of 24             18 of 18
Control, bin 28 packed                           4.616                4.960
==============================================  ===================  ===================

The PRQ list read two rows after every window. In every start the UMQ list read three rows at the last read of the
200 pairs, and so did the control's: 16 entries fill two rows, so a pair's stored entry opens a third, and after
it leaves the list can stay there. With the reads queued among the pairs, pairs took 9.5 to 9.75 cycles each on
both bins, so that figure measures the reads, not the rows.

So a list of 16 live entries can stay at three rows while pairs continue, it reaches two rows once the bin is idle,
and at three rows the pairs can miss the rate of 5 cycles (review row SET-1). The bench's spread-bin case, whose
removals are queued behind its first pairs, reaches two rows in 16 pairs and gives 4.616 cycles over its window.

Patch
-----

::

  --- tb/tme_tb.sv
  +++ tb/tme_tb.sv
  @@ -2961,6 +2961,138 @@
       sb.check_latency = check_latency;
     endtask
   
  +  // Probe: receives and messages of two communicators of a bin, six of every eight removed at once
  +  task thin_fast(int bin, bit cancels_first, int pattern);
  +    bit keep[64];
  +    int a;
  +    int b;
  +    bit [15:0] comm_a;
  +    bit [15:0] comm_b;
  +    bit [21:0] seqs[$];
  +    comm_a = comm_of_bin(bin);
  +    comm_b = comm_of_bin(bin);
  +    drain_bin(bin);
  +    for (int i = 0; i < BIN_ENTRIES; i++) void'(post(comm_a, 24'h1, 32'(i)));
  +    for (int i = 0; i < BIN_ENTRIES; i++) void'(header(comm_b, 24'h2, 32'(i)));
  +    wait_idle();
  +    for (int r = 0; r < 8; r++) begin
  +      a = (pattern % 4 == 0) ? 0 : (pattern % 4 == 1) ? 6 : (pattern % 4 == 2) ? 3 : int'(rng.next() % 8);
  +      b = (pattern % 4 == 0) ? 1 : (pattern % 4 == 1) ? 7 : (pattern % 4 == 2) ? 5 : int'((a + 1 + rng.next() % 7) % 8);
  +      for (int k = 0; k < 8; k++) keep[r * 8 + k] = (k == a || k == b);
  +    end
  +    foreach (sb.model.list[PRQ][bin][i]) begin
  +      if (!keep[i]) seqs.push_back(sb.model.list[PRQ][bin][i].seq);
  +    end
  +    if (cancels_first) begin
  +      foreach (seqs[i]) void'(cancel(comm_a, seqs[i]));
  +      for (int i = 0; i < BIN_ENTRIES; i++) if (!keep[i]) void'(post(comm_b, 24'h2, 32'(i)));
  +    end else begin
  +      for (int i = 0; i < BIN_ENTRIES; i++) begin
  +        if (!keep[i]) begin
  +          void'(post(comm_b, 24'h2, 32'(i)));
  +          void'(cancel(comm_a, seqs.pop_front()));
  +        end
  +      end
  +    end
  +  endtask
  +
  +  // Probe: continuous pairs on a bin, at most four in flight, BIN_COUNT reads queued among them after every
  +  // fourth completed pair without draining; rows printed every 20 pairs; interval over pairs 100 to 200
  +  task busy_pairs(int bin, int pairs, output real interval, output int last_prq, output int last_umq);
  +    bit [15:0] comm;
  +    int base;
  +    int started;
  +    int done;
  +    int next_read;
  +    int reads[$];
  +    int which[$];
  +    longint t100;
  +    longint t200;
  +    result_t r;
  +    comm = comm_of_bin(bin);
  +    base = sb.bin_matches[bin];
  +    started = 0;
  +    done = 0;
  +    next_read = 4;
  +    t100 = 0;
  +    last_prq = 0;
  +    last_umq = 0;
  +    while (done < pairs) begin
  +      if (started < pairs && started - done < 4 && header_fifo.size() < 2 && command_fifo.size() < 2) begin
  +        void'(post(comm, 24'h7, 32'h10000 + started));
  +        void'(header(comm, 24'h7, 32'h10000 + started));
  +        started++;
  +      end
  +      if (done >= next_read && command_fifo.size() < 2) begin
  +        void'(config_write(REG_BIN_SELECT, {26'd0, 1'(PRQ), 5'(bin)}));
  +        reads.push_back(config_read(REG_BIN_COUNT));
  +        which.push_back(done * 2);
  +        void'(config_write(REG_BIN_SELECT, {26'd0, 1'(UMQ), 5'(bin)}));
  +        reads.push_back(config_read(REG_BIN_COUNT));
  +        which.push_back(done * 2 + 1);
  +        next_read += 4;
  +      end
  +      tick();
  +      done = sb.bin_matches[bin] - base;
  +      if (done == 100 && t100 == 0) t100 = cycle;
  +      while (reads.size() > 0 && command_ids.exists(reads[0]) && sb.commands[command_ids[reads[0]]].done) begin
  +        r = sb.commands[command_ids[reads.pop_front()]].seen;
  +        if (which[0] % 2 == 0) last_prq = int'(r.tag[11:8]);
  +        else last_umq = int'(r.tag[11:8]);
  +        if (which[0] % 2 == 1 && (which[0] / 2) % 20 == 0)
  +          $display("probe: after %0d pairs PRQ %0d rows, UMQ %0d rows", which[0] / 2, last_prq, last_umq);
  +        void'(which.pop_front());
  +      end
  +    end
  +    t200 = cycle;
  +    interval = real'(t200 - t100) / real'(pairs - 100);
  +    wait_idle();
  +  endtask
  +
  +  // Probe: settling under pairs after quick removals, several starts
  +  task test_settle_busy();
  +    int prq_rows;
  +    int umq_rows;
  +    real iv;
  +    int pairs;
  +    int three;
  +    begin : control
  +      bit [15:0] ca;
  +      bit [15:0] cb;
  +      ca = comm_of_bin(28);
  +      cb = comm_of_bin(28);
  +      drain_bin(28);
  +      for (int i = 0; i < 16; i++) void'(post(ca, 24'h1, 32'(i)));
  +      for (int i = 0; i < 16; i++) void'(header(cb, 24'h2, 32'(i)));
  +      wait_idle();
  +      busy_pairs(28, 200, iv, prq_rows, umq_rows);
  +      $display("probe control: bin 28 packed, pairs 100 to 200 with reads at %0.3f cycles each, last read PRQ %0d rows, UMQ %0d rows", iv, prq_rows, umq_rows);
  +      pair_interval(28, 100, iv, 0);
  +      $display("probe control: bin 28 packed, 100 pairs without reads %0.3f cycles each", iv);
  +      drain_bin(28);
  +    end
  +    for (int start = 0; start < 24; start++) begin
  +      thin_fast(26, start % 2, start / 2);
  +      while (command_fifo.size() > 0 || sb.outstanding() > 0) tick();
  +      repeat (start % 5) tick();
  +      pairs = -1;
  +      busy_pairs(26, 200, iv, prq_rows, umq_rows);
  +      $display("probe start %0d: pairs 100 to 200 at %0.3f cycles each, last read PRQ %0d rows, UMQ %0d rows", start, iv, prq_rows, umq_rows);
  +      // the rate without register reads, in the state reached
  +      bin_rows(26, prq_rows, umq_rows);
  +      three = umq_rows;
  +      pair_interval(26, 100, iv, 0);
  +      bin_rows(26, prq_rows, umq_rows);
  +      $display("probe start %0d: UMQ %0d rows, then 100 pairs without reads %0.3f cycles each, then PRQ %0d rows, UMQ %0d rows", start, three, iv, prq_rows, umq_rows);
  +      if (prq_rows > 2 || umq_rows > 2) begin
  +        repeat (600) tick();
  +        bin_rows(26, prq_rows, umq_rows);
  +        $display("probe start %0d: 600 idle cycles later PRQ %0d rows, UMQ %0d rows", start, prq_rows, umq_rows);
  +      end
  +      drain_bin(26);
  +    end
  +  endtask
  +
     // Run one test by name
     task run(string name);
       case (name)
  @@ -2981,6 +3113,7 @@
         "cancel_fair": test_cancel_fair();
         "stall_latency": test_stall_latency();
         "move_context": test_move_context();
  +      "settle_busy": test_settle_busy();
         default: sb.fail($sformatf("no test named %s", name));
       endcase
       wait_idle();
