Top full pass
=============

This is the top level's first pass from global route toward sign-off. It
reached the clock tree and a global route with zero overflow, and stopped
before detailed routing on hold at the fast corner (see Route). The top
reads the tile through the views of the routed tile
(``vrs_tile.lef``, ``vrs_tile_slow.lib`` and ``vrs_tile_fast.lib``, written
by ``make views-tile`` one corner a session), and every stage of
``flow/vrs_top.mk`` hashes them, so a new view reruns what depends on it.
That happened once in this pass: the tile's ECO views replaced the first
ones while the clock tree was started, and placement ran again on them
(run p3). Each run is at eight threads. Slack is at SS in mode ``func``
and hold at FF, with 5% derates.

Global route
------------

Run n, the last placed run of the previous record, left a total overflow of
5,134 after 12 extra iterations, 1,839 cells of it in the strip's crossbar
columns and 1,353 over or beside the tiles. Most cells were short of
vertical tracks, and their capacity varied from 2 to 27 tracks a cell
where no cell or pin stood. The cause was the spine's own power grid. Its
rails reached the M7 straps through stacked vias as wide as the strap, so
every rail crossing left a 0.52 um pad on M3 and on M5, every 0.54 um
along each strap::

    VSS via VIA23_1_15_36_36     M3 -261 -14 261 14      (15 cuts)
    VSS via VIA45_1_9_58_58      M5 -244 -23 244 23      (9 cuts)

With two straps every 2.592 um, about 45% of the vertical tracks in the
band and the strip were blocked. The stacks are now two cuts across
(``add_pdn_connect -max_columns 2``), and the router's M3 resources rose
from 1.21 to 1.82 million and M5 from 0.93 to 1.37 million. On run n's
placement the overflow fell from 5,134 to 32 (trial E1).

The 32 cells left were the eight tiles' ``scan_en`` pins. The tile puts
its scan pins on its outer edge, and ``scan_en`` is the only one of them
that no port feeds directly, since one block port drives eight tiles and
the spine. Its pin lies 2.8 um from the tile's west corner, inside the
abstract's obstruction (which starts 0.68 um in), on the die's edge, so the
router could reach it only by a horizontal run over the tile. Each row of
tiles now stands 0.54 um (two rows) in from its die edge, the ports over
the other outer-edge pins reach across that margin onto their pins, and
``scan_en`` runs along the margin. The die grows from 200.88 to 201.96 um.
Band height (49.68 um) and strip width (64.8 um) stay as derived.

With both changes global route reaches zero overflow on the placed block
(run p1, 16 extra iterations, run p2, 10).

Spine scan
----------

``flow/vrs_top/stitch.tcl`` stitches the spine's scan flops after global
placement: 10,315 flops on ``clk`` into chains 64 to 78 (687 or 688 each)
and 339 on ``pclk`` into chain 79. Synchronizer stages keep plain flops and
stay off the chains. The chains are cut into columns west to east and run
up and back down each column, as in the tile. With every spine scan port at
the west end, the strip's chains ended 500 um from their ports, and placed
setup missed by 163 ps before repair and 57 ps after it, on
``scan_out[73]`` and ``scan_out[78]`` (run p1). The ports of the ``clk``
chains are now placed after stitching, each at the nearest free place on a
die edge that no tile covers (a channel or the strip's end): 3 to 9 um
from the strip's chains' ends and 91 to 168 um from the band's. Placed
setup is then +42.8 ps with no repair needed.

``make check-scan-top`` traces every chain and fails on each of five
planted faults. Its enable trace needed a deeper search, because
``scan_en`` reaches the strip through 72 repeaters.

Clock tree
----------

The tree builder's own result balanced the spine's flops against the
tiles' largest insertion delay (the view's ``max_clock_tree_path``, 479 ps
for a falling edge) and put the 65 clock gates on the tiles' branch. The
spine's flops then arrived at 840 to 936 ps at SS and the tiles' pins at
391 to 437 ps, with 168 delay buffers, and setup missed by 337 ps before
repair. With ``-no_insertion_delay`` the spine's flops spread over 424 to
631 ps. A second ``clock_tree_synthesis`` call for the tiles alone stops
with CTS-0065.

The tiles' clock pins are therefore taken off the clock before the tree is
built (``flow/vrs_top/cts.tcl``) and get a branch of their own after it
(``flow/vrs_top/tile_clock.tcl``): a trunk from the port to the middle of
the tile columns and out to each column, and a chain of padding buffers
behind each trunk buffer. The target at each tile's pin is the spine's mean
arrival less the tile's insertion delay, taken as the midpoint of the
view's shortest and longest clock tree path (372.7 ps at SS). The farthest
column could not be reached before 366 ps, so the spine's tree got five
padding buffers as well. The tiles' registers then sit at 734 to 744 ps
against the spine's mean of 730.5 ps.

Repair after the tree (SKIP_CTS_REPAIR_TIMING, ``post_cts.tcl``) added
8,383 hold buffers, most on scan inputs, and left one setup miss of
223.9 ps on ``rst_n`` into ``u_reset/u_core_sync``. That one was the
constraint: ``rst_n``'s input delay was referenced to the mean register,
730 ps after the edge once the tree stood, under a maximum delay of one
period. The asynchronous resets now take an input delay on their clock
alone. The layout of this pass was built with the constraint before that
change.

Route
-----

``make route-top`` started on that tree with zero overflow in view: global
route with the tree and the hold buffers needed 15 extra iterations (41
cells over at the fifth, 17 at the tenth, 8 at the fifteenth, all at the
corners of ``u_tile_3`` and ``u_tile_7`` by the band's east end, on
``bank_count`` wires) and ended at zero. The repair that follows it, on
global-route parasitics in a fresh session, then found 3,593 hold
violations, worst -67.1 ps. After 1,400 iterations in 35 minutes it stood
at -32.8 ps and -15,481 ps of TNS, and the run was stopped before detailed
routing, because it was not converging in a useful time.

Timed afresh on ``4_cts.odb`` (both corners, estimated parasitics), hold at
FF misses at 3,961 endpoints, worst -130.1 ps::

    gen_tile_port[6].u_input_buffer/head_data[78]$_DFF_P_/D  649.84  519.75 -130.09 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - input buffers, D (the tiles' ``rt_data``)
     - 2,659
     - -130.1
   * - bank queues, SI
     - 542
     - -69.7
   * - input buffers, SI
     - 179
     - -48.9
   * - launch registers, D
     - 165
     - -29.2
   * - bank queues, D
     - 145
     - -33.0
   * - configuration, core side, D
     - 14
     - -85.8

A session with the fast corner alone, as sign-off times it, gives the same
-130.1 ps. The session that built the tree had passed hold at FF
(+3.6 ps). Its own latency report gave the tiles an internal latency of
413.8 ps at the fast corner, which is the slow view's longest clock tree
path, so with both corners loaded it timed the tiles from the slow view at
FF and saw none of these misses.

The misses come from the clock tree in two ways. The tree builder leaves
the gated branches of the input buffers up to 114 ps after the spine's
mean at SS (844 against 730.5 ps), while the tiles' registers sit at the
mean. And the two trees scale apart between the corners. The tile's own
tree is short and made of cells, and its insertion falls from 331 to 414 ps
at SS to 194 to 250 ps at FF. The block's tree is long and made of wire,
whose resistance is the same at both corners. At FF the tiles' registers
start at 408 ps while the spine's reach 698 ps::

    214.67         network latency u_tile_6/clk
            698.10 network latency gen_bank[0].u_bank_queue/gen_entry[3].data[83]$_DFF_P_/CLK
    193.54    0.00 internal clock latency

Padding the tiles against the slow corner alone therefore leaves them early
at FF. The next pass needs a shorter spine tree (no padding in front of it,
which needs a faster branch to the far tiles), the spine's gated branches
balanced, and the tiles' branch and the input buffers' clock gates sharing
most of their path, so that the paths between them keep their balance at
both corners.

Detailed route
--------------

A second route of the same tree (run p4, the stages rerun on the changed
reset constraint) left out the repair after global route
(``SKIP_INCREMENTAL_REPAIR``), so that the pass reaches a routed database
with its hold misses listed rather than stopping in the repair. Global
route again ended with zero overflow (1,197,649 um of wire, 33.3% of the
resources). Detailed route then took 34 minutes for its first pass at eight
threads and about 23 GB of memory, and left 53,370 violations, most of them
on M2 and M3 (shorts, end-of-line keep-outs and spacing) and 6,858 metal
spacing violations on M6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       85    802      0   4124      0   1445      0    532      0   6858      0      5
    Short                0   3469    170   2887     15   1913     26    233     25    481     10     43
    eolKeepOut           0   7179      0   1796      0   3250      0    646      0    411      0      0

The second pass took 39 minutes and left 19,734, the third 33 minutes and
17,392, two thirds of them on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       26    178      0   2235      0    304      0    304      0    656      0      1
    Recheck             12    316      0   3675      0     28      0      0      0      0      0      0
    Short                0    550     38   2242      4    457      6     38      1     32      0      1
    eolKeepOut           0   2028      0    837      0   1329      0    369      0     37      0      3

The route was stopped there, since the third pass removed only 12% of the
violations. The router writes the places of its violations only every fifth
pass, so they were not located. M3 is the lowest vertical layer, and the
crossbar columns in the strip were the place where global route had run
short of vertical tracks before (run record "Top placement"), so they are
the first place to look. Global route's zero overflow did not carry over to
the detailed router. The pass has no final database, netlist, SPEF or GDS of
the top, and no whole sign-off run of it.

A global-route probe on the tree's database supports that. With M3 derated
to half its tracks (a layer adjustment of 0.5 in place of the flow's 0.25)
and no overflow-removal iterations, 3,582 of the 5,008 cells of vertical
overflow (M3, M5 and M7) fall in the crossbar columns, 1,265 in the
channels and margins beside the tiles and 161 in the band. The crossbar
columns therefore have less vertical room than global route's averages
show, and the next pass should give them more width or fewer cells per
column before it routes again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - hold (ps)
     - GRT overflow
   * - n
     - previous record's last run
     - +20.4
     - +6.5
     - 5,134
   * - E1
     - run n with stacks two cuts across
     - -
     - -
     - 32
   * - p1
     - routed tile's views, edge margin, spine chains
     - -57.2
     - -
     - 0
   * - p2
     - chain ports beside the chains' ends
     - +38.5
     - -
     - 0
   * - p3
     - p2 on the tile's ECO views
     - +38.5
     - -
     - 0
   * - p3 tree
     - spine's tree, tiles' own branch
     - -223.9
     - +3.6
     - -

The p3 tree's setup miss is the ``rst_n`` constraint above. Its hold figure
is the building session's; timed afresh it is -130.1 ps at FF (see Route).

Rows for the run list (placement rows at SS with ideal clocks, the tree's
row with the built tree and estimated parasitics):

.. list-table::
   :header-rows: 1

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
   * - top p1
     - top
     - placement
     - -57.2
     - -343
     - -
     - 0
     - -
     - -
     - top full pass
   * - top p2
     - top
     - placement
     - +38.5
     - 0.0
     - -
     - 0
     - -
     - -
     - top full pass
   * - top p3
     - top
     - clock tree
     - -223.9
     - -224.0
     - -130.1
     - 0
     - -
     - -
     - top full pass

Not done in this pass: detailed route, the final database, netlist, SPEF
and merged GDS, the routed picture and the whole sign-off run. A run of
``signoff run signoff/vrs_top.toml --early`` on ``4_cts.odb`` with the
changed constraint passes lock, sdc, constrained, exceptions and the tap
rule (SIGNOFF PARTIAL). It needed a typical-corner view of the tile, which
``make top-typical-view`` writes from the tile's ECO database.
