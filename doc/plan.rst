Tag-matching engine specification
=================================

The engine ``tme`` matches MPI message headers against the receives that the
host has posted, and keeps the messages that arrive before their receive. It
holds two ordered lists, the posted receives (PRQ) and the unexpected messages
(UMQ). Each list lives in four single-port 256x256 SRAM banks that are read
together at one row address, so a search looks at eight entries per cycle.
Every operation works on one bin of a list, a group of at most 64 entries
selected by a hash of the communicator. Operations on different bins never
affect each other, and operations on one bin are decided one at a time in a
fixed order.

Headers from the receive parser enter on the west edge, host commands on the
north edge, and results leave on the east edge. The ports, the outcomes of
every operation, the order rules, the registers and the reset behaviour are
given in *Interface of the tag-matching engine*. This specification describes
how the engine produces them, and how it is laid out and clocked. Read the
interface first, because its tables are not repeated here.

The block runs at 960 MHz in revision A0 (period 1041.6 ps) and at 1.0 GHz in
revision B0, which is reached by timing ECO rounds on the routed A0 database.
Revision C0, a faster part, runs the same RTL at 1.1 GHz (909 ps) in a new
implementation in the A0 outline (see `Revision C0`_). It has one clock, one
reset and full scan.

Units
-----

::

   hdr_ (west) --+
                 +--> ingress --> issue --> PRQ search <-- PRQ banks 0..3
   cmd_ (north) -+                  |       UMQ search <-- UMQ banks 0..3
                                    |           |
                          list managers <--> hazard (order, decisions,
                                                |       pending inserts)
                                                v
                   matched-probe table, configuration --> egress --> res_ (east)

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``tme``
     - top
     - Ports and instances only.
   * - ``tme_sync``
     - ``u_reset_sync``
     - Two-register reset synchronizer.
   * - ``tme_ingress``
     - ``u_ingress``
     - Header and command skid registers, command decode.
   * - ``tme_issue``
     - ``u_issue``
     - Bin hash, same-bin issue check, header admission, port booking.
   * - ``tme_list_mgr``
     - ``u_prq_list``, ``u_umq_list``
     - Slot masks, per-bin live counts and sequence counters, row and slot
       choice for inserts, source and target choice and switch of an entry
       move.
   * - ``tme_search``
     - ``u_prq_search``, ``u_umq_search``
     - ``N_SEARCH`` search contexts with their keys and kept candidates, the
       four-bank reduction.
   * - ``tme_bank``
     - ``u_prq_bank0`` to ``3``, ``u_umq_bank0`` to ``3``
     - One SRAM wrapper, two match units, the read data register and the
       bank write word.
   * - ``tme_match``
     - 16, two in each bank
     - Masked compare of one slot against a key.
   * - ``tme_hazard``
     - ``u_hazard``
     - Order matrix, decision arbiter, update broadcast, pending insert
       tables, preload and snoop compares, entry move unit.
   * - ``tme_mpt``
     - ``u_mpt``
     - Matched-probe table of 64 handles in one 64x28 SRAM.
   * - ``tme_cfg``
     - ``u_cfg``
     - Configuration and status registers, event counters.
   * - ``tme_egress``
     - ``u_egress``
     - Result queues, arbiter, command credit, output register.

SRAMs, clock gates and the synchronizer are reached only through their
wrappers (``tme_sram_256x256``, ``tme_sram_64x28``, ``tme_clock_gate``,
``tme_sync``).

Storage
-------

Each list has four banks read at one row address. The row address is
``{bin[4:0], row[2:0]}``, so every bin owns eight fixed rows of eight slots.
Bank ``k`` holds slot ``2k`` in bits 127:0 and slot ``2k+1`` in bits 255:128.
A list therefore holds 256 rows x 8 slots = 2,048 entries.

An entry in the SRAM carries no valid bit. Validity is kept in registers, in
the list manager's slot mask (one bit per slot). A slot is live exactly when
its mask bit is set. A free slot may hold any data, including the random
contents of the SRAM after power-up, and is never read as an entry.

.. list-table:: PRQ entry (posted receive)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - ``comm``
   * - 111:88
     - ``src``
   * - 87
     - ``src_any``
   * - 86:55
     - ``tag``
   * - 54:23
     - ``tag_ign``
   * - 22:1
     - ``seq``
   * - 0
     - zero

.. list-table:: UMQ entry (unexpected message)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - ``comm``
   * - 111:88
     - ``src``
   * - 87:56
     - ``tag``
   * - 55:28
     - ``msg_id``
   * - 27:6
     - ``seq``
   * - 5:0
     - zero

Each list manager keeps the following state in registers. All of it is
cleared by reset.

.. list-table::
   :header-rows: 1

   * - State
     - Size per list
     - Use
   * - Slot mask
     - 256 rows x 8 bits
     - Live slots. Set by an insert and cleared by a removal, both in the
       decision cycle.
   * - Live count
     - 32 bins x 7 bits
     - Full check (64 entries).
   * - Sequence counter
     - 32 bins x 22 bits
     - Sequence number of the next insert.
   * - Half live counts
     - 32 bins x 2 x 7 bits
     - Live entries whose ``seq[21]`` is 0 and 1, for the lap rule.
   * - Occupied rows
     - 32 bins x 8 bits
     - Derived from the slot mask (a row is occupied when any of its bits
       is set). It sets the rows that a search reads.

Removing an entry only clears its mask bit. It needs no SRAM access at all.
Inserting an entry sets its mask bit in the decision cycle and queues the SRAM
write in the list's pending insert table.

Operations
----------

The outcomes and result fields of every operation are in *Interface of the
tag-matching engine*, sections Headers, Commands and Results. Inside the
engine each operation does the following.

.. list-table::
   :header-rows: 1

   * - Operation
     - List searched
     - On the oldest hit
     - Without a hit
   * - header
     - PRQ
     - The receive is removed from the PRQ.
     - The header is inserted into the UMQ.
   * - post
     - UMQ
     - The message is removed from the UMQ.
     - The post is inserted into the PRQ.
   * - probe
     - UMQ
     - Nothing changes.
     - Nothing changes.
   * - matched probe
     - UMQ
     - The message is removed and its ``msg_id`` is written under the
       reserved handle.
     - The reservation is released.
   * - cancel
     - PRQ, cancel mode (``comm`` and ``seq`` equal)
     - The receive is removed.
     - Nothing changes.
   * - matched receive, configuration, reserved code
     - none
     - Handled by the matched-probe table, the configuration registers or
       the ingress.
     -

Headers, posts, probes, matched probes and cancels are *searches*. Each takes
a search context in the list that it searches. The other commands are *side
commands*. They are passed to the matched-probe table or the configuration
unit one at a time, and their results belong to no bin.

A search of a bin in overflow, and an insert refused by the full check or the
lap rule, end as described in `Full bins and overflow`_ and `Sequence numbers
and the lap rule`_.

Pipeline
--------

Header pipeline
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the header is accepted. R is the number of
occupied rows of the header's PRQ bin at issue, at least 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ingress
     - Handshake. The header enters the skid register.
   * - 1
     - issue, list manager, hazard
     - Bin hash, occupancy lookup (R), context allocation, order positions
       against every undecided operation of the bin, counter snapshot,
       preload from the PRQ pending table, booking of the read cycles 2 to
       R+1, which admission has kept free.
   * - 2
     - PRQ banks
     - The row address register drives the four banks. Rows are read in
       consecutive cycles 2 to R+1, lowest row first.
   * - 3
     - banks, match units
     - SRAM data (218 ps, 240 ps with the 10% derate) reaches the eight
       match units. Hits are qualified by the slot mask and by the pending
       exclusion, then registered with the read data.
   * - 4
     - search
     - Ages are formed, the hits are reduced to the ``N_SEARCH`` oldest and
       merged into the context's kept candidates. Snooped updates are
       applied.
   * - 5
     - hazard, list managers
     - Decision. The result enters the egress queue.
   * - 6
     - egress
     - ``res_valid`` is high.

Each further row adds one cycle to cycles 3 to 6, so the result is offered in
cycle R + 5. The interface allows cycle R + 6, which leaves one cycle of
margin. That cycle is spent only when the header waits for an earlier
operation of its bin (see `Result order, credit and urgency`_).

Command pipeline
~~~~~~~~~~~~~~~~

A command is accepted in cycle 0 and issued in acceptance order, at most one
per cycle. It is held at issue while the command credit is low, while its
list has no free context, and in the cases below.

* A matched probe asks the matched-probe table for a handle at issue. If one
  is free it is reserved and the search starts. If none is free but another
  matched probe holds a reservation, the command waits. If all 64 handles are
  in use and none is reserved, the command completes at once as a side
  command with ``MPROBE_NO_HANDLE``.
* A configuration command waits until every earlier command has been
  decided. Later commands wait for its result.
* A side command waits until the previous side command has handed its result
  to the egress.

A search command reads its rows in the free cycles of its list's port (see
`SRAM port schedule`_), not always in consecutive cycles. From its data cycle
on it follows the header pipeline. Commands have no latency limit.

Decision cycle
~~~~~~~~~~~~~~

Exactly one operation is decided per cycle in the whole engine. A context is
ready when its last row's hits have been merged and every operation ordered
before it has been decided. Among ready contexts a header goes first, then the
oldest command. The reads of two headers never overlap, so two headers are
rarely ready in the same cycle.

In the decision cycle the hazard unit and the two list managers do the
following, all in one cycle.

1. Apply the update broadcast of the previous cycle (bypass) to the deciding
   context's candidates, and take the oldest one left.
2. Check the bin's overflow bit, the live count of the list to be inserted
   into, and the lap rule.
3. For a hit, clear the slot's mask bit (nothing for a probe). For a miss,
   choose the row and slot in the other list, set the mask bit, push the
   entry into that list's pending insert table, and advance the bin's
   sequence counter.
4. Update the live counts and the half live counts.
5. Load the update broadcast register and pass the result and the event
   pulses to the egress, the configuration unit and the matched-probe table.

The row for an insert is the first occupied row of the bin with a free slot,
else the first empty row. The slot is the first free slot of that row. Both
come from the slot mask as updated by the previous cycle, so two inserts never
take one slot.

The update broadcast holds ``{list, kind (insert or remove), bin, row, slot,
entry, seq}``. It is visible in the cycle after the decision. Because there is
one decision per cycle, it carries at most one removal and one insert.

SRAM port schedule
------------------

Each list has one port, shared by the search reads and the list's write
engine. The port does one row access per cycle.

.. list-table::
   :header-rows: 1

   * - Priority
     - PRQ port
     - UMQ port
   * - 1
     - Header reads, booked at admission
     - Write engine
   * - 2
     - Write engine
     - Command reads (post, probe, matched probe)
   * - 3
     - Cancel reads
     -

The write engine takes inserts from the pending insert table (depth 4) in
order. Because the banks have no write mask, each insert is a read-modify-write
of the one bank that holds its slot. The engine reads the bank row in one port
cycle, keeps the 256-bit word, and in a later port cycle writes the word back
with the new entry in place of its slot and the partner slot unchanged. It may
skip the read when the partner slot is free and not pending. Only the write
engine writes, one insert at a time, so the partner half it writes back is
never stale.

An insert stays in the pending table until the end of its write cycle. Until
then its slot is *pending*.

Rate budget
~~~~~~~~~~~

The statement of work asks for one header and one post every 5 cycles with
bins of up to 16 live entries. Sixteen entries fill two rows when the rows are
packed, and the row choice fills occupied rows first. Per header-post pair
each list then needs at most the following port cycles.

.. list-table::
   :header-rows: 1

   * - Use
     - PRQ port
     - UMQ port
   * - Search reads
     - 2 (header)
     - 2 (post)
   * - Insert read and write
     - 2 (post that missed)
     - 2 (header that missed)
   * - Removal
     - 0
     - 0
   * - Total of 5
     - 4
     - 4

Removals cost no port cycle because validity is in registers. The spare cycle
takes cancel reads and probe reads. The decision path needs 2 of the 5 cycles
and the output port 2 of 5.

Writes go first on the UMQ port. A stream of headers that all miss, at the full
admission rate of one every second cycle, can fill that port with inserts, and
command reads then wait for gaps until the bins fill. In the rate workload
every bin holds at most 16 live entries, which bounds how far headers can run
ahead of posts.

Removals can leave a bin's entries spread over more rows than they need, and
every search of that bin then reads every one of those rows. The entry move
(see `Entry move`_) packs such a bin into fewer rows; `Settling`_ gives the
rows that it reaches and the budget there.

Header admission
----------------

A header's latency counts from its acceptance, so its reads must start two
cycles later without waiting (DR-1). ``hdr_ready`` is a register. It is high
in cycle t only when all of these hold:

* The engine is out of reset.
* No header was accepted in cycle t-1.
* No header read is booked for cycle t+2 or later.
* A PRQ search context is free.
* The PRQ pending insert table holds at most one insert.
* The egress can take the result of every header in flight plus one more,
  and no header result waits in it.
* No cancel is reading its rows.
* No cancel whose turn it is waits to issue (see below).
* No PRQ entry move is under way, from its choice to its switch.

Headers are therefore accepted at most every second cycle, and a header
accepted in cycle t reads its rows in cycles t+2 to t+R+1. The pending-table
condition keeps three places free, one for each command that can be decided
ahead of the header, so a header never waits for room in the table. It also
holds headers back while PRQ inserts are waiting, which gives the write engine
port cycles. The egress condition bounds what can leave ahead of the header's
result (see `Result order, credit and urgency`_). The PRQ move condition lets
booked header reads end, so that the copy read finds a port cycle, keeps the
copy that a move pushes out of the three places, and lets the searches of the
moving bin drain before the switch.

Cancels and headers take turns. A cancel issues with two free PRQ contexts and
no header accepted in the last cycle, and its reads have the last priority on
the PRQ port, so it needs headers held back to start and to read. A cancel at
issue whose turn it is, and that waits only for contexts or for that header,
holds ``hdr_ready`` low until it issues; its reads then hold ``hdr_ready`` low
until they are done. When a cancel issues, the turn passes to the headers: the
next cancel neither issues nor holds headers until ``hdr_ready`` has been high
for a cycle. A stream of cancels therefore lets a header in after each cancel,
and a stream of headers lets a waiting cancel in after at most one header.

Other commands hold headers back through the PRQ pending insert table (posts
that find no message). A header refused for eight cycles in a row
(``hdr_valid`` high, ``hdr_ready`` low) stops the issue of every command other
than a cancel until ``hdr_ready`` has been high for a cycle, so that the
inserts drain.

This gives the bound of *Interface of the tag-matching engine*, section
Headers: with ``res_ready`` high, commands keep ``hdr_ready`` low for at most
32 cycles while a header is offered, apart from a PRQ move. A cancel with the
turn waits for two contexts, which the headers in flight free by their
decisions, at most R + 4 = 12 cycles after the last header's acceptance; its
reads take at most eight port cycles after at most four pending inserts of
two port cycles each, 16 cycles; ``hdr_ready`` rises one cycle later: 29
cycles. Under other commands, the eight refused cycles are followed by at most
seven inserts (four in the table, three from the commands in flight) of two
port cycles each: 22 cycles. The bench measures the longest wait of an offered
header under cancel, post and random command streams (test
``cancel_stream``).

The UMQ pending table needs no such condition. UMQ inserts come only from
headers, at most one every second cycle, and the write engine goes first on
the UMQ port and retires one insert in at most two cycles.

Order of decisions
------------------

Every search context has a position in the decision order of its bin. The
hazard unit keeps a dependency matrix over all ``2 x N_SEARCH`` contexts,
where an entry (i, j) says that context j must be decided before context i.
Column j is cleared when j decides.

At the issue of a header H of bin b:

* H waits for every undecided header of b.
* H waits for the oldest undecided command C0 of b when C0 has read and merged
  all its rows. Every other undecided command of b waits for H.

At the issue of a command, the command waits for every undecided operation of
its bin, which are the earlier commands and the headers.

This gives the order of *Interface of the tag-matching engine*, section Order
of operations. A header overtakes a command that is still searching, since in
MPI terms its message was already on the wire. A header issued after the oldest
command of its bin has finished its search is ordered after that command, so a
steady stream of same-bin headers cannot keep a command from deciding (R2-2).
Only the oldest command counts: a header then waits for at most one command,
which its one cycle of latency margin covers, and commands that finish their
reads out of order cannot form a cycle in the order.

Hazards and why they are handled
--------------------------------

Several searches of one bin and list run at once, and inserts reach the SRAM
some cycles after their decision. The following rules make every decision
equal to that of the operations applied one by one in decision order. You
need all of them together.

Candidates
   Each context keeps up to ``N_SEARCH`` candidates. A candidate holds
   ``{row, slot, seq, forwarded, payload}``. The payload holds the fields that
   the result needs. In the UMQ these are ``src``, ``tag``, ``msg_id`` and
   ``seq``. In the PRQ a header needs ``seq``, and a cancel also needs
   ``src`` and ``tag``. A result never needs another SRAM read (DR-5).

Preload
   At issue, every pending insert of the context's list and bin that matches
   the key, and that has not been taken, becomes a candidate. An entry in the
   pending table is marked *taken* when a removal names its row and slot, so a
   taken insert whose write is still queued is never found again.

Exclusion
   A read hit counts only when the slot's mask bit is set and the slot is not
   pending, both in the cycle in which the data returns. A pending slot holds
   stale data in the SRAM, and its entry is already a candidate through the
   preload or the snoop. A read hit at a row and slot already held as a
   candidate is dropped.

Snoop
   Every update broadcast of the context's list and bin, from the cycle after
   its issue until its decision, is applied. A removal kills the candidate at
   its row and slot, and any hit at that place still in the match and
   reduction stages. An insert whose entry matches the key is added as a
   forwarded candidate. The deciding context also applies the broadcast that
   is visible in its decision cycle, so that operations of one bin can decide
   in consecutive cycles.

Ranking
   The age of an entry is ``(snapshot - seq) mod 2^22``, where the snapshot is
   the bin's counter at issue, and the larger age is older (DR-13). Forwarded
   candidates rank after every other candidate and among themselves in
   arrival order, which is their sequence order. The context keeps the
   ``N_SEARCH`` oldest.

Taking a pending insert
   A hit on an insert that has not been written is an ordinary removal. The
   mask bit is cleared and the pending entry is marked taken. Its write still
   lands, into a slot that stays free (DR-2).

Why this is complete
~~~~~~~~~~~~~~~~~~~~

Take a context X issued in cycle i. A decision in cycle d changes the slot
masks and the pending tables at the end of cycle d, and its broadcast is seen
in cycle d+1.

* An entry inserted by a decision before cycle i is either written before X
  reads its row, so the read finds it, or still pending when the data returns,
  so the read excludes it and the preload holds it.
* An entry inserted by a decision in cycle i or later reaches X through the
  snoop.
* An entry removed before cycle i has its mask bit clear when X's data
  returns, and is marked taken if it was still pending.
* An entry removed in cycle i or later is killed by the snoop, whether it is a
  candidate or a hit in flight.
* X reads every row that is occupied at issue. A row can become occupied later
  only through inserts, which X sees through the snoop.

So at its decision X has seen every live entry of its bin that matches its
key, less those that earlier decisions removed.

Ages are exact because the lap rule keeps every live entry of a bin within
2^22 - 1 numbers behind the counter. Forwarded entries are younger than every
entry that existed at issue, and arrive in sequence order, so they need no age.

The bound on kept candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between the issue and the decision of X, entries of X's list and bin are
removed only by searches of that list that are ordered before X.

* For a header, those are the earlier headers and the commands ordered before
  it, all issued before it and undecided at its issue. Each holds a PRQ
  context, so there are at most ``N_SEARCH - 1``.
* For a UMQ search, those are earlier commands, each holding a UMQ context,
  so there are at most ``N_SEARCH - 1``. The command credit limits them
  further, to 2.
* A cancel matches on communicator and sequence number. Sequence numbers
  are unique among the live entries of a bin, so it has at most one hit.

A candidate is dropped from the kept set only when ``N_SEARCH`` older
candidates are held. At most ``N_SEARCH - 1`` of those can be removed, so a
dropped candidate is never the oldest survivor. The oldest surviving match is
therefore always among the kept candidates. ``N_SEARCH`` is planned at 4 and
may be set from 3 to 6 after the first synthesis. It changes only throughput,
never a result.

Write engine order
~~~~~~~~~~~~~~~~~~

Inserts of one list are written in decision order by one engine. A slot that
is freed and chosen again while an older write for it is queued is safe,
because the newer write lands later. The read-modify-write reads the partner
slot after every earlier insert into it has been written, and nothing else
writes that bank row between the read and the write.

Entry move
----------

Removals free slots anywhere in a bin, while inserts fill the first occupied
row that has room. A bin can therefore keep a few entries in each of many rows,
and every search of it reads all of them. The move unit in the hazard unit
moves entries of such a bin, one at a time, into free slots of the bin's
other rows until it holds no more rows than it needs. An entry keeps its
sequence number, so a move changes no result. The unit's state is about 35
registers: a bin pointer, the list and bin of the move, the source and target
row and slot, the step, and whether the move is abandoned. Its data path is the
banks' partner registers and the pending insert tables, which exist for
inserts already.

Spread bins
~~~~~~~~~~~

Let L be the live entries and R the occupied rows of one bin of one list. The
bin is *spread* when R is at least 3 and L is at most 8 x (R - 1), which means
that its entries fit into one row fewer. A spread bin always has a free slot
outside any one of its rows, so a move is always possible. Moves stop when the
bin is no longer spread: a bin of up to 16 live entries then occupies at most
two rows, and a larger bin at most ceil(L / 8) rows. Two rows are left alone,
because the rate budget already allows them and packing them further would
spend port cycles on every small bin.

Steps of a move
~~~~~~~~~~~~~~~

One move runs at a time in the whole engine. Its steps for a bin b of list X
are the following.

.. list-table::
   :header-rows: 1

   * - Step
     - When
     - Work
   * - Scan
     - Each cycle without a decision and without a move
     - The hazard unit drives the bin pointer onto the decision bin select, so
       both list managers present bin b. When neither list of b is spread the
       pointer moves to the next bin.
   * - Choice
     - The same cycle, when list X of b is spread (PRQ first)
     - Target: the row that stores fill (the lowest occupied row with a free
       slot), and its lowest free slot. Source: of the other occupied rows,
       the one with the fewest live entries, the highest such row on a tie,
       and its highest live slot. Both are registered. From the choice until
       the move ends, the list manager's store choice for b treats the
       target slot as taken and as a live partner.
   * - Copy read
     - A port cycle of X that no header read and no write engine access
       takes, ahead of command reads, while X's pending insert table is
       empty
     - The source row is read, and the source slot's half is kept in its
       bank's partner register.
   * - Copy push
     - Three cycles after the copy read
     - The source entry is pushed into X's pending insert table for the
       target row and slot. The copy is never preloaded into a search and
       always reads its partner slot. No decision is granted for that cycle,
       so the table's one push and the insert data never wait for the
       decision logic, and the push always happens.
   * - Write
     - Write engine, in table order
     - Read-modify-write of the target row like any insert.
   * - Switch
     - A cycle without a decision, when no search context of X and b is
       valid and no pending insert of X names the target row
     - The list manager sets the target slot's mask bit and clears the source
       slot's, in one cycle. Live counts, half live counts and the sequence
       counter do not change.

While a move waits to switch, no new search of X and b issues. Commands that
search X in bin b wait at issue. For a PRQ move ``hdr_ready`` is low from the
choice until the move ends, because the bin of a header is not known at
admission, and because header reads booked back to back would otherwise keep
the copy read from the port. The searches already in flight decide in their turn, and
the switch follows.

A move is abandoned, and nothing is switched, when between its choice and its
switch a decision removes the source entry, or a store takes the target slot.
The copy then lies in a free slot. A store takes the target slot only when it
is the last free slot of the bin; any other store into the moving list of the
bin goes to another slot, and a store beside the target reads the target as
its live partner, so that its read-modify-write keeps the copy. The source is
never in the row that stores fill, so an entry that a pair in flight has just
stored is the source only if the fill row has changed since it was stored.
After a switch or an abandoned move the unit chooses again on the same bin
only while that bin still reads as spread; otherwise the pointer moves on, and
it comes back to the bin after passing every other bin.

The copy push takes the decision slot of its cycle: the arbiter grants no
decision for the cycle in which the copy is due. Before, a decision in that
cycle abandoned the move, and pairs at a steady rate could meet every copy of
the same move with a decision, so that the move was chosen again and again and
every attempt held headers or commands of the bin. A decision delayed by this
cycle still meets the header latency bound in every bench run (worst excess 0
cycles); that is a bench result, not a proof (design review, row MOVE-2).

SRAM port share
~~~~~~~~~~~~~~~

A move takes three port cycles of its list: the copy read, and the partner
read and the write of the target row. The copy read goes after header reads
and the write engine and before command reads. The partner read and the write
have the write engine's priority, which is above command reads on the UMQ
port and above cancel reads on the PRQ port. A spread bin makes its own
searches long, so a copy read that waited for cycles that every search leaves
free could wait for ever on a busy port (R3-10). From one copy read to the
next there are at least nine cycles (copy push 3 cycles after the read,
partner read and write 1 and 3 cycles after the push, switch after the write,
a choice after the switch), so moves take at most 3 of any 9 cycles of a
port, and only while a bin is spread.

What operations see
~~~~~~~~~~~~~~~~~~~

At every cycle the moving entry is live in exactly one slot. Before the switch
it is live at the source, and the copy at the target is neither live nor
preloaded. After the switch it is live at the target, where its data was
written before the switch. The switch changes the slot masks of one bin of one
list only, in a cycle without a decision, so it never meets an insert choice
or a removal.

.. list-table::
   :header-rows: 1

   * - Operation during a move of list X, bin b
     - What it sees
   * - Search of X and b issued before the move waits to switch
     - Its rows are read before the switch, and it decides before the switch.
       It finds the entry at the source.
   * - Search of X and b issued in the switch cycle or later
     - It reads its rows after the switch, with the mask after the switch. It
       finds the entry at the target.
   * - Header
     - Admission pauses while a PRQ move is under way. After acceptance
       nothing changes: R is taken at issue, and a switch never adds a row.
   * - Header, post or matched probe that takes the moving entry, or a
       cancel of it
     - The entry is removed at the slot where it is live, and the move is
       abandoned when that is the source.
   * - Store into bin b of X (a post's receive for the PRQ, a header's
       message for the UMQ)
     - The entry is stored by the usual row choice with the target slot
       taken, and reads the target as a live partner. Only when the target
       is the bin's last free slot does the store take it, and the move is
       abandoned.
   * - Probe
     - As any search. Nothing is removed.
   * - Matched receive, configuration
     - No list access. ``BIN_COUNT`` shows the rows of the moment, which fall
       at each switch, and the live count, which a move does not change.
   * - Reset
     - The move state is cleared with the rest. A copy written before the
       reset lies in a slot that the reset marks free. The first access after
       the reset finds an idle move unit.

No match is lost, duplicated or taken out of sequence order, for these
reasons:

* A search reads each row once and qualifies hits by the mask when the data
  returns. Its reads all lie on one side of a switch, so it sees the moving
  entry exactly once, at the slot where it is live.
* The copy read happens while X's pending table is empty, so the source slot's
  write has landed and the SRAM holds the entry. The switch waits until no
  pending insert names the target row, so the copy has been written, and no
  write that was queued before the switch can later overwrite that bank row
  half. A store queued after the choice beside the target reads the target
  as a live partner, so its write carries the copy; a store into the target
  itself abandons the move.
* The entry keeps its sequence number, so its age against any snapshot, the
  exclusion of fresh entries and the lap rule's half counts are unchanged.
* A removal of the entry clears the mask bit where it is live, and a removal
  at the source before the switch abandons the move, so the entry never comes
  back.

Settling
~~~~~~~~

Without other traffic, each move takes one entry out of the emptiest row and
puts it into the lowest row with room. A bin of 16 entries, two in each of its
eight rows, fills row 0 from rows 7, 6 and 5 and then row 1 from rows 4, 3 and
2, which is 12 moves. Each move takes at least 9 cycles and, under traffic on
the bin, waits for a free port cycle, an empty pending table, a copy push
cycle without a decision and the searches of the bin to drain.

Under header and post pairs on the bin, the pairs' stores go to the row that
stores fill, which is the move's target row, and never to the target slot, and
the move's source is in another row. A chosen move therefore ends with its
switch unless a search removes its source, which a pair does only to an entry
that it stored itself. Each move costs the bin a few cycles of header
admission (PRQ) or command issue (UMQ), and the moves end once the lists are
not spread. For a bin whose lists hold at most 16 live entries with the
pairs' entries included, both lists reach two rows while the pairs go on, and
the pairs keep the rate of the statement of work. The bench's
``move_traffic`` test shows it: 12 entries kept in each list by removals, then
300 pairs with at most four in flight (see `Bench runs`_).

A list of 16 live entries holds up to 20 with four pairs in flight. In four
rows or more it stays spread whether or not pairs' entries are stored (16 and
at most four more fit 8 x 3), so the unit stays on the bin. At three rows the
list is spread only while no pair's entry is stored (17 is more than 8 x 2),
so a move is chosen only in such a cycle; the list can stay at three rows
while the pairs go on, and it reaches two rows once the bin is idle. At three
rows a pair's search of that list reads three rows, and with the insert of a
request stored there the budget's 5 port cycles are all used, so the rate is
not ensured there (design review, row SET-1). Such a bin is larger than the
statement of work's 16 live entries. With both lists at two rows its pairs
take 4.66 cycles at ``N_SEARCH`` = 3 and 5.00 at 4 to 6
(``runs/move-traffic-1.rst``).

The spread-bin bench case starts the pairs (one header and one post of the
bin per pair, at most four in flight) while the removals that thin both lists
of the bin to 16 live entries, two to a row over eight rows, are still
queued, and reads ``BIN_COUNT`` between groups of four pairs. Its settling
point is the end of the first group after which both lists read two rows or
fewer; the case fails unless that point comes within 100 pairs. The steady
window is the 100 pairs after the settling point, with no register reads. The
spread-bin figure is the mean interval between the matches of the steady
window, and its limit is the rate of the statement of work, 5 cycles.

Result order, credit and urgency
--------------------------------

The egress holds a header queue of ``N_SEARCH + 1`` entries and a command
queue of 3 entries. Results of one bin leave in decision order (DR-8). Header
results leave in decision order: when the oldest waiting header result is
held back by older command results of its bin, the oldest of those leaves
first, ahead of later header results. Otherwise a header result goes before a
command result. Side results leave in any order.

Command issue is held by a credit. Queued command results plus commands issued
and not yet resulted are at most 3 (``CMD_LIMIT``). Among command results, those
of a bin with an issued, undecided header go first (urgent bins). A decision
therefore never waits for queue space.

The latency bound holds when ``res_ready`` is high from the header's
acceptance (cycle 0) until its result is offered. A header is admitted only
while no header result waits in the egress, so the results that can leave
ahead of it are the one in the output register in cycle 0, at most three
command results (the credit), and the results of the headers accepted before
it and not yet decided. Those headers were accepted at least two cycles apart
and each read its rows before the next one's reads began, so at most three of
them are undecided in cycle 0. Headers accepted after it are decided after it
and leave after it. At most seven results leave before it, in cycles 0 to 6,
and it is decided in cycle R + 4, or R + 5 when it waits for the oldest command
of its bin, so it is offered no later than cycle max(7, R + 6) = R + 6 for
R >= 1. A stall before the acceptance leaves results in the egress; admission
waits until the header results among them have left. The bench checks the
bound for every header whose ``res_ready`` stays high (every run), and
measures it in the runs without result back-pressure
(``hdr_latency_excess_cycles``).

Sequence numbers and the lap rule
---------------------------------

Each bin of each list has a 22-bit counter. An insert takes the counter's value
as its sequence number, and the counter advances by one. The external rule is
in *Interface of the tag-matching engine*, section Sequence numbers.

The list manager applies the lap rule in the decision cycle. An insert whose
sequence number has bits 20:0 zero is refused when the half live count for
``seq[21]`` of that number is not zero. The counter then does not advance, the
operation ends as ``HDR_DROPPED`` or ``POST_FULL``, the bin enters overflow and
``STATUS.lap`` is set. When the counter enters a half, that half therefore
holds no live entry, and every live entry is less than 2^22 numbers behind the
counter. An entry keeps its place for at least 2^21 later inserts in its bin.

The bench tests the wrap by writing ``BIN_SEQ`` close to 2^21 and to 2^22 on
an empty bin.

Full bins and overflow
----------------------

A bin is full at 64 live entries. An insert into a full bin is refused, and
the bin enters overflow. The overflow bits live in the configuration unit
(``OVERFLOW``) and are read by the decision logic. The bit is tested in the
decision cycle, including a bit set by the decision of the previous cycle.
A header or post of a bin in overflow at issue takes a context without reading
any row and is decided in its turn as ``HDR_DROPPED`` or ``POST_FULL``. One that
searched and is decided after its bin entered overflow ends the same way.
Probes, matched probes and cancels work as usual. The host's duty is in
*Interface of the tag-matching engine*, section Full bins.

Matched-probe table
-------------------

The table has 64 handles. Each handle has an in-use bit and a reserved bit in
registers, and its ``msg_id`` in the 64x28 SRAM. A matched probe reserves the
lowest free handle at issue. A found message sets the in-use bit and writes the
SRAM in the decision that removes it. A matched probe that finds nothing clears
the reservation. A matched receive reads the SRAM only for a handle that is in
use and at most 63, and frees it. Any other handle gives ``MRECV_BAD_HANDLE``
without an SRAM read (DR-10). A write and a read that meet in one cycle name
different handles, so the table serves them one after the other and their
order is free.

A matched probe never waits for a matched receive, because it waits only while
another matched probe is searching, and that search completes on its own
(R2-1).

Configuration
-------------

The registers are listed in *Interface of the tag-matching engine*, section
Configuration registers. A configuration command reaches the configuration
unit only when no command is in flight, and its result enters the egress one or
two cycles later. Event counters count decisions. ``BIN_COUNT`` and
``BIN_SEQ`` read the list manager of the selected list. A ``BIN_SEQ`` write
sets that counter.

A ``BIN_SEQ`` write is not checked by the lap rule, which acts only when the
counter crosses into a half. On a bin that holds entries, a write that moves
the counter back can give two live entries one number, and one past the start
of a half in which the bin holds a live entry can put that entry out of range
of the age compare. The host's duty in *Interface of the
tag-matching engine* (``BIN_SEQ``) rules out both. The bench writes
``BIN_SEQ`` only on empty bins.

Reset
-----

``rst_n`` is synchronized by two registers (``tme_sync``). The synchronized
reset is active high and is used synchronously by every register that needs a
reset. No register has an asynchronous reset.

Reset clears the slot masks, live counts, sequence counters, contexts, order
matrix, pending tables, the matched-probe bits, the configuration registers and
the egress. The SRAMs are not written. Every slot is then free, and a free slot
is never read as an entry, for these reasons:

* A read hit counts only where the mask bit is set.
* The preload takes only entries of the pending table, which is empty after
  reset.
* A read-modify-write may copy a free partner slot's random data back, which
  is harmless because the mask still marks it free.
* The matched-probe SRAM is read only for a handle in use.
* A move's copy that was written before the reset lies in a slot that is
  free after it.

So no initialisation sweep is needed, and ``hdr_ready`` and ``cmd_ready`` rise
within 4 cycles of the release of ``rst_n``, as the interface states. The SRAM
models start unknown in simulation, so the four-state reset run checks that no
control output is unknown after reset. Qualified hits must be forced to zero
where the mask is clear, and unqualified data must not reach a control signal.

The engine has one clock and one reset, so there is no reset of a part of it.

Clocking
--------

There is one clock, ``clk``, from the centre of the south edge to every
register and to the nine SRAM clock pins. The statement of work limits the
insertion delay to 350 ps and the skew to 80 ps, with the SRAM clock pins
included, at every corner. The receive parser and the host interface meet this
block's ports without retiming, so these limits are part of the interface.

Tree structure
~~~~~~~~~~~~~~

The tree as built (``TME_CLOCK_TREE=stock``, ``flow/clock_trunk.tcl`` and
``flow/post_cts.tcl``) comes from the tree builder, run from the clock port
with the project's buffer list and skew target; B0 keeps its topology. The
figures below are from the tree of run route 6 (``build/a0-6/cts.def``).

* Before the tree is built, the nine SRAM clock pins are taken off the clock
  net, and the clock wires are estimated with M5's values, the layer that the
  leaf nets mostly use.
* The tree builder runs from the ``clk`` port (south edge, centre) with the
  buffers BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24 (LVT), a skew
  target of 50 ps, and repair of the clock nets. Clock nets are routed on M4 to
  M7.
* Levels, counted from the port: one root buffer, then 1, 3, 9, 30, 68 and 247
  buffers, and 703 leaf buffers at the seventh level; the registers sit after
  7 to 9 buffer and gate stages. The tree has 1,069 buffers: 6 BUFx24, 30
  BUFx16f, 337 BUFx12f (9 of them for the SRAMs), 148 BUFx8, 412 BUFx6f and
  136 BUFx4.
* The 201 clock gates (``ICGx1`` behind ``tme_clock_gate``) sit at the fourth
  to sixth level, placed by the placer beside the registers they gate; each
  drives its own leaf buffers.
* Each SRAM clock pin is then hung on the free-running part of the tree: a
  BUFx12f shares the input net of the nearest leaf buffer whose drivers up to
  the port are buffers only, is placed beside that leaf, and drives the SRAM
  pin alone. An SRAM is never clocked behind a clock gate.
* With ``TME_SRAM_CLOCK_EARLY`` set to a number of ps (20 by default since
  release 1.1; empty keeps the hookup above, as in release 1.0),
  ``flow/sram_clock_early.tcl`` then moves each SRAM
  clock buffer to another load of the free-running buffer tree, chosen so that
  its SRAM clock pin arrives that many ps before the earliest register at the
  slow corner, but no earlier than ``TME_SRAM_CLOCK_SKEW_GUARD`` (65 ps) below
  the latest register. Every load of every tree net is a candidate; the
  arrival there plus a buffer-and-wire delay fitted over the default hookups
  predicts the SRAM pin's arrival; the candidate nearest to the SRAM within
  8 ps of the target is taken, timed, and another is tried (up to four) when
  it misses. The SRAM clock nets are then routed on M6 and M7, and the
  estimate prices them there: priced on M5 they took about twice their routed
  delay. The reason: the macros' inputs need 50 ps of hold at every corner
  (one Liberty view), and with the default hookup the SRAM clock pins arrived
  among the latest sinks, up to 46 ps after the latest register in the flow's
  estimate at SS (``u_prq_bank0``, fed over a 70 um wire), so the hold repair
  put 1,952 buffers on chains that end at SRAM inputs and 2,536 more on chains
  that end one to three gates before one (``make sram-timing`` on the tree
  stage of release 1.0, which the flow rebuilds byte for byte). With 20 ps
  the final layout had 14,615 hold buffers against release 1.0's 18,712, 259
  of them serving SRAM inputs against 4,558, and a skew of 61.4 / 43.8 /
  33.0 ps at SS / TT / FF with the SRAM pins (``runs/a0-sram-clock-1.rst``).
* Timing repair after the tree reads the constraints again with the tree's
  latency (``SKIP_CTS_REPAIR_TIMING`` and the repair in ``post_cts.tcl``).

The designed trunk of the first plan (root, a trunk up the centre column on M7
at double width and spacing, and three taps at the channel mouths and the core
centre) stays selectable as ``TME_CLOCK_TREE=trunk``. Built on the real RTL it
gave 35.9 ps of setup and -33.4 ps of hold after the tree, against 52.3 and
+13.0 ps for the tree builder's tree, because each tap balanced its gated
branches alone (``runs/a0-route-2.rst``).

The project's insertion and skew script measures both figures after clock tree
synthesis and after routing, at every corner.

Timing budgets
~~~~~~~~~~~~~~

The port budgets are in *Integration notes*, section I/O budgets. Inside the
block, a register-to-register path at A0 has 1041.6 ps less 31.3 ps of setup
uncertainty, less the 42 ps repair margin of `Revision B0`_, which is 968 ps.
The SRAM read is the fixed part. Its clock-to-data delay of 240 ps (derated)
leaves 728 ps for the wire along the channel, the masked compare and the hit
qualification of cycle 3. An address or write-data path into an SRAM has
968 ps less the 50 ps setup of the SRAM, which is 918 ps.

Every figure of this specification that rests on the SRAMs' timing or power
is an estimate: these budgets, the margin of `Revision B0`_, the SRAM clock
lead, the budget and the as-built figures of `Revision C0`_, and the power
and IR figures. The kit gives ``fakeram7_256x256`` and ``fakeram7_64x28`` one
Liberty view, at 0.7 V and 25 C (clock to ``rd_out`` 218 ps, setup and hold
50 ps), which the flow and sign-off read at SS, TT and FF alike. The
functional constraints derate only the SRAMs' cell delay, by 10% (1.10 late,
0.90 early); their setup and hold checks are not derated. The SRAM power is
that view's at the workload plus the fixed 6 or 0.5 mW per macro. The SRAM
read and setup times up to which each revision's SRAM paths still close are
in *Integration notes*, section SRAM timing these views rest on.

Hold margins
~~~~~~~~~~~~

The flow repairs hold twice: after the tree (``flow/post_cts.tcl``, placement
estimates) and in the global route stage (global route estimates). Both aim at
a hold margin, which has to cover what sign-off's extracted parasitics take
from the flow's estimate. Release 1.0 used one margin of 25 ps on every
endpoint, set because one input port's path was 0.2 ps short at FF with 15 ps
(run route 5). ``make hold-margin`` measures that difference endpoint by
endpoint: ``flow/hold_compare.tcl`` times each endpoint as each repair sees it
(the worse of the flow's slow and fast corners), ``scripts/hold_margin.py``
joins that with sign-off's hold slack of every mode and corner and gives per
endpoint class the worst difference (sign-off minus flow) among the endpoints
that the margin acts on, those within 50 ps of the flow's margin. On release
1.0 (``runs/hold-margin-1.0.txt``, release run's layout and A0 sign-off), in ps:

=========================  ========  ==================  ==========  ======
Endpoint class             Count     Worst difference    Corner,     Margin
                                     (global route       mode
                                     view, near)
=========================  ========  ==================  ==========  ======
SI, same clock leaf        3,350     -7.5                FF, func    11
SI, across clock leaves    12,856    -16.4               FF, shift   20
D from a register          14,320    -6.7                FF, shift   11
From an input port         285       -19.3               FF, shift   23
SRAM input                 2,164     -12.8               FF, shift   16
Output port                159       +15.3               FF, func    11
Clock-gate enable          201       none near (flow     -           11
                                     slack >= 94)
D from SRAM read data      1,574     none near (flow     -           11
                                     slack >= 121)
=========================  ========  ==================  ==========  ======

Each margin is the worst difference plus a guard of 3 ps, rounded up; the base
margin of 11 ps (``HOLD_SLACK_MARGIN``) covers the classes whose difference is
smallest, D from a register and SI between flops on one clock leaf. TT and SS
give smaller differences than FF in every class that binds. The global route
view is the one that counts, since its repair is the last: the view after the
tree differs more (SI across leaves -17.3, input ports -32.7 ps), and what it
leaves the global route stage repairs.

The classes that need more than the base get it as a hold uncertainty on the
clock pin of their capturing flop or SRAM (``flow/hold_margins.tcl``,
``TME_HOLD_MARGINS = classes``): the clock's own 8 ps plus the extra. A pin
uncertainty raises every hold check of that register and nothing else (tried
on the release 1.0 tree database: another flop's check and the paths launched
by the register kept their slack), and the stage's written constraints keep
it, so the global route stage repairs to it too. A flop's D and SI checks
cannot get different margins this way; a flop whose scan input crosses leaves
therefore has 20 ps on its D pin as well, which costs little since D paths
are rarely that short.

The input port path that set the 25 ps margin (``cmd_comm[15]`` into
``u_ingress.cmd_comm_q[15]``) no longer binds in release 1.0 (sign-off 19.6
ps at FF). Its class gets its own 23 ps margin. The cause of its difference
is the port net: the flow estimates 11.4 fF (after the tree) or 9.2 fF
(global route) where extraction finds 5.1 fF, so the input buffer sees a
slower edge (34 or 28 ps against 18 ps) and its delay is priced 10 to 18 ps
higher than sign-off's; a slower data path reads as more hold slack. The
release 1.0 path that binds at sign-off (``hdr_tag[3]``, 12.6 ps) shows the
same: 10 to 12 ps of data delay more in the flow, clock differences under
3 ps.

The same comparison on the layout with these margins (``runs/hold-margin-1.1.txt``,
the layout of commit 3957057 and its A0 sign-off) shows where the differences
moved, in the global route view: SI on one leaf -7.5 ps, SI across leaves
-11.7, D from a register -9.4, input ports -16.7, SRAM inputs -17.9 (shift
mode, FF). Two classes come closer to their margin than the 3 ps guard: D from
a register (1.6 ps inside the 11 ps base) and SRAM inputs (1.9 ps beyond their
16 ps). Sign-off's worst hold at FF on that layout is +14.0 ps: the endpoints
with those differences kept more flow slack than their margin. The SRAM class
moved with the earlier SRAM clock (its nets now on M6 and M7, see Clocking).
By the same rule the next change of margins would take 21 ps for SRAM inputs
and 13 ps for the base; it was not made, since it would change a layout that
passes and is not needed to pass.

Scan links take most of the hold cells of release 1.0, since 12,856 of the
16,222 links crossed clock leaves. The chains are ordered by clock leaf after
the tree (``TME_SCAN_ORDER``, see `Scan`_), which leaves 2,075 such links.
Delay cells serve hold repair better than buffers: the platform's HB1xp67 to
HB4xp67 give about 13 to 35 ps at FF for 0.058 to 0.102 um2, against 14 ps
for a BUFx2 of 0.073 um2. The platform bars every fractional-drive cell
(``*xp*``) "to ease congestion", since a weak cell on a long or loaded net is
slow and its slow edge spreads; a hold cell drives one pin beside it, and its
delay is its purpose. ``TME_HOLD_CELLS`` takes the eight HB cells (L and R)
off the don't-use list for hold repair alone (``set_hold_only``), in the tree
stage after setup repair and in the global route stage; repair of slew and
capacitance still checks every net they drive.

Scan and clock gating
---------------------

Scan
~~~~

Every register is a scan register with no asynchronous reset. The flops are
replaced by scan flops after the floorplan, and the chains are stitched by
location after the first global placement. The flops are cut into 16 strips of
equal count from west to east. Chain i runs through strip i from
``scan_in[i]`` to ``scan_out[i]``, and its pins lie in the i-th sixteenth of the
south edge. The two synchronizer registers stay together and in order in one
chain.

The chain lengths are in *Integration notes*, section Scan; one load takes
one cycle of the 100 MHz shift clock per register of the longest chain.
``scan_en`` is buffered as a tree from its south-edge pin. The RTL forces the chip enables of all nine SRAMs
low while ``scan_en`` is high, so that shifting never writes an SRAM.

A scan shift simulation drives a pattern through every chain.

With ``TME_SCAN_ORDER=1`` (the default since release 1.1; 0 keeps release 1.0's order) the clock tree stage orders each chain again once the
clock leaves exist (``flow/scan_order.tcl``): the chain keeps its flops, ports and scan_out buffer, the falling-edge
flops stay first and the synchronizer stages together; the flops are grouped by the leaf net on their clock pin, the
groups follow a short path (nearest group next, then 2-opt), and within a group the nearest flop comes next. On
release 1.0's placement this cut the links between leaves from 12,856 to 2,075 for 64% more scan-in wire (35.7 to
58.5 mm), and at a 10 ps hold margin the SI hold cells of the clock tree stage from 2,411 to 335
(``runs/a0-scan-order-1.rst``). ``TME_HOLD_CELLS`` (the eight HB cells by default since release 1.1; empty in release 1.0) names delay cells that hold repair alone may use
(``flow/hold_cells.tcl``).

Clock gating
~~~~~~~~~~~~

Clock gates are used only through ``tme_clock_gate``, which holds one
``ICGx1_ASAP7_75t_R`` with its test enable tied to ``scan_en``. They gate the
wide register groups that have a load enable: context keys and candidates,
pending table entries, kept write words, read data registers and configuration
registers.

The synchronized reset is ORed into every gate's enable, and valid and state
bits (slot masks, context valid bits, counters, handle bits) are in ungated
registers. A gated register therefore receives its reset clock edge (DR-7). The
sign-off bench runs on the netlist from random and all-ones start states to
check it.

Floorplan
---------

The floorplan follows the data flow. The PRQ banks sit in the west half, the
UMQ banks in the east half, and each list's four banks face a vertical channel
that holds its bank logic. Headers come in from the west, next to the PRQ
search, and results leave on the east, next to the UMQ search and the egress.

::

                 north edge: cmd_ pins over the centre column
  +------+--------+------+-----------+------+--------+------+
  |  P0 >|  PRQ   |< P1  |  centre   |  U0 >|  UMQ   |< U1  |
  |      | channel|      |  column   |      | channel|      |
  +------+        +------+           +------+        +------+
  hdr_ ->  ingress, PRQ search   issue, hazard,   UMQ search, egress -> res_
  (west)   (middle band)         list managers,   (middle band)         (east)
                                 cfg, MPT
  +------+        +------+           +------+        +------+
  |  P2 >|        |< P3  |           |  U2 >|        |< U3  |
  +------+--------+------+-----------+------+--------+------+
          south edge: clk, rst_n, scan_en at the centre, scan pins
  ">" and "<" mark the side of each SRAM that carries its pins.

Outline
~~~~~~~

Utilization is (standard-cell area + SRAM area) / core area, and the target is
48% at an aspect ratio (width to height) near 1.3.

* SRAM area is 8 x 33.25 x 84.0 + 14.63 x 6.0 = 22,344 + 88 = 22,432 um2.
* Standard-cell area is estimated at 10,000 um2. About 18,000 scan flops at
  0.365 um2 take 6,570 um2, about 31,000 other cells at 0.09 um2 take
  2,800 um2, and the clock tree, repair and hold buffers take about 600 um2.
* The core is (10,000 + 22,432) / 0.48 = 67,570 um2, which is
  sqrt(67,570 x 1.3) = 296.4 um wide and 296.4 / 1.3 = 228.0 um high.

The first synthesis fixed the size. Its netlist has 10,100.7 um2 of standard
cells with 16,194 flops; scan adds 1,180.5 um2 and the allowance 20%, for a
planned 13,537.5 um2. The core is then (13,537.5 + 22,431.8) / 0.48 =
75,002 um2, or 312.12 x 240.30 um, and the die 316.44 x 244.62 um (the flow's
log of the floorplan step). The routed layout reached 47.9% by the same
definition (run a0-route-2 in runs/). With the entry move of R2-3 the same
rule gives a core of 313.25 x 241.11 um (75,530 um2) and a die of 317.57 x
245.43 um (77,942 um2, under the specification's 79,000 um2); the routed
layout of route 9 measures 48.8% by the same definition (``make measure``,
flow/utilization.tcl). The floorplan script computes the size from the synthesized netlist (cell area, plus the
scan flop growth, plus 20% for taps, clock tree, scan enable tree and repair),
and keeps it no smaller than the macro arrangement needs, which is
4 x 33.25 + 2 x 48 + 58 = 287 um across and 2 x 84 + 53 = 221 um up. The die
adds a margin of eight rows (2.16 um) on every side.

Columns and rows
~~~~~~~~~~~~~~~~

For the 296.4 x 228.0 um core the arrangement is as follows (x from the west
core edge, y from the south core edge).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - PRQ banks P0, P2
     - 0 to 33.25
     - north and south rows
     - SRAMs of ``u_prq_bank0`` and ``u_prq_bank2``
   * - PRQ channel
     - 33.25 to 81.25
     - 0 to 228
     - ``u_prq_bank0`` to ``3`` logic, match units, ``u_prq_search`` at the
       middle band
   * - PRQ banks P1, P3
     - 81.25 to 114.5
     - north and south rows
     - SRAMs of ``u_prq_bank1`` and ``u_prq_bank3``
   * - Centre column
     - 114.5 to 181.9
     - 0 to 228
     - Issue, hazard, list managers, configuration, matched-probe table
   * - UMQ banks U0, U2
     - 181.9 to 215.15
     - north and south rows
     - SRAMs of ``u_umq_bank0`` and ``u_umq_bank2``
   * - UMQ channel
     - 215.15 to 263.15
     - 0 to 228
     - ``u_umq_bank0`` to ``3`` logic, match units, ``u_umq_search`` at the
       middle band
   * - UMQ banks U1, U3
     - 263.15 to 296.4
     - north and south rows
     - SRAMs of ``u_umq_bank1`` and ``u_umq_bank3``
   * - Middle band
     - 0 to 296.4
     - 84 to 144
     - Ingress (west), both searches, egress (east)

The north row lies from 144 to 228 and the south row from 0 to 84, flush with
the core edges. The outer SRAMs are flush with the west and east core edges,
because a strip narrower than about 14 um beside a macro would get no well
taps. That puts the 9 um left over in the centre column, which at 67.4 um
holds the densest logic (the slot masks of both lists). Each SRAM has a halo of
2.16 um (x) and 1.08 um (y).

Orientation
~~~~~~~~~~~

The SRAM as drawn has all its pins on its west edge, with the read data at the
bottom (0 to 37 um), the write data above it (40 to 76 um) and the address,
enables and clock at the top (79 to 84 um). The orientations turn every SRAM's
pins toward its channel and its clock and address pins toward the middle band.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Position
     - Orientation
   * - P0, U0
     - north row, west of the channel
     - R180
   * - P1, U1
     - north row, east of the channel
     - MX
   * - P2, U2
     - south row, west of the channel
     - MY
   * - P3, U3
     - south row, east of the channel
     - R0
   * - matched-probe table
     - centre column, middle band, 6 um west of U0's column
     - R0

With the pins the other way round, the clock pins would sit at the die edges
about 300 um of clock path from the root, and the insertion delay would reach
380 to 440 ps (DR-11). With these orientations the read data pins lie 47 to
84 um out along the channel from the middle band. The read data runs along the
channel into the match units and the read data register, both at the
middle-band end.

Channels
~~~~~~~~

The worst cross-section of a channel is at the middle band, where the wires of
the two SRAMs of one row pass. Each SRAM has 256 read, 256 write, 8 address and
2 enable pins, so 2 x 522 = 1,044 wires pass there, on the vertical layers. A
48 um channel has 48 / 0.048 = 1,000 tracks on M5 and 48 / 0.064 = 750 tracks
on M7, 1,750 in all, so the demand is 60% of the channel's own tracks. The
SRAMs block only M1 to M4, so M5 and M7 over the SRAMs add about 2,400 tracks
more. M3 is left to the local wiring of the cells.

With the halos the placeable widths are about 44 um in a channel, 63 um in the
centre column and 58 um in the middle band.

Pins
~~~~

The pin script places every port by a query on its name.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Layer
   * - West
     - ``hdr_``
     - 102
     - middle band, 88 to 140 um
     - M4
   * - North
     - ``cmd_``
     - 150
     - centre column, 118.5 to 177.9 um
     - M5
   * - East
     - ``res_``
     - 142
     - middle band, 88 to 140 um
     - M4
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - within 3 um of the centre
     - M5
   * - South
     - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - pair i in the i-th sixteenth of the edge
     - M5

The densest edge is the north one, with 150 pins in 59 um, one pin per 0.4 um,
which is one in eight M5 tracks.

Power grid
----------

The grid has standard-cell rails on M1 and M2 and straps on M8 (horizontal)
and M9 (vertical) over the whole core, SRAMs included. Signals use M1 to M7
only. ``flow/pdn.tcl`` builds the rails, the M9 straps and the via stacks;
``flow/pdn_straps.tcl`` draws the M8 straps, which the grid generator cannot
build here.

* Rails on M1 and M2 follow every row, 0.018 um wide at a 0.54 um pitch.
* M9 straps are 4 um wide, one of each rail every 10 um, VDD and VSS 5 um
  apart, with the 1 um that the kit wants between wide straps. M9 carries the
  current from each bump site along the block.
* Every M2 rail has an M8 strap of its own net right above it (0.216 um wide,
  since rails of the two nets lie 0.27 um apart), and every SRAM supply stripe
  one of 0.288 um. Each via stack of the grid stands on such a rail or stripe,
  so its M8 pad lies inside a strap of its net, and the M8 straps spread the
  current sideways between the M9 columns.
* Narrow via stacks, at most two cut columns wide, join the M2 rails to the M8
  and M9 straps at every M9 strap of their net, and leave the signal layers
  between them open.
* Each SRAM's supply pins are horizontal M4 stripes across its full width, 110
  per rail at a 0.768 um pitch. Via stacks join them to every M9 strap of their
  net that crosses the SRAM. Each stack has at most two cut columns, so that
  no pad on M5 to M7 exceeds the kit's maximum width (M7 at most 0.64 um; the
  14-column stacks of the first layouts broke it 299 times).
* Beside each SRAM side that faces the core, the SRAM's M8 straps run on over
  the first M9 column of each net, with a via to it, and the rail straps there
  give way to them. Otherwise an SRAM's current would reach the core only along
  the M9 columns to its north and south ends.

The supply is assumed to come from the chip's bump array over the block, a
staggered array centred on the die: rows 25 um apart, sites 50 um apart in a
row, every second row shifted by 25 um, with VDD and VSS alternating along
every row and every column. Each rail has one site per 2,500 um2 and reaches
every die edge alike. Each site lands on the nearest M9 strap of its rail
(``flow/bumps.tcl``, ``make bumps``). The integration notes state this
assumption. The first layouts assumed each rail on a 50 um grid of its own,
VSS starting 50 um from the west and south edges; the corner SRAMs then lay
31 um from the nearest VSS site, and VSS dropped 4.8% on a grid that gave VDD
1.8%.

Static IR budget
~~~~~~~~~~~~~~~~

The limit and each revision's drop are in *Integration notes*, section
Power.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - SRAMs, 8 x 6 mW + 0.5 mW
     - 48.5 mW
   * - Standard cells (estimate, replaced by the figure from the workload
       run's activity)
     - about 10 mW
   * - Current per rail at 0.63 V
     - about 93 mA
   * - Bump sites per rail, one per 2,500 um2 of a 316 x 245 um die
     - 27, about 3.5 mA each
   * - One SRAM, 6 mW
     - 9.5 mA through about 330 stacks, about 29 uA per stack
   * - Drop in the M4 to M9 stacks of one SRAM (V4 to V8 in series, about
       46 ohm per single-cut stack)
     - about 1.3 mV
   * - Drop along a rail between straps (10 um, fed at both ends, at three
       times the mean cell current density)
     - below 0.5 mV
   * - Left for the M8 and M9 mesh from the bump sites
     - about 19 mV

The figures above are estimates. The sign-off's IR analysis measures the drop
with the sources at the assumed bump sites; ``scripts/ir_report.py`` gives the
figure per rail from a sign-off run. B0 keeps this grid and draws 4.2% more
current, so A0's drop must stay below about 2.88% per rail.

Threshold voltages
------------------

Synthesis and repair use RVT and LVT cells without limit. SLVT cells are
limited to 25% of the cells by the statement of work. A0 aims at 10% or less,
so that B0 has room to swap cells. Every A0 run reports the SLVT share.

Revision B0
-----------

B0 runs at 1000 ps on the routed A0 database, by timing ECO rounds and with no
RTL change. The floorplan, macros, pins, power grid and clock-tree topology
stay frozen and no flop is added. I/O delays keep their percentages of the
period. Across all rounds at most 4% of the standard-cell instances of the
routed A0 netlist (tap and filler cells excluded) are resized, swapped to
another Vt, added or moved. The routed A0 layout of the development run has
86,183 such instances, so the 4% are 3,447 (``make eco-count``).

Each round is a script on the routed A0 database. It is proved equivalent to
the frozen netlist and signed off again, and a project script counts the
changed instances of all rounds together against the 4%. The schedule allows
three rounds.

Why A0 keeps 42 ps
~~~~~~~~~~~~~~~~~~

Going from 1041.6 ps to 1000 ps removes 41.6 ps from every register-to-register
path, and the setup uncertainty falls from 31.25 ps to 30.0 ps, so each path
loses 40.35 ps. The SRAM's 240 ps does not shrink. If A0 closed at zero slack,
every path within 40 ps of critical would need a change at B0, several
thousand cells in the read stage alone, far beyond the 4% (DR-9). A0 is
therefore synthesized and repaired with a setup margin of 42 ps at SS, which
covers the 40.35 ps with 1.6 ps for the small placement changes of the ECO
rounds. It is still signed off at 1041.6 ps, since the margin is a repair
setting and not a change of the clock.

Port paths lose less, because their budgets scale with the period. The
internal share of a header input shrinks by 60% of 41.6 ps (25 ps), of a
command input by 50% (21 ps) and of a result output by 55% (23 ps).

Every A0 timing run reports the worst slack at 1000 ps and the number of
endpoints with less than 42 ps of slack. The ECO rounds then fix what the
margin did not cover, by sizing, Vt swaps and buffers.

Rounds as run
~~~~~~~~~~~~~

The rounds are Tcl scripts in ``eco/`` with shared procedures in
``eco/common.tcl``, run by make on a copy of the routed A0 database, so that
A0 stays as it is::

    make b0 A0_BUILD=<A0 build folder> A0_SIGNOFF=<A0 sign-off out folder> B0_BUILD=<B0 build folder>

``A0_BUILD`` holds the routed A0 layout (``make final``), ``A0_SIGNOFF`` the
out folder of ``signoff run signoff/tme_a0.toml`` on it, whose
``parasitics/SS.spef`` and ``FF.spef`` time round 1; without them round 1
takes the flow's own ``6_final.spef`` and its log says so. ``ECO_ROUNDS``
(default 2) names the last round, whose database becomes B0's
(``$(B0_BUILD)/final.def``, ``final.gds`` by the flow's KLayout step,
``final.v``). Every round prints its paths before the edits, after them on
the estimated wires, and after routing on parasitics extracted from the new
wires, with the worst slack, the total negative slack and the endpoints under
the margin at SS (setup) and FF (hold).

Round 1 (``eco/round1.tcl``)
   Times A0 at 1000 ps with sign-off's parasitics and repairs the endpoints
   under 60 ps of setup slack (``ECO_SETUP_MARGIN``) by sizing, swaps between
   LVT and RVT, buffers and cell moves, changing only cells of the paths under
   the margin (``-few_cells``). It swaps no pins, rebuilds no logic,
   removes no buffer, and the clock tree (every cell that drives a clock net,
   and the clock nets) is ``dont_touch``. Hold is then mended at FF to 2 ps
   where an edit took it. New cells are named ``eco1_*``. Fill is removed
   first; only new, resized and moved cells are legalized, every other cell is
   locked. The wires of each net whose pins changed are removed, the global
   route is updated incrementally, the detailed router routes them, and fill
   and the supply connections are laid again.
Round 2 (``eco/round2.tcl``)
   Times round 1 with the parasitics extracted from its wires and swaps the
   combinational cells on the worst path of each endpoint still under 60 ps
   from LVT or RVT to SLVT, at most 2,000 cells (``ECO_SLVT_MAX``) and within
   the 25% SLVT limit. An SLVT cell has the same footprint and pin shapes, so
   no wire changes and the gain is the one that the extraction foretells. Hold
   is checked at FF as in round 1. The fill beside SLVT cells uses the SLVT
   fill cells.
Round 3 (``eco/round3.tcl``)
   Hold at FF alone, for a layout that the first two rounds leave with hold
   misses or too little hold in hand. The repair also pads endpoints that meet
   the margin narrowly. On the development layout it was run once on its own
   (``make eco-round3``), not as part of B0: it added 185 buffers
   (``eco3_*``) and resized 64 cells, raised the hold WNS at FF from 2.8 to
   6.6 ps on the rounds' extraction, left setup at 60.1 ps, routed clean and
   was proved equal to A0; with it the count would be 2,515 (2.92%). B0 does
   not need it (``ECO_ROUNDS`` = 2): B0's hold at FF is 14.5 ps (``make
   b0-measure``).

B0 as built (record ``runs/move-signoff-1.rst``) took the routed A0 layout of
the entry move's store reservation with the parasitics of A0's sign-off, and
ran rounds 1 and 2 (``make b0``, ``ECO_ROUNDS`` = 2). All slacks are at
1000 ps with B0's constraints, from the rounds' own reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Setup WNS at SS
     - Endpoints under 60 ps
     - Hold WNS at FF
   * - A0, before round 1
     - sign-off's SPEF
     - +26.0 ps
     - 1,733
     - 14.4 ps
   * - Round 1, edits placed
     - sign-off's SPEF, estimates on 307 changed nets
     - +29.9 ps
     - 1,651
     - 14.4 ps
   * - Round 1, routed
     - the rounds' own extraction
     - +21.0 ps
     - 2,299
     - 14.5 ps
   * - Round 2, 2,000 SLVT swaps placed (no wire changes)
     - the rounds' own extraction
     - +40.8 ps
     - 673
     - 14.5 ps

Round 1 resized 151 cells and routed 307 nets again. Round 2 swapped 2,000
cells to SLVT (its limit, ``ECO_SLVT_MAX``). ``make eco-count`` counts 2,094
changed logic instances, 2.56% of A0's 81,860, within the 3,274 of the 4%: 132
resized and 1,962 swapped, none added. 28 resized cells moved in
legalization, and ``make b0-frozen`` lists them under ``[frozen] except``.
``make eco-equiv`` proved each round's netlist equal to A0's. ``make
b0-measure`` reads B0 at 41.5 ps of setup slack at SS and 14.5 ps of hold at
FF (A0 under the same constraints: +17.3 ps), with A0's insertion delay and
skew. B0's whole sign-off: SIGNOFF PASS tme_b0, 29 checks (``make signoff-b0``):
setup +49.6 ps and hold +14.4 ps at 1000 ps, 87.35 mW, IR drop 2.53% on VDD
and 2.47% on VSS (estimates), ``frozen`` passed on the list that ``make
b0-frozen`` wrote.

An earlier development run on the layout of route 3 (``runs/b0-eco-1.rst``)
took the setup WNS at 1000 ps from 40.6 to 60.1 ps with 2,266 changed logic
instances; its sign-off ran only in part. A trial on route 7 without
``-few_cells`` changed 6.7% of the logic instances (``runs/b0-eco-2.rst``).

Revision C0
-----------

C0 is the same engine for a faster part: the functional clock at 909 ps
(1.1 GHz) with 27.3 ps of setup uncertainty, and every other target as A0's
(the specification's ``tme_c0`` limits). The RTL, its function, the outline
(core 313.254 x 241.110 um, die 77,942 um2), every pin's edge, order and
place, the bump sites, the nine SRAMs and their places, the port budgets as
shares of the period (40, 50 and 45%), signals on M1 to M7 and the grid on M8
and M9 stay as A0 has them. C0 changes no RTL file, so A0 keeps its netlist
freeze and B0 its rounds. Synthesis at 909 ps, the Vt mix, placement, the
clock tree, repair and routing are C0's own, in a build folder of its own
(``build/c0``), with the settings of ``flow/c0.mk`` over A0's
``flow/config.mk``; A0 and B0 never read that file. A macro move or a change
of the grid needs a reason from a report, and none was made.

Budget at 909 ps by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path loses 128.6 ps against A0: the period falls by 132.6 ps and the
setup uncertainty by 4.0 ps (31.3 to 27.3 ps). Port budgets scale with the
period, so port paths lose only the internal share of it. The table is release
1.1's routed A0 layout (rebuilt by ``make final``; its final DEF equal byte for
byte to that of a build of commit 66adf01) timed at SS with C0's constraints
and the parasitics of A0's sign-off extraction (``signoff run
signoff/tme_a0.toml --only parasitics``), by ``flow/path_classes.tcl`` with
``LAYOUT_DEF`` the final DEF, ``PARASITICS`` that run's
``parasitics/SS.spef`` and ``SDC`` ``constraints/tme_c0_func.sdc``: the worst
slack of each class and its endpoints under 0 and under 42 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack at 909 ps
     - Endpoints under 0
     - Under 42 ps
     - Need
   * - Register to register
     - -61.8 ps
     - 2,935
     - 5,942 of 30,776
     - about 62 ps on the worst path, from the command register to the
       hazard unit's decision bin; 2,935 endpoints
   * - Register to SRAM input
     - +16.5 ps (estimate)
     - 0
     - 2 of 2,164
     - none, but little to spend: an earlier SRAM clock or slower launching
       registers take it
   * - SRAM output to register
     - -22.1 ps (estimate)
     - 7
     - 14 of 1,522
     - about 22 ps after the SRAM's access, in the bank's hit compare
   * - Register to output port
     - +107.8 ps
     - 0
     - 0 of 159
     - none
   * - Input port to register
     - +44.4 ps
     - 0
     - 0 of 289
     - none

The register-to-register paths are most of the work. The SRAM paths hold
little in either direction, so the SRAM clock lead is set from both checks at
once (below).

The trial (CR-5)
~~~~~~~~~~~~~~~~

The approach was decided by a trial with A0's settings: synthesis at 909 ps,
placement, clock tree and global route with A0's margins (setup 42 ps), A0's
Vt flavours (LVT and RVT, no SLVT) and A0's density (``runs/c0-trial.rst``).
It ends after the tree at -16.5 ps with 1,630 setup buffers and 2,568 hold
buffers, and its global route overflows by 2 tracks (M2 1, M4 1) at single
gcell edges in the middle band. So the paths need a faster cell flavour more
than more buffers, and the route needs the band's cells spread, not more
tracks: closure is by SLVT swaps and sizing in place with a setup margin that
C0 can afford, and the route by the placement of the band. The attempts after
the trial are in the same record: with the margin of 20 ps and SLVT at A0's
density the route still overflowed by 2 tracks; a density of 0.55 alone left
1; less M2 reserve left 2; a density of 0.55 with one site of padding in
global placement routed without overflow, with the best slack at the global
route stage, and is C0's setting.

SLVT budget
~~~~~~~~~~~

The specification allows SLVT on at most 25% of the cells. C0's flow lists
LVT, RVT and SLVT (``ASAP7_USE_VT``), LVT first, so that flops, clock buffers,
taps and fill stay LVT, and the placer's and the tree stage's timing repair
swaps a cell on a late path to SLVT in its footprint before it sizes or
buffers it. The scan flops (``SDF*``) are kept from repair, so the registers
that launch into the SRAMs are never swapped. Where the SLVT cells are spent
is counted by ``make c0-measure`` (``flow/vt_share.tcl``). SLVT leaks about ten
times LVT (INVx2 in the kit's TT Liberty: RVT 98 pW, LVT 971 pW, SLVT
10,128 pW). After the global route stage's repairs, ``flow/vt_recover.tcl``
swaps SLVT cells with at least 60 ps of setup slack at every output back to
their LVT cells, most slack first, until 23% of the cells are SLVT, and stops
the flow if more than 25% stay SLVT: with the entry move's store reservation
the repairs left 27.1%, and 19,588 of the 22,994 SLVT cells had that slack
(``runs/c0-route-4.rst``). C0 has 19,531 SLVT cells (23.0%, ``make
c0-measure``, ``runs/move-signoff-1.rst``). ``flow/vt_share.tcl`` counts them by unit (a
flat-named logic cell counts to the unit of the first register or SRAM down
its first fanout chain), on C0's final DEF:

=====================  ===========  =======  ======
Unit                   SLVT cells   Cells    Share
=====================  ===========  =======  ======
UMQ search             5,101        18,918   27.0%
PRQ search             3,595        13,456   26.7%
Hazard unit            3,565        10,238   34.8%
PRQ list               3,337        9,896    33.7%
UMQ list               2,258        8,453    26.7%
Egress                 860          5,299    16.2%
Configuration          338          2,805    12.0%
PRQ banks (four)       205          6,410    3.2%
UMQ banks (four)       180          6,644    2.7%
Others                 92           2,790    3.3%
=====================  ===========  =======  ======

The SLVT cells sit in the match and decision logic, where the budget put the
register-to-register paths; the banks' own logic, which launches into the
SRAMs and takes their read data, has 3.2 and 2.7%. The hazard unit, which
forms the urgency and the decision, and the list managers, whose store choice
reads a move's target slot, take the largest shares, and C0 is 2.0 points
under the limit.

Setup margin
~~~~~~~~~~~~

A0 repairs to 42 ps so that B0 can reach 1000 ps by ECO (DR-9). C0 has no later
revision, so its repair aims at 20 ps (``SETUP_SLACK_MARGIN`` in
``flow/c0.mk``), which covers the flow's estimate against sign-off: A0 read
+57.7 ps after the tree on placement estimates and +67.3 ps at sign-off.

SRAM clock lead (CR-1)
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is hung on the register tree where its clock arrives a
set lead before the earliest register at SS (``TME_SRAM_CLOCK_EARLY``, see
Clocking). An earlier SRAM clock helps the reads and the hold at the SRAM
inputs and costs setup into the SRAMs and skew with the SRAM pins. C0 keeps
A0's lead of 20 ps. ``make c0-sram-timing`` at 909 ps gives:

.. list-table::
   :header-rows: 1

   * - Database
     - SRAM clock pins against registers at SS
     - Setup into the SRAMs at SS
     - Setup out of the SRAMs at SS
     - Hold at SRAM data inputs at FF
     - Hold cells at SRAM inputs
   * - Tree stage (``4_cts.odb``, placement estimates)
     - 269.2 to 283.3 ps against 293.5 to 322.5 ps; skew 53.4 ps
     - +82.4 ps (estimate)
     - +57.5 ps (estimate)
     - +28.5 ps worst (the 50 ps requirement met; estimate)
     - 307
   * - Routed (``6_final.odb``, the hand-off SPEF of each corner)
     - 264.2 to 283.0 ps against 280.6 to 325.6 ps; skew 61.4 ps
     - +101.7 ps (estimate)
     - +47.8 ps (estimate)
     - +20.3 ps worst (estimate)
     - 364

Setup into the SRAMs is not what binds: it has 80 to 100 ps where the budget
above foretold 16.5 ps, since C0's repair and SLVT reach these paths too. Hold
at the SRAM inputs costs 364 cells, 2% of the repair. What binds a larger lead
is the skew with the SRAM pins, 61.4 ps at SS on the routed layout against the
specification's 80 ps: the earliest sink is an SRAM pin (264.2 ps) and the
latest a register (325.6 ps), so each ps of further lead adds a ps of skew,
and 20 ps more would reach 81 ps. So the lead stays at 20 ps. On the routed
database with placement estimates in place of the SPEF the long SRAM clock
wires read up to 60 ps late (skew 73 ps at SS and 87 ps at FF), which is why
the routed reading takes the extracted parasitics.

IR budget (CR-4)
~~~~~~~~~~~~~~~~

The worst static drop grows about 0.4 mV per mW of standard-cell power (A0 to
B0 in release 1.1: 1.56 mW more gave 0.6 mV more on VDD), not in proportion
to the total, since the SRAMs' fixed share is drawn elsewhere. From B0's
17.8 mV (2.55% of 0.7 V), the limit (*Integration notes*, section Power)
leaves 3.2 mV, about 8 mW over B0's 87.2 mW, so C0 is planned at about 93 mW
or less at sign-off, with the workload run at C0's period (``workload = "test=workload
+period_ns=0.909"`` in ``signoff/tme_c0.toml``), the specification's 6 and
0.5 mW per SRAM, and SLVT only where slack needs it. A grid change on M8 and
M9 would follow only from the IR map, with its via stacks checked against the
signal route; none was needed (see `C0 as built`_: 91.70 mW, 2.74%).

Hold margins
~~~~~~~~~~~~

SLVT speeds the data paths at FF as well, and C0's tree and wires are its
own, so the hold margins by endpoint class are derived again by A0's rule
(see Hold margins): ``make c0-hold-margin`` on C0's first layout, built with
A0's margins, against its whole sign-off (``runs/hold-margin-c0-1.txt``).
The worst difference of each class among the endpoints near the margin, in
the global route stage's view (the last repair), in ps, with the margin that
the rule gives:

=========================  ========  ==================  ==========  ======  ======
Endpoint class             Count     Worst difference    Corner,     Rule    A0
                                     (global route       mode        gives   margin
                                     view, near)
=========================  ========  ==================  ==========  ======  ======
SI, same clock leaf        14,118    -8.4                FF, shift   17      11
SI, across clock leaves    2,088     -19.1               FF, shift   23      20
D from a register          14,416    -13.3               FF, func    17      11
From an input port         282       -15.6               FF, func    19      23
SRAM input                 2,164     -21.5               FF, shift   25      16
Output port                159       +12.5               FF, func    17      11
Clock-gate enable          201       none near           -           17      11
D from SRAM read data      1,481     none near           -           17      11
=========================  ========  ==================  ==========  ======  ======

Each margin is the worst difference plus 3 ps, rounded up; D from a register
would set the base, which SI on one leaf shares. The SRAM inputs moved most:
their difference grew from -17.9 ps on A0 to -21.5 ps.

These margins were tried and are not applied. C0's second layout, built with
them (base 17 ps, 23 across leaves, 19 at ports, 25 at SRAM inputs), routed
without overflow and took fewer hold cells at the global route stage (1,134
against 1,842) and more after the tree (2,763 against 2,345), but its whole
sign-off failed the electrical check: four clock-gate test-enable pins (``SE``
of the PRQ banks' partner gates) had a slew of up to 0.328 ns at SS against
0.32 ns, on the scan-enable nets that the changed hold repair had moved. The
run was stopped there, since one whole sign-off of a further layout could not
end in the time left, and C0 keeps A0's margins (``flow/c0.mk`` sets none):
its first layout, built with them, has sign-off hold +11.1 ps at FF, every
sign-off check passed but ``record`` on its first run, and the derived margins
stay an open item with that slew miss as their cause
(``runs/c0-signoff-1.rst``). That miss lay on the scan enable network, whose
slew no repair of the flow saw (review row CR-6); the repair that C0's flow
now makes for it has not been tried with these margins.

C0 as built
~~~~~~~~~~~

C0 is built by ``make c0`` with ``flow/c0.mk`` (synthesis at 909 ps, LVT, RVT
and SLVT, setup margin 20 ps, density 0.55 with one site of padding in global
placement, A0's hold margins, slew margin and SRAM clock lead), the settings
of attempt 3a of ``runs/c0-trial.rst``. After the global route stage's repairs
the flow swaps SLVT cells with setup slack to spare back to LVT until 23% of
the cells are SLVT (``flow/vt_recover.tcl``, see `SLVT budget`_), and repairs
the slew and capacitance of every net once more with ``scan_en`` set free,
stopping if a pin stays over the limit (``flow/test_enable_repair.tcl``,
review row CR-6): the constraints hold ``scan_en`` constant, so no other
repair sees the slew of the scan enable network, which sign-off checks. On
C0's layout of the entry move's store reservation (layout 4c,
``runs/c0-route-4.rst``) the first swapped 3,466 cells back, and the second
found no pin over the limit and added 2 cells. No ECO stage was made. The
figures, from the project's checks and C0's whole sign-off
(``runs/move-signoff-1.rst``): 84,909 cells, 19,531 of them SLVT (23.0%),
13,436.0 um2 of standard cells, insertion delay 333.7 ps and skew 68.7 ps at
SS with the SRAM pins, setup +25.8 ps at SS at 909 ps on the flow's extraction
(``make c0-measure``), and SIGNOFF PASS tme_c0 with setup +33.8 ps at 909 ps and hold +11.5 ps, and, as estimates (see `Timing budgets`_), 91.70 mW (the SRAMs 77.71 mW of it) and an IR drop of 2.74% on VDD and 2.68% on VSS.

Cell count by unit
------------------

The statement of work's 50,000 cells is an estimate. The first synthesis of
the full RTL gave 63,898 cells at ``N_SEARCH`` = 4, 60,476 at 3 and about
71,500 at 6, before scan, clock tree and repair. ``N_SEARCH`` is therefore set
to 3, the allowed value nearest the estimate, and the planned size of the
block is corrected to about 60,500 cells. Nothing was added or removed to meet
a count. The excess over the estimate comes mostly from the slot masks, which
keep 2,048 validity bits per list in registers (with their read multiplexers),
and from the candidate payloads of the searches, which return every result
field without a second read.

The entry move of R2-3 added 28 registers and about 1,900 cells. With the
synthesis tool as installed now, ``make synth`` gives 61,785 cells and
32,191.0 um2 (SRAMs included) at commit e90113f, before the move, and 63,720
cells and 32,398.1 um2 with it, so the standard-cell area grows by 207 um2,
about 2%. By the outline rule of `Outline`_ (scan growth and 20% added) that
is about 580 um2 more core. Added to the routed die of 77,408 um2 it gives
about 78,000 um2, below the specification's 79,000 um2. This is an estimate
from synthesis; the layout has not been run with the move.

The count below is from ``make cell-count``. It gives each unit's own logic,
so its total is above that of the flat synthesis that the layout uses.

.. include:: cell_count.rst

The searches and the egress header queue grow with ``N_SEARCH``. The command
credit allows at most three commands in flight, so the UMQ search keeps three
contexts at any ``N_SEARCH``.

Bench runs
----------

The self-checking testbench compares every result with a reference model in
the engine's decision order. Its runs are listed below; the test plan of each
design review finding is in the review table.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Findings
   * - ``test=workload``
     - Headers and posts offered every cycle over all bins, at most 16 live
       entries per bin, 2,000 pairs; prints ``pair_interval_cycles``
     - rate, activity for power
   * - ``test=races``
     - Header and matching post 8 cycles apart either way, cancels right after
       ``POST_POSTED``, bursts into a row with one free slot, eight wildcard
       receives in one row, multi-row searches interleaved with inserts,
       headers behind same-bin posts and probes of 3 and 8 rows
     - DR-1 to DR-5, DR-13
   * - ``test=one_comm``
     - Every operation on one communicator, bins up to 40 entries
     - order rules
   * - ``test=random`` (two seeds)
     - Mixed operations on shared bins with configuration commands
     - order rules
   * - ``test=backpressure`` (two seeds)
     - ``res_ready`` low for 30 cycles and toggling with long stalls
     - DR-8
   * - ``egress_order``, run after ``test=backpressure`` in the run
       ``test=backpressure+egress_order``
     - ``res_ready`` held while four probes and a header are decided: the
       header's result waits behind the probe result of its bin, with probe
       results of two other bins queued; the probe of the header's bin takes
       each of the three command queue places in turn. The header result must
       leave after that probe result and before the other bins' results
     - result order across bins (sign-off mutant draw 109)
   * - ``test=full_bins``
     - A full bin of each list and of both, then more traffic on it; pairs on
       a bin of both lists spread two to a row over eight rows, with the
       settling time and the steady window of `Settling`_ (prints
       ``spread_bin_settle_pairs`` and ``spread_bin_pair_interval_cycles``);
       a header that takes an entry while it moves, a cancel of it, a post
       into the bin during a move, a bin that fills during a move
     - DR-14, R2-3, R3-1 to R3-6, R3-8 to R3-10
   * - ``test=handles``
     - 64 handles held, a 65th matched probe, bad and reserved handles
     - DR-10, R2-1
   * - ``test=config``
     - Every register, bad addresses, counters near the wrap, configuration
       during traffic
     - registers
   * - ``test=seq_wrap+urgent_order+merge_forward+move_context+move_traffic``
     - ``BIN_SEQ`` across the wrap, the lap rule in each half, the valid-bit
       case on communicator 0; then three directed cases, each round from a
       reset: ``urgent_order``, where a command result of a bin whose header
       result waits behind it leaves before an older command result of a bin
       whose header, decided in PRQ context 0, is no longer in flight;
       ``merge_forward``, where a forwarded insert meets a merge of count four
       in each list and must be dropped; and ``move_context``, where an entry
       move waits to switch while a search of the moving entry, its reads
       done, waits for a long search of its bin in the other list, in each
       context that a search of the list can take: a post of the moving
       message in UMQ context 0, 1 or 2 (behind probes of other bins),
       waiting for two headers of eight PRQ rows, and a cancel of the moving
       receive in PRQ context 0 or 1 (behind a header of another bin),
       waiting for a probe of eight UMQ rows that reads after another; the
       removal that makes the bin spread comes after 32 waits of 0 to 62
       cycles. The search must take the entry, and a second search must not
       find it. Then ``move_traffic``, each case from a reset: 64 receives and
       64 messages in one bin, then a post and a cancel for every entry but
       slot 2 of each row and slot 6 of rows 4 to 7, which leaves 12 live
       entries in each list over eight rows, then 300 header and post pairs
       of the bin with at most four unfinished, started 0 to 4 cycles after
       the last removal's result; on bins 27 and 20 with fixed communicators,
       then 16 random bins with one or two random slots kept in each row (12
       in all). Pairs 100 to 299 must finish at one every 5 cycles or faster
       (prints ``move_traffic_pair_interval_cycles``, the worst case)
     - DR-6, DR-13, urgent bins (sign-off mutant draw 16), MUT-17, MUT-94,
       MOVE-2
   * - ``test=reset``
     - Three resets in mid-traffic, a transfer in the first ready cycle, and
       a reset in the middle of an entry move with a header and a command in
       the first ready cycle on the moving bin
     - reset, R3-7

A run may name several tests joined by ``+``; they run one after another, and
the first test's name seeds the stimulus as when it runs alone. Sign-off allows
at most twelve runs. Every run without result back-pressure prints
``hdr_latency_excess_cycles``.
