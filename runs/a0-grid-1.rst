A0 grid 1: attempts on the static IR drop
==========================================

Starting point (route 2): VDD 7.82% and VSS 11.99% against the limit of 3%,
worst at the corner SRAMs. Total power 85.4 mW at TT on the workload, of which
48.5 mW is the SRAMs' fixed figure. Each rail has bumps on a 50 um grid, the
two grids offset by 25 um; sign-off feeds each bump as one 1.6 um square on the
nearest M9 strap of its rail.

1. Bump as a 16 um pad. The solver script of sign-off was copied and run by
   hand on the route 2 layout with every strap of the rail within 8 um of the
   bump site fed over 16 um of its length. VDD fell only from 7.82% to 7.38%,
   so the feed model is not the cause.

2. Wide M8 straps. The M8 straps were drawn 2.4 um wide, cut where the other
   rail's M9 straps cross. Detailed routing left 1,464 maximum-width markers
   (M8 allows 2 um) and spacing and step markers where SRAM via stacks met the
   strap edges. At 1.6 um, centred on row middles, with stacks that cross a
   strap edge taken out, routing was clean in sign-off (build/flow5), but VDD
   rose to 32.1%: taking out SRAM via stacks at the strap edges cut most of the
   corner SRAMs' supply (worst 0.475 V at u_umq_bank3). Keeping those stacks
   breaks the M8 spacing rule next to them.

The change was reverted; the narrow straps of route 2 stay. Open: the M8 straps
must widen over the standard-cell rows without touching the SRAMs' via arrays,
for example by ending each strap segment 1 um short of an SRAM, or by a second
M9 and M8 pitch over the SRAM rows. This item stands on the pending list with
the route figures.
