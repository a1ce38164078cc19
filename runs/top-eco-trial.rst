Top ECO trial
=============

The block's post-route ECO repairs the routed, extracted database in rounds
and is the stage ``eco-top``. Its input is a routed block with its
extraction, by default the final stage's ``6_final.odb`` and
``6_final.spef`` (``TOP_ECO_INPUT``, ``TOP_ECO_INPUT_SPEF``), so it can also
follow the clock ECO. Its output is the flow variant ``eco``:
``6_1_fill.odb`` with its SDC and one SPEF for each corner
(``6_eco_slow.spef``, ``6_eco_fast.spef``), from which ORFS writes the
variant's final database, netlist, SPEF and GDS (``TOP_ECO_FINAL``). The
stage hashes its inputs by content like the others. The scripts are
``flow/vrs_top/eco.tcl`` (a repair or check session at one corner),
``eco_load.tcl`` (reading a corner and its parasitics, reports, the changed
nets) and ``eco_route.tcl`` (route and extraction). Every session runs on
four pinned threads.

How a round works
-----------------

Before the first round and after each, a check session reads the database
at SS and at FF in each of sign-off's modes (``SIGNOFF_MODE`` ``func`` and
``shift`` with ``constraints/vrs_top.sdc``), with that corner's cells and
the tile's view of the same corner alone. Rounds stop once all four read no
failing endpoint, when a round changes no net, or after
``TOP_ECO_ROUNDS``. Slack that is still short does not stop the stage,
since sign-off judges it, and the stage prints the last checks.

A round repairs in every view whose check failed, mode ``func`` first. The
``func`` session at SS always runs: it repairs slew and capacitance, setup
(capped at ``TOP_ECO_SETUP_ITERATIONS``) and hold at SS, and lists the
endpoints within 20 ps of their setup limit. The sessions at FF repair hold,
the tiles' inputs included, and keep their buffers off those endpoints'
nets. The repairs run in sign-off's modes and not in the flow's own mode
(``scan_en`` free). On run q5 the flow's mode read 2,808 failing hold
endpoints at FF and none from the tiles, where mode ``func`` reads 461, 138
of them from the tiles.

After each repair every cell that kept its master is locked while the
legalizer places the new and resized cells. Each net whose pins, masters or
places changed loses its wire and joins the round's list, with the nets and
cells that the repair removed. Global route then routes those nets alone,
against the capacity that the other nets' guides leave. The figures that
the session prints after repair come before that global route, with every
changed net estimated again from its new place. Read after the global route
in the same session, hold at SS came out at -85.9 ps, against +5.4 ps
before it.

The router's incremental mode (``global_route -start_incremental`` ahead of
the repair and ``-end_incremental`` after it) stopped ``repair_timing -setup``
on run q5 with::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the stage routes the changed nets globally after the repair instead.

Detailed route
--------------

The route session reads the repaired database as DEF, with the guides that
the repair sessions wrote. The nets with wires or vias on M3 or below over a
new, resized or moved cell lose their wires and are routed again with the
changed nets, so that the cell's pins can get the tracks above it
(``TOP_ECO_RELEASE_MARGIN`` widens that zone). Every other net becomes a
special net, and each of its shapes within ``TOP_ECO_HOLD_REACH`` (2 um) of a
guide of the nets to route becomes a special wire of the same box, patches
included. The router then routes only the ordinary nets, and takes the held
wires as fixed metal. Violations that it cannot clear lie against held
wires, so the held nets that they name become ordinary again, with their
first route's guides, and the router runs once more, up to
``TOP_ECO_ROUTE_RETRIES`` (two) times. A second session puts the routed
nets back into the repaired DEF, reads it, checks that every net with two pins has a wire,
checks antennas, fills, and extracts with the platform's rules. The platform
has one set of rules, so the slow and the fast SPEF hold the same values.

The earlier attempt ran ``detailed_route`` on the repaired database itself.
With the routed block's wires as its first routing, the router's first three
passes (its incremental mode) still visit every region of the die. Each took
50 minutes on three threads and 21 GB, and 18,084 and then 9,725 violations
were left. DRT-1231 (a pin with no access point) stopped the router three
times on nets that no repair had changed, and each stop started it again.
The session was stopped after 5 hours 22 minutes.

Round 1 on run q5 changed 1,202 nets and 563 cells. The route freed 2,095
nets over those cells and held 50,268, with 1,305,617 shapes within reach.
The trials of the route, each on four threads:

.. list-table::
   :header-rows: 1

   * - held as
     - nets routed
     - violations after each pass
     - time, peak memory
   * - special wires, the freed nets keeping their wires (third attempt's
       754 nets, 1,683 freed)
     - 754
     - 13,353, then stopped
     - 18 min a pass
   * - obstructions within reach
     - 3,297
     - 18,643 at 70% of the first pass, then stopped
     - 11 min, 41 GB
   * - special wires within reach, 20 passes
     - 3,297
     - 13,293, 4,029, 3,643, 1,178, 792, 621, ... 230, 229, 213, 251, 231, 224, 217
     - 1 h 16 min, 20.5 GB
   * - special wires within reach, 12 passes and two retries
     - 3,297
     - 13,112, then not finished when this record was written
     - not measured

Of the 217 violations left by the 20 passes, 202 name a net that was held or
freed (161 nets), mostly shorts and spacing on M2 and M3 (99 and 71). Held
as obstructions, the same shapes made the router use twice the memory and
gave more violations, so they stay special wires. The passes after the
twelfth took the count from 276 to 217, so the stage now stops at twelve
(``TOP_ECO_ROUTE_ITERATIONS``) and frees the named nets instead.

The route session's stop on STA-0574
------------------------------------

The second attempt stopped after its global route with::

   [INFO GRT-0303] Global routing runtime = 00:00:08
   [ERROR STA-0574] -droute_end_iter '$::env(ECO_ROUTE_ITERATIONS)' is not a positive integer.
   Error: eco_route.tcl, 81 eco_route: detailed route stopped: STA-0574

The script ran ``detailed_route`` inside OpenROAD's ``tee -file``, to keep the
router's lines for its DRT-1231 retry. ``tee`` runs its last argument as a list
of words, without Tcl substitution, so a braced command passes the text
``$::env(ECO_ROUTE_ITERATIONS)`` to the router's own argument check. A probe
session showed the same: a braced ``{show -n $::env(PROBE_VALUE)}`` reached
``show`` as the literal text, ``[list show -n $::env(PROBE_VALUE)]`` as 7.
The route session now calls ``detailed_route`` directly, with its lines in
the session's own log, and no longer parses them. With every unchanged net
held, the router has no untouched net to route, and so no DRT-1231 retry.

Reading the parasitics
----------------------

Sign-off's SPEF of run q5 gave its clock buffers the names of their nets, and
the reader dropped those nets' inner nodes with STA-1652 (record "Top worst
routed path"), which made the -130.2 ps at SS read as -166.5 ps. Every
session therefore reads the extraction once on its own and stops on:

- any warning of the reader, except those about nets and cells that the
  round's earlier sessions changed or removed (STA-1648, STA-1650 and
  STA-1651 on those names);
- any driver of a routed net that the read leaves without parasitics, or
  with them in part (``report_parasitic_annotation``).

Only then is every net estimated and the extraction read again over the
estimates. Nets without a wire (on run q5, the 8,709 edge ports that meet
their tile pins) are estimated and counted. ``make eco-top-spef-cases``
plants both faults in copies of the input's SPEF
(``tests/cases/eco_spef_faults.tcl``) and needs each to stop a check
session with its own message.

On run q5's input, with ``TOP_ECO_THREADS=2`` (``build/eco_top/spef_cases.log``)::

   eco_spef_faults: removed.spef leaves out net _00_
   eco_spef_faults: clash.spef names node *1:10 of net _00_ *53108:10, on cell _10_
   SEEN  removed.spef: Error: eco.tcl, 3 eco: removed.spef leaves 1 routed nets without parasitics and 0 in part, first _00_
   SEEN  clash.spef: Error: eco.tcl, 3 eco: read_spef clash.spef gave 1 warnings, first: [WARNING STA-1652] .../clash.spef line 253427, pin _10_:10 not found.

The unchanged SPEF reads clean in every check session of the trial::

   eco: 6_final.spef holds every routed net, read with no warning (8709 nets without a wire are estimated)

Round 1 on run q5
-----------------

Run q5 is the routed block without the port ring, renamed after its first
sign-off and extracted again the flow's way. Its edge ports meet their tile
pins across the edge margin with no row between, so hold into the tiles from
those ports cannot be repaired by an ECO buffer, and the repairs leave those
5,328 nets alone. Its absolute figures are not those of the block with the
ring.

The trial ran the stage with ``TOP_ECO_AFTER`` empty and
``TOP_ECO_ROUNDS=1`` in a work folder of its own, on a copy of that database
and its SPEF. The stage stopped at the first hold session on an earlier
form of the parasitics check. Round 1 was then continued from that session
with the same commands as the stage's (the repair sessions at FF, the
route and the checks), so the figures below come from the stage's scripts
but not from one call of ``make eco-top``.

.. list-table:: Worst slack, ps (failing endpoints)
   :header-rows: 1

   * - view
     - before (check)
     - after repair (session, changed nets estimated)
     - after route and extraction (check)
   * - func, SS, setup
     - -130.2 (350)
     - +0.4
     - not read
   * - func, SS, hold
     - -6.2 (17)
     - +5.4
     - not read
   * - func, FF, hold
     - -14.1 (461, 320 of them from ports into tiles)
     - -12.6 (320, all from ports into tiles)
     - not read
   * - shift, SS, hold
     - +7.7
     - not repaired
     - not read
   * - shift, FF, hold
     - -4.4 (1)
     - +6.9 (read before its own repair)
     - not read
   * - pins over the slew limit at SS
     - 388
     - 2
     - not read

Setup at FF and in mode ``shift`` keeps over 200 ps and over 5 ns. The
round's fixes were:

- ``func`` at SS: slew repair inserted 126 buffers in 97 nets and resized 12
  cells; setup repair inserted 26 buffers, removed 5, resized 91 cells (37
  larger, 54 to a faster threshold voltage) and swapped pins on 14; hold
  repair at SS inserted 31 buffers.
- ``func`` at FF: hold repair inserted 283 buffers, and left the 320
  endpoints behind edge ports alone (RSZ-0064).
- ``shift`` at FF: no change, since the ``func`` repairs had closed it.

In all, 1,202 nets and 563 cells changed and 5 nets were removed. Global
route of the changed nets ended with no overflow (666 nets and 25,485 um at
SS, 559 nets and 4,245 um at FF). The repair sessions took 3 minutes or
less each, and a check session about 2 minutes.


Open items
----------

- Round 1 on run q5 has no routed and extracted database yet. The route
  with twenty passes stopped on 217 violations, and the route with twelve
  passes and two retries had not finished when this record was written, so
  the splice, the extraction and the checks after the round have not run.
  The retry path and the splice session have not run at all.
- A routed wire is checked against the held shapes within 2 um of the
  guides only. The splice session does not check the spliced wires against
  the shapes farther away, and a full-die ``drt::check_drc`` on run q5's
  database ran out of memory (26 GB).
- The stage has not run from start to end in one call, and ``TOP_ECO_FINAL``
  (the variant's final report and GDS) has not run.
- The repair sessions' memory was not recorded; the route took 20.5 GB at
  its peak.
- Sign-off's ``[frozen]`` check has not been set up or run on an ECO
  database. Resized cells move, so ``placement`` cannot be kept.
- Run q5's hold misses from edge ports into the tiles (320 endpoints at FF in
  mode ``func``) cannot be repaired without the port ring.
- The stage judges slack at SS and FF. The typical corner is left to
  sign-off.
