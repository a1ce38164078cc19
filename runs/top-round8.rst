Block on the current RTL, round 8
=================================

Run top v1 left the east strip's clock about 54 ps behind the tiles'
registers at SS once routed, where the tree stage had balanced it within
5 ps on its own global route (record "Block on the current RTL, round 7").
This round finds the cause in the clock nets' layers and takes the fix,
with the slew and floorplan fixes that run top v1's sign-off asked for.

Two runs were made. Run top w1 reuses run top v1's placement (the same
stage stamps) and builds the tree, the global route and the detailed
route again with the clock fix and the global route's second slew
repair. Run top w2 starts from synthesis with every fix of this round,
including the two floorplan fixes. The tile stays at run tile r6.

Cause
-----

The tree stage (``cts.tcl``) put the clock nets above the leaves on M6
and M7 for its global route, estimated them at those layers' resistance,
and chose its padding on that route (``clock_balance.tcl``). The route
stage (``grt_layers.tcl``, since run s4) gives the clock nets the
platform's range, M4 to M7, and the router put them on M4 and M5. In run
top v1's final DEF no clock net used M6 or M7, and the trunk ran 425.8 um
on M4, whose resistance is 20.3 ohm/um against 11.9 on M6. The clock
cells were the same from the balanced database to the final one, so the
whole difference came from the wires. The strip is the farthest tap, so
it gained the most, and the mean arrival that every port budget counts
from moved late with it.

Fix
---

The tree stage gives the clock nets above the leaves the route stage's
range, M4 to M7, for its own global route and padding, and estimates them
at M4 (horizontal) and M5 (vertical) after the tree. The clock rule still
doubles the spacing on M6 and M7 and the width on M7, where the router
now puts almost nothing.

Run top w1's tree stage, on its own global route::

  clock_balance: 333 clock nets above the leaves, wire by layer (um): M2 576.7, M4 5801.4, M5 2384.3, M6 0.5

Balanced on that route, the spine's groups lie within -5.9 to +15.7 ps of
the tiles' mean at SS and -9.9 to +3.2 ps at FF, and the strip at -1.8 ps
and -0.9 ps. The tiles of the four columns lie 803.5 to 822.6 ps at SS, so
19.1 ps apart, because one padding buffer moves a tap by 24 ps at SS.
After the tree the placement estimate now reads the strip 12.5 ps early
at SS. A first trial of the layer change, with the estimate still at the
M6/M7 pair, read it 62.8 ps early, so its repair worked on arrivals that
the global route does not give; the tree stage's repair now starts from
nearly those of the global route. That repair ended at setup -11.7 ps
at SS and hold +5.0 ps at FF.

The global route's second slew repair
-------------------------------------

Run top v1's gate counted 37 slew pins, and its routed block 22, up to
475.9 ps at the crossbar. A probe on run top v1's global-route database
found 20 pins over the limit on the stage's own parasitics, led by two
bits of tile port 3's launch word (``launch_data[538]`` and ``[542]``),
whose INVx3 drivers reach all eight banks' crossbars with 46 fF of wire,
602 ps at SS. The stage's slew repair runs before its timing repair and
had left them. A second ``repair_design`` on that database buffered all
18 nets (22 buffers) and left no pin over. Run top w1's stage ran that
second repair after its timing repair, at the same 30% margin
(``grt_check.tcl``), in 43 s. It still left one net over (below), so the
stage now repeats the repair until no pin is over the limit, three passes
at most.

Global route of run top w1
--------------------------

The gate before the detailed route::

  corner_timing: slow setup spine         24 failing, worst -2.0 ps, total -20.1 ps
  corner_timing: slow 8 pins over their slew limit, 0 over their capacitance limit
  corner_timing: fast hold into_tiles    33 failing, worst -7.7 ps, total -51.8 ps
  top-grt-gate: overflow 0, setup -2.0 ps at SS, hold -7.7 ps at FF, 14 slew and 0 capacitance pins left for the ECO

.. list-table::
   :header-rows: 1

   * - gate
     - run top v1
     - run top w1
   * - setup at SS
     - -33.5 ps (into the tiles)
     - -2.0 ps (spine), none into the tiles
   * - hold at FF
     - -11.2 ps (``bank_ready`` and ``scan_in`` into the strip)
     - -7.7 ps (``exp_data[83]`` into the tiles of column 0), none in the
       spine
   * - slew pins, SS and FF
     - 37
     - 14
   * - overflow
     - 0
     - 0

The hold misses left are edge inputs into the tiles, whose paths hold
only the port's fixed ring buffer, so no repair may touch them. The ring
check on the routed block measures them against the tile's budget.

Detailed route of run top w1
----------------------------

The detailed route took 2,087 s on twelve threads and ended with no
violation after twenty passes (26,506, 5,847, 4,351, 276, 58, 15, then
13 to 6, and 0). The final stage followed without error. In this build
folder the tile's ECO stage had no stamp, so the top-level ``make
final-top`` would have run the tile's ECO again. The final stage ran
through ``flow/vrs_top.mk`` instead, with the tile's hand-off GDS of run
tile r6 taken as it stood; the stage hashes that file.

The routed block on the flow's extraction, one corner a session::

  corner_timing: slow setup spine         10 failing, worst -8.8 ps, total -47.9 ps
  corner_timing: slow hold spine          3 failing, worst -11.3 ps, total -27.6 ps
  corner_timing: slow 8 pins over their slew limit, 0 over their capacitance limit
  corner_timing: fast hold spine          9 failing, worst -10.3 ps, total -36.6 ps
  corner_timing: fast 7 pins over their slew limit, 0 over their capacitance limit

Nothing into or out of the tiles fails at either corner. The setup misses
are launch words of tile port 4 into bank 7's queue. The hold misses
start at the spine's chain ports (``scan_in[68]``, ``scan_in[75]``) and
end at the first scan input of their chains, through the port's fixed
buffer. The 8 slew pins are one net, ``launch_data[543]``, another bit of
tile port 3's launch word, at 437 ps at SS. The stage's second slew
repair had buffered 20 nets, and this one came out over the limit after
its legalization.

Clock shares of the routed block
--------------------------------

``make clock-check-top`` on the routed block and its extraction::

  clock_eco: before slow tiles' mean 787.2 ps, tiles 777.4 to 804.1 ps (26.7 ps apart)
  clock_eco: before slow spine registers -12.6 to +25.4 ps from the tiles' mean, tile's own spread 39.0 ps, flat spread 65.7 ps
  clock_eco: before fast tiles' mean 498.8 ps, tiles 492.9 to 502.5 ps (9.7 ps apart)
  clock_eco: before fast spine registers -10.1 to +26.3 ps from the tiles' mean, tile's own spread 23.5 ps, flat spread 42.8 ps

.. list-table::
   :header-rows: 1

   * - against the tiles' mean
     - run top v1, SS / FF
     - run top w1, SS / FF
   * - strip (5,632 registers)
     - +54.4 / +42.8 ps
     - +4.7 / +9.6 ps
   * - strip, ungated (129)
     - +43.2 / +38.6 ps
     - +12.8 / +17.8 ps
   * - column 0 (1,278)
     - +28.8 / +21.1 ps
     - -5.6 / +2.9 ps
   * - tiles' means apart (window 10 ps)
     - 26.4 / 14.5 ps
     - 26.7 / 9.7 ps
   * - spine registers (window 20 ps)
     - -10.0 to +84.2 / -13.6 to +64.6 ps
     - -12.6 to +25.4 / -10.1 to +26.3 ps
   * - flat spread (limit 100 ps)
     - 114.3 / 81.7 ps
     - 65.7 / 42.8 ps

The strip now arrives with the tiles, and the flat spread is 34.3 ps
under its limit at SS. Two of the plan's shares are still missed. The
tiles of column 2 sit 16.5 ps after the tiles' mean at SS and those of
columns 0 and 3 about 9 ps before it, because one padding buffer moves a
tap by 24 ps at SS, while at FF they lie within 9.7 ps. A few spine
registers sit up to 26.3 ps from the tiles' mean, the latest in the
strip's ungated group.

Sign-off of run top w1
----------------------

The whole sign-off run on the routed database, with ``-D variant=base``
(no ECO round had run), took 12,509 s at six threads::

  SIGNOFF FAIL vrs_top (not signed off): 24 passed; failed: clocks, levels; open: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

It ran from a checkout whose ``signoff/pending`` still held run top v1's
rows. Every item of ``clocks`` passes (port-register skew 20.5 ps at SS
against 47.2 ps, 0 of 5,463 port registers over; run top v1 read 48.2 ps),
and the check fails only on v1's stale ``vrs_top:clocks`` row, which the
committed file no longer has. ``levels`` failed because the tile's whole
run did not stand under ``build/signoff`` when the run began; run on its
own once it did, it passes (``--only levels``). The failing items::

  fail setup/func/SS: -0.008814 ns (at least 0), gen_tile_port[4].u_launch_register/data_out[142]$_DFF_P_/QN to gen_bank[7].u_bank_queue/gen_entry[2].data[142]$_DFF_P_/D; 10 of 27172 endpoints miss
  fail hold/func/SS: -0.011266 ns (at least 0), scan_in[68] to gen_tile_port[7].u_request_shadow/in_flight[2]$_SDFF_PP0_/SI; 3 of 27166 endpoints miss
  fail hold/func/FF: -0.010326 ns (at least 0), scan_in[75] to gen_bank[5].u_bank_queue/gen_entry[0].data[2]$_DFF_P_/SI; 9 of 27166 endpoints miss
  fail slew/func/SS: 8 pins over; worst gen_bank[7].u_crossbar/_1516_/B1 0.4373 ns (at most 0.32)
  fail rule/M6.AUX.3: 16 of 'M6 may not bend' at (540.83, 203.28) in vrs_top, (540.83, 203.34) in vrs_top, (539.54, 203.55) in vrs_top and 13 more

The same misses stand in mode ``shift``, and hold reads -5.7 ps at TT.
They equal the flow's own extraction. The M6.AUX.3 markers are those of
run top v1's floorplan, which run top w1 keeps.

The project's own checks on the whole run's outputs, with tile r6's:

.. list-table::
   :header-rows: 1

   * - check
     - run top v1
     - run top w1
   * - flat skew, SS / FF (limit 100 ps)
     - 113.6 / 79.9 ps, fail
     - 65.3 / 40.8 ps, pass
   * - flat setup at SS
     - -31.3 ps
     - -8.8 ps (14 endpoints, the launch words above)
   * - flat hold at FF
     - -21.9 ps (64 endpoints)
     - -17.5 ps (1,612 endpoints, worst ``exp_data[83]`` into
       ``u_tile_0``'s export skid)
   * - SLVT share, block
     - 2.76%
     - 2.76%
   * - flops behind gates, block
     - 98.93%
     - 98.93%
   * - routed ``scan_en`` branch at FF against the tile's 229.5 ps
     - 114.2 to 206.0 ps
     - 116.5 to 207.0 ps
   * - IR at 1.25 times, tile instances / spine VDD, VSS
     - 0.36 to 0.59% / 1.31%, 1.34%
     - 0.36 to 0.59% / 1.33%, 1.30%
   * - idle power, block (clock network's share)
     - 6.0% (75.6%)
     - 6.0% (75.8%)

In this build folder the tile's whole run was not present when the whole
run began, so its ``power`` and ``ir`` counted the tiles at no power. They
were run again on their own (``--only power,ir``, its own ``--out``) once
the tile's whole run (tile r6) stood under ``build/signoff``: 85.598 mW
with each tile at 5.744 mW, VDD 1.07% (7.47 mV, at a padding buffer of
column 2's clock tap) and VSS 1.04% (7.30 mV, at a repeater in the band
near the strip), both passing. The IR row above and the IR table come from
that run.

The flat hold misses at the tiles' inputs are the difference between the
tile's views and the flat read that the design review records as C36.
Sign-off, through the views, reads no hold miss into the tiles at either
corner. In run top v1 the late strip moved every port's reference late,
and an input's hold counts from that reference, which most likely hid
them there. The
views are written at an ideal clock edge, and the block's tree drives
each tile's ``clk`` pin with a slow one. On run top w1's global route the
branch buffer of column 0 (a BUFx4 for both of the column's tiles) gave
the pin a 149 ps transition at FF. The views also leave out the 5%
derate of the tile's own insertion delay. Closing this needs a faster
edge at the tiles' clock pins from the block's tree, and a tile run whose
constraints and views carry that edge and a hold margin for the derate.

ECO of run top w1
-----------------

The ECO's first try stopped in its fast session: its hold repair put a
buffer on the net from ``exp_data[83]``'s ring buffer to ``u_tile_0``,
the legalizer took it into the band, and the ring-band check stopped the
session::

  Error: eco.tcl, 94 ring_band: 4 nets join a port ring to the band: net4356 net4927 net17197 net17205

The ECO kept only the port nets from hold repair, not the ring buffers'
nets on to the tiles, while new cells are kept out of the ring under the
tiles. It now keeps both (``eco_load.tcl``), and the ECO ran again. Its
first round repaired at SS and at FF, was routed in full with the route
stage's steps, and was then refused::

  eco_route: full route leaves 2 router violations
  eco_compare: func slow worst setup -8.8 -> -3.9 ps, no worse
  eco_compare: func slow slew pins 8 -> 1, no worse
  eco_compare: func fast worst hold -10.3 -> -0.5 ps, no worse
  eco_compare: shift slow worst setup 5114.2 -> 5112.5 ps, worse
  eco-top: round 1 reads worse than its input, not taken

The comparison refused the round for shift setup at SS, 5,112.5 ps of
slack against 5,114.2, while every miss shrank, and no rule looked at the
2 router violations. The comparison now counts a slack only below zero,
as sign-off does, and a round whose full route leaves a router violation
is not taken (``eco_compare.tcl``, ``flow/vrs_top.mk``). Under these rules
this round would still not be taken, for its 2 router violations, so run
top w1's routed database stands as its result.

Run top w2
----------

Run top w2 starts from synthesis with every fix of this round. Its
floorplan's ring straps now reach past every end pad::

  ring_supply: north ring VSS strap on M6 at y 203.310 um from x 0.310 to 540.874 um

and its ring sizing packs the ring again, with every port buffer within
0.474 um of its port (run top v1's legalization left 13 beyond 1 um).
``make check-top-floorplan`` passes on its placement.

Its tree stage stopped once in its hold repair::

  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[72]'.

The repair tried to buffer the port net of a spine chain port, whose only
load is its fixed ring buffer. The stage had kept only ``scan_en``'s net
from repair (run s4 stopped the same way on it), and now keeps every port
net that meets only fixed cells (``post_cts.tcl``). Its global route then
stopped in the first slew repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_66_buffer/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net gen_tile_port\[5\].u_launch_register/_013_

The net of a spine chain's last flop also feeds the fixed buffer of
``scan_out[66]``. The stage now keeps every net into a fixed cell from its
repairs and counts their slew with the rest (``grt_check.tcl``), and the
ECO does the same (``eco_load.tcl``).

Its second global route, with both fixes, was still in its timing repair
when this record was last written, so run top w2 has no routed figure
here.
