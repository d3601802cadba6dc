Route 10: A0 with the entry move's store reservation, global placement density
==============================================================================

The first layouts of the RTL of commit b744f76 (a store does not take a move's target slot; the move's source is
not in the row that stores fill; no decision in a move's copy push cycle). Each run is in its own build folder at 8
threads, from the same synthesis and floorplan, on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Setup at the global route's last repair (SS, 1041.6 ps)
   * - 10a (``build/flow``, ``make views``)
     - density 0.60, one site of padding (release 1.2's settings)
     - 2 tracks over at two gcell edges: horizontal near (224.6, 153.3) um, vertical near (240.5, 115.7) um,
       beside the south-east SRAM column as in ``mend-1.rst``; the flow stops before detailed routing
     - -
   * - 10b (``make grt BUILD=build/tryA TME_PLACE_DENSITY=0.58``)
     - density 0.58, one site of padding
     - 0 tracks
     - +48.6 ps
   * - 10c (``make grt BUILD=build/tryB TME_CELL_PAD=2``)
     - density 0.60, two sites of padding
     - 0 tracks
     - +45.1 ps

Run 10a was repeated once after a build in the same folder had been started twice at once; both ended with the
same 2-track overflow. The flow's default density for A0 is now 0.58 (``flow/config.mk``); C0 keeps its own 0.55.
