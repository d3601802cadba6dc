Integration notes
=================

The tag-matching engine ``tme`` is delivered as one flat hard block, once for
each revision (A0 at 960 MHz, B0 at 1.0 GHz, C0 at 1.1 GHz). It has one clock, one
asynchronous reset, three valid/ready interfaces on three edges and full scan
on the fourth. The ports and their behaviour are specified in *Interface of the
tag-matching engine*. These notes give what you need to place the block in the
chip and to connect it.

Outline and edges
-----------------

The core is 313.25 x 241.11 um and the die 317.57 x 245.43 um, with 2.16 um
between them on every side; the LEF abstract gives the same outline. The block uses every metal layer up to M9 (signals on M1 to
M7, the power grid on M8 and M9), so chip wires cannot cross it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
     - Pins
     - Placement
   * - West
     - ``hdr_``
     - Receive parser
     - 102
     - Middle of the edge, on M4
   * - North
     - ``cmd_``
     - Host interface, across the die
     - 150
     - Middle of the edge, on M5
   * - East
     - ``res_``
     - Completion engine
     - 142
     - Middle of the edge, on M4
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - Clock, reset and test control
     - 3
     - Within 3 um of the edge centre, on M5
   * - South
     - ``scan_in``, ``scan_out``
     - Test control
     - 32
     - Pair i in the i-th sixteenth of the edge, on M5

Place the receive parser to the west, the host interface to the north and the
completion engine to the east. Their ports meet the block without retiming
registers.

Clock
-----

``clk`` enters at the centre of the south edge. The block's own tree reaches
every register and SRAM with an insertion delay of at most 350 ps and a skew of
at most 80 ps at every corner. ``make measure`` (``flow/clock_report.tcl``)
gives, for the A0 layout of ``runs/move-signoff-1.rst``, the arrival
of ``clk`` after the port:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink (an SRAM clock pin)
     - Latest sink (a register)
     - Skew
     - SRAM clock pins
   * - SS
     - 266.9 ps
     - 333.4 ps
     - 66.5 ps
     - 266.9 to 291.3 ps
   * - TT
     - 200.3 ps
     - 249.7 ps
     - 49.4 ps
     - 200.3 to 222.6 ps
   * - FF
     - 163.2 ps
     - 202.2 ps
     - 39.0 ps
     - 163.2 to 184.7 ps

B0 keeps A0's tree: ``make b0-measure`` on B0's layout of ``runs/move-signoff-1.rst`` gives
an insertion delay of 333.4 ps and a skew of 66.5 ps at
SS.

The SRAM clock pins are fed from tree nets that bring them about 20 ps before
the earliest register at SS (the macros' inputs need 50 ps of hold); in release
1.0 they were among the latest sinks. Balance the clocks of the three
neighbours to the arrival at this block's registers, up to 333.4 ps at SS on
the flow's extraction of this layout (``make measure``); the Liberty views carry
the latency of each port's registers, and the port budgets below count from
the built tree.

The timing models assume a ``BUFx4_ASAP7_75t_R`` driving ``clk``. In the scan
shift mode the same port carries the 100 MHz shift clock.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. It
passes through a two-register synchronizer inside the block, and every register
uses the synchronized reset synchronously, so ``clk`` must run during reset.
Hold ``rst_n`` low for at least 4 cycles of ``clk``.

While the synchronized reset is asserted, ``hdr_ready``, ``cmd_ready`` and
``res_valid`` are low. The synchronized reset follows ``rst_n`` by two or three
cycles, so a transfer in those cycles is accepted and then lost in the reset.
After the release, ``hdr_ready`` and ``cmd_ready`` rise within 4 cycles, and a
transfer in their first high cycle is served normally. The block has no reset
of a part of itself.

I/O budgets
-----------

Each interface has a share of the period outside the block, and keeps the same
percentage at B0. For an input, the share is the time that the neighbour uses
before the pin. For an output, it is the time that the neighbour needs after
the pin. The ready signals travel with their interface and take its share.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Outside share
     - A0 (1041.6 ps)
     - B0 (1000 ps)
   * - ``hdr_`` inputs and ``hdr_ready``
     - functional
     - 40%
     - 416.6 ps
     - 400.0 ps
   * - ``cmd_`` inputs and ``cmd_ready``
     - functional
     - 50%
     - 520.8 ps
     - 500.0 ps
   * - ``res_`` outputs and ``res_ready``
     - functional
     - 45%
     - 468.7 ps
     - 450.0 ps
   * - ``scan_in``, ``rst_n``
     - functional
     - 50%
     - 520.8 ps
     - 500.0 ps
   * - ``scan_out``
     - functional
     - 45%
     - 468.7 ps
     - 450.0 ps
   * - every port
     - scan shift (10 ns)
     - 40%
     - 4000 ps
     - 4000 ps

The models assume a ``BUFx2_ASAP7_75t_R`` driving every input and a 5 fF load
on every output. ``rst_n`` is timed only to the synchronizer, within one
period. ``scan_en`` is a constant in each mode (low in functional operation,
high in scan shift) and is not timed.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other power pins.
Its grid ends in straps on M9, vertical, 4 um wide, one strap of each rail
every 10 um, with VDD and VSS 5 um apart. Straps on M8 run horizontally below
them, one over every standard-cell rail and SRAM supply stripe. The LEF
abstract shows the M9 straps as the supply pins.

The limit on the block's static IR drop is 21 mV per rail, 3% of the 0.7 V
supply against which sign-off measures the drop. Sign-off takes the power of
its workload run, the SRAMs' from their typical view plus the specification's
fixed 6 mW per 256x256 SRAM and 0.5 mW for the 64x28 SRAM, so the drops below
are estimates (sign-off's ir and ``scripts/ir_report.py``, the whole sign-off runs of ``runs/move-signoff-1.rst``):

.. list-table::
   :header-rows: 1

   * - Revision
     - VDD drop (estimate)
     - VSS drop (estimate)
   * - A0
     - 17.1 mV (2.45%)
     - 16.7 mV (2.39%)
   * - B0
     - 17.7 mV (2.53%)
     - 17.3 mV (2.47%)
   * - C0
     - 19.2 mV (2.74%)
     - 18.8 mV (2.68%)

These figures rest on one assumption about the chip.

* The block lies under a staggered bump array centred on the die: rows 25 um
  apart, sites 50 um apart in each row, every second row shifted by 25 um. VDD
  and VSS alternate along every row and every column, which gives each supply
  pair the shortest loop and puts both rails at the same distance from every
  die edge. Each rail has one site per 2,500 um2 (27 sites each on the A0 die).
  Each site lands on the nearest M9 strap of its rail. ``make bumps`` prints
  the sites as sign-off's supply points.

The limit is the block's share, measured from the bump sites down to the cells.
The drop above the bump sites (package and chip grid) adds to it, and the
chip's IR budget must leave room for both. A sparser array, or one in which a
rail has no site within about 25 um of a die edge, raises the block's drop,
and the figure must then be measured again. Revision B0 keeps the grid and
draws 4.2% more current.

Scan
----

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and every register of the block is on a chain. Connect the
chains to the chip's test controller on the south side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, stitched by location
   * - Length
     - 1,014 or 1,015 registers each in every revision, fixed by the
       stitching (``make scan-test``, ``make c0-scan-test``, ``runs/move-signoff-1.rst``)
   * - Shift clock
     - 100 MHz on ``clk``
   * - Shift enable
     - ``scan_en`` high. It is buffered inside the block as a tree.
   * - SRAMs in shift
     - Disabled while ``scan_en`` is high, so shifting writes no SRAM
   * - Functional operation
     - ``scan_en`` low. ``scan_in`` is ignored and ``scan_out`` carries no
       functional meaning.

The clock gates inside the block are transparent while ``scan_en`` is high, so
every register shifts.

Hand-off views
--------------

The views below are built by make for each revision and are not kept in the
repository. A0's come from ``make views`` (``flow/views.tcl``,
``flow/handoff.tcl``, ``flow/liberty.tcl``) into ``$(BUILD)/views``, B0's from
``make b0-views`` into ``$(B0_BUILD)/views`` with the same scripts and B0's
constraints. Each Liberty corner is written by a tool run of its own, from the
functional constraints without the ``set_driving_cell`` lines, so that no
input driver enters the arcs and no other corner leaks into them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Corners or modes
   * - GDS
     - ``tme.gds``
     - Full layout with the cell layouts merged, from the flow's KLayout step
       (B0 with the SLVT cells' layouts too); the SRAMs are abstracts
     - one
   * - LEF abstract
     - ``tme.lef``
     - Outline, pins, obstructions, M9 supply straps
     - one
   * - Liberty
     - ``tme_slow.lib``, ``tme_typical.lib``, ``tme_fast.lib``
     - Timing model of the ports, with the clock insertion delay
     - SS 0.63 V 100 C, TT, FF; at SS and FF estimates for paths through the
       SRAMs (below)
   * - Netlist
     - ``tme.v``
     - Routed Verilog netlist with the scan chains stitched, without taps,
       fill and decaps
     - one
   * - SPEF
     - ``tme_slow.spef``, ``tme_typical.spef``, ``tme_fast.spef``
     - Extracted parasitics of the routed block
     - SS, TT, FF
   * - SDC
     - ``tme_func.sdc``, ``tme_shift.sdc``
     - Constraints of the block's ports with the budgets above, every number
       resolved, standing alone
     - functional, scan shift

``make views-check A0_BUILD=... B0_BUILD=...`` reads every view of both
revisions back with the tool that uses it: the LEF over the kit's technology
LEF, each Liberty, the netlist linked to the kit's cells, each SPEF on it and
each SDC in OpenROAD, the GDS in KLayout (``scripts/gds_check.py``). A view
that is missing or is not read fails; ``make views-check-fault`` shows it
failing on a folder with a Liberty cut short and no other view.

SRAM timing these views rest on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs inside the block (``fakeram7_256x256``, ``fakeram7_64x28``) have
only one Liberty view, at typical conditions (0.7 V, 25 C): clock to
``rd_out`` 218 ps, setup and hold 50 ps. The flow, sign-off and the views read
it at SS, TT and FF alike. The functional constraints derate only its cell
delay, by 10% (1.10 late, 0.90 early, a 240 ps read), and not its setup and
hold checks. The block's views at SS and FF are therefore estimates for every
path through an SRAM. DRC and LVS treat the SRAMs as abstracts (LEF only) and
do not see inside them.

Each revision's SRAM paths still close at SS up to the SRAM read access time
and setup time below, taken from its sign-off reports (``timing/func/SS/sta.tsv``
of its whole run, ``runs/move-signoff-1.rst``). The read access time is the 239.8 ps
that is timed (218 ps derated by 1.10) plus the worst setup slack at SS of an
endpoint whose worst path starts at an SRAM clock pin, and the setup time is
50 ps plus the worst setup slack at SS of the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Revision
     - SRAM read access time at SS
     - SRAM setup time at SS
   * - A0
     - 336.8 ps
     - 214.0 ps
   * - B0
     - 296.9 ps
     - 173.7 ps
   * - C0
     - 281.4 ps
     - 133.8 ps

Revision B0
-----------

B0 is the same block at 1.0 GHz. It comes from timing ECO rounds on the
routed A0 layout, with the same RTL and netlist function, so what the chip
sees of A0 holds for B0 unless this section says otherwise.

Constraints
   ``constraints/tme_b0_func.sdc`` (1000 ps, setup uncertainty 30 ps, hold
   uncertainty 8 ps) and ``constraints/tme_b0_shift.sdc`` (the 100 MHz shift
   clock, as in A0). Every port keeps its share of the period (the B0 column
   of the I/O budgets above), and each file stands alone. Hold is also timed at
   FF.
What B0 changed
   Cells only: sizes, Vt flavours (B0 has SLVT cells, A0 none) and, where a
   round needs them, buffers named ``eco1_*`` to ``eco3_*``; a few cells moved
   to fit a larger size. The outline, pins, SRAM places, power grid, clock tree
   and scan chains are those of A0, and no register was added, so the LEF
   abstract, the pin order and the scan connections are unchanged. The
   Liberty, netlist, SPEF and GDS differ and must be taken from B0's views.
   ``make eco-count`` reports the changed instances, ``make eco-equiv`` proves
   each round's netlist equal to A0's.
Building the views
   ``make b0 b0-views A0_BUILD=<A0 build folder> A0_SIGNOFF=<A0 sign-off out
   folder> B0_BUILD=<B0 build folder>``, then ``make views-check`` with the
   same variables. ``make b0-measure`` reports insertion delay, skew and slack
   at every corner on B0 with B0's constraints, and A0's slack under them for
   comparison. Sign-off of B0 is ``signoff run signoff/tme_b0.toml -D
   a0=<A0 build folder> -D b0=<B0 build folder>``.

B0 keeps A0's clock tree (insertion delay and skew in `Clock`_). Its rounds
changed 2,094 of A0's 81,860 standard-cell logic
instances (2.56%; ``make eco-count``, ``runs/move-signoff-1.rst``), at most 2,000
of them swapped to SLVT (``ECO_SLVT_MAX``).

Revision C0
-----------

C0 is the same block for a faster part, at 1.1 GHz (909 ps): a new
implementation of the same RTL in the A0 outline, with A0's pins (edge, order
and place), SRAM places, power grid and bump sites, so the LEF abstract's
outline and pins are A0's. Its cells, tree, wires, Liberty, netlist, SPEF and
GDS are its own and must be taken from C0's views. C0's flow also repairs the
slew of the scan enable network with ``scan_en`` free (``runs/mend-2.rst``), and swaps SLVT cells with
setup slack to spare back to LVT so that at most 25% of its cells are SLVT (``runs/c0-route-4.rst``).

Constraints
   ``constraints/tme_c0_func.sdc`` (909 ps, setup uncertainty 27.3 ps, hold
   uncertainty 8 ps) and ``constraints/tme_c0_shift.sdc`` (the 100 MHz shift
   clock, as in A0). Every port keeps its share of the period (40, 50 and 45%),
   so the absolute budgets are 909/1041.6 of A0's.
Clock
   From C0's routed layout (``make c0-measure``, ``runs/move-signoff-1.rst``): the
   earliest sink is an SRAM clock pin and the latest a register, at
   265.0 and 333.7 ps at SS (skew 68.7 ps), 202.1 and 248.2 ps at TT, 165.2
   and 203.4 ps at FF.
Power
   Sign-off power at C0's workload (``runs/move-signoff-1.rst``), an estimate:
   91.70 mW (SRAMs 77.71 mW, standard cells 13.98 mW). The static drop is in
   `Power`_.
Building the views
   ``make c0-views`` writes them into ``build/c0/views``, ``make
   views-check-c0`` reads them back; sign-off of C0 is ``make signoff-c0``.
