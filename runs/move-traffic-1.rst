Entry move under header and post traffic: the bench's new test and probes
=========================================================================

What was run
------------

On 2026-12-23 between 02:20 and 03:15 UTC, Verilator builds of the bench with the options that sign-off's bench
step uses (``--timing --x-initial unique --x-assign unique``, ``-O1``), in build folders outside the checkout, and
their runs by hand:

* ``+test=move_traffic`` (added to ``tb/tme_tb.sv`` in commit b744f76) on the RTL of commit b27d5e4, before the
  mend, and on the RTL of commit b744f76. The test's first ten cases are the fixed cases (bins 27 and 20, slot 2 of
  every row and slot 6 of rows 4 to 7 kept, 0 to 4 idle cycles before the pairs), the next 16 random bins and kept
  patterns (the random draws differ between the two RTLs, since the bench draws the fields of cancels and posts
  from the same generator).
* The same test with ``MOVE_TRAFFIC_STARTS`` set to 60 in a copy of the bench, seeds 11 to 16 (420 cases), on the
  RTL of b744f76, and on a copy of ``rtl/tme.v`` with ``N_SEARCH`` = 6 as its default.
* Every run of ``design.json`` on the RTL of b744f76, and ``signoff run signoff/tme_a0.toml --only
  design,bench,coverage,mutants`` on the working checkout of b744f76 (``-j 4``).
* The probe of ``settle-probe-1.rst`` (its patch applied to the bench of b744f76, ``+test=settle_busy``, seeds 1
  and 2) at ``N_SEARCH`` = 3 and 6.
* A probe for the Settling sentence on a bin of 16 live entries at two rows: the task in the patch below,
  ``+test=two_rows16``, with ``N_SEARCH`` = 3, 4, 5 and 6 as the default of copies of ``rtl/tme.v``: 16 receives
  and 16 messages of bin 28 after reset, then 1,200 pairs, at most four unfinished, a pair finished when both of its
  results are taken; the figure is the mean interval between the finishing of pairs 100 and 1199.

Results
-------

``move_traffic``, cycles a pair over pairs 100 to 299 (limit 5):

===========================================  ======================  ======================
Cases                                        RTL of b27d5e4          RTL of b744f76
===========================================  ======================  ======================
Bins 27 and 20, 0 to 2 idle cycles (6)       7.955 to 7.970          4.312 to 4.965
Bins 27 and 20, 3 and 4 idle cycles (4)      4.307 to 4.342          4.307 to 4.342
16 random starts                             4.307 to 7.955; 3 over  4.296 to 4.678
                                             4.99 (7.955, 5.995,
                                             5.000)
Bench result                                 FAIL                    PASS
420 random starts (6 seeds of 60)            -                       4.643 to 4.965, all pass
The same at ``N_SEARCH`` = 6 (26 cases)      -                       worst 4.965, pass
===========================================  ======================  ======================

On the old RTL both lists still read two rows after the fixed cases; the starts at 5.995 and 5.000 ended with 3
PRQ rows and 4 UMQ rows. On the new RTL every case ended with both lists at two rows. The issue's case 1 took
11.0 cycles a pair in its report; this bench's version of it takes 7.970 on the old RTL, with hdr_ready low
while a header was offered in 82 of 2,402 cycles (the report: 2,906). The cause of the difference was not
found; the case fails the old RTL and passes the new.

The slowest new case (bin 27, one idle cycle, 4.965) ends with the lists in rows 0 and 6, the PRQ row 6 holding
slots 0, 1, 2 and 6, so each pair's store beside slot 2 needs a partner read; after it the same pairs run at 5.0
cycles a pair, and at 3.975 on the same bin filled from reset into rows 0 and 1 (a copy of the bench with a
trace of the move unit, not committed).

Two intermediate forms of the change were tried and dropped: without the decision-free copy cycle, the 420
random starts failed 7 cases at 10.000 to 10.015 cycles a pair; with a target slot chosen beside a live entry as
well, one random case took 11.015, and a trace showed the same move chosen over 30 times, each attempt ending at its copy push, with no switch and no
abandoning removal or store.

Bench runs of ``design.json`` on b744f76: all 12 pass; ``pair_interval_cycles`` 4.338, spread bin 4.616 after 16
pairs, as before; ``hdr_latency_excess_cycles`` 0 in six runs and -1 in four (before: -1 in all). Sign-off subset:
``PASS design 14 of 14``, ``PASS bench 15 of 15``, ``PASS coverage 3 of 3``, ``PASS mutants 2 of 2`` with
survivors 2, 17, 90 and 91 (rows MUT-1, MUT-17, MUT-90, MUT-91), figures ``bench_move_traffic_pair_interval_cycles
= 4.965``.

Probe of ``settle-probe-1.rst`` on b744f76 (48 starts at each ``N_SEARCH``):

==============================================  ===================  ===================
Window of 100 pairs without reads                ``N_SEARCH`` = 3     ``N_SEARCH`` = 6
==============================================  ===================  ===================
UMQ at two rows before the window (of 48)        48                   48
  cycles per pair                                4.616                4.960
Control, bin 28 packed                           4.616                4.960
==============================================  ===================  ===================

As before, the UMQ list read three rows at the last read among the 200 pairs with reads in every start; with the
reads stopped it reached two rows before each window. Both runs of each copy passed the scoreboard.

``two_rows16`` (16 live entries in each list at two rows, pairs 100 to 1199): 4.664 cycles a pair at
``N_SEARCH`` = 3 and 5.002 at 4, 5 and 6; both lists read two rows afterwards. The same on the RTL before the
decision-free copy cycle gave the same figures.

Patch of ``two_rows16``
-----------------------

::

  --- tb/tme_tb.sv
  +++ tb/tme_tb.sv
  @@ -3068,6 +3068,49 @@
       $display("FIGURE move_traffic_pair_interval_cycles %0.3f", worst);
     endtask

  +  // Probe: 16 receives and 16 messages packed in rows 0 and 1 from reset, then pairs
  +  task test_two_rows16();
  +    int h_serial[1200];
  +    int c_serial[1200];
  +    longint finish[1200];
  +    int started;
  +    int finished;
  +    int prq_rows;
  +    int umq_rows;
  +    bit [15:0] ca;
  +    bit [15:0] cb;
  +    bit [15:0] cc;
  +    int bin;
  +    bin = 28;
  +    ca = comm_in_bin(bin, 16'h8800);
  +    cb = comm_in_bin(bin, 16'h9000);
  +    cc = comm_in_bin(bin, 16'h4400);
  +    reset_engine(6, 0);
  +    for (int i = 0; i < 16; i++) void'(post(ca, 24'h1, 32'(i)));
  +    for (int i = 0; i < 16; i++) void'(header(cb, 24'h1, 32'(i)));
  +    wait_idle();
  +    started = 0;
  +    finished = 0;
  +    while (finished < 1200) begin
  +      if (started < 1200 && started - finished < 4) begin
  +        h_serial[started] = header(cc, 24'h7, 32'h100000 + started);
  +        c_serial[started] = post(cc, 24'h7, 32'h100000 + started);
  +        started++;
  +      end
  +      tick();
  +      while (finished < started && header_ids.exists(h_serial[finished]) && sb.headers[header_ids[h_serial[finished]]].done
  +             && command_ids.exists(c_serial[finished]) && sb.commands[command_ids[c_serial[finished]]].done) begin
  +        finish[finished] = cycle;
  +        finished++;
  +      end
  +    end
  +    wait_idle();
  +    bin_rows(bin, prq_rows, umq_rows);
  +    $display("two_rows16: pairs 100 to 1199 one every %0.3f cycles; windows:", real'(finish[1199] - finish[100]) / 1099.0);
  +    for (int w = 100; w + 100 <= 1200; w += 100) $display("two_rows16: window %0d %0.3f", w, real'(finish[w + 99] - finish[w]) / 99.0);
  +    $display("two_rows16: then %0d PRQ rows, %0d UMQ rows", prq_rows, umq_rows);
  +  endtask
  +
     // Run one test by name
     task run(string name);
       case (name)
  @@ -3089,6 +3132,7 @@
         "stall_latency": test_stall_latency();
         "move_context": test_move_context();
         "move_traffic": test_move_traffic();
  +      "two_rows16": test_two_rows16();
         default: sb.fail($sformatf("no test named %s", name));
       endcase
       wait_idle();
