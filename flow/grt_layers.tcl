# Before global routing: the share of each layer's capacity that global routing leaves to detailed routing

# The platform keeps 25% of every layer back. That reserve is for pin access and vias: M2 holds the cells' pin wires and
# M3 their first vias, while M4 to M7 carry through-routes whose only local need is a via landing now and then. The
# global route of the stock reserve overflowed by about 500 tracks in the middle band beside the east SRAM columns, on
# edges that all had free tracks, and detailed routing then routed them clean; so the upper layers give back part of
# their reserve, and M2 and M3 keep most of theirs. M2 keeps 15%: the rails and the via stacks' pads at the M9 strap
# columns are already taken off its capacity as blockages, its demand is 13% of it, and with the entry move a single
# M2 edge at a strap column stayed one track over at 20% (run route 6). M6 and M7 hold no pins at all, and the grid's via stacks that cross them are
# already taken off their capacity as blockages, so they keep no reserve: a gcell edge on M6 has 8 tracks, and any
# share of 5 to 12% already takes one of them.
foreach {layer share} {M2 0.15 M3 0.20 M4 0.10 M5 0.10 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $share
}

# Delay cells reserved for hold repair (TME_HOLD_CELLS), which this stage's repair runs again on global routes
source $::env(TME_ROOT)/flow/hold_cells.tcl
