Block round 5: the port ring's supply
=====================================

Run u1's sign-off read the VSS drop at 14.35% (100.4 mV) against the top's
1.9% share, on the ring row at the north tile edge, and 28 to 39 mV on the
inner VSS rails at the die's west end. Sign-off's power table of run u1
(virus activity, TT) gives the ring 0.713 mW in the south (7,087 instances
with fill and taps) and 0.789 mW in the north (7,207), about 1.1 mA a ring.

The placed block of run u1 shows the cause. Over the ring only the M7
straps whose stacks cover no tile pin stay, and their nets fall by strap
parity. In tile 0 the VDD windows stand at x = 0.4, 8.2, 28.9, 41.8, 49.6,
52.2, 57.4, 62.6, 80.7, 106.6 and 111.8 um, the VSS windows only at 50.9,
53.5, 56.1 and 95.0 um, so each VSS rail runs about 50 um unfed over the
tile's west half, and at the die's west end it is fed from one side only.
The row on the tile edge had no stack at all.

Fix
---

``ring_supply.tcl``, sourced at the end of the grid trim, copies each
net's ring stack (V2 to V5 and its pads) into every window of the other net
and lays M6 straps 0.16 um wide along the ring over every VSS rail and the
middle VDD rail (8 straps, 304 stacks). The row halo at the tile edges
(``MACRO_ROWS_HALO_Y``) removes the row on the tile edge.

The choice was judged with ``scripts/early_ir.tcl`` on run "halo try"'s
placed block (the halo, no clock tree), with run u1's sign-off power table
for 57,890 spine instances (29.59 mW), 4,976 instances at activity 0.5
(1.10 mW) and tile r3's sign-off power table for each tile (5.76 mW).

.. list-table::
   :header-rows: 1

   * - placed block
     - VSS worst
     - place
     - VDD worst
   * - run u1 (no halo)
     - 433.0 mV
     - (0.999, 202.770)
     - 24.8 mV
   * - halo
     - 151.1 mV
     - (1.107, 0.810)
     - 19.7 mV
   * - halo and ring supply
     - 25.6 mV
     - (17.199, 0.810)
     - 19.7 mV

The run u1 row used the first version of the table lookup, which missed the
escaped names of 38,587 instances and put them at activity 0.5, so it reads
high. The early estimate also reads VDD at 2.81% in the strip where run
u1's sign-off read 1.06%; the estimate uses placement parasitics and no
clock tree, so its figures rank the choices and do not replace sign-off's.

With the ring supply the ring's VSS drop is 25.6 mV, still over the 13.3 mV
share. The M8 strap of each rail over each ring, the next step, was not
tried, and no block has been placed, routed or signed off with the supply.
