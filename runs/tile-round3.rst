Tile clock tree, round 3
========================

Run tile r3 rebuilds the tile from its clock tree so that the tile's own
register spread fits the block's 100 ps of flat skew. Synthesis gave the
netlist of run tile r2 again (same SHA-256). Placement ran again because
the constraints changed (below), and every later stage ran from it.

Cause
-----

Run tile r2 ECO's registers spread over 98.0 ps at SS and 62.5 ps at FF,
measured one corner a session on its final SPEF with clock gates left
out. Three faults of the tree made most of it.

- The six gates with port enables were swapped from RVT to SLVT after the
  tree was built, so the builder had balanced their branches with the
  slower gate. The S1 gate's 717 registers sat 21.3 ps ahead of the mean at
  SS.
- The builder left ``s1_stored[51]`` on a branch net one level above the
  leaf buffers, 53.6 ps ahead of the mean at SS.
- The trim stopped at the mean at SS and left every chain above a gate
  with a port enable as built. The registers behind those chains sat
  after the mean at both corners.

.. list-table::
   :header-rows: 1

   * - registers (run tile r2 ECO)
     - count
     - offset from the mean at SS
     - at FF
   * - S1 gate
     - 717
     - -21.3 ps (down to -53.6 ps)
     - -9.6 ps
   * - S0 export skid entries
     - 484
     - +19.8 to +20.6 ps
     - +17.3 to +17.5 ps
   * - S0 return skid entries
     - 780
     - +32.9 to +33.5 ps
     - +25.5 to +26.0 ps
   * - ahead of the root gate
     - 23
     - +32.7 ps
     - +23.0 ps
   * - coverage write and stored gates
     - 54
     - +31.9 to +43.8 ps
     - +26.2 to +30.7 ps

The 1,321 registers that capture outer-edge inputs sat 22.5 ps after the
mean at FF on average, and every one of them after it.

Fix
---

``cts.tcl`` swaps the gates with port enables to SLVT ahead of the tree.
``clock_trim.tcl`` moves any register on a branch net to the net of the
nearest buffer that the branch drives, then trims and pads the tree one
buffer a round, re-measured each round on placement parasitics:

- A delay buffer comes out while the port registers behind it sit after
  the mean at FF on average, or, for a group without port registers, while
  that brings the group nearer the mean at both corners.
- A BUFx12 goes in ahead of a gate whose registers sit more than half a
  delay buffer ahead of the mean at both corners, unless its port registers
  would then come after the mean at FF.

A guard that kept setup on the gates' enables before repair (20 ps in
trial t2, 10 ps in t3) was tried and dropped. Before repair those enables read negative slack, which
the repair then mends (at SS after it, 37.5 ps or more on the S0 gates and
20.4 ps on the S1 gate).

The hold margin of the flow is 12 ps, and the ECO's setup margin 18 ps.
Sign-off times each corner in a session of its own, where the port budgets
name another reference register than the ECO's two-corner session. With a
margin of 12 ps the ECO read 13.2 ps at ``dpw_depth[227]`` and sign-off
7.9 ps.

Functional mode holds ``scan_en`` at 0 in sign-off, and the flow's mode
now false-paths its setup. In shift mode its budget is the block's 40% of
the shift period plus the scan-enable branch's longest delay at SS
(618.6 ps, u_tile_3) and the 15 ps window, and its minimum the branch's
shortest delay at FF (229.5 ps, u_tile_5) less the window. Both delays
were measured on the placed block of run top s2. ``signoff/vrs_tile.toml``
holds ``scan_en`` to these figures in shift mode.

Trials
------

Each trial rebuilt the tree and its repair on the placement of run tile
r2. Slack is the flow's, both corners in one session on placement
parasitics. Trials t2 and t3 carried the enable guard, which read the
slack in the wrong unit and so held the S0 chain by any negative slack.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spread at SS and FF
     - port registers at FF
     - setup at SS, hold at FF
     - hold buffers
   * - t2
     - swap before the tree, trim by corner, hold margin 15 ps
     - 47.6 ps, 28.5 ps
     - +7.3 ps
     - +18.0 ps, +14.8 ps
     - 5,951
   * - t3
     - as t2, hold margin 12 ps
     - 47.6 ps, 28.5 ps
     - +7.3 ps
     - +18.0 ps, +11.9 ps
     - 4,398
   * - t4
     - as t3, no enable guard
     - 50.3 ps, 21.4 ps
     - -4.0 ps
     - -0.8 ps, +12.0 ps
     - 3,997
   * - t5
     - as t4, buffers ahead of early gates
     - 49.4 ps, 24.8 ps
     - -4.7 ps
     - -2.0 ps, +11.7 ps
     - 4,248

The spreads are the trim's own figures. Trial t4 took up the scan-enable
branch's FF delay in mid-run, so its hold buffers are not counted on the
same constraints as t3's. Trial t5's worst setup path runs from
``u_export_skid.read_index`` to ``s1_column[106]``, the family that run
tile r2's ECO mended.

Run tile r3
-----------

The trim took 17 delay buffers out and put 4 in (the S1 gate, both
coverage stored gates and the coverage write gate). No register sat on a
branch net::

  clock_trim: round 13, clock_trim_delay_13 in ahead of u_s1_gate.u_icg, 717 registers -17.6 ps at SS and -7.5 ps at FF from the mean
  clock_trim: slow, registers -34.1 to +16.6 ps from the mean (spread 50.8 ps), port registers -23.4 ps on average
  clock_trim: fast, registers -13.8 to +13.3 ps from the mean (spread 27.0 ps), port registers -6.2 ps on average
  post_cts: slow setup -0.7 ps, tns -0.7 ps, hold 27.7 ps, hold tns 0.0 ps
  post_cts: fast setup 218.8 ps, tns 0.0 ps, hold 11.9 ps, hold tns 0.0 ps

The tree was judged again after global route, one corner a session on
global-route parasitics in mode ``func``: setup +19.1 ps at SS, hold
+11.4 ps at FF, registers spread over 43.1 ps at SS and 26.7 ps at FF, no
overflow and no slew or capacitance violation. Detailed route went from
15,449 violations to 0 in 57 minutes. The ECO then swapped 38 cells::

  eco before: SS setup 2.2 ps (tns 0.0), hold 27.9 ps (tns 0.0)
  eco before: FF setup 170.1 ps (tns 0.0), hold 5.9 ps (tns 0.0)
  eco edited: SS setup 20.2 ps (tns 0.0), hold 27.9 ps (tns 0.0)
  eco edited: FF setup 173.2 ps (tns 0.0), hold 5.9 ps (tns 0.0)

Sign-off of run tile r3::

  setup/func/SS         0.021166 ns, u_output_queue.read_index[0] to u_output_register.word[67]/D
  output_setup/func/SS  0.014995 ns, u_depth_write_queue.read_index[1] to dpw_depth[369]
  hold/func/FF          0.005932 ns, u_coverage.g_slot[18].data[11] to u_return_skid.read_index/SI
  port_skew/func/SS/clk 0.017662 ns (at most 0.04717), u_export_skid.g_entry[1].data[66] at 0.3462, mean 0.3639
  drop/VDD              0.10057 % (at most 0.5)
  drop/VSS              0.10543 % (at most 0.5)

Results
-------

Slack is sign-off's, in mode ``func`` unless named. The spread is the
latest less the earliest clock arrival over the tile's 8,421 registers,
with the clk pin driven by a BUFx4 and one corner a session on the final
SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - tile r2 ECO
     - tile r3
   * - setup at SS, TT, FF
     - +12.2, +116.4, +168.5 ps
     - +15.0, +121.5, +173.1 ps
   * - hold at SS, TT, FF
     - +34.6, +19.9, +11.5 ps
     - +27.9, +16.0, +5.9 ps
   * - setup in ``shift`` at SS
     - 5,381 ps
     - 5,403 ps
   * - register spread at SS and FF
     - 98.0 ps, 62.5 ps
     - 32.1 ps, 23.9 ps
   * - register mean at SS and FF
     - 375.5 ps, 220.7 ps
     - 363.9 ps, 216.7 ps
   * - port-register skew at SS (limit 47.2 ps)
     - 42.6 ps
     - 17.7 ps
   * - outer-edge capture registers at FF
     - +22.5 ps on average, 1,321 of 1,321 after the mean
     - -1.0 ps on average, 525 of 1,321 after the mean (at most +9.3 ps)
   * - hold buffers
     - 7,180
     - 5,191
   * - placed cells, cell area
     - 37,087, 5,614 um2 (69.5%)
     - 34,941, 5,451 um2 (67.5%)
   * - wire
     - 206,435 um
     - 194,016 um
   * - power on the virus run (leakage)
     - 5.949 mW (49.7 uW)
     - 5.762 mW (46.2 uW)
   * - DRC, router violations
     - 0, 0
     - 0, 0

Each hold buffer is classed by the worst hold path through it, at FF in a
session of its own on the final SPEF, as in run tile r2. The skew is the
capturing register's clock arrival less the launching register's, or less
the mean for a port.

.. list-table::
   :header-rows: 1

   * - cause
     - tile r2 ECO: buffers, endpoints, skew
     - tile r3: buffers, endpoints, skew
   * - functional, from an input port
     - 4,358, 686, +23.8 ps
     - 2,850, 664, +0.9 ps
   * - functional, from a register
     - 767, 569, +8.5 ps
     - 1,452, 609, +9.0 ps
   * - shift, from a register
     - 2,017, 1,988, +0.6 ps
     - 861, 849, +1.1 ps
   * - shift, from ``scan_in``
     - 32, 8, +6.7 ps
     - 28, 8, -0.4 ps
   * - no timed path through the buffer
     - 6
     - 0

Views
-----

``make views-tile`` writes each Liberty view in a session with its own
corner's libraries alone, from the ECO's database and SPEF. The views of
run tile r3 read a clock-to-output of 288.0 ps at ``rt_valid`` in the fast
view and 502.4 ps in the slow one (smallest load), and a clock insertion of
208.9 ps and 345.2 ps at the registers without the clk driver.

Open items
----------

The whole ``signoff run signoff/vrs_tile.toml`` first ended in SIGNOFF
FAIL on ``record`` alone, with the ECO's setup margin of 12 ps, because
cell area, power and wire length moved by more than 2% from
runs/signoff.csv. After the ECO with 18 ps, a run with ``--record`` wrote
the new figures and ended in SIGNOFF PASS, and so did the whole run after
it.

Hold at FF is 5.9 ps, 0.9 ps above the block's need, on a scan link into
``u_return_skid.read_index``. The ECO's 7 ps was not reached, because no
cell of that path has a slower twin. The next path reads 8.3 ps.

The outer-edge capture registers sit 1.0 ps ahead of the mean at FF on
average, but 525 of them sit after it, most of them in the return skid's
entries (1.2 and 2.6 ps after it on average). At the tree, on placement parasitics, those
entries read -0.8 and +0.5 ps. Hold buffers from registers rose from 767
to 1,452, since the S1 registers now sit 7.1 ps after the mean at FF and
the S0 export entries 5.7 ps ahead of it.

The edge ports' ring delays measured on run top s2 are 44.5 ps in and
45.4 ps out at SS, against the 38.2 ps and 39.1 ps of run ring 1 that the
tile's edge budgets still use.

The false path on ``scan_en``'s setup in the flow's own mode rests on the
modes alone (shift and capture), as the block's does. No proof or bench
assertion covers it.

At 20:46 an outside SIGTERM ended the make processes of the route stage
and of the final stage that followed it, while the route stage's ORFS run
went on to finish its detailed route and fill. The stage's stamp was then
written by the stage runner on the same inputs with no command, and
``5_1_grt.log``, which the ended second start had overwritten, was
restored from the first start's console log. The global route run for
judging and the route stage's own gave the same database (SHA-1 prefix
5ad646bce67c338949de).

The tile's layout picture (``make image-tile``), the 1.25x IR check and
the flat skew across tile and spine were not run.
