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
