Top worst routed path
=====================

The routed block of run q5 misses setup at SS on the launch words that cross
the spine into the bank queues. ``flow/vrs_top/path_read.tcl`` reads that
path and its like from the routed database, with one corner loaded and the
tile's view of that corner. For every net on a path it gives the routed
layers and length from the database's wires, the distance between the pins,
the extracted resistance and capacitance, the repeaters and their spacing,
the slew at each pin, wire against cell delay, and the clock arrival at launch
and capture. It then sorts every pin over its slew limit by net and driver.
The target is ``top-path-read`` (``TOP_PATH_ODB``, ``TOP_PATH_SPEF`` and
``TOP_PATH_CORNER`` select the input, ``TOP_PATH_NAME`` the report). The
figures below are at SS in mode ``func``.

Extraction of the renamed database
----------------------------------

Sign-off's layout of run q5 was exported from ``6_final.odb`` before its 44
clock buffers were renamed, so each of them still carries the name of the net
it drives. In its SPEF the two objects share one name, and the reader takes the
net's internal nodes for pins of the instance and drops them. Sign-off's own
timing log holds the capped run of these warnings::

   [WARNING STA-1652] .../parasitics/SS.spef line 253851, pin clk_trunk_4:14 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

The renamed database, extracted the flow's way (``extract_parasitics`` with the
platform's rules), reads with no warning. Its data paths are the same to the
tenth of a picosecond, but every register's clock arrives about 130 ps later.
The clean extraction is used below. The first column of the table is
sign-off's SPEF except where it says otherwise. The block's routed timing of run q5 (record "Top closure, first round",
``corner_timing.tcl`` on the flow's SPEF) was read through the same clash.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - read through the clash
     - renamed database, clean extraction
   * - worst setup slack
     - -166.5 ps
     - -130.2 ps
   * - launch clock at ``gen_tile_port[1].u_launch_register``
     - 737.7 ps
     - 869.7 ps
   * - capture clock at ``gen_bank[4].u_bank_queue`` entry 3
     - 599.0 ps
     - 756.4 ps
   * - spine mean clock arrival at SS and FF (``corner_timing.tcl``, the
       first column on the flow's SPEF)
     - 660.0 ps, 395.7 ps
     - 813.2 ps, 515.3 ps
   * - pins over the 320 ps slew limit
     - 388
     - 388

The worst path
--------------

The worst path starts at ``gen_tile_port[1].u_launch_register/data_out[19]``
and ends at ``gen_bank[4].u_bank_queue/gen_entry[3].data[19]``. It crosses the
band through three repeaters, fans out to the crossbar columns of all eight
banks and reaches the bank queue through an AO22 and an OR4::

   path_read: path 1 slack -130.2 ps, cells 466.8 ps, wires 329.7 ps, clock launch 869.7 capture 756.4 ps,
     4 repeaters, gen_bank[4].u_bank_queue/gen_entry[3].data[19]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - driver
     - routed (um, main layers)
     - pin distance (um)
     - wire delay (ps)
     - driver delay (ps)
     - slew at load (ps)
   * - launch flop, SDFHx1
     - 19.7 (M4 16.6)
     - 17.9
     - 2.7
     - 94.7 (clock to QN)
     - 89.0
   * - ``_310_``, INVx3
     - 48.3 (M4 33.8)
     - 41.4
     - 11.0
     - 41.2
     - 73.2
   * - ``wire2149``, BUFx12f
     - 121.5 (M4 98.1, M3 13.5, M2 9.9)
     - 109.7
     - 42.3
     - 43.0
     - 131.4
   * - ``wire2148``, BUFx12f
     - 127.9 (M6 48.3, M4 47.2, M3 21.4)
     - 109.9
     - 50.5
     - 55.0
     - 155.0
   * - ``wire2147``, BUFx16f, 8 loads
     - 262.4 (M4 87.4, M5 56.1, M6 52.3, M3 26.1, M2 25.7), 146 vias
     - 45.1 (span 100.6)
     - 147.0
     - 66.2
     - 442.6
   * - ``gen_bank[4].u_crossbar/_1677_``, AO22x1
     - 6.3
     - 5.2
     - 0.4
     - 116.8
     - 43.6
   * - ``gen_bank[4].u_crossbar/_1678_``, OR4x1, 4 loads
     - 157.6 (M3 73.8, M4 69.8)
     - 98.7 (span 100.9)
     - 75.8
     - 144.7
     - 440.6

The band itself is in order. Its repeaters stand 110 um apart, mostly on M4,
and each stage takes 42 to 51 ps of wire and 43 to 55 ps of cell. The last two
nets cost most of the path. ``wire2147``
drives the bit to the AO22 of every crossbar column from one BUFx16f, over a
tree of 262 um (2.6 times its span, on six layers, 7.14 kohm and 48.8 fF), and
the AO22 inputs see 443 ps of slew, which makes the AO22x1 itself slow. The
OR4x1 at the column's output drives the bank's four queue entries 100 um away
in its quarter. The clock costs as much again. The launch register is clocked
113.3 ps after the queue entry (138.7 ps in sign-off's read). Its branch passes
13 padding buffers behind the column tap and three tree levels below the launch
gate, and the queue entry's branch 9 padding buffers and two levels. With the
two clocks at one arrival this path would miss by about 17 ps, and a repeater
per pair of columns on the fan-out and a stronger OR4 would close it.

The other failing classes show the same picture::

   path_read:  228 failing endpoints, worst -130.2 ps, gen_tile_port[*].u_launch_register to gen_bank[*].u_bank_queue
   path_read:  113 failing endpoints, worst  -74.9 ps, gen_bank[*].u_arbiter to gen_bank[*].u_bank_queue
   path_read:    9 failing endpoints, worst  -41.0 ps, gen_tile_port[*].u_request_shadow to gen_tile_port[*].u_input_buffer
   path_read:    2 failing endpoints, worst   -7.2 ps, exp_valid[*] to tile

The registered grant into the crossbar select (path 7 of the report) is
launched 158.0 ps after its capture, and its two band segments run 95 um on
M2. The arbitration into the input buffers' gate enables (path 8) has 69 ps of
wire and 285 ps of clock between launch and the gate's clock pin, which is the
gate's own lead on its registers and no wire fault.

Layers and repeater spacing
---------------------------

The 5,641 nets from the launch registers through their repeaters to the
crossbar were summed by layer::

   path_read: launch words 5641 nets, 471512 um, M2 30.6%, M3 10.7%, M4 39.6%, M5 6.1%, M6 11.9%, M7 1.2%
   path_read: launch words per um 30.3 ohm and 0.198 fF extracted, 28.8 ohm by their layers, estimate 32.3 ohm and 0.173 fF
   path_read: BUFx12f_ASAP7_75t_R spacing 98 um on the estimate, 94 um as routed, 118 um on M4, 160 um on M6
   path_read: BUFx16f_ASAP7_75t_R spacing 108 um on the estimate, 105 um as routed, 131 um on M4, 178 um on M6

The spacing is the first-order optimum of a repeated line, with the cell's
intrinsic delay and drive resistance at SS from its Liberty view
(``L = sqrt((t0 + 0.69 Rd Cin) / (0.38 r c))``). The buses did not take the
plan's upper horizontal layer. M4 carries 40% of their length, but M2 carries
31% and M6 only 12%, with M3 and M5 for the climbs. The mix comes out 6% below
the estimate's resistance and 14% above its capacitance, so the spacing that
the estimate gave (98 to 108 um) is right for the layers as routed (94 to 105
um), and the band's 110 um is close to it. Had the words stayed on M4 and M6,
the right spacing would be 118 to 178 um. The clock nets on the two paths run
666 and 893 um, mostly on M4 (534 and 547 um) with a via every 2 um, and
extract to 27.1 and 25.7 ohm per um against the 19.3 ohm of the M5 estimate.

Slew violations
---------------

The 388 pins over the 320 ps limit lie on 97 nets::

   path_read: slew 230 pins, OR4x1_ASAP7_75t_L into gen_bank[*].u_bank_queue
   path_read: slew 104 pins, INVx3_ASAP7_75t_L into gen_bank[*].u_crossbar
   path_read: slew 19 pins, BUFx16f_ASAP7_75t_R into wire repeaters
   path_read: slew 8 pins, BUFx16f_ASAP7_75t_R into gen_bank[*].u_crossbar
   path_read: slew 10 pins, SDFHx1_ASAP7_75t_L into u_reset
   path_read: slew 6 pins, SDFHx1_ASAP7_75t_L into gen_tile_port[*].u_input_buffer
   path_read: slew 5 pins, SDFHx1_ASAP7_75t_L into gen_bank[*].u_bank_counter
   path_read: slew 3 pins, BUFx12f_ASAP7_75t_R into gen_bank[*].u_bank_queue
   path_read: slew 2 pins, SDFHx1_ASAP7_75t_L into gen_tile_port[*].u_launch_register
   path_read: slew 1 pins, INVx4_ASAP7_75t_R into wire repeaters

.. list-table::
   :header-rows: 1

   * - driver and load
     - pins
     - nets
     - what they are
   * - OR4x1 crossbar output into the four queue entries
     - 230
     - 49
     - 100 to 199 um routed over a 70 to 120 um span, up to 582 ps
   * - INVx3 launch output into the crossbar, 16 of tile port 7 and one of port 3
     - 104
     - 17
     - no band repeater, 171 to 215 um routed over 131 to 169 um, up to 394 ps
   * - BUFx16f band repeater into the next one
     - 19
     - 19
     - segments of 189 to 214 um span, 199 to 263 um routed, worst 611.6 ps at ``wire4052/A``
       (M2 128 and M3 119 um, 8.29 kohm)
   * - BUFx16f fan-out into eight crossbar columns
     - 8
     - 1
     - ``net2146`` of the worst path
   * - flop outputs into a far flop's scan input (23 pins), a BUFx12f and an INVx4
     - 27
     - 11
     - 95 to 217 um routed, up to 409 ps

The long band segments are twice the right spacing, and the crossbar's inputs
and outputs are single weak drivers across 100 um or more. Each of them is a
slew repair, which the ECO's first session makes (record "Top ECO trial").

Open items
----------

Only SS was read. The report has no FF or TT view, and hold paths were not
read. The spacing is an Elmore estimate for one cell driving a like cell, and
it was not checked against a repeated line in the timer. Path slews are the
worse edge at each pin, not the path's own edge. Sign-off was not run on the
renamed database, so its slack and clock figures for run q5 still rest on the
misread SPEF.
