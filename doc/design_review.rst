Design review
=============

Every fault found in the reviews of the plan is kept in the table below. The
first review was held on the architecture plan against the statement of work
(DR-1 to DR-14). The second was held on this specification (R2-1 to R2-4).
The third was held on the entry move that the specification added for R2-3
(R3-1 to R3-10), before its RTL was written, and R3-10 when its bench case
was written. Rows MUT-1, MUT-17, MUT-90, MUT-91 and MUT-107 hold mutants of
the sign-off ``mutants`` check (numbered as in its ``mutants/mutants.csv``)
that survive every bench run and that no input can tell from the design, with
the argument for each; MUT-94 holds one that survived every bench run
until test ``move_context``, which fails it. Since the RTL of ADM-1 the draw
holds MUT-1's mutant as number 2 and no longer holds MUT-107's; with the
bench of commit cdd1254 the survivors were numbers 2, 17, 90, 91 and 94 (28
of 30 caught over all modules, 17 of 20 in control logic), and with test
``move_context`` they are numbers 2, 17, 90 and 91 (28 of 30, 18 of 20).
Rows AR-1 to AR-10 hold the findings of the area recovery of release 1.1
(hold repair, scan links, SRAM clock, repair buffers), each with the run that
measured it. Rows CR-1 to CR-5 hold the findings of the review of
the plan for revision C0 (1.1 GHz), and CR-6 one of its sign-off, each with
the test or run that shows it.
Rows ADM-1 and ADM-2 hold two faults of the header admission found at the
ports after release 1.1, with the tests that show them. Rows SET-1 and
MOVE-1 hold faults of the entry move under header and post traffic on its bin,
with the probe and the test that show them, and MOVE-2 the cost of their fix
to the header latency margin.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or flow run that
covers it. The bench runs are described in *Tag-matching engine
specification*, section Bench runs. A row is closed when its run passes; the state names what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - DR-1
     - Four headers accepted in cycles 0 to 3 on two-row bins share one PRQ
       port, and the fourth result comes in cycle 13 against a limit of 8. A
       post searching a four-row UMQ bin holds back a same-bin header past
       its limit.
     - high
     - A header is accepted only when its reads can start two cycles later,
       so headers come at most every second cycle. A header is ordered before
       every same-bin command but the oldest one that has finished its search.
     - bench runs ``test=races`` (header bursts, headers behind same-bin posts
       and probes of 3 and 8 rows) and every run's
       ``hdr_latency_excess_cycles`` (worst 0 over all runs, sign-off bench at
       commit 00e5e24)
     - closed
   * - DR-2
     - A header misses and is queued for the UMQ. A matching post takes the
       forwarded entry, the header's write still lands, and the message is
       matched twice.
     - high
     - Taking an insert that is not yet written is an ordinary removal. The
       mask bit is cleared and the pending entry is marked taken, so the late
       write lands in a free slot.
     - bench run ``test=races``, header and matching post 8 cycles apart either
       way
     - closed
   * - DR-3
     - A post decides to store its receive, and a header reads the row before
       the write reaches the SRAM. The header misses and both are stored. A
       cancel right after ``POST_POSTED`` finds nothing.
     - high
     - Pending inserts are preloaded into searches issued while they wait,
       broadcast to searches in flight, and excluded from read hits until
       they are written.
     - bench run ``test=races``, with other-bin headers on the PRQ port, and
       cancels right after ``POST_POSTED``
     - closed
   * - DR-4
     - Two inserts choose one free slot, or an insert's read-modify-write
       brings back an entry that a removal had cleared.
     - high
     - Slot masks in registers are updated in the decision cycle, so two
       inserts never take one slot and removals write nothing. One write
       engine per list writes inserts in order.
     - bench run ``test=races``, bursts into a row with one free slot and an
       insert and a removal on one bank row 0 to 3 cycles apart
     - closed
   * - DR-5
     - After an earlier removal a search takes its second hit, whose bank row
       was not kept. A post that hits the UMQ must return message fields that
       the search did not keep.
     - high
     - Each kept candidate carries the fields of its result, and a removal
       needs no write.
     - bench run ``test=races``, eight wildcard receives in one row against
       back-to-back headers, and the same on the UMQ with posts and probes
     - closed
   * - DR-6
     - A post with any source and every tag bit ignored, on communicator 0,
       matches a zeroed free slot and reports message 0.
     - high
     - A hit counts only at a slot whose mask bit is set. Preloaded and
       forwarded candidates come only from live inserts.
     - bench run ``test=seq_wrap``, the post on communicator 0 against one live
       entry and against an empty bin
     - closed
   * - DR-7
     - In a gate-level run started from all ones, gated counters and valid
       bits keep their power-up values through reset.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and valid
       and state bits are in ungated registers.
     - sign-off gatesim: every bench run on the synthesized and the final
       netlist from three random starts and from all ones
     - closed: 24 of 24 gate-level items pass in run route 3; run route 1
       had failed through a clock-tree fault (runs/a0-route-1.rst)
   * - DR-8
     - With ``res_ready`` low, a header-first egress sends a match on
       sequence number s before the ``POST_POSTED`` that reported s.
     - high
     - Results of one bin leave in decision order. Header results go first
       only across bins.
     - bench run ``test=backpressure``, two seeds
     - closed
   * - DR-9
     - If A0 closes at zero slack, B0 takes 40 ps from every register path,
       and about 4,800 cells of the read stage alone would need changes, far
       over the 4% limit.
     - high
     - A0 is synthesized and repaired with a 42 ps setup margin at SS and
       signed off at 1041.6 ps.
     - ``make measure`` in every routed run, and flow/placed_timing.tcl at
       placement: worst slack at 1000 ps and endpoints under 42 ps (runs/).
       Route 9: sign-off setup slack 69.1 ps at 1041.6 ps; B0's rounds then
       changed 2,033 logic instances (2.11%, ``make eco-count``)
     - closed
   * - DR-10
     - With the handle table full a matched probe removes its message and
       gets no handle. A matched receive of a free handle returns stale SRAM
       data.
     - medium
     - A handle is reserved at issue. A free or out-of-range handle gives
       ``MRECV_BAD_HANDLE`` without an SRAM read.
     - bench run ``test=handles``
     - closed
   * - DR-11
     - With the read-data pins toward the middle band, the SRAM clock pins sit
       at the die edges, about 300 um from the root, and the insertion delay
       reaches 380 to 440 ps against 350.
     - high
     - The SRAMs are oriented so that every clock and address pin faces the
       middle band, and every bank register sits at the middle-band end of
       its channel.
     - ``make measure`` (flow/clock_report.tcl) after routing, every corner,
       SRAM clock pins included: 315.3 ps and 50.4 ps at SS in run route 3;
       324.3 ps and 50.6 ps at SS in run route 9 with the entry move, after
       the SRAM clock buffers were placed beside their leaves (route 5 had
       reached 360.9 ps with them beside the SRAM pins)
     - closed
   * - DR-12
     - Keeping a partner copy for every kept hit in every bank gives about
       77,000 cells, and the forwarding compares were not counted.
     - medium
     - No bank rows are kept. Candidates carry only result fields, and the
       compares are counted in the hazard unit. The plan is about 49,000
       cells before clock tree and repair, and the first synthesis sets
       ``N_SEARCH``.
     - ``make cell-count``: 63,711 cells in the flat synthesis at
       ``N_SEARCH`` = 3 with the entry move (doc/cell_count.rst)
     - closed
   * - DR-13
     - Rows of one search are read in different cycles while an insert moves
       the counter, two entries get equal ages, and the younger can win.
     - high
     - Ages are taken against one counter snapshot per search. Forwarded
       entries rank after all others in arrival order.
     - bench runs ``test=races`` (four-row searches interleaved with inserts
       into the same bin) and ``test=seq_wrap``
     - closed
   * - DR-14
     - A header is dropped on a full UMQ bin while later headers on that
       communicator still match in hardware, which breaks MPI order.
     - high
     - A refused insert puts the bin into overflow. Later headers and posts
       of the bin are refused until the host has drained it in software and
       cleared the bit.
     - bench run ``test=full_bins``
     - closed
   * - R2-1
     - A matched probe waits for a free handle and blocks command issue, so
       the matched receive that would free a handle is never accepted and
       ``cmd_ready`` stays low.
     - high
     - A matched probe waits only while another matched probe holds a
       reservation. When all 64 handles are in use and none is reserved it
       completes with ``MPROBE_NO_HANDLE``.
     - bench run ``test=handles``: 64 handles held, a 65th matched probe gives
       ``MPROBE_NO_HANDLE`` and removes nothing
     - closed
   * - R2-2
     - Headers of one bin arrive steadily and each is ordered before a post of
       that bin, so the post is never decided.
     - high
     - A header issued after the oldest undecided command of its bin has
       finished its search is ordered after that command.
     - bench run ``test=races``: 100 same-bin headers, one every three cycles,
       with posts of the bin; each post must be decided within its bound and
       a later header with its key must match it. The run failed before the
       fix (a post held back 203 cycles until the bin overflowed) and passes
       at commit 4a3ff82
     - closed
   * - R2-3
     - After removals sixteen live entries can stay spread over eight rows.
       Every search of that bin then reads eight rows, and the 5-cycle rate
       is lost for that bin.
     - medium
     - The entry move packs a spread bin back into two rows, one entry at a
       time, in port cycles that searches leave free (specification, section
       Entry move). Before it the figure was 10.9 cycles per pair for eight
       entries over eight rows, against 4.3 on one row (commit 4a3ff82).
     - bench run ``test=full_bins``: 16 entries of each list two to a row over
       eight rows, ``spread_bin_settle_pairs`` at most 100 and
       ``spread_bin_pair_interval_cycles`` at most 5.0 over the steady window
     - closed: after 16 pairs both lists are back at two rows, and the
       steady window gives 4.616 cycles per pair (sign-off function checks
       at commit 9f2595e)
   * - R2-4
     - Command results of one bin queued in the egress must leave before a
       header result of that bin, and push it past its latency limit.
     - high
     - A command credit keeps queued plus in-flight command results at most
       3, and command results of bins with a waiting header go first among
       command results.
     - bench run ``test=races``: 12 back-to-back probes of a one-row bin while
       eight other bins send headers every second cycle, with a header of the
       bin placed at 16 points in 128 cases; worst excess -1 cycle
     - closed
   * - R3-1
     - A header reads row 1 of its bin before an entry is switched there from
       row 6, and row 6 after: it misses the receive. In the other order it
       holds the receive twice, and its removal at row 6 leaves the receive
       live in row 1, to be matched again.
     - high
     - The switch waits until no search of the list and bin is in flight,
       and new searches of that list and bin wait at issue (for a PRQ move,
       ``hdr_ready`` is low). A search issued in the switch cycle reads after
       it.
     - bench run ``test=full_bins``: pairs on the spread bin during all its
       moves, and a header that takes an entry while it moves
     - closed: 25 offsets of each case, in 2 to 7 of them per PRQ case a move
       held ``hdr_ready``; all results as the model (sign-off function checks
       at commit 9f2595e)
   * - R3-2
     - The copy in the pending table is preloaded into a post issued while the
       source is still live; the post holds the message at two places, and
       with the source taken first the copy's slot is removed as well.
     - high
     - The copy is pushed as not live, so it is never preloaded, and its slot
       stays free in the mask until the switch.
     - bench run ``test=full_bins``: posts of the bin issued during UMQ moves
     - closed: all results as the model (sign-off function checks at commit
       9f2595e)
   * - R3-3
     - A post decided during a PRQ move stores its receive in the target slot,
       which is free in the mask; the switch then takes it over and the
       moving receive is lost. A receive stored in the target's partner slot
       writes its bank row without reading the target, over the copy.
     - high
     - An insert into the target slot or its partner between choice and switch
       abandons the move.
     - bench run ``test=full_bins``: posts into the bin during a move, with the
       lowest free slots in the target row
     - closed: all results as the model, the bin drained empty after each case
       (sign-off function checks at commit 9f2595e)
   * - R3-4
     - A cancel removes the moving receive and a post reuses its source slot
       before the switch; the switch clears the new receive, or makes the
       cancelled one live again at the target.
     - high
     - A removal at the source between choice and switch abandons the move.
     - bench run ``test=full_bins``: a cancel of the moving entry and a header
       that takes it, each followed by a post into the bin
     - closed: all results as the model (sign-off function checks at commit
       9f2595e)
   * - R3-5
     - The copy read finds the source slot still pending, and copies stale SRAM
       data. A partner read of an insert in flight and the copy read use the
       same bank's partner register.
     - high
     - The copy read runs only while the list's pending table is empty. The
       copy is pushed three cycles later, before a partner read that starts
       after the copy read can capture into that register.
     - bench run ``test=full_bins``: the spread pairs, which store an entry in
       each pair, on both lists
     - closed: spread pairs pass on both lists (sign-off function checks at
       commit 9f2595e)
   * - R3-6
     - A PRQ copy pushed after a header's admission takes one of the three
       places that admission keeps, so a post ordered before the header waits
       for room and the header misses its bound. A copy push and a decision's
       insert in one cycle would both need the table's one write port.
     - high
     - ``hdr_ready`` is low through a PRQ move. The next decision's room
       counts the copy push, and a copy push that meets a decision abandons
       the move.
     - every bench run's ``hdr_latency_excess_cycles`` (goal 0), and
       ``test=full_bins`` spread pairs
     - closed: worst ``hdr_latency_excess_cycles`` -1 over all runs (sign-off
       function checks at commit 9f2595e)
   * - R3-7
     - A reset during a move leaves the switch step set, and the first cycle
       without a decision after the reset sets the target's mask bit: an
       entry appears in an empty list with the copy's data.
     - high
     - The move state is cleared by the reset like every other control
       register. A written copy then lies in a free slot.
     - bench run ``test=reset``: a reset in the middle of a move, a header and a
       post of the moving bin in the first ready cycle, and probes that would
       find the copy
     - closed: 9 reset points of a move in each list, the bin empty after each
       (sign-off function checks at commit 9f2595e)
   * - R3-8
     - A bin of 24 entries in three full rows has no free slot outside any row.
       A move triggered by three rows alone would choose a live target slot and
       overwrite it.
     - medium
     - A bin is spread only when its entries fit into one row fewer (L at most
       8 x (R - 1)), so a target slot exists. A full bin is never spread.
     - bench run ``test=full_bins``: a full bin keeps its eight rows and its 64
       entries, and a bin filled to 64 during a move
     - closed: both bins read 64 entries in 8 rows (sign-off function checks at
       commit 9f2595e)
   * - R3-9
     - The move presents its bin on the decision bin select. A switch in a
       decision cycle would write the decision bin's state, and counting the
       move as an insert and a removal would advance the sequence counter and
       move the half live counts of the lap rule.
     - high
     - Choice and switch take only cycles without a decision, with the move's
       bin on the select, and the switch changes only the two mask bits.
     - bench runs ``test=full_bins`` (other bins decided during the moves) and
       ``test=seq_wrap``
     - closed: all results as the model (sign-off function checks at commit
       9f2595e)
   * - R3-10
     - With the copy read limited to cycles that every search leaves free, the
       spread bin's own eight-row searches keep both ports busy (about 10 port
       cycles per pair), and the bin never settles.
     - high
     - The copy read goes ahead of command reads, and ``hdr_ready`` is low
       through a PRQ move, so booked header reads end within eight cycles.
     - bench run ``test=full_bins``: pairs start while the bin is still
       spread, and ``spread_bin_settle_pairs`` must stay within 100
     - closed: ``spread_bin_settle_pairs`` 16 (sign-off function checks at
       commit 9f2595e)
   * - MUT-91
     - Sign-off ``mutants`` check (default seed, run at commit a46d558),
       control draw 91: in ``u_hazard.g_prq_snoop[2]`` (``rtl/tme_match.v:36``)
       ``seq_equal`` stuck at 1, so PRQ snoop 2 forwards every insert of the
       cancel's communicator, whatever its sequence number. It survives every
       bench run.
     - none
     - No input can tell the mutant from the design, so no test is written.
       The engine has three PRQ search contexts (``N_SEARCH`` = 3,
       ``rtl/tme.v:3``). A cancel issues only while two PRQ contexts are free
       (``rtl/tme_issue.v:192``) and takes the lowest free one
       (``rtl/tme_issue.v:158``): context 0 or 1, never 2. A header loads
       ``OP_HEADER``. Context 2 holds ``OP_CANCEL`` only from a reset, whose
       gated clock loads the context with ``prq_alloc_op`` (``OP_CANCEL`` while
       no header is pending, ``rtl/tme_issue.v:231`` and
       ``rtl/tme_search.v:425``), until its first
       allocation, and it is free all that time. A forward of context 2
       (``rtl/tme_search.v:641``) then reaches only context 2's candidate
       registers: the decision takes it only with ``grant[2]``, which needs the
       context valid; the merge only for a read of context 2; the initial load
       only in the cycle after an allocation, when the op is already
       ``OP_HEADER``. That initial load rewrites every candidate of context 2
       in the cycle after its allocation, before its first merge and its first
       grant. No result, ``hdr_ready`` or ``cmd_ready`` changes.
     - a copy of the RTL with a count of cancels by context and an error on a
       valid context 2 holding a cancel (build folder only), all 12 bench runs
       at the commit of this row: no cancel in context 2, contexts 0 and 1 took
       4,408 and 2,760 cancels, no error
     - closed: no stimulus shows it
   * - MUT-90
     - Sign-off ``mutants`` check (default seed, bench of commit cdd1254),
       control draw 90: in ``u_prq_search`` (``rtl/tme_search.v:318``) the
       term ``|rows_left[c*8 +: 8]`` of ``command_reading`` stuck at 0 in one
       context. It survives every bench run.
     - none
     - A mutant in context 0 or 1 would leave a cancel there without reads
       and stop every run with a cancel, so the draw's instance is context 2
       (inferred; the mutated netlist was not read), which never
       holds a cancel: a cancel issues only while two PRQ contexts are free
       and takes the lowest free one (the argument of MUT-91). For a header
       in context 2 the term is masked by ``op != OP_HEADER``. No result,
       ``hdr_ready`` or ``cmd_ready`` changes.
     - sign-off run ``--only mutants`` in CI of commit 9ac9741 (survivor 90);
       the argument, not a test
     - closed: no stimulus shows it
   * - MUT-94
     - Sign-off ``mutants`` check (default seed, bench of commit cdd1254),
       control draw 94: in ``u_hazard`` (``rtl/tme_hazard.v:752``) the bin
       compare of one context in ``move_bin_busy`` stuck at 0, so an entry
       move may switch while a search of that context on the moving bin is
       still in flight. It survives every bench run. The sign-off log does
       not name the context; with ``N_SEARCH`` = 3, contexts 0 to 2 are the
       PRQ's and 3 to 5 the UMQ's. The draw's instance is context 1, the
       PRQ's second: with test ``move_context`` the sign-off run fails it in
       the cases of PRQ context 1 only, at the same cycle as the copy of the
       RTL with context 1 stuck.
     - medium
     - No RTL change: the design holds back the switch as specified. The
       bench's move cases (``move_races``) put the operation on the moving
       bin in the first free context of its list. Test ``move_context``
       holds a move waiting to switch while a search of the moving entry has
       read its rows and waits in decision order for a long search of its
       bin in the other list, in each context that a search of the list can
       take with the lower ones busy: a post of the moving message in UMQ context 0, 1 or
       2 (behind probes of bins 12 and 13 that find nothing) waits for two
       headers of its bin that read eight PRQ rows; a cancel of the moving
       receive in PRQ context 0 or 1 (behind a header of bin 14 for context
       1) waits for a probe of its bin that reads eight UMQ rows after a
       probe of bin 12. The removal that makes the bin spread follows 32
       waits of 0 to 62 cycles, each case from a reset. With the compare of
       the search's context stuck at 0, the switch comes while the search is
       in flight: the search misses the entry, or removes it at the source
       while it stays live at the target, where a second probe or cancel
       finds it. PRQ context 2 has no test. A cancel issues only while two
       PRQ contexts are free and takes the lowest free one
       (``rtl/tme_issue.v:200`` and ``:166``), so context 2 holds only
       headers, and its mutant acts only in a cycle without a decision in
       which a header of the moving bin in context 2 alone holds back a PRQ
       switch. ``hdr_ready`` is low from the cycle after the choice
       (``move_hold_headers``), so the last header was accepted in the
       cycle after the choice at the latest. Header reads go first on the
       PRQ port (``rtl/tme_search.v:349``); the copy's read can come before
       the reads of that last header, not before those of earlier ones. The
       switch needs a cycle without a decision after the copy's push
       (``rtl/tme_hazard.v:745``). In that cycle every header that read
       before the copy has finished reading, the UMQ insert queue has room
       (at most three entries follow from the admission of the last header)
       and so has the PRQ queue, and a ready header whose older work has
       been decided is always granted, so such a header forces a decision
       and the move returns to its scan. The header accepted after the
       choice can wait only for the oldest command of its bin; that command
       is then the only urgent one and is chosen whenever the PRQ queue has
       room, so it cannot be held back until the switch. The argument was
       made by reading the RTL at ``N_SEARCH`` = 3 and is not a proof by a
       tool: eqcheck in reset mode on the RTL against the copy with the
       context 2 compare stuck at 0 ended inconclusive after 2,218 s (3
       threads, no difference and no invariant found).
     - bench run ``test=seq_wrap+urgent_order+merge_forward+move_context``
       (passes, 94,804 cycles). Copies of ``rtl/tme_hazard.v`` with the
       compare of context i stuck at 0 (build folder only), all 12 bench
       runs on each (Verilator with local SRAM and clock-gate models): i = 0
       fails ``full_bins``, ``one_comm`` and the new run; i = 1 only the new
       run; i = 3 ``full_bins`` and the new run; i = 4 only the new run;
       i = 5 ``backpressure+egress_order+stall_latency`` and the new run;
       i = 2 passes all 12. In ``move_context`` each fails in the cases of
       its own context only, at 5 or 6 of the 32 waits. Sign-off run
       ``--only mutants`` (default seed) with this bench: 94 caught by the
       new run; 28 of 30 over all modules and 18 of 20 in control logic,
       survivors 2, 17, 90 and 91. A copy of the bench with a monitor (build
       folder only), over the 12 runs and 200 more (tests ``random``,
       ``one_comm``, ``backpressure``, ``full_bins`` and ``races``, seeds 1
       to 40): no cycle in which a header alone held back a switch; a header
       of the moving bin valid after the copy's write in 68 cycles of the 12
       runs and 718 of the 200, each with a decision. A second monitor in a
       copy of ``rtl/tme_hazard.v``, over the 12 runs and 406 more (seeds 3
       to 60 of seven tests, 14.0 million cycles): 23,618 PRQ switches,
       37,351 cycles in which a switch waited on the busy check alone, none
       of them with a PRQ header valid, and no non-header in context 2; the
       same monitor counts headers at the switch in 10 of the 12 runs of a
       copy with ``move_hold_headers`` tied to 0. At ``N_SEARCH`` = 4, 5 and 6 the design passes
       all 12 runs, and the new run fails the copies of PRQ contexts 0 and 1
       and of the three UMQ contexts, not those of PRQ contexts 2 to
       ``N_SEARCH`` - 1 (cancels can take those up to ``N_SEARCH`` - 2
       there).
     - closed: the draw's instance (context 1) and contexts 0, 3, 4 and 5
       fail the test; PRQ context 2: no stimulus found, an argument from
       the RTL, not proved by a tool
   * - MUT-107
     - Sign-off ``mutants`` check (default seed, run at commit a46d558; not
       in the draw since the RTL of ADM-1),
       control draw 107: ``load & pick_slot[column]`` stuck at 1 as the
       condition that clears ``slot_older[row*SLOTS+column]``
       (``rtl/tme_egress.v:321``), in the instance row 5, column 3 (found in
       the mutated netlist: the mutant's bit clears the register that, with
       the bin compare of slots 3 and 5, gives ``blocks[5*SLOTS+3]``). Slot 5
       then forgets, one cycle after it is written, that header slot 3 was
       waiting before it. It survives every bench run.
     - none
     - No input can tell the mutant from the design, so no test is written.
       The register feeds only ``blocks[5*SLOTS+3]`` and through it only
       ``slot_eligible[5]``. The two differ only while header slot 3 holds a
       result of the bin of command slot 5 that was decided before it, both
       waiting. If slot 3 is eligible, ``any_header`` is 1: the pick, the
       output load and ``command_leaves`` come from the header branch, and
       ``slot_eligible[5]`` enters only terms of the other branches. If slot 3
       is blocked, a waiting slot X of the same bin was decided before it
       (``slot_older`` is set only for a waiting slot and cleared when it
       leaves). X was waiting when slot 5 was written, so
       ``slot_older[5*SLOTS+X]`` is set and X blocks slot 5 in both designs.
       No result and no credit changes.
     - a copy of the RTL with an error when slot 5 waits with
       ``blocks[5*SLOTS+3]`` set, no header result may leave and no other slot
       blocks slot 5 (build folder only), all 12 bench runs at the commit of
       this row: no error. The draw of the current RTL holds the same change
       in the same instance as control number 105 (``rtl/tme_egress.v:352``;
       in CI's mutated netlist the mutant's bit ORs into ``pick_slot[3]``
       and clears the register that, ANDed with the compare of the bin
       registers of slots 3 and 5, gives ``blocks[5*SLOTS+3]``). Sign-off
       runs set it aside by the check's rule for changes of word order, idle
       pins or scan mode (``runs/mend-2.rst``); in CI of commit 4c9fba4 that
       rule's proof stopped at its 20 s limit, so it counted as a survivor
       there (17 of 20 in control logic, over the check's 70%)
     - closed: no stimulus shows it
   * - MUT-1
     - Sign-off mutant (draw 1 over all modules, default seed; draw 2 since
       the RTL of ADM-1): in
       ``rtl/tme_hazard.v`` line 881, bit 9 of ``entry_slot`` of the PRQ
       pending insert queue stuck at 1 at pin A of the shift that forms
       ``entry_slot[next*3+1 +: 2]`` for ``next_read``. It survives every
       bench run.
     - none
     - No stimulus can tell it from the design. ``next`` has two bits, and
       Yosys forms ``next*3`` as a 4-bit product and adds 1, so the shift
       amount is 1, 4, 7 or 10. The 2-bit field then takes bits 1-2, 4-5, 7-8
       or 10-11 of the 12-bit ``entry_slot``: the bank bits of each entry's
       slot. Bit 9, bit 0 of entry 3's slot, is in no field, so the stuck
       bit never reaches ``next_read`` or any other net. The check keeps it
       as a survivor because its proof on the whole design did not finish.
     - sign-off run ``--only mutants`` (survivor 1 in
       ``mutants/mutants.csv``); the argument, not a test
     - closed: equivalent to the design
   * - MUT-17
     - Sign-off mutant (draw 17 over all modules, default seed): in
       ``rtl/tme_search.v`` line 832, bit 2 of pin A of the adder
       ``merge_count + {3'd0, element_valid[f]}`` in ``u_prq_search`` stuck
       at 0. It survives every bench run.
     - none
     - No stimulus can tell it from the design. The loop is unrolled into one
       adder per element, and the only adder whose pin A has three bits is
       the one that adds ``element_valid[3]``. Its pin A is
       ``element_valid[0] + element_valid[1] + element_valid[2]``, at most 3,
       so bit 2 is always 0 and stuck at 0 changes nothing. Merge counts of
       four and more are formed only in the later adders, with 4-bit pins,
       which this mutant leaves alone.
     - bench case ``merge_forward`` (run
       ``test=seq_wrap+urgent_order+merge_forward``): merges of count four
       with a forwarded insert in both lists, the insert dropped and the
       oldest entry taken; a local trace of that case showed
       ``u_prq_search.merge_count`` 4 with ``merge_forward`` high. The mutant
       still passes it, as the argument says.
     - closed: equivalent to the design
   * - AR-1
     - One hold margin of 25 ps on every endpoint (release 1.0), set by one
       input port path at FF, made the hold repair pad nearly every scan
       link: 18,712 hold buffers, 1,505.7 um2, 10.4% of the standard-cell
       area.
     - medium
     - Margins by endpoint class from the measured difference between the
       flow's last repair view and sign-off, plus 3 ps: 11 ps base, 20 ps for
       scan links across clock leaves, 23 ps for input port paths, 16 ps for
       SRAM inputs (``flow/hold_margins.tcl``, doc/plan.rst, Hold margins).
     - ``make hold-margin`` on release 1.0 (``runs/hold-margin-1.0.txt``);
       ``make breakdown`` (``runs/breakdown-1.0.txt``)
     - closed at commit 3957057 with sign-off hold as in the README
   * - AR-2
     - The input port path that set the 25 ps margin: the flow prices the
       port net at 9 to 11 fF where extraction finds 5 fF, so the input
       buffer's delay reads 10 to 18 ps slower than at sign-off and hold
       looks better than it is.
     - low
     - A margin of its own for the registers that capture input port paths
       (23 ps); the estimate itself is the tool's and is left as it is.
     - ``make hold-margin`` (class "from input port")
     - closed
   * - AR-3
     - 12,856 of the 16,222 scan links joined flops on different clock
       leaves, since the chains are stitched before the tree exists; at FF
       such a link misses hold by the skew, and 13,492 hold buffers sat at
       scan inputs.
     - medium
     - The chains are ordered again by clock leaf after the tree
       (``flow/scan_order.tcl``): 2,075 links cross leaves, for 22.8 mm more
       scan wire. Lockup latches at each crossing cost three times the area
       of the delay cells they would replace.
     - ``runs/a0-scan-order-1.rst``; ``make scan-test`` on the final layout
     - closed
   * - AR-4
     - The platform's delay cells are barred with every fractional-drive
       cell (``*xp*``), so hold repair used BUFx2 and BUFx4, 14 ps for
       0.073 um2 at FF.
     - low
     - HB1xp67 to HB4xp67 reserved for hold repair alone
       (``flow/hold_cells.tcl``, ``set_hold_only``): up to 35 ps for
       0.102 um2; no other step takes them.
     - ``runs/a0-scan-order-1.rst`` (comparison of buffers, delay cells and
       lockup latches on the tree stage)
     - closed
   * - AR-5
     - The SRAM clock pins arrived among the latest sinks, up to 46 ps after
       the latest register in the flow's estimate, on top of the macros'
       50 ps hold: 4,558 hold buffers served SRAM inputs.
     - medium
     - Each SRAM clock buffer is fed from the tree net that brings its pin
       20 ps before the earliest register (``flow/sram_clock_early.tcl``),
       and the SRAM clock nets are routed on M6 and M7, as the estimate
       prices them. Skew with the SRAM pins stays under 62 ps.
     - ``make sram-timing``; ``runs/a0-sram-clock-1.rst``
     - closed
   * - AR-6
     - The chain tracer of the scan test followed only buffers and inverters,
       so it stopped at the first delay cell on a scan link.
     - low
     - ``tests/scan_netlist.tcl`` (and the conformance and equivalence
       netlist scripts) pass through delay cells as buffers.
     - ``make scan-test`` on the first layout with delay cells
     - closed
   * - AR-7
     - In release 1.0 the hold repair after the tree stopped at the 20%
       buffer limit (RSZ-0508) with the 25 ps margin unmet; the global route
       stage's repair made up the rest.
     - low
     - None needed: with the class margins the repair after the tree meets
       its margins with 1,790 cells.
     - ``runs/a0-sram-clock-1.rst``, tree stage of release 1.0
     - closed
   * - AR-8
     - Half of the 12,668 repair buffers and inverters are added by the
       placer's own repair during timing-driven global placement, and nets of
       more than 32 loads take 8.6 each.
     - low
     - Not cut: fewer placement repair passes, a higher density (0.70 to
       0.80) and a stronger timing weight each gave fewer or equal repair
       cells after the tree but left an overflow in global routing, with
       release 1.0's hold buffers and again with release 1.1's.
     - ``runs/repair-buffers-1.0.txt``, ``runs/repair-placement-1.rst``
     - open
   * - AR-9
     - A global route ends 1 track over on M4 at (239.4, 122.5) um in some
       layouts (a flow with the class margins alone, and one with the SRAM
       clock alone), which stops the flow.
     - low
     - None in the flow: the layouts with all of release 1.1's settings
       route without overflow. The spot lies in the middle band beside the
       east SRAM columns, where release 1.0's route also needed its full
       reroute.
     - build a11 (``runs/repair-placement-1.rst``)
     - open
   * - AR-10
     - B0's sign-off failed ``frozen`` on the first rounds run on the new A0
       layout: the cells that the rounds may move are listed in
       ``signoff/tme_b0.toml`` (``[frozen] except``), written by ``make
       b0-frozen`` and committed, and the list still named release 1.0's 17
       cells where these rounds moved 34 others. ``make signoff`` does not
       write the list, so any change of the A0 layout needs it written again
       and committed before the release run.
     - medium
     - ``make b0-frozen`` run on the new rounds and the list committed.
     - B0 whole sign-off of run recovery (``runs/recovery-1.rst``), then
       ``signoff --only frozen`` on the same layout
     - closed for this layout; the order of steps is in the README
   * - CR-1
     - The SRAM input paths have little slack at 909 ps: release 1.1's A0
       layout timed with C0's constraints keeps +16.5 ps into the SRAMs and
       -22.1 ps out of them, so a larger SRAM clock lead or SLVT on the
       launching registers would spend the setup into the SRAMs.
     - medium
     - The lead is chosen from setup into the SRAMs at SS and hold at the
       SRAM inputs at FF together; the scan flops that launch into the SRAMs
       are kept from repair, so never SLVT. On C0's own layout setup into the
       SRAMs has +101.7 ps and hold at their inputs +20.3 ps with 364 cells;
       the skew with the SRAM pins (61.4 ps at SS, limit 80) binds, so the
       lead stays at 20 ps (doc/plan.rst, Revision C0).
     - ``make c0-sram-timing`` at 909 ps on C0's tree-stage database and on
       its routed database with the hand-off SPEF
     - closed
   * - CR-2
     - An RTL change for C0 would break A0's netlist freeze, B0's rounds
       and B0's committed list of moved cells.
     - high
     - C0 changes no RTL file and A0 and B0 keep their flow defaults: C0's
       settings are a file of its own (``flow/c0.mk``) that A0 and B0 never
       read. A0's final DEF built from the working tree equals, byte for
       byte, that of a build of release 1.1 (commit 66adf01) on this
       machine.
     - the release run of 1.2 (not yet run): A0's final DEF against release
       1.1's, B0's ``frozen`` on the committed list; the build comparison
       above is in ``runs/c0-signoff-1.rst``
     - open until the release run
   * - CR-3
     - One release run of three revisions cannot end in five hours as a
       series.
     - medium
     - ``make signoff`` runs the A0 and B0 chain (8 threads) and C0
       (``C0_THREADS``, 7) side by side, A0's own checks beside B0's rounds
       and sign-off, and prints each step's start and end.
     - the release run of 1.2 (not yet run)
     - open
   * - CR-4
     - IR drop at C0's power was underestimated: at 95 mW the drop would
       reach 2.97%, against 3%.
     - medium
     - C0 is planned at about 93 mW or less, with the workload at 0.909 ns
       and SLVT only where repair needs it; a grid change only for a reason
       from the IR map.
     - C0's whole sign-off (power and ir) and ``scripts/ir_report.py``:
       91.2 mW (standard cells 13.5 mW), VDD 2.72% and VSS 2.66%
       (``runs/c0-signoff-1.rst``)
     - closed
   * - CR-5
     - The fixed outline leaves little routing room: A0 routes only with
       reduced global route reserves, and placement changes tried for
       timing overflowed.
     - medium
     - A trial with A0's settings first, then closure by SLVT swaps and
       sizing with a margin of 20 ps; the trial's overflow of 2 tracks at
       single gcell edges in the middle band was cured by placement alone
       (density 0.55 and one site of padding in global placement), with no
       macro, channel or grid change.
     - ``runs/c0-trial.rst``: the trial and five attempts at the global route
       stage, each with overflow per layer and slack
     - closed
   * - CR-6
     - The flow's constraints hold ``scan_en`` at 0 by case analysis, and
       timing analysis gives a constant net no slew, so no repair of the flow
       sees the slew of the scan enable network (scan flops' SE pins, clock
       gates' test enables and the buffers before them), which sign-off
       checks on every pin. C0's first two layouts of the mended RTL failed
       sign-off electrical on clock-gate test enables at SS (49 and 29 pins
       over 0.32 ns); with ``scan_en`` set free the flow's own timer shows the
       same misses (39 pins on layout 2).
     - high
     - C0's flow repairs slew and capacitance with ``scan_en`` free after the
       global route stage's repairs, and stops if a pin stays over the limit
       (``flow/test_enable_repair.tcl``, ``TME_TEST_ENABLE_REPAIR`` in
       ``flow/c0.mk``). A0 and B0 are not built with it: their sign-offs pass
       electrical without it, on a layout that the flow does not check there.
     - ``runs/mend-2.rst``: C0's layout 3, sign-off electrical 13 of 13 and
       SIGNOFF PASS; ``make c0-test-enable-repair-fault`` (stops on a port
       held to 1 ps)
     - closed for C0; A0 and B0 rest on their sign-off's electrical check
   * - ADM-1
     - A steady stream of cancels keeps ``hdr_ready`` low: each cancel holds
       headers while it reads its rows, and the next one issues as soon as
       two PRQ contexts are free. With 25 receives in four rows of a bin and a
       cancel every four cycles, a header offered in every cycle waited 540
       cycles. Taking the hold away instead starves cancels beside headers at
       the full rate (2,090 cycles).
     - high
     - Cancels and headers take turns (*Tag-matching engine specification*,
       section Header admission): a waiting cancel with the turn holds
       headers until it issues, and after it ``hdr_ready`` is high for a
       cycle before the next cancel may hold it. A header refused for eight
       cycles in a row stops the issue of every other command until it is
       taken. The interface states the bound: 32 cycles.
     - bench run ``test=handles+cancel_stream`` (cancels every 1 to 9 cycles
       on bins of 1 to 8 rows, posts and random commands at the full rate,
       headers offered in every cycle) and ``test=config+cancel_fair`` (one
       cancel at a time beside headers of eight-row and two-row bins, at
       most 3 headers taken while a cancel waits); ``runs/mend-1.rst``
     - closed
   * - ADM-2
     - After a stall of ``res_ready`` that filled the egress, a header taken
       as the port resumes waits behind every queued result, and behind
       later headers of other bins while command results of its own bin hold
       it back: with ``N_SEARCH`` = 6 a header with R = 1 was offered in
       cycle 9 against a bound of 7.
     - high
     - A header is admitted only while no header result waits in the egress,
       header results leave in decision order, and the command result that
       holds back the oldest header leaves before later header results
       (section Result order, credit and urgency). The interface's bound
       holds when ``res_ready`` is high from acceptance to the result.
     - bench run ``test=backpressure+egress_order+stall_latency`` (headers
       taken around the end of stalls that filled the egress, random
       traffic with short stalls, and cancel cases that fail the RTL before
       the mend at ``N_SEARCH`` = 3: 8 cycles, bound 7) and the latency check of every header
       whose ``res_ready`` stays high, in every run; ``runs/mend-1.rst``
     - closed
   * - SET-1
     - A list of 16 live entries that an entry move has brought to three
       rows is spread only while no other entry of its bin is stored, so
       under header and post pairs on the bin it can stay at three rows, and
       a chosen move was abandoned when a pair's store took its target slot.
       Pairs on such a bin took up to 5.596 cycles each (``N_SEARCH`` = 3)
       and 5.586 (6), against the 5-cycle rate; with the bin idle the list
       reaches two rows. With the pairs' entries the list holds up to 20
       live entries, more than the statement of work's 16.
     - medium
     - The fix of MOVE-1: a store no longer takes a move's target slot, so
       a move chosen in a cycle with no pair's entry stored ends with its
       switch. The list is still spread at three rows only in such cycles,
       so the interface states the rate for this bin at two rows and does
       not ensure it at three.
     - the same probe on the mended RTL (``runs/move-traffic-1.rst``, 48
       starts at each ``N_SEARCH``): every window of 100 pairs began with
       both lists at two rows, 4.616 cycles a pair (``N_SEARCH`` = 3) and
       4.960 (6); before the mend 24 and 18 windows were at three rows,
       15 and 2 of them above 5 cycles (``runs/settle-probe-1.rst``)
     - closed
   * - MOVE-1
     - Header and post pairs on a bin that removals left spread, with at
       most 16 live entries in each list, pairs included, took 8 to 11
       cycles each. The move unit chose the same move again and again, and
       the bin's own pairs ended it each time: a store took the target slot
       or the slot beside it (a store's slot choice and a move's target
       choice were the same), the source was an entry that a pair had just
       stored and then took, or a decision fell in the copy push cycle.
       Every attempt held the bin's headers (PRQ move) or commands (UMQ
       move).
     - high
     - A store treats a move's target slot as taken and as a live partner,
       and takes it only as the bin's last free slot; the source comes from
       a row other than the one that stores fill; no decision is granted for
       the copy push cycle (section Entry move, Steps of a move). A chosen
       move now ends with its switch unless a search removes its source.
     - bench test ``move_traffic`` in the run
       ``test=seq_wrap+urgent_order+merge_forward+move_context+move_traffic``:
       12 entries kept in each list on bins 27 and 20 with 0 to 4 idle
       cycles, and 16 random kept patterns, 300 pairs each. Before the mend
       the fixed cases took 7.955 to 7.970 cycles a pair and random ones up
       to 5.995; after it the worst case takes 4.965 (also 420 more random
       starts, ``runs/move-traffic-1.rst``)
     - closed
   * - MOVE-2
     - The arbiter grants no decision for a move's copy push cycle, so a
       decision can come one cycle later than before. The worst header
       latency excess in the bench runs rose from -1 to 0 cycles in six of
       the twelve runs: the bound holds, with no cycle to spare.
     - low
     - None: the bound is shown by the bench's check of every header whose
       ``res_ready`` stays high, in every run, not proved. A move's copy
       push comes at least nine cycles after the previous one.
     - every bench run (``FIGURE hdr_latency_excess_cycles``, worst 0)
     - open
