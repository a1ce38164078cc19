Runs
====

One row for each run that reached a stage and was read. Slack is at the SS
corner in mode ``func`` with 5% derates and 28 ps setup uncertainty, with
ideal clocks before the clock tree and propagated clocks and extracted
parasitics after it. Hold is at the FF corner.
Area is the cell area of the stage's netlist. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 9 10 8 9 6 10 12

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile 1
     - tile
     - placement
     - -163
     - -42,856
     - -
     - -
     - -
     - -
     - tile placement timing
   * - tile 2
     - tile
     - placement
     - -89.6
     - -19,350
     - -
     - -
     - -
     - 4,354 (synthesis)
     - tile placement timing
   * - tile 3
     - tile
     - placement
     - -51.1
     - -6,455
     - -
     - -
     - -
     - -
     - tile placement timing
   * - tile 4
     - tile
     - placement
     - -2.3
     - -17.0
     - -
     - -
     - -
     - -
     - tile placement timing
   * - sizing
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,099 at depth 5
     - tile sizing by output-queue depth
   * - tile 5
     - tile
     - placement
     - -2.9
     - -5.2
     - +0.8
     - -
     - -
     - 4,840
     - tile placement timing
   * - tile 6
     - tile
     - sign-off (routed)
     - -6.4
     - -20.6 (output setup)
     - -1.5
     - 0
     - 0
     - 5,955
     - tile full pass
   * - tile 6 ECO
     - tile
     - sign-off (routed, ECO), SIGNOFF PASS
     - +8.2
     - 0.0
     - +3.0
     - 0
     - 0
     - 5,955
     - tile ECO
   * - top 1
     - top
     - placement (legal)
     - -98.4
     - -2,423
     - +7.8
     - not finished
     - -
     - -
     - top placement
   * - top 2
     - top
     - placement (DPL failed)
     - -240.8
     - -49,849
     - -
     - not finished
     - -
     - -
     - top placement
   * - top d
     - top
     - placement
     - -59.3
     - -206
     - -
     - 249,374
     - -
     - -
     - top placement
   * - top e
     - top
     - placement
     - -76.2
     - -2,606
     - -
     - 92,778
     - -
     - -
     - top placement
   * - top f
     - top
     - placement, setup repair
     - 0.0
     - 0.0
     - +9.2
     - 92,838
     - -
     - -
     - top placement
   * - top m
     - top
     - placement, crossbar columns
     - +97.3
     - 0.0
     - +6.4
     - 41,029 after 15 iterations
     - -
     - 6,903 (synthesis)
     - top placement
   * - top n
     - top
     - placement, speed-mapped crossbar
     - +20.4
     - 0.0
     - +6.5
     - 5,134 after 12 iterations
     - -
     - 5,580 (synthesis)
     - top placement
   * - top p1
     - top
     - placement, routed tile's views
     - -57.2
     - -343
     - -
     - 0
     - -
     - -
     - top full pass
   * - top p2
     - top
     - placement, chain ports moved
     - +38.5
     - 0.0
     - -
     - 0
     - -
     - -
     - top full pass
   * - top p3
     - top
     - clock tree (estimated parasitics)
     - -223.9
     - -224.0
     - -130.1
     - 0
     - -
     - -
     - top full pass
   * - top p4
     - top
     - detailed route, stopped after its third pass
     - -
     - -
     - -
     - 0
     - 17,392 (router)
     - -
     - top full pass
   * - top q1
     - top
     - clock tree drawn by script, failed in legalization after hold repair
     - -219.1 (before repair)
     - -2,673
     - -125.9 (before repair)
     - -
     - -
     - -
     - top closure
   * - top q3
     - top
     - clock tree, chains by clock gate (estimated parasitics)
     - -70.9
     - -1,818
     - -12.6
     - -
     - -
     - -
     - top closure
   * - top q4
     - top
     - clock tree with equal branches (estimated parasitics)
     - -248.3
     - -15,460
     - -19.3
     - -
     - -
     - -
     - top closure
   * - top q5
     - top
     - clock tree, hold into the tiles left to one-corner sessions
     - -3.7
     - -11.3
     - +3.3 (-7.0 one corner)
     - 0 (probe)
     - -
     - -
     - top closure
   * - tile h1
     - tile
     - clock tree and repair repeated from the full pass's placement
     - -2.6
     - -5.0
     - +7.9
     - -
     - -
     - 5,969
     - tile hold
   * - tile h3
     - tile
     - clock tree and repair, chains stitched by clock gate
     - -0.3
     - -0.4
     - -7.1
     - -
     - -
     - 5,422
     - tile hold
   * - top q5 routed
     - top
     - detailed route, final database and GDS (one corner a session, extracted)
     - -166.5
     - -24,455 (spine)
     - -36.0
     - 0
     - 0 (router)
     - 106,552 (with fill and tiles)
     - top closure
   * - tile r2
     - tile
     - routed, final database (flow's extraction), rebuilt for the port ring
     - -12.7
     - -112.1
     - +10.7
     - 0
     - 0
     - 5,614
     - tile rebuild for the port ring
   * - tile r2 ECO
     - tile
     - sign-off (routed, ECO), SIGNOFF PASS
     - +12.2
     - 0.0
     - +11.5
     - 0
     - 0
     - 5,614
     - tile rebuild for the port ring
   * - top r1
     - top
     - placement, with the port ring (ring trial: 0 violations after 2 passes)
     - +3.1
     - 0.0
     - -
     - 0 (before the tree)
     - -
     - 111,754 (die)
     - port ring
   * - top t1
     - top
     - clock tree (trial, old tile views), stopped in legalization (DPL-0033)
     - -18.6
     - -
     - -
     - -
     - -
     - -
     - block, second round
   * - top r3
     - top
     - clock tree and repair (flow, estimated); global route with overflow
     - -2.6
     - -72.8
     - +4.6
     - 264 (two scan_en nets)
     - -
     - 111,754 (die)
     - block, second round
   * - top q5, whole sign-off
     - top
     - sign-off on the final database of run q5 (no ring)
     - -166.5
     - -
     - -33.0
     - -
     - 3 rule classes (M5.AUX.3, V6.S.1-2-3, M9.W.5)
     - -
     - block, third round
   * - top s2
     - top
     - placement with the scan_en split; global route of the placed block
     - +5.4
     - 0.0
     - -
     - 0
     - -
     - 111,754 (die)
     - block, third round
   * - top s4
     - top
     - clock tree and repair (flow, estimated)
     - -2.2
     - -4.5
     - +5.6
     - -
     - -
     - 111,754 (die)
     - block, third round
   * - top s4 global route
     - top
     - global route and its repair; one corner a session on its parasitics; detailed route stopped by the gate
     - -198.8
     - -
     - +5.0
     - 0
     - -
     - 111,754 (die)
     - block, third round
   * - top s4 global route, ring derated
     - top
     - global route with the ring's horizontal layers derated, and its repair; one corner a session; detailed route stopped by the gate
     - -32.9
     - -267.3
     - +5.1
     - 0
     - -
     - 111,754 (die)
     - block, third round
   * - top s4 routed
     - top
     - detailed route of run s4's global route and extraction, outside the stage stamps; one corner a session
     - -22.6
     - -160
     - -6.9
     - 0
     - 6 (router)
     - 111,754 (die)
     - block, fourth round
   * - top s4 whole run
     - top
     - whole sign-off run on run s4 routed, SIGNOFF FAIL
     - -34.8
     - -292.3
     - -5.9
     - 0
     - 9 (231 windows)
     - 111,754 (die)
     - block, fourth round
   * - top u1 global route
     - top
     - ring sized at placement, tree on tile r3's means, global route with the scan_en feeds and its repair; one corner a session
     - +0.2
     - 0.0
     - +1.8
     - 0
     - -
     - 111,754 (die)
     - block, fourth round
   * - top u1 routed
     - top
     - detailed route and extraction; one corner a session
     - -5.1
     - -30.7
     - -1.3
     - 0
     - 3 (router)
     - 111,754 (die)
     - block, fourth round
   * - top u1 ECO
     - top
     - one ECO round in mode func, repaired block routed in full and extracted; one corner a session; not taken
     - -120.5
     - -376
     - -3.2
     - 0
     - 0 (router)
     - 111,754 (die)
     - block, fourth round
   * - top u1 whole run
     - top
     - whole sign-off run on run u1 routed, feed nets renamed; no SIGNOFF PASS
     - -5.1
     - -12.7
     - -10.0
     - 0
     - 9 (231 windows)
     - 111,754 (die)
     - block, fourth round
   * - top halo try, ring supply
     - top
     - placement (run u1's flow with the row halo, ring supply added to the placed database); early IR VSS 25.6 mV at virus power
     - -
     - -
     - -
     - -
     - -
     - 111,754 (die)
     - block, fifth round
   * - tile r3
     - tile
     - whole sign-off run, SIGNOFF PASS
     - +15.0
     - 0.0
     - +5.9
     - 0
     - 0
     - 5,451
     - tile clock tree, round 3
   * - top u2 placed
     - top
     - placement with the ring's windows turned over to VSS and the ring sized one corner a session with 1 ps at FF; ideal clocks
     - +6.9
     - 0.0
     - -
     - -
     - -
     - 111,754 (die)
     - block, sixth round
   * - top u2 global route
     - top
     - tree on tile r3's means, global route with its repair; one corner a session (the detailed route's gate)
     - -7.2
     - -20.1
     - +4.0
     - 0
     - -
     - 111,754 (die)
     - block, sixth round
   * - top u2 routed
     - top
     - detailed route and final database; one corner a session on the flow's extraction, SDC after the parasitics
     - -0.2
     - -0.2
     - -2.1
     - 0
     - 1 (router)
     - 111,754 (die)
     - block, sixth round
   * - top u2 sign-off IR
     - top
     - sign-off's power and ir on run u2 routed, before any ECO; VSS 1.094%, VDD 1.055% (share 1.9%), with the tiles counted at no power
     - -
     - -
     - -
     - -
     - -
     - 111,754 (die)
     - block, sixth round
   * - top u2 clock ECO
     - top
     - clock ECO's edit on the routed block, changed nets estimated; not taken
     - -16.2
     - -114.7
     - -16.4 (SS)
     - -
     - -
     - 111,754 (die)
     - block, sixth round: ECO and sign-off
   * - top u2 ECO 1 full
     - top
     - timing ECO round, repaired block routed in full by the route stage's steps; not taken
     - -29.6
     - -36.2
     - +4.1
     - 0
     - 1 (router)
     - 111,754 (die)
     - block, sixth round: ECO and sign-off
   * - top u2 ECO 1 incremental
     - top
     - the same repair, changed nets routed against held wires; route 0 left 2 shorts, the retry stopped on DRT-0053
     - -
     - -
     - -
     - -
     - 2 (router)
     - 111,754 (die)
     - block, sixth round: ECO and sign-off
   * - top u2 whole sign-off
     - top
     - whole sign-off run on run u2's routed database (no ECO round taken); SIGNOFF FAIL after 9,895 s
     - -0.17
     - -0.17
     - -2.1
     - 0
     - 1 (router), 16 (DRC)
     - 9,669 (cells)
     - block, sixth round: ECO and sign-off
   * - tile r3 hand-off GDS
     - tile
     - whole sign-off run and ``--release`` run on the tile's hand-off GDS (via cells prefixed); SIGNOFF PASS in both, 1,314 s for ``--release``
     - +15.0
     - 0
     - +5.9
     - -
     - 0
     - 5,451
     - release 1.0
   * - release rebuild
     - both
     - ``make signoff`` from an empty build folder, in three sittings (39,234 s of steps): the same tile database as tile r3 and the same routed block database as run u2; tile ``--release`` SIGNOFF PASS (28 passed, 455 and 575 s), block ``--release`` SIGNOFF FAIL (25 passed, 10,715 s) on its pending rows; own checks and views as before
     - -0.17
     - -0.17
     - -2.1
     - 0
     - 1 (router), 16 (DRC)
     - 9,669 (cells)
     - release 1.0
   * - views rebuild
     - both
     - the tile rebuilt twice from empty build folders (5,987 s in one), ``--release`` SIGNOFF PASS in both (28 passed), the same 13 hand-off view files with the GDS and SPEF time stamps cleared; the block rebuilt to run u2's routed database again, its shift report at FF as sign-off's
     - +15.0
     - 0
     - +5.9
     - 0
     - 0 (tile)
     - 5,451
     - release 1.0
   * - tile r4
     - tile
     - the tile rebuilt from synthesis on the owed-return RTL at the release's flow; ``--release`` SIGNOFF FAIL (27 passed) on ten slew pins of one net at FF, up to 327.5 ps against 320 ps
     - +17.6
     - 0
     - +10.3
     - 0
     - 0
     - 5,440
     - tile after the owed-return change, round 4
   * - tile r5
     - tile
     - as tile r4 with a 10% slew margin in the repairs, which changed no net; stopped in detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - tile after the owed-return change, round 4
   * - tile r6
     - tile
     - as tile r4 with a 20% slew margin in the repairs, one net buffered at global route; ``--release`` SIGNOFF PASS (28 passed, 1,118 s)
     - +17.7
     - 0
     - +9.9
     - 0
     - 0
     - 5,440
     - tile after the owed-return change, round 4
   * - top v1
     - top
     - the block on the current RTL and tile r6's views; stopped by the gate before the detailed route on the request shadows' in-flight counts, then started again from synthesis with the retire bits registered
     - -191.7
     - -7,875.5
     - -2.7
     - 0
     - -
     - 111,754 (die)
     - block on the current RTL, round 7
   * - top v1, second start
     - top
     - from synthesis at commit f746322 with the retire bits registered; routed with no violation after the gate's hold floor went to -15 ps (commit 9056bb8); the ECO's one round (setup -15.4 ps, hold +1.7 ps, slew pins 22 to 26) was not taken; whole sign-off run on the routed database SIGNOFF FAIL (25 passed; failed: drc, slack, clocks, electrical, record)
     - -20.9
     - -165.4
     - -21.9
     - 0
     - 0 (router), 16 (DRC)
     - 111,754 (die)
     - block on the current RTL, round 7
   * - top w1
     - top
     - run top v1's placement with the tree balanced on the route stage's clock layers (M4 to M7) and a second slew repair after the global route's timing repair; gate at global route: setup -2.0 ps, hold -7.7 ps, 14 slew pins; routed with no violation (2,087 s); flat clock spread 65.7 ps at SS and 42.8 ps at FF; whole sign-off run on the routed database SIGNOFF FAIL (24 passed; open: drc, slack, electrical, record; clocks failed only on run top v1's stale pending row, levels for want of the tile's run in the build folder)
     - -8.8
     - -47.9
     - -10.3
     - 0
     - 0 (router)
     - 111,754 (die)
     - block on the current RTL, round 8
   * - top w2
     - top
     - from synthesis with every fix of round 8 (ring straps over their end pads, ring buffers packed beside their ports, clock layers, repeated slew repair, port nets and nets into fixed cells kept from repair); the tree stage's first try stopped on RSZ-3009 and the global route's first try on RSZ-3006; floorplan check passes on its placement; figures after the tree's repair on placement parasitics; the global route's second try stopped on GRT-0116 after its timing repair (overflow in four GCells), its third on the new hook's scoping; not routed
     - -19.5
     - -2,385.1
     - +4.7
     - -
     - -
     - 111,754 (die)
     - block on the current RTL, round 8
   * - tile r7
     - tile
     - from synthesis with the inputs' hold budgets 12 ps lower, the views at a 25 ps clock edge and the routed ``scan_en`` budget; first try stopped in the tree stage's hook (the margin read as a global); whole sign-off run SIGNOFF FAIL (26 passed; failed: sdc, for ``clk`` without a driving cell, and record)
     - +20.7
     - 0
     - +9.5
     - 0
     - 0
     - 5,489
     - tile with the block's clock edge and insertion margin, round 5
   * - tile r8
     - tile
     - as tile r7 with ``clk`` driven by a BUFx4 in the flow and sign-off and the 25 ps edge in the views alone; whole sign-off run SIGNOFF FAIL (26 passed; failed: electrical, 13 pins of one 69-load net up to 329.7 ps at FF, and record)
     - +17.9
     - 0
     - +8.7
     - 0
     - 0
     - 5,494
     - tile with the block's clock edge and insertion margin, round 5
   * - top x1
     - top
     - from synthesis on tile r7's views with a BUFx16f beside each tile's clk pin; the global route's incremental routes left overflow four times and each full route that cleared it moved every wire after the timing repair; stopped by the gate before the detailed route (setup -279.0 ps at SS, hold -1.2 ps at FF, tile clk edges 18.2 and 11.2 ps)
     - -279.0
     - -19,898.6
     - -1.2
     - 0
     - -
     - 111,754 (die)
     - block on the current RTL, round 9
   * - tile r9
     - tile
     - as tile r8 with the repairs aiming 30% under the slew limit; 0 slew pins; whole sign-off run SIGNOFF FAIL (27 passed; failed: record, whose row held run tile r3's figures); after ``--record``, ``--release`` SIGNOFF PASS (28 passed)
     - +18.5
     - 0
     - +8.9
     - 0
     - 0
     - 5,502
     - tile with the block's clock edge and insertion margin, round 5
   * - top x3
     - top
     - from synthesis on tile r9's views with every fix of round 9; placement and tree stage were running when this row was written
     - -
     - -
     - -
     - -
     - -
     - 111,754 (die)
     - block on the current RTL, round 9
