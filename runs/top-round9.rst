Block on the current RTL, round 9
=================================

This round takes the flat hold misses at the tiles' inputs (design review,
C36) into the tile and the block's tree, and mends the global route
stage, which stopped run top w2 (C42). The tile's side is in record "Tile
with the block's clock edge and insertion margin, round 5".

Global route of run top w2
--------------------------

Run top w2's second global route (record "Block on the current RTL,
round 8") ended after 52 minutes::

  [INFO RSZ-0032] Inserted 5 hold buffers.
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Error: global_route.tcl, 121 GRT-0116

The stage's full route had reached no overflow after 28 of its 30 extra
iterations. The incremental route after the timing repair (71 buffers,
307 resized cells, 7 clones) then left overflow of 1 or 2 in four GCells,
three of them in the strip's crossbar columns beside the strip clock's
padding nets, and the router stops on any overflow that an incremental
route leaves. The incremental routes now allow overflow, the hook reads
the router's congestion reports for it, and a full route follows the
timing repair and each slew pass whenever any is left; that route still
stops the stage if it cannot clear it. The gate before the detailed route
also fails on a GRT-0115 warning after the last congestion table, and
``make top-grt-gate-cases`` shows it failing on a planted log.

The first try of the fix stopped at the same place on ``can't read
"congested_after"``: the stage sources its hook inside a procedure, so the
hook's bookkeeping must be global. A test in a procedure with the router's
calls stubbed now runs the overflow path and the full route. In the
third try (commit f4704bd's hook on run top w2's tree) the incremental
route after the slew repair already left overflow in the same four
GCells, and the timing repair then started from setup -187.9 ps at SS
(-72.6 ps in the second try). That try was stopped during its timing
repair to free the machine for the tile's runs, because run top x1 below
exercised the same path.

Clock edge at the tiles
-----------------------

One BUFx4 at each column's tap drove both of its tiles' ``clk`` pins,
about 35 um west and 25 um north and south of it, and run top w1's global
route gave those pins 149 ps of transition at FF. The tile's views are now
written at a 25 ps edge (``clk_transition`` in its SDC), so the tree stage
puts a BUFx16f of its own beside each tile's pin, 1.08 um into the band,
below the column's buffer, which the padding still delays for both tiles.
``make top-corner-timing`` reports the worst edge at the eight pins
against the tile's figure, and the gate fails on any pin over it.

A trial of the tree stage on run top w2's placement with tile r6's views
(a checkout of its own, stopped during the tree's repair) gave on the
balanced tree with placement parasitics::

  corner_timing: slow tile clk pins over the 25.0 ps edge: 0 of 8, worst 16.8 ps at u_tile_1/clk
  corner_timing: fast tile clk pins over the 25.0 ps edge: 0 of 8, worst 9.7 ps at u_tile_1/clk

A BUFx12 beside the pin gave 20.5 ps at SS, with 90 ps on its input from
the column's BUFx4, so the stronger cell was taken. The balance padded the
spine as before (9 or 10 BUFx12 per column), and the columns' tiles lay
790.9 to 806.9 ps at SS and 496.6 to 507.3 ps at FF on the tree's global
route, against 789.5 to 822.6 ps and 510.1 to 520.3 ps in run top w2.

Run top x1
----------

Run top x1 builds the block from synthesis on run tile r7's views with
the new tree. Its tree stage, on its own global route::

  clock_balance: 337 clock nets above the leaves, wire by layer (um): M2 573.5, M4 5862.4, M5 2547.3, M6 0.5
  post_cts: slow setup -13.5 ps, tns -821.5 ps, hold 14.3 ps, hold tns 0.0 ps
  post_cts: fast setup 184.0 ps, tns 0.0 ps, hold 4.5 ps, hold tns 0.0 ps

The columns' tiles lie 791.3 to 809.2 ps at SS (17.9 ps apart) and 498.3
to 509.4 ps at FF (11.1 ps apart), still over the plan's 10 ps at SS,
because one pad on a tap moves it by about 22 ps there. Its global route
exercised the mended stage::

  grt_check: overflow left after repair_design's incremental route (congestion.rpt)
  grt_check: overflow left after repair_timing's incremental route (congestion.rpt)
  grt_check: full global route after overflow left by repair_design repair_timing
  grt_check: full global route ended with no overflow
  grt_check: before slew repair 1, 94 slew and 0 capacitance pins over the limit
  grt_check: overflow left after repair_design_1's incremental route (congestion_full.rpt)
  grt_check: full global route after overflow left by repair_design_1

The full route clears what the incremental routes leave, but it moves
every net, and 94 pins were over their slew limit after it. An
incremental route that allows overflow seems to leave it where the same
route without that option cleared it (run top w2's second try cleared the
slew repair's incremental route and stopped only after the timing repair),
so each slew pass now costs a full route of about 20 minutes. The stage
took 6,470 s in the hook, with four full routes, and the gate then read::

  corner_timing: slow setup spine       1019 failing, worst -279.0 ps, total -19898.6 ps
  corner_timing: slow tile clk pins over the 25.0 ps edge: 0 of 8, worst 18.2 ps at u_tile_4/clk
  corner_timing: fast hold spine          4 failing, worst -1.2 ps, total -2.9 ps
  corner_timing: fast tile clk pins over the 25.0 ps edge: 0 of 8, worst 11.2 ps at u_tile_4/clk
  top-grt-gate: overflow 0, setup -279.0 ps at SS, hold -1.2 ps at FF, 14 slew and 0 capacitance pins left for the ECO
  top-grt-gate: global route not ready for the detailed route

The new tree keeps every tile pin inside the 25 ps edge, and no path into
or out of the tiles misses hold at FF (run top w1's gate: -7.7 ps into
column 0's tiles). But the full routes came after the timing repair and
moved every wire, so setup fell to -279.0 ps at a bank counter's snapshot
register in the west end and -122.6 ps at bank 0's queue. The fallback as
built is therefore wrong: a full route must come before the timing
repair, not after it. The overflow itself stands in the same four GCells
in runs top w2 and x1, three in the strip's crossbar columns, whose
sources include the strip clock's padding nets (``clk_strip_pad_net_2`` to
``_6``). The tree stage puts every pad of a net at its driver's place, so
a tap's pads stack up in one spot of the strip and the legalizer spreads
them into the crossbar's busiest columns. Run top x1 was stopped at the
gate. Run tile r7
did not sign off (its clock had no driving cell), so run top x1 serves
only to judge the tree and the global route stage and is not routed.
