Tile with the block's clock edge and insertion margin, round 5
==============================================================

The block's flat timing of run top w1 missed hold by 17.5 ps at FF on
1,612 endpoints at the tiles' inputs, where the block's timing through
tile r6's views passed them (design review, C36). Two causes were known
from the release records. The views were written at an ideal edge on
``clk``, while the block drove two tiles' pins from one BUFx4 at its
column's tap (149 ps of transition at FF on run top w1's global route).
And a view's hold check at an input is a constraint arc, which the
block's timing does not derate, while the flat path takes the 5% late
derate on the tile's own insertion (228 ps at FF to its latest
registers, about 11 ps).

Runs tile r7 and r8 rebuild the tile from synthesis with three changes to
its constraints:

- Every input's minimum budget is 12 ps lower (``insertion_margin``), so
  the tile pads its input paths for the derate that its views leave out.
- The views take ``clk`` at a 25 ps edge (``clk_transition``). The block
  drives each tile's pin from a BUFx16f of its own beside it (record
  "Block on the current RTL, round 9"), and its gate before the detailed
  route fails on a pin over that edge.
- The ``scan_en`` shift budget comes from run top w1's routed branch
  (380.1 ps at SS, 116.5 ps at FF, ``make top-ring-delay``) instead of run
  top s2's placed estimate (618.6 and 229.5 ps).

Run tile r7
-----------

Run tile r7 first stopped in the tree stage's hook::

  Error: cts.tcl, 90 can't read "insertion_margin": no such variable

The flow's hooks source the SDC inside a procedure, where the budget
procedures' global declaration found nothing. The margin is now passed to
them as an argument. The second start at commit afc3932 built the tile in
85 minutes with 0 router violations. With the 12 ps margin the tree
stage's hold repair inserted 1,402 buffers and the global route's 200
(run tile r6: 4,440 and 178), and the cell area grew from 5,439.9 to
5,489.3 um2::

  routed: func slow setup 18.1 ps, tns 0.0 ps, hold 30.7 ps, hold tns 0.0 ps
  routed: func fast setup 165.2 ps, tns 0.0 ps, hold 9.5 ps, hold tns 0.0 ps
  routed: shift slow setup 5420.2 ps, tns 0.0 ps, hold 40.3 ps, hold tns 0.0 ps
  routed: shift fast setup 5649.8 ps, tns 0.0 ps, hold 15.4 ps, hold tns 0.0 ps
  views: slow, clock insertion 350.3 ps at the registers
  views: fast, clock insertion 211.8 ps at the registers

Its whole sign-off run (``signoff run signoff/vrs_tile.toml -j 4``)
failed two checks::

  SIGNOFF FAIL vrs_tile (not signed off): 26 passed; failed: sdc, record
  fail driver/func: clk: no set_driving_cell for both edges, min and max
  fail driver/shift: clk: no set_driving_cell for both edges, min and max
  fail wire_length_um: 2.0181e+05, recorded as 1.9402e+05 (within 3.88e+03)

Run tile r7's constraints gave ``clk`` the 25 ps edge in every session,
with no driving cell, and sign-off requires a driver on every input, the
clock too. The tile's own runs and sign-off now drive ``clk`` from a BUFx4
again, and only the views take the 25 ps edge. On run tile r7's ECO
database the BUFx4 gives 30.1 ps at SS and 17.1 ps at FF on the pin (36.7
and 23.2 ps at its two loads inside the tile), and the registers' mean
arrival is 362.1 and 215.4 ps with the driver against 350.3 and 211.8 ps at
the 25 ps edge. The record check compares the run's figures with the
tile's row in ``runs/signoff.csv``, which holds run tile r3's, and the
hold buffers added 4% of wire.

Run tile r8
-----------

Run tile r8 at commit 2e48922 drives ``clk`` from a BUFx4 in the flow and
sign-off and writes its views at the 25 ps edge. It built in 72 minutes
with 0 router violations. The tree stage's hold repair inserted 4,562
buffers and the global route's 199, so run tile r7's smaller count came
from its clock edge, not from the margin. The ECO left 13 pins over their
slew limit::

  eco before: SS setup -5.3 ps (tns -13.5), hold 29.8 ps (tns 0.0)
  eco before: 11 pins over their slew limit
  eco slew pass 1: 1 drivers faster, 0 given back for hold
  eco edited: SS setup 18.2 ps (tns 0.0), hold 29.8 ps (tns 0.0)
  eco edited: FF setup 158.8 ps (tns 0.0), hold 8.6 ps (tns 0.0)
  eco edited: 13 pins over their slew limit
  views: slow, clock insertion 349.9 ps at the registers
  views: fast, clock insertion 211.6 ps at the registers

Its whole sign-off run passed ``sdc`` and failed ``electrical``::

  SIGNOFF FAIL vrs_tile (not signed off): 26 passed; failed: electrical, record
  fail slew/func/FF: 13 pins over; worst _32007_/B 0.3297 ns (at most 0.32), _32002_/B 0.3294 ns (at most 0.32)

The 13 pins are loads of ``net3845``, which a BUFx10 in SLVT drives to 69
loads. Trying other drivers on the ECO's database in a session at FF
gave 331.7 ps (LVT), 326.9 ps (BUFx12f), 324.3 ps (BUFx16f) and 322.5 ps
(BUFx24), so the wire sets the edge and no swap of the driver can mend it.
Run tile r4 had the same kind of net (278.7 ps at global route, 327.5 ps
routed). The tile's repairs now aim 30% under each limit, as the block's
do for routed slews up to about 1.4 times the global route's estimate, and
run tile r9 rebuilds the tile with that.

Run tile r9
-----------

Run tile r9 at commit 952ffcd repairs slew 30% under the limit. Its
global route's repair buffered two nets with three buffers (run tile r8:
one net), and it built in 74 minutes with 0 router violations and no pin
over its slew limit::

  eco before: SS setup 9.0 ps (tns 0.0), hold 30.8 ps (tns 0.0)
  eco before: FF setup 166.4 ps (tns 0.0), hold 8.8 ps (tns 0.0)
  eco before: 0 pins over their slew limit
  eco edited: SS setup 18.4 ps (tns 0.0), hold 30.8 ps (tns 0.0)
  eco edited: FF setup 175.4 ps (tns 0.0), hold 8.8 ps (tns 0.0)
  routed: shift fast setup 5649.2 ps, tns 0.0 ps, hold 13.5 ps, hold tns 0.0 ps
  views: slow, clock insertion 350.0 ps at the registers
  views: fast, clock insertion 211.7 ps at the registers

The tree stage's hold repair inserted 4,562 buffers and the global
route's 203, as in run tile r8.

Its whole sign-off run (``-j 4``, 885 s) passes every check but the
record, whose row in ``runs/signoff.csv`` still held run tile r3's
figures::

  SIGNOFF FAIL vrs_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  fail wire_length_um: 2.0273e+05, recorded as 1.9402e+05 (within 3.88e+03)
  figures: ... cell_area_um2=5502.4 wire_length_um=2.0273e+05 power_mw=5.819 period_ns=0.9434 setup_slack_ns=0.018532 hold_slack_ns=0.008938 ...

Against run tile r6, the margin and the wider slew repair cost 62.5 um2
of cells (1.1%), 7,540 um of wire (3.9%) and 0.075 mW (1.3%), and setup
moved from +17.7 to +18.5 ps and hold from +9.9 to +8.9 ps at FF.

``signoff run signoff/vrs_tile.toml --record`` on the same database then
wrote run tile r9's figures into ``runs/signoff.csv``::

  SIGNOFF PASS vrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/vrs_tile.toml --release`` with those figures
committed, as ``make signoff`` runs it::

  SIGNOFF PASS vrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run tile r9 is the tile on the current RTL and constraints. No block has
been routed on its views yet.
