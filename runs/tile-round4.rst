Tile after the owed-return change, round 4
==========================================

Runs tile r4 to r6 rebuild the tile from synthesis on the RTL that
takes a depth return owed to an accepted export while ``enable`` is clear
(commit 740bed1). The change adds a comparison of the two S0 skids' fill
counts to the return skid's ready register. Synthesis gave 27,240 cells,
and the flow, constraints and pin places are those of run tile r3.

Run tile r4
-----------

Run tile r4 was built by ``make tile-signoff-inputs`` at commit 740bed1
(the flow of release 1.0) in 80 minutes, 61 of them in detailed route. It
routed with 0 violations, and the ECO swapped 56 cells::

  eco before: SS setup -5.3 ps (tns -13.6), hold 28.0 ps (tns 0.0)
  eco before: FF setup 140.8 ps (tns 0.0), hold 10.3 ps (tns 0.0)
  eco before: 11 pins over their slew limit
  eco slew pass 1: 1 drivers faster, 0 given back for hold
  eco edited: SS setup 18.0 ps (tns 0.0), hold 28.0 ps (tns 0.0)
  eco edited: FF setup 149.8 ps (tns 0.0), hold 10.3 ps (tns 0.0)
  eco edited: 10 pins over their slew limit

``signoff run signoff/vrs_tile.toml --release`` on it ended in SIGNOFF
FAIL, 27 passed, on ``electrical`` alone::

  fail slew/func/FF: 10 pins over; worst place3448/A 0.3275 ns (at most 0.32), clone9015/A 0.3268 ns (at most 0.32)
  fail slew/shift/FF: 10 pins over; worst place3448/A 0.3275 ns (at most 0.32), clone9015/A 0.3268 ns (at most 0.32)

The ten pins are loads of one net (``net3442``), which a BUFx24 in SLVT
drives to 115 loads through 46.6 fF of wire from x 40 um to the tile's
west end, where the ten sit. The driver is already the strongest buffer,
so no threshold-voltage swap of the ECO can sharpen the edge, and the ECO
makes no other kind of edit. The placement and global-route repairs had
no slew margin, and their estimated parasitics passed the net that the
routed extraction fails by up to 2.4%.

Every other check passed: setup +17.6 ps and hold +10.3 ps, IR, DRC, LVS,
gate-level simulation, mutants, equivalence and power (5.744 mW). The
ECO's database held 34,784 cells without fill and tap cells, 4,892 of them
hold buffers by name. A block run started on this tile's views was
stopped in its placement when the tile failed.

Fix
---

Run tile r5 repaired slew 10% under each pin's limit at placement and at
global route (``SLEW_MARGIN``, commit 748dd37). Neither repair changed a
net, and its repairs reported the same counts as run tile r4's through
global route, so it was stopped in detailed route. On its global route the ten pins read
278.7 ps, under the 288 ps that the margin sets, where the routed
extraction of run tile r4 read up to 327.5 ps: 17.5% more. Run tile r6
repairs with a 20% margin (256 ps, commit 18ce629).

Run tile r6
-----------

With the 20% margin the global-route repair found one slew violation and
buffered its net (``RSZ-0038 Inserted 1 buffers in 1 nets``). No pin then
read over 256 ps on global-route parasitics, after the timing repair too.
Detailed route ended with 0 violations, and the ECO swapped 64 cells::

  eco before: SS setup -11.7 ps (tns -31.5), hold 28.2 ps (tns 0.0)
  eco before: FF setup 152.0 ps (tns 0.0), hold 9.5 ps (tns 0.0)
  eco before: 0 pins over their slew limit
  eco edited: SS setup 18.1 ps (tns 0.0), hold 28.2 ps (tns 0.0)
  eco edited: FF setup 152.5 ps (tns 0.0), hold 9.5 ps (tns 0.0)
  eco edited: 0 pins over their slew limit

``signoff run signoff/vrs_tile.toml --release`` on it ended in SIGNOFF
PASS, 28 passed, in 1,118 s::

  output_setup/func/SS  0.017734 ns, u_depth_write_queue.read_index[0] to dpw_depth[200]
  setup/func/SS         0.0301 ns, u_output_queue.read_index[1] to u_output_register.word[106]/D
  hold/func/FF          0.009931 ns, exp_data[83] to u_export_skid.g_entry[1].data[83]/D
  port_skew/func/SS/clk 0.019621 ns (at most 0.04717), 0 of 3914 port registers over
  drop/VDD              0.13643 % (at most 0.5)
  drop/VSS              0.13657 % (at most 0.5)

The whole run on the tile's hand-off GDS, the own checks and the views'
reports were not run on tile r6 yet. They run in ``make signoff`` with the
block.

Results
-------

Slack is sign-off's, in mode ``func`` unless named. Cells are counted on
the ECO's database without fill and tap cells, hold buffers by name.

.. list-table::
   :header-rows: 1

   * - figure
     - tile r3
     - tile r4
     - tile r6
   * - setup at SS, TT, FF
     - +15.0, +121.5, +173.1 ps
     - +17.6 ps at SS
     - +17.7, +109.0, +152.3 ps
   * - hold at SS, TT, FF
     - +27.9, +16.0, +5.9 ps
     - +10.3 ps at FF
     - +27.9, +17.6, +9.9 ps
   * - setup in ``shift`` at SS
     - 5,403 ps
     - -
     - 5,397 ps
   * - slew pins over the limit
     - 0
     - 10 (at FF, up to 327.5 ps)
     - 0
   * - port-register skew at SS (limit 47.2 ps)
     - 17.7 ps
     - -
     - 19.6 ps
   * - IR drop VDD, VSS (limit 0.5%)
     - 0.101%, 0.105%
     - passed
     - 0.136%, 0.137%
   * - cells, hold buffers
     - 34,941, 5,191 (counted as placed)
     - 34,784, 4,892
     - 34,781, 4,888
   * - cell area, wire
     - 5,451 um2, 194,016 um
     - 5,440 um2, 195,170 um
     - 5,440 um2, 195,190 um
   * - power on the virus run
     - 5.762 mW
     - 5.744 mW
     - 5.744 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The views of run tile r6 read a clock insertion of 207.5 ps (fast) and
343.5 ps (slow) at the registers, against 208.9 and 345.2 ps for tile r3.
The block run on these views (run top v1) started at commit 18ce629.

Later runs on the same database
-------------------------------

In a clean checkout at commit 9056bb8, ``signoff run`` on tile r6 gave
``SIGNOFF PASS vrs_tile: 28 passed`` as a whole run, and with
``--release`` both in its own run and in the ``tile_signoff`` step of
``make signoff`` (622 s), with the figures above.

Not run or not judged
---------------------

The rise in IR drop from 0.101% to 0.136% between tile r3 and tile r6 was
not traced. Both pass the tile's 0.5% share. The cell counts of tile r3
and of this round may not come from the same counting method, so their
difference is not read as a change.
