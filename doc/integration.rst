Integration notes
=================

Bogra-VRS is delivered as one hard block, ``vrs_top``, for each shader
engine of the GPU, and you place six copies. Each copy holds eight hardened
``vrs_tile`` instances and its own spine, so nothing inside it needs to be
implemented again. The die is 546.048 x 204.66 um. Signals use M1 to M7,
and M8 and M9 carry power only.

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
only under that rule (see :doc:`interface`, "Ordering").

The depth cache must lock a quad's depth from its return until the tile's
depth write for that quad arrives. Every export produces exactly one depth
write, also when nothing passes.

Pins
----

Every pin stands on the die's edge. The two rows of tiles stand 1.89 um in
from the south and north edges, behind a port ring of six standard-cell
rows. Every signal pin but the clocks and the unread APB write-data bits
drives or is driven by a BUFx2 of its own: a slice pin's buffer stands in
the ring under the pin and has a short wire on to its tile pin, so each
slice input sees one BUFx2 input and each slice output is driven by one
BUFx2. A slice pin lies within three routing tracks east or west of its
tile pin's x position (0.036 um on M3, 0.048 um on M5), counted from the
tile's column, and the columns start 0, 119.232, 238.464 and 357.696 um
from the west edge. The north row is mirrored about the x axis, so its
pins keep the x positions of the south row. The block's LEF gives the exact
place of every pin.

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
between tiles or at the south or north end of the east strip.

The west pins lie in name order at the west end of the band, between 76.14
and 125.82 um from the south edge. ``clk``, ``presetn``, ``scan_en``,
``scan_in[79]`` and ``scan_out[79]`` are on M6, and ``pclk`` and ``rst_n``
on M4.

Each bank's ports lie in its own part of the east edge, beside its queue,
with valid, ready and data bits 0 to 167 from south to north. Banks 0 to 3
lie below the crossbar and banks 4 to 7 above it.

.. list-table::
   :header-rows: 1

   * - bank
     - from the south edge (um)
     - bank
     - from the south edge (um)
   * - 0
     - 0.27 to 16.47
     - 4
     - 136.62 to 152.82
   * - 1
     - 16.47 to 32.67
     - 5
     - 152.82 to 169.02
   * - 2
     - 32.67 to 48.87
     - 6
     - 169.02 to 185.22
   * - 3
     - 48.87 to 65.34
     - 7
     - 185.22 to 201.69

Tile pins
~~~~~~~~~

You need the tile's pins only to read the block's netlist with the tile's
abstract (see Views). The tile is 113.184 x 75.6 um. As drawn in R0, its
outer edge faces south.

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

The tile's ``clk`` is on M3, and ``rst_n`` and ``rt_ready`` on M5. The
abstract obstructs M1 to M6 over the whole tile except 0.679 um at its west
and east ends, and leaves M7 and above free. One block port (``scan_en``)
feeds the ``scan_en`` pins of all eight tiles through the ring, so 1,084 of
each tile's outer pins have a block port of their own.

Clocks
------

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

The two clocks are asynchronous and need no phase relation. Every path
between them inside the block ends in a synchronizer or in a register that
loads data held stable by the configuration handshake. The block is timed
with 5% derates, early and late, on cells and nets.

Tile insertion delay
~~~~~~~~~~~~~~~~~~~~

The tile's timing views give its insertion delay as the shortest and the
longest clock tree path of ``clk``, for the rising edge on which every tile
register is clocked. The figures below are from the views of the routed
tile after its timing ECO (run "tile 6 ECO"), each written in a session with
its corner alone. The mean at the registers was measured on the same
database and parasitics.

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - shortest (ps)
     - longest (ps)
     - midpoint (ps)
     - mean at the registers (ps)
   * - slow
     - ``vrs_tile_slow.lib``
     - 331.5
     - 413.8
     - 372.7
     - 364.2
   * - fast
     - ``vrs_tile_fast.lib``
     - 193.5
     - 250.3
     - 221.9
     - 214.7
   * - typical
     - ``vrs_tile_typical.lib``
     - 242.9
     - 308.0
     - 275.5
     - 268.4

Inside the block, a tile's registers count as its ``clk`` pin's arrival
plus the midpoint at that corner, and they are balanced against the
spine's mean (:doc:`plan`, "Clocking, gating and test"). The falling-edge
paths in the views are longer (354.7 to 479.4 ps at the slow corner), but
no tile register uses that edge. The block's first tree was balanced
against the longest of them, and its setup missed by 337 ps before repair
(run record "Top full pass", "Clock tree").

Block latency
~~~~~~~~~~~~~

The block's latency is the arrival of each clock at the block's registers,
counted from its port. The block's Liberty views carry it as the shortest
and the longest clock tree path of ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean at the registers (ps)
     - shortest to longest (ps)
   * - ``clk``
     - slow
     - 660.0 (run "top q5", routed and extracted)
     - not measured
   * - ``clk``
     - fast
     - 395.7 (run "top q5", routed and extracted)
     - not measured
   * - ``clk``
     - typical
     - not measured
     - not measured
   * - ``pclk``
     - slow, fast, typical
     - not measured
     - not measured

These figures are of a block whose timing is not closed (run record "Top
closure"), and the views that carry the latency have not been written yet.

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

Resets
------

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
continues (:doc:`interface`, "Resets").

Clock gating and test
---------------------

Each tile stops its clock below its input registers when it is empty, and
the first transfer on any input wakes it without loss. This is not visible
at the ports, apart from power. Every tile idles at 5.5% to 5.6% of its
full-load power (run "tile 6 ECO"), against the specification's 15%.

Every clock gate is the ASAP7 ICG cell with its test enable on ``scan_en``,
so ``scan_en`` high opens every gate. The gates below each tile's root gate
also act as the load enables of their registers, and the block does not
work with ``scan_en`` high. Hold it low in functional mode, as the block's
functional sign-off does.

Scan uses ``scan_en`` and 80 chains. Chains ``8i`` to ``8i+7`` run in tile
``i`` and hold 1,052 or 1,053 flops each (run record "Tile full pass").
Chains 64 to 78 run in the spine on ``clk`` with 687 or 688 flops, and
chain 79 in the spine on ``pclk`` with 339 (run record "Top full pass",
"Spine scan"). Shift runs at 100 MHz on both clocks, so the longest chain
loads in 10.53 us. Synchronizer flops stay off the chains. Resets are
synchronous inside the block, because ASAP7 has no scan flop with an
asynchronous reset.

Supply
------

Supply enters from the package's 50 um bump array over the whole block,
with VDD and VSS alternating in a checkerboard turned by 45 degrees. The
bump columns stand 35.36 um apart and each carries one rail. The bumps of a
column stand 70.72 um apart, which gives each rail one bump per 5,000 um2.
Every bump lands on the M9 strap of its own rail through a 20 um pad. For
this die the array holds 45 bumps.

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

The block's grid has one 20 um M9 strap under each bump column. M8 carries
2 um straps, each rail repeating every 5.4 um, and M7 carries 0.544 um
straps, VDD and VSS alternating every 1.296 um, over the tiles and in the
channels. Over the band and the strip only one pair of M7 straps in four
stays, and over the port ring only the 16 straps a tile whose via stacks
cover no tile pin. The tiles' M6
straps join M7 through vias, and the spine's M1 and M2 rails reach M7
through via stacks. Route no signal over the block, because its abstract
obstructs every layer that it uses.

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

The tile's drop at virus power is 0.120% on VDD and 0.111% on VSS, fed at
the vias that the block grid places over it (run "tile 6 ECO"). The
specification has the top level's analysis feed each rail at its bumps, as
points spread over each bump's 20 um pad (:doc:`plan`, "Power").

The block therefore spends the whole 3% between its bump pads and its
cells. Nothing is left for the package, the bumps or any grid of the chip
above the block's M9. Budget their drop in the chip's own supply plan, so
that every bump sees the full supply at the corner (at the typical 0.70 V,
3% is 21 mV).

Views
-----

Tile abstract
~~~~~~~~~~~~~

The block is built and signed off with the tile's abstract, which
``make views-tile`` writes into ``build/vrs_tile/views`` from the routed
tile after its timing ECO (run "tile 6 ECO"). You need it to time the
block's netlist, in which ``u_tile_0`` to ``u_tile_7`` stay instances of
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
     - timing model at the typical corner, written for sign-off by
       ``make top-typical-view`` into ``build/vrs_top/tile_views``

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
pass", "Route").

These views are written with ``scan_en`` free and keep its arcs. The
tile's Liberty views that ``make views`` writes are of functional mode, with
``scan_en`` held low, so they have no arcs on ``scan_en``.

Block views
~~~~~~~~~~~

``make views`` writes the hand-off views of each level into
``build/views/vrs_top`` and ``build/views/vrs_tile``, from the databases
that sign-off reads. For the block:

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
   * - ``vrs_top.spef``
     - parasitics of the final database from the flow's extraction. ASAP7
       has one set of extraction rules, so this one file serves every
       corner.
   * - ``vrs_top_func.sdc``, ``vrs_top_shift.sdc``
     - the constraints of each mode as read on the final database. The
       port budgets name the register nearest the mean clock arrival as
       their reference pin.
   * - ``vrs_top_slow.lib``, ``vrs_top_fast.lib``
     - timing models of functional mode, each written in a session with its
       corner alone
   * - ``reports/timing_MODE_CORNER.rpt``
     - worst slack and total negative slack for setup and hold, the five
       worst paths of each group, clock skew and the slew, capacitance and
       fanout violators, for both modes at both corners

The tile's folder holds the same files under the tile's name. The
block's Liberty views hold ``scan_en`` low, so to time the block in shift
mode you use its netlist, SPEF and shift-mode constraints with the tile's
views.

Open items
----------

The block has no final database yet, so ``make views`` stops at the block
with "no top database" after writing the tile's views, and the block's
latency above is filled in from that database.

From run "top q1" on, the block's constraints leave the port drivers out
when the views are written, the M9 straps are centred on their bump
columns, and they are the block's supply pins. No abstract of the block has
been written since, so you should check that the LEF shows the M9 straps
as pins before you use it.
