Bogra-VRS interface
===================

Bogra-VRS receives shaded coarse quads from one shader engine, expands them
into fine quads and delivers those to eight render-target banks. This page
gives everything that is seen at its ports and registers. You can verify the
block from it alone. Sizes, pipeline and floorplan are in the plan
(:doc:`plan`).

Conventions
-----------

Every data port is valid/ready. A transfer happens on a rising edge of its
clock where valid and ready are both high. A sender must hold valid and data
until the transfer, and must not wait for ready before raising valid. Every
valid and data input enters a register first, and every ready that the block
drives comes from a register, so no combinational path runs from one port to
another. The received readies (``dpw_ready`` and ``bank_ready``) pop the last
register in their own cycle.

The block has eight tiles. Every ``exp_``, ``msk_``, ``dpr_`` and ``dpw_``
port has one slice per tile, packed by tile index, so tile ``i`` owns bit
``i`` of each valid and ready and slice ``i`` of each field. Times are in
cycles of ``clk`` unless a port is on ``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps (1.06 GHz) in functional mode, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``exp_valid``, ``exp_ready``
     - in, out
     - 8, 8
     - shader export handshake, one coarse quad a beat
   * - ``exp_data``
     - in
     - 8 x 242
     - export beat, layout below
   * - ``msk_valid``, ``msk_ready``
     - in, out
     - 8, 8
     - coverage-table write handshake
   * - ``msk_slot``
     - in
     - 8 x 6
     - slot written, 0 to 47
   * - ``msk_mask``
     - in
     - 8 x 16
     - fine-pixel coverage of the slot
   * - ``dpr_valid``, ``dpr_ready``
     - in, out
     - 8, 8
     - depth-cache return handshake
   * - ``dpr_depth``
     - in
     - 8 x 384
     - stored depth of the 16 fine pixels, lane ``p`` at bits ``24p+23:24p``
   * - ``dpr_tag``
     - in
     - 8 x 6
     - tag of the export that the return belongs to
   * - ``dpw_valid``, ``dpw_ready``
     - out, in
     - 8, 8
     - depth-cache write handshake
   * - ``dpw_depth``
     - out
     - 8 x 384
     - depth to store, lanes as ``dpr_depth``
   * - ``dpw_mask``
     - out
     - 8 x 16
     - lanes to store; the others hold the returned depth
   * - ``dpw_tag``
     - out
     - 8 x 6
     - tag of the export that the write belongs to
   * - ``bank_valid``, ``bank_ready``
     - out, in
     - 8, 8
     - render-target bank handshake, bank ``b`` on bit ``b``
   * - ``bank_data``
     - out
     - 8 x 168
     - render-target word, layout below
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer done; error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80, 80
     - scan chains: ``8i`` to ``8i+7`` in tile ``i``, 64 to 78 in the spine on
       ``clk``, 79 in the spine on ``pclk``

The port budgets are 430 ps on ``exp_`` and ``msk_``, 380 ps on ``dpr_`` and
``dpw_``, 400 ps on ``bank_`` and 2.0 ns on ``apb_``, each for both
directions and counted from the mean clock arrival at the port registers.

Export beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 127:0
     - ``color``
     - packed color of coarse pixel ``c`` at bits ``32c+31:32c``, pixels in
       quad order (``c = 2*cy + cx``)
   * - 151:128
     - ``z0``
     - depth of fine pixel (0, 0), unsigned D24
   * - 175:152
     - ``dzdx``
     - depth step per fine pixel in x, signed two's complement
   * - 199:176
     - ``dzdy``
     - depth step per fine pixel in y, signed two's complement
   * - 201:200
     - ``rate``
     - 0 is 1x1, 1 is 2x1 (two fine pixels wide), 2 is 1x2 (two tall), 3 is 2x2
   * - 205:202
     - ``helper``
     - coarse pixel ``c`` is a helper pixel, used for derivatives only
   * - 209:206
     - ``discard``
     - the shader discarded coarse pixel ``c``
   * - 215:210
     - ``tag``
     - coverage-table slot of this quad, 0 to 47
   * - 241:216
     - ``addr``
     - fine-quad address of the quad's first fine quad: ``x`` in bits 12:0,
       ``y`` in bits 25:13

Fine pixels and footprint
~~~~~~~~~~~~~~~~~~~~~~~~~

A coarse quad covers a footprint of up to 4 x 4 fine pixels. Fine pixel
``p = 4y + x`` (``x`` and ``y`` from 0 to 3) is the lane index of the
coverage mask, the depth lanes, ``dpr_depth``, ``dpw_depth`` and
``dpw_mask``. The rate gives the size of a coarse pixel (``w`` by ``h``) and
of the footprint (``2w`` by ``2h``). Fine pixel ``(x, y)`` lies in the
footprint when ``x < 2w`` and ``y < 2h``, and then belongs to coarse pixel
``c = 2*(y/h) + (x/w)``.

.. list-table::
   :header-rows: 1

   * - rate
     - ``w`` x ``h``
     - footprint lanes
     - fine quads sent
   * - 0 (1x1)
     - 1 x 1
     - 0, 1, 4, 5
     - 0
   * - 1 (2x1)
     - 2 x 1
     - 0 to 3, 4 to 7
     - 0, 1
   * - 2 (1x2)
     - 1 x 2
     - 0, 1, 4, 5, 8, 9, 12, 13
     - 0, 2
   * - 3 (2x2)
     - 2 x 2
     - all 16
     - 0, 1, 2, 3

Fine quad ``q = 2*qy + qx`` holds fine pixels ``x = 2qx + j % 2`` and
``y = 2qy + j / 2`` for pixel ``j`` from 0 to 3. Its address is the export's
address with bit 0 of ``x`` replaced by ``qx`` when ``w`` is 2, and bit 0 of
``y`` (address bit 13) replaced by ``qy`` when ``h`` is 2. The other address
bits pass unchanged.

Depth and final mask
~~~~~~~~~~~~~~~~~~~~

Each lane computes ``z = z0 + x*dzdx + y*dzdy`` exactly and saturates it to
0 below zero and to ``0xFFFFFF`` above. Every lane is computed and compared
at every rate. The lane passes when ``z FUNC stored`` holds, where
``stored`` is the lane of ``dpr_depth`` and ``FUNC`` is the depth function
that the quad sampled:

.. list-table::
   :header-rows: 1

   * - code
     - function
     - code
     - function
   * - 0
     - never
     - 4
     - greater
   * - 1
     - less
     - 5
     - not equal
   * - 2
     - equal
     - 6
     - greater or equal
   * - 3
     - less or equal
     - 7
     - always

The final mask of lane ``p`` is set when the lane lies in the footprint, its
coverage bit is set, its coarse pixel is neither a helper nor discarded, and
the lane passes. A partly killed coarse pixel therefore writes only its
surviving fine pixels, and a helper pixel never writes color or depth.

Depth write
~~~~~~~~~~~

Every accepted export produces exactly one depth write, in export order, also
when its final mask is empty. ``dpw_tag`` is the export's tag. ``dpw_mask``
is the final mask when the quad sampled depth write enabled, and zero
otherwise. Lane ``p`` of ``dpw_depth`` is the lane's computed ``z`` where
``dpw_mask`` is set, and the returned depth elsewhere.

Render-target word
~~~~~~~~~~~~~~~~~~

Each fine quad whose final mask is not empty is sent as one 168-bit word.
Fine quads of one coarse quad leave in increasing ``q``. A fine quad whose
mask is empty is skipped, and a coarse quad whose final mask is empty sends
nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 127:0
     - ``color``
     - color of fine pixel ``j`` at bits ``32j+31:32j``, the color of the
       coarse pixel that covers it
   * - 131:128
     - ``mask``
     - final mask of pixels 0 to 3 of the fine quad
   * - 157:132
     - ``addr``
     - fine-quad address
   * - 163:158
     - ``tag``
     - tag of the export
   * - 164
     - ``last``
     - set on the last word sent for the coarse quad
   * - 167:165
     - ``source``
     - index of the tile that sent the word

A fine pixel outside the mask carries its coarse pixel's color all the same.

Bank selection
~~~~~~~~~~~~~~

Each word goes to the bank that an XOR fold of its fine-quad address selects,
in the manner of the slice selection in "Design of a configurable L2 cache in
a unified-shader GPU", section 2.1. With ``x`` and ``y`` the two halves of
the address and ``a`` the whole 26 bits:

.. list-table::
   :header-rows: 1

   * - ``HASH_SELECT``
     - bank
   * - 0
     - ``x[2:0] ^ y[2:0]``
   * - 1
     - ``x[2:0] ^ y[2:0] ^ x[5:3] ^ y[5:3]``
   * - 2
     - XOR of ``a[2:0]``, ``a[5:3]`` and so on to ``a[23:21]``, and
       ``{1'b0, a[25:24]}``
   * - 3
     - ``x[2:0]``

Each coarse quad samples ``HASH_SELECT`` when it is joined in its tile, so
all its words use one fold.

Coverage table
--------------

Each tile keeps 48 coverage masks of 16 bits, written through its ``msk_``
port. A core reset clears every slot to zero. The mask port never holds off a
write except during reset, until the configuration has been loaded (below)
and while ``enable`` is clear, so ``msk_ready`` is otherwise high.

An export reads slot ``tag``. It sees every mask write accepted at its tile's
mask port in an earlier cycle or in the same cycle as the export, and no
write accepted later. This holds however long the export waits for its depth
return. A write to slot 48 to 63 is dropped and sets error bit 2. An export
whose tag is 48 to 63 is taken with zero coverage, so it sends only its depth
write (mask zero), and sets error bit 1.

Depth return and join
---------------------

The ``n``-th depth return that a tile accepts belongs to the ``n``-th export
that it accepts. The tile joins the two when both are present and it has room
for the quad's output and depth write. If ``dpr_tag`` differs from the
export's tag, error bit 0 is set and the quad is processed with the returned
depth all the same.

The depth cache locks the depth of every fine quad in the export's footprint
when it returns it, and releases the lock when the tile's depth write for
that export arrives. A second export whose footprint shares a fine quad
therefore gets its depth return only after the first export's write, and
never tests against stale depth. The testbench's depth-cache model obeys this
rule.

Ordering
--------

A tile keeps order: its words leave in export order, and its depth writes
leave in export order. Words from one tile to one bank reach that bank in the
order the tile sent them. Words from different tiles that meet at one bank
are served round-robin and in no other guaranteed order.

Every coarse quad whose footprint covers a given fine quad must be exported
to the same tile. Color and depth of one fine quad then reach memory in the
order of the depth tests, because one tile carries them and the spine keeps
its order (below).
If two tiles carried the same fine quad, the lock above would order only
the depth, and the colors could arrive in the opposite order.

A change of fold can move a fine quad to another bank. A word whose fold
differs from that of its tile's previous word therefore waits in its input
buffer until every earlier word of that tile has been taken at its bank
port. Words of one tile then reach their banks in the tile's order across
every change of ``HASH_SELECT``, which can be written at any time. The wait
costs throughput only at a change.

Throughput and latency
----------------------

A tile accepts one coarse quad a cycle. A fully covered 2x2 quad drains in
four cycles, so a tile then takes one coarse quad every four cycles, and the
block peaks at eight words a cycle. That peak holds only while the eight
tiles' head words target eight different banks in every cycle. With
uniformly random addresses a blocked head word holds up its tile. With a 1x1
quad offered on every tile each cycle and every bank ready, the block then
delivers at least 4.8 words a cycle (4.83 in ``+test=contention``).

With empty queues, ``rt`` and bank ports ready, and the depth return accepted
no later than its export, an export accepted in cycle 0 (cycle 0 ends with
the edge that takes the export) gives its first word inside the tile in
cycle 5 and at its bank port in cycle 8. The tile's part
is 5 cycles, and the spine's part (tile output to bank port) is 3 cycles,
within the limit of 4. The depth write of such an export is valid at
``dpw_valid`` in cycle 4.

APB registers
-------------

The registers are 32 bits wide at word addresses. ``apb_pready`` is high in
the first access cycle, so every transfer takes two ``pclk`` cycles. A
transfer that starts less than two ``pclk`` cycles after ``presetn`` rises
waits, with ``apb_pready`` low, until the APB reset has passed its
synchronizer.
``apb_pslverr`` is set for an address not listed and for a write to a
read-only register. Unused bits read zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - rw
     - 0x3
     - bit 0 ``enable``: the tiles accept exports, mask writes and depth
       returns; while it is clear, a tile takes only the depth returns owed
       to exports that it has accepted; bit 1 ``depth_write``: depth writes carry the final mask
   * - 0x004
     - ``DEPTH_FUNC``
     - rw
     - 0x1
     - bits 2:0, depth function code (less)
   * - 0x008
     - ``HASH_SELECT``
     - rw
     - 0x0
     - bits 1:0, bank fold
   * - 0x00C
     - ``SNAPSHOT``
     - wo
     - n/a
     - any write starts a handshake that also samples the status below; reads
       zero
   * - 0x010
     - ``STATUS``
     - ro
     - 0x0
     - bit 0 ``pending``: a handshake is running or waiting; bits 15:8, tile
       busy, from the last handshake
   * - 0x014
     - ``ERROR``
     - ro
     - 0x0
     - bits ``3i+2:3i``, sticky errors of tile ``i`` from the last handshake:
       bit 0 tag mismatch, bit 1 export tag out of range, bit 2 mask slot
       out of range
   * - 0x020 + 4b
     - ``BANK_COUNT[b]``
     - ro
     - 0x0
     - words accepted at bank port ``b`` since the core reset, wrapping at
       32 bits, from the last handshake

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``DEPTH_FUNC`` and ``HASH_SELECT`` live on ``pclk``. A write to any
of them, or to ``SNAPSHOT``, sets ``pending``. A request/acknowledge
handshake then carries the three registers to ``clk``, where they take effect
for every quad joined afterwards, and in the same step samples every tile's
busy and error bits and the eight bank counters for ``STATUS``, ``ERROR`` and
``BANK_COUNT``, at one ``clk`` edge after the write that starts the handshake
and before ``pending`` clears. ``pending`` clears when the handshake has
ended. A write made while a handshake runs starts another one after it. A
handshake takes about ten ``pclk`` cycles.

To read fresh status, write ``SNAPSHOT`` and poll ``STATUS`` until
``pending`` is clear.

Each quad keeps the depth function, depth write enable and bank fold that it
sampled at its join, whatever changes afterwards. Clearing ``enable`` lowers
``exp_ready`` and ``msk_ready``. A tile still takes a depth return while it
has accepted more exports than depth returns, so quads already accepted
drain as usual.

Resets
------

Each domain has its own reset, and each is synchronized inside the block.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. No port accepts a transfer while the logic behind it
is in reset. Each reset reaches its logic through a two-flop synchronizer,
so ``exp_ready``, ``msk_ready``, ``dpr_ready``, ``bank_valid`` and
``dpw_valid`` are low from the fourth ``clk`` cycle after ``rst_n`` falls, and
``apb_pready`` is low from the fourth ``pclk`` cycle after ``presetn`` falls.
After a core reset the three readies stay low for at least four ``clk``
cycles after ``rst_n`` rises, until a handshake has loaded the configuration,
and rise within 24 ``pclk`` cycles of the later of the two resets' ends.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the tiles (inputs, pipeline, queues, coverage table, sticky
       errors) and the spine datapath (buffers, queues, credits, bank
       counters). The APB registers keep their values. ``rst_n`` is the
       pixel backend's core reset, shared with the shader export, the
       rasterizer and the depth cache, so no transfer is outstanding across
       it. After it the readies stay low until a handshake has loaded the
       APB registers again, which starts by itself.
   * - ``presetn`` alone
     - Returns ``CTRL``, ``DEPTH_FUNC`` and ``HASH_SELECT`` to their reset
       values and sets ``pending``. A handshake that is already running is
       finished first with the values it carries, and a new one then loads
       the reset values into the core. The core keeps running, and each quad
       keeps the configuration it sampled at its join.
   * - both
     - Everything is cleared, and the reset values are loaded once both
       resets have ended.

Clock gating and idle
---------------------

Each tile stops its clock below its input registers when it is empty and no
valid is high at its inputs. The first transfer on any input wakes it, in any
cycle, including the first cycle after the clock has stopped. This is not
visible at the ports, apart from power.
