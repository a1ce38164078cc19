Top clock tree
==============

The block's tree is drawn by script (``flow/vrs_top/cts.tcl``): a BUFx16f
trunk to the band's middle, equal branches to a tap at each tile column and
one in the east strip, and behind each tap a tiles buffer, a spine buffer
with a gates and a free buffer below it, and the tree builder's trees under
those. The tree stage then balances the tree by padding
(``clock_balance.tcl``), and a clock ECO trims it on the extracted block
(``clock_eco.tcl``). Run c2 is the tree stage on run r3's placement, and run
e2 is the clock ECO on run q5's routed block. Both ran at four threads.

Padding that did nothing
------------------------

In runs q5, t1 and r3 each pad's step was read as the change of the padded
group's offset from the latest group of the moment. Once one padded gate
overshot, it became the latest itself and moved with every pad, so every
other gate's offset stopped following its own pads, and every gate's step
read 0.0 ps in all three logs, as on each of run r3's 42 padded gates::

   clock_balance: gate:strip:gen_bank\[2\].u_bank_counter/u_count_gate/u_icg padded by 2 buffers of slow 0.0 fast -0.0 ps

The pads themselves did move their registers. On run r3's balanced database
one BUFx4 in front of a strip gate moved its registers by 27.9 ps at SS and
17.2 ps at FF, and a second one by 24.1 and 14.0 ps. Each batch is now judged
against a group that no item of the batch pads (the latest gate or tap
before the batch, the other side of a tap, the columns' spine mean), and
``pad_batch`` stops the stage on any measured step under 0.5 ps. The planted
case ``tests/cases/clock_pad_stop.tcl`` pads one gate and measures another.
It must stop, and a pad on the measured gate must pass::

   SEEN  pad off the measured path stops the balance: clock_pad_stop: padding step under 0.5 ps on planted slow 0.00 fast 0.00 ps
   PASS  pad on the measured gate passes the balance

Names
-----

Run q5's tree buffers were named as the nets they drive. The tree stage now
ends with ``check_distinct_names``, which fails on an instance named as a
net or as a bus. On run q5's final database it finds the 44 clashes that
sign-off's parasitics and netlist reads tripped on, and it passes run r3's
and run c2's databases. A pad and its net take one free number for both
names (``NET_pad_N`` and ``NET_pad_net_N``, ``clk_gate_pad_N`` and
``clk_gate_pad_net_N``). The ECO's pads are named ``eco_pad`` in place of
``pad`` and never take a name that the input held. The planted case
``tests/cases/clock_name_clash.tcl`` names a buffer after a clock net and one
after a bus, and each must fail the check.

Layers, rule and balance on global route
----------------------------------------

Every clock net above the leaves is routed on M6 and M7 with
``clock_double`` (double width and spacing) and estimated at that pair, at
half the layer's resistance. The leaves keep the default rule. The balance
routes the block globally with the route stage's capacities and chooses
every pad on the global route's parasitics. Run c2's global route, wire by
layer from the router::

   clock_balance: 333 clock nets above the leaves, wire by layer (um): M2 568.9, M5 0.5, M6 5534.0, M7 2201.9
   clock_balance: 1027 clock nets at the leaves, wire by layer (um): M2 12114.5, M3 6298.0, M4 4073.8, M5 104.9
   clock_balance: 0 wires of a micrometre or more of clock nets above the leaves between M2 and M6 and M7

The M2 length is the router's stubs to the cell pins. The router dropped the
rule on 43 nets to ease congestion (GRT-0273), and the first route ended
with an overflow of 267, 264 of it on M3, as in run r3.

The tiles are balanced by the corrected padding. The builder's
``-insertion_delay`` acts only on sinks of a tree that it builds, and the
tiles' clk pins hang on the script's own ``clk_tiles`` nets, so it has nothing
to act on here. A tile counts as its clk pin plus the tile's own mean
register arrival behind it, 375.5 ps at SS and 220.7 ps at FF for tile run
r2. Means of the four tile columns (ps):

.. list-table::
   :header-rows: 1

   * - run, parasitics
     - SS
     - FF
   * - r3, placement estimate
     - 816.1 836.8 845.2 821.9
     - 542.6 544.2 538.9 537.1
   * - c2, global route
     - 754.1 756.8 755.1 743.1
     - 467.4 466.3 453.6 460.0
   * - c2, placement estimate
     - 738.4 743.9 752.6 724.4
     - 450.1 451.9 455.4 440.2

Run r3 counted a tile by the midpoint of its view's clock tree paths and
estimated clock wires at M5, so only the spread between columns compares:
29.1 ps at SS there, 13.7 ps on run c2's global route.

On run c2's global route the spine's groups lie from -13.2 to +28.8 ps of
the tiles' mean at SS and from -8.5 to +15.2 ps at FF. The pads come in whole
steps (BUFx12 22.1 to 22.9 ps at SS, 13.3 to 13.9 ps at FF, and BUFx4 24.1 to
25.0 and 14.0 to 14.5 ps), four batches chain their rests, and the pad's
ratio between the corners differs from the tiles', so up to half a pad is
left on a group. The clock ECO takes that up.

The repair after the balance read +1.4 ps of setup slack at its last
iteration, with 34 setup buffers and 86 hold buffers (run r3: 55 and 121). The stage took 37
minutes and 4.1 GB. It then stopped in the ring check that follows the
repair, so run c2 wrote no ``4_1_cts.odb``::

   Error: cts.tcl, 90 ring_band: 8 nets join a port ring to the band: net14953 net14963 net14974 net14980 net14981 net15048 net15113 net15137

Clock ECO
---------

The ECO reads the routed block with its SPEF at SS and FF and judges every
clk register: the eight tiles' mean register arrivals must lie within 10 ps
of one another, every spine register within 20 ps of the tiles' mean, and the
flat spread (latest less earliest over every clk register, a tile's registers
counted from its clk pin with the tile's own earliest and latest) must stay
at 100 ps or less. Each round plans on the present timing with pad steps and
threshold-voltage swaps measured on the block, edits the chains, places the
new pads with every other cell locked and estimates the changed nets. The
ECO does no routing: it takes the changed nets' wires off and lists them in
``clock_eco_nets.txt``, and the timing ECO's route follows. An earlier ECO
that routed inside the stage detailed-routed the whole block. One attempt
stopped on DRT-1231 after 43 minutes at 23.4 GB, and the next ended at 40%
of its first pass after 20 minutes at 23.6 GB.

Run e2 measured a BUFx12 pad at 22.3 ps (SS) and 13.4 ps (FF), a BUFx4 pad at
28.2 and 17.5 ps, and a swap to RVT at 5.9 and 1.8 ps (BUFx12), 7.2 and 2.3
ps (BUFx4) and 5.6 and 2.0 ps (ICGx1). It planned three rounds and found no
change left in the fourth:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before, SS
     - after, SS
     - before, FF
     - after, FF
   * - tiles, least to greatest
     - 790.3 to 851.8
     - 824.1 to 830.0
     - 502.3 to 527.4
     - 514.1 to 522.8
   * - tiles apart
     - 61.4
     - 5.9
     - 25.1
     - 8.6
   * - spine registers from the tiles' mean
     - -63.7 to +62.4
     - -17.7 to +17.7
     - -33.6 to +26.7
     - -15.5 to +13.5
   * - tile's own spread
     - 98.0
     - 98.0
     - 62.5
     - 62.5
   * - flat spread
     - 159.4
     - 103.9
     - 87.6
     - 71.1

It added 23 pads, took 13 off, swapped 12 pads to RVT and 22 clock gates
to LVT, and changed 45 nets. The after figures time the changed nets on the
placement's estimate. The stage took 3 minutes and 2.7 GB and failed as
written, on the flat spread at SS::

   Error: clock_eco.tcl, 842 clock_eco: outside the windows after the edits (changed nets estimated): slow flat spread 103.9 ps (the tile's own 98.0 ps)

The tile's own spread sets that floor. Tile run r2's registers arrive from
321.9 to 419.9 ps behind its clk pin at SS (192.4 to 254.8 ps at FF), so the
flat spread at SS can reach 100 ps only with the tiles within 2 ps of one
another. Run q5 was built with an older tile, whose own mean (383.4 ps at SS,
222.7 ps at FF) run e2 used, with tile run r2's spread about its mean, since
that tile's database is gone.

The ECO also writes ``clock_eco.spef``, the input SPEF without the sections
of the 35 changed or removed nets it held, and with the 619 coupling
capacitances to those nets or to removed pads kept as capacitance to ground.
The timing ECO's setup (``eco_load.tcl``) read run e2's database with it and
the list of changed nets with no warning::

   eco: clock_eco.spef holds every routed net, read with no warning (8709 nets without a wire are estimated)
   eco: slow corner, clock_eco.odb with clock_eco.spef, 45 changed nets estimated

Not run or not checked
----------------------

- Run c2's repaired tree was not written (ring check), so its names were
  checked on its balanced database only, and its tree was not routed.
- Run e2's edits were not routed or extracted. Its after figures rest on the
  estimate for the 45 changed nets. The check mode (``make clock-check-top``)
  judges the timing ECO's extracted result and has run only on run q5 as
  routed, where it failed on the tile and register windows at both corners
  and on the flat spread at SS.
- The rule's capacitance at double width is not in the extraction rules.
- Sign-off's ``clocks`` check was not run on either run.
