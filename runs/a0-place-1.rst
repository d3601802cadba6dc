A0 placement 1: first placement of the full RTL
================================================

Run: ``make place`` on the RTL of commit 5880b60 with ``N_SEARCH`` = 4, then
``flow/placed_timing.tcl`` on ``build/flow/place.def`` at 1041.6 ps and at
1000 ps (SS corner, ideal clocks, scan flops and stitched chains in, OCV
derates and uncertainty as in ``constraints/tme_func.sdc``).

.. code-block:: text

   period 1041.6 ps
   worst slack clk                      72.2 ps
   worst slack input_to_register       109.1 ps
   worst slack register_to_output      203.1 ps
   worst slack all                      72.2 ps
   endpoints with less than 42 ps of setup slack: 0
   standard cells 12624.5 um2, SRAMs 22431.8 um2, core 75893.6 um2, utilization 46.2%
   period 1000.0 ps
   worst slack all                      30.6 ps
   endpoints with less than 42 ps of setup slack: 49

Placed timing was met with margin at the first try, well inside the 52 ps
allowed for this stage, so no RTL path needed fixing. The repair margin of
42 ps (DR-9) was held at 1041.6 ps; at 1000 ps 49 endpoints fell below it.

The layout picture showed the logic gathered in the middle band and the
centre column, with thin bands of bank logic along each SRAM's pin edge in the
channels. The congestion picture showed no hot spot beyond the channel mouths.

What followed: the first synthesis counted 63,898 cells at ``N_SEARCH`` = 4 and
60,476 at 3, so ``N_SEARCH`` was set to 3 (commit 795ebda) and the flow was run
on to GDS (record ``a0-route-1``).
