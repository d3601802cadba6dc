C0 trial and the placement attempts for its global route
=========================================================

What was run
------------

Revision C0 (the A0 RTL at 909 ps, ``flow/c0.mk`` over A0's ``flow/config.mk``), from synthesis at 909 ps to the
global route stage, each in a build folder of its own at 7 threads (``C0_THREADS``), one synthesis netlist for all
(``make c0-synth``: 67,974 cells, 16,222 of them registers, 32,827.6 um2 with the SRAMs; synthesis' estimate of the
layout misses 909 ps by 39 ps). Each run is ``make c0-grt`` or ``make c0-route`` with ``C0_BUILD`` set to its folder
and the settings of its row on make's command line; ``TME_ALLOW_OVERFLOW=1`` in the trial and attempt 1 lets its global route stage
write its database despite the overflow, so that its paths could be timed.

* Trial: A0's settings, that is the setup margin of 42 ps, LVT and RVT only, density 0.60 and no padding::

    make c0-grt C0_BUILD=build/c0-trial TME_ALLOW_OVERFLOW=1 TME_PLACE_DENSITY=0.60 \
         CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=0 SETUP_SLACK_MARGIN=42 ASAP7_USE_VT="LVT RVT"

* Attempts 1 to 3b: ``flow/c0.mk``'s setup margin of 20 ps and LVT, RVT and SLVT (attempt 1), with the placement
  settings of the table; attempt 2b also takes M2's global route reserve from 15 to 10% (a trial setting, not kept).
* Slack by path class: ``make c0-path-classes`` (``flow/path_classes.tcl``) at SS on the stage database, routed again
  as the global route stage routes it; cells, area and Vt share: ``flow/utilization.tcl`` and ``flow/vt_share.tcl``
  on DEFs written from the stage databases; slack after the tree and at the global route stage: the flow's own
  reports (``flow/post_cts.tcl``, the stage's final timing), on estimated wires.
* Not run in these attempts: detailed routing of the trial, sign-off of any of them.

The trial (A0's settings)
-------------------------

=====================================  ==============================================================
Stage                                  Figures
=====================================  ==============================================================
Placement (``3_place``)                worst setup slack +7.7 ps (ideal clocks); 82,351 cells,
                                       13,150.6 um2 of standard cells, utilization 47.1%, no SLVT
After the tree (``4_cts``)             worst setup -16.5 ps, total -702.3 ps, hold +11.0 ps; the
                                       tree stage's repair inserted 1,630 setup buffers and 2,568 hold
                                       buffers; utilization 47.6%
Global route stage (``5_1_grt``)       overflow 2 tracks: M2 1 and M4 1 (horizontal), none on M3 and
                                       M5 to M7; tightest area (240.5, 103.7) um at 117% of what
                                       detailed routing can fill, 2.1% of the die above 100%; the
                                       stage's slack -2.5 ps; 86,590 cells, 13,553.4 um2, utilization
                                       47.6%, no SLVT
=====================================  ==============================================================

Worst setup slack at SS by path class (``make c0-path-classes``), margin 42 ps:

=========================  ======================  ======================  ==========================
Class                      After the tree          Global route stage      Endpoints (under 0 / 42 ps,
                                                                           global route stage)
=========================  ======================  ======================  ==========================
register to register       -36.5 ps (956 under 0)  -8.8 ps                 30,763 (37 / 4,041)
register to SRAM           +17.7 ps                +82.1 ps                2,164 (0 / 0)
SRAM to register           +9.9 ps                 +23.2 ps                1,511 (0 / 8)
register to output port    +86.4 ps                +83.8 ps                159 (0 / 0)
input port to register     +2.7 ps                 +4.0 ps                 313 (0 / 3)
=========================  ======================  ======================  ==========================

The worst register-to-register path after the tree runs from a bank's sequence register to the PRQ search's
candidate valid bits, and at the global route stage from the hazard unit's decision bin to its entry move target. The
worst path into an SRAM starts at the UMQ search's slot register; the worst out of one ends at the UMQ bank's hit
register. The input class is the reset port, whose path is set by a maximum delay to the synchronizer.

Placed layout of the trial (SRAMs in green, cells grey; A0's outline, pins and SRAM places):

.. image:: c0-trial-placed.png

What the trial decides
~~~~~~~~~~~~~~~~~~~~~~

* Timing: A0's settings leave C0 37 to 16 ps short after the tree, with 1,630 setup buffers already spent in the
  middle band, where the route is tightest. More buffers are not the way: the cells on the late paths are swapped
  to SLVT in their footprints instead, which keeps the wires, and the margin of 42 ps, which A0 keeps for B0, is
  cut to 20 ps since C0 has no later revision (attempt 1).
* Route: the overflow is not a layer short of tracks but single gcell edges in the middle band, 1 track over,
  where the band's logic meets the SRAM pins; so the placement of the band is spread, and no macro, channel or grid
  changes.

The attempts
------------

All with ``flow/c0.mk``'s margin of 20 ps and SLVT; slack on estimated wires at SS.

============  =====================================  ==========  ==========  ============  ==============================
Attempt       Placement settings                     After the   Global      Overflow      Overflowing edges
                                                     tree        route                     (x, y in um)
============  =====================================  ==========  ==========  ============  ==============================
1             density 0.60                           +40.3 ps    +29.9 ps    2 (M2)        (224.6, 90.6), (114.6, 92.3)
2a            density 0.55                           +19.7 ps    +23.7 ps    1 (M4)        (233.7, 86.1), at the control
                                                                                           pins of the south-east SRAM
2b            density 0.60, M2 reserve 10%           +40.3 ps    +27.9 ps    2 (M2, M4)    (114.6, 91.8), (99.8, 109.4)
3a (kept)     density 0.55, 1 site of padding in     +29.3 ps    +35.5 ps    0             -
              global placement
3b            as 3a, and 1 site in legalization      +31.6 ps    +29.6 ps    0             -
============  =====================================  ==========  ==========  ============  ==============================

Attempt 2b's placement and tree are attempt 1's (the reserve acts only in global routing); its route with 5% more of
M2 still overflowed on M2. In every attempt the global route stage's repair added 450 to 950 setup buffers and 1,700 to 1,850 hold buffers, and the overflow came
after that repair: 2b's first route had none. With padding the share of the die above 100% of what detailed routing
can fill fell from 1.3 to 2.2% to 0.3%. Attempt 3a is kept in ``flow/c0.mk`` (density 0.55 and one site of padding
in global placement only): it routes globally without overflow, with the best slack at the global route stage;
3b's padding in legalization took slack and gave no route margin that 3a lacks.

Attempt 3a routed in detail with no violation (``build/c0``, ``make c0``); its figures after routing are those of
``make c0-measure`` and the whole sign-off, in ``runs/c0-signoff-1.rst``.
