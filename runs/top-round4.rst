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
views, ``-j 5``) shared the machine with run u1's tree, route and ECO. Its
timing audits (``clocks`` and the exception checks) had not finished after
2 h 50 min and were stopped, so the run has no verdict; every other check
reported. The netlist checks that stopped on run q5 now pass, and so do
LVS, gate-level simulation, power, the parasitics check and the RTL match:
their open rows are removed. The checks that fail:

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
   * - drc (231 of 1,155 windows)
     - M6.W.3 7, M6.AUX.3 2
     - double-width wrong-way M6 jogs of the clock rule in the strip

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
one row height at the tiles' long edges (no ring row on the tile edge). On
the placed block the early IR estimate (activity 0.5, so about three times
sign-off's virus figures) read VSS 329.5 mV at that rail before the halo
and 118.1 mV after it, the worst then at the south ring's west end (1.1,
0.81 um), the second cause. That one needs VSS feeds in the ring that the
present strap choice cannot give: either ring-only VSS pieces on M7 at the
few free windows, joined to a VSS M8 strap, which the south ring lacks, or
the tile's outer pins spread to leave windows. It stays open, and the halo
is not yet in a routed run.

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

Run u1: detailed route
----------------------

The detailed route took 50 minutes on twelve threads (the machine shared
with two sign-off runs and run s4's ECO), 13.9 GB, and left 3 violations,
"Rect Only" on M6 at the ``clk`` port. Timed one corner a session with its
extraction:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - slew pins SS / FF
   * - s4 routed
     - -22.6 ps (13 endpoints)
     - -6.9 ps (34 endpoints)
     - 334 / 14
   * - u1 routed
     - -5.1 ps (11 endpoints)
     - -1.3 ps (1 endpoint)
     - 19 / 4

The ring check on the routed ring (the renamed copy's database and
extraction, one corner a session) keeps every edge port inside the tile's
budget at SS (longest 37.6 ps in, 38.6 ps out). At FF 20 ports read 0.1 ps
under it (10.6 against 10.7 ps, 14.0 against 14.1 ps), so the sizing
step's FF margin of 0.1 ps was just too small. The ``scan_en`` branch, now
with its feeds, reads 418.3 ps at SS and 101.2 ps at FF against the
tile's 618.6 and 229.5 ps: well inside the setup budget and 128 ps under
the hold budget. The tile's next run is to take the routed branch as its
``scan_en`` budget; the block's own shift timing (below) shows no miss at
the tiles' ``scan_en`` pins. The check first crashed OpenSTA on the routed
database (arrivals read before the graph was built) and now times the
block once before reading them.

Each ``scan_en`` feed shared its name with its output net, which the
parasitics reader of the timing ECO refused (121 warnings, pins such as
``scan_en_south_feed:12`` not found): the check that the tree stage makes
was not made after the global route. The feeds' nets are now named
``scan_en_SIDE_branch`` and the global route's hook fails on any such
clash. For this round the two nets were renamed on a copy of run u1's final
database and extracted again. That copy's wires were rewritten by the
extraction, which had run before it was written (8.0 million wire entries
down to 3.5 million): its sign-off routing check read 56,034 violations
(Min_Area, Corner_Spacing) that the routed block does not have. The ECO now
writes its database before it extracts, and its full route takes every wire
off and routes again, so the copy's wires do not reach the ECO's result.

Sign-off run on the rewritten copy
----------------------------------

On that copy, before the ECO, sign-off passes structure, equivalence, the
RTL match, crossings, grid, parasitics, LVS, power, gate-level simulation,
bench, coverage and corners. The tile LEF matches the layout (the
``macros`` row goes). Figures that stand for run u1:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -5.1 ps at SS (4 endpoints, launch words into bank 7's queue),
       hold -10.0 ps at FF in both modes (32 endpoints, ``bank_ready`` into
       the bank queues' read slots)
   * - electrical
     - 19 slew pins at SS, 10 at TT, 4 at FF (worst 530.8 ps at
       ``wire16360/A``, a long-wire buffer of the global route's repair)
   * - ir
     - VSS 14.35% (100 mV at the same ring buffer as run s4), VDD passes

Its routing and DRC figures belong to the rewritten copy and are not
recorded; its DRC was stopped.

The project's own checks on run u1's netlist and on its sign-off outputs
(with tile r3's):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - tile 3.01%, top 0.00%, block 2.48% (limit 25%)
   * - flops behind gates
     - tile 99.73%, top 95.70%, block 99.18% (limit 90%)
   * - IR at 1.25 times virus power
     - every tile instance 0.13 to 0.17% (VDD) and 0.14 to 0.16% (VSS), the
       top's drop at the tile read at its instance node; spine VDD 1.32%,
       spine VSS 17.93% at the ring buffer above (limit 3%)
   * - scan shift
     - all 80 chains shift correctly through the final netlists (the top's
       from the whole run below, the tile's from tile r3)
   * - idle against full-load power
     - block 5.803 mW idle against 103.100 mW (5.6%, limit 15%), every
       tile 5.5%, from gate-level activity of both runs on the final
       netlists at TT; the clock trees' share was not split out

Run u1: timing ECO
------------------

The ECO ran one round on the renamed copy, in mode ``func`` only. Its
own shift session at FF read 1,197 hold misses into the tiles' ports that
sign-off's shift timing does not show, and repairing them put hold buffers
on 1,663 ring nets, which the legalizer, fenced out of the ring, took into
the band::

   Error: eco.tcl, 92 ring_band: 1663 nets join a port ring to the band: net34 net45 ...

Two earlier tries stopped on the ring-band check too: the legalizer took a
bank-7 arbiter buffer from the strip's full corner into the ring under
``u_tile_7``. The ECO now fences the ring while it legalizes, as the route
stage does. Run s4's ECO trial found the other two faults named above
(the extraction read back from a DEF-read block, RSZ-3009 on a port net).

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - slew pins SS
   * - before (u1 routed)
     - -5.1 ps
     - -1.3 ps
     - 19
   * - repaired, estimated
     - -4.3 ps
     - +5.0 ps
     - 3
   * - after the full route and extraction
     - -120.5 ps
     - -3.2 ps
     - 104

The full route (35 minutes, 29 of them in the detailed route) ended with
no violation, the "Rect Only" markers gone with the clock rule at M6's own
width. Its timing is worse than the route it replaced. The worst path is a
bank counter's snapshot into ``u_config_clk`` (377.9 ps of wire, launch
clock 870.4 ps, capture 749.5 ps), then a bank queue's credit into its
arbiter (-65.7 ps); the tiles' port registers capture 7.5 ps earlier than
before (376.3 against 368.8 ps at the ``dpw_ready`` pins). The full route
took every wire off, so the global route's repair that the route stage
makes after its own global route was missing, and the clock nets were
routed at M6's single width on a tree balanced for double width. The rule
now keeps M6's width from the tree stage on, and the ECO no longer changes
it; the full route is to repair on its own global route as the route
stage does. Neither is in a run yet, and the ECO's database is not the
round's result.

Whole sign-off run on run u1
----------------------------

The round's result is run u1's routed database before its ECO. A copy of
it with the two feed nets renamed and nothing else changed (its 8.0
million wire entries kept) had the whole run, on twelve jobs. It has no
verdict yet, since its timing audits had not finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, structure, equivalence, RTL match,
       crossings, grid, macros, bench, coverage, parasitics, corners,
       gate-level simulation, power, LVS, mutants
     - pass
   * - slack
     - setup -5.1 ps at SS (4 endpoints, launch words into bank 7's
       queue), hold -10.0 ps at FF in both modes (32 endpoints,
       ``bank_ready`` into the bank queues' read slots)
   * - electrical
     - 19 slew pins at SS, 10 at TT, 4 at FF (worst 530.8 ps at
       ``wire16360/A``)
   * - ir
     - VDD passes (7.39 mV, 1.06%); VSS 14.35% (100.42 mV at the north
       ring's tile-edge rail)
   * - routing
     - 3 "Rect Only" on M6 at the ``clk`` port; 8 shorts of the ring's
       VSS rail on the tile edge to the tiles' M2 obstruction
   * - drc
     - 231 of 1,155 windows: M6.W.3 9, all on the double-width clock rule's
       M6 jogs in the strip; no other judged rule
   * - clocks and the timing audits
     - not finished: the audits, which list the paths of every endpoint,
       were still running after 71 minutes when this round landed

The clock ECO's check (``make clock-check-top``, check mode, on the
renamed copy's extraction at SS and FF) reads a flat spread of 95.4 ps at
SS and 80.8 ps at FF over every ``clk`` register, inside the 100 ps, but
not its shares: the tiles' means lie 19.4 and 24.9 ps apart (limit 10 ps)
and spine registers up to +64.8 and +49.4 ps from the tiles' mean (limit
20 ps). The clock ECO's edit was not run in this round.

The IR maps of this run were drawn to ``doc/images/vrs_top_ir_VDD.png`` and
``vrs_top_ir_VSS.png`` (by ``scripts/ir_map.py``, full red at the top's
1.9% share); run u2's have since replaced them (record "Block, sixth
round").
