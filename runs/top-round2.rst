Block, second round: tree trials t1 and r3
==========================================

Runs t1 and r3 take the block with the port ring (record "Port ring") and
the RTL with the grant out of the spine's gate enables through the clock
tree and global route. Both use the clock tree scripts of run q5 (estimated
clock wires, padding chosen after the tree on placement parasitics), run
from a copy in which one fault of the padding, below, is guarded. The tree
on the routed layer pair, the padding on global-route parasitics and the
clock ECO were not ready for these runs. t1 uses the tile views of run
"tile 6 ECO", r3 those of run "tile r2 ECO".

Padding with no measured step (t1)
----------------------------------

The first t1 tree padded each late clock gate's neighbours with up to 62
buffers and every group to about 1,570 ps at SS::

  clock_balance: gate:strip:gen_bank\[0\].u_bank_counter/u_count_gate/u_icg padded by 62 buffers of slow 0.0 fast -0.0 ps
  clock_balance: balanced column_0         slow 1571.7 ps
  post_cts_before_repair: slow setup -909.0 ps, tns -2185888.4 ps, hold -1500.9 ps

A buffer put in front of a gate's clock pin changes the measured arrival of
that gate's registers by less than 0.05 ps, and ``best_count`` then takes
each small gain as a better count, up to its cap of 60. Run q5 showed the
same zero steps but stopped at two buffers a gate. The copy used for t1
and r3 stops at no extra buffer when a step is under 0.5 ps. Why the gates'
registers do not move was not found; the gate-level padding does nothing
useful in either form.

Ring buffers resized in place (t1)
----------------------------------

The repair after the tree resized 66 of the ring's fixed BUFx2 cells to
BUFx3 up to BUFx12f, which then overlapped their neighbours, and the
legalizer stopped (DPL-0033). The ring buffers are now do-not-touch. t1
also showed the old tile view failing the new ring: ``u_tile_0/exp_valid``
at -18.6 ps after repair, as the old tile's budget had left 40 ps where the
ring takes 38.2 ps and the window 15 ps.

Tree and repair (r3)
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - q5
     - r3
   * - group means after the tree, SS (ps)
     - 835 to 870
     - 816 to 860
   * - group means after the tree, FF (ps)
     - 532 to 558
     - 531 to 544
   * - setup at SS before repair (flow, estimated)
     - -257.2 ps, TNS -3,529
     - -99.2 ps, TNS -86,403
   * - hold at FF before repair
     - -91.0 ps
     - -82.7 ps
   * - after repair: setup SS, hold FF
     - -3.7, +3.3 ps
     - -2.6, +4.6 ps
   * - hold buffers after the tree
     - 972
     - 121

Before repair the worst setup paths now end at the input buffers' head and
skid data (the grant into their hold multiplexers) instead of the head
gates' enables, and their depth fell from -257.2 to -99.2 ps; there are
many more of them (1,564 endpoints), since each grant drives about 330 data
selects. Repair closed them to -2.6 ps with 55 buffers and resizing.

Global route (r3)
-----------------

Global route of r3's tree ends with overflow in 264 GCells, the same with
and without the router's resistance-aware mode (30 extra iterations each)::

  M3             1023327        320328           31.30%             0 /  1 / 264
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing GCell lies on one vertical line at x = 101.5 um, over
``u_tile_0`` (y = 1.7 to 76.4 um) and over ``u_tile_4`` (y = 127.1 to
201.8 um), and belongs to one of two nets, ``net14974`` and ``net14980``.
Both are branches of the ``scan_en`` tree that repair built after the tree:
each is driven from the west end of the band (``load_slew14975``, a BUFx24,
drives the first) and joins the scan enables of spine flops there
(``u_config_clk``, ``u_apb_registers``) with the ``scan_en`` pin of
``u_tile_0`` or ``u_tile_4``, which lies on the tile's outer edge 2.8 um
from its west end. The router took a vertical line across the tile on M3,
where the tile's abstract leaves no track, instead of M7 or a channel. Why
it took that line at x = 101.5 um, and not M7, was not found.
The placed block before the tree routed with no overflow.
The fix is to keep the tiles' ``scan_en`` pins on a branch of their own,
fed along the ring, so that no ``scan_en`` net joins the ring to the band;
it is not made yet.

A third global route let the congestion stand (``-allow_congestion``, five
extra iterations, 306 GCells over) to reach the flow's repair on
global-route parasitics. Its ``repair_design`` found 98 slew violations and
inserted 136 buffers, and the incremental route after it stopped on the
same congestion (GRT-0232), so no timing on global-route parasitics was
read for r3.

Not run on r3: detailed route, extraction, sign-off. The tree on a fixed
layer pair with padding on global-route parasitics, and the clock ECO, are
not in r3.
