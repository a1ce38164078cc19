Tile rebuild for the port ring
==============================

The block now has a port ring: a BUFx2 under each outer-edge port and a
short wire on to the tile pin. The tile was rebuilt once for it, from
synthesis to the ECO'd final database, as run tile r2, and its ECO as run
tile r2 ECO. The outline and every pin stayed where the block's ring is laid
out. The whole ``signoff run signoff/vrs_tile.toml`` on run tile r2 ECO
ends in SIGNOFF PASS once its figures are recorded.

Cause
-----

The outer-edge budgets were the block's plus a flat 40 ps, with a minimum
of 0. The ring's measured delays (run ring 1) are 38.2 ps in and 39.1 ps
out at SS, and 10.7 ps and 14.1 ps at FF, and the tile's registers may sit
15 ps off the block's reference. The tile's maximum is now the block's
budget plus the ring at SS plus 15 ps, and its minimum the ring at FF less
15 ps, with a BUFx2 driving each outer input. ``signoff/vrs_tile.toml``
holds the tile to the same budgets and driver.

.. list-table::
   :header-rows: 1

   * - ports (func)
     - input, min and max
     - output, min and max
   * - ``exp_``, ``msk_``
     - -4.3 ps, 483.2 ps
     - -0.9 ps, 484.1 ps
   * - ``dpr_``, ``dpw_``
     - -4.3 ps, 433.2 ps
     - -0.9 ps, 434.1 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - -4.3 ps, 430.6 ps
     - -0.9 ps, 431.5 ps

Read on the database of run tile 6 ECO, these budgets gave -15.5 ps of
setup at SS and -0.5 ps of hold at FF in the ECO's session, and swaps of
threshold voltage alone left the setup miss at -15.5 ps. The block also
needs 10 ps of setup at SS and 5 ps of hold at FF in the tile's sign-off,
so the tile was rebuilt.

Fixes
-----

The chains are stitched by clock gate (run record "Tile hold"): 68 gate
changes on eight chains of 1,052 or 1,053 flops. The pins no longer come
from the pin placer, which would have moved them with the new chains.
``pins_fixed.tcl`` draws every pin from ``pin_boxes.tcl``, the record of
run tile 6 ECO's pins, and the new LEF has the same size and the same 1,270
pin shapes as that run's.

The tree builder's delay chains overshoot the branches near the root. On the
trial placement the skid entries sat 27 to 41 ps and the 23 registers ahead
of the root gate 33 ps after the mean at SS. ``clock_trim.tcl`` takes delay
buffers out of a chain while its registers stay at or after the mean, and
leaves alone every chain above a gate whose enable comes from an outer-edge
port. Those six gates (the four S0 entries, the coverage write gate and the
S1 gate) go to SLVT, which takes less setup time on the enable. The trials
below share the placement of trial a, which used a first guess of the
ring's delays. Trials b to d built the tree with the measured ones, and
their setup figures were read in a session of their own on the tree's
database and SDC.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - result after the tree's repair
   * - a
     - as built
     - hold -5.3 ps at FF (RSZ-0064), 7,259 hold buffers
   * - b
     - every chain trimmed to the mean
     - hold -35.9 ps at FF before repair (trial a -60.3 ps), 6,403 hold
       buffers, but the S0 gates' enables -7.7 ps at SS
   * - c
     - chains above outer-port gates kept, trimmed to the mean, SLVT port
       gates
     - ``u_export_skid.in_ready`` -8.4 ps at SS, its registers 16 ps ahead
       of the mean
   * - d
     - as c, trimmed only while at or after the mean
     - ``in_ready`` -2.4 ps at SS, kept in the flow

Synthesis and placement now run on six threads whatever ``NUM_CORES``
says, as the later stages did, so their stamps no longer follow the
environment. ``vars.tcl`` is written afresh, because ORFS appends a copy of
the settings to it each time, and every copy had rerun the ECO, the views
and the report.

The flow repairs to 20 ps of setup and 15 ps of hold, the block's needs
plus the 6.6 ps and 9.5 ps that run tile 6 lost between global route and
sign-off. ``eco.tcl`` no longer names cells. It swaps cells for another
threshold voltage of the same drive until every path has 12 ps of setup
at SS and 7 ps of hold at FF, and gives back any swap that breaks the
other side.

Run tile r2
-----------

Synthesis gave the netlist of run tile 6 again (same SHA-256). The trim
took one of the fifteen delay buffers ahead of the root gate out::

  clock_trim: round 1, delaybuf_48_clk out, 23 registers 38.1 ps after the mean at slow
  post_cts_before_repair: fast setup 101.9 ps, tns 0.0 ps, hold -63.2 ps, hold tns -61750.4 ps
  post_cts: slow setup -26.8 ps, tns -126.4 ps, hold 31.7 ps, hold tns 0.0 ps
  post_cts: fast setup 180.2 ps, tns 0.0 ps, hold 14.8 ps, hold tns 0.0 ps

The repair at global route ended at -23.7 ps on ``scan_en`` to the root
gate's SE, a path that only the flow's own mode times, since sign-off holds
``scan_en`` by case analysis. Detailed route went from 17,353 violations to
0. The ECO then read the routed tile and swapped 69 cells::

  eco before: SS setup -12.7 ps (tns -112.1), hold 34.6 ps (tns 0.0)
  eco before: FF setup 160.9 ps (tns 0.0), hold 10.7 ps (tns 0.0)
  eco edited: SS setup 12.2 ps (tns 0.0), hold 34.6 ps (tns 0.0)
  eco edited: FF setup 169.8 ps (tns 0.0), hold 10.7 ps (tns 0.0)

The database after global route read +13.4 ps of setup at SS on
placement parasitics, and the routed tile -12.7 ps on its extraction, mostly
on the depth-write outputs. The ECO moved their output multiplexers (AO221)
and port buffers to SLVT. In its first version the incremental timing
read -474.8 ps after these swaps, while a fresh session with the same 69
swaps read +12.2 ps, so each report in the ECO now recomputes the timing in
full. The cause inside the timer was not found.

Sign-off of run tile r2 ECO::

  setup/func/SS         0.012363 ns, u_export_skid.read_index to s1_column[108]/D
  output_setup/func/SS  0.012193 ns, u_depth_write_queue.read_index[1] to dpw_depth[44]
  hold/func/FF          0.011496 ns, s1_stored[140] to s2_stored[140]/D
  port_skew/func/SS/clk 0.04264 ns (at most 0.04717), u_return_skid.g_entry[0].data[381] at 0.4181, mean 0.3755
  drop/VDD              0.101 % (at most 0.5)
  drop/VSS              0.131 % (at most 0.5)

Results
-------

Slack is sign-off's, in mode ``func`` unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 6 ECO
     - tile r2 ECO
   * - setup at SS, TT, FF
     - +8.2, +135.8, +198.1 ps
     - +12.2, +116.4, +168.5 ps
   * - hold at SS, TT, FF
     - +17.3, +10.2, +3.0 ps
     - +34.6, +19.9, +11.5 ps
   * - setup in ``shift`` at SS
     - 5,378 ps
     - 5,381 ps
   * - port-register skew at SS (limit 47.2 ps)
     - 43.6 ps
     - 42.6 ps
   * - clock latency and skew at SS
     - 383.4 ps, 64.7 ps
     - 375.5 ps, 98.0 ps
   * - worst data slew at SS (limit 320 ps)
     - 305.1 ps
     - 283.4 ps
   * - chain links between clock gates
     - 7,010
     - 68
   * - hold buffers
     - 11,210
     - 7,180
   * - placed cells, cell area
     - 41,521, 5,955 um2 (73.7%)
     - 37,087, 5,614 um2 (69.5%)
   * - SLVT share, gated flops
     - 2.51%, 99.73%
     - 3.18%, 99.73%
   * - wire
     - 186,344 um
     - 206,435 um
   * - power on the virus run (leakage)
     - 6.074 mW (48.7 uW)
     - 5.949 mW (49.7 uW)
   * - IR drop, VDD and VSS
     - 0.120%, 0.111%
     - 0.101%, 0.131%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - cells swapped by the ECO
     - 8
     - 69

Each hold buffer is classed below by the worst hold path through it, at FF
in a session of its own on the final SPEF. The skew is the capturing
register's clock arrival less the launching register's, or less the mean
for a port.

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - endpoints
     - capture minus launch, mean and range
   * - functional, from an input port
     - 4,358
     - 686
     - +23.8 ps (-11.5 to +34.1 ps)
   * - functional, from a register
     - 767
     - 569
     - +8.5 ps (+0.7 to +33.1 ps)
   * - shift, from a register
     - 2,017
     - 1,988
     - +0.6 ps (-17.1 to +37.0 ps)
   * - shift, from ``scan_in``
     - 32
     - 8
     - +6.7 ps (-6.9 to +24.9 ps)
   * - no timed path through the buffer
     - 6
     - -
     - -

The mean clock arrival at the tile's registers, with the clk pin driven by
a BUFx4 and one corner a session, is 375.5 ps at SS and 220.7 ps at FF. The
views, written without that driver, read 357.2 ps and 213.2 ps, and the
midpoints of their shortest and longest clock paths are 350.7 ps and
215.5 ps.

Open items
----------

The first whole run ended in SIGNOFF FAIL on ``record`` alone, because cell
area, power and wire length moved by more than 2% from runs/signoff.csv.
Every other check passed. A run with ``--record`` wrote the new figures,
and the whole run after it ended in SIGNOFF PASS with 28 checks passed.
The ECO was run again after a comment in ``eco.tcl`` changed, and gave the
same database, netlist and views byte for byte.

The tile's clock skew rose from 64.7 ps to 98.0 ps at SS. The S1 gate's
registers sit 28 ps ahead of the mean (8 ps in trial a, where that gate was
RVT), and one of them (``s1_stored[51]``) 53.6 ps ahead. No check of the
tile holds its internal skew, but the block's skew target is 100 ps across
tile and spine.

The hold margin of 15 ps leaves 11.5 ps at FF. It puts 1,988 scan inputs
behind a hold buffer, against 146 in run tile h3 with a margin of 8 ps,
nearly all of them on links inside one gate. Most functional hold buffers
sit on outer-edge inputs, whose minimum now lies 4.3 ps below zero and
whose capturing registers sit on average 24 ps after the mean at FF.

The feed points were listed again from a copy of the block's floorplan with
the ring. The 1,204 points over the tile's own straps are unchanged. The
listing adds two VSS points on the tile's edge at (113.128, 0.0) and
(113.128, 75.6) um, which are the ring's rail stacks and land on no tile
shape, so ``signoff/vrs_tile.sources.toml`` was not regenerated.

The 1.25x IR check ran with this tile's drop and the top's drop of run q5,
which has no ring: worst tile instance 0.59% on VDD and 0.58% on VSS. The
tile's own drop at 1.25 times is 0.126% and 0.164%. The
tile's layout picture (``make image-tile``) was not redrawn.
