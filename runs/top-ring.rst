Port ring
=========

Run q5 drew each block port on the die edge over its tile pin, so the port
had neither a buffer nor a wire. Sign-off's electrical check counted 10,043
ports without a buffer and its parasitics check 8,716 nets without
parasitics. Run r1 moves each row of tiles 1.35 um further in, to 1.89 um
from its die edge, and puts a ring of six standard-cell rows in the space.
It is built on the RTL with the grant out of the spine's gate enables
(39,983 synthesized cells).

Floorplan
---------

``ring.tcl`` buffers every signal port with a BUFx2 at the floorplan, after
synthesis, so the synthesized count does not change. ``ring_place.tcl``
places the 8,672 edge ports' buffers in the ring after the tap cells, west
to east, each in the ring row where it lands nearest its port::

  ring: 10079 port buffers (BUFx2_ASAP7_75t_L) added
  ring: 29 unread inputs and 0 tied outputs left without a buffer: {apb_pwdata[10]} ...
  ring_place: 8672 port buffers placed in the ring, at most 0.285 um from their ports
  ring_place: south ring 36.4% filled by buffers and tap cells
  floorplan: 8672 edge ports beside their tile pins, 47 of them off the east track to keep off a stack window or another port

The first try placed a port on the track west of its pin where the east one
lay in a stack window, and two ports then met on one track (GRT-0031,
GRT-0080). The floorplan now takes the nearest free track within three. A
first version blocked the band's halo with placement blockages, which the
global placer counted into every fence's fixed area (bank_0 at 219.7%,
GPL-0301), so the band's rows are cut instead.

Over the ring only the M7 straps whose stacks cover no tile pin stay (16 a
tile). The tile's 1,085 outer-edge pins lie about 0.1 um apart, so no strap
of a full-pitch or every-fourth-pair grid is free of them; 11 VDD and 5 VSS
positions are. The stack pads that the trim strands are removed in
``pdn_trim.tcl`` now (81,454), where q5 removed 77,576 after the route.

Ring height
-----------

``make top-ring-trial`` keeps only one tile's ring nets (port to buffer and
buffer to tile pin, 4,336 nets of ``u_tile_1``) and routes them globally and
in detail.

.. list-table::
   :header-rows: 1

   * - ring rows
     - fill
     - violations, pass 0 / 1
     - wire (um): M2, M3, M4, M5, M6
   * - 6 (run r1)
     - 36.4%
     - 25 / 0
     - 346, 3,025, 160, 889, 3
   * - 5 (trial on the q5 netlist)
     - 43.5%
     - 25 / 0
     - 345, 2,625, 177, 680, 2

Five rows route as cleanly as six. Six are kept, the planned height within
the area goal, so that the hold and repair buffers that the tiles' inputs
may need later find room in the ring. The trial routes the ring alone: the
scan_en net along the ring and the repeaters that repair puts there are not
in it.

Ring delay
----------

``make top-ring-delay`` times each edge port to its tile pin (inputs) or its
tile pin to the port (outputs) with placement parasitics, one corner a
session, on run r1's placed block. The tile's edge budgets take the longest
at SS and the shortest at FF::

  ring_delay: slow in max paths 24.4 to 38.2 ps (longest at dpr_depth[1176])
  ring_delay: slow out max paths 30.7 to 39.1 ps (longest at msk_ready[4])
  ring_delay: fast in min paths 10.7 to 17.7 ps (longest at dpr_depth[1176])
  ring_delay: fast out min paths 14.1 to 17.5 ps (longest at msk_ready[4])

Placement and global route
--------------------------

After placement repair the block's worst setup slack is +3.1 ps at SS
with ideal clocks (-77.2 ps before). A global route of the placed block
before the tree ended with no overflow at 29.9% usage (M2 43.8%, M3 28.5%,
M4 47.6%, M5 15.7%, M6 26.2%, M7 8.3%).

.. list-table::
   :header-rows: 1

   * - figure
     - q5
     - r1
   * - die (um)
     - 546.048 x 201.96
     - 546.048 x 204.66
   * - area (um2), goal
     - 110,280, 110,600
     - 111,754, 112,400
   * - synthesized cells
     - 35,406
     - 39,983
   * - ports with a buffer
     - 0
     - 10,079 at the floorplan, 32 spine chain ports after stitching
   * - stranded stack pads removed
     - 77,576, after the route
     - 81,454, in the grid step

Not checked here: the ring's routing in the full block's detailed route,
and the ring's drop, which sign-off's ``ir`` gives on the routed block.
