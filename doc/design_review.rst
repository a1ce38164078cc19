Design review
=============

The plan was checked against the requirements before any design work, by
working concrete cases through it in ordinary operation, at its limits, on
errors and across mode changes, and by recomputing its budgets. A second
pass over the plan and the requirements added cases S1 to S6. Each row
gives the failing case, its severity, the fix now in the specification and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An idle tile shows ``exp_ready`` high behind a closed root gate. A beat
       taken in that cycle is counted as sent, but the first gated edge comes
       a cycle later, so the input register never captures it and every later
       export pairs with the wrong depth return.
     - high
     - The input registers, their readies and the wake register sit ahead of
       the root gate, each input entry behind its own gate enabled by valid
       and ready at the port.
     - ``+test=idle``: a transfer on every input in each of the first cycles
       after the tile goes idle
   * - R2
     - A 1x1 stream joins one quad a cycle while ``dpw_ready`` is low for four
       cycles, and three depth writes are overwritten.
     - high
     - A depth-write queue sized to its credit loop, with its credit checked
       at the join.
     - ``+test=random`` with ``dpw_ready`` backpressure, depth writes counted
       against exports
   * - R3
     - A registered ``bank_ready`` is seen a cycle late, so a word is sent
       twice or the bank runs at half rate.
     - high
     - ``rt_ready``, ``dpw_ready`` and ``bank_ready`` pop in their own cycle;
       four-entry bank queues.
     - scoreboard in every run catches duplicates; ``+test=workload`` at 7.9
       words a cycle or more
   * - R4
     - With a five-cycle credit loop, an output queue of four gives 0.8 quads
       a cycle at 1x1.
     - medium
     - Credit loop of at most four cycles, with a freed credit bypassing into
       the join, derived in the plan.
     - ``+test=rates``: sustained 1x1 stream at one coarse quad a cycle
   * - R5
     - Two exports to one quad join in consecutive cycles, and the second
       tests against depth returned before the first one's write.
     - medium
     - The depth cache locks a quad on return and releases it on the tile's
       write, as stated in the interface.
     - ``+test=masks`` and ``+test=random`` with same-quad exports in a row
   * - R6
     - Six fully killed quads in a row each hold an output-queue entry that
       no word ever frees, and the join stops for good.
     - high
     - A quad with an empty final mask writes no entry and returns its
       credit; the last bit goes on the last word sent.
     - ``+test=rates``: more killed quads than the queue holds, then a live
       one
   * - R7
     - A core reset alone drops an export held in a tile, and the depth
       cache's next return then joins with the wrong export.
     - high
     - ``rst_n`` is the pixel backend's core reset, shared with the export,
       rasterizer and depth cache; depth return and write carry the tag,
       checked at the join with a sticky error.
     - ``+test=resets`` with the neighbour models reset too, and an injected
       tag mismatch
   * - R8
     - After a core reset alone, an export in the first cycle uses the
       default depth function while APB reads back the programmed one.
     - medium
     - The handshake runs again after every core reset, and the readies stay
       low until it has ended.
     - ``+test=resets``
   * - R9
     - The spine cannot reach 52% or keep channels at 10 um as drawn, because
       about 1,400 wires cross the band's east end on M2, M4 and M6.
     - high
     - Band height derived from the routing cut; spine logic placed in
       regions at 52% and the rest of the band kept as its routing channel.
     - top global route with no overflow at the chosen band height; own
       utilization check per region
   * - R10
     - With one feed point per bump, the top alone reads about 2.4% of drop,
       over a 1.6% share.
     - high
     - Shares of 0.5% for the tile and 1.9% for the top (2.4% at virus
       power); bumps fed as points over their 20 um pads; dense M8 and M9
       mesh.
     - early top IR estimate on the placed top; ``signoff`` ir at both levels
   * - R11
     - About 7,500 scan flops fill most of a 105 x 70 um tile at 58%.
     - medium
     - The tile is sized from its first synthesis.
     - first synthesis and floorplan (see the run records)
   * - R12
     - A 25 um east strip holds too few tracks for 1,344 launch bits and too
       little room for the bank queues.
     - medium
     - Strip first estimated at 35 to 40 um, to be confirmed at global
       route. Route showed 64.8 um and a crossbar in the strip's middle are
       needed (change C4), and with the spine grid's via stacks narrowed
       (change C5) global route ends with no overflow at that width.
     - top global route (runs p1 to p4); detailed route open
   * - R13
     - The peak of eight words a cycle holds only for conflict-free traffic;
       random addresses give about 4.9.
     - low
     - The specification states both figures; the workload and virus runs
       keep the eight head words on eight banks.
     - ``+test=workload``, ``+test=virus``; ``+test=contention`` reports the
       random case
   * - S1
     - Two tiles test one fine quad in one order but deliver its colors in
       the other, because the lock orders only depth.
     - high
     - Every coarse quad that covers a fine quad must go to one tile, whose
       path to a bank keeps order; stated in the interface.
     - scoreboard assertion in every run: per fine-quad address, bank-port
       order equals export order
   * - S2
     - A mask write accepted after an export, but before its join, changes
       the export's coverage.
     - high
     - Each export stores its slot's coverage in its input entry, as of the
       cycle it was accepted.
     - ``+test=masks``: writes before, with and after an export that waits
       for its depth return
   * - S3
     - A synchronous reset does not reach flops behind a closed clock gate,
       so a sticky error survives a core reset of an idle tile.
     - high
     - Every gate's enable also holds while the internal reset is asserted.
     - ``+test=resets``: error set, tile idle, core reset, ``ERROR`` reads
       zero
   * - S4
     - A bank fold change between two words of one quad splits the quad
       over two folds.
     - medium
     - The fold is sampled at the join and carried in the word.
     - ``+test=random`` and ``+test=apb``: all words of one quad agree with
       one fold
   * - S5
     - An APB reset during a handshake changes the data that the core is
       capturing, so it can load a mixed depth function.
     - high
     - The handshake's request, data and state registers on ``pclk`` are
       cleared only while both resets are asserted; a running handshake
       finishes before the reset values are sent.
     - ``+test=resets``: APB reset mid-handshake; ``signoff`` crossings
   * - S6
     - The drop along the tile's M6 straps between top-level M7 vias is in
       neither level's IR result.
     - medium
     - The tile's IR run is fed at the planned M7-to-M6 via locations, and
       the top grid places its vias there.
     - tile ``signoff`` ir with those sources (first full pass)

Changes after the first runs
----------------------------

Four changes to the plan came from the first placements, three from the
top's first full pass and five from the closure of the block (C8 to C12).
Each was checked in the same way before it was made, with the failing case
that the run showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The one-cycle arbitration loop crossed the band twice, request from an
       input buffer to the middle and grant back to dequeue it, and the
       placed top missed the clock by 98 ps.
     - high
     - A shadow of each input buffer's occupancy beside the arbiters, updated
       by the same push and dequeue, so only the grant crosses the band.
     - every bench run (unchanged results); placed top timing
   * - C2
     - After the tile's clock tree, the output-queue entry gates missed setup
       by 298 ps, because their enable waited for the depth compare and
       the gates are clocked ahead of their data.
     - high
     - Every S3 write loads the entry at the write pointer; only the pointer
       waits for the non-empty decision.
     - every bench run; tile timing after the clock tree
   * - C3
     - One spine reset register fed the whole spine, and the reset reached
       the east strip through ten repeaters in one cycle.
     - medium
     - Separate reset registers for the middle, the strip and each tile's
       port, each placed beside its logic.
     - ``+test=resets``; four-state check; placed top timing
   * - C4
     - Every bank queue took all eight launch words, so about 1,320 wires ran
       the east strip's full height, and global route overflowed by 92,838.
     - high
     - The crossbar select is its own unit, placed in the strip's middle,
       centred on the band, one column for each bank, so only each bank's
       word runs to its queue.
     - top global route
   * - C5
     - The spine grid reached the M7 straps through via stacks as wide as the
       strap, which left a 0.52 um pad on M3 and M5 at every rail crossing
       and blocked about 45% of the vertical tracks in the band and the
       strip. Global route overflowed by 5,134.
     - high
     - Via stacks two cuts wide between the spine's rails and M7.
     - top global route with no overflow (runs p1 to p4); ``signoff`` grid
       and ir at the top (open)
   * - C6
     - ``scan_en`` is the one outer-edge tile pin that no block port stands
       over. With the tile's outer edge on the die's edge, its pin lay inside
       the abstract's obstruction and could be reached only over the tile.
     - medium
     - Each row of tiles stands 0.54 um inside the die's edge, the edge ports
       reach across that margin onto their pins, and ``scan_en`` runs along
       it.
     - top global route with no overflow; top floorplan check
   * - C7
     - Given the tiles' clock pins, the tree builder balanced the spine's
       flops to the tiles' largest insertion delay and hung the spine's clock
       gates on the tiles' branch, which put the spine's flops at about
       890 ps at SS, 100 ps after the tiles'.
     - high
     - The tree is built for the spine alone, and the tiles get a branch of
       their own padded to the spine's mean arrival less the view's
       insertion delay.
     - replaced by C9, because the spine's gated branches still spread over
       207 ps and the two trees scaled apart between SS and FF
   * - C8
     - The block grid's M7 straps covered about 42% of M7 over the band and
       the strip, the one vertical layer with long-wire resistance low enough
       for the crossbar columns, and their via stacks blocked M3 to M6 at
       every rail. The first detailed route of the block stopped at 17,392
       violations after three passes, two thirds on M3.
     - high
     - Full strap pitch over the tiles and channels, every fourth pair over
       the band and the strip.
     - top detailed route; ``signoff`` grid and ir at the top
   * - C9
     - The block's tree was built of long wires, so it scaled much less
       between SS and FF than the tiles' cell trees. The tiles' registers
       sat at the spine's mean at SS and about 290 ps before it at FF, and
       hold into the spine's input buffers failed by 130 ps at FF.
     - high
     - A trunk of repeaters at most 90 um apart, a tap per column shared by
       the tiles and the spine logic beside them, one for the strip, and
       padding behind each tap chosen for SS and FF together.
     - flat skew at SS and FF; ``signoff`` hold at FF
   * - C10
     - The crossbar columns of the east strip held most of the first
       detailed route's M3 violations at 7.5 um each.
     - medium
     - The strip takes the rest of the block's area goal, 10.368 um, so each
       column is 8.8 um.
     - top detailed route
   * - C11
     - Chains stitched by location in columns linked flops under different
       clock gates. At FF the gates' mean arrivals differ by up to 41 ps in
       the tile, so 5,808 scan inputs missed hold by more than 8 ps before
       repair and took most of the tile's 11,210 hold buffers. The block's
       first tree added 6,917 hold buffers to the spine, mostly on scan
       inputs, and legalization then failed.
     - high
     - Each gate's flops stay together on a chain, groups taken west to
       east, each as a serpentine.
     - the block's hold buffers after its tree (tile: not rebuilt yet,
       measured in trial runs)
   * - C12
     - Each port over a tile pin connects by overlapping the pin, with no
       wire, so the flow counted the block's 8,672 edge ports as unrouted
       nets and stopped without a database after a clean detailed route.
     - medium
     - At first a hook after the route accepted such nets. The port ring
       (C13) replaced it: every signal net now has a wire, and the flow's
       own check stops the route on one without.
     - top detailed route; ``signoff`` routing and parasitics at the top

The changes C8 to C10 were read once more against the requirements by a
reviewer who had no part in them, with these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With separate padding for each tap's tiles and spine logic, the
       padding that balances one tap against another is unshared even
       between a tile and the spine logic beside it, which costs 62 to
       71 ps of OCV at SS on column 0's paths instead of about 26 ps.
     - medium
     - The taps' balance is padded once behind each tap, ahead of the split
       into the tiles' buffer and the spine's; only the offset between the
       tiles and the spine logic stays unshared.
     - flat timing at SS and FF
   * - T2
     - Padding chosen at one corner leaves the other off, because padding
       buffers, trunk stages and the tile's own tree scale by 1.76, 1.42 to
       1.65 and 1.70 from FF to SS. Tiles padded at FF alone end up 31.6 ps
       from the block's mean at SS with the flow's clock wire values.
     - medium
     - Each padding count is chosen to bring the offset closest to zero at
       SS and FF together.
     - flat skew at SS and FF
   * - T3
     - The tiles' inner-edge port budgets split the cycle between tile and
       spine and keep no block reserve for the tree's skew and OCV, which
       take 58 to 118 ps of the spine's share on ``rt_data`` from column 0
       at SS.
     - medium
     - None in the budgets yet. Flat timing of the block judges the paths
       across the tile's edge with both netlists.
     - flat timing at SS and FF (open)
   * - T4
     - The plan gave no spine power or M8 pitch, so the drop along the
       sparser M7 straps could not be bounded: at the tile's power density,
       M7 drop grows as 0.97 uV times the square of the distance between
       feeds in um.
     - medium
     - The M8 straps, 2 um wide every 5.4 um, cross every M7 strap, so a rail
       is fed at most 10.8 um apart along M7, which bounds that drop to
       about 0.1 mV.
     - ``signoff`` ir at the top

Changes after the first routed block
------------------------------------

The routed block of run "top q5" showed faults that the plan had caused.
The changes for them were read once more against the requirements, for
faults between the parts, at limits and mode changes, and against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C13
     - Block ports drawn over their tile pins have no buffer and no wire:
       in run q5 sign-off's electrical check counted 10,043 ports without a
       buffer and its parasitics check 8,716 nets without parasitics.
     - high
     - A port ring of six rows between each long die edge and its tile row,
       a buffer per port inserted at the floorplan, each edge port beside
       its tile pin; die-area goal 112,400 um2.
     - floorplan check (``make check-top-floorplan`` and its bad case);
       ``signoff`` electrical and parasitics on the routed block
   * - C14
     - With the ring, the tile's edge budgets lose the window in which its
       registers sit off the block's reference: the tile closes its
       ``dpw_`` outputs at +10.0 ps, and with the tiles 15 ps late all of
       them fail by 5 ps; edge-input hold at FF reads about -2 ps.
     - high
     - Maximum budget = block budget + ring delay at SS + 15 ps window;
       minimum = ring delay at FF - 15 ps; the ring's buffer drives the
       tile's inputs. Ring delays measured on the placed ring (run r1:
       38.2 and 39.1 ps at SS, 10.7 and 14.1 ps at FF).
     - the tile's whole sign-off run on the new constraints; flat timing of
       the block at SS and FF
   * - C15
     - Full-pitch supply stacks in the ring close the port wires' straight
       tracks: each stack's pads take two or three M3 and M5 tracks, and a
       tile's 1,085 outer-edge pins leave no strap position free at full
       pitch.
     - medium
     - Over the ring only the straps whose stacks cover no tile pin stay
       (16 a tile), and ports keep off their windows; ring height set by a
       detailed-route trial of one tile's ring.
     - ``make top-ring-trial`` (six and five rows: no violation after two
       passes); ``signoff`` ir at the top
   * - C16
     - The block's tree was balanced on estimated wires: once extracted,
       the spine's mean arrival in run q5 fell from 851 to 660 ps at SS and
       the tiles sat late, giving setup -166.5 ps, hold -30.2 ps and a
       port-register skew of 75.9 ps.
     - high
     - Trunk, taps and gate nets on a fixed layer pair with a non-default
       rule and estimated at that pair; padding chosen on global-route
       parasitics; a clock ECO on the extracted block to within 15 ps of
       the tiles' registers at SS and FF.
     - group insertions before and after extraction; ``signoff`` clocks
       and slack
   * - C17
     - The arbiter's grant enabled clock gates high in the tree: in run q1
       it missed setup by 219.2 ps into an input buffer's head gate, whose
       clock pin leads its registers by 110 to 150 ps.
     - high
     - The grant drives a data-side hold enable in the input buffer; the
       head, skid and launch gates take early enables from registers.
     - placed timing of the spine; gated-flop share (``scripts/check_gated.py``)
   * - C18
     - An early enable taken from a register loses the first word after
       idle: with the buffer empty and its gate closed, a word arriving in
       cycle 0 is not clocked in, and the stale head is launched again.
     - medium
     - Each enable is formed in the cycle it serves: a word held, or one
       arriving now (the tile's registered ``rt_valid`` and the buffer's
       registered ``rt_ready``).
     - ``+test=idle`` (single words into an idle spine);
       ``tests/cases/idle_enable_cases.sh`` fails it on a registered enable
   * - C19
     - A non-default rule on every clock net crowds the strip, where about
       6,100 sinks sit in the crossbar columns and bank quarters, which
       needed 14 detailed-route passes in run q5.
     - low
     - The rule and the layer pair apply to the trunk, taps and nets above
       the gates; leaf nets keep the default rule.
     - global route of the tree (clock nets' layers)

Changes after the block's tree with the port ring
-------------------------------------------------

Run "top r3" took the block with its port ring through the tree, and run
"tile r2 ECO" signed off. Their records showed these faults between the
parts. The changes were read once against the requirements after they
were drafted. That reading found the first skew split (spine within 20 ps
of the tiles' envelope) summing to the whole 100 ps with no room for
unequal tiles, the band branch unplaceable at the floorplan, the ring
branch's delay and the ``pclk`` registers outside the split, and the rows
below carry the corrected fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C20
     - A ``scan_en`` net joins the band to a ring across a tile. In run r3
       a repair after the tree built two such nets, from west-end spine
       flops to the ``scan_en`` pins of ``u_tile_0`` and ``u_tile_4``, and
       global route overflowed in 264 GCells on M3 over those tiles.
     - high
     - ``scan_en`` splits at its port buffer into a band branch and two
       ring branches; the buffers and ring branches are fixed with the
       floorplan and kept from repair, and the band branch is buffered
       among the placed spine sinks. A check after every repair and the
       ECO fails on any other net with pins in a ring and the band.
     - global route of the block without overflow; ``make
       check-ring-band-bad`` (a planted crossing net)
   * - C21
     - The tile's own clock spread leaves no room in the block's skew. Run
       tile r2 spans 98.0 ps at SS (the S1 gate's registers 28 ps early,
       one 53.6 ps early), so a spine register 3 ps outside the tiles'
       envelope takes the flat skew past 100 ps.
     - high
     - Among ``clk`` registers only: the tile's spread at most 60 ps at SS
       and FF, the tiles' means within 10 ps of one another, every spine
       register within 20 ps of the tiles' mean.
     - the tile's own run; the clock ECO's shares; flat skew at SS and FF
   * - C22
     - The block tree's padding moves nothing. In runs q5 and t1 a buffer
       before a gate moved its registers by under 0.05 ps, and t1 padded
       62 buffers a gate, every group to about 1,570 ps at SS.
     - high
     - Find why the arrival does not move; a padding step under 0.5 ps
       stops the stage.
     - insertion per group after each step; a planted zero step
   * - C23
     - An extraction read dropped parasitics without stopping. In run q5,
       44 names shared by clock buffers and nets (STA-1652) dropped those
       nets' parasitics: setup read -166.5 ps and the spine's mean 660 ps,
       against -130.2 ps and 813 ps on a clean read. The same clash stops
       the sign-off command's netlist reads (``clk_column_0`` is both a
       cell and a net).
     - high
     - Tree buffers named apart from their nets; a parasitics read that
       drops a net or reports a name clash stops the stage.
     - a planted clash in the stage's read
   * - C24
     - Late capture registers at the tile's outer edge buy hold buffers.
       In run tile r2 they average 24 ps after the mean at FF, and 4,358
       hold buffers sit on 686 input endpoints; a 15 ps hold margin adds
       about 1,990 scan hold buffers.
     - medium
     - Port registers at or ahead of the mean at FF, within the
       port-register skew limit; the hold margin set to what leaves +5 ps
       at FF in the whole run.
     - hold buffers by cause before and after the tile's rebuild
   * - C25
     - The ring branch of ``scan_en`` is long, and the flow's functional
       mode still times ``scan_en``. The branch to tiles 3 and 7 runs
       about 0.6 mm, against the 38.2 ps of one ring buffer in the tile's
       budget; the tile's flow read -23.7 ps at a root-gate enable with
       38 ps.
     - medium
     - ``scan_en`` is never timed for setup at the core clock in the flow;
       in shift the tile's budget comes from the branch's measured delay
       with the window.
     - the tile's shift timing on the new budget; flat timing in shift

Where these stand after run s4 and run tile r3: C20's split routes
globally with no overflow on the placed and the tree-built block, and
``make check-ring-band-bad`` fails on its planted net; C21's tile spread is
32.1 ps at SS and 23.9 ps at FF (tile r3), while the block's shares and
flat spread wait for a routed, extracted block; C22's pads step 24.1
to 24.8 ps at SS and 14.1 to 14.4 ps at FF in run s4's tree, and the
planted zero step stops the stage; C23's name
check passes run s4's tree and fails its planted clash; C24's port
registers average 1.0 ps ahead of the FF mean and 2,850 input hold buffers
remain (4,358 before); C25's tile passes shift timing on the branch's
measured delay. The block's flat timing in shift has not run.

Changes after the block's global route with the ring
----------------------------------------------------

Run "top s4" took the block with the ring and the ``scan_en`` split to a
global route with no overflow, and run "tile r3" signed off. The gate
before the detailed route then showed these faults between the two levels
and in the flow's own bookkeeping.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C26
     - The block's tree was balanced on another tile run's register means.
       Run s4 padded to tile r2's means (375.5 ps at SS, 220.7 ps at FF)
       while its global route and repair read tile r3's views (363.9 and
       216.7 ps), so the tiles' capture registers sat 11.6 ps earlier than
       planned at SS and eleven ``dpw_ready`` inputs missed.
     - high
     - The views carry a record of the tile database they were written
       from and of their own hashes, the means name their database, and
       the tree stage and the clock ECO stop when the two differ. The
       stage's stamp covers the record.
     - ``make check-top-tile-source-cases`` (in CI); group insertions
       against the tile's own means in the tree stage's log
   * - C27
     - Nothing compared the ring's delay with the tile's budget. Run s2
       measured 44.5 and 45.4 ps at SS on the ring against the 38.2 and
       39.1 ps in the tile's budgets, and run s4's placement read 104
       ports over at SS and 9 under at FF.
     - high
     - A check of every edge port's ring delay (longest at SS, shortest at
       FF, placed and routed) against the tile's budget; the placement
       stage measures each port with every buffer of a list of sizes and
       threshold voltages, one corner a session, and takes the weakest
       that lies inside the window.
     - ``make top-ring-delay`` on the placed and the routed block;
       ``make top-ring-delay-bad`` on a planted slow port
   * - C28
     - The ECO's incremental detailed route did not converge on the block.
       Run q5's ECO trial left 217, 292 and 242 violations in three tries
       of about 70 minutes, so no repaired block was ever extracted.
     - high
     - When the incremental route does not end clean within its passes,
       the repaired database is routed in full as the route stage does
       (run q5's full route was clean after 14 passes).
     - a routed block with no violation after each ECO round
   * - C29
     - Stage stamps were rewritten without their stages. The block's
       stamps in the build cache were edited after two refactors and a
       resumed repair, and the stamp of the tile's register means named
       tile r3's database while the file held tile r2's means.
     - medium
     - ``make signoff`` from an empty build folder reproduces the final
       figures before release.
     - the release run's figures against the README
   * - C30
     - The ring's supply was planned for a light load. Run u1 read VSS
       14.35% (100.4 mV on the ring row at the tile edge); the inner VSS
       rails ran unfed over each tile's west half.
     - high
     - One-row halo at the tile edges; a second stack for the other net in
       every ring window and M6 straps along the ring's VSS rails and middle
       VDD rail; ring windows alternating between the nets, the turned-over
       ones tied to a VSS strap on M8 over each ring.
     - ``make early-ir`` on the placed block; sign-off's ``ir`` on the
       routed block
   * - C31
     - The ECO's full route drops the route stage's repair and the tree's
       clock rule (run u1's ECO: -5.1 ps before, -120.5 ps after).
     - high
     - The ECO routes with the route stage's own recipe; a round is taken
       only if its checks read no worse than its input's (worst setup at
       SS and hold at FF per mode, slew pins), which stands for sign-off's
       once C32 makes the two agree.
     - ``make eco-top-compare-cases``; sign-off's slack before and after
       each ECO round
   * - C32
     - The ECO's timing is not sign-off's (1,197 shift hold misses into the
       tiles' ports; ``bank_ready`` -1.3 ps against -10.0 ps).
     - high
     - Find the difference and make the ECO time the block as its SDC and
       limits state it.
     - the ECO's figures against sign-off's at every corner and mode
   * - C33
     - The flat checks cannot read the routed block's SPEF names (91,395
       drivers without parasitics in run u1).
     - high
     - Match the top's SPEF names to its netlist; a dropped net still
       fails the parasitics test.
     - the flat checks on the final outputs and a planted dropped net
   * - C34
     - The tile signs off against budgets the routed ring does not keep (20
       ports 0.1 ps under at FF; ``scan_en`` branch 101.2 ps against
       229.5 ps).
     - medium
     - Ring sizing with at least 1 ps of margin at FF; the tile's
       ``scan_en`` budget from the routed branch at its next run.
     - ``make top-ring-delay`` on the routed block; flat timing in shift
   * - C35
     - The early IR estimate that ranks the ring's supply is not calibrated
       against sign-off: it read VDD 2.81% in the strip where sign-off read
       1.06% on the same design, so a VSS estimate over the share may pass
       or fail at sign-off.
     - high
     - Early estimate and sign-off's ``ir`` on one block, with sign-off's
       power table, give the ratio per rail and region; choices are ranked
       with the estimate and decided by sign-off on the routed block.
     - the ratio per rail and region in the round's record; sign-off's
       ``ir`` on the routed block
   * - C36
     - The tile's views read the tile-to-spine paths as met where the flat
       read of both netlists misses them. Run u2: the view's arc from
       ``clk`` to ``rt_data[63]`` is 449.1 ps at SS for every clock
       transition, the same path through the tile's cells reaches the pin
       18.5 ps earlier, and hold into the spine's input buffer reads
       +12.2 ps through the view against -6.1 ps flat (-10.9 ps at FF).
     - high
     - The tile's views take its ``clk`` pin at a 25 ps edge (its own runs
       and sign-off at a BUFx4's, about 30 ps at SS and 17 ps at FF), and
       the block drives each tile's pin from a BUFx16f of its own beside
       it. Every input's minimum budget in the
       tile is 12 ps lower, 5% of the tile's insertion at FF (228 ps to its
       latest registers), which its views' hold checks leave out.
     - the flat checks on the final outputs against sign-off's ``slack``;
       the worst edge at the tiles' ``clk`` pins in ``make
       top-corner-timing`` and the gate before the detailed route, and
       ``make top-grt-gate-cases``
   * - C37
     - Sign-off counts the tiles at no power. The block merges a copy of the
       tile's GDS with its via cells renamed, so sign-off does not match
       it to the tile's whole run (run u2: ``macro_power_mw`` 0, drop
       1.09% without 8 x 5.76 mW).
     - high
     - The block's configuration states each tile's power from the tile's
       whole run; the tile's own flow writes the renamed GDS, so that both
       levels sign off the same file.
     - ``macro_power_mw`` in the block's sign-off report; the ``levels``
       check
   * - C38
     - A spine chain port stands beside a supply stack. Run u2: port 68
       sits on the M5 track beside the VSS stack under the channel's M7
       strap, and the router leaves an M5 spacing violation there in every
       route.
     - medium
     - The chain ports' places leave out the tracks beside the stacks in
       the channels and at the strip's ends.
     - sign-off's ``routing`` on the next routed block
   * - C39
     - The tree is balanced on other layers than the route stage uses. The
       tree stage kept the clock nets above the leaves on M6 and M7 and
       estimated them there, while the route stage (since run s4) lets
       them use M4 to M7 and the router puts them on M4 and M5. Run top v1
       routed: the strip's clock 54 ps behind the tiles' registers at SS
       (balanced within 5 ps on the tree's global route), setup -20.9 ps
       into the tiles, hold -21.9 ps into the strip, port-register skew
       48.2 ps against 47.2 ps and a flat spread of 113.6 ps.
     - high
     - The tree stage takes the route stage's range (M4 to M7) for its own
       global route and padding, and estimates the nets above the leaves
       at M4 and M5. The rule keeps doubling spacing on M6 and M7 only.
     - group insertions on the tree's global route and after extraction;
       ``make clock-check-top``; sign-off's ``clocks`` and ``slack``
   * - C40
     - The block's global-route stage ends with slew misses that its own
       repair would fix. Run top v1: 20 pins over the limit on the stage's
       parasitics after its timing repair, up to 602 ps at SS on two bits
       of tile port 3's launch word, whose INVx3 drivers reach all eight
       banks; 476 ps routed against 320 ps.
     - medium
     - Slew and capacitance repair again after the timing repair, at the
       same margin, until no pin is over the limit (three passes at most).
       Run top w1, with one such pass, still left one bit of that launch
       word at 437 ps.
     - the gate's slew count before the detailed route; sign-off's
       ``electrical`` on the routed block
   * - C41
     - Floorplan faults known at run u2 remain in run top v1. The ring's
       M6 straps end on the end stacks' vias, 43 nm short of their pads
       (16 M6.AUX.3 in the sampled windows), and ring sizing legalizes
       only the cells it changes, which left 13 ring buffers 1.0 to
       3.5 um from their ports.
     - medium
     - The straps cover every pad that they reach, and the stage stops on
       a strap that would end inside one. Ring sizing packs every port
       buffer again from west to east with its chosen cell, as the
       floorplan does.
     - sign-off's ``drc``; ``make check-top-floorplan``
   * - C42
     - The global route stage stops on overflow that a full route would
       clear. Run top w2: the incremental route after the timing repair
       (71 buffers, 307 resized cells, 7 clones) left overflow of 1 or 2
       in four GCells of the strip and stopped the stage (GRT-0116),
       though the stage's full route had reached none.
     - medium
     - The incremental routes after each repair allow overflow, the stage
       reads the router's congestion reports for it, and a full route
       follows when any is left, which still stops the stage if it cannot
       clear it. The gate also fails on overflow that an incremental route
       left after the last full route. As built, the full routes came after
       the timing repair and moved every wire: run top x1's gate read setup
       -279.0 ps at SS. A full route must precede the timing repair, and
       the overflow's place (the strip's padding buffers, which the tree
       stage stacks at their driver) is to be cleared at the tree.
     - the global route log; ``make top-grt-gate-cases``; the gate's setup
       after the global route
   * - C43
     - A rebuild from empty does not fit a working day. ``make signoff``
       took about 32,800 s run straight, and the own checks and views
       (3,977 s) waited for the block's timing audits (about 2.7 h) though
       most of them read only the flow's outputs.
     - low
     - The tile's sign-off runs beside the block's build, and the own
       checks on the flow's databases and netlists beside the block's
       sign-off; the checks on sign-off's outputs and the views follow it.
       Resuming from the stamps stays.
     - the step times in ``build/signoff/times.txt`` of the next rebuild

Where these stand after run u1: C26's check passes on tile r3's views and
means and ``make check-top-tile-source-cases`` fails on each planted
mismatch; the tree's groups lie within 8 ps of the tiles at SS and 18 ps
at FF on its global route, and the eleven ``dpw_ready`` misses are gone
(global route +0.2 ps at SS). C27's check passes every edge port of run
u1's placement at SS and FF and fails on its planted slow port, while the
``scan_en`` branch to ``u_tile_5`` stays 1.3 ps under the tile's FF budget,
which the tile's next run takes from the measured branch. C28's full route
is the ECO stage's default: on run u1 it ended with no violation, but
without the route stage's repair on its own global route it read setup
-120.5 ps, so that repair is the next change and run u1's database stands
without its ECO. C29's ``make signoff`` from an empty build folder has not
run.

C30's ring supply is in the flow and was judged on run "halo try"'s placed
block with the virus run's power: the early estimate of the ring's VSS drop
fell from 151.1 to 25.6 mV, still over the top's 1.9% share (13.3 mV), and no
block has been routed with it. C31 to C34 are open: no ECO, flat check or
ring sizing change has been made for them.

Where these stand after run u2's global route: C30's ring windows now
alternate between the supplies, the VSS ones tied to a VSS strap on M8 over
each ring. On a floorplan with the ring's own load the early VSS estimate
fell from 19.48 to 10.93 mV, and on run u2's placed block, with the tiles
at their virus power and the spine overstated, both rings read inside the
top's share; no routed block with it has been signed off. C31's ECO routes
with the route stage's steps and takes a round only if its checks read no
worse, with planted readings in CI; it has not run on a routed block. C32's
two causes were found on tile r3 (the clock gates' condition in the stock
cells, and the SDC read ahead of the parasitics), and a session with both
corrected equals sign-off there; the block's ECO sessions take both
corrections and have not been compared with sign-off on the block. C33 is
open. C34's sizing leaves every edge port of run u2's placement 1.0 ps or
more over the tile's FF budget; the ``scan_en`` branch to ``u_tile_5``
stays 1.3 ps under it. For C35, sign-off's ``ir`` on run u2 routed passes
the top's share (VSS 1.09%, VDD 1.06%, the worst at the band's clock
buffers), and the estimate with the same power reads four to five times
sign-off in the rings and the strip and 1.6 to 1.8 times in the band.

Where these stand after run u2's ECO tries and whole run: C31's full route
ran on run u2's repair and read setup -29.6 ps, so the round was not
taken; routing the changed nets alone left two shorts and its retry stopped
in the router (DRT-0053). C32 is closed: sign-off's ``slack`` on run u2
reads -0.17 ps setup and -2.1 ps hold at the same endpoints as the ECO's
sessions, and the same 15 slew pins. C33's check now reads sign-off's
names, fails on a planted dropped net, and reads flat hold -6.1 ps at SS
and -14.7 ps at FF before the ECO (C36). C35's ratios compared an estimate
with the tiles' power against a sign-off without it (C37), so they stand
withdrawn.

Where these stand at release 1.0: C37 is closed. The tile's own flow
writes its hand-off GDS with the via cells prefixed (``make gds-tile``),
the tile's whole run passes on that file, and the block merges it, so
sign-off's ``levels`` passes and each ``vrs_tile`` counts with its own
run's 5.762 mW (84.813 mW for the block). C35's ratios, taken again
with the tiles counted in sign-off as in the estimate, read 0.9 and 1.0
over the tiles, 1.5 and 1.8 in the band and 3.4 to 4.6 in the rings and
the strip. For C36 two parts of the
difference were measured on tile r3, and the rest is not explained. The
views have no index for the transition at ``clk``, and the block drives
the tiles' clock pins with 133 ps at SS and 104 ps at FF, against the
ideal edge that the views were written with. Written with those
transitions, the arc from ``clk`` to ``rt_data[63]`` grows from 449.1 to
467.9 ps at SS and from 260.7 to 270.0 ps at FF, so the tile's own clock
arrives 18.8 and 9.3 ps later inside the block than its views state. The
block's timing also derates the views' delay arcs by 5% (247.9 ps for
the 260.7 ps arc at FF), but a constraint arc at a tile input is a check,
and the flat path derates the tile's own clock insertion (218 ps at FF)
on the capture side. Together these are about 20 ps of the 28 ps between
sign-off's hold into the tiles' inputs at FF (+13.6 ps at ``exp_valid``)
and the flat check's -14.7 ps. A view written with the block's clock
transition, and a hold margin at the tile's inputs of 5% of its own
insertion, would close most of it. Neither is in tile r3.

C29's ``make signoff`` ran from an empty build folder on the release. The
tile came out as run tile r3's database and the block's routed database as
run u2's (the same SHA-1), but the block's ECO stage stopped without
writing its outputs, because it failed when no round was taken. Run u2's
final database had been copied to those outputs by hand. The stage now
writes them from its input in that case, and the rebuild resumed from its
stamps.

Where these stand after run top w1: C39's fix holds through the detailed
route. On run top w1's extraction the strip sits 4.7 ps after the tiles'
mean at SS (54.4 ps in run top v1), the flat spread is 65.3 ps at SS and
40.8 ps at FF, and no port path into or out of the tiles fails sign-off's
``slack``. The tiles' means stay 26.7 ps apart at SS, because one padding
buffer moves a tap by 24 ps there. C40's single second repair still left
one launch-word net at 437 ps, so the repair now repeats. C41's floorplan
passes ``make check-top-floorplan`` on run top w2's placement, and its
straps reach past every end pad; no routed block has it yet. With the strip balanced, C36 now shows as the flat check's hold
misses at the tiles' inputs (-17.5 ps at FF on 1,612 endpoints), which
run top v1's late port reference had hidden.
