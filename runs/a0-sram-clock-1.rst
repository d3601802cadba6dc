A0 SRAM clock 1: why the SRAM inputs take hold buffers, and an earlier SRAM clock
=================================================================================

Question: 1,969 of release 1.0's 18,712 hold buffers sit on chains that end at
SRAM inputs. Is the cause the macros' hold requirement, their clock pins'
arrival against the launching registers, or the wire, and does an SRAM clock
that arrives earlier by design remove them within the 350 ps insertion and
80 ps skew limits, without harm to the setup paths into and out of the SRAMs?

Runs
----

All figures below come from ``flow/sram_timing.tcl`` (``make sram-timing`` for
a tree-stage database, or the script with ``SPEF`` for a final one) in the
flow's tool, at the kit's SS, TT and FF views with the SRAMs' one view.

* Release 1.0, final: ``6_final.odb`` of the release 1.0 layout (commit
  1e9c860), with sign-off's ``parasitics/{SS,TT,FF}.spef`` of its A0 run and
  with the flow's own ``6_final.spef``.
* Tree stage: release 1.0's ``3_place.odb`` and ``3_place.sdc`` copied into a
  build of their own, then the tree stage alone on 4 threads, as the
  Makefile's ``cts`` target calls it::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk TME_ROOT=$PWD TME_BUILD=build/NAME \
         OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="<TME_DONT_USE>" NUM_CORES=4 [VARIABLES] do-cts

  on commit 99b449c (``base`` on f46d1c4, which has the same flow), with, per
  run: ``base`` nothing; ``base_m10`` ``HOLD_SLACK_MARGIN=10``;
  ``e20`` and ``e30`` ``TME_SRAM_CLOCK_EARLY=20`` or ``30``, each also with
  ``HOLD_SLACK_MARGIN=10`` (``e20_m10``, ``e30_m10``). ``base`` with the
  variable empty gave a ``4_cts.odb`` equal byte for byte to release 1.0's.
* Routed: ``e20`` and ``e30`` went on through ``do-route`` and ``do-final``
  (``e20`` with ``TME_ALLOW_OVERFLOW=1``, see below), measured on the flow's
  ``6_final.spef``.

Cause
-----

The SRAMs' Liberty (one view for every corner) asks 50 ps of hold on every
input: ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` alike (the macros have
no write mask). Setup is 50 ps too, and read data leaves 218 ps after the
clock.

At FF on sign-off's parasitics of release 1.0 (hold check of the worst path
into each SRAM input; "SRAM minus launch" is the SRAM clock pin's late arrival
less the launching register's early one, derates included; median values):

.. code-block:: text

   macro, pins        count  hold  worst  median  SRAM minus  clock to  data without  hold buffers
                             req.  slack  slack   launch      output    hold buffers  on the paths (pins)
   256x256 addr_in      64   50.0   32.6   82.8    36.7        39.5      131.4           15 (11)
   256x256 ce_in         8   50.0   35.0   47.4    35.8        40.4       45.1           17 (7)
   256x256 wd_in      2048   50.0   27.2   53.5    37.1        40.4       58.2         4748 (1734)
   256x256 we_in         8   50.0   32.6   40.8    35.9        42.8       21.7           30 (8)
   64x28   addr_in       6   50.0   40.2   45.7    26.0        40.5       20.1           17 (6)
   64x28   ce_in         1   50.0   48.2   48.2    26.0        40.7       46.3            2 (1)
   64x28   wd_in        28   50.0   23.8   43.0    20.8        39.9       70.7           14 (9)
   64x28   we_in         1   50.0   43.8   43.8    26.0        41.5       16.9            3 (1)

A path needs, besides the 50 ps, the SRAM clock's lead over the launching
register (37 ps at the median for the banks) and the 8 ps hold uncertainty,
less the common-path credit (7 ps at the median); the repair adds its 25 ps
margin. Clock-to-output (40 ps) and the wire and logic (58 ps at the median
for write data) cover the 50 ps with the margin, but not the SRAM clock's lead
as well.

The SRAM clock pins arrived at 172.4 to 201.0 ps at FF against the registers'
160.6 to 188.9 ps (sign-off SS: 280.4 to 324.9 against 274.4 to 312.6). In the
flow's own view at the tree stage, which the hold repair used, they were later
still: 279.6 to 351.6 ps at SS against 274.5 to 305.2 ps, because the BUFx12f
drove up to 70 um of wire to the macro's pin, priced on M5. The buffers follow
the SRAM: ``u_prq_bank0`` (351.6 ps) carried 944 of the 1,954 buffers of the
tree stage, ``u_prq_bank2`` (321.5 ps) 498, ``u_umq_bank3`` (331.1 ps) 204,
and the other six 15 to 112 each.

The chains that end at SRAM inputs are not all of them: release 1.0's final
layout has 1,972 hold buffers whose chains end at an SRAM input (1,969 and
three that also feed other logic) and 2,586 more whose chains end at logic
one to three gates before an SRAM input (the breakdown's "other logic"); 25
end elsewhere in logic. 4,558 hold buffers (24%) serve SRAM inputs.

So the clock is the cause: the macros' 50 ps is fixed, the data paths cover
it, and the SRAM clock arriving after the launching registers (up to 46 ps
after the latest register in the flow's view) makes the difference.

Change
------

``TME_SRAM_CLOCK_EARLY`` (empty by default: release 1.0's hookup) and
``TME_SRAM_CLOCK_SKEW_GUARD`` (65 ps), in ``flow/sram_clock_early.tcl``,
sourced from the SRAM section of ``flow/post_cts.tcl``: each SRAM clock buffer
moves to the load of the free-running buffer tree that brings its SRAM clock
pin to ``TME_SRAM_CLOCK_EARLY`` ps before the earliest register at the slow
corner (never earlier than the guard below the latest register), and the SRAM
clock nets are routed on M6 and M7. A first version without the layers (run
``e20`` of commit 8a56a55) aimed at 254.5 ps and reached it in the estimate,
but routed the SRAM clock pins came 5 to 21 ps earlier and the skew was
84.7 ps at SS: the estimate priced the SRAM clock wire at about twice its
routed delay. With the layers (run ``e20`` below), each SRAM clock pin's
routed arrival at SS was within -1.5 to +4.0 ps of its estimate.

Results
-------

Tree stage (``4_cts.odb``, placement estimates), hold buffers by the pin their
chain ends at; "SRAM" is an SRAM input, "before" is logic one to three gates
before one:

.. code-block:: text

   run        margin  SRAM clock SS   registers SS   insertion / skew SS,   hold buffers  SRAM  before  SI     D
                                                     TT, FF (ps)            (all)
   base       25 ps   279.6-351.6     274.5-305.2    351.6/77.1 274.0/73.6 231.2/72.5   16,550  1,954 2,536 11,523 516
   e20        25 ps   247.7-262.0     274.5-305.6    305.6/57.9 229.0/41.9 185.6/32.2   13,788     71    82 13,084 530
   e30        25 ps   238.9-251.9     274.5-301.6    301.6/62.6 226.4/44.8 183.7/34.6   13,606      6    30 13,088 464
   base_m10   10 ps   (as base)                                                          6,649  1,198 2,703  2,411 314
   e20_m10    10 ps   (as e20)                                                           2,812     25    46  2,404 319
   e30_m10    10 ps   (as e30)                                                           2,753      7    17  2,415 311

The hold repair of ``base`` stopped at its buffer limit (RSZ-0508) with the
margin unmet, which left scan-in links to the route stage's repair; that is
why its SI count is lower than the others'. The early runs met the margin at
the tree stage.

Worst setup slack at SS, all paths / out of the SRAMs / into the SRAMs (ps):

.. code-block:: text

   run                      1041.6 ps              1000 ps
   base (tree stage)        50.4 / 72.4 / 113.8     8.8 / 30.8 /  72.2
   e20 (tree stage)         64.1 / 98.0 / 201.9    22.5 / 56.4 / 160.3
   e30 (tree stage)         63.2 / 97.0 / 183.4    21.6 / 55.4 / 141.8
   release 1.0 (routed)     61.4 / 94.6 / 152.3    19.8 / 53.0 / 110.7
   e20 (routed)             62.8 / 103.0 / 148.1   21.2 / 61.4 / 106.5
   e30 (routed)             66.1 / 91.5 / 138.1    24.5 / 49.9 /  96.5

Routed (flow's ``6_final.spef``):

.. code-block:: text

   run          SRAM clock SS  registers SS   insertion / skew SS, TT, FF (ps)      hold buffers  SRAM  before
   release 1.0  279.7-324.4    273.7-309.6    324.4/50.6 244.5/41.9 199.4/39.7      18,712        1,972 2,586
   e20          248.2-263.4    274.9-309.6    309.6/61.4 231.7/43.8 187.6/33.0      14,615          157   102
   e30          242.0-256.6    275.4-309.2    309.2/67.2 230.4/46.6 187.1/35.7      14,542           50    84

With 20 ps the hold buffers of the final layout fall by 4,097 (22%), those
serving SRAM inputs from 4,558 to 259; insertion falls at every corner and the
skew stays under 70 ps at every corner. 30 ps saves 73 more but leaves 67.2 ps
of skew at SS. The setup slack out of the SRAMs rises by 8 ps at 1000 ps with
20 ps; into the SRAMs it falls by 4 ps and keeps over 100 ps.

Open
----

* ``e20``'s global route ended with an overflow of 1 track at one gcell
  (239.4, 122.0 um, clock and logic nets, none an SRAM clock net), so the
  flow's check stopped it; it was routed on with ``TME_ALLOW_OVERFLOW=1`` to
  measure it. ``e30`` routed with no overflow. Release 1.0 had none.
* The target is set at the slow corner only; the fast corner follows it in
  these runs (skew 32 to 36 ps) but is not checked by the script.
* Sign-off (``signoff run ... --only slack,electrical``) was not run on these
  layouts.
