Release 1.0
===========

Release 1.0 hands over the tile from run tile r3's ECO database and the
block from run u2's final database. No ECO round was taken on run u2
(record "Block, sixth round: ECO and sign-off"), so its final database is
its routed one. The block is not signed off, and what stays open is listed
at the end and in ``signoff/pending``.

Hand-off GDS of the tile
------------------------

The block merges a copy of the tile's GDS whose via cells carry the prefix
``vrs_tile_``, because pdngen names its vias by cut array alone. Until this
release the copy was made by the block's flow, so no run of the tile had
judged the file that the block merges, sign-off's ``levels`` stayed open
and the block's power counted the tiles from a figure stated in its
configuration. The tile's flow now writes the copy as its hand-off GDS
(``make gds-tile``, 10 via cells renamed), and both levels read it.

The tile's whole run on that file::

   SIGNOFF PASS vrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal run tile r3's (setup +15.0 ps, hold +5.9 ps, 5.7621 mW).
The block's ``levels`` and ``power`` on run u2 then read::

   PASS  power        4 of 4 items passed, 196 s
           note: each vrs_tile counts with the 5.762 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=84.813

so the stated tile power was taken out of the block's configuration.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - ``--release``
   * - tile
     - SIGNOFF PASS, 28 passed (hand-off GDS, this release)
     - SIGNOFF PASS, 28 passed, 1,314 s
   * - block
     - SIGNOFF FAIL, 22 passed, 9,895 s (run u2, before the hand-off GDS)
     - see below

Rebuild from an empty build folder
----------------------------------

``make signoff`` ran on this release in a second checkout with its own,
empty build folder. A first attempt on an earlier machine rebuilt the tile
in 5,311 s, to the same database as run tile r3, and was stopped in the
block's build when that machine was replaced. The second attempt started
from an empty folder again, with the CI run beside it for its first 17
minutes. Each stage's wall time, from its stamp:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tile synthesis, placement, tree
     - 1, 9.4, 9.9 min
     -
   * - tile route, final, ECO
     - 84.6, 2.1, 3.3 min
     - the same database as run tile r3 (SHA-256 28154e88...)
   * - tile report, views, hand-off GDS, picture
     - 3.2 min
     - the same LEF as run tile r3 (9974ab0f...); the GDS has the same
       geometry as tile r3's (klayout's layout comparison, first attempt)
       and another hash, because the writer stamps each cell with the time
   * - ``tile_build`` in all
     - 6,768 s
     -
   * - block synthesis, placement with ring sizing, tile means
     - 1.4, 25.1, 1.2 min
     -
   * - block tree
     - 36.3 min
     - after its repair setup +0.1 ps at SS and hold +5.3 ps at FF, as run
       u2
   * - block global route
     - 25.7 min
     - ``top-grt-gate``: overflow 0, setup -7.8 ps at SS, hold +1.7 ps at
       FF, 20 slew pins, as run u2
   * - block detailed route, final
     - 27.6, 4.7 min
     - the same final database as run u2 (SHA-1 3ded19698cf1)
   * - block ECO
     - 57 min
     - one round, setup -29.6 ps at SS, not taken, as in run u2; then the
       stage stopped (below)

The block's ECO stage stopped without writing its outputs, because it
failed when no round was taken and its input read failing endpoints::

   eco-top: round 1 reads worse than its input, not taken
   eco-top: 0 rounds taken, the stage's result is 6_final.odb
   eco-top: no round taken, and the input reads failing endpoints
   make[3]: *** [flow/vrs_top.mk:739: run-eco-top] Error 1

Run u2's final database had been copied to the ECO's output paths by hand,
so a rebuild could not reach the block's sign-off. This is review row
C29's case. The stage now writes the final database, SPEF and GDS from its
input when no round is taken and reports the misses in its summary, and
the second attempt resumed from its stamps. Before the stop, the tile's
``--release`` run had passed again on the rebuilt tile::

   SIGNOFF PASS vrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

in 455 s, and the block's run had failed at once on the missing ECO
outputs. The own checks that read only the netlists passed (the
four-state check, the tile's checks, the block's scan chains, scan shift
through all 80 chains, SLVT share and gated flops), the
block's floorplan check failed on its pending row, and the checks that
read the block's sign-off run could not run.

On resuming, the ECO's repair, global route and its repair logged the same
lines as in the first attempt, but its detailed route did not repeat its
path. The first attempt's route ended after 26.7 minutes with one
violation; the second spent 56.5 minutes, 8 violations long in its
stubborn-tile passes, on the same twelve threads, and also ended with one.
The round's checks then read as in the first attempt (setup -29.6 ps at
SS), so it was not taken again. The cause of the difference in the route
was not traced. The resumed build, the block's sign-off
with ``--release``, the own checks that read it and the views had not
finished when this record was written.

Hand-off views
--------------

``make views`` wrote both levels' views in 20 minutes, one corner and one
mode a session. The parasitics are those of each level's whole sign-off
run, and the block's timing reports read as sign-off does: setup -0.2 ps at
SS and hold -2.1 ps at FF in mode ``func``, and the tile +15.0 ps and
+5.9 ps. In mode ``shift`` the block's reports read hold +3.0 ps at FF
where sign-off's shift timing reads -2.1 ps at the same tile-to-spine
endpoints as in ``func``. The reports read the mode's SDC with
``scan_en`` held high, and sign-off's shift mode differs there. That
difference was not traced further. The tile's LEF is run tile r3's own (its hash equals the one
that ``make views-tile`` recorded). The SHA-256 of each file, from
``build/views/views.sha256``:

.. code-block:: text

   d848510b2229f8eda0abafc8831e930f0c6f085ae05adbd94a0e4320e42e54c0  vrs_tile/reports/timing_func_fast.rpt
   f324642e57c46879a7cf2afdf94101fb960af38ea8a2be40f71e5458b6aa6e20  vrs_tile/reports/timing_func_slow.rpt
   e56b6f1da7c2958212a3c21bb56806327736d17137d62906768c87925b9600d2  vrs_tile/reports/timing_shift_fast.rpt
   165c7ce10670f7e5da4c6178ccee689ef7e84796d86ef4102003a850553e37e5  vrs_tile/reports/timing_shift_slow.rpt
   6cb170d65f1b4ea454398ebe59431ec3e9df04ed5dcfe57116292dc3dbe12c39  vrs_tile/vrs_tile.gds
   9974ab0fe9ed70ec636617b6b1eb22c31dbc6d353dfbf0651739904c97e709bd  vrs_tile/vrs_tile.lef
   93952aa669cd47e8c576a64c9bb404fc91df9bb5e05e82063419ee1dc08fff31  vrs_tile/vrs_tile.v
   51426fe8047b601c57224ee64e349f54f3d10798b60de397612272e7729302db  vrs_tile/vrs_tile_fast.lib
   0469e737edf6772f050c2a2770deb7889c91347aa99d287a606f943d493fbb42  vrs_tile/vrs_tile_fast.spef
   9c71a5b08a346fedd5ab8ca1ed8dc80fcde005db7ee3982e8eb978206bc27964  vrs_tile/vrs_tile_func.sdc
   ae693e5c9f7f3feb29e476950a7bd12f9ec2088e7c21482a6780df791c0380b7  vrs_tile/vrs_tile_shift.sdc
   2d760ea08046e28edc113f20a65372ccc52924e73fd6b3d28e9a6d724a1feb3e  vrs_tile/vrs_tile_slow.lib
   0469e737edf6772f050c2a2770deb7889c91347aa99d287a606f943d493fbb42  vrs_tile/vrs_tile_slow.spef
   82606c602fb9b9f5cd03ac9059b3647833162587e078a40a99e1eca042f577a6  vrs_top/reports/timing_func_fast.rpt
   ac04a67463d59ed42264480d22ec66593271323771e17d5cc307c982c587b12e  vrs_top/reports/timing_func_slow.rpt
   96e1aaaf4bc7a46fd9a95840e6a9decdeda27b22ae6dd115af822abc8f86be30  vrs_top/reports/timing_shift_fast.rpt
   28e3a0789fd758dd40a1a576087d64f06b150d00d748cfeb9c5b9998f8a59940  vrs_top/reports/timing_shift_slow.rpt
   ed5da897117cef6922ff4e9209f8b4a13e64888b72f0c8111ef1ca806583e2fd  vrs_top/vrs_top.gds
   1c9608cc95044d8566cc03bac94f8637bf5acaac2b7f722f887bf499f0bf0c78  vrs_top/vrs_top.lef
   20a9f2040e7cafb9073efe23ebe7fc7fec1aafd6f31f754e7f9c21a068f5dfbd  vrs_top/vrs_top.v
   3bdceaf972a15722786fe45239bba7f71c34a2ca7720b03db132b8df78008875  vrs_top/vrs_top_fast.lib
   dce27abd3d09111cfae3aa7248c60cbcd6e21c3c913e29a23368f0ec4550732d  vrs_top/vrs_top_fast.spef
   3e1c92f97c2a15868806f1c6b3a416767e06d763216401efcbff1238ed9a44b0  vrs_top/vrs_top_func.sdc
   d5cdbc9ad995d4c0d2976b5d3924174082281264ea5f11b5c780d098e9018750  vrs_top/vrs_top_shift.sdc
   dde0af0a78f3bbf6368c94df98ecc0adfdae55e46c33d58abc44399cc5fe4437  vrs_top/vrs_top_slow.lib
   dce27abd3d09111cfae3aa7248c60cbcd6e21c3c913e29a23368f0ec4550732d  vrs_top/vrs_top_slow.spef
