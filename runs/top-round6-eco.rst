Block, sixth round: ECO and sign-off
====================================

This record takes run u2's routed database (record "Block, sixth round")
through the clock ECO, the timing ECO and sign-off. The tile stays at run
tile r3.

Clock ECO not taken
-------------------

``make clock-eco-top`` read run u2's routed block on the flow's extraction,
one session with both corners, and planned pads and threshold swaps in two
rounds. It stopped outside its windows, as it must when a window is still
missed::

   clock_eco: outside the windows after the edits (changed nets estimated):
     slow tiles 19.3 ps apart, fast spine register 21.0 ps from the tiles' mean

.. list-table::
   :header-rows: 1

   * - share
     - window
     - routed, SS / FF
     - after the edit, SS / FF
   * - tiles' means apart
     - 10 ps
     - 15.6 / 14.9 ps
     - 19.3 / 8.8 ps
   * - spine registers from the tiles' mean
     - 20 ps
     - -17.7 to +54.9 / -25.0 to +42.2 ps
     - -16.3 to +15.8 / -12.1 to +21.0 ps
   * - flat spread over every ``clk`` register
     - 100 ps
     - 82.6 / 67.2 ps
     - 51.3 / 36.2 ps

The tiles' window cannot be met with the stage's knobs. Column 0's tiles
sit 10.0 and 7.7 ps early at SS but on the mean at FF, and column 2's sit
on the mean at SS but 9.0 and 6.2 ps early at FF. Every knob moves SS
further than FF: a BUFx12 pad 22.3 / 13.4 ps, a BUFx4 pad 45.4 / 29.7 ps,
a swap to RVT 5.8 / 1.8 ps (BUFx12) and 10.6 / 4.7 ps (BUFx4). Column 0's
tap and tile chains hold no pad, so no swap is on offer there at all. An
enumeration of pads and swaps per column with these median steps, the
tiles' own buffers swapped as well, came no closer than 10.0 ps at FF with
the tiles' mean held within 10 ps of its place. Why column 2 is early at FF
alone was not read.

The edit also costs timing. ``corner_timing.tcl`` on the edited database at
SS, with the eleven changed nets estimated, read setup -16.2 ps (15 spine
endpoints, TNS -114.7 ps) and hold -16.4 ps (4 spine endpoints), against
-0.2 and +12.2 ps on the routed block. The plan moved column 2's spine
registers 26.6 ps later and the strip 27.1 ps earlier, which the routed
repair had not been made for. The edit was therefore not taken, and the
timing ECO runs on the routed block as it stands. The flat spread of 82.6
and 67.2 ps is inside the specification's 100 ps; the shares stay open in
``signoff/pending``.

Timing ECO, first try: full route
---------------------------------

``make eco-top TOP_ECO_ROUNDS=1`` read run u2's routed block in both
sign-off modes at SS and FF (sessions with one corner each, the SDC read
after the extraction, the ICG copies without their ``when``). Round 0 read
setup -0.2 ps at SS (one spine endpoint), hold +12.2 ps at SS and -2.1 ps at
FF (10 endpoints launched from the tiles, both modes), and 15 slew pins at
SS. The repair took setup to +9.1 ps with 5 cells and hold at FF to +5.1 ps
with 89 buffers. The repaired block was then routed in full by the route
stage's steps: global route with its gate and repair, detailed route with
the clock rule at M6's own width, fill and extraction. The gate's repair
read setup -24.4 ps on the global route, where run u2's own route stage had
read -7.8 ps, and the routed block read::

   eco round 1 before: func slow setup worst -29.6 ps, spine 2 failing (worst -29.6, total -36.2)
   eco round 1 before: func fast hold worst 4.1 ps
   eco_compare: func slow worst setup -0.2 -> -29.6 ps, worse
   eco_compare: func fast slew pins 0 -> 2, worse
   eco-top: round 1 reads worse than its input, not taken

Hold and the SS slew pins (15 to 3) improved, but a full route moves every
wire, and two spine endpoints lost 29 ps, as run u1's full route had lost
115 ps. The router again left the one violation of run u2: M5 spacing
between ``scan_out_68_buffered`` and the VSS stack at x 237.5 um, where the
spine's chain port 68 stands on the track beside the channel's M7 strap
and its stack into the edge rail. Routing cannot clear it while the port
stays there. The port placement, which takes the free place nearest the
chain's end, does not keep chain ports off the stacks in the channels.

Timing ECO, second try: the changed nets alone
----------------------------------------------

The same repair was then routed with ``TOP_ECO_ROUTE_MODE=incremental``:
the 188 changed nets (147 of them freed within reach of the 94 new or
changed cells) were routed against the held wires of the other 67,702 nets.
The first route ended with two shorts, both in the strip::

   eco_route: route 0 leaves 2 router violations
   Short net11086 / net16461 on M4 at (529.15, 110.50)
   Short VDD / launch_data[588] on M6 at (529.08, 106.94)

The retry freed the one held net that the violations named and stopped in
the router::

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
   Error: eco_route.tcl, 357 eco_route: detailed route stopped on DRT-0053

The stage then fell back to the full route, which would have repeated the
first try on the same repaired block, so it was stopped. The retry runs in
the session of the first route, with the freed net turned from special to
ordinary in place. Running it in a fresh session from the first route's
DEF is the next step. No ECO round was taken on run u2, so its routed final
database is the block's final database for sign-off, copied to the ECO's
output paths that ``signoff/vrs_top.toml`` names (the same SHA-1,
3ded19698cf1).

Whole sign-off run on run u2
----------------------------

``signoff run signoff/vrs_top.toml`` (``-j 8``, patience 8) ran on run u2's
routed database, the tile's whole run of this round beside it under
``build/signoff``. Each group and its time from the start:

.. list-table::
   :header-rows: 1

   * - group
     - result
     - time (s)
   * - lock, size, placement, structure, design, crossings, grid, equiv,
       coverage, bench, rtl, macros, parasitics, corners
     - pass
     - 0 to 327
   * - electrical
     - 15 slew pins at SS in both modes, worst 339.8 ps at
       ``gen_bank[7].u_crossbar/_1445_/B1`` (limit 320 ps)
     - 326
   * - slack
     - setup -0.17 ps at SS (func, 1 endpoint), hold -2.1 ps at FF (func
       and shift, 10 endpoints from ``u_tile_4/rt_data[63]`` and its
       neighbours)
     - 327
   * - gatesim, lvs, power
     - pass
     - 562, 598, 736
   * - ir
     - VDD 1.05%, VSS 1.09%, inside the 1.9% share, but the tiles counted
       at no power; fails on the pending row, which no longer matches
     - 1032
   * - routing
     - 1 M5 spacing, ``scan_out_68_buffered`` against the VSS stack at
       (237.62, 0.27)
     - 1215
   * - mutants
     - pass
     - 1752
   * - drc
     - 16 M6.AUX.3 ("M6 may not bend") in 231 of 1,155 windows, all at the
       ends of the north ring's M6 straps at x 0.35, 539.53 and 540.83 um;
       M6.W.3 of run u1 is gone
     - 2387

The timing audits ran last: ``exceptions``, ``constrained`` and ``sdc``
pass, and ``clocks`` passes every item (skew 72.6 ps over the spine's
registers, port-register skew 37.3 ps, latency 798.6 ps at SS) and fails
only on its pending row, which is removed. The audits ended after 9,878 s,
one thread each. ``levels`` stays open, because the block merges a copy of
the tile's GDS with its via cells renamed, and no run of the tile's own has
judged that copy (review row C37). ``record`` stays open until a whole run
passes. The run ended after 9,895 s::

   SIGNOFF FAIL vrs_top (not signed off): 22 passed; failed: ir, clocks;
   open: routing, drc, slack, electrical, levels, record

The ``ir`` and ``clocks`` failures are the stale pending rows alone.

The ECO's check sessions read the same figures at the same endpoints:
setup -0.2 ps at ``gen_bank[0].u_bank_queue/gen_entry[0].data[90]``, hold
-2.1 ps at ``gen_tile_port[4].u_input_buffer/skid_data[63]`` over 10
endpoints, and 15 slew pins at SS. The ECO now times the block as sign-off
does, which closes R33.

The M6.AUX.3 markers lie where the ring's M6 straps along the rails end
over a stack's M6 pad, so that the pad stands out past the strap's end.
The sampled windows hold the north ring's two ends. The south ring's ends
were not in them and are likely the same.

Own checks on the whole run's outputs
-------------------------------------

The project's checks read the whole runs' netlists and parasitics (run u2
and tile r3). They ran while sign-off's last two timing audits, one thread
each, were still going.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift at SS and FF
     - setup -0.2 ps at SS (func, 1 endpoint), +209.3 ps at FF; hold
       -6.1 ps at SS (19 endpoints) and -14.7 ps at FF (276 endpoints,
       -10.9 ps between registers), the same in shift
   * - flat skew over 77,687 ``clk`` registers
     - 83.8 ps at SS, 67.2 ps at FF (limit 100 ps)
   * - static IR at 1.25 times virus power
     - every tile instance 0.32% to 0.55%, spine 1.34% (VDD) and 1.39%
       (VSS), limit 3%
   * - idle against full load, TT
     - block 5.6% (5.818 mW against 103.318 mW), every tile 5.5%; the
       clock network is 78.6% of the block's idle power (81.5% in each
       tile, 75.0% in the spine)
   * - SLVT share
     - tile 3.01%, top 0.00%, block 2.48%
   * - flops behind clock gates
     - tile 99.73%, top 95.70%, block 99.18%
   * - scan shift through all 80 chains
     - pass
   * - utilization per region
     - placed: spine fences 48.5% to 54.4%; the final database holds no
       regions, so the floorplan check stops there (43 failures: the
       missing regions and 41 ring buffers over 1 um from their ports, as
       on the placed block). ``make top-region-use`` on the final database
       with the fences of the placed one: west 54.1%, tile ports 51.3% to
       52.6%, arbiters 56.8%, south and north rings 58.5% and 58.7%, band
       20.7%, strip 29.2%, fill left out

Static IR per tile instance and region, at virus power and 1.25 times, is
written by ``make top-ir-report`` into the integration notes. Sign-off's
``power,ir`` ran again with each tile at 5.7621 mW: 84.8 mW in all, VDD
1.07% (7.49 mV) and VSS 1.11% (7.80 mV), both at column 2's tap buffers in
the band.

Tile power in the block's IR
----------------------------

Sign-off's ``ir`` on run u2 (record "Block, sixth round") counted the tiles
at no power. Its script lists ``"u_tile_0" "0.0"`` for every tile, its power
figures read ``macro_power_mw 0.0``, and its power check notes::

   the power of vrs_tile is only what Liberty and power.macro_mw state, if
   anything, so power and IR drop are estimates

A top counts each tile with the tile's own whole run, which sign-off looks
for under ``build/signoff``. That run had been lost with the build cache,
and only partial tile runs were made on this machine. The 1.094% (VSS) and
1.055% (VDD) of that record therefore leave out 8 x 5.76 mW of the block's
84.8 mW, the 1.25x figures built on them do too, and the early estimate's
ratios to sign-off (which the estimate made with the tiles drawing power)
are not ratios of like with like. The tile's whole run was repeated in this
round, so that the block's whole run counts the tiles.

With the tiles at 5.7621 mW in sign-off too, the estimate's figures of
record "Block, sixth round" (tiles at 5.76 mW) compare like with like.
Worst drop per region, the estimate against sign-off's ``ir`` with the
tiles counted (the IR table in the integration notes; over the tiles,
the top's drop at the tiles' feed points alone):

.. list-table::
   :header-rows: 1

   * - region
     - VSS estimate / sign-off
     - ratio
     - VDD estimate / sign-off
     - ratio
   * - south ring
     - 14.78 / 4.40 mV
     - 3.4
     - 15.55 / 3.52 mV
     - 4.4
   * - north ring
     - 12.96 / 3.17 mV
     - 4.1
     - 16.24 / 4.14 mV
     - 3.9
   * - band
     - 12.04 / 7.80 mV
     - 1.5
     - 13.18 / 7.49 mV
     - 1.8
   * - strip
     - 21.62 / 5.10 mV
     - 4.2
     - 19.77 / 4.30 mV
     - 4.6
   * - over the tiles
     - 2.08 / 2.37 mV
     - 0.9
     - 2.31 / 2.37 mV
     - 1.0

Over the tiles, where the estimate and sign-off now carry the same tile
current, they agree within 12%. In the rings and the strip the estimate
still reads 3.4 to 4.6 times sign-off, where the cells are the spine's;
that part of the difference was not traced.

Flat checks on sign-off's names
-------------------------------

Sign-off's extraction writes ``*DIVIDER |`` and keeps the ``/`` of flat
names such as ``gen_bank\[0\]\.u_arbiter/_000_`` unescaped. OpenSTA took
that ``/`` for a level of hierarchy and dropped the net, which is why the
flat checks failed their own parasitics test on run u1. The check now reads
a copy of each SPEF with the divider ``/`` and every ``/`` inside a name
escaped. On run u2's sign-off outputs before the ECO (its ``power,ir`` run,
the tile's ``slack`` run) the test passes with every loaded driver
annotated, where the first read found 91,486 without parasitics. A copy of
the top's SPEF with one net's section taken out
(``tests/cases/flat_bad_spef.py dropped_net``) must fail with that net's
driver alone.

Flat timing of run u2 before the ECO, mode ``func``, with the ports'
budgets counted as the block's sign-off counts them:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - -0.2 ps, 1 endpoint (bank 0's queue from tile port 4's launch
       register), as the block's own timing reads
     - -6.1 ps, 19 endpoints, tile output registers into the spine's input
       buffers
   * - FF
     - +209.3 ps
     - -14.7 ps, 276 endpoints, block ports into tile registers; -10.9 ps
       between registers, from tile 4's output register into its input
       buffer

The SDC counts the ports' budgets from the register nearest the mean clock
arrival. In a flat read that mean takes in the tiles' 67,368 registers,
which put the reference at ``u_tile_1/u_coverage.g_slot[5].data[9]`` (499.0
ps at FF) and hold at FF at -24.0 ps on 1,584 endpoints. The block's
sign-off reads the tiles as views and takes the mean over the spine's
registers alone, so the check now narrows the helper's register list to the
spine's before the SDC sets the budgets. The reference is then a bank
queue register (508.7 ps at FF, 798.6 ps at SS). The check also prints the
worst paths between registers alone, so that a port miss can be told from
an internal one.

The block's timing through the tile's views reads these paths as met. At
SS the view's arc from ``u_tile_4/clk`` to ``rt_data[63]`` is 449.1 ps
(derated to 426.8 ps), indexed by output load alone, while the same path
through the tile's cells on sign-off's extraction reaches the pin 18.5 ps
earlier, so the view reads hold at +12.2 ps where the flat read gives
-6.1 ps. The cause of the difference was not found. The view is written
from the tile's flow extraction with an ideal clock edge at ``clk``,
whereas the tile's ``clk`` pin sees a 132.9 ps transition from the column's
BUFx4 in the block.

Open after this round
---------------------

Four causes keep run u2 from signing off, and each needs a new placed or
routed block rather than another ECO round on this one:

- The spine's chain port 68 stands on the track beside a channel stack
  (one router violation in every route). The chain ports' places are to
  leave out those tracks.
- The ring's M6 straps end over a stack's M6 pad (16 M6.AUX.3 in the
  sampled windows). The straps are to cover their end pads.
- The ECO cannot route its repair: a full route moves every wire (setup
  -29.6 ps), and the changed-net route's retry stops in the router. The
  retry is to run in a fresh session from the first route's DEF.
- The tile's views and the flat read disagree by 9 to 19 ps on the tile's
  outputs and inputs (C36), and the block merges a GDS that no tile run
  has judged (C37).

The 10 ps window between the tiles' means, and the 20 ps window of the
spine's registers, are missed on run u2; the flat spread is inside 100 ps.
The M9 straps hold four fingers under each bump column where
``geometry.tcl`` asks for seven; the cause was not read, and sign-off's
drop uses the four that are drawn. ``make views``, ``make signoff`` from an
empty build folder and the release were not run in this round.
