Hand-off views of libreville-uoc
================================

The block is one hardened level of 304.56 x 153.36 um in ASAP7. Its signal pins sit on M4 at the west and east edges and on
M5 at the north and south edges, its supply pins are the M9 straps of its grid, and every third M7 track across it is kept
free for the core's buses. It has two clocks, ``clk`` at 1066.67 ps and ``ring_clk`` at 5000 ps.

The chip reads the block through the views below, which ``make views`` writes to ``build/views``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - file
     - holds
     - made from
   * - ``uoc.gds``
     - the routed and filled layout
     - a copy of the flow's final GDS
   * - ``uoc.lef``
     - the abstract with outline, pins and obstructions, and the reserved M7 tracks open
     - OpenROAD's ``write_abstract_lef`` on the final database, then ``flow/abstract.py``
   * - ``uoc_SS.lib``
     - timing model at SS (0.63 V, 100 C), for setup at the top
     - ``write_timing_model`` in a session with SS alone
   * - ``uoc_FF.lib``
     - timing model at FF (0.77 V, 25 C), for hold at the top
     - ``write_timing_model`` in a session with FF alone
   * - ``uoc.v``
     - the scan-inserted netlist, without taps, fillers and decaps
     - a copy of the flow's final netlist
   * - ``uoc.spef``
     - the block's extracted parasitics, from the kit's extraction rules
     - a copy of the flow's final SPEF
   * - ``uoc.sdc``
     - the functional constraints with the port budgets
     - a copy of ``flow/constraints/uoc_func.sdc``

Normal use
----------

- The top places ``uoc.lef`` as a block, routes over it on the free M7 tracks and joins its grid to the M9 pins.
- Top-level timing reads ``uoc_SS.lib`` for setup and ``uoc_FF.lib`` for hold, each in a session of one corner.
- A flat check of the chip reads ``uoc.v`` under the block's instance name and ``uoc.spef`` with ``read_spef -path``.
- ``uoc.sdc`` gives the budgets that the neighbours must meet on their side of each port.

Views of layout R2
------------------

``make views`` on the final files of layout R2 (routed, filled, extracted) passed every check:

::

    wires: 75284 nets, 420 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corners: uop_valid clock-to-output at the lightest load 672.1 at the slow corner, 409.8 at the fast corner
    corners: 446 clock-to-output arcs, fast over slow 0.49 to 0.62, voltages 0.63 and 0.77

The two timing sessions took 166 s each with the 150 MB SPEF. The figures further down come from the placed stand-in
on which the views were first built.

On layout R3 the same target passed every check again::

    wires: 75368 nets, 418 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corners: uop_valid clock-to-output at the lightest load 671.6 at the slow corner, 408.0 at the fast corner
    corners: 446 clock-to-output arcs, fast over slow 0.49 to 0.61, voltages 0.63 and 0.77

So it did on layout R5, the signed-off one, where each timing session read one corner::

    wires: 75310 nets, 514 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corner SS: setup WNS 8.6 ps, hold WNS 22.8 ps, uop_valid arrival 706.2 ps
    corner FF: setup WNS 163.5 ps, hold WNS 2.6 ps, uop_valid arrival 429.6 ps
    corners: uop_valid clock-to-output at the lightest load 676.3 at the slow corner, 411.1 at the fast corner

Making the views
----------------

``make views`` starts from the flow's final database, DEF, netlist, SPEF and GDS, and so builds the flow first where its
stamps ask for it. Each timing model and the abstract come from a fresh OpenROAD session, and the other views are copies. The
target fails if any of its checks fails. The abstract and the two timing models are written under ``work/`` and take their
place only once their checks have passed.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - variable
     - default
     - meaning
   * - ``FLOW_BUILD``
     - ``build/flow``
     - the flow's folder, which also holds the unpacked Liberty
   * - ``VIEWS_INPUT``
     - ``$(FLOW_BUILD)``
     - where ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` are read
   * - ``VIEWS_BUILD``
     - ``build/views``
     - where the views go, with ``log/`` and ``work/``
   * - ``VIEWS_THREADS``
     - 1
     - threads of each session. ``make -j3 views`` runs the three sessions side by side on three threads.
   * - ``VIEWS_CLOCKS``
     - ``propagated``
     - ``ideal`` only for a stand-in database from before the clock tree

Every step writes its wall time and peak memory to ``log/STEP.time``, and the target prints them at the end. On a placed
stand-in database of the block (about 70,000 cells), with ``make -j3``, we measured:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - step
     - time
     - peak memory
     - session
   * - ``abstract``
     - 17 s
     - 0.3 GB
     - OpenROAD, database only
   * - ``abstract_wires``, ``abstract_fix``, ``abstract_check``
     - 4 s
     - 0.03 GB
     - Python
   * - ``abstract_read``
     - under 1 s
     - 0.09 GB
     - OpenROAD, LEF only
   * - ``timing_SS``
     - 60 s
     - 0.85 GB
     - OpenROAD, SS Liberty and SPEF
   * - ``timing_FF``
     - 59 s
     - 0.85 GB
     - OpenROAD, FF Liberty and SPEF
   * - ``corners``
     - 1 s
     - 0.03 GB
     - Python
   * - copies
     - under 1 s
     -
     -

The whole target took 61 s there, since the two timing sessions run beside the abstract. A routed database with its SPEF is
larger, so we expect the timing sessions to take longer.

Abstract
--------

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - in the abstract
   * - M1 to M6
     - one obstruction over the whole block
   * - M7
     - 1,586 obstructions, one between each two reserved tracks, with ``DESIGNRULEWIDTH 0.032``
   * - M8
     - one obstruction over the whole block, for the supply mesh
   * - M9
     - the 15 ``VDD`` and 15 ``VSS`` straps as pins, and no obstruction
   * - implant layers
     - one obstruction each, as OpenROAD writes them

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - edge
     - ports
     - layer
     - pins
     - note
   * - west
     - ``fetch_*``
     - M4
     - 319
     - ``fetch_ready`` is the one output
   * - east
     - ``uop_*``
     - M4
     - 429
     - ``uop_ready`` is the one input
   * - north
     - ``redirect_*``
     - M5
     - 58
     - inputs only
   * - south
     - clocks, resets, ring, scan, ``test_mode``
     - M5
     - 40
     - 23 inputs and 17 outputs
   * - whole block
     - ``VDD``, ``VSS``
     - M9
     - 15 each
     - straps 1.6 um wide, from y = 2.151 to 151.209 um

The M9 straps come in pairs, ``VSS`` 1.728 um (27 M7 tracks) west of ``VDD``, at a pitch of 19.968 um (312 M7 tracks). The
block has no other M9 metal, so M9 carries no obstruction and the top's straps may land on the pins.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 runs north to south. Its first track lies 16 nm from the west edge at a pitch of 64 nm, and
(304.56 - 0.016) / 0.064 = 4,758.5, so the block has 4,759 tracks. Every third one from the first is reserved,
1 + 4,758 / 3 = 1,587 tracks or 33.3%, and both edge tracks are among them. The block keeps the other 3,172 for its signals
and the landings of its supply stacks.

OpenROAD's abstract gets M7 wrong either way. With ``-bloat_occupied_layers`` it covers M7 whole, and without it the
obstructions of the reserved tracks, bloated and merged, cover it whole as well. ``flow/abstract.py`` therefore replaces the
M7 obstructions from the reserved tracks that the database holds.

- A reserved wire is 32 nm wide and needs 32 nm of space either side, so each open lane is 96 nm wide, centred on its track.
- Each obstruction between two lanes is then 96 nm wide and covers the two kept tracks, up to their wires' outer edges.
- An obstruction wider than 33 nm would need 72 nm of space under the kit's M7 spacing table. ``DESIGNRULEWIDTH 0.032``
  gives it the 32 nm of the minimum wires that the block really has there.
- The script stops if any supply shape on M7 lies within spacing of a reserved track, or if any M9 supply strap is not a pin.

Before the LEF is rewritten, ``flow/abstract.py wires`` reads the routed nets of the final DEF and stops if any M7 wire,
patch or via landing lies within spacing of a reserved track. A wire counts at the width of its non-default rule where it has
one. The supply shapes are taken from the database, and the macros have no metal above M4, so together these cover all the
block's M7 metal. On the placed stand-in the DEF has no routing yet, and the step found no M7 shape in its 72,200 nets.

Checks of the abstract
~~~~~~~~~~~~~~~~~~~~~~

``flow/abstract.py check`` reads the LEF back and judges each M7 track by the room that a minimum wire with its spacing needs
over the full height. The track grid and the reserved count come from the database.

- The free tracks are exactly the reserved ones, and their count is between 30 and 37% of all tracks.
- Every other track is obstructed over the full height, and none is partly obstructed.
- M1 to M6 are obstructed over the whole block.
- ``VDD`` and ``VSS`` are on M9 alone, and no M9 obstruction lies over them.
- Every signal pin touches the block's edge, and the pins equal the port bits of the netlist.

OpenROAD then reads the LEF beside the technology LEF, and any warning stops the step. On the stand-in the check gave
1,587 free tracks of 4,759, 3,172 obstructed, none partly obstructed, and 846 signal pins against 846 port bits.

Each case below is a bad abstract or DEF that its check must fail, with the message given. ``views_tracks.json`` describes
a grid of 25 tracks, 9 of them reserved, on a block of 1.6 x 1.0 um, with the vias and the non-default rule that the DEF
cases use.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - case
     - fault
     - message
   * - ``views_m7_covered.lef``
     - M7 covered whole, as OpenROAD writes it
     - reserved not free
   * - ``views_m7_narrow.lef``
     - lanes 16 nm too narrow, 24 nm of space to a reserved wire
     - reserved not free
   * - ``views_m7_open.lef``
     - no M7 obstruction at all
     - free not reserved
   * - ``views_m7_notch.lef``
     - one obstruction ends halfway up the block
     - partly obstructed
   * - ``views_m9_covered.lef``
     - M9 covered whole, over the supply pins
     - under a M9 obstruction
   * - ``views_m7_signal.def``
     - a signal wire and its via landing on a reserved track
     - within spacing of the reserved track
   * - ``views_m7_wide.def``
     - a double-width clock wire on the track beside a reserved one
     - within spacing of the reserved track

Timing models
-------------

Sessions
~~~~~~~~

Each model is written in a session that defines its corner alone. With both corners loaded, ``write_timing_model`` gives the
fast view the slow corner's clock-to-output, which would hide hold misses at the top.

- The session reads the final database, the corner's Liberty, the macros' typical view and the final SPEF.
- It reads the committed functional SDC with ``::clock_tree_built`` set, so that the port budgets count from the mean clock
  arrival of the built tree, and then propagates the clocks.
- ``write_timing_model`` would add the delay of the SDC's driving cell to every arc, where the top's own driver belongs. We
  read the SDC unchanged, with ``set_driving_cell`` replaced during the read by a command that only counts its calls. The log
  gives the count, 1 for the committed SDC.
- The SDC's derates (5% on cells and nets, 10% on the macros) stay in the arcs.

On the stand-in at SS, keeping the driving cell raised every setup constraint by 7 to 41 ps and lowered every hold
constraint by 6 to 41 ps, so hold at the top would have read up to 41 ps better than the block is.

Check of the corners
~~~~~~~~~~~~~~~~~~~~

``flow/compare_corners.py`` reads both models and compares every clock-to-output arc, entry by entry over its load table.

- Each entry at FF must be at most 90% of the same entry at SS.
- The two views must hold the same arcs.
- The FF view's nominal voltage must lie above the SS view's.

The margin comes from a trial on the stand-in. An FF view written in a session with both corners loaded came out with the
SS view's nominal voltage of 0.63 V, and its ``uop_valid`` clock-to-output at the lightest load was 419.4 ps against 420.8 ps
at SS, where the FF session alone gives 251.2 ps. Its arcs lay at 61 to 100% of the slow ones, so a plain "faster" test would
have passed it.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - case, ``_SS.lib`` and ``_FF.lib``
     - fault
     - message
   * - ``views_corners_equal``
     - the fast view has the slow ``uop_valid`` delay of 322 ps
     - not 10% faster
   * - ``views_corners_close``
     - the fast view's ``uop_valid`` lies 1.4 ps below the slow one, as in the trial
     - not 10% faster

On the placed stand-in, with ideal clocks, the two sessions and the check gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - setup WNS in the session
     - -64.6 ps
     - +216.8 ps
   * - hold WNS in the session
     - +29.3 ps
     - +11.1 ps
   * - ``uop_valid`` clock-to-output at 1.44 fF, worst of 6 bits
     - 434.3 ps
     - 251.2 ps
   * - ``uop_valid`` clock-to-output at 92.16 fF, worst of 6 bits
     - 654.5 ps
     - 354.8 ps
   * - clock-to-output arcs compared
     - 438
     - 438

FF over SS ran from 0.47 to 0.58 over all 438 arcs. The SS setup and FF hold figures equal those of the flow's placement
stage on the same database.

With propagated clocks the same stand-in fails the check, rightly. It has no clock tree, and its unbuffered clock nets give a
latency of 5.6 ns at SS and 6.1 ns at FF, so 429 arcs came out at more than 90% of SS. A stand-in from before the tree
therefore takes ``VIEWS_CLOCKS=ideal``.

Constraints and port budgets
----------------------------

``uoc.sdc`` is the committed functional SDC. It works in picoseconds and femtofarads, and it sources ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, so the top must provide that file or replace the call. Each budget below is the share of the cycle
that the outside takes. The block keeps the period less the budget and the 32 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 20 18

   * - edge
     - ports
     - clock
     - budget outside
     - kept inside
   * - west
     - ``fetch_*`` inputs, ``fetch_ready``
     - ``clk``
     - 430 ps each way
     - 604.67 ps
   * - north
     - ``redirect_*``
     - ``clk``
     - 580 ps in
     - 454.67 ps
   * - east
     - ``uop_ready``, ``uop_*`` outputs
     - ``clk``
     - 480 ps each way
     - 554.67 ps
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 533.33 ps each way
     - 501.34 ps
   * - south
     - ``ring_rst_n``, ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
     - ``ring_clk``
     - 2,500 ps each way
     - 2,468 ps

- Every -min delay is 0. Each input may change right at the clock edge, and each output may change right after it.
- Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF. The timing models leave the driving cell out.
- After the tree, each budget counts from the register nearest the mean clock arrival, by ``-reference_pin``.
- ``rst_n`` and ``ring_rst_n`` are bounded to one period of their clock with no hold check. So are the crossings between
  ``clk`` and ``ring_clk``, which pass synchronizers.

Limits
------

- The views come from one corner pair, SS and FF. There is no typical view.
- The macros have only a typical view, which both timing models read under the SDC's 10% derate.
- The timing models hold functional timing only. ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so the shift
  paths are not in them, and there is no view for shift or BIST. On the stand-in, whose chains are not stitched, the scan
  ports carry no arcs at all.
- The corner check compares clock-to-output arcs only. Setup and hold constraints are not compared, since either corner may
  give the larger one.
- Setup and hold constraints in the models are single values, taken with an ideal edge at the input. They do not follow the
  top's input slew.
- The abstract carries no antenna values. The kit's LEFs have no antenna rules either.
- The DEF reader in ``flow/abstract.py`` knows the statements that OpenROAD writes for routed nets. Any other word stops it, so
  a new form in the DEF fails the step rather than passing unseen.
- M8 is obstructed whole, though only the supply mesh uses it. A top that needs M8 over the block needs the exact straps
  instead.
- Until the flow reaches its final stage, the figures above come from the placed database, with the SPEF estimated from
  placement and ideal clocks. They are to be measured again on the routed block.
