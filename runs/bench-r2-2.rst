Bench: steady same-bin headers against a post
==============================================

Run: ``signoff run signoff/tme_a0.toml --only design,bench`` with the directed
stream case added to ``test=races``: one bin holds a PRQ row that the traffic
never matches, 100 headers of the bin come one every three cycles, a post with
its own key is sent every 25 headers and a header with that key 20 headers
later, and posts take the other stored messages.

Before the fix (RTL of commit d4ac59d's parent, same bench):

.. code-block:: text

   races: R2-2 post rid 244 of bin 18 accepted at 14474 gave POST_FULL at 14677
   BENCH ERROR cycle 14873: R2-2: 1 of 4 posts gave their result later than 111 cycles after acceptance
   races: R2-2 cmd_ready low at most 166 cycles with a command offered; at most 64 messages in the bin

The hazard unit placed a new header after a command only when that command
had merged its rows and waited for nothing. Under the stream every header was
issued while the previous one was undecided, so the post always waited for a
header and every new header went ahead of it, until the UMQ bin filled and went
into overflow. Placing the header after every finished command instead forms
order cycles when commands finish their reads out of order.

Fix (commit 4a3ff82): a new header goes after the oldest undecided command of
its bin once that command has read and merged its rows, and before every other
command. The interface and the plan state the rule.

After the fix:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   races: R2-2 posts gave their results within 32 cycles (bound 111) and every command of the bin within 89 (bound 444)
   figures: bench_pair_interval_cycles=4.343 bench_hdr_latency_excess_cycles=-1 bench_spread_bin_pair_interval_cycles=10.899

The stream asks more of the UMQ port than its rate (an insert and a post's
reads every three cycles), so the bin still grows to 64 messages and some
posts see their key's header first; the run checks progress, not a latency,
for the other commands, and requires at least one post to be checked against
its key's header.
