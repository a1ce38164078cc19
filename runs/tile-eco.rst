Tile timing ECO
===============

The routed tile of the run record "Tile full pass" missed four sign-off
items, each by a few picoseconds. ``make eco-tile`` closes them on that
database. It reads ``6_final.odb`` with the flow's own extraction, read
once for each of the SS and FF corners, swaps eight cells for another
threshold voltage of the same drive, and writes the flow variant ``eco``. ORFS then writes the final netlist, SPEF and GDS from it,
and ``signoff/vrs_tile.toml`` names that database and GDS. The flavors share
their outline and pins, so no cell moved and no wire changed.

The edits were chosen from the paths as sign-off reported them, with
sign-off's own SPEF of the full pass loaded for each corner. The stage
itself reads the flow's SPEF, so that it rebuilds from committed files.

Causes and edits
----------------

The registers ahead of the root gate (the S0 skid indices and readies, the
coverage snapshot and the wake register) hang on one chain of fifteen delay
buffers, which the tree builder added to balance this ungated branch against
the gated ones. It overshot. The branch's 23 registers arrived up to 48.6 ps
after the mean at SS, and 13 of them are port registers over the window of
5% of the period (47.2 ps). Three of the chain's buffers (``delaybuf_57_clk`` to
``delaybuf_59_clk``) went from LVT to SLVT, which brings the branch 8.5 ps
earlier at SS and 1.7 ps earlier at FF.

The hold miss from ``exp_valid`` to ``u_export_skid.write_index`` came from
the same late branch, since that register captures it. The earlier branch
gave back 1.9 ps, and ``_42285_`` (an OAI21 on the path) went from SLVT to
RVT for about 6 ps more. The slowest path through ``_42285_`` keeps 7.5 ps of
setup at SS.

The output setup miss on ``dpw_depth`` is the depth-write read select.
``u_depth_write_queue.read_index[0]`` drives all 384 depth outputs through
``place4079`` and ``_30009_`` and then two buffer trees. Those two cells and
``place4012``, the head of the second tree, went to SLVT.

The slew miss was one net, ``_22962_``, on which ``_41114_`` (an RVT INVx8)
drives 57 loads across the tile. It went to SLVT, and the worst pin went from
325.8 ps to 305.1 ps at SS.

A first version resized ``place3601`` (a BUFx3 that takes 131 ps with 40
loads) and put a hold buffer at the write index, legalized those two cells
alone and rerouted their four nets incrementally. Detailed route stopped
after 14 minutes with DRT-1231 on ``u_depth_write_queue.g_entry[2].data[88]/SE``,
a pin on a net that the ECO had not touched. The swaps alone closed every
item with sign-off's parasitics, so the resize and the buffer were dropped.

Results
-------

The edits were judged before anything was written, in the ECO's own
session with both corners loaded
(``build/vrs_tile/logs/asap7/vrs_tile/eco/6_0_eco.log``)::

  eco before: SS setup -5.6 ps (tns -16.5), hold 17.3 ps (tns 0.0)
  eco before: FF setup 189.7 ps (tns 0.0), hold -2.7 ps (tns -2.7)
  eco before: 16 pins over their slew limit
  eco edited: SS setup 7.5 ps (tns 0.0), hold 17.3 ps (tns 0.0)
  eco edited: FF setup 198.0 ps (tns 0.0), hold 2.9 ps (tns 0.0)
  eco edited: 0 pins over their slew limit

The whole sign-off run on the full pass's database read::

  output_setup/func/SS   -0.006383 ns, u_depth_write_queue.read_index[0] to dpw_depth[363]; 5 of 590 endpoints miss
  hold/func/FF           -0.001488 ns, exp_valid to u_export_skid.write_index/D; 1 of 16910 endpoints miss
  port_skew/func/SS/clk  0.048603 ns (at most 0.04717), u_coverage.snapshot_due at 0.432, mean 0.3834; 13 of 3909 port registers over
  slew/func/SS           16 pins over; worst place3524/A 0.3258 ns (at most 0.32)

and on the ECO's database::

  setup/func/SS          0.008234 ns, exp_valid to u_export_skid.g_entry[1].u_gate.u_icg/ENA
  output_setup/func/SS   0.009978 ns, u_depth_write_queue.read_index[1] to dpw_mask[11]
  hold/func/FF           0.002961 ns, dpr_valid to u_return_skid.write_index/D
  port_skew/func/SS/clk  0.043641 ns (at most 0.04717), u_coverage.write_mask[6] at 0.427, mean 0.3834; 0 of 3909 port registers over
  slew/func/SS           0 pins over; worst place3524/A 0.3051 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - full pass
     - ECO
   * - setup slack, SS
     - -6.4 ps
     - +8.2 ps
   * - hold slack, FF
     - -1.5 ps
     - +3.0 ps
   * - port-register skew, SS (limit 47.2 ps)
     - 48.6 ps
     - 43.6 ps
   * - worst data slew, SS (limit 320 ps)
     - 325.8 ps
     - 305.1 ps
   * - clock latency and skew, SS
     - 383.4 ps, 69.7 ps
     - 383.4 ps, 64.7 ps
   * - cells, cell area
     - 41,521, 5,955 um2
     - 41,521, 5,955 um2
   * - power on the virus run (leakage)
     - 6.065 mW (48.5 uW)
     - 6.074 mW (48.7 uW)
   * - IR drop, VDD and VSS
     - 0.118%, 0.108%
     - 0.120%, 0.111%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The IR figures differ in their sources as well. The full pass fed the tile
over its whole M6 straps. The ECO's run feeds it at the 1,204 M7-to-M6 via
locations that the block grid places over every tile (602 a rail, on 14
straps a rail), as the plan's section "Power" asks. ``make feed-tile`` lists
them from a copy of the block's placed database and generates
``signoff/vrs_tile.sources.toml``.

The timing views were written again from the ECO's database, one corner a
session. The clock insertion at the registers is 364.2 ps in the slow view
and 214.7 ps in the fast view, and the clock-to-output of ``rt_valid`` is
553.9 ps and 314.4 ps.

Open items
----------

The whole run reads SIGNOFF FAIL only because the pending rows for slack,
clocks and electrical now match nothing ("nothing fails under the pending
row: remove the row"). Every check itself passes, and record is open until
``runs/signoff.csv`` holds the tile's row.

The margins are small. Hold at FF is 3.0 ps, on ``dpr_valid`` to
``u_return_skid.write_index``, the twin of the repaired path, into a register on the
same branch. Flat timing of the block read hold inside a tile 4
to 6 ps worse than the tile alone, so this path can miss there. Setup at SS
is 8.2 ps, and port-register skew leaves 3.5 ps of its window. Flat timing
of the block has not been run on the ECO's database. The tile's own
``make report-tile``, on the flow's SPEF, reads 7.7 ps of setup at SS and
2.9 ps of hold at FF in ``func``, and no miss in ``shift``.

The full pass's stage stamps no longer match the SDC, which changed after
that pass only in how it finds the sign-off helpers. ``make final-tile``
would therefore rerun the tile from synthesis, and ``eco-tile`` reads
``6_final.odb`` by content instead of asking for ``final-tile``.
``image-tile`` still asks for it. The feed points come from the block's
placed database as it stood when it was copied, and must be generated again
when the block grid changes.
