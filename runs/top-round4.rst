Block, fourth round
===================

This round takes the block with its port ring through the detailed route.
Run s4's global route was routed as it stood, to give the first whole
sign-off run on a routed block with the ring, while run u1 rebuilt the tree
on tile r3's views with the ring sized to the tile's budget.

Run s4, routed
--------------

Run s4's global route (setup -32.9 ps at SS, no overflow) meets the
detailed route's gate as it now stands (setup within 5% of the period at
SS), so it was routed in detail outside the stage stamps, on ten threads.
The route took 32 minutes at 14.5 GB and left 6 violations after its 20
passes, all "Rect Only" on M6 where a clock net with the double rule meets
a pin (``clk`` at the port, ``clknet_0_clk_strip_free`` in the strip).

The routed block, timed one corner a session with its extraction, reads
setup -22.6 ps at SS (7 ``dpw_ready`` inputs of the tiles and 6 spine
endpoints), hold -6.9 ps at FF (21 spine and 13 tile-output endpoints), and
334 slew pins at SS. The worst slew pins are the two rings' first
``scan_en`` repeaters (497 and 442 ps against 320 ps), whose input is the
split net's 46.6 fF of wire, and the crossbar's outputs into the bank
queues (up to 447 ps), which the global route had estimated inside the
limit.

Whole sign-off run on it
------------------------

``signoff run`` on this database (its own configuration copy, the tile's r3
views) ran every check, 55 minutes at ``-j 5``. The netlist checks that
stopped on run q5 now pass, and so do LVS, gate-level simulation, power,
the parasitics check and the RTL match: their open rows are removed. The
checks that fail:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -34.8 ps at SS (22 endpoints), hold -5.9 ps at FF
     - the tree balanced on tile r2's means; spine hold left for the ECO
   * - electrical
     - 334 slew pins at SS, 32 at TT, 14 at FF
     - the ``scan_en`` split net and the crossbar outputs, above
   * - macros
     - 12 differences from the tile LEF that the layout was made with
     - run s4 was placed with tile r2's LEF
   * - ir
     - VSS 14.7% (103 mV at a ring buffer at 0.999, 202.77 um), VDD passes
     - the ring's rails, below
   * - routing
     - 6 "Rect Only" on M6; 8 shorts of VSS on M2 to a tile's obstruction
     - the clock rule at two pins; the ring's rail on the tile edge
   * - drc
     - see below
     -

The VSS drop lies along the ring's rails. The rail on the tile edge (y =
202.77 um in the north ring, 1.89 um in the south) gets no via stack under
a tile, since a stack there would overlap the tile, so it is fed only in
the channels and the strip (103 mV at the west end, 5 mV beside each
channel), and the same rail is the one that touches the tile's M2
obstruction (the 8 shorts). The ring's inner VSS rails are fed only where a
VSS strap's stack window misses every tile pin, at 50.9, 53.5, 56.1 and
95.0 um into each tile; the tile's west half holds 543 of its 1,085 outer
pins, so no VSS window is free there, and those rails read 28 to 39 mV over
the first 50 um. The first cause is fixed in the floorplan by a row halo of
one row height at the tiles' long edges (no ring row on the tile edge); the
second needs VSS feeds in the ring that the present strap choice cannot
give, and stays open.

Run u1: tree, ring and global route
-----------------------------------

Placement is run s4's flow with the ring sized. The placed ring, checked
port by port against the tile's budget (``make top-ring-delay``), read 104
ports over at SS (the worst ``scan_out`` at 46.4 ps against 39.1 ps) and 9
under at FF. The sizing step moves each outside port's buffer along a
ladder from BUFx10 down to BUFx2 in RVT (BUFx4 left out, since on the
``scan_out`` ports it read slower than BUFx2), a step a round with the
parasitics estimated again, and steps back a port that overshoots. It
changed 167 buffers. Every edge port then lies inside the budget at both
corners (SS longest 37.7 ps in, 38.6 ps out; FF shortest 10.8 ps in, 14.1 ps
out). The ``scan_en`` branch to ``u_tile_5`` stays 1.3 ps under its FF
budget (228.2 against 229.5 ps): stepping the branch's repeaters lifted it
but put ``u_tile_7`` 6 ps over its SS budget, since one chain serves four
tiles.

The tree stage read the means from tile r3's database, which the views'
record names::

   tile_source: views and register means from one tile database (28154e8840a2)
   clock_balance: tile registers 363.9 ps (slow) and 216.7 ps (fast) behind the clk pin

Before this, the means file held tile r2's means under a stamp for tile
r3's database. The groups on the tree stage's global route:

.. list-table::
   :header-rows: 1

   * - group
     - SS (ps)
     - from the tiles at SS
     - FF (ps)
     - from the tiles at FF
   * - tiles
     - 748.1
     - 0
     - 463.1
     - 0
   * - column_0
     - 753.3
     - +5.2
     - 456.1
     - -7.0
   * - column_1
     - 749.4
     - +1.4
     - 453.1
     - -10.0
   * - column_2
     - 740.8
     - -7.3
     - 445.3
     - -17.8
   * - column_3
     - 755.7
     - +7.7
     - 456.7
     - -6.4
   * - strip
     - 742.8
     - -5.2
     - 450.2
     - -12.9

The repair after the tree read setup +0.1 ps at SS and hold +5.0 ps at FF
(flow sessions, estimated). The global route added a feed buffer for each
``scan_en`` ring branch halfway along the band and a stronger port buffer
(190 ps at the rings' first repeaters on run s4's global route, against
497 ps routed without them), and its repair aimed 30% under the slew limit.
Its gate, one corner a session::

   top-grt-gate: overflow 0, setup 0.2 ps at SS, hold 1.8 ps at FF, 20 slew and 0 capacitance pins left for the ECO

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS
     - hold at FF
     - slew pins
   * - run s4 (tile r2 means)
     - -32.9 ps
     - +5.1 ps
     - 12
   * - run u1 (tile r3 means, ring sized)
     - +0.2 ps
     - +1.8 ps
     - 20

Two flow faults showed on the way. The feeds, first inserted between the
global route and its repair with an incremental route of their own,
stopped ``repair_design`` with EST-0104; they now go in ahead of the global
route. The route stage's gate and route ran inside one quoted shell
command, in which the quoted cell list of the ORFS call split into make
targets, and ORFS rebuilt synthesis; they are now recipe lines of their
own.
