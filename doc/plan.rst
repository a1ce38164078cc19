Bogra-VRS plan
==============

Bogra-VRS is the variable-rate-shading expander of one shader engine's pixel
backend. It takes shaded coarse quads from the shader export, tests their
fine pixels against the depth cache, and sends the surviving fine quads to
eight render-target banks. It is built as eight identical hardened tiles
around a crossbar spine, in ASAP7 at 1.06 GHz (943 ps), with no memory
macros. The GPU carries six of these blocks.

This page is the specification. The ports, fields and registers are in
:doc:`interface`, which you verify the block from. The table of plan faults
and their fixes is in :doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off configuration
     - contents
   * - tile
     - ``vrs_tile``
     - ``signoff/vrs_tile.toml``
     - one render tile, hardened once and placed eight times
   * - top
     - ``vrs_top``
     - ``signoff/vrs_top.toml``
     - spine logic, APB registers and ``u_tile_0`` to ``u_tile_7``

Modes are ``func`` and ``shift``. The clocks are ``clk`` (943 ps in ``func``,
10 ns in ``shift``) and ``pclk`` (5 ns in ``func``, 10 ns in ``shift``),
asynchronous to each other. The tile has ``clk`` only.

Tile
----

Ports
~~~~~

The tile has the ``exp_``, ``msk_``, ``dpr_`` and ``dpw_`` ports of one
slice of the block (:doc:`interface`), and these:

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, already synchronized to ``clk``. Every
       flop takes it at the next edge
   * - ``rt_valid``, ``rt_ready``
     - out, in
     - 1, 1
     - render-target word toward the spine
   * - ``rt_data``
     - out
     - 168
     - the word; bits 166:165 carry the quad's sampled bank fold, bit 167 is
       zero, and the spine replaces bits 167:165 by the tile index
   * - ``cfg_enable``
     - in
     - 1
     - the tile may accept exports, mask writes and depth returns; low during
       and after a core reset until the configuration has been loaded. While
       it is low, the tile takes only the depth returns owed to exports that
       it has accepted
   * - ``cfg_depth_func``
     - in
     - 3
     - depth function code
   * - ``cfg_depth_write``
     - in
     - 1
     - depth write enable
   * - ``cfg_hash_select``
     - in
     - 2
     - bank fold
   * - ``sts_busy``
     - out
     - 1
     - anything held in the tile, high from the cycle after an input transfer
       until the last output transfer
   * - ``sts_error``
     - out
     - 3
     - sticky errors: tag mismatch, export tag out of range, mask slot out of
       range. A tag error shows in the cycle after the join, and a slot error
       two cycles after the mask write
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, stitched after synthesis

The ``cfg_`` inputs are static between handshakes and are sampled by each
quad at its join.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - stage
     - work
   * - 0
     - ports
     - export, mask write and depth return accepted
   * - 1
     - S0, S1
     - S0 holds two-entry skid registers with registered readies on export,
       mask and depth return. The mask write is applied to the coverage table.
       The join takes the oldest export and the oldest depth return when the
       output queue and the depth-write queue each have a credit. It checks
       the tags, samples ``cfg_``, takes the coverage, clears helper and
       discarded coarse pixels, forms the footprint, and computes 2x and 3x
       slopes.
   * - 2
     - S2
     - sixteen depth lanes add ``z0 + x*dzdx + y*dzdy`` and saturate to D24
   * - 3
     - S3
     - compare with the returned depth, form the final mask, expand the
       colors; write the depth-write queue and, unless the final mask is
       empty, the output queue
   * - 4
     - output
     - the output register loads the queue head's next fine quad with a
       non-empty mask; the depth-write queue head is at ``dpw_``
   * - 5
     - output
     - ``rt_valid`` high

Coverage snapshot
   An export's S0 entry stores the coverage of its slot. In the cycle after
   the entry is written, the table is read at the entry's tag, with a bypass
   from the mask write applied in that cycle, and the result is stored. A
   join in that same cycle uses the read value directly. The entry therefore
   sees exactly the mask writes accepted in the export's cycle or earlier.

Output queue
   ``OQ_DEPTH`` entries, each holding 16 expanded colors, the 16-bit final
   mask, rate, address, tag and bank fold. A join takes a credit. Every quad
   in S3 loads the entry at the write pointer, so each entry's clock gate is
   enabled from flops alone, but only a quad with a non-empty final mask
   advances the pointer. A quad whose final mask is empty leaves its entry
   free for the next one, and its credit returns in cycle 3. Otherwise the credit returns when the output register takes the
   entry's last non-empty fine quad, and it bypasses into a join in that
   same cycle. The loop is at most four cycles, so every depth from 4 to 8
   sustains one 1x1 quad a cycle.

Depth-write queue
   Four entries of 384 depth bits, 16 mask bits and the tag, written in
   cycle 3, read at ``dpw_`` in order. ``dpw_ready`` pops the head in its own
   cycle, and the freed credit bypasses into a join in that cycle.

Output register
   Holds the word at ``rt_``. ``rt_ready`` pops it in its own cycle, and the
   register loads the next word in the same cycle.

Clock gates
   A root gate stands directly behind the tile's ``clk`` pin. Its enable
   comes from a wake register that is set by any valid at the three inputs,
   by any S0 entry and by anything held below the gate. The S0 entries,
   their readies and the wake register sit ahead of the root gate, each S0
   entry behind its own gate enabled by valid and ready at its port, so a
   transfer taken while the root gate is still closed is not lost. Below
   the root gate, each stage register, output-queue entry, depth-write
   queue entry and coverage slot has its own gate. Every gate's enable also
   holds while the internal reset is asserted, so a synchronous reset
   reaches every flop, whatever state the tile is in.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - unit
     - place
     - work
   * - input buffer (x8)
     - beside each tile's ``rt_`` port
     - two entries with a registered ready to the tile; hashes the bank as a
       word is written, with the fold carried in the word
   * - arbiter (x8)
     - middle of the spine
     - round-robin per bank over the eight input buffers' heads; request,
       grant and input-buffer dequeue in one cycle, only while the bank has
       a credit
   * - request shadow (x8)
     - beside the arbiters
     - repeats each input buffer's head and skid occupancy as one-hot bank
       requests, updated by the same push and dequeue, so the arbitration
       loop stays in the middle and only the grant crosses the band. It holds
       the request of a head whose fold differs from the tile's previous
       word until every earlier word of the tile has left its bank port
   * - launch register (x8)
     - beside each input buffer
     - takes the granted word and drives it east for one cycle, with the
       source tile in bits 167:165
   * - crossbar and bank queue (x8)
     - east end
     - 8:1 select by the registered grant, then four entries per bank.
       ``bank_ready`` pops the head in its own cycle. The pop is registered
       and returns a credit to the arbiter in the next cycle, so the credit
       loop is four cycles. The registered pop and the popped word's tile
       also take the word off its tile's count in the request shadow.
   * - bank counters
     - east end
     - one 32-bit count a bank of words accepted at the bank port
   * - APB registers and handshake
     - west end
     - registers on ``pclk``; request/acknowledge handshake to ``clk``;
       snapshot of status and counters
   * - reset synchronizers
     - west end
     - ``rst_n`` and ``presetn`` each through ``vrs_sync2``; the core reset is
       pipelined to the tiles

Timing of a word: it is written into the input buffer at the end of cycle 5
(counted from its export), arbitrated in cycle 6, crosses the spine from its
launch register in cycle 7, and is valid at its bank port in cycle 8.

Configuration handshake
   A four-phase request and acknowledge. The ``pclk`` side holds the data
   register stable from the request until the acknowledge returns, and loads
   it only when it starts a handshake. Its request, data and state
   registers are cleared only while both resets are asserted, so an APB
   reset alone cannot change data that the core may be capturing. The core
   side captures on the rising synchronized request, also samples the tiles'
   status and the bank counters into its snapshot registers, and raises the
   acknowledge. The ``pclk`` side reads the snapshot only after it has seen
   the acknowledge. The core raises a request of its own after every core
   reset, which the ``pclk`` side answers with a new handshake.

Clocking, gating and test
-------------------------

Clock gates and synchronizers stand behind wrappers: ``vrs_clock_gate`` on
the ASAP7 ICG cell, with its test enable on ``scan_en``, and ``vrs_sync2``.
Resets are synchronous inside each domain, because ASAP7 has no scan flop
with an asynchronous reset. At least 90% of flops must sit behind a clock
gate. Skew across tiles and spine must stay within 100 ps at the slow and
the fast corner.

The 100 ps of flat skew is shared among the ``clk`` registers, and the
``pclk`` domain keeps its own tree and budgets:

.. list-table::
   :header-rows: 1

   * - share
     - limit at SS and at FF
   * - a tile's own register spread
     - 60 ps
   * - the eight tiles' mean register arrivals, among themselves
     - 10 ps
   * - every spine ``clk`` register against the tiles' mean
     - 20 ps

The shares bound the flat spread near 80 ps and keep the spine's one-cycle
paths across the band (launch word to bank queue, request to grant to
dequeue) within the skew they were timed with. A tile's arrival is its
``clk`` pin's arrival plus the mean of its registers behind the pin, taken
from the tile's own run at each corner. The clock ECO on the extracted
block reports each share and the flat spread, latest less earliest over
every ``clk`` register.

A gate high in the tree fires ahead of its registers by the tree below it,
110 to 150 ps in the spine. The arbiter's grant comes from up to 360 um away
and arrives late in the cycle, so it cannot enable a gate. In run "top q1"
the grant into an input buffer's head gate missed setup by 219.2 ps at SS,
and balancing the tree cannot give that time back. The input buffers and
launch registers therefore open their gates on register outputs alone,
whenever a word could move in, and in the input buffer the grant selects
load or hold at the registers' inputs (a recirculating multiplexer). A word
arrives when the tile's registered ``rt_valid`` and the buffer's registered
``rt_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - registers
     - gate enable
     - load, else hold
   * - input buffer head
     - the skid holds a word, or a word arrives
     - the head is empty or dequeued
   * - input buffer skid
     - a word arrives while the head holds one
     - the skid holds a word, or the head is not dequeued
   * - launch register
     - the head holds a word
     - every enabled edge

A grant takes only a held word, so the launch register's gate is open
whenever a grant can come. The launch register needs no hold, because the
crossbar reads it only in the cycle after a grant, and it then holds the
word that was granted. A gate enabled by a registered copy of the grant
or of a load would open one cycle late, lose the first word after idle and
launch a stale head, so each enable is formed in the cycle it serves. Every
register stays behind its gate, and the gated share is unchanged.

The block's tree is drawn by a script before the tree builder runs. A trunk
of repeaters runs from the ``clk`` port along the middle of the band to the
point equally far from the first column and the middle of the east strip,
and from there a branch of equal stages runs to each tap, with repeaters at
most 90 um apart, so that each stage's delay is mostly in the cell. A tree
built of long wires scales much less between the corners than the tiles'
own trees, which are built of cells (the tile's insertion delay is 364.2 ps
slow and 214.7 ps fast). There is a tap at each column of tiles and one in
the middle of the strip. Behind each tap one buffer drives the tap's net,
which feeds the column's two tiles through one buffer and the spine logic
beside them through another (the two input buffers, request shadows and
launch registers, and the arbiters or the west end where they are
nearest). Below the column's buffer each tile's ``clk`` pin has a BUFx16f
of its own beside it in the band, so that the edge at the pin stays within
the 25 ps that the tile's views are written with. The spine's net feeds
one buffer for the tap's clock gates, which hang high in the branch, and
one for its free registers. The builder then builds a tree under each of
these nets and under each gate. Equal branches
keep the padding between taps small and a launch word's clock path shared
up to the middle of the band. A trunk that ran east past each tap in turn
left about 1,300 ps of clock path unshared between the first column and
the strip, whose 5% derate cost the launch words about 65 ps of setup.

The taps are balanced by padding buffers behind them, never in the shared
trunk. In order, each gate of a tap is padded to its latest gate, the
free registers and the gates of a tap to each other, each column's spine
logic to its tiles (or the tiles to it), the strip's spine logic to the
columns', and last every tap as a whole to the latest. The padding that
balances one tap against another therefore sits ahead of the split into
the tiles and the spine logic, and only the offset between them is
unshared. Each count is chosen to bring the offset closest to zero at the
slow and the fast corner together, because padding buffers, trunk stages
and the tile's own tree scale differently between them. A tile's registers
count as its clk pin's arrival plus the view's insertion delay at that
corner, the midpoint of its shortest and longest clock tree path, because
the flow's two-corner sessions read the fast insertion from the slow view.
Hold at the fast corner is judged in sessions with one corner, as sign-off
does, and the flow's two-corner repair leaves hold into the tiles alone.

Scan flops replace plain flops after synthesis by a project script. Chains
hold at most about 1,000 flops, stay inside one clock domain and one level,
and leave each tile through its outer edge. Synchronizer flops stay off the
chains. In the spine the flops of each clock gate stay together on a chain,
because a link between flops under different gates sees the skew between
the gates' branches and then needs hold buffers. The groups are taken west
to east, each as a serpentine. The tile's chains are still stitched in
columns, which links flops under different gates (see the design review,
change C11).

Tile floorplan
--------------

The tile is sized from its synthesis at an output queue of five (see the
run record "Tile sizing by output-queue depth"). The mapped netlist holds
8,421 flops and 4,094 um2 of cells. Swapping every flop for its scan twin
brings it to 4,708 um2, and at 58% this needs 8,117 um2 of core. A 1.5:1
core on the placement grid is 110.592 x 73.44 um (2,048 sites by 272 rows,
8,122 um2, 58.0%). The core is inset by 1.296 um in x and 1.08 um in y, so
the die is 113.184 x 75.6 um.

The outer long edge (south, as drawn in R0) carries the ``exp_``, ``msk_``,
``dpr_``, ``dpw_`` and scan pins, 1,085 in all. The inner long edge (north)
carries ``rt_``, ``clk``, ``rst_n``, ``cfg_`` and ``sts_``, 183 in all. Pins
on the long edges use the vertical layers M3 and M5. The tile routes on M1
to M6 and its supply pins are M6 straps, so the top level reaches them from
M7.

Block floorplan
---------------

The block holds two rows of four tiles, mirrored about a horizontal band.
Tiles 0 to 3 form the south row (R0) and tiles 4 to 7 the north row (MX),
west to east, each with its outer edge 1.89 um inside the die's edge. The
tile pitch is 119.232 um, the tile's width rounded up to a multiple of
5.184 um, so that the M7 straps, which repeat every 2.592 um, meet every
tile's M6 straps at the same places. The channels between tiles are then
6.048 um wide.

Port ring
   Between each long die edge and its row of tiles lie the core's edge row
   and a ring of six standard-cell rows (1.62 um). Every block port has a
   buffer (BUFx2), added with the floorplan so that it stays out of the
   synthesized count. Each of the 8,672 edge ports (``exp_``, ``msk_``,
   ``dpr_``, ``dpw_`` and the tiles' chain ports) lies on the die edge
   within three tracks of its tile pin, the next track east unless a
   supply stack or another port holds it, and its buffer stands in the ring
   under it, so the port's two wires cross the ring straight. The
   buffers and tap cells fill 36.4% of the ring. Over the ring the grid
   keeps only the M7 straps whose via stacks to the rails cover no tile pin
   (16 a tile, at the same places in every tile), because each stack
   closes two or three M3 and M5 tracks. Under the power virus the ring
   draws 0.71 mW in the south and 0.79 mW in the north at TT (run u1's
   sign-off power table), about 1.1 mA a ring on thin rails, which is not
   little: fed only at those windows, whose nets fall by strap parity, the
   VSS rails ran about 50 um unfed over each tile's pin-dense west half.
   The windows therefore alternate between the nets along the tile, in
   x order. A VDD window that falls to VSS keeps its strap over the tile,
   which feeds the tile's M6 pins, and gets a VSS segment of its own on M7
   over the ring, from the die edge to 0.2 um short of the tile edge, tied
   to a VSS strap on M8 that lies over each ring (see "Power"). Four of a
   tile's sixteen windows are turned over, which leaves VSS feeds at most
   33.7 um apart and VDD feeds at most 28.5 um apart. Every window also
   carries a stack up to M6 for the other net, and M6 straps run along the
   ring over every VSS rail and the middle VDD rail, tying each net's
   stacks together (``ring_supply.tcl``). No ring row stands on a tile
   edge, because the rows there keep a one-row halo.
   The ring's height comes from a detailed-route trial of one tile's ring
   nets alone (``make top-ring-trial``): six rows and five rows both
   routed with no violation after two passes (25 after the first). Six
   are kept, the planned height inside the area goal, to leave room in the
   ring for the hold and repair buffers on the tiles' inputs. Bank ports
   are buffered in the strip, the APB, reset and ``scan_en`` ports at the
   west end and the spine's chain ports beside their ends. The clock ports
   are not buffered: ``clk`` drives the tree's root buffer.

``scan_en`` branches
   ``scan_en`` is the one block signal that both the tiles and the spine
   need, and no other net may join a ring to the band. Its port buffer at
   the west end drives a split net with three loads: the band branch's root
   beside it, and the first repeater of each ring, which stands at the foot
   of the channel between the row's first two tiles. That repeater drives
   the ``scan_en`` pins of those two tiles and a second repeater beside the
   third tile's pin, which drives that pin and a third repeater beside the
   fourth tile's pin. The split net reaches the rings through the channels
   because the router's grid has no vertical track over a tile (M3 and M5
   are under the abstract's obstruction, M7 under the full-pitch straps).
   The port buffer, the band root and the six repeaters (BUFx4) are placed
   and fixed with the floorplan, and their nets are kept from repair. The
   band branch is buffered by repair among the spine's placed sinks. A
   check after every repair and after the ECO (``ring_band.tcl``) fails on
   any net other than the split net with pins both in a ring and in the
   band or the strip, counting each tile pin on the side of its edge.

Band
   About 1,650 nets cross the band's east end: eight 165-bit launch words,
   the 256 counter bits on their way to the APB registers at the west end,
   and the grants and credits. The tiles own M1 to M6 and M7 runs
   vertically, so these nets run on M2, M4 and M6. M4 gives 20.8 tracks per
   um, M6 15.6 and M2 about 22 between the rails, and the router derates
   them by 26 to 31%. M4 and M6 alone would need 60 um. With M2 taking about
   350 of the nets near the strip, the band needs 48.6 um, and the north row
   snaps to 49.68 um above the south row. The band's logic (each tile's
   input buffer, request shadow and launch register beside the tile's
   ``rt_`` pins, the arbiters in the middle, APB and the synchronizers at the
   west end) sits in fences at about 52%, and the rest of the band is its
   routing channel.

East strip
   The strip is 75.168 um wide and runs the die's full height. Its middle,
   71.28 um tall and centred on the band, holds the eight crossbar selects,
   one 8.8 um column for each bank, southern and northern banks
   alternating. The launch words run east through every column, and each
   bank's own 168-bit word leaves its column vertically for its queue.
   Banks 0 to 3 have their queue, counter and ports in quarters of the strip
   below the crossbar, banks 4 to 7 above it, and each bank's ports stand on
   the east edge beside its queue. The strip was first estimated at 35 to
   40 um. Global route showed that its width is set by the crossbar's wiring,
   not by its cells (see the run record "Top placement"). With the spine
   grid's via stacks two cuts wide, global route of the placed block ended
   with no overflow at 64.8 um (run record "Top full pass"), but the first
   detailed route left most of its violations on M3 in the crossbar
   columns. The strip was then widened by the 10.368 um that the block's
   area goal leaves.

The die is 546.048 x 204.66 um (111,754 um2 against the goal of 112,400
um2). APB, the clocks and resets enter at the west end of the band.

Tile port budgets
~~~~~~~~~~~~~~~~~

Each outer-edge port of the block reaches its tile pin through a buffer in
the port ring, so the tile takes the block's budget as time spent outside
it, plus the ring's delay and a window of 15 ps in which the tile's
registers may sit off the block's mean clock arrival. The maximum takes the
ring's delay at SS (38.2 ps in, 39.1 ps out) and the whole window. The
minimum takes the ring's delay at FF (10.7 ps in, 14.1 ps out) less the
window. The inner-edge budgets split the cycle with the spine.

The block times the tiles through their views, whose hold checks at the
inputs leave out the 5% late derate on the tile's own clock insertion
(about 228 ps at FF to its latest registers). Every input's minimum is
therefore 12 ps lower again, and the tile pads its input paths for it. The
views take the clock at a 25 ps edge on the ``clk`` pin, which the block
keeps with a buffer beside each tile's pin. The tile's own runs and
sign-off drive ``clk`` from a BUFx4, about 30 ps at SS and 17 ps at FF on
the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - ports
     - maximum (ps)
     - input minimum (ps)
     - reason
   * - ``exp_``, ``msk_``
     - 483.2 in, 484.1 out
     - -16.3
     - block budget 430, ring and window
   * - ``dpr_``, ``dpw_``
     - 433.2 in, 434.1 out
     - -16.3
     - block budget 380, ring and window
   * - ``rt_valid``, ``rt_data``
     - 550
     -
     - leave the output register, so the spine's input buffer keeps time
       for its bank hash
   * - ``rt_ready``
     - 250
     - -12
     - comes from the input buffer's ready register beside the tile and pops
       the output register in the tile's own cycle
   * - ``cfg_``, ``sts_``
     - 450
     - -12
     - repeated wires from and to the spine's west end
   * - ``rst_n``
     - 300
     - -12
     - from the spine's reset pipeline register beside the tile
   * - ``scan_en`` in shift mode
     - 4,395.1
     - 89.5
     - 40% of the period plus the block's routed ``scan_en`` branch (380.1 ps
       at SS, 116.5 ps at FF in run top w1) and the window
   * - scan, and every port in shift mode
     - 40% of the period
     - -16.3 on the outer edge, -12 inside
     - as at the block's ports

Spine size
----------

The spine maps to 39,983 cells in a Yosys synthesis with the tiles as
black boxes (run s4, with the grant out of the gate enables and ABC's
speed script), against the 16,000 first estimated. The sign-off command
counts 37,040 of them once buffers and ties are set aside (its size check
in the whole run on run q5, which read the same netlist), against the size
bar of 48,000, 1.5 times the planned 32,000. Its flops alone number about
10,600, because every stage of the word's path holds the full 168 bits:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - input buffers, two entries for each of eight tiles
     - 2,688
   * - launch registers
     - 1,320
   * - bank queues, four entries for each of eight banks
     - 5,376
   * - bank counters and their two snapshot copies
     - 768
   * - arbiters, handshake, APB registers and resets
     - about 450

The 8:1 crossbar select and the bank queues' read select add about 9,000
cells, and the data-side hold multiplexers of the input buffers (the grant
out of the gate enables) about 4,600, against 35,406 cells before that change.

Verification
------------

The testbench ``vrs_tb`` drives the whole block with the reference model
``vrs_model`` as scoreboard. Its export source, rasterizer and depth cache
models reset with ``rst_n``, and the depth cache obeys the per-quad lock.
Every run checks each depth write and each word exactly, and the bank-port
order of every fine-quad address against export order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - purpose
   * - ``+test=smoke``
     - one quad of each rate through every tile
   * - ``+test=rates``
     - helper, discard, coverage and all depth functions; one 1x1 quad a
       cycle sustained; more killed quads than the queue holds, then a live
       one
   * - ``+test=masks``
     - mask writes meeting exports on one slot, before, with and after the
       export and while it waits for its depth return; every slot keeps its
       own mask; out-of-range slot and tag
   * - ``+test=random +seed=1``
     - random traffic, gaps and backpressure on every port
   * - ``+test=contention``
     - hot banks, round-robin fairness, a held bank after reset, and the
       random-address rate (4.83 words a cycle)
   * - ``+test=apb``
     - registers, errors, unaligned addresses, configuration change in
       flight
   * - ``+test=resets``
     - each reset alone in mid-traffic, readies after reset, an access in the
       first cycle after each reset, configuration kept over a core reset,
       APB reset during a handshake, sticky error cleared in an idle tile
   * - ``+test=latency``
     - prints ``FIGURE tile_to_bank_cycles``
   * - ``+test=workload``
     - eight tiles at 2x2 with the heads on eight banks; prints
       ``FIGURE fine_quads_per_cycle``
   * - ``+test=virus``
     - the power-virus run, under 20,000 cycles, random data; prints
       ``FIGURE fine_quads_per_cycle``
   * - ``+test=idle``
     - no traffic, then a transfer on every input at each offset around the
       moment the root gate closes; then single words from each tile into an
       idle spine, alone, all eight in one cycle, and close behind one
       another, each at its bank exactly 8 cycles after its export
   * - ``+test=order``
     - three directed cases in one simulation, with no reset between them:
       ``enable_drain`` (an export accepted before ``enable`` is cleared
       still drains, and nothing new is taken), ``fold_order`` (a word never
       overtakes the older word for its fine quad held at a bank across a
       ``HASH_SELECT`` change, on every tile and for each fold bit) and
       ``fold_reset`` (the same across ``presetn`` alone). Each case also
       runs alone under its own name, for example ``+test=fold_order``

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands in ``rtl/`` after the change "Give the strip
and each tile port a reset register of its own". The first full pass of the
tile, and of the top through its clock tree, called for no RTL change. From
the freeze on, the line and branch coverage of the sign-off command runs in
CI with the bench and the mutants, and an RTL change needs a reason from a
report, a review or a failing test.

Two changes came after the freeze, each with a test that failed before it.
The tile takes the depth returns owed to its accepted exports while
``enable`` is clear, and the spine holds a word of a new fold until the
earlier words of its tile have left their banks (``+test=order``).

The mutant check of the sign-off command leaves two kinds of survivor that
no test at the ports can catch. A lost reset term in a queue entry's gate
enable can change only the data outputs while their valid is low, which the
interface leaves undefined. An inverted test enable on a tile's root clock
gate holds that gate open, which changes only power. The gates below it also
act as their registers' load enables, so holding one of them open changes
the function.

Power
-----

Supply comes from the package's 50 um bump array over the whole block,
VDD and VSS alternating in a checkerboard. The array is drawn turned by 45
degrees, so that its columns stand 35.36 um apart, each column carries one
rail, and each rail has one bump per 5,000 um2. Every bump lands on the M9
strap of its own rail through a 20 um pad.

The top grid uses M9 and M8 for power alone and steps down through M7 to the
tiles' M6 straps and to the spine's own grid. The M7 straps are 0.544 um
wide, VDD and VSS alternating every 1.296 um, over the tiles and in the
channels. Over the band and the strip only every fourth pair stays (one
pair every 10.368 um), with the spine's rails joined to it by via stacks
two cuts wide. At the full pitch the straps took about 42% of M7 there, the
one vertical layer with long-wire resistance low enough for the crossbar
columns, and the stacks at every rail blocked M3 to M6 tracks. The spine's
own current is a small part of the block's (the early estimate took each
tile at 33.6 mW against 6.07 mW in the tile's virus run), so the sparser
straps are sized to it. The M8 straps are 2 um wide, VSS and VDD
alternating. Their pitch is stretched from 5.4 um to 5.476 um, 37 pitches
between a VSS strap centred 1 um inside the south die edge and one 1 um
inside the north edge, so that each port ring has a VSS strap over it for
its turned-over windows. The tile grid uses M1 and M2
rails and M5 and M6 straps, with the supply pins on M6.

The limit is 3% static drop per rail at 1.25 times power-virus power. Drop
scales with current, so at virus power the limit is 2.4%, shared as 0.5% in
the tile and 1.9% at the top level, because the two drops add. The shares
meet at the M7-to-M6 vias over each tile. The top level's analysis ends at
those vias, and the tile's analysis must start there: its sources are the
via locations that the top grid places over the tile, not its whole M6
straps. Otherwise the drop along M6 between two M7 straps, which is
largest over the depth lanes, would be in neither result. The top grid puts
its M7 straps at a pitch that repeats with the tile pitch (119.232 um is a
multiple of the 5.184 um strap period), so every tile instance sees the
same via locations.

The top's sign-off analysis feeds each rail at its bumps, as points spread
over each bump's 20 um pad on the M9 straps, never over all the straps.
