# Bogra-VRS

Bogra-VRS is the variable-rate-shading expander of one shader engine's pixel
backend. It takes shaded coarse quads from the shader export, tests their
fine pixels against the depth cache, and writes the surviving fine quads to
eight render-target banks. It is built as eight identical hardened tiles
around a crossbar spine, in ASAP7 at 1.06 GHz, with no macros.

![Routed block, run top w1: eight tiles in two mirrored rows (outlines), the port rings along the long edges, the spine band between the rows and the bank strip at the east end](doc/images/vrs_top_routed.png)

## Current RTL and its layout round

**The RTL in `rtl/` has changed since release 1.0**, so release 1.0's GDS,
netlists and figures are not of the current RTL. Two faults at the ports
were mended, each with a case of the bench's `+test=order` that failed
before (see the plan, "RTL freeze"):

- A tile takes the depth returns owed to its accepted exports while
  `enable` is clear, so every accepted export drains (commit 740bed1).
- The spine holds a word of a new fold until the earlier words of its tile
  have left their banks, so a `HASH_SELECT` write or `presetn` alone in
  traffic no longer reorders color writes to one fine quad (commit
  bb2587d).

Both levels have been laid out again from the current RTL, and the
figures under "Targets" are of that layout:

- The tile is run "tile r6" (record "Tile after the owed-return change,
  round 4"). Its whole sign-off run and `signoff run --release` both give
  `SIGNOFF PASS`, 28 passed. Its flow repairs slew 20% under the limit,
  because run tile r4 failed sign-off's slew check on one 115-load net
  (327.5 ps against 320 ps).
- The block's first run, "top v1" (record "Block on the current RTL,
  round 7"), routed with no violation and failed sign-off on `slack`,
  `clocks`, `electrical`, `drc` and `record`. Most of those misses came
  from the east strip's clock, which arrived about 54 ps after the tiles'
  registers at SS, because the tree stage balanced the clock nets above the
  leaves on M6 and M7 while the route stage routes them on M4 and M5.
- Run "top w1" (record "Block on the current RTL, round 8") rebuilt the
  tree, the global route and the detailed route on run top v1's placement,
  with the tree balanced on the route stage's clock layers and the global
  route's slew repair run again after its timing repair. It routed with no
  violation. The strip now arrives 4.7 ps after the tiles' mean at SS
  (+54.4 ps in run top v1), and the flat clock spread fell from 113.6 to
  65.3 ps at SS. Sign-off's `slack` reads setup -8.8 ps at SS (10 launch
  words into bank 7's queue) and hold -11.3 ps at SS and -10.3 ps at FF
  (the spine's chain ports `scan_in[68]` and `scan_in[75]` into their
  first scan inputs), `electrical` 8 slew pins on one launch-word net, and
  `drc` the 16 M6.AUX.3 of the floorplan that run top w1 keeps. Its whole
  run gives `SIGNOFF FAIL`, 24 passed; `clocks` failed there only on run
  top v1's stale pending row (port-register skew 20.5 ps against 47.2 ps)
  and `levels` only because the tile's whole run was not yet in the build
  folder (it passes run on its own).
- Run "top w2" takes every fix of that round from synthesis, with the ring
  straps that cover their end pads and the ring buffers packed beside
  their ports. Its placement passes the floorplan check. Its global route
  stopped on overflow that an incremental route left after the timing
  repair (design review, C42), and it has not been routed.

**The block is not signed off on the current RTL.** The own flat timing
check on run top w1 reads hold -17.5 ps at FF on 1,612 endpoints, worst at
the ports into the tiles' input registers (`exp_data[83]` into
`u_tile_0`), which sign-off passes through the tile's views. The views
were written at an ideal clock edge while the block drove each tile's
`clk` pin with a slow edge, and they leave out the derate of the tile's
own insertion delay (the design review, C36). The mend is in the flow but
not yet in a signed-off layout (records "Tile with the block's clock edge
and insertion margin, round 5" and "Block on the current RTL, round 9"):

- The tile's inputs get 12 ps more hold margin, its views take `clk` at a
  25 ps edge, and its `scan_en` shift budget comes from run top w1's
  routed branch. Runs "tile r7" and "tile r8" were built with these and
  failed their whole sign-off runs (r7 on `clk` without a driving cell, r8
  on 13 slew pins of one net at FF). Run "tile r9", with the repairs
  aiming 30% under the slew limit, gives `SIGNOFF PASS`, 28 passed, in
  `signoff run --release` (setup +18.5 ps, hold +8.9 ps, 5.819 mW),
  once its figures were recorded in `runs/signoff.csv`.
- The block's tree puts a BUFx16f beside each tile's `clk` pin (16.8 ps
  at SS and 9.7 ps at FF on a trial placement, against the tile's 25 ps),
  and the gate before the detailed route fails on a pin over the edge.
  Run "top x1", on tile r7's views, judged this tree and the mended global
  route stage: every tile pin's edge stayed inside 25 ps (18.2 ps at SS)
  and no path into or out of the tiles missed hold at FF, but the global
  route's full routes after its timing repair left setup at -279.0 ps, so
  the gate stopped it and that stage is to be mended again (design review,
  C42). Run "top x3" builds the block on tile
  r9's views and was in its placement when this was written.

The figures under "Targets" are still those of run tile r6 and run top
w1. `signoff/pending` lists every open item with its figure.

## Release 1.0

**Release 1.0 is not signed off.** It was first tagged `release-1.0` at
commit 893ff2b. The tag was later moved to a commit with the same flow and
figures whose views carry no time stamps, and neither the tag nor that
commit's hash was recorded, so a clone finds the release by 893ff2b.
It hands over the tile of run "tile r3" and the block of run u2, whose
final database is its routed one, because no ECO round read better than
it. The figures in this section come from run u2, routed by the flow at commit
0366136, from tile r3, and from sign-off runs of both on the tile's
hand-off GDS. `make signoff` from an empty build folder, resumed from its
stamps at commit 36f708b (whose flow equals the release's), rebuilt the
same tile database, the same routed block database and the same figures
(record "Release 1.0"). The hand-off views carry no time stamps, so views
written from one database have the same hashes in every rebuild: two tile
rebuilds from empty build folders gave the same 13 files, nine of them
with the hashes of the first views (record "Release 1.0", "Views without
time stamps").

| level | whole run | `signoff run --release` |
|---|---|---|
| tile | `SIGNOFF PASS`, 28 passed (tile r3 on its hand-off GDS) | `SIGNOFF PASS`, 28 passed (575 s in the rebuild) |
| block | `SIGNOFF FAIL`, 22 passed (run u2) | `SIGNOFF FAIL`, 25 passed; failed: routing, drc, slack, electrical, record (10,715 s in the rebuild) |

Closed: the tile in full; at the block, its netlist checks, equivalence,
the RTL match, crossings, grid, LVS, gate-level simulation, mutants,
clocks, constraints, power, IR and levels. Each rail drops 1.07% (VDD)
and 1.11% (VSS) with every tile counted at its own virus power, inside
the top's 1.9% share, and 0.32% to 0.55% in every tile instance at 1.25
times virus power. Open at the block: setup -0.17 ps at SS (one
endpoint), hold -2.1 ps at FF (10 endpoints), 15 slew pins, one router
violation where a spine chain port stands beside a supply stack, 16
M6.AUX.3 markers at the ring's M6 strap ends and, for want of a passing
run, sign-off's record. The clock ECO and the timing ECO ran on run u2 and
were not taken, because each read worse than the routed block. The own
checks show hold misses between the tiles and the spine that the tile's
views do not (flat timing), the clock shares, 0.9 ps of ring margin at FF
against 1 ps, and 41 ring buffers off their ports. The record "Release
1.0" keeps these figures, since `signoff/pending` and the integration
notes now list the open items of the current layout. The clock ECO
(`make clock-eco-top`) is outside `make signoff` and CI. It last ran on
run u2 at commit 8468393, and runs top v1 and w1 do not use it.

To rebuild the release from committed files, run `make signoff` in a clean
checkout of its commit (see Use). It runs each level from synthesis to GDS, the ECOs,
`signoff run --release` on each level, the own checks and the views, and
ends with status 1 while the block is not signed off. Its steps took
39,234 s over three sittings, about 32,800 s (9.1 h) without the stop
that the record describes, so it resumes from its content stamps in a
second session.

## Targets

Figures come from the runs named in the last column (see `runs/runs.rst`).
Tile figures are from its whole sign-off run on the ECO database (run "tile
r6"), at SS and FF with extracted parasitics and propagated clocks.
Top figures are from run top w1's whole sign-off run on its routed
database (no ECO round was taken) and the own checks on that run's
outputs, or name an older run where top w1 has no figure.
A dash means not measured yet.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, tile | slack 0 or more at 943 ps | +17.7 ps (func) | tile r6 |
| hold at FF, tile | 0 or more | +9.9 ps | tile r6 |
| core clock at SS, top | slack 0 or more at 943 ps | -8.8 ps, 10 endpoints, launch words of tile port 4 into bank 7's queue (sign-off's `slack`, whole run); flat -8.8 ps at the same paths (own check) | top w1 |
| hold at FF, top | 0 or more | -10.3 ps, 9 endpoints from the spine's chain ports `scan_in[75]` and others into their first scan inputs, func and shift, and -11.3 ps at SS and -5.7 ps at TT on three (sign-off's `slack`); flat -17.5 ps on 1,612 endpoints, worst the edge ports into the tiles' input registers (own check) | top w1 |
| clock skew across tiles and spine | 100 ps | flat spread over every `clk` register 65.3 ps at SS and 40.8 ps at FF (own check on the whole run's outputs); sign-off's port-register skew 20.5 ps at SS against 47.2 ps; the shares miss: the tiles' means 26.7 and 9.7 ps apart (10 ps), spine registers up to +25.4 and +26.3 ps from the tiles' mean (20 ps) | top w1 |
| port-register skew, tile | 47.2 ps | 19.6 ps | tile r6 |
| tile utilization | 58% | 58.0% at the floorplan, 67.5% routed with hold buffers | tile r3 |
| spine logic utilization | 52% | routed: fences west 53.6%, tile ports 51.4 to 52.9%, arbiters 57.3%; port rings 57.3 and 57.4%; band 21.7% and strip 29.4% (sized by routing) | top w1, `make top-region-use` |
| channels between tiles | 10 um at most | 6.048 um | top q5 |
| die | tile 8,557 um2, block 112,400 um2 (goals) | tile 113.184 x 75.6 um (8,556.7 um2), block 546.048 x 204.66 um (111,754 um2) | tile r6, top w1 |
| routing layers | tiles M1-M6, top to M7, M8-M9 power | as set in the flows, checked by sign-off on the tile | tile r2 ECO |
| SLVT share | 25% of cells at most | tile 3.35%, top 0.00%, block 2.76% | top w1 netlists, own check |
| flops behind clock gates | 90% at least | tile 99.73%, top 94.00%, block 98.93% | top w1 netlists, own check |
| static IR at virus power | 0.5% tile, 1.9% top | tile VDD 0.136%, VSS 0.137%; top VDD 1.07% (7.47 mV, at a clock pad of column 2's tap in the band), VSS 1.04% (7.30 mV, at a repeater in the band), each tile counted at 5.744 mW (sign-off's `power` and `ir` in a run of their own with the tile's whole run present, table in the integration notes) | tile r6, top w1 |
| static IR at 1.25 times virus power | 3% per rail | every tile instance 0.36% to 0.59% (tile and top drops added); spine VDD 1.33%, VSS 1.30% | top w1, own check |
| idle power | 15% of full load at most | block 6.0% (6.280 mW idle against 104.329 mW), every tile 5.3%; the clock network is 75.8% of idle power; TT, gate-level activity on the final netlists | top w1, own check |
| tile output to bank port | 4 cycles at most | 3 cycles | `+test=latency` |
| peak throughput | 7.9 fine quads a cycle at least | 8.000 | `+test=workload`, `+test=virus` |
| DRC and LVS, tile | no violation | 0 DRC, LVS clean | tile r6 |
| detailed route, top | no violation | 0 router violations; DRC 16 M6.AUX.3 at the north ring's M6 strap ends in 231 of 1,155 windows, where run top w1 keeps run top v1's floorplan | top w1 |
| cells placed, block | about 232,000 | 338,539 leaf cells in the final netlists (eight tiles of 34,781 and the top's 60,291, port buffers and tree included) | top w1 |
| cells per tile | about 27,000 | 34,781 placed (4,888 hold buffers) | tile r6 |
| cells in the spine | about 16,000 | 41,420 synthesized; 60,291 in run top w1's final netlist with the port rings' buffers and the tree | top w1 |

Static IR drop of the block under the virus load, VDD then VSS, from
sign-off's `ir` on run top w1 with each tile counted at its own run's power
(`make top-ir-maps`). The maps show the top's own nodes, so the tiles are
black. The scale runs from dark blue at no drop through green and yellow
to red at the top's 1.9% share:

![VDD drop, run top w1](doc/images/vrs_top_ir_VDD.png)

![VSS drop, run top w1](doc/images/vrs_top_ir_VSS.png)

The spine is larger than first estimated because each stage of a word's
path holds all 168 bits (see the plan, "Spine size"). The top's IR figures
use the virus run's activity, with the supplies fed at points over each
bump's pad.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`vrs_tile*`), the spine (`vrs_spine_*`), the top (`vrs_top`) and the wrappers |
| `model/`, `tb/` | reference model and the block testbench `vrs_tb` |
| `doc/` | the plan (specification), interface, integration notes and design review |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks, by level |
| `scripts/` | the project's own checks and the CI script |
| `signoff/`, `designs/` | sign-off configuration of each level and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | bad inputs that the project's checks must reject, and the four-state bench |

## Tools

You need OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME` set to
its `flow` folder), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog and the `signoff` command. The `signoff` command is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutant and coverage checks at both levels, the tile's flow through
placement with its floorplan and scan-chain checks, the top's synthesis,
`signoff run --early` on each level, the four-state reset check with its
bad case, the virus run's count cases, and the idle run on two spine faults
(a registered gate enable and a repeated bank word), the tree stage's
tile-run check on its planted cases, the ECO's round comparison on
planted readings, and the detailed route's gate on its planted cases. It
takes about 15 minutes.

The RTL is frozen (see the plan, "RTL freeze"). A later RTL change needs a
reason from a report, a review or a failing test.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make synth-tile`, `make place-tile` | tile synthesis, floorplan and placement |
| `make final-tile` | tile scan chains, clock tree, routing and GDS |
| `make eco-tile`, `make views-tile` | the tile's timing ECO, then its LEF and one Liberty per corner, with a record of the database they were written from |
| `make gds-tile` | the tile's hand-off GDS, its via cells prefixed with the tile's name, which the block merges and both levels sign off |
| `make synth-top`, `make place-top` | top synthesis with the tile as a black box, floorplan and placement |
| `make cts-top`, `make grt-top`, `make route-top`, `make final-top` | the top's clock tree, global route with repair, detailed route (only once `top-grt-gate` passes), and final database with the tile's GDS merged |
| `make top-grt-gate` | the top's global route timed one corner a session; fails on overflow (also overflow that an incremental route left after the last full route), on setup worse than -47 ps (5% of the period) at SS, on hold worse than -15 ps at FF or on a tile clk pin over the tile's clock edge, and counts slew and capacitance pins for the ECO |
| `make top-grt-gate-cases` | the gate on a clean reading and on two planted faults, each of which must fail |
| `make cts-resume-top` | the top's tree repair again from the balanced tree that the tree stage keeps |
| `make top-tile-clock-means`, `make check-top-clock-cases` | the tile's mean register arrival at SS and FF from its routed database, and the tree stage's checks on their planted cases |
| `make check-top-tile-source-cases` | the tree stage's check that the tile's means and views come from one tile database, on its planted mismatches |
| `make clock-eco-top`, `make clock-check-top` | the clock ECO on the extracted top, and its shares and flat spread on any extracted database |
| `make eco-top` | the timing ECO on the routed top in sign-off's modes and corners, routing the repaired block in full with the route stage's own steps (`TOP_ECO_ROUTE_MODE=incremental` routes only the changed nets first); a round is taken only if its checks read no worse than its input |
| `make eco-top-compare-cases` | the ECO's round comparison on planted readings |
| `make check-ring-band`, `check-ring-band-bad` | no net but the `scan_en` split joins a port ring to the band, and the check on a planted crossing net |
| `make check-supply-top`, `check-supply-top-bad` | every supply pin connected, and the check on a planted open pin |
| `make early-ir` | early IR estimate of the placed top |
| `make feed-top` | the top's sign-off supply sources at the bump pads, into `signoff/vrs_top.sources.toml` |
| `make top-corner-timing` | the top's timing one corner a session, with the tiles' own views |
| `make top-drc-places`, `top-drc-places-cases` | the router's violations sorted by floorplan place, and the sorter on its two cases |
| `make four-state` | four-state reset check and its bad case |
| `make top-ring-delay`, `top-ring-delay-bad` | every edge port's ring delay against the tile's budget, longest at SS and shortest at FF, on the placed block or a routed one (`TOP_RING_ODB`, `TOP_RING_SPEF`), and the check on a planted slow port |
| `make top-ring-trial` | a detailed-route trial of one tile's ring nets |
| `make check-scan-shift`, `check-slvt`, `check-gated` | own checks of the final netlists: scan shift through every chain, SLVT share, flops behind clock gates |
| `make check-flat-timing`, `check-flat-skew`, `check-idle-power`, `check-ir-1p25` | own checks of the block: flat timing and skew in OpenSTA, idle against full-load power, IR at 1.25 times virus power |
| `make top-ir-maps` | IR drop maps of the block per rail from its sign-off run, drawn by `scripts/ir_map.py` into `doc/images` |
| `make check-scan-cases`, `check-block-cases`, `check-virus-cases` | the own checks on their bad inputs, each of which must fail; the virus run's window counts on four injected faults |
| `make views` | hand-off views of both levels in `build/views`: GDS, LEF, Liberty per corner, netlist, sign-off's SPEF per corner, SDC per mode and timing reports, listed with their SHA-256 in `build/views/views.sha256` |
| `make top-region-use` | utilization per region of the routed block: the band's fences (from the placed block), each port ring, the band and the strip |
| `make signoff` | every level from its sources to GDS, `signoff run --release` on each (the whole run and the release bars), the own checks and the views, with each step's run time in `build/signoff/times.txt`; the tile's sign-off runs beside the block's build, and the own checks on the flow's outputs beside the block's sign-off |
| `make ci` | the continuous-integration checks |

Stages rerun when the content of their inputs changes, not their dates.
Build results go to `build/`, which should sit on a disk with about 30 GB
free. The top's detailed route needs about 26 GB of memory.
