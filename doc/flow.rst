Implementation flow
===================

The block is built flat by a small Tcl flow in ``flow/``, driven by make. Every stage reads the database of the stage
before it, writes its own and a one-page summary, and reruns only when the content of one of its inputs changes. The
stamps beside each database hold the hashes of those inputs.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - stage
     - script
     - what it does
   * - ``synth``
     - ``synth.tcl``
     - Yosys with the kit's SS Liberty, LVT first, flops kept named after their registers
   * - ``floorplan``
     - ``floorplan.tcl``
     - core at 2:1 and 52%, scan flops swapped in, macros, pins by side, taps, power grid, reserved M7 tracks
   * - ``place``
     - ``place.tcl``
     - timing-driven global placement, port buffers, electrical repair, detailed placement
   * - ``scan``
     - ``scan.tcl``
     - eight chains stitched by placement, lockup latches, buffers on the test inputs
   * - ``clock``
     - ``clock.tcl``
     - both clock trees, with the macro clock pins hung on the register tree
   * - ``clock_repair``
     - ``clock_repair.tcl``
     - constraints again with the tree, clock report, setup and hold repair
   * - ``global_route``
     - ``global_route.tcl``
     - global route on M2 to M7, repair with global-route parasitics, antenna check
   * - ``detailed_route``
     - ``detailed_route.tcl``
     - detailed route at twelve threads
   * - ``route_repair``
     - ``route_extract.tcl``, ``route_repair.tcl``
     - extraction, slew, setup and hold repair on the extracted wires, new guides for the nets it touched, and a
       detailed route of the whole block again along the guides
   * - ``eco``
     - ``eco.tcl``, ``eco_apply.tcl``
     - SLVT swaps on the SRAM pin paths and the last setup misses, with extracted parasitics, without new wiring, and
       the stage's timing report from the session that applies them
   * - ``final``
     - ``final.tcl``, ``stream.py``
     - fill, database, DEF, netlist, SPEF, SDC and GDS

``make final`` builds all of them. ``make views`` then writes the hand-off views (see the hand-off note), and ``make
signoff`` runs the whole sequence, the sign-off command and the project's own checks.

The flow repairs all three modes in one session. It reads the functional constraints and then frees ``scan_en`` and the
BIST select, which sign-off holds by case analysis in each mode, so that the shift paths into the scan inputs and the
BIST paths through the collars are timed and get hold repair. Both controls are constant in every mode, so the paths that
start at them are set false in the flow only.

Scan
----

Synthesis maps every flop to a flop with QN, and the floorplan stage replaces each with the scan flop of the same drive.
Until the chains are stitched, each scan input takes its own flop's output, so every scan mux is driven and timed.

- The scan stage cuts the core into eight upright strips of equal flop count, one chain a strip. A chain runs north
  through the west half of its strip and back south through the east half, so both of its ends lie near the scan pins
  on the south edge.
- A chain holds the ring flops of its strip first and then the core flops, so every chain ends on a ``clk`` flop. The
  last flop's output is also a functional net to ``scan_out``, which the constraints time against ``clk``. Where a chain
  passes from ``ring_clk`` to ``clk`` a lockup latch follows the last ring flop. The latch opens while ``ring_clk`` is
  low, so a bit launched by that flop waits half a shift cycle before the first core flop takes it.
- Layout R2 was stitched in the opposite order, with the ring flops last. Its chains 3, 4 and 5 then ended on ``ring_clk``
  flops, and the sign-off crossing check found those three outputs reaching ``scan_out`` against ``clk``. With the ring
  flops first, the scan stage on the P6 placement (run S1) passed the structure and crossing checks.
- Each synchronizer's first stage is followed in its chain by its own second stage, so the first stage feeds only that
  flop and no chain ends on it.
- The four reset synchronizer flops have an asynchronous reset, have no scan twin and are on no chain.

Results of layouts R3 to R5, from the scan stage's log:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - domains
   * - 0, 1, 2, 6
     - 918 each
     - ``clk``
   * - 3, 4, 5
     - 918 each, with 3, 35 and 8 ring flops first
     - ``ring_clk``, lockup latch, ``clk``
   * - 7
     - 916
     - ``clk``

7,342 scan flops lie on the chains, against the limit of 1,000 a chain. No chain is inverted at its scan output, since
each holds an even number of stages.

Scan enable tree
~~~~~~~~~~~~~~~~

``buffer_ports`` leaves out inputs under case analysis, so the scan stage buffers ``scan_en`` and ``test_mode`` itself.
Each port buffer stands at the core edge below its pin, whose place the stage reads from the database. Left to
``repair_design``, the ``scan_en`` net of 7,342 loads became a string of 175 BUFx24 cells on 17 levels, 1.41 ns from the
port to the last SE pin at SS. The scan stage now builds a tree instead:

- The SE pins are cut into clusters of at most 24 by halving the longer side of their bounding box, again and again,
  and each cluster gets a BUFx6f at the mean place of its pins.
- The leaf buffers are clustered the same way, at most eight to a BUFx12, and those again, until one BUFx12 is left.
  The port buffer, made a BUFx12, drives that one.
- ``detailed_placement`` in the same stage makes the new buffers legal.
- Every net of the tree is marked do-not-touch, so the repair of the later stages leaves it as built. The buffers are not
  marked, since ``global_connect`` skips the supply pins of a marked instance and the stage then failed its supply check.

The tree has five buffer levels from the port. A BUFx6f drives 24 SE pins of about 1.05 fF each and their local wire, 37 fF
in all, in about 50 ps at SS. The top net runs about 120 um from the port buffer to the mean place of all SE pins, near
the middle of the core. The tree's 352 buffers take 55 um2, against 77 um2 for the string.

``flow/scan_enable_report.tcl`` runs after the scan stage and writes ``scan_enable.rpt`` beside the stage's log. It
frees ``scan_en`` from its case analysis, times it against ``clk`` on the placement estimate, and follows the net from
the port through every buffer to its loads. Run E1 placed the present RTL again, with the figures of P6, and ran the
old and the new scan stage on that placement:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` on the scan stage's database
     - string from ``repair_design``
     - tree
   * - buffer levels from the port
     - 17
     - 5
   * - buffers
     - 1 BUFx12, 175 BUFx24
     - 46 BUFx12, 306 BUFx6f
   * - insertion delay to the latest SE pin, SS (ps)
     - 1,412.8
     - 410.9
   * - insertion delay to the latest SE pin, FF (ps)
     - 877.7
     - 288.9
   * - slew at that pin, SS and FF (ps)
     - 55.7, 45.3
     - 65.0, 47.0
   * - worst slew at any SE pin, SS and FF (ps)
     - 112.8, 104.8
     - 78.0, 58.4
   * - earliest SE pin, SS (ps)
     - 68.6
     - 332.9

The latest pin of the tree is ``register_ops[376]``, of the string ``u_build_path.u_aligner.stream_next_va[17]``. Shift
gives ``scan_en`` 5 ns from the port at 100 MHz, of which the tree takes 8%. Before legalization the tree read 374 ps at
SS, so the moves of ``detailed_placement`` cost about 37 ps. The clock, clock repair and global route stages
left the tree as it was, and the report on each of their databases gave the same figures. The slew at the latest pin is 9 ps higher than
the string's, since a BUFx6f drives 24 pins there, where each BUFx24 of the string drove up to 55.

Shift timing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester drives ``clk`` and ``ring_clk`` in shift from one source at 100 MHz, in phase. The shift constraints used to
declare the two clocks asynchronous, with a 10 ns bound that ignored clock latency and no hold check. The hop from each
lockup latch into the first ``clk`` flop of chains 3, 4 and 5 was then never timed against the skew between the trees,
whose late arrivals at SS are about 101 ps for ``ring_clk`` and 357 ps for ``clk``.

The shift constraints now time the two clocks together, with the same period and waveform and no exception between them
but one. In shift every scan flop takes SI, so the D inputs of the two ``clk`` synchronizer first stages, which ``ring_clk``
flops drive, capture nothing. Their hold checks against the later ``clk`` tree, -167.7 ps and -110.8 ps at SS and
-114.5 ps and -72.9 ps at FF, are set false, and their setup stays timed. With that, the worst hold of the shift mode on
the same database is 26.4 ps at SS and 9.4 ps at FF. The sign-off crossing check passes with the change, since it takes shift as a mode
that only shifts the chains and does not search it. The sign-off timing checks need a routed database and have not yet
judged the change.

Each hop in two steps, on the clock repair database of run E1 with propagated clocks and the placement estimate. The
latch is clocked by ``ring_clk`` and open while it is low. Slack in ps, setup and hold:

.. list-table::
   :header-rows: 1

   * - chain
     - step
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - 3
     - ``ring_out[4]`` to ``scan_lockup_3``
     - 4,902.6
     - 42.7
     - 4,932.8
     - 17.5
   * - 3
     - ``scan_lockup_3`` to ``u_line_cache.u_replacement.tree[13][6]``
     - 5,049.7
     - 4,808.1
     - 5,027.4
     - 4,875.3
   * - 4
     - ``ring_out[7]`` to ``scan_lockup_4``
     - 4,902.3
     - 43.1
     - 4,932.5
     - 17.9
   * - 4
     - ``scan_lockup_4`` to ``bist_fail[13]``
     - 5,101.3
     - 4,769.0
     - 5,052.2
     - 4,854.1
   * - 5
     - ``u_ring_node.fail_copy[11]`` to ``scan_lockup_5``
     - 4,864.6
     - 77.6
     - 4,914.4
     - 33.0
   * - 5
     - ``scan_lockup_5`` to ``u_line_cache.u_slot_ram_15.bist_fail``
     - 5,091.8
     - 4,777.0
     - 5,043.2
     - 4,863.4

The latch gives the step into the ``clk`` flop half a period each way, less the 250 ps by which the ``clk`` tree is later,
so hold there is met by 4.8 ns. Under the old constraints the same steps read 9,867 to 9,921 ps of setup at SS against the
bound and had no hold check. The step into the latch lies inside ``ring_clk`` and was timed before as now.

Clock trees
-----------

- The tree builder gets BUFx4, BUFx8 and BUFx12 in LVT, with BUFx12 at the root, and the clock wires are estimated on M5
  (19 ohm/um) in place of the kit's 51 ohm/um.
- The 18 macro clock pins are taken off the clock net before the tree is built, since the builder would give them a tree
  of their own. Afterwards each macro gets a buffer beside the leaf buffer nearest its clock pin, fed from the same net as
  that leaf, so the macro sees the latency of the flops around it.
- ``ring_clk`` gets its own small tree.
- Global routing keeps the clock on M4 to M7.

``flow/clock_report.tcl`` reports the arrival of the rising edge at every sink, late at SS and early at FF. In layout
R5, whose stages up to the detailed route are those of R4:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - SS late, min to max (ps)
     - SS skew (ps)
     - FF early, min to max (ps)
   * - ``clk`` flops
     - 7,297
     - 342.5 to 396.4
     - 53.9
     - 171.2 to 210.4
   * - ``clk`` macros
     - 18
     - 363.8 to 387.6
     - 23.8
     - 181.7 to 205.5
   * - ``ring_clk`` flops
     - 52
     - 99.5 to 105.4
     - 5.9
     - 46.2 to 50.4

The macros' mean arrival is 18.4 ps after the flops'. The tree holds 983 buffers, 965 from the builder and 18 for the
macros.

Routing
-------

- Signals use M2 to M7. Every third M7 track is an obstruction from the floorplan, kept free for the buses that pass
  over the block.
- With the kit's 0.25 adjustment on every layer, the first global route overflowed by up to four tracks a cell at the
  pin edge of the tag macros, at 19% usage overall. M3 to M7 now take 0.10 and M2 keeps 0.25 for pin access. A region
  adjustment over the lookup channel made it worse (1,244 overflows). The lookup channel was then widened from 12 to
  24 um, which treats the cause. Run R2 routed globally with four extra iterations and no overflow.
- The kit's technology LEF has no antenna rules and its library no diode, so ``check_antennas`` finds nothing to repair.
  It runs after global and detailed routing, so that a change of kit shows there.

Repair on extracted wires
-------------------------

Layout R2 lost 55 ps of setup from the global-route estimate to extraction, at ``decode_start`` and its fanout into the
line builder. Its hold missed on three scan inputs, where the clock reached the first flop of the chain about 30 ps
after the reference register of the port budget. Its slew passed 0.32 ns on 28 pins at SS. The global route's
estimates show none of these, so the stage after detailed routing repairs them on the extracted wires. Since layout R4,
every electrical repair before routing aims 20% under the slew limit. The worst slew of R3, 0.384 ns, was 20% over the
limit on a net that the estimates had kept under it.

- ``route_extract.tcl`` extracts the routed database with the kit's rules and writes only the SPEF, since extraction
  drops the router's patches from the database in memory.
- ``route_repair.tcl`` reads the routed database as written, reads that SPEF into SS and FF, and runs ``repair_design``
  with a 10% slew margin, setup repair to 0 ps and hold repair to 6 ps. Extraction leaves no estimate to cover, and each
  added cell disturbs the routed cells beside it. The 6 ps of hold is the margin that ``check-hold-margin`` asks inside the
  block, which flat timing of the chip takes from it.
- ``repair_design`` judges each net on its own wire estimate, not on the SPEF, so it cannot see a net that the routed wire
  puts over the slew limit. After the repairs the stage therefore asks the timer, which reads the SPEF, for every pin over
  0.30 ns at SS or FF, and moves the half of each such net's loads farthest from its driver to a new BUFx6f at their
  centre. On R7 it split one net, the BUFx10 of placement repair with 62 loads that failed runs S9 and S10 (record R7).
- Cells that repair did not add or resize are locked during legalization, so only the new and resized cells move.
- Each net whose pins, cells or places changed loses its wires, and an incremental global route gives those nets new
  guides.
- Every signal net then loses its wires, and the detailed router routes the whole block again along the guides. This
  costs as much as the detailed route stage, 38 minutes at twelve threads on R5, and converged there as it did in that
  stage.

The first route repair of R3 worked to the margins of the earlier stages, 5 ps of setup and 10 ps of hold. It added
124 hold buffers where extraction showed +2.3 ps of hold at FF, and its detailed route stopped after 14 minutes with
DRT-1231 on the scan enable pin of a line builder flop. The second, with the margins of 0 and the neighbours' nets,
added 18 slew buffers and resized 2 cells, and stopped on the same pin, which lay beside no changed cell. Its retry
with that net destroyed ran all 64 passes and ended with 2,048 markers, most of them shorts on M2. Layout R3 therefore
left the repair out of the chain and kept the 14 slew misses that it was to mend.

On R4 the repair added two slew buffers and resized one cell, and its incremental route stopped again with DRT-1231
on the scan enable pin of another line builder flop, ``open_ops[3][60]``, which no changed cell was near. We stopped
the retry and route the whole block again instead, as below. That route of R5 ended with no violation after nine
passes, and the repair is back in the chain.

A net that repair creates has no extraction. The resizer then takes it as a wire of no length, which is optimistic for
setup on a long net. The ECO stage after it extracts the whole block again and judges every path on real wires.

ECO
---

The ECO stage reads the routed database, extracts parasitics with the kit's rules, and takes every path to or from a
macro pin with under 38 ps of setup slack at SS, and every other path with under 8 ps. Each cell on those paths that has an
SLVT twin of the same size is swapped to it, unless its output has under 25 ps of hold slack, since the hold buffers in front of the macro inputs lie
on the same paths. A swap keeps the footprint and every pin, so no wire changes.

Extraction drops the router's patches from the database in memory. The stage therefore decides in one session and
writes only the list of swaps, and ``eco_apply.tcl`` makes them on the routed database as it was written. The first ECO
of R2 wrote its database after extraction, and the sign-off run S3 found the lost patches as corner spacing and V1
enclosure markers.

The stage reads the constraints only after the SPEF. The port budgets count from the mean clock arrival at the registers,
which sign-off takes on the extracted wires. Read before the SPEF, the budgets of R3 came from a clock without wires, and
the ECO and final stages saw +4.3 ps where sign-off found -2.7 ps on four paths from ``redirect_valid``. The margin of
8 ps, in place of the 3 ps of R3, covers the ECO's own spread, since two runs of it on one database chose swap lists
that differed by a cell. The clock repair and global route stages read the constraints after their wire estimate for
the same reason.

``extract_parasitics`` annotates no timing corner by itself, so the stage writes the SPEF and reads it into SS and FF.
Without that, the first ECO of R2 timed the routed block without wires, saw +136 ps of setup and swapped nothing. With
it, the ECO of R2 took 67 paths under 33 ps and swapped 264 cells, keeping 62 for hold.

On R5 the ECO took 86 paths and swapped 348 cells, keeping 56 for hold. Its report now comes from the session that
applies the swaps, with the SPEF of the unswapped database, which still holds since a swap keeps every wire. On R4 the
session that swapped read a setup WNS of -1,179 ps where a fresh session on the same files read +14.1 ps. On R5 the ECO
report and the final stage both read +8.1 ps.

The stage also holds the slew limit at every corner. Before any swap it reports the pins over 0.30 ns at SS and at FF,
and after the setup swaps it gives each of their drivers its SLVT twin. The fast corner's Liberty gives many inputs more
capacitance than the slow one, and on R6 a BUFx10 of placement repair with 62 loads read 0.318 ns at SS and 0.326 ns at
FF, which failed run S9. The search comes first because the session that swaps read wrong timing after its swaps on R4.
On R6 the ECO swapped 281 cells for setup in its first round, found no path in the second, and swapped 3 drivers for
slew (run S10). That took the worst FF slew only from 0.3256 to 0.3239 ns, since the wire and the loads set most of it,
so the route repair now splits such a net, as above. On R7 the ECO swapped 344 cells in its first round and 6 in its
second, found one driver over 0.30 ns at FF and swapped it, and the worst slew at FF came to 0.2963 ns (run S11).

The stage also holds 6 ps of hold inside the block. Route repair aims at it on estimates of the nets that it changes, and
on R9 four endpoints came out of extraction at +5.30 to +5.91 ps, all of them scan or write-data paths into flops and
op-slot macros. Before any swap the stage lists every path inside the block under 8 ps of hold at FF, port paths aside.
On each it gives one cell its RVT twin, the slowest flavour of the same size, choosing the cell with the most setup slack
at SS and only one with at least 38 ps. The launching flop counts as a cell of its path. On R9 it found 42 paths and
slowed 41 cells, and the ECO's report read hold +7.0 ps at FF where it had read +5.3 ps, with setup at +8.1 ps and the
SRAM pins unchanged.

Fill and outputs
----------------

- Every gap in the rows gets the largest decap that fits and filler cells elsewhere, so wells and rails run unbroken
  from tap to tap. Each flavour's rows take fill of their own implant, so the fill of all three flavours is offered.
- The database and the DEF are written before extraction, which drops the router's patches.
- ``stream.py`` reads the DEF in KLayout with the kit's layer map and every LEF named in full, then fills the cells from
  the kit's three GDS libraries. The fakeram macros have no layout in the kit and stay empty cells. Any other empty cell
  stops the stream.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changed the RTL in three places (plan, Outputs in reset and Result copy), and we made the change on the
database of R7 rather than by a new implementation (layout R8, records R8 and S14). Release 1.2 is a new layout from the
RTL, so the ECO is no longer part of the build. Its scripts stay in ``flow/`` (``eco.mk``, ``eco_cones.py``,
``functional_eco.tcl``, ``eco_extract.tcl`` and ``eco_hold.tcl``, which ``check-hold-margin`` still runs) and work as
described here at commit 425c593, where ``make release-1.0`` rebuilds R7 from commit 8f13b75 in a worktree of its own and
``make eco-final`` runs the stages below in ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - stage
     - script
     - does
   * - cones
     - ``eco_cones.py``
     - compares the netlist of the new RTL with R7's synthesized netlist at every flop input, output port and macro input,
       and writes the new netlist's fan-in cones of the endpoints that differ
   * - hold on R7
     - ``eco_hold.tcl``
     - one session a mode on R7's final database and SPEF, lists the endpoints under 6 ps of hold at FF with their setup
       slack at SS
   * - patch and route
     - ``functional_eco.tcl``
     - copies the cones, sweeps the dead gates, adds delay cells, places the new cells with every other cell locked and
       routes the nets whose pins changed or moved
   * - second round
     - ``eco_extract.tcl``, ``eco_hold.tcl``, ``functional_eco.tcl``
     - extracts the patched database, lists what is still under 6 ps, and mends it in the same way
   * - final and stream
     - ``final.tcl``, ``stream.py``
     - as in the main flow, on the ECO's folder

Changed endpoints
~~~~~~~~~~~~~~~~~

Both netlists are cut at the same boundary, the flop outputs, input ports and macro outputs, with flops matched by name.
Two flops of 1.1 feed a port through a new gate, so they took the name of the wire behind it, and the make target maps
them back to R7's names. Eleven flops whose output wire has no public name keep the number that Yosys gave them, and are
paired in order. ``eco_cones.py`` first simulates both netlists on 512 random patterns at the boundary. A difference there
settles an endpoint. Every endpoint that the patterns leave equal then goes to z3 as a miter of its two cones, since a
condition such as the end of the drain needs several inputs at once and random patterns can miss it.

On the 1.1 RTL the patterns found 21 changed endpoints and z3 21 more, 42 in all, of 9,278. They are the copies of the
ring node (``aborted_copy``, ``fail_copy[17:0]``), the controller's results (``bist_aborted``, ``bist_fail[17:0]``,
``bist_done``), one state bit, and the ports ``fetch_ready`` and ``ring_out_valid``. Their cones hold 207 cells of the new
netlist. The solver's part takes about two minutes.

Patch
~~~~~

- A boundary signal is the net on the flop's pin, the net after an input port's buffer, or the net on the macro's pin,
  in R7's database. Each cone cell becomes a cell named ``eco_`` and its netlist name.
- A flop's data pin moves to the new cone. An output port keeps its port buffer, whose input moves to the new cone, so
  the port's pin and wire stay as they are.
- The sweep starts at the nets that the hookups left and removes each gate that then drives nothing, and the gates in
  front of it. Flops, macros, ties and clock cells are never removed.
- A new cell starts at the centre of the placed cells on its nets, in four passes. One that lands inside a macro moves
  2 um outside its nearest edge, since the legalizer searches only a few rows. Fill and decap within 6 um and three rows
  make room, every other cell is locked, and ``detailed_placement`` legalizes the new cells alone. Fill goes back into the
  gaps under the prefix ``eco_FILLER_``.
- Each net whose pins changed or whose cells moved loses its wires, and the incremental global and detailed routes route
  those nets. If the detailed route stops with DRT-1231 on a net that was not touched, that net loses its wires too and
  the route runs again, up to three times.

Hold inside the block
~~~~~~~~~~~~~~~~~~~~~

Paths from input ports and to output ports keep the budgets of the constraints. Every other path needs +6 ps of hold at FF
in every mode, so that a flat check of the chip, which reads hold inside a block a few picoseconds worse, still passes.
Each listed endpoint gets one BUFx2 (RVT) in front of its pin for each started 13 ps (its delay at FF) that it lacks, with
a 2 ps guard, where its setup slack at SS keeps 8 ps after 30 ps a cell (38 ps at a macro pin, which needs 30 ps). The
buffer starts at the pin and is legalized with the patch.

Layout pictures
---------------

``make image`` draws ``doc/images/placed.png`` from the placed database for a quick look, and ``make image-routed``
draws ``doc/images/routed.png`` from the final database for the README. ``layout_image.tcl`` writes the outline, each
macro with the sides that hold its signal pins, and each standard cell with its signal nets to a list in the build
folder. ``layout_image.py`` draws that list in KLayout, 1,200 pixels wide, with a legend under the outline.

- Tap, fill and decap cells are left out. Each macro is drawn grey with a black bar along each side that holds pins.
- Synthesis flattens the design, so only registers keep their unit's instance path, such as ``u_line_cache`` or
  ``u_uop_queue``. A register that drives a net of the top level is named after that net, and takes the unit that
  drives it, so ``register_ops`` belongs to the line register and ``group_ops`` to the build path.
- Every other cell takes the group that most of its neighbours hold, spreading outward from the registers one net at a
  time. Nets of more than 16 pins pass no group, since resets, enables and selects join several units. Cells that no
  such net reaches stay grey. They are the buffers that repair puts on nets of high fanout and, from the clock stage
  on, the clock and scan enable trees.
- The groups are the line cache, the build path, the line register, the uop queue, the output stage with the redirect
  control, and the ring node with the BIST controller and the reset synchronizers.

On the placed database of run E1 the registers and their nets named 7,337 of 69,857 cells, and 639 stayed grey, 616
of them repair buffers. On its clock repair database 2,688 of 73,995 stayed grey, among them the 980 buffers and 734 load
cells of the clock trees and the 352 buffers of the scan enable tree.
