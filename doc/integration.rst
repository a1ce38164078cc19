Integration notes
=================

Bogra-VRS is delivered as one hard block, ``vrs_top``, for each shader
engine's pixel backend. Each copy holds eight hardened ``vrs_tile``
instances and its own spine, so nothing inside it needs to be implemented
again. The die is 546.048 x 204.66 um. Signals use M1 to M7, and M8 and M9
carry power only.

The tile is that of run "tile r6" and the block that of run "top v1",
both laid out from the current RTL. The tile signs off. The block is
routed and does not sign off yet (see "Open items"). Sections that name
run u2 or tile r3 give figures of release 1.0's layout, which was drawn
from the RTL before its two latest changes (the plan, "RTL freeze"). Those
changes move no port, pin or budget.

Connections
-----------

Connect each tile's slice of the ``exp_``, ``msk_``, ``dpr_`` and ``dpw_``
ports to the shader export, the rasterizer and the depth cache of the same
render tile, and bank port ``b`` to render-target bank ``b``. The slice pins
sit on the block's long edges beside the tile pins that they serve (tiles
0 to 3 on the south edge, 4 to 7 on the north edge, west to east). The bank
ports leave the east edge, and APB, clocks and resets enter at the west end
of the spine.

Every coarse quad whose footprint covers a given fine quad must be sent to
the same tile. The block keeps the order of color writes to one fine quad
only under that rule (see the interface, "Ordering").

The depth cache must lock the depth of every fine quad in an export's
footprint from its return until the tile's depth write for that export
arrives, so that a second export whose footprint shares a fine quad waits.
Every export produces exactly one depth write, also when nothing passes.

Pins
----

Every pin stands on the die's edge. The two rows of tiles stand 1.89 um in
from the south and north edges, and the port ring fills the space between
each row and its die edge. Every signal pin but the clocks and the unread
APB write-data bits has a buffer of its own, and each clock pin drives the
root buffer of its tree. A slice pin's buffer stands in the ring under the
pin and has a short wire on to its tile pin. A slice pin lies within three
routing tracks east or west of its tile pin's x position (0.036 um on M3,
0.048 um on M5), counted from the tile's column, and the columns start 0,
119.232, 238.464 and 357.696 um from the west edge. The north row is
mirrored about the x axis, so its pins keep the x positions of the south
row. The block's LEF gives the exact place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - edge
     - ports
     - pins
     - layers
   * - south
     - slices of tiles 0 to 3 and their scan chains 0 to 31
     - 4,336
     - M3, M5
   * - north
     - slices of tiles 4 to 7 and their scan chains 32 to 63
     - 4,336
     - M3, M5
   * - south or north
     - ``scan_in`` and ``scan_out`` of chains 64 to 78
     - 30
     - M5
   * - east
     - ``bank_valid``, ``bank_ready`` and ``bank_data``
     - 1,360
     - M4 and M6 alternately
   * - west
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_``, ``scan_en``,
       ``scan_in[79]`` and ``scan_out[79]``
     - 88
     - M4 and M6 alternately

The ports of chains 64 to 78 are placed after the spine's chains are
stitched, each at the free place nearest its chain's end, in a channel
between tiles or in the east strip.

The west pins lie in name order at the west end of the band, with their
centres between 77.72 and 126.93 um from the south edge. ``clk``,
``presetn``, ``scan_en``, ``scan_in[79]`` and ``scan_out[79]`` are on M6,
and ``pclk`` and ``rst_n`` on M4.

Each bank's ports lie in its own part of the east edge, beside its queue,
with valid, ready and data bits 0 to 167 from south to north. Banks 0 to 3
lie below the crossbar and banks 4 to 7 above it. The spans below are those
of the pins in run u2's layout.

.. list-table::
   :header-rows: 1

   * - bank
     - from the south edge (um)
     - bank
     - from the south edge (um)
   * - 0
     - 0.288 to 16.736
     - 4
     - 138.000 to 154.400
   * - 1
     - 16.800 to 33.440
     - 5
     - 154.464 to 171.168
   * - 2
     - 33.504 to 49.888
     - 6
     - 171.216 to 187.616
   * - 3
     - 49.968 to 66.656
     - 7
     - 187.680 to 204.384

Port buffers
~~~~~~~~~~~~

The ring's buffers differ from port to port. Ring sizing gives each of the
8,672 edge ports (the slices and the tiles' chain ports) the weakest of 13
buffers whose delay across the ring fits the tile's port budget with 0.5 ps
to spare at SS and 1 ps at FF. The cells are BUFx2, BUFx3, BUFx4, BUFx4f
and BUFx5 in RVT, and BUFx2, BUFx3, BUFx4, BUFx4f, BUFx5, BUFx6f, BUFx8 and
BUFx10 in LVT. The capacitance of a slice input and the drive of a slice
output therefore vary per port. Read each port's cell from the block's
netlist (``vrs_top.v``), and its pin capacitance and output arcs from the
block's Liberty views (see Views). The other ports have a BUFx2, apart
from ``scan_en`` and the clocks. In run u2 the ports carry these cells,
which its ECO may still resize:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ports
     - cells in run u2
   * - ``exp_``, ``msk_`` and ``dpr_`` inputs
     - BUFx2, BUFx3, BUFx4f (RVT), BUFx2, BUFx3 (LVT)
   * - ``dpw_`` outputs
     - BUFx3, BUFx4f, BUFx5 (RVT), BUFx2, BUFx3, BUFx4 (LVT)
   * - ``exp_ready``, ``msk_ready``, ``dpr_ready``
     - BUFx2 (LVT)
   * - ``dpw_ready``
     - BUFx3 (LVT)
   * - ``scan_in`` 0 to 63
     - BUFx2, BUFx3, BUFx4f (RVT)
   * - ``scan_out`` 0 to 63
     - BUFx4f (RVT), BUFx2, BUFx3, BUFx4f (LVT)
   * - ``bank_``, ``apb_``, ``rst_n``, ``presetn``, ``scan_in`` and
       ``scan_out`` 64 to 79
     - BUFx2 (LVT or RVT)
   * - ``scan_en``
     - BUFx12f (LVT), driving the split net to the band and both rings
   * - ``clk``, ``pclk``
     - the tree's root, BUFx16f and BUFx12 (LVT)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - uncertainty, setup and hold
   * - ``clk``
     - 943.4 ps (1.06 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - 28 ps, 8 ps

The block is signed off in two modes. Functional mode holds ``scan_en``
low and runs both clocks at speed. Shift mode holds ``scan_en`` high and
runs both clocks at 100 MHz, and only the chains are timed.

The two clocks are asynchronous and need no phase relation. Every path
between them inside the block ends in a synchronizer or in a register that
loads data held stable by the configuration handshake, and is bounded by
one ``clk`` period without clock latency. The block is timed with 5%
derates, early and late, on cells and nets.

Each tile stops its clock below its input registers when it is empty, and
the first transfer on any input wakes it without loss. This is not visible
at the ports, apart from power. Every tile idles at 5.5% of its full-load
power and the block at 5.6%, against the specification's 15% (the
project's idle check on run u1's final netlists with tile r3's).

Tile insertion delay
~~~~~~~~~~~~~~~~~~~~

The tile's Liberty views give its insertion delay as the shortest and the
longest clock tree path of ``clk``, for the rising edge on which every tile
register is clocked. The figures below are from the views of run tile r3,
each written in a session with its corner alone and without a driver on
``clk``. The views' session also measured the mean at the registers. The
block's tree stage measured the mean again on the same routed database,
with a BUFx4 driving ``clk`` as in the block and the pin's own arrival
taken off.

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - shortest (ps)
     - longest (ps)
     - mean, no driver (ps)
     - mean behind the pin, BUFx4 driver (ps)
   * - slow
     - ``vrs_tile_slow.lib``
     - 320.0
     - 369.0
     - 345.2
     - 363.9 (346.2 to 378.3)
   * - fast
     - ``vrs_tile_fast.lib``
     - 194.2
     - 226.7
     - 208.9
     - 216.7 (205.6 to 229.5)
   * - typical
     - ``vrs_tile_typical.lib``
     - 239.5
     - 276.3
     - not measured
     - not measured

Inside the block, a tile's registers count as its ``clk`` pin's arrival
plus the mean behind the pin at that corner, and the spine is balanced
against them (the plan, "Clocking, gating and test"). The falling-edge
paths in the views are longer (338.9 to 413.7 ps at the slow corner), but
no tile register uses that edge, so do not balance against them.

Block latency
~~~~~~~~~~~~~

The block's latency is the arrival of each clock at the block's registers,
counted from its port. The figures below come from run top w1 routed, timed
one corner a session on the flow's extraction (``make top-corner-timing``). The
last column spans every ``clk`` register, with each tile's registers
counted at its pin's arrival plus the view's shortest path.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean at the spine's registers (ps)
     - shortest to longest (ps)
   * - ``clk``
     - slow
     - 792.1
     - 707.5 to 869.9
   * - ``clk``
     - fast
     - 504.1
     - 452.5 to 561.7

The typical corner and ``pclk`` were not measured. The latest registers are
the strip's bank queues (see "Open items"). The block's Liberty views carry
the latency as the shortest and the longest clock tree path of ``clk`` and
``pclk``, and have not been written yet (see Views).

The port budgets count from the block's mean arrival, so clock the
registers that face the block's ports to reach their edge at the arrival at
the block's clock pin plus the mean at the same corner. The specification
holds the skew across tiles and spine within 100 ps at the slow and the
fast corner.

Port budgets
------------

Each budget is the time that the chip may spend outside the block, in both
directions, counted from the block's mean clock arrival at its port
registers. An input budget ends at the block's pin, and an output budget
starts there. The minimum is zero in both directions. Inputs must therefore
stay valid until the block's mean edge, and the block's outputs change no
earlier than that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - functional (ps)
     - shift (ps)
   * - ``exp_``, ``msk_``
     - ``clk``
     - 430
     - 4,000
   * - ``dpr_``, ``dpw_``
     - ``clk``
     - 380
     - 4,000
   * - ``bank_``
     - ``clk``
     - 400
     - 4,000
   * - ``apb_``
     - ``pclk``
     - 2,000
     - 4,000
   * - ``scan_in`` and ``scan_out`` 0 to 78
     - ``clk``
     - 377.4
     - 4,000
   * - ``scan_in[79]``, ``scan_out[79]``
     - ``pclk``
     - 2,000
     - 4,000
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - 377.4 and 2,000
     - 4,000
   * - ``rst_n``
     - ``clk``
     - 377.4 from the edge at the port
     - 4,000
   * - ``presetn``
     - ``pclk``
     - 2,000 from the edge at the port
     - 4,000

The scan ports, and every port in shift mode, get 40% of their clock's
period. Outside shift mode the budgets of ``rst_n`` and ``presetn`` count
from the clock's edge at the port, because these are asynchronous. Each
path from them to its synchronizer is bounded by one period of the clock
that samples it (943.4 ps and 5 ns), without clock latency, so a reset
needs no timing relation to its clock.

The block is timed with a ``BUFx4_ASAP7_75t_L`` driving every input, 4 fF
on every output and at most 320 ps of transition on every pin. Drive and
load the ports within these.

Resets and APB
--------------

Both resets are asynchronous at the pins and enter two-flop synchronizers
inside the block. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles. ``exp_ready``, ``msk_ready``,
``dpr_ready``, ``bank_valid`` and ``dpw_valid`` are low from the fourth
``clk`` cycle after ``rst_n`` falls, and ``apb_pready`` from the fourth
``pclk`` cycle after ``presetn`` falls.

``rst_n`` must be the pixel backend's core reset, shared with the shader
export, the rasterizer and the depth cache. The block does not keep
transfers that are outstanding when it is reset, so its neighbours must be
reset with it.

After a core reset the block loads its configuration from the APB
registers before it accepts any transfer. The handshake starts by itself
and needs no software action. The three readies stay low for at least four
``clk`` cycles after ``rst_n`` rises and rise within 24 ``pclk`` cycles of
the later end of the two resets. ``presetn`` alone returns the APB
registers to their reset values and loads them into the core while traffic
continues (the interface, "Resets").

The APB port is APB3 on ``pclk``. Every transfer takes two ``pclk``
cycles, and the registers and their handshake to ``clk`` are described in
the interface ("APB registers", "Configuration handshake"). Only bits 2 to
0 of ``apb_pwdata`` are stored, so bits 31 to 3 are read by nothing and
carry no buffer.

Scan chains
-----------

Scan uses ``scan_en`` and 80 chains, and shift runs at 100 MHz on both
clocks, so the longest chain loads in 10.53 us. Chains ``8i`` to ``8i+7``
run in tile ``i`` and leave it through its outer edge, so their ports stand
among the tile's slice pins. The ports of chains 64 to 78 stand in the
channels and the strip, and those of chain 79 at the west end (see Pins).
An inverting chain returns the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverting
     - run
   * - ``8i`` to ``8i+4`` (tile ``i``)
     - ``clk``
     - 1,053
     - yes
     - tile r3
   * - ``8i+5`` to ``8i+7`` (tile ``i``)
     - ``clk``
     - 1,052
     - no
     - tile r3
   * - 64 to 73 (spine)
     - ``clk``
     - 688
     - no
     - u2
   * - 74 to 78 (spine)
     - ``clk``
     - 687
     - yes
     - u2
   * - 79 (spine)
     - ``pclk``
     - 339
     - yes
     - u2

The counts and the inversion are those of the stitching logs of each run.
On run u1's final netlists with tile r3's, all 80 chains shift correctly
(the project's scan-shift check). Synchronizer flops stay off the chains.
Resets are synchronous inside the block, because ASAP7 has no scan flop
with an asynchronous reset.

Every clock gate is the ASAP7 ICG cell with its test enable on
``scan_en``, so ``scan_en`` high opens every gate. The gates below each
tile's root gate also act as the load enables of their registers, and the
block does not work with ``scan_en`` high. Hold it low in functional mode,
as the block's functional sign-off does.

Bumps and grid
--------------

Supply enters from the package's 50 um bump array over the whole block,
with VDD and VSS alternating in a checkerboard turned by 45 degrees. The
bump columns stand 35.36 um apart, each carries one rail, and the
westernmost is VDD. The bumps of a column stand 70.72 um apart, which gives
each rail one bump per 5,000 um2. Every bump lands on the M9 fingers of its
own rail through a 20 um pad, and every pad lies inside the die.

.. list-table::
   :header-rows: 1
   :widths: 10 50 30 10

   * - rail
     - columns, from the west edge (um)
     - bumps, from the south edge (um)
     - bumps
   * - VDD
     - 25.504 and every 70.72 to 520.544
     - 13.93, 84.65, 155.37
     - 24
   * - VSS
     - 60.864 and every 70.72 to 485.184
     - 49.29, 120.01, 190.73
     - 21

The flow writes each rail's bump centres from this array (``make
early-ir``), and sign-off's feed points at the bumps (``make feed-top``), 16
points on each pad.

Under the virus load the bumps carry the currents below, from sign-off's
``ir`` on run u2's routed database at the virus run's power (TT, 84.8 mW:
38.72 mW in the top's cells and 5.7621 mW in each tile, from the tile's
whole run). Each bump's current is the sum of the currents that leave its
16 feed points in sign-off's current report. The bumps of each rail carry
121.16 mA in all, the block's power at 0.7 V.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - mean per bump (mA)
     - worst (mA)
     - worst bump at (um)
     - least (mA)
   * - VDD
     - 24
     - 5.05
     - 8.99
     - (449.824, 84.65)
     - 1.51
   * - VSS
     - 21
     - 5.77
     - 10.61
     - (414.464, 49.29)
     - 1.92

Under each bump column M9 carries four 2 um fingers of the column's rail,
6 um apart, which span the pad's 20 um and run the die's full height.
Connect the supplies at these fingers. M8 carries 2 um straps from the west
edge to the east edge, VSS and VDD alternating, each rail repeating every
5.476 um, with a VSS strap centred 1 um inside the south die edge and
1.048 um inside the north one (38 VSS and 37 VDD straps). M7 carries 0.544 um straps, VDD and VSS
alternating every 1.296 um, over the tiles and in the channels. Over the
band and the strip only one pair of M7 straps in four stays. Over each
port ring only 16 M7 straps a tile go down to the ring's rails, where their
via stacks cover no tile pin, and along the tile these windows alternate
between VDD and VSS. A VDD strap whose window falls to VSS still feeds the
tile, and a VSS segment of its own on M7 ties the ring's VSS rails to the
VSS strap on M8 over the ring. M6 straps along each ring tie each net's
stacks together. The tiles' M6 straps join M7 through vias, and the
spine's M1 and M2 rails reach M7 through via stacks. Route no signal over
the block, because its abstract obstructs every layer that it uses.

Static drop
~~~~~~~~~~~

The specification limits the static drop to 3% per rail at 1.25 times
power-virus power. Drop scales with current, so at virus power the limit is
2.4%, shared between the two levels because their drops add.

.. list-table::
   :header-rows: 1

   * - share
     - from
     - to
     - at virus power
     - at 1.25 times
   * - top level
     - the bump pads on M9
     - the M7-to-M6 vias over each tile, and the spine's cells
     - 1.9%
     - 2.375%
   * - tile
     - the M7-to-M6 vias
     - the tile's cells
     - 0.5%
     - 0.625%

The table below is written by ``make top-ir-report`` from sign-off's
``power`` and ``ir`` on run top w1's routed database, run on their own with
the tile's whole run present so that each tile counts at its 5.744 mW
(85.6 mW in all), and from the tile's own ``ir`` (run tile r6). The top
level's worst drop is 1.07% on VDD (7.47 mV, at a padding buffer of column
2's clock tap) and 1.04% on VSS (7.30 mV, at a repeater near the strip),
both in the band. The timing of run top w1 is not closed: sign-off reads
setup -8.8 ps and hold -11.3 ps on it.

.. include:: ir_table.rst

The block spends the whole 3% between its bump pads and its cells. Nothing
is left for the package, the bumps or any grid of the chip above the
block's M9. Budget their drop in the chip's own supply plan, so that every
bump sees the full supply at the corner (at the typical 0.70 V, 3% is
21 mV).

Tile placement
--------------

The block is delivered hard, so you place no tile yourself. It places the
tile eight times, in two rows of four at a pitch of 119.232 um, a multiple
of 5.184 um, so that the M7 straps meet every tile's M6 straps at the same
places. You need the tile's place and pins only to read the block's layout,
or its netlist with the tile's abstract.

.. list-table::
   :header-rows: 1

   * - instances
     - x of the origin (um)
     - y of the origin (um)
     - orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - 0, 119.232, 238.464, 357.696
     - 1.89
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - 0, 119.232, 238.464, 357.696
     - 127.17
     - MX

The channels between tiles are 6.048 um wide, the band between the rows
runs from 77.49 to 127.17 um, and the east strip, 75.168 um wide, starts
at x = 470.88 um (run u2's layout). The tile is 113.184 x 75.6 um. As drawn in
R0, its outer edge faces south.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - edge
     - pins
     - count
     - layers
   * - outer (south)
     - ``exp_``, ``msk_``, ``dpr_``, ``dpw_``, ``scan_en``, ``scan_in``
       and ``scan_out``
     - 1,085
     - M3, M5
   * - inner (north)
     - ``rt_``, ``clk``, ``rst_n``, ``cfg_`` and ``sts_``
     - 183
     - M3, M5
   * - supply
     - ``VDD`` and ``VSS``, 14 horizontal straps each, 0.288 um wide at a
       5.4 um pitch
     - 2
     - M6

The tile's ``clk`` is on M3, and ``rst_n`` and ``rt_ready`` on M5. Run tile
r3's abstract obstructs M1 to M6 over the whole tile except 0.325 um at its
west end and 0.691 um at its east end, and leaves M7 and above free. One
block port (``scan_en``) feeds the ``scan_en`` pins of all eight tiles
through the ring, so 1,084 of each tile's outer pins have a block port of
their own.

Views
-----

Tile abstract
~~~~~~~~~~~~~

The block is built and signed off with the tile's abstract, which
``make views-tile`` writes into ``build/vrs_tile/views`` from the routed
tile after its timing ECO (run tile r3). You need it to time the block's
netlist, in which ``u_tile_0`` to ``u_tile_7`` stay instances of
``vrs_tile``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``vrs_tile.lef``
     - outline, pins, M6 supply straps and the obstruction of M1 to M6
   * - ``vrs_tile_slow.lib``, ``vrs_tile_fast.lib``
     - timing models at the slow and fast corners
   * - ``vrs_tile_typical.lib``
     - timing model at the typical corner, written for sign-off from the
       same database by ``make top-typical-view`` into
       ``build/vrs_top/tile_views``

Each Liberty view is written in a session with its corner alone, from the
routed database and its parasitics, with the tile's constraints read
without ``set_driving_cell`` and with zero source latency. A driving cell
would be counted into every arc from the clock port. The models carry the
insertion delay in the table above as the shortest and longest clock tree
path of ``clk``.

Time the block one corner a session. With the slow and fast views loaded
together, the flow's timer took the tile's internal latency at the fast
corner from the slow view, and the hold misses of up to 130 ps between the
tiles and the spine's input buffers did not show (run record "Top full
pass", "Route"). Read the parasitics before the constraints, because the
port budgets take the mean register arrival when the constraints are read.
In shift mode, time the clock gates as cells without their gating
condition. OpenSTA passes no clock edge through an ICG cell whose test
enable is held at 1, so with the stock cells every register behind a gate
goes untimed (record "Block, sixth round").

These views are written with ``scan_en`` free and keep its arcs. The
tile's Liberty views that ``make views`` writes are of functional mode, with
``scan_en`` held low, so they have no arcs on ``scan_en``.

Block views
~~~~~~~~~~~

``make views`` writes the hand-off views of each level into
``build/views/vrs_top`` and ``build/views/vrs_tile``, from the databases
that sign-off reads (run u2's final database for the block, run tile r3's
ECO database for the tile), and lists every file with its SHA-256 in
``build/views/views.sha256``. The block's files are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``vrs_top.gds``
     - the final layout with the tiles' layout merged, as sign-off reads it
   * - ``vrs_top.lef``
     - abstract, with every layer that holds a shape obstructed over the
       block
   * - ``vrs_top.v``
     - final netlist, without the cells that have no signal pin (fill and
       tap cells)
   * - ``vrs_top_slow.spef``, ``vrs_top_fast.spef``
     - parasitics from the level's whole sign-off run. ASAP7 has one set of
       extraction rules, so the two files are equal.
   * - ``vrs_top_func.sdc``, ``vrs_top_shift.sdc``
     - the constraints of each mode as read on the final database. The
       port budgets name the register nearest the mean clock arrival as
       their reference pin.
   * - ``vrs_top_slow.lib``, ``vrs_top_fast.lib``
     - timing models of functional mode, each written in a session with its
       corner alone and without port drivers
   * - ``reports/timing_MODE_CORNER.rpt``
     - worst slack and total negative slack for setup and hold, the five
       worst paths of each group, clock skew and the slew, capacitance and
       fanout violators, for both modes at both corners

The timing reports are timed as sign-off times the level, one corner and
one mode a session, with the clock gates read without their gating
condition and the parasitics read again after the constraints. On tile
r3 they read sign-off's figures in both modes: setup +15.0 ps at SS and
hold +5.9 ps at FF in ``func``, 5,403.2 ps and +5.9 ps in ``shift``. On
run u2 they read -0.2 ps and -2.1 ps in ``func``, 5,114.7 ps and -2.1 ps
in ``shift``.

Each SPEF's date line reads ``Thu Jan 01 00:00:00 1970``, and the dates of
the GDS library and of each of its cells are zero, as KLayout writes them
without time stamps. Apart from those fields, each file is the one that
sign-off reads, so views written from one database have the same hashes in
every rebuild.

The tile's folder holds the same files under the tile's name. Its
``vrs_tile.gds`` is the tile's hand-off GDS, whose via cells carry the
prefix ``vrs_tile_`` (``make gds-tile``), because pdngen names its vias by
cut array alone and a merge by cell name would join the tile's vias with
the block's. That file is the one that both levels sign off. The
block's Liberty views hold ``scan_en`` low, so to time the block in shift
mode you use its netlist, SPEF and shift-mode constraints with the tile's
views.

In run u2's layout the supply pins hold the M9 fingers and also the ends of
the M1 and M2 rails, of the M8 straps and of some VSS straps on M7 at the
die edges, and the abstract takes its pins from them. Connect the supplies
at the M9 fingers under the bumps only.

Open items
----------

The block is not signed off. Its latest whole sign-off run is on run top
w1's routed database (record "Block on the current RTL, round 8"). It
fails ``slack``, ``electrical`` and ``drc``, and passes the netlist
checks, equivalence, crossings, the grid, routing, LVS, gate-level
simulation, mutants, power, IR and every item of ``clocks``. The items below are open, and each figure is from that run
and the project's own checks on its outputs unless the last column names
another run.

The largest is hold at the tiles' inputs in the flat read. Sign-off times
the block through the tile's views and passes those inputs, but the flat
read of both netlists misses them at FF by up to 17.5 ps. The views are
written at an ideal clock edge and leave out the derate of the tile's own
insertion delay, while the block drives each tile's ``clk`` pin with a
slow edge (the design review, C36). The tile's constraints now give every
input 12 ps more hold margin and write the views at a 25 ps clock edge,
and the block's tree drives each tile's ``clk`` pin from a buffer beside
it, but no block built on such a tile has been routed. Until one is signed
off, hold every edge input of a tile at least 18 ps past its block
budget's minimum at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - figure
     - run
   * - setup at SS
     - -8.8 ps at 10 endpoints, launch words of tile port 4 into bank 7's
       queue
     - top w1
   * - hold
     - -11.3 ps at SS and -10.3 ps at FF, from the spine's chain ports
       ``scan_in[68]`` and ``scan_in[75]`` into the first scan input of
       their chains, in both modes
     - top w1
   * - slew
     - 8 pins over 320 ps at SS, all on one bit of tile port 3's launch
       word into the eight crossbars, worst 437.3 ps
     - top w1
   * - DRC
     - 16 M6.AUX.3 in 231 of 1,155 windows, where the north ring's M6
       straps end on a stack's via short of its M6 pad at both die edges
       (run top w2's floorplan covers the pads)
     - top w1
   * - flat timing
     - hold -17.5 ps at FF on 1,612 endpoints, worst the edge ports into
       the tiles' input registers, and the same setup and hold misses as
       sign-off's at SS
     - top w1
   * - clock shares
     - the tiles' means 26.7 ps apart at SS against 10 ps (9.7 ps at FF),
       spine registers up to +25.4 ps (SS) and +26.3 ps (FF) from the
       tiles' mean against 20 ps. The flat spread is 65.3 ps at SS and
       40.8 ps at FF, inside 100 ps.
     - top w1
   * - ring buffers beside their ports
     - the floorplan check fails on 13 edge ports whose ring buffer is not
       in the ring under its port (run top w2's placement passes)
     - top w1
   * - ``scan_en`` into the tiles
     - every edge port lies inside the tile's budget, but the routed
       ``scan_en`` branch reaches the tiles in 116.5 to 207.0 ps at FF,
       earlier than the 229.5 ps that the tile's shift budget assumes
     - top w1
   * - sign-off record
     - the block has no whole sign-off run that passes, and so no sign-off
       record
     - top w1
