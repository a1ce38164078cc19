Release 1.0
===========

Release 1.0 hands over the tile from run tile r3's ECO database and the
block from run u2's final database. No ECO round was taken on run u2
(record "Block, sixth round: ECO and sign-off"), so its final database is
its routed one. The block is not signed off, and what stays open is listed
at the end and in ``signoff/pending``.

The tag ``release-1.0`` first stood on commit 893ff2b. It was moved to a
later commit with the same flow and figures, whose views carry no time
stamps (section "Views without time stamps").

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
     - SIGNOFF FAIL, 25 passed, 10,715 s (release rebuild, run u2's
       database rebuilt); failed: routing, drc, slack, electrical, record

The tile's ``--release`` run gave SIGNOFF PASS again in the rebuild
(575 s). The block's ``--release`` verdict reads::

   SIGNOFF FAIL vrs_top (not signed off): 25 passed; failed: routing, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Each failing group fails on its row in ``signoff/pending`` with the same
figure as run u2's whole run: setup -0.17 ps at SS in ``func`` (one
endpoint), hold -2.1 ps at FF in ``func`` and ``shift`` (10 endpoints
from ``u_tile_4``'s ``rt_data``), 15 slew pins at SS (worst 339.8 ps at
``gen_bank[7].u_crossbar/_1445_/B1``, limit 320 ps), one M5 spacing
violation between ``scan_out_68_buffered`` and a VSS stack at (237.621,
0.270) um, and 16 M6.AUX.3 markers at the north ring's M6 strap ends in
231 of 1,155 windows. ``record`` stops because ``runs/signoff.csv`` has
no row for the block, which it gets only from a passing run. ``power``,
``ir`` and ``levels`` pass in this run with the tile's run linked (84.813
mW), which run u2's whole run left to a later, linked run.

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
was not traced. The stage then wrote its outputs from its input, as the
fix intends. That sitting ended while the block's sign-off ran.

The third sitting resumed from the content stamps, on this record's
commit, whose changes to the second attempt's are in the records and the
README only. No build stage ran again (``tile_build`` 4 s and
``top_build`` 7 s, stamps only). Each step's time in that sitting, from
``build/signoff/times.txt``, with its result:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile ``--release``
     - 575 s
     - SIGNOFF PASS, 28 passed
   * - block ``--release``
     - 10,715 s, of which the two timing audits at SS about 10,000 s, on
       one thread each
     - SIGNOFF FAIL, 25 passed (above)
   * - four-state check, tile checks, block scan chains
     - 1, 24, 105 s
     - pass
   * - block floorplan check
     - 10 s
     - fail, on 41 ring buffers 1.0 to 3.5 um from their ports (pending
       row ``top_floorplan``), as run u2
   * - scan shift through all 80 chains, SLVT share, gated flops
     - 358, 13, 18 s
     - pass: SLVT tile 3.01%, top 0.00%, block 2.48%; gated tile 99.73%,
       top 95.70%, block 99.18%
   * - flat timing, both modes at SS and FF
     - 788 s
     - fail, as in ``signoff/pending``: setup -0.2 ps at SS (1 endpoint),
       hold -6.1 ps at SS (19 endpoints) and -14.7 ps at FF (276
       endpoints), the same in ``shift``
   * - flat skew
     - 1 s (the flat sessions of the step before)
     - pass: 83.8 ps at SS, 67.2 ps at FF
   * - idle-to-full power
     - 1,299 s
     - pass: block 5.6% (5.818 mW idle, 103.318 mW full load), every tile
       5.5%, the clock network 78.6% of idle power
   * - IR at 1.25 times virus power
     - 3 s
     - pass: tile instances 0.32% to 0.55%, spine VDD 1.34%, VSS 1.39%
   * - utilization per region
     - 13 s
     - pass: fences 51.3% to 56.8%, rings 58.5% and 58.7%, band 20.7%,
       strip 29.2%
   * - views
     - 1,344 s
     - pass (below)

``make signoff`` ended with ``signoff_all: 16 passed, 3 failed`` (block
sign-off, floorplan check, flat timing) and exit status 1, as it must
while the block is not signed off.

Summed over the three sittings, the steps took 39,234 s (10.9 h) of
wall time: ``tile_build`` 6,768 s, ``top_build`` 10,752 s in the first
attempt (to the stop) and 6,447 s resumed (the ECO stage again, with its
slow route), the tile's ``--release`` 575 s, the block's 10,715 s, the own
checks 2,633 s and the views 1,344 s (the source checks and the stamp
reads take seconds). The first attempt's 212 s of block
sign-off that failed on the missing ECO outputs, its own checks and its
views of 193 s are left out of the sum. Without the ECO stop and its
second route, a run from an empty folder comes to about 32,800 s
(9.1 h), more than one eight-hour session, so it resumes from its stamps
in a second one.

Every figure of the README that this rebuild makes again came out the
same: setup, hold, slew and the router and DRC counts above; IR on both
rails and the 1.25-times check; the flat checks; SLVT, gated-flop,
utilization and idle-power figures. ``make top-ir-report`` on the
rebuild's sign-off output wrote a table whose 24 figures equal the
committed one's to the last digit shown; only the run names in its title
differ. ``make top-ir-maps`` drew maps of the same size in which 1 pixel
(VDD) and 5 pixels (VSS) of 251,433 differ by one colour level, so the
solver's last digits differ between the two sign-off runs; the committed
maps of run u2 stand. The routed picture written by the rebuild has the
same pixels as the committed one; the PNG differs only in its time stamps.

Hand-off views
--------------

``make views`` wrote both levels' views in 20 minutes, one corner and one
mode a session. The parasitics are those of each level's whole sign-off
run, and the block's timing reports read as sign-off does: setup -0.2 ps at
SS and hold -2.1 ps at FF in mode ``func``, and the tile +15.0 ps and
+5.9 ps. In mode ``shift`` the block's reports read hold +3.0 ps at FF
where sign-off's shift timing reads -2.1 ps at the same tile-to-spine
endpoints as in ``func``. The cause was traced later to the stock
clock-gate cells (section "Views without time stamps"). The tile's LEF is
run tile r3's own (its hash equals the one that ``make views-tile``
recorded). The SHA-256 of each file, from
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

The rebuild's ``make views`` (1,344 s) wrote 20 of these 26 files with the
same hashes, the tile's Liberty views, LEF, netlist, SDCs and reports among
them. The tile's GDS and SPEF did not carry the hashes listed above, and
neither did the block's, because the writers stamp the time:

.. code-block:: text

   3fc66ff131a323dfeea9b2dae9c8fed41eeaf76ba9e0ac936e1cb93ef177423c  vrs_tile/vrs_tile.gds
   4c791b8520ed216ff64211761baae330797bc0af4b36302cd47e22fbc0b607f0  vrs_tile/vrs_tile_fast.spef
   4c791b8520ed216ff64211761baae330797bc0af4b36302cd47e22fbc0b607f0  vrs_tile/vrs_tile_slow.spef
   c87f6509e6b4651ca766f5e9318387d79fc045e883ac111302363205bf8b8f74  vrs_top/vrs_top.gds
   63ed1e3b554df4b4a5096c10511c85451c654f2aee70849778eeaf6c4379389a  vrs_top/vrs_top_fast.spef
   63ed1e3b554df4b4a5096c10511c85451c654f2aee70849778eeaf6c4379389a  vrs_top/vrs_top_slow.spef

Each SPEF carries the extraction's ``*DATE`` line, and each GDS the
writer's time in every cell. The timing reports read from those SPEF files
are byte for byte the same as before. The rebuild's GDS files were not
compared with the earlier ones by geometry, because the earlier files are
not kept; the tile's GDS of the first attempt was, and matched tile r3's.
From the commit after this record, ``make views`` clears the SPEF's date
line and the GDS dates in its copies (section "Views without time stamps"
below).

Views without time stamps
-------------------------

The release rebuild's views left two questions. The tile's GDS and SPEF,
and the block's, did not carry the hashes of the earlier views, and the
block's shift-mode report read hold +3.0 ps at FF where sign-off reads
-2.1 ps. Both causes lie in ``make views``, not in the databases.

The GDS writer puts its time into the library record and into every
cell's record, and sign-off's extraction writes a ``*DATE`` line. The
views now clear those fields in their copies (``scripts/view_stamps.py``):
the GDS dates are set to zero, as KLayout writes them without time
stamps, and the date line to ``Thu Jan 01 00:00:00 1970``. Every other
byte is the file that sign-off read. The script stops on a GDS record
that it cannot read or a SPEF header without exactly one date line.

The timing reports had read the stock clock-gate cells ahead of the
parasitics. OpenSTA passes no clock edge through a gate whose test enable
is held at 1, so in mode ``shift`` the registers behind the gates went
untimed, which is the cause that the ECO's sessions had found on tile r3
(record "Block, sixth round"). The report sessions now read the gates
without their ``when`` condition, as the ECO's sessions do, and read the
parasitics again after the constraints. The first version of this change
also dropped the ``clock_tree_built`` setting ahead of the constraints, so
the port budgets counted from the ideal clock. Its tile reports read::

   vrs_tile, mode func, slow corner, parasitics vrs_tile_slow.spef
   worst slack max -374.1
   worst slack min -288.3

and its Liberty views had other hashes. The setting was put back in the
next commit, and the figures below come from that one.

The tile was rebuilt twice from empty build folders on this machine, in
two checkouts side by side (``make tile-signoff-inputs`` in one and the
first step of ``make signoff`` in the other, 5,987 s), each followed by
the tile's ``signoff run --release`` (SIGNOFF PASS, 28 passed, in both)
and ``make views-tile-handoff`` on that run's parasitics. Both rebuilds
gave tile r3's database (SHA-256 28154e88...) and the same 13 files, with
these hashes:

.. code-block:: text

   d848510b2229f8eda0abafc8831e930f0c6f085ae05adbd94a0e4320e42e54c0  vrs_tile/reports/timing_func_fast.rpt
   f324642e57c46879a7cf2afdf94101fb960af38ea8a2be40f71e5458b6aa6e20  vrs_tile/reports/timing_func_slow.rpt
   13c778caf94b49a637166d728594ae378f99de05ac41caa635afa0d03bf6290d  vrs_tile/reports/timing_shift_fast.rpt
   0e9e6a638748e780f9405096cc3f9b2f58d29ff9e7aff2fa9b0a2b2e030a8898  vrs_tile/reports/timing_shift_slow.rpt
   dde95dbb4f2b61ace5786b19d592fce7a24ed7c5806f36418d58ab06b928075e  vrs_tile/vrs_tile.gds
   9974ab0fe9ed70ec636617b6b1eb22c31dbc6d353dfbf0651739904c97e709bd  vrs_tile/vrs_tile.lef
   93952aa669cd47e8c576a64c9bb404fc91df9bb5e05e82063419ee1dc08fff31  vrs_tile/vrs_tile.v
   51426fe8047b601c57224ee64e349f54f3d10798b60de397612272e7729302db  vrs_tile/vrs_tile_fast.lib
   137fe42351998bee478644843d8b932395850365a205f63196a9dcb7400154e5  vrs_tile/vrs_tile_fast.spef
   9c71a5b08a346fedd5ab8ca1ed8dc80fcde005db7ee3982e8eb978206bc27964  vrs_tile/vrs_tile_func.sdc
   ae693e5c9f7f3feb29e476950a7bd12f9ec2088e7c21482a6780df791c0380b7  vrs_tile/vrs_tile_shift.sdc
   2d760ea08046e28edc113f20a65372ccc52924e73fd6b3d28e9a6d724a1feb3e  vrs_tile/vrs_tile_slow.lib
   137fe42351998bee478644843d8b932395850365a205f63196a9dcb7400154e5  vrs_tile/vrs_tile_slow.spef

Nine of them are the hashes of the release list above: the LEF, the
netlist, both Liberty views, both SDC files and the functional reports.
The GDS and the two SPEF files have new hashes, which each rebuild now
repeats. The shift reports changed with the gate cells and read as
sign-off does::

   vrs_tile, mode shift, fast corner, parasitics vrs_tile_fast.spef
   worst slack max 5609.7
   worst slack min 5.9

   vrs_tile, mode shift, slow corner, parasitics vrs_tile_slow.spef
   worst slack max 5403.2
   worst slack min 27.9

against sign-off's 5,403 ps setup in ``shift`` at SS and +5.9 ps hold at
FF on tile r3 (record "Tile clock tree, round 3").

The block was rebuilt in the second checkout on this machine as the next
step of its ``make signoff`` (``top_build`` 12,396 s, with the tile's
sign-off and CI beside it for part of the time), and its final database
came out as run u2's again (SHA-1 3ded19698cf1). The ECO's detailed route
took 29.1 minutes this time and again left one violation, and its round
read setup -29.6 ps at SS and was not taken. The view script's report sessions on
that database at FF, with the flow's extraction of the same database in
place of sign-off's, read::

   vrs_top, mode shift, fast corner, parasitics 6_final.spef
   worst slack max 5441.1
   worst slack min -2.1
   tns min -8.5

   vrs_top, mode func, fast corner, parasitics 6_final.spef
   worst slack max 212.8
   worst slack min -2.1
   tns min -8.5

which are sign-off's figures at FF in both modes, with the worst hold path
from ``u_tile_4`` into ``gen_tile_port[4].u_input_buffer``, as sign-off
reads it.

The block's views were then written in that checkout with ``make
views-top-handoff`` on the parasitics of sign-off's ``parasitics`` group
alone (``signoff run signoff/vrs_top.toml --only parasitics``, 286 s). On
the tile, that group's SPEF has the same hash as the whole run's once its
date line is cleared. The 13 files:

.. code-block:: text

   82606c602fb9b9f5cd03ac9059b3647833162587e078a40a99e1eca042f577a6  vrs_top/reports/timing_func_fast.rpt
   ac04a67463d59ed42264480d22ec66593271323771e17d5cc307c982c587b12e  vrs_top/reports/timing_func_slow.rpt
   ec5ad81b32314e57b9a8b4cc3a1073636756e5374b5cd7d591fcb91bc2db9205  vrs_top/reports/timing_shift_fast.rpt
   6113fdc5fde10ceae74acc79054acc2cbb45a8230253de534e444cf8412d7ce4  vrs_top/reports/timing_shift_slow.rpt
   a16c5f1ef76c36b7f6460ebaafa623348dcc02017f115ddc48376b40ed7a7015  vrs_top/vrs_top.gds
   1c9608cc95044d8566cc03bac94f8637bf5acaac2b7f722f887bf499f0bf0c78  vrs_top/vrs_top.lef
   20a9f2040e7cafb9073efe23ebe7fc7fec1aafd6f31f754e7f9c21a068f5dfbd  vrs_top/vrs_top.v
   3bdceaf972a15722786fe45239bba7f71c34a2ca7720b03db132b8df78008875  vrs_top/vrs_top_fast.lib
   a375f759b1258dbe7598d9a05affbd748d433321297b996c774515a764458720  vrs_top/vrs_top_fast.spef
   3e1c92f97c2a15868806f1c6b3a416767e06d763216401efcbff1238ed9a44b0  vrs_top/vrs_top_func.sdc
   d5cdbc9ad995d4c0d2976b5d3924174082281264ea5f11b5c780d098e9018750  vrs_top/vrs_top_shift.sdc
   dde0af0a78f3bbf6368c94df98ecc0adfdae55e46c33d58abc44399cc5fe4437  vrs_top/vrs_top_slow.lib
   a375f759b1258dbe7598d9a05affbd748d433321297b996c774515a764458720  vrs_top/vrs_top_slow.spef

Nine are the hashes of the release list above. The GDS and SPEF have new
hashes, without time stamps, and the shift reports read sign-off's shift
figures, setup +5114.7 ps and hold +12.2 ps at SS, +5441.1 ps and -2.1 ps
at FF. The block's GDS and SPEF have been written once in this form, so no
second rebuild has yet repeated their hashes. The ``make signoff`` of that
checkout goes on to both levels' sign-off runs and its own views step,
which will write them again.

Open items
----------

What stays open in release 1.0, each with its row in ``signoff/pending``
and the figure that the block's ``--release`` run or the own checks read
on the rebuild:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - fix it needs
   * - block setup at SS
     - -0.17 ps, one endpoint in ``func``
     - an ECO round that reads no worse than its input
   * - block hold at FF
     - -2.1 ps, 10 endpoints from ``u_tile_4``'s ``rt_data``, ``func``
       and ``shift``
     - as above
   * - slew at SS
     - 15 pins, worst 339.8 ps against 320 ps
     - as above; the ECO's repair clears them
   * - routing
     - 1 M5 spacing at ``scan_out[68]``'s wire beside a channel's VSS
       stack
     - chain ports off the tracks beside the channels' stacks
   * - DRC
     - 16 M6.AUX.3 in 231 of 1,155 windows, at the north ring's M6 strap
       ends
     - strap ends that cover their end pads
   * - sign-off record
     - no row for the block in ``runs/signoff.csv``
     - a passing whole run
   * - flat timing (own check)
     - hold -6.1 ps at SS and -14.7 ps at FF between tiles and spine
     - tile views with the block's clock transition and a hold margin at
       the tile's inputs
   * - clock shares (own check)
     - the tiles' means 15.6 and 14.9 ps apart (10 ps); spine registers
       up to +54.9 ps from the tiles' mean (20 ps)
     - a clock ECO that reads no worse than its input
   * - ring budget (own check)
     - 0.9 ps at FF at worst, against 1 ps of margin
     - ring sizing at the next block run
   * - block floorplan (own check)
     - 41 ring buffers 1.0 to 3.5 um from their ports (1 um)
     - room in the crowded stretches of the ring
   * - block shift-mode views
     - the block's ``shift`` reports read hold +3.0 ps at FF where
       sign-off reads -2.1 ps
     - traced to the stock gate cells and fixed in the views; the
       block's shift reports now read -2.1 ps (section "Views without
       time stamps")
   * - ECO route repeat
     - the ECO's detailed route on the same input took 26.7, 56.5 and
       29.1 minutes, with 1 violation each
     - not traced
