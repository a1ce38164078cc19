Block, sixth round
==================

This round builds run u2, the block with the port ring's supply, the row
halo, the clock rule at M6's own width from the tree stage on and the ring
sized with a margin at FF. The build cache had been lost with the machine,
so the tile was rebuilt first, from its committed sources.

Tile rebuilt from its sources
-----------------------------

``make tile-signoff-inputs`` ran from an empty build folder in 86.5 minutes
(synthesis to the ECO, its timing reports, views and picture). The views'
record names the same tile database as tile r3::

   tile_odb 28154e8840a2ff002ab4068967efd50df559ac116951aa9c9ccb38b326eac594

Sign-off's ``slack`` on it reads setup +15.0 ps and hold +5.9 ps, tile r3's
figures. The tile's whole run was not repeated, since its views did not
change. Run u1's databases, extractions and sign-off power tables were lost
with the cache, so nothing below is measured on run u1.

Ring supply
-----------

Over each tile's pin-dense west half every ring window was a VDD strap, so
the ring's VSS rails there were fed only through the M6 straps along the
ring, from about 50 um away. The windows stand where a stack covers no
tile pin, and cannot move. Their nets can. The windows now alternate
between the nets in x order. A VDD window that falls to VSS keeps its VDD
strap over the tile and gets a VSS segment of its own on M7 over the ring,
from the die edge to 0.2 um short of the tile edge, tied to the VSS stacks
below it (M6 to M7 vias) and to a VSS strap on M8 above it. The south ring
had no VSS strap on M8 over it, so the M8 pitch is stretched from 5.4 to
5.476 um, which puts a VSS strap centred 1 um inside each die edge. Four of
a tile's sixteen windows turn over, 32 segments in all.

The change was judged on a floorplan of the block, with the ring's own
cells alone drawing power (tiles at 5.76 mW each, every ring cell at
activity 0.5, 4.42 mW in the two rings, about three times their virus
power). Both estimates read the same cells and bumps:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS worst
     - place
     - VDD worst
   * - run u1's flow (halo, ring supply)
     - 19.48 mV
     - (17.199, 0.810)
     - 7.82 mV
   * - windows alternating, VSS on M8 over each ring
     - 10.93 mV
     - (19.521, 0.810)
     - 8.22 mV

The first try stopped the early estimate on unconnected shapes
(PSM-0069). With the M8 strap at the die edge, pdngen carried every M7
strap to the edge and gave it a supply pin there, and the grid trim left
both the pins (177) and the stacks on the edge rail under the removed
spans. The trim now takes out the stacks on the edge rail with their span
and rebuilds each supply net's pin without the orphaned M7 boxes. The
supply pins on M9 then reach both die edges, which made the ring budget
take VSS for an edge port; it now leaves supply ports out.

Ring sizing
-----------

The margin at FF went from 0.1 to 1 ps (run u1 routed had 20 ports 0.1 ps
under the tile's FF budget). The sizing step as it stood, one session with
both corners loaded, stepping each buffer along a list, then found no cell
for 1,311 depth-write ports, and stepped them back to the cells they
started from::

   ring_size: dpw_depth[0], no cell fits its window (SS longest / FF shortest 42.4 / 17.7 ps when it stopped)

The ring check, one corner a session, read the same placement inside the
budget at SS (38.6 ps at most on the outputs), so the two-corner session
misread the tile view's output arcs. The sizing now measures every edge
port with each of 13 buffers (BUFx2 to BUFx10, RVT and LVT), one corner a
session with every ring buffer swapped to that cell, and each port takes
the weakest cell that lies inside the budget with the margins (0.5 ps at
SS, 1 ps at FF). It runs twice, the second time on the first pass's
legalized cells, because the legalizer moved the larger cells and left 7
depth-return inputs up to 0.5 ps over the SS budget after the first pass.

.. list-table::
   :header-rows: 1

   * - placed ring, ``make top-ring-delay``
     - SS longest in / out
     - FF shortest in / out
   * - budget
     - 38.2 / 39.1 ps
     - 10.7 / 14.1 ps
   * - run u1 (stepping, 0.1 ps margin)
     - 37.7 / 38.6 ps
     - 10.8 / 14.1 ps
   * - run u2 (every cell measured, 1 ps margin)
     - 37.7 / 38.6 ps
     - 12.3 / 15.1 ps

Run u2's ring holds 3,075 BUFx2 and 4,136 BUFx3 in RVT, 652 BUFx4f and 8
BUFx5 in RVT, and 801 LVT cells. The ``scan_en`` branch to ``u_tile_5``
stays 1.3 ps under the tile's FF budget (228.2 against 229.5 ps), as in run
u1; the tile's budget is to take the routed branch at its next run.

Early IR on the placed block
----------------------------

``make early-ir`` on run u2's placed database, with no sign-off power
table (run u1's was lost), puts every spine cell at activity 0.5
(78.3 mW, against 29.6 mW that run u1's virus run gave 57,890 of them)
and has no clock tree. Worst drop per region:

.. list-table::
   :header-rows: 1

   * - region
     - tiles at activity 0.5 (28.4 mW each)
     - tiles at 5.76 mW (tile r3's virus power)
   * - south ring, VSS / VDD
     - 14.20 / 12.12 mV
     - 11.42 / 11.89 mV
   * - north ring, VSS / VDD
     - 10.44 / 14.93 mV
     - 10.02 / 12.54 mV
   * - band, VSS / VDD
     - 11.29 / 12.59 mV
     - 10.99 / 12.18 mV
   * - strip, VSS / VDD
     - 19.35 / 19.15 mV
     - 19.06 / 19.15 mV
   * - over the tiles, VSS / VDD
     - 9.12 / 9.61 mV
     - 2.00 / 2.20 mV

With the tiles at their virus power both rings lie inside the top's share
(13.3 mV) on both rails, with the spine's power overstated. The strip reads
over it, where run u1's sign-off read 7.4 mV on VDD; its cells are the
spine's, whose power here is about 2.6 times the virus run's. The estimate
is not calibrated: run u1's placed database and power table no longer
exist, so the ratio to sign-off is to come from run u2 itself, its sign-off
power table fed back into this estimate against its sign-off ``ir``.

Tree and global route
---------------------

The tree stage read the means from tile r3's database (363.9 ps at SS and
216.7 ps at FF behind the ``clk`` pin) and balanced on its own global
route. Before its repair the flow's sessions read setup -90.6 ps at SS and
hold -65.6 ps at FF, and after it setup +0.1 ps and hold +5.3 ps. The
groups on the tree stage's global route lie further from the tiles than
run u1's (+7.7 to -7.3 ps at SS there), so the clock ECO has more to do:

.. list-table::
   :header-rows: 1

   * - group, against the tiles' mean
     - SS
     - FF
   * - tile columns 0 to 3
     - 761.7 to 786.1 ps
     - 475.3 to 494.3 ps
   * - spine groups, least and most
     - -7.5 to +23.0 ps
     - -13.6 to +14.3 ps
   * - worst spine group
     - ``column_0_free`` +23.0 ps
     - ``column_0_free`` +14.3 ps

The global route ended with no overflow, and its repair moved 7 cells off
the tiles and out of the ring. The ring-band check passed over 67,943
nets. The detailed route's gate, one corner a session on the global
route's parasitics::

   top-grt-gate: overflow 0, setup -7.2 ps at SS, hold 4.0 ps at FF, 20 slew and 0 capacitance pins left for the ECO

Setup misses only inside the spine (10 endpoints, TNS -20.1 ps), and no
tile input or output misses at either corner. The gate's sessions read the
SDC ahead of the parasitics, as the ECO's did (below). Read in sign-off's
order on the same global route they give setup -7.8 ps at SS (12 spine
endpoints, TNS -23.1 ps) and hold +1.7 ps at FF, so the gate still passes;
the gate now reads them so.

The floorplan check on the placed block fails on 41 edge ports: the second
sizing pass legalized BUFx3 and larger cells in crowded stretches of the
ring, 1.0 to 3.5 um from their ports, against the check's 1 um. Each such
port's two wires then jog in the ring. The sizing should keep a port's
cell to what fits under it, which is not done yet.

The ECO's timing against sign-off's
-----------------------------------

Run u1's ECO read 1,197 hold misses in shift at FF that sign-off did not,
and ``bank_ready`` hold at -1.3 ps where sign-off read -10.0 ps. Run u1's
databases are gone, so the causes were found on tile r3, whose sign-off
``slack`` was run in this round, by timing its routed database one corner
a session the ways the two differ:

.. list-table::
   :header-rows: 1

   * - tile r3, session
     - setup, func, SS
     - hold, shift, FF
   * - the flow's extraction, stock cells, constraints before parasitics
     - +21.2 ps
     - +14.2 ps
   * - sign-off's extraction, the same otherwise
     - +21.2 ps
     - -
   * - stock cells replaced by copies without the clock gates' condition
     - +21.2 ps
     - +5.9 ps
   * - those copies, and the parasitics read before the constraints
     - +15.0 ps
     - +5.9 ps
   * - sign-off
     - +15.0 ps
     - +5.9 ps

The extraction is not the cause: sign-off's and the flow's read alike.
Two things are. OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, so in mode shift the stock cells leave every
register behind a gate untimed. And the SDC's port budgets take the mean
register arrival when it is read, so read ahead of the parasitics they
count from a mean on unannotated wires. The last row equals sign-off at
every mode and corner tried (func at SS and FF, shift at SS). The block's
ECO sessions (``eco_load.tcl``) now read copies of the sequential cells
without the gates' condition, and read the constraints after the
extraction, then the extraction again, with on-chip variation, recovery
and removal and gated-clock checks as sign-off sets them. They have not
been compared with sign-off on a routed block yet. The tile's own timing
report and ECO read the stock cells too; the tile signs off, so they were
left as they are, and its shift hold from its own report (+13.9 ps) reads
higher than sign-off's (+5.9 ps).

Detailed route
--------------

The detailed route took 32 minutes on twelve threads with the gate, at
13.0 GB. Its passes left 25,895, 5,885, 4,270, 170, 18, 9, 9, 4, 4, 4, 4,
then 2 for eight passes and 1 after the twentieth::

   violation type: Metal Spacing
           srcs: net:VSS net:scan_out_68_buffered
           bbox = (237.5950, 0.2430) - (237.6480, 0.2970) on Layer M5

It lies in the channel between ``u_tile_1`` and ``u_tile_2`` on the south
ring's first VSS rail, between a VSS stack's M5 pad and the wire of one of
the spine's chain ports. The final stage (fill, GDS merge with the tile's
renamed copy) took 7.7 minutes.

The routed block, timed one corner a session on the flow's extraction in
sign-off's order (``make top-corner-timing``), and its routed ring
(``make top-ring-delay``):

.. list-table::
   :header-rows: 1

   * - routed block
     - run u1
     - run u2
   * - setup at SS
     - -5.1 ps (4 endpoints)
     - -0.2 ps (1 spine endpoint)
   * - hold at FF
     - -1.3 ps (ECO's session), -10.0 ps (sign-off)
     - -2.1 ps (10 endpoints launched from the tiles, TNS -8.5 ps)
   * - slew pins at SS / FF
     - 19 / 4
     - 15 / 0
   * - router violations
     - 3
     - 1
   * - ring, SS longest in / out (budget 38.2 / 39.1 ps)
     - inside
     - 37.9 / 38.8 ps
   * - ring, FF shortest in / out (budget 10.7 / 14.1 ps)
     - 20 ports 0.1 ps under
     - 12.1 / 15.0 ps

Every edge port lies inside the tile's budget on the routed ring, the
depth-write outputs 0.9 ps over it at FF at worst, so routing took 0.1 ps
of the 1 ps margin. The routed ``scan_en`` branch reaches the tiles in
105.4 to 197.7 ps at FF, under the 229.5 ps that the tile's shift budget
assumes (run u1: 101.2 ps), so the tile's next run is to take the routed
branch as its budget.

Not done in this round: the clock ECO, the timing ECO, sign-off on run u2
(which calibrates the early estimate with its power table), the flat
checks' SPEF names, and the sizing that keeps each ring buffer within 1 um
of its port.

Sign-off IR on run u2, and the early estimate against it
--------------------------------------------------------

Sign-off's ``power`` and ``ir`` (``--only power,ir``) ran on run u2's
routed final database, before any ECO, read through the ECO's output
paths. Power at the virus run's activity (TT) is 38.72 mW for the top's
cells (clock 7.66 mW) and 5.76 mW for the tile. The drop passes the top's
1.9% share on both rails::

   drop/VSS  1.0937 % (at most 1.9), 7.66 mV at clk_column_2_branch_3_buffer (295.65, 102.33)
   drop/VDD  1.055 % (at most 1.9), 7.38 mV at clk_column_2_tap_pad_1 (295.488, 102.6)

Run u1 read VSS 14.35% (100.4 mV) on the ring's rail at the tile edge. The
ring is no longer the worst place; the band's clock buffers are. The maps
``doc/images/vrs_top_ir_VDD.png`` and ``vrs_top_ir_VSS.png`` are drawn from
this run (``make top-ir-maps``). At 1.25 times virus power the project's
check (``scripts/check_ir_1p25.py``, with the tile's own ``ir`` run again in
this round) reads every tile instance at 0.13 to 0.17% and the spine at
1.32% (VDD) and 1.37% (VSS), against 3%. The clock and timing ECOs have not
run on this database, so these figures stand before its last clock change.

The early estimate was then run on run u2's placed database with the same
power, from sign-off's tables (29.78 mW for 62,863 of the top's instances
that the placed block holds, tiles at 5.76 mW). Worst drop per region and
the ratio of the estimate to sign-off:

.. list-table::
   :header-rows: 1

   * - region
     - VSS estimate / sign-off
     - ratio
     - VDD estimate / sign-off
     - ratio
   * - south ring
     - 14.78 / 3.41 mV
     - 4.3
     - 15.55 / 3.37 mV
     - 4.6
   * - north ring
     - 12.96 / 3.06 mV
     - 4.2
     - 16.24 / 3.44 mV
     - 4.7
   * - band
     - 12.04 / 7.66 mV
     - 1.6
     - 13.18 / 7.38 mV
     - 1.8
   * - strip
     - 21.62 / 5.08 mV
     - 4.3
     - 19.77 / 4.28 mV
     - 4.6
   * - over the tiles
     - 2.08 / 0.22 mV
     - 9.5
     - 2.31 / 0.26 mV
     - 8.9

The estimate reads four to five times sign-off's drop in the rings and the
strip, so it ranks grids but its figures are not drops. In the band the
ratio is lower because sign-off's worst nodes there are the tree's
buffers, which the placed block does not hold. Where the estimate sits
against sign-off was not traced (bump points, via resistance and the
placement's missing tree are candidates), and nothing here is scaled by
these ratios. The fifth round's estimates (25.6 mV on the ring's VSS) came
from the same script.

These sign-off figures count the tiles at no power. The run's script lists
every ``u_tile_N`` at 0.0 mW and its power figures read ``macro_power_mw
0.0``, because the tile's whole run, from which a top takes each tile's
power, had been lost with the build cache. The drops, the 1.25x figures
and the ratios above therefore leave out 8 x 5.76 mW of the block's power,
which the early estimate counted, and they are not a sign-off of the
block's drop (record "Block, sixth round: ECO and sign-off").
