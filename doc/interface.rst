Interface of the tag-matching engine
=====================================

The engine ``tme`` keeps the posted receives (PRQ) and the unexpected messages
(UMQ) of one network port and matches message headers against them. It has one
clock, ``clk``, and three transfer ports that use the same valid/ready
handshake: a transfer happens on a rising edge of ``clk`` at which both valid
and ready are high. A sender must hold valid and the data stable until the
transfer. All times below are in cycles of ``clk``; cycle 0 is the cycle of a
transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock, 960 MHz for A0.
   * - ``rst_n``
     - 1
     - in
     - Reset, active low, asynchronous to ``clk``. It is synchronized inside
       with two registers.
   * - ``hdr_valid``
     - 1
     - in
     - A header is offered by the receive parser.
   * - ``hdr_ready``
     - 1
     - out
     - The engine accepts a header in this cycle.
   * - ``hdr_comm``
     - 16
     - in
     - Communicator of the message.
   * - ``hdr_src``
     - 24
     - in
     - Source rank of the message.
   * - ``hdr_tag``
     - 32
     - in
     - Tag of the message.
   * - ``hdr_msg_id``
     - 28
     - in
     - Message identifier chosen by the receive parser. It is returned with
       the header's result and stored with an unexpected message.
   * - ``cmd_valid``
     - 1
     - in
     - A command is offered by the host interface.
   * - ``cmd_ready``
     - 1
     - out
     - The engine accepts a command in this cycle.
   * - ``cmd_op``
     - 3
     - in
     - Operation code, see `Commands`_.
   * - ``cmd_rid``
     - 8
     - in
     - Request identifier. It is returned unchanged with the command's result.
   * - ``cmd_comm``
     - 16
     - in
     - Communicator.
   * - ``cmd_src``
     - 24
     - in
     - Source rank.
   * - ``cmd_src_any``
     - 1
     - in
     - Any source matches (MPI_ANY_SOURCE).
   * - ``cmd_tag``
     - 32
     - in
     - Tag. For a configuration command, bits 7:0 hold the register address.
       The other bits are ignored.
   * - ``cmd_tag_ign``
     - 32
     - in
     - Tag bits that are ignored in the match. All ones gives MPI_ANY_TAG.
   * - ``cmd_arg``
     - 32
     - in
     - Argument: the handle of a matched receive (bits 31:0), the sequence
       number of a cancel (bits 21:0), the data of a configuration write.
   * - ``res_valid``
     - 1
     - out
     - A result is offered to the completion engine.
   * - ``res_ready``
     - 1
     - in
     - The completion engine takes the result in this cycle.
   * - ``res_kind``
     - 4
     - out
     - Result kind, see `Results`_.
   * - ``res_rid``
     - 8
     - out
     - ``cmd_rid`` of the command; zero for a header result.
   * - ``res_comm``
     - 16
     - out
     - Communicator.
   * - ``res_src``
     - 24
     - out
     - Source rank.
   * - ``res_tag``
     - 32
     - out
     - Tag, or the register value of a configuration result.
   * - ``res_msg_id``
     - 28
     - out
     - Message identifier.
   * - ``res_seq``
     - 22
     - out
     - Sequence number of the entry that was stored, matched or cancelled.
   * - ``res_handle``
     - 6
     - out
     - Handle of a matched probe or matched receive.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. It is held low in functional operation.
   * - ``scan_in``
     - 16
     - in
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Scan chain outputs.

The engine has one parameter, ``N_SEARCH``, the number of searches that can be
in flight in each list. It changes only throughput under load, never a result.

Lists, bins and entries
-----------------------

Each list holds at most 2,048 entries in 32 bins of at most 64 entries. The bin
of a header or command is a hash of its communicator::

   bin[4:0] = comm[4:0] ^ comm[9:5] ^ comm[14:10] ^ {4'b0000, comm[15]}

A PRQ entry holds the communicator, the source, the any-source bit, the tag, the
tag-ignore mask and a sequence number. A UMQ entry holds the communicator, the
source, the tag, the message identifier and a sequence number.

Each bin of each list has its own 22-bit sequence counter. An entry that is
stored takes the counter's value as its sequence number, and the counter then
increments by one, modulo 2^22. The counters are zero after reset.

Match rule
----------

A header matches a PRQ entry, and a post, probe or matched probe (the *key*)
matches a UMQ entry, when all of these hold:

* the communicators are equal;
* the receive side's any-source bit is set, or the sources are equal;
* the tags are equal on every bit that the receive side's ignore mask leaves
  clear.

For a header the receive side is the PRQ entry; for a command it is the
command's ``cmd_src_any`` and ``cmd_tag_ign``. A cancel matches the PRQ entry
whose communicator equals ``cmd_comm`` and whose sequence number equals
``cmd_arg[21:0]``.

When several entries of a bin match, the *oldest* is taken: the one whose
sequence number was given first. Free slots never match.

Headers
-------

A header searches the PRQ bin of its communicator.

* A match removes the oldest matching receive and gives ``HDR_MATCHED`` with
  that receive's sequence number.
* Without a match the header is stored in the UMQ bin and gives
  ``HDR_UNEXPECTED`` with the sequence number it was given.
* If the UMQ bin is full, or the bin is in overflow (see `Full bins`_), the
  header is not stored and gives ``HDR_DROPPED``.

Header latency: when ``res_ready`` is high from cycle 0 until the result is
offered, the result of a header accepted in cycle 0 is offered (``res_valid``
high) no later than cycle 7 + R - 1, where R is the number of occupied rows of
its PRQ bin in cycle 1 (at least 1). A row
holds eight entries, and a bin with L live entries occupies at least
ceil(L/8) rows. The entry move (see `Entry move`_) packs a list of up to 16
live entries into two rows once its bin is idle.

Header admission under commands: while a header is offered and ``res_ready``
is high, commands keep ``hdr_ready`` low for at most 32 cycles in a row, apart
from a PRQ entry move under way (see `Entry move`_). Cancels and headers take
turns: after a cancel has issued, ``hdr_ready`` is high for at least one cycle
before the next cancel can hold it low, and a waiting cancel issues after at
most one more header.

``hdr_ready`` is also low while a header result waits in the engine behind
the result offered on the port, so while ``res_ready`` is low the engine stops
taking headers once a header result waits behind the one offered.

Commands
--------

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Command
     - Searches
     - Outcomes
   * - 0
     - post
     - UMQ
     - ``POST_MATCHED`` (the oldest matching message is removed),
       ``POST_POSTED`` (stored in the PRQ), ``POST_FULL``
   * - 1
     - probe
     - UMQ
     - ``PROBE_FOUND`` (nothing is removed), ``PROBE_EMPTY``
   * - 2
     - matched probe
     - UMQ
     - ``MPROBE_FOUND`` (the message is removed and its identifier is kept
       under a handle), ``PROBE_EMPTY``, ``MPROBE_NO_HANDLE``
   * - 3
     - matched receive
     - none
     - ``MRECV_DONE`` (the handle is freed), ``MRECV_BAD_HANDLE``
   * - 4
     - cancel
     - PRQ
     - ``CANCEL_DONE`` (the receive is removed), ``CANCEL_NOT_FOUND``
   * - 5
     - configuration read
     - none
     - ``CONFIG_DONE``, ``CMD_ERROR``
   * - 6
     - configuration write
     - none
     - ``CONFIG_DONE``, ``CMD_ERROR``
   * - 7
     - reserved
     - none
     - ``CMD_ERROR``

Matched probes use a table of 64 handles. A handle is *in use* from the
decision of the matched probe that reports it in ``MPROBE_FOUND`` until the
matched receive that names it. A matched
probe reserves a free handle when it is issued. If no handle is free it waits
while another matched probe is still searching, since that one can free its
reservation; when all 64 handles are in use it completes at once with
``MPROBE_NO_HANDLE`` and removes nothing. A matched probe that finds nothing
frees its reservation and gives ``PROBE_EMPTY``. Which free handle is chosen is
not specified; it is never a handle in use.

A matched receive whose ``cmd_arg`` is above 63, or names a handle that is not
in use, gives ``MRECV_BAD_HANDLE`` and changes nothing.

Results
-------

Fields that the table does not name are zero.

.. list-table::
   :header-rows: 1

   * - ``res_kind``
     - Name
     - Fields
   * - 0
     - ``CMD_ERROR``
     - rid
   * - 1
     - ``HDR_MATCHED``
     - comm, src, tag, msg_id of the header; seq of the receive
   * - 2
     - ``HDR_UNEXPECTED``
     - comm, src, tag, msg_id of the header; seq given to it in the UMQ
   * - 3
     - ``HDR_DROPPED``
     - comm, src, tag, msg_id of the header
   * - 4
     - ``POST_POSTED``
     - rid; comm, src, tag of the post; seq given to it in the PRQ
   * - 5
     - ``POST_MATCHED``
     - rid; comm, src, tag, msg_id, seq of the message
   * - 6
     - ``POST_FULL``
     - rid; comm, src, tag of the post
   * - 7
     - ``PROBE_FOUND``
     - rid; comm, src, tag, msg_id, seq of the message
   * - 8
     - ``PROBE_EMPTY``
     - rid; comm of the probe
   * - 9
     - ``MPROBE_FOUND``
     - rid; comm, src, tag, msg_id, seq of the message; handle
   * - 10
     - ``MPROBE_NO_HANDLE``
     - rid; comm of the probe
   * - 11
     - ``MRECV_DONE``
     - rid; msg_id kept under the handle; handle
   * - 12
     - ``MRECV_BAD_HANDLE``
     - rid
   * - 13
     - ``CANCEL_DONE``
     - rid; comm, src, tag of the receive; seq
   * - 14
     - ``CANCEL_NOT_FOUND``
     - rid; comm of the cancel; seq (``cmd_arg[21:0]``)
   * - 15
     - ``CONFIG_DONE``
     - rid; tag = register value (after the write, for a write)

Order of operations
-------------------

Headers, posts, probes, matched probes and cancels are *operations on a bin*.
The engine decides the operations of one bin one at a time, and the outcome of
each is that of applying them to the two lists one by one in that *decision
order*:

* headers of a bin are decided in the order of their acceptance, and so are
  commands of a bin;
* a header is decided after the oldest undecided command of its bin if that
  command has read and merged all its list rows when the header is issued (the
  cycle after its acceptance), and before every other undecided command of its
  bin. So a command accepted after a header is always decided after it, while a
  command accepted before a header may be decided on either side of it. A
  steady stream of headers cannot hold a command back, and a header waits for
  at most one command.

A header that arrives while an earlier post of its bin is still searching is
therefore treated as the earlier message, as MPI requires of a message that was
already on the wire. Operations of different bins do not affect each other.

Results of one bin leave in decision order. Results of different bins may pass
each other. Header results leave in decision order. When the oldest waiting
header result waits for older command results of its bin, those leave first;
otherwise a header result goes before a waiting command result of another bin.
Matched receive, configuration, error
and ``MPROBE_NO_HANDLE`` results belong to no bin and may pass, or be passed
by, any other result.

The cases below follow from these rules.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A header and a matching post on one bin, the post accepted first and
       still searching when the header is issued
     - The header is decided first. It finds no receive and is stored
       (``HDR_UNEXPECTED``); the post then matches it (``POST_MATCHED``).
   * - The same, the post's search finished and no older command of the bin
       undecided
     - The post is decided first and is stored (``POST_POSTED``); the header
       matches it (``HDR_MATCHED``).
   * - Two headers and one matching receive
     - The header accepted first takes the receive; the second is stored.
   * - A cancel and a matching header
     - The one decided first wins; the other gives ``CANCEL_NOT_FOUND`` or
       ``HDR_UNEXPECTED`` (or matches a later receive).
   * - A matched probe and a post that match one message
     - Commands keep their order: the one accepted first takes the message.
   * - A matched receive and a matched probe on one handle
     - A matched receive names a handle that the host received in an
       ``MPROBE_FOUND`` result, so it comes after that probe. A matched
       receive of a handle that is reserved and not yet decided gives
       ``MRECV_BAD_HANDLE``.
   * - A header and a command in the same cycle
     - Both are accepted; their order follows the rules above.
   * - A configuration command during traffic
     - It waits at issue until every earlier command has been decided, and
       later commands wait for it. Its order against headers is free.
   * - A full bin, a full matched-probe table
     - See `Full bins`_ and `Commands`_.
   * - A header, post, cancel or matched probe on an entry that the engine is
       moving between rows
     - The same outcome as without the move (see `Entry move`_).

Full bins
---------

A bin is *full* when it holds 64 entries. A header that finds no receive
while its UMQ bin is full is dropped (``HDR_DROPPED``), and a post that finds
no message while its PRQ bin is full is refused (``POST_FULL``). Either event
puts the bin into *overflow*: from then on every header of the bin gives
``HDR_DROPPED`` and every post of the bin gives ``POST_FULL`` without a
search, while probes, matched probes and cancels still work on the entries
that are stored. This keeps MPI order on every
communicator of the bin: the host takes over matching for them in software
(it holds the dropped messages and refused receives in order) until it has
drained the bin, and then clears the overflow bit in ``OVERFLOW``.

Sequence numbers
----------------

A search ranks entries by age: the difference, modulo 2^22, between the bin's
counter when the search is issued and the entry's sequence number. This is
exact while every live entry of the bin is younger than 2^22 entries. To keep
that true, a store whose sequence number is the first of a half of the number
space (bits 20:0 zero) is refused while the bin still holds an entry numbered
in that half: the header gives ``HDR_DROPPED``, the post ``POST_FULL``, the bin
goes into overflow, and the counter does not advance. ``STATUS.lap`` is set. An
entry therefore keeps its place in the order for at least 2^21 later stores in
its bin.

Entry move
----------

Removals can leave the live entries of a bin in more rows than they need. A
bin of one list is *spread* when it occupies R rows, R is at least 3, and its
L live entries number at most 8 x (R - 1). The engine then moves entries of
that bin, one at a time, into the lowest occupied row with a free slot, where
stores go, from the emptiest of its other occupied rows, until the bin is no
longer spread. A bin of up to 16 live
entries then occupies at most two rows. A moved entry keeps its sequence
number and its fields.

A move is not an operation and gives no result. What it changes at the ports:

* No result changes. Every header, post, probe, matched probe and cancel has
  the outcome, fields and sequence number that the order rules give without
  moves. No entry is lost, found twice or taken out of sequence order.
* ``hdr_ready`` is low while a move of a PRQ bin is under way, and
  ``cmd_ready`` can fall when a command that searches the moving list
  and bin waits at issue. The header latency bound counts from acceptance, with
  R taken in cycle 1, and a move never adds a row.
* A move takes one cycle of the decisions, the cycle of its copy, in which
  no operation is decided. The header latency bound holds with it.
* A store into the moving list and bin does not take the slot that the move
  fills, unless that slot is the last free one of the bin, so the bin's own
  stores do not undo a move.
* The occupied rows of ``BIN_COUNT`` can fall between two reads with no
  operation on the bin. The live count never changes by a move.
* A move uses the list's SRAM port after header reads and inserts and before
  command reads. It takes at most three of any nine port cycles, and only
  while a bin is spread.
* Reset stops a move. No entry survives a reset, and a command or header in
  the first ready cycle after it is served normally.

Settling: header and post pairs on a bin whose lists hold at most 16 live
entries, the pairs' own entries included, at most four pairs in flight,
complete at the rate of the statement of work, one every 5 cycles or faster,
whatever rows the removals before them left: the moves pack both lists into
two rows while the pairs go on.

A list of 16 live entries with pairs in flight holds up to 20. In four rows or
more it stays spread, and moves go on. At three rows it is spread only while
no entry of a pair is stored, so it can stay at three rows while the pairs
go on, and it reaches two rows once the bin is idle. With both lists at two
rows such pairs complete one every 4.66 cycles at ``N_SEARCH`` = 3 and one
every 5.00 cycles at 4 to 6; with a list held at three rows the rate is not
ensured (design review, row SET-1).

Configuration registers
-----------------------

A configuration command names a register in ``cmd_tag[7:0]``. A read returns
the register in ``res_tag``; a write sets it from ``cmd_arg`` and returns the
new value. Any other address, and a write to a read-only register (``ID``,
``BIN_COUNT``), gives ``CMD_ERROR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x544D4530
   * - 0x01
     - ``STATUS``
     - read, write
     - bit 0 ``lap``: a store was refused by the sequence check. A store
       refused by a full bin does not set it. A write of bit 0 as one clears
       it. Bits 14:8: handles in use (read only).
   * - 0x02
     - ``HEADERS``
     - read, write
     - Headers decided, modulo 2^32.
   * - 0x03
     - ``POSTS``
     - read, write
     - Posts decided.
   * - 0x04
     - ``MATCHES``
     - read, write
     - ``HDR_MATCHED``, ``POST_MATCHED`` and ``MPROBE_FOUND`` results.
   * - 0x05
     - ``DROPS``
     - read, write
     - ``HDR_DROPPED`` and ``POST_FULL`` results.
   * - 0x06
     - ``BIN_SELECT``
     - read, write
     - Bits 4:0: bin; bit 5: list (0 PRQ, 1 UMQ). Selects the bin for
       ``BIN_COUNT`` and ``BIN_SEQ``. Bits 31:6 are ignored on a write and
       read as zero.
   * - 0x07
     - ``BIN_COUNT``
     - read
     - Bits 6:0: live entries of the selected bin; bits 11:8: occupied rows,
       which an entry move can lower.
   * - 0x08
     - ``BIN_SEQ``
     - read, write
     - Bits 21:0: the selected bin's sequence counter. A write sets the
       counter; stored entries keep their numbers and the lap rule still
       applies. While the bin holds entries, a write may only advance the
       counter, and not past the start of a half (bits 20:0 zero) in which
       the bin holds a live entry.
   * - 0x09
     - ``OVERFLOW``
     - read, write
     - Bit b: bin b is in overflow. Writing one to a bit clears it.
   * - 0x0A
     - ``SCRATCH``
     - read, write
     - Free for the host.

Counter writes set the counter. A read returns the effect of every command
accepted before it and of every header decided before it is executed.

Reset
-----

While the synchronized reset is asserted, ``hdr_ready``, ``cmd_ready`` and
``res_valid`` are low and no transfer happens. Reset empties both lists, frees
every handle, clears the counters, registers, overflow bits and the result
queue. The SRAM contents are not cleared: every slot is marked free in
registers, and a free slot is never read as an entry. ``hdr_ready`` and
``cmd_ready`` rise no later than 4 cycles after ``rst_n`` is released; a
transfer in the first cycle in which they are high is served normally. The
engine has one clock and one reset, so there is no reset of part of it.

Scan
----

With ``scan_en`` high every register of the engine shifts through one of 16
chains from ``scan_in[i]`` to ``scan_out[i]``, and the SRAMs are disabled. The
shift clock is 100 MHz. With ``scan_en`` low, ``scan_out`` carries no
functional meaning.
