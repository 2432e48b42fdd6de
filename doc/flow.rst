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
     - detailed route at eight threads
   * - ``eco``
     - ``eco.tcl``
     - SLVT swaps on the SRAM pin paths, with extracted parasitics, without new wiring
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
- A chain holds the core flops of its strip first and then the ring flops. Where it passes from ``clk`` to ``ring_clk``
  a lockup latch follows the last core flop. The latch opens while ``clk`` is low, so a bit launched by that flop waits
  half a shift cycle before the first ring flop takes it.
- Each synchronizer's first stage is followed in its chain by its own second stage, so the first stage feeds only that
  flop and no chain ends on it.
- The four reset synchronizer flops have an asynchronous reset, have no scan twin and are on no chain.

Results of run R1:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - domains
   * - 0 to 3, 6
     - 916 each
     - ``clk``
   * - 4
     - 916 (907 core, 9 ring)
     - ``clk``, lockup latch, ``ring_clk``
   * - 5
     - 916 (879 core, 37 ring)
     - ``clk``, lockup latch, ``ring_clk``
   * - 7
     - 915
     - ``clk``

Chain 2 holds a synchronizer pair. 7,327 scan flops lie on the chains, against the limit of 1,000 a chain.

``buffer_ports`` leaves out inputs under case analysis, so the scan stage buffers ``scan_en`` and ``test_mode`` itself.
``repair_design`` then built the ``scan_en`` net of 7,327 loads as a string of 14 large buffers, about 1.3 ns at SS. That
is inside the 5 ns that shift mode gives the input at 100 MHz, but a tree would be shorter, and it is listed as open.

Clock trees
-----------

- The tree builder gets BUFx4, BUFx8 and BUFx12 in LVT, with BUFx12 at the root, and the clock wires are estimated on M5
  (19 ohm/um) in place of the kit's 51 ohm/um.
- The 18 macro clock pins are taken off the clock net before the tree is built, since the builder would give them a tree
  of their own. Afterwards each macro gets a buffer beside the leaf buffer nearest its clock pin, fed from the same net as
  that leaf, so the macro sees the latency of the flops around it.
- ``ring_clk`` gets its own small tree.
- Global routing keeps the clock on M4 to M7.

``flow/clock_report.tcl`` reports the arrival of the rising edge at every sink, late at SS and early at FF. In run R1:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - SS late, min to max (ps)
     - SS skew (ps)
     - FF early, min to max (ps)
   * - ``clk`` flops
     - 7,284
     - 331.3 to 368.4
     - 37.1
     - 166.2 to 194.3
   * - ``clk`` macros
     - 18
     - 349.5 to 374.3
     - 24.8
     - 175.2 to 197.4
   * - ``ring_clk`` flops
     - 49
     - 103.5 to 111.5
     - 8.0
     - 47.9 to 54.2

The macros' mean arrival is 17 ps after the flops'. The tree holds 979 buffers, 961 from the builder and 18 for the
macros.

Routing
-------

- Signals use M2 to M7. Every third M7 track is an obstruction from the floorplan, kept free for the buses that pass
  over the block.
- With the kit's 0.25 adjustment on every layer, the first global route overflowed by up to four tracks a cell at the
  pin edge of the tag macros, at 19% usage overall. M3 to M7 now take 0.10 and M2 keeps 0.25 for pin access. A region
  adjustment over the lookup channel made it worse (1,244 overflows). The lookup channel is widened from 12 to 24 um for
  the next layout, which treats the cause.
- The kit's technology LEF has no antenna rules and its library no diode, so ``check_antennas`` finds nothing to repair.
  It runs after global and detailed routing, so that a change of kit shows there.

ECO
---

The ECO stage reads the routed database, extracts parasitics with the kit's rules, and takes every path to or from a
macro pin with under 33 ps of setup slack at SS. Each cell on those paths that has an SLVT twin of the same size is
swapped to it, unless its output has under 25 ps of hold slack, since the hold buffers in front of the macro inputs lie
on the same paths. A swap keeps the footprint and every pin, so no wire changes.

Fill and outputs
----------------

- Every gap in the rows gets the largest decap that fits and filler cells elsewhere, so wells and rails run unbroken
  from tap to tap.
- The database and the DEF are written before extraction, which drops the router's patches.
- ``stream.py`` reads the DEF in KLayout with the kit's layer map and every LEF named in full, then fills the cells from
  the kit's three GDS libraries. The fakeram macros have no layout in the kit and stay empty cells. Any other empty cell
  stops the stream.
