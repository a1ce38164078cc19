Block on the current RTL, round 7
=================================

Run top v1 lays the block out again from the RTL with both mends (the
owed depth returns and the spine's order across a fold change) on the
views of run tile r6, with the flow of release 1.0. It was started by
``make signoff`` in a clean checkout at commit 18ce629.

Global route
------------

Synthesis, placement and the tree ran as in run u2. After the tree the
flow read setup -0.8 ps at SS and hold +5.4 ps at FF. The gate before the
detailed route then stopped the run::

  corner_timing: slow setup spine         61 failing, worst -191.7 ps, total -7875.5 ps
  gen_tile_port[0].u_request_shadow/in_flight[4]$_SDFF_PP0_/D  1685.85  1877.59  -191.74 (VIOLATED)
  top-grt-gate: overflow 0, setup -191.7 ps at SS, hold -2.7 ps at FF, 38 slew and 0 capacitance pins left for the ECO
  top-grt-gate: global route not ready for the detailed route

The failing endpoints are the request shadows' counts of words in flight.
Their path starts at a bank queue's registered pop in the east strip, runs
through the decode of the popped word's tile, crosses the band to the
shadow beside the arbiters, and ends through an eight-input popcount and
a 6-bit adder in one cycle. The tiles' ports into the spine missed by up
to 8.1 ps at SS on eight endpoints, which the route stage's repair has
closed in earlier runs.

Fix
---

Each request shadow registers its eight retire bits before the popcount
(commit f746322), so the wire from the strip ends in a flop and the adder
is local. A word then leaves its tile's count one cycle later, which
lengthens a hold across a fold change by one cycle and changes nothing
under one fold. The bench's twelve runs pass on it. Run top v1 was started
again from synthesis at that commit and had not reached its global route
when this record was written.
