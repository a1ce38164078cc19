Block, third round
==================

This round routes the block with its port ring. It starts from what a
whole sign-off run showed on the last routed block (run q5, without the
ring) and from the global route of run r3, which overflowed over two tiles.

Whole sign-off run on run q5
----------------------------

``signoff run`` on run q5's final database (the tile r2 views, its
synthesized netlist replaced by the present one) gave the first look at the
netlist and layout checks of a block this size. Each netlist check stopped
at the same place::

   ERROR: Cannot add cell `\clk_column_0' because a signal with the same
   name was already created

A tree buffer shared its name with a net, as in the parasitics read of
that run (STA-1652), so structure, crossings, RTL match, equivalence,
gatesim, power and IR did not run. The tree scripts now name buffers apart
from their nets (design review, change C23).

.. list-table::
   :header-rows: 1

   * - check
     - time
     - what it showed
   * - drc (231 of 1,155 windows)
     - 24 min
     - M5.AUX.3 "M5 may not bend" 29,562; V6.S.1-2-3 7,396; M9.W.5 15;
       ``vrs_tile`` not drawn as in its library
   * - lvs
     - 3 min
     - stopped: ``vrs_tile`` not drawn as in its library
   * - routing
     - 14 min
     - passed but for the pending row
   * - bench, coverage, mutants
     - under 5 min
     - passed
   * - netlist checks
     - under 3 min
     - stopped on the name clash above
   * - timing (slack, clocks, exceptions, constrained, sdc)
     - 67 min
     - setup -166.5 ps at SS, hold -33.0 ps at FF, port-register skew
       75.9 ps (the figures of the earlier ``--only`` runs)

The whole run took 67 minutes at the command's own thread counts, most of
it in the timing checks, which read every mode and corner.

The three rule classes and the tile's drawing had these causes:

* The flow merges the tile's GDS into the block's by cell name, and pdngen
  names its vias by cut array alone. The tile and the block both hold
  ``VIA_VIA45_1_2_58_58``, with M5 pads 120 nm and 82 nm wide, so the merge
  put the tile's pad into every block stack (a cross with the stack's
  other M5 pad, hence "may not bend") and the block's pad into the tile.
  The block now merges a copy of the tile's GDS whose via cells carry the
  prefix ``vrs_tile_`` (``make top-tile-gds``, ``flow/vrs_top/tile_gds.py``),
  and sign-off reads the tile from that copy.
* The stacks from the rails to M7 put their V6 pairs 34 nm apart against
  the deck's 45 nm. Their connection now has a cut pitch of 78 nm.
* Each M9 strap was 20 um wide, the bump's pad, against a maximum of 2 um.
  Each is now seven fingers of 2 um, 1 um apart, across the pad, and the
  supply points of sign-off lie on the fingers (``make feed-top``).

The ``scan_en`` nets across the tiles
-------------------------------------

Run r3's global route overflowed in 264 GCells on M3 in one column over
``u_tile_0`` and one over ``u_tile_4`` (x = 101.5 um), on two nets that a
repair after the tree had built from west-end spine flops to the tiles'
``scan_en`` pins. The router's congestion report gives each of those
GCells a capacity of 0 across all layers::

   violation type: Vertical congestion
     srcs: net:net14974
     comment: capacity:0 usage:1 overflow:1
     bbox = (101.4600, 10.8300) - (102.0300, 11.4000) on Layer -

The router's own heat map of the same database (``gui::dump_heatmap`` on
its routing-congestion data) shows why no column is better. Over a tile M7
reads 100% used before any net crosses it, against 22% in the band, where
only every fourth pair of straps stays; the full-pitch M7 straps over the
tiles leave the router no track. M3 and M5 lie under the tile abstract's
obstruction, which starts 0.085 um from the tile's west edge. No vertical
path crosses a tile, so the router put the net in an arbitrary column: a
second route of the same database with five iterations took x = 16.5 um.

``scan_en`` is now split at its port buffer (``flow/vrs_top/ring.tcl``).
The split net feeds the band branch's root beside the port and one repeater
in each ring at the foot of the channel between the row's first two tiles,
where the router has vertical tracks, and each ring branch runs on with a
repeater beside the third and fourth tiles' pins. These eight BUFx4 cells
are placed and fixed with the floorplan and their nets are kept from
repair. ``flow/vrs_top/ring_band.tcl`` fails on any net other than the
split with pins both in a ring under a tile and in the band or the strip;
it runs after the placement's repair, after the tree's repair and after the
global route. A planted net from the band root to a ring buffer makes it
fail (``make check-ring-band-bad``)::

   ring_band: 1 nets join a port ring to the band: planted_crossing

On the placed block of run s2 (the split, tile r2 views) the check passed
over 65,498 nets, and a global route ended with no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
   * - r3, after the tree
     - 264 GCells (M3)
   * - s2, placed, with the split
     - 0

The branch's delay from the block's port to each tile pin, measured on run
s2's placement (``make top-ring-delay``), is 380.5 to 618.6 ps at SS (the
longest to ``u_tile_3``) and 229.5 to 365.5 ps at FF. The tile's shift
budget on ``scan_en`` takes the maximum at SS and the minimum at FF.

Supplies of the fixed cells
---------------------------

``global_connect`` skips do-not-touch instances with a warning
(ODB-0383), and every port buffer in the ring is do-not-touch since run
r3. Run s2's placed database had 17,360 unconnected supply pins on those
8,680 cells. ``pdn.tcl`` now lifts the mark around its global connection
and stops the stage on any unconnected supply pin (``supply_check.tcl``).

Tree and global route of run s4
-------------------------------

Run s4 is the block with the split, the grid changes above and the tile
r2 views. Its placement ends at -4.2 ps of setup at SS (ideal clocks). The
tree stage's first hold repair stopped::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_en'.

Before that, the balance padded each gate with steps of 24.1 to 24.8 ps at
SS and 14.1 to 14.4 ps at FF a buffer, and brought the groups (estimated
wires) to 724 to 757 ps at SS and 438 to 461 ps at FF::

   clock_balance: gate:strip:gen_bank\[2\].u_bank_counter/u_count_gate/u_icg at slow -27.7 fast -18.8 ps, 2 pads in all, one pad slow 24.6 fast 14.3 ps

The port drives only its fixed buffer, so the repair could not buffer it
for the band branch's sinks. The port's net is now kept from repair, and
the stage's repair ran again from the balanced tree that it keeps
(``make cts-resume-top``): setup -2.2 ps at SS and hold +5.6 ps at FF in
the flow's two-corner sessions, 82 hold buffers, no instance named as a
net, and the ring-band check clean over 66,996 nets.

The first global route of the route stage did not converge. The tree keeps
every clock net above the leaves on M6 and M7 with a double-width rule,
and that includes the builder's upper levels under each gate, so in the
middle of the band::

   comment: capacity:13 usage:200 overflow:187
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...

The route stage now gives clock nets the platform's layers (M4 to M7),
and the route ended with no overflow without ``-allow_congestion``. Its
repair on the global route's parasitics fixed 171 slew violations with 274
buffers, but the ring-band check then stopped the stage: 65 ``bank_count``
nets had a buffer in the ring under a tile, where the legalizer had taken
buffers placed over the tile. Hard blockages over the ring under each tile
now keep that stage's new cells out, and are taken off after its check.

The flow's own repair legalized the new buffers where repair had put them,
and hard blockages over the ring made the legalizer fail, both on the
buffers still over the tiles (DPL-0036) and on the ring's own fixed cells,
which stood in blocked rows (DPL-0033). The route stage now repairs in its
own hook (``grt_check.tcl``): repair, then repeaters moved off the tiles
(the placement stage's own step, now ``tile_repeaters.tcl``) and repair's
cells out of the ring under the tiles, then legalization and an
incremental route, for slew and capacitance and again for setup and hold.
That left 28 ``bank_count`` nets of banks 6 and 7 crossing: beside the full
bank quarters of the strip the legalizer took their buffers to the nearest
free sites, in the ring under ``u_tile_3`` and ``u_tile_7``. The stage now
fences the ring under the tiles with an exclusive region that holds the
cells already there.

.. list-table::
   :header-rows: 1

   * - global route of run s4
     - overflow
     - repair
     - ring-band check
   * - clock range M6-M7 (tree stage's)
     - did not converge (GRT-0273 net by net)
     - -
     - -
   * - platform clock range, flow's repair
     - 0
     - 171 slew nets, setup -47.6 ps
     - 65 nets
   * - the same, ring blocked
     - 0
     - DPL-0036, DPL-0033
     - -
   * - own repair hook, ring cleared before each legalization
     - 0
     - setup -55.6 ps, hold +5.0 ps (flow's sessions)
     - 28 nets

With the ring fenced and a legalization search of 60 by 120 um, the
stage ended: no overflow, and no net but the split joining a ring to the
band::

   ring_band: 67320 nets checked, none but scan_en_split joins a ring to the band

Its repair could not close setup. In the flow's two-corner session it
read -433.6 ps before repair and -198.8 ps after it, on the bank counters'
``bank_count`` nets into the west end's snapshot registers
(``u_config_clk/snapshot_count``), with hold at +5.0 ps. Those nets run
from the bank quarters of the strip, some near the long die edges, to the
west end, about 500 um. The flow's own repair, which left their buffers in
the ring, read -70.2 ps before repair and -47.6 ps after it, so the moves most
likely lengthened those nets; this was not traced path by path. ``make top-grt-gate`` timed the repaired global route one corner a
session and stopped the detailed route::

   top-grt-gate: setup -198.8 ps at SS, hold 5.0 ps at FF, 173 slew and 0 capacitance pins
   top-grt-gate: global route not ready for the detailed route

.. list-table::
   :header-rows: 1

   * - class (one corner a session)
     - SS setup
     - FF hold
   * - spine
     - 3 endpoints, worst -198.8 ps (``snapshot_count[22]``, ``[19]``, ``[11]``)
     - none failing, +5.0 ps
   * - into the tiles
     - 11 endpoints, worst -33.0 ps
     - none failing
   * - slew pins
     - 94
     - 79

The same three snapshot paths fail at FF too (-39.5 ps), so they are long
wires, not a corner effect. Read whole, ``snapshot_count[22]``'s path is
the counter flop, an INVx8 and one BUFx24 of 585.7 ps with a 783 ps slew
at the far end::

   1   76.1   81.0  585.7 1590.5 v wire15704/Y (BUFx24_ASAP7_75t_L)
             783.1  259.8 1850.3 v u_config_clk/snapshot_count[22]$_DFF_P_/D

The paths into the tiles and the 94 slew pins were not traced on that
route.

The bank counters' nets had been routed along the ring under the tiles,
the only free horizontal tracks beside the band, from the strip's lower
and upper quarters. The route stage now derates M2, M4 and M6 over the
ring under each tile to a tenth of their tracks (enough for the
``scan_en`` ring branches), and keeps the vertical layers whole for the
port wires. The next global route and repair read:

.. list-table::
   :header-rows: 1

   * - run s4, flow's two-corner session
     - ring's horizontal layers whole
     - derated to a tenth
   * - overflow
     - 0
     - 0
   * - slew nets repaired
     - 162
     - 133
   * - setup at SS before and after repair
     - -433.6 / -198.8 ps (``snapshot_count``)
     - -65.2 / -32.9 ps (``u_tile_2/dpw_ready``)
   * - hold at FF after repair
     - +5.0 ps
     - +5.1 ps
   * - nets joining a ring to the band
     - 0
     - 0

Timed one corner a session, the gate still stops the detailed route::

   top-grt-gate: setup -32.9 ps at SS, hold 5.1 ps at FF, 12 slew and 0 capacitance pins

.. list-table::
   :header-rows: 1

   * - class (one corner a session)
     - SS setup
     - FF hold
   * - into the tiles
     - 11 endpoints, worst -32.9 ps
     - none failing
   * - spine
     - 34 endpoints, worst -5.9 ps
     - none failing, +5.1 ps
   * - slew pins
     - 10
     - 2

The paths left into the tiles are the ``dpw_ready`` inputs: the ring's delay on
them is 44.5 ps at SS against the 38.2 ps in the tile's budget, and the
tree was balanced on tile r2's register mean, 11.6 ps later than tile r3's.

The tile's views changed to run tile r3 while this went on, so the last
of these global routes and the repair read tile r3's views, while the tree
had been balanced on tile r2's register means (375.5 ps at SS, 220.7 ps at
FF, against 363.9 and 216.7 ps for tile r3).

Not run this round
------------------

The detailed route, extraction, clock ECO, timing ECO, the block's whole
sign-off run, flat timing and skew, idle power, the 1.25x IR check, scan
shift through the block's chains and the views, because the global route
did not pass its gate. The tree was not rebuilt on tile r3's views and
means. The block's stage stamps in the build cache were rewritten without
rerunning their stages after two refactors (``fences.tcl``,
``ring_band.tcl``) and the tree's resumed repair, so only ``make signoff``
from an empty build folder reproduces these runs.
