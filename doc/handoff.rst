Hand-off views of libreville-uoc
================================

The block is one hardened level of 302.832 x 153.36 um in ASAP7. Its signal pins sit on M4 at the west and east edges and on
M5 at the north and south edges, its supply pins are the M9 straps of its grid, and every third M7 track across it is kept
free for the core's buses. It has two clocks, ``clk`` at 1066.67 ps and ``ring_clk`` at 5000 ps.

The chip reads the block through the views below, which ``make views`` writes to ``build/views`` from layout R9 of
release 1.2. The ring registers and the BIST sequence over the ring follow them. The figures of this note are R9's, from
sign-off run S16, unless a line names another run.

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
     - the block's extracted parasitics, from the kit's extraction rules, for every corner
     - a copy of the flow's final SPEF, equal to sign-off's extraction
   * - ``uoc_MODE_CORNER.sdc``
     - the constraints of mode ``func``, ``shift`` or ``bist`` at SS, TT or FF, each port budget counted from a named
       register's clock pin
     - the mode's SDC under ``flow/constraints``, resolved by ``flow/views.tcl`` in a session of the corner

Constraints
~~~~~~~~~~~

Each of the nine SDC views is the committed SDC of its mode with the port budgets resolved for one corner. The committed
SDC counts every budget from ``at_mean_arrival``, the sign-off helper that returns ``-clock CLOCK -reference_pin PIN`` for
the register whose clock arrival lies nearest the mean over the block's registers. The view writes that pin out.

- Each input and output delay keeps its clock and its number, and takes ``-reference_pin`` on the clock pin of that
  register. The budget thus counts from the arrival that sign-off counts from.
- The register differs by corner, so each corner has a file of its own. A comment above each reference gives the clock's
  mean arrival at that corner.
- The view sources nothing. Its names are those of ``uoc.v``, so it reads with the view netlist alone.
- Sign-off propagates every clock once the tree is built and analyses on chip variation, outside the SDC. The view states
  both, with ``set_propagated_clock [all_clocks]`` and ``set_operating_conditions -analysis_type on_chip_variation``.
- The derates stay as the SDC sets them, 5% early and late on cells and nets, and 10% on the delays of the two fakeram
  macros, whose only view is typical. Sign-off adds no derate of its own.
- The driving cell ``BUFx2_ASAP7_75t_R`` on every input, the clocks included, and the 5 fF load on every output stay,
  since sign-off times with them. A top that times the block flat replaces them with its own drivers and loads.

On layout R6 the nine sessions of ``make views`` picked the registers below, the same in all three modes. They are the
registers that sign-off run S10 names in its constraints as read.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 34 10

   * - corner
     - ``clk`` reference pin
     - mean
     - ``ring_clk`` reference pin
     - mean
   * - SS
     - ``u_uop_queue.entry_op[6][45]$_SDFFCE_PN0P_/CLK``
     - 297.1 ps
     - ``u_ring_node.done_synchronized$_SDFF_PP0_/CLK``
     - 75.8 ps
   * - TT
     - ``u_build_path.align_raw[40]$_SDFFE_PP0P_/CLK``
     - 219.2 ps
     - ``u_ring_node.u_done_synchronizer.first_stage$_SDFF_PP0_/CLK``
     - 54.7 ps
   * - FF
     - ``u_build_path.decode_uop[78]$_SDFFE_PP0P_/CLK``
     - 175.5 ps
     - ``u_ring_node.u_done_synchronizer.first_stage$_SDFF_PP0_/CLK``
     - 42.8 ps

We keep the reference pin rather than a number. A number would stand for the register's clock arrival, which differs
between the early and the late side of each check under the derates, and the timer would then hold other constraints than
sign-off's. With the pin, the constraints as read equal sign-off's command for command, which the timing check below
confirms for every mode and corner.

Parasitics
~~~~~~~~~~

``uoc.spef`` is the flow's final extraction, and it serves every corner. ASAP7 has one set of extraction rules, and
sign-off extracts the layout again with the same rules and cut resistances for SS, TT and FF. On R6 its three files equal
``uoc.spef`` line for line apart from the ``*DATE`` line, and the timing check compares them again on every run. The views
therefore keep one SPEF and are still written before ``signoff run``. Should the two extractions ever part, the check fails,
and the views would then have to ship sign-off's file of each corner and be written after the run.

Timing the block
~~~~~~~~~~~~~~~~

OpenSTA times the block from the views alone, one mode and corner a session, as ``checks/views_timing.tcl`` does:

#. Read the kit's Liberty of the corner as sign-off reads it. For RVT, LVT and SLVT in turn, that is the first file by name
   of each group AO, INVBUF, OA, SEQ and SIMPLE, so ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120`` and not its 250407 twin.
   The macros' typical views ``fakeram_256x64.lib`` and ``fakeram7_64x256.lib`` follow.
#. ``read_verilog uoc.v`` and ``link_design uoc``. On R6 each of the 71,158 instances has its Liberty cell.
#. ``read_sdc uoc_MODE_CORNER.sdc``.
#. ``sta::set_recovery_removal_checks_enabled 1`` and ``sta::set_gated_clk_checks_enabled 1``. Sign-off times recovery,
   removal and clock gating too, and these are settings of the timer, not of the SDC. At func and SS on R6 they changed
   neither worst slack.
#. ``read_spef uoc.spef``. The 677 dummy loads of the clock tree drive no net and stay unannotated. Every other driver is
   annotated.
#. ``report_worst_slack -max`` and ``report_worst_slack -min``.

A session took 36 s and 1.1 GB at one thread on R6.

Normal use
----------

- The top places ``uoc.lef`` as a block, routes over it on the free M7 tracks and joins its grid to the M9 pins.
- Top-level timing reads ``uoc_SS.lib`` for setup and ``uoc_FF.lib`` for hold, each in a session of one corner.
- A flat check of the chip reads ``uoc.v`` under the block's instance name and ``uoc.spef`` with ``read_spef -path``.
- ``uoc_func_SS.sdc`` and the other eight SDC views give the budgets that the neighbours must meet on their side of each
  port, in the corner and mode of each file.

Making the views
----------------

``make views`` starts from the flow's final database, DEF, netlist, SPEF and GDS, and so builds the flow first where its
stamps ask for it. Each timing model, each SDC view and the abstract come from a fresh OpenROAD session, and the other views
are copies. The target fails if any of its checks fails. The abstract, the two timing models and the nine SDC views are
written under ``work/`` and take their place only once their checks have passed.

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
     - threads of each session. ``make -j4 views`` runs four sessions side by side on four threads.
   * - ``VIEWS_CLOCKS``
     - ``propagated``
     - ``ideal`` only for a stand-in database from before the clock tree, whose SDC views then count from the ideal clock
       edges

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

On layout R6 (routed, filled, extracted) with ``make -j4``, the whole target took 2 min 41 s. Each of the nine constraint
sessions took 45 to 53 s and 1.45 GB, and each timing model session 62 s and 1.42 GB.

SDC views
~~~~~~~~~

One session a mode and corner writes ``uoc_MODE_CORNER.sdc`` from ``flow/constraints/uoc_MODE.sdc``.

- It reads the kit's Liberty of the corner as sign-off does (see "Timing the block"), then the final database and the final
  SPEF, and then the mode's SDC with ``::clock_tree_built`` set.
- Each ``set NAME [at_mean_arrival CLOCK]`` of the SDC becomes ``set NAME [list -clock CLOCK -reference_pin [get_pins
  {PIN}]]``, with the pin that the call returned in the session and the clock's mean arrival in a comment above it.
- The ``source`` of the sign-off helper gives way to a comment. Any other ``source``, or any other use of the helper, stops
  the session, since the view could not be read without it.
- The session stops if a clock has no reference pin once the tree is built, or if the pin's name does not find exactly one
  pin again.
- The view ends with ``set_propagated_clock [all_clocks]`` and ``set_operating_conditions -analysis_type
  on_chip_variation``.

Check of the view timing
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views-timing`` is one of ``make checks``, which the ``signoff`` target runs after ``signoff run``, since it
compares the views with that run. ``checks/views_timing.py`` runs one session of ``checks/views_timing.tcl`` for each mode
and corner, at most three side by side at one thread each, with a time-out of 20 minutes.

- Every mode and corner in the sign-off report needs its view SDC, and every view SDC needs its figures in the report.
- The session's worst setup and hold must lie within 1 ps of ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``
  in the report.
- The session writes its constraints as read with ``write_sdc`` in ns, as sign-off writes its ``effective.sdc``, and the two
  must hold the same commands. The order is left aside, since ``write_sdc`` lists the two macros' library cells in either
  order from one session to the next.
- ``uoc.spef`` must equal sign-off's extraction of each corner under ``parasitics/``, the ``*DATE`` line aside.
- A missing view, report or file of the sign-off run, a session that fails or runs out of time, and a figure line that is
  missing or unparsed each fail the check.

``CHECKS_VIEWS`` and ``CHECKS_SIGNOFF_REPORT`` name other views and another run, and ``CHECKS_VIEWS_ONLY`` takes a regular
expression on ``MODE_CORNER`` to narrow the check while working on one view.

On layout R9 the check passed after sign-off run S16, 18 of 18 within 1 ps and the constraints equal in 9 of 9, in 108 s. On R7 it passed after S11, 18 of 18 within 1 ps and
the constraints equal in 9 of 9, in 156 s. The table below is of its first run, on layout R6 against sign-off run S10, where it passed in 108 s, with the constraints as read equal to sign-off's in all nine
modes and corners and ``uoc.spef`` equal to S10's extraction at SS, TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 22 22 22

   * - mode
     - corner
     - figure
     - sign-off S10
     - view
     - difference
   * - func
     - SS
     - setup
     - 8.838 ps
     - 8.838 ps
     - +0.000 ps
   * - func
     - SS
     - hold
     - 20.857 ps
     - 20.857 ps
     - +0.000 ps
   * - func
     - TT
     - setup
     - 142.156 ps
     - 142.156 ps
     - +0.000 ps
   * - func
     - TT
     - hold
     - 12.563 ps
     - 12.563 ps
     - +0.000 ps
   * - func
     - FF
     - setup
     - 198.167 ps
     - 198.167 ps
     - +0.000 ps
   * - func
     - FF
     - hold
     - 1.932 ps
     - 1.932 ps
     - +0.000 ps
   * - shift
     - SS
     - setup
     - 4433.334 ps
     - 4433.334 ps
     - +0.000 ps
   * - shift
     - SS
     - hold
     - 20.857 ps
     - 20.857 ps
     - +0.000 ps
   * - shift
     - TT
     - setup
     - 4555.484 ps
     - 4555.484 ps
     - +0.000 ps
   * - shift
     - TT
     - hold
     - 12.563 ps
     - 12.563 ps
     - +0.000 ps
   * - shift
     - FF
     - setup
     - 4617.455 ps
     - 4617.455 ps
     - +0.000 ps
   * - shift
     - FF
     - hold
     - 1.932 ps
     - 1.932 ps
     - +0.000 ps
   * - bist
     - SS
     - setup
     - 8.838 ps
     - 8.838 ps
     - +0.000 ps
   * - bist
     - SS
     - hold
     - 20.857 ps
     - 20.857 ps
     - +0.000 ps
   * - bist
     - TT
     - setup
     - 142.156 ps
     - 142.156 ps
     - +0.000 ps
   * - bist
     - TT
     - hold
     - 12.563 ps
     - 12.563 ps
     - +0.000 ps
   * - bist
     - FF
     - setup
     - 198.167 ps
     - 198.167 ps
     - +0.000 ps
   * - bist
     - FF
     - hold
     - 2.569 ps
     - 2.569 ps
     - +0.000 ps

All 18 figures agree to the femtosecond that the report gives.

The comparison of the constraints came in after a trial. With the macros' 10% derates left out of the func views at SS and
FF, both worst slacks at both corners stayed exactly those of S10, since no worst path of R6 passes a macro's own delay.

Each case below changes one line of a written view by its sed script under ``tests/cases/``. ``make check-views-timing-cases``
runs the check on it, narrowed to that mode and corner, and requires a failure with the message given. It reads the sign-off
report, so it is not part of ``make views``. On R6 and S10 both cases failed as required, each in under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - case
     - view
     - fault
     - message
   * - ``views_timing_budget``
     - ``uoc_shift_SS.sdc``
     - the core inputs' setup budget 5,005 ps for 5,000
     - ``shift SS setup``, difference -5.000 ps, MISS over 1 ps
   * - ``views_timing_derate``
     - ``uoc_func_SS.sdc``
     - the macros' late derate left out
     - the constraints as read differ from sign-off's

What the check leaves open:

- It compares worst slacks, not the slack of each endpoint. The comparison of the constraints and of the SPEF covers what
  the timer holds besides the netlist, but ``uoc.v`` is held to sign-off's database only through the worst slacks. A change
  of the netlist off every worst path would pass.
- It does not time the two timing models, ``uoc_SS.lib`` and ``uoc_FF.lib``, against sign-off.
- It runs OpenSTA's ``sta`` on the netlist, where sign-off runs OpenROAD on the database. The two agreed on R6, and a later
  difference between their versions would show as a miss.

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
     - 1,577 obstructions, one between each two reserved tracks, with ``DESIGNRULEWIDTH 0.032``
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
(302.832 - 0.016) / 0.064 = 4,731.5, so the block has 4,732 tracks. Every third one from the first is reserved,
tracks 0, 3 and on to 4,731, which makes 1,578 tracks or 33.3%. Both edge tracks are among them. The block keeps the other
3,154 for its signals and the landings of its supply stacks, as the abstract's check of R9 counts them.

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

The committed functional SDC works in picoseconds and femtofarads and counts each budget from ``at_mean_arrival``. The SDC
views write that call out as a register's clock pin, as the section Constraints above gives it, so the top reads them with
the view netlist alone. Each budget below is the share of the cycle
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

Ring registers
--------------

Each instance has one node on the configuration ring, ``uoc_ring_node``, clocked by ``ring_clk``. Its six registers are
8 bits wide at addresses 0x00 to 0x05. The tables below follow the RTL and the interface note (Interface of
libreville-uoc, sections Packet format, Register map, BIST results and Resets), which agree.

Register map
~~~~~~~~~~~~

The reset value is the one after a ring reset. A core reset changes no ring register directly.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 7 22 20 18

   * - address
     - register
     - bits
     - width
     - field
     - access
     - reset
   * - 0x00
     - ``ID``
     - 7:0
     - 8
     - node identifier
     - read-only, constant
     - 0x55
   * - 0x01
     - ``CONTROL``
     - 0
     - 1
     - ``cache_enable``
     - read-write
     - 1
   * - 0x01
     - ``CONTROL``
     - 1
     - 1
     - ``bist_start``
     - read-write, a level
     - 0
   * - 0x01
     - ``CONTROL``
     - 7:2
     - 6
     - unused
     - reads 0, write ignored
     - 0
   * - 0x02
     - ``STATUS``
     - 0
     - 1
     - ``bist_done``
     - read-only
     - 0
   * - 0x02
     - ``STATUS``
     - 1
     - 1
     - ``bist_aborted``, copied at done
     - read-only
     - 0
   * - 0x02
     - ``STATUS``
     - 2
     - 1
     - ``bist_fail``, OR of the 18 copied fail bits
     - read-only
     - 0
   * - 0x02
     - ``STATUS``
     - 7:3
     - 5
     - unused
     - reads 0
     - 0
   * - 0x03
     - ``FAIL_SLOT_LOW``
     - 7:0
     - 8
     - fail bits of op-slot macros 0 to 7, copied at done
     - read-only
     - 0x00
   * - 0x04
     - ``FAIL_SLOT_HIGH``
     - 7:0
     - 8
     - fail bits of op-slot macros 8 to 15, copied at done
     - read-only
     - 0x00
   * - 0x05
     - ``FAIL_TAG``
     - 1:0
     - 2
     - fail bits of tag macros 0 and 1, copied at done
     - read-only
     - 0
   * - 0x05
     - ``FAIL_TAG``
     - 7:2
     - 6
     - unused
     - reads 0
     - 0
   * - 0x06 to 0xFF
     - none
     - 7:0
     - 8
     - unused
     - reads 0, write ignored
     - 0x00

- No bit is write-one-to-clear or clears itself. ``bist_start`` is one side of a four-phase handshake with ``bist_done``,
  so it stays set until the master writes it clear.
- A write to ``CONTROL`` takes effect at the ``ring_clk`` edge that samples the packet's third byte. The core sees
  ``bist_start`` through its two-flop synchronizer, and a change of ``cache_enable`` invalidates every cached line within
  8 ``clk`` cycles.
- ``STATUS.bist_done`` is the controller's done after a two-flop synchronizer, and reads 1 only once the synchronized done
  has stayed high for three more ``ring_clk`` edges, 5 to 6 edges after the controller raises it.
- ``bist_aborted``, ``bist_fail`` and the three fail registers read the node's copy of the controller's results. The copy is
  taken at the first edge that sees the synchronized done high, only while ``CONTROL.bist_start`` reads 1, and is kept
  until the next copy or a ring reset. It is the result of the run only while ``bist_done`` reads 1. At other times it
  still holds the last run's bits, so ``STATUS`` reads 0x04 during the run that follows a failing one, and 0x02 after an
  aborted answer.

Packets
~~~~~~~

A request reaches the instance that its hop count names. Each node passes a request with a nonzero count on with the count
one lower, so the first node after the master takes count 0. The count has 3 bits, enough for the eight instances and no
more. The node answers in place, one ``ring_clk`` cycle after each byte arrives.

- The first byte of a request is 0x40 + 8k for a write to instance k and 0x80 + 8k for a read. The response's first byte is
  0xC0 whichever node answered, so the master matches responses to requests by their order, which the ring keeps.
- A write's response repeats the written byte, not the register's value, also at a read-only or unused address. A master
  that wants to confirm a write reads the register back.
- A read's response carries the register's value at the edge that samples the third byte, whatever the master sent in it.

Resets
~~~~~~

Each reset pin enters a ``uoc_reset_synchronizer``, whose two flops clear asynchronously. Every other flop of the domain
takes the reset at its next clock edge, so each clock must run while its reset is low. The synchronizer's output also
gates ``fetch_ready`` and ``uop_valid`` in the core and ``ring_out_valid`` in the ring, so these three are low from the
moment their pin falls, at any time within a cycle. The integrator gives the instruction cache and rename the same
``rst_n`` as the block, and every ring node the same ``ring_rst_n``, so that no receiver out of reset samples them as they
fall (design review, DR-33). The ring node leaves reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises and serves a
packet whose first byte it samples at the third edge or later. The core leaves reset at the second ``clk`` edge after
``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - register
     - during and after a core reset (``rst_n``)
     - during and after a ring reset (``ring_rst_n``)
     - both resets
   * - every packet
     - served as usual. The node runs on ``ring_clk`` and does not see the core reset.
     - none served. ``ring_out_valid`` is low from the fall of the pin, and from the first ``ring_clk`` edge with the pin
       low the node drops every byte it receives. The bytes that the next node sampled before the fall stay sent, so a
       packet under way reaches it as one or two bytes.
     - as a ring reset
   * - ``ID``
     - reads 0x55. A write is ignored and answered.
     - reads 0x55 again from the third edge after the release
     - as a ring reset
   * - ``CONTROL.cache_enable``
     - kept, and read and written as usual. The core's synchronizer holds 1 in reset and takes the register's value after
       the release.
     - back to 1. The core sees 1 within three ``clk`` edges, so a cache that was disabled is enabled again.
     - 1
   * - ``CONTROL.bist_start``
     - kept, and read and written as usual. If it reads 1 when the core leaves reset, the controller waits 16 cycles and
       answers with done and ``bist_aborted`` without running, about 18 core cycles after ``rst_n`` rises.
     - back to 0. A running March goes on to its end and ends without raising done.
     - 0. The core leaves reset idle and gives no answer.
   * - ``STATUS.bist_done``
     - falls. The controller clears done at the first ``clk`` edge in reset, and the synchronizer passes the fall within
       two ``ring_clk`` edges. It rises again only for the aborted answer.
     - 0
     - 0
   * - ``STATUS.bist_aborted``, ``STATUS.bist_fail``, ``FAIL_SLOT_LOW``, ``FAIL_SLOT_HIGH``, ``FAIL_TAG``
     - keep the copy of the last done through the reset. The aborted answer replaces it with ``bist_aborted`` 1 and every
       fail bit 0.
     - 0, until the done of the next request. The node copies only while ``CONTROL.bist_start`` reads 1.
     - 0

BIST over the ring
------------------

Sequence
~~~~~~~~

One write of ``CONTROL`` starts March C- on all 18 macros of an instance at once. The sequence then follows the steps of
the interface note (Interface of libreville-uoc, section BIST sequence), with step 0 added to check the node after reset
and a last read that waits for done to fall.

#. Write ``CONTROL`` with 0x03, ``bist_start`` and ``cache_enable`` set.
#. Read ``STATUS`` until bit 0 reads 1. With bit 1 also set the answer is aborted, and the run is started again after
   step 4.
#. Read ``FAIL_SLOT_LOW``, ``FAIL_SLOT_HIGH`` and ``FAIL_TAG``. A set bit marks a failing macro.
#. Write ``CONTROL`` with 0x01, ``bist_start`` clear and ``cache_enable`` still set, and read ``STATUS`` until bit 0
   reads 0.

The packets below are those for the first instance on the ring (hop count 0), as the bench sends them. Each byte is two hex
digits, ``--`` stands for any byte, and eight characters of 0, 1 and x give bits 7 to 0 with x for either value. The
master may send any byte in the third byte of a read. A line with ``0 or more`` in the times column repeats until the
next line's response comes back. Step 0 is sent once after reset, and steps 1 to 4 once for each run.

::

    step  request   response           times      packet
    0     80 00 --  c0 00 55           1          read ID
    0     80 02 --  c0 02 00           1          read STATUS, clear after reset
    1     40 01 03  c0 01 03           1          write CONTROL, bist_start and cache_enable set
    2     80 02 --  c0 02 00000xx0     0 or more  read STATUS, not done yet
    2     80 02 --  c0 02 00000x01     1          read STATUS, done and not aborted
    3     80 03 --  c0 03 --           1          read FAIL_SLOT_LOW
    3     80 04 --  c0 04 --           1          read FAIL_SLOT_HIGH
    3     80 05 --  c0 05 000000xx     1          read FAIL_TAG
    4     40 01 01  c0 01 01           1          write CONTROL, bist_start clear
    4     80 02 --  c0 02 00000x01     0 or more  read STATUS, done still high
    4     80 02 --  c0 02 00000x00     1          read STATUS, done low

For instance k the first byte of each request is 0x40 + 8k or 0x80 + 8k, and the responses are unchanged. In step 2 only
bit 0 tells whether the run is done. Bits 1 and 2 hold the copy of the last done until then.

Fail bits
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - register
     - bit
     - macro instance under ``u_line_cache``
   * - ``FAIL_SLOT_LOW``
     - 0 to 7
     - ``u_slot_ram_00`` to ``u_slot_ram_07``. Bit s is op-slot macro s, bank 0, slot s.
   * - ``FAIL_SLOT_HIGH``
     - 0 to 7
     - ``u_slot_ram_08`` to ``u_slot_ram_15``. Bit s is op-slot macro 8 + s, bank 1, slot s.
   * - ``FAIL_TAG``
     - 0 and 1
     - ``u_tag_ram_0`` and ``u_tag_ram_1``. Bit t is tag macro t.

In the bench a stuck bit injected into ``u_slot_ram_13`` reads ``FAIL_SLOT_HIGH`` 0x20 and ``STATUS`` 0x05, one in
``u_tag_ram_1`` reads ``FAIL_TAG`` 0x02, and one in ``u_tag_ram_0`` reads ``FAIL_TAG`` 0x01.

Time
~~~~

March C- runs in the core domain at 937.5 MHz, 5,120 cycles for the two backgrounds, and the ring at 200 MHz adds the
packets around it. One ``ring_clk`` cycle is 5 / 1.06667 = 4.69 core cycles. The ring and BIST note (Ring node and BIST,
section Cycle count) gives 5,127 core cycles from the start's third byte to ``bist_done``, and ``STATUS`` shows done 5 to
6 ring cycles later. Done therefore reads 1 about 2 + 5,127 / 4.69 + 6 = 1,101 ring cycles after the start's first byte,
5.5 us.

The bench sends one packet every 6 ring cycles, 3 bytes and 3 idle edges while it waits for the response, so 182 of the
189 packets of a run are ``STATUS`` reads that find the run still going. The list allows any number of them, and a
master with better use for the ring may wait about 1,100 ring cycles after step 1 before its first read, as long as the
core runs at 937.5 MHz. Every figure below counts from the ``ring_clk`` edge that samples the start's first byte.
``make check-handoff-sequence`` measured them on the RTL and bench of commit 59a08cc, the same in all seven runs of
``test=bist`` to within one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - first byte of the last response of
     - ring cycles
     - core cycles
     - time
   * - step 1, the start write
     - 1
     - 5
     - 5 ns
   * - step 2, the ``STATUS`` read that sees done
     - 1,099
     - 5,155
     - 5,495 ns
   * - step 3, the ``FAIL_TAG`` read
     - 1,117
     - 5,239
     - 5,585 ns
   * - step 4, the ``STATUS`` read that sees done low
     - 1,129
     - 5,296
     - 5,645 ns

Each response ends two ring cycles after its first byte, so the results are in the master's hands 1,119 ring cycles
(5,595 ns) after the start and the whole run takes 1,131 ring cycles (5,655 ns). The bench's own figure, ``FIGURE
bist_cycles`` 5,206, counts from two ring cycles before the start's first byte to the return of the ``FAIL_SLOT_LOW``
read. That is 5,206 x 1.06667 = 5,553 ns, or 1,111 ring cycles. The plan's limit of 8,000 core cycles is 8.53 us or
1,707 ring cycles, so the margin is 2,794 core cycles (35%). The ring's share is small. At a slower ``clk`` the March
stretches in proportion, while the ring's part stays about 0.15 us.

Eight instances
~~~~~~~~~~~~~~~

The sequence runs in every instance alike, with hop counts 0 to 7 in the order of the nodes after the master. We derive
the figures below from the packet format. The bench has one node, so none of them is simulated.

- The eight start writes can go back to back, 4 ring cycles each with the one idle edge the format asks for. The last
  instance starts 28 ring cycles (140 ns, 131 core cycles) after the first.
- A round of eight ``STATUS`` reads takes 32 ring cycles, and the 24 result reads take 96 ring cycles (480 ns).
- Each node adds one ring cycle to every packet that passes it. On a ring of the eight nodes alone a response comes back
  eight ring cycles plus the master's own delay after its request, whatever the instance.
- All eight instances done and read take about 1,101 + 28 + 32 + 96 = 1,257 ring cycles, 6.3 us, if the master starts the
  rounds of reads at the first done and reads the results in one batch.

All 144 macros then run March C- at once. We have no figure for the supply current of that, so the integrator may prefer
to start the instances in turn, at 5.66 us each.

Resets in mid-sequence
~~~~~~~~~~~~~~~~~~~~~~

The outcome depends on the step in which the reset arrives. A reset between runs leaves the registers as the tables of
Ring registers give them and needs nothing from the master.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - reset and step
     - registers afterwards
     - master
   * - core reset in step 1 or 2
     - The March stops, and the collars' fail bits and the controller's results clear. ``CONTROL`` stays 0x03.
       ``STATUS`` reads done 0 with the last run's copy in bits 1 and 2 until about 18 core cycles after ``rst_n`` rises,
       plus 5 to 6 ring cycles. It then reads 0x03, with every fail register 0x00.
     - Step 2 ends on 0x03, the aborted answer. Run step 4, then start again at step 1.
   * - core reset in step 3
     - ``STATUS.bist_done`` falls within two ring cycles of the first ``clk`` edge in reset. The fail registers hold the
       run's bits until the aborted answer replaces them with 0x00, and ``STATUS`` then reads 0x03. A result read in
       between returns either.
     - The list as the bench sends it cannot tell the two apart. A master that must reads ``STATUS`` once more after
       ``FAIL_TAG`` and keeps the bits only if it reads 0x01 or 0x05.
   * - core reset in step 4
     - ``bist_start`` is already 0, so the node copies no answer. ``STATUS`` reads done 0 and keeps the run's copy.
     - Nothing. The step ends as usual.
   * - ring reset in step 1 or 2
     - ``CONTROL`` 0x01, ``STATUS`` and the fail registers 0x00. The packet under way gets no response. The March goes
       on to its end without raising done, so the registers stay 0x00 until the next request is answered.
     - Send again from the third ``ring_clk`` edge after ``ring_rst_n`` rises, and start again at step 1.
   * - ring reset in step 3 or 4
     - ``CONTROL`` 0x01, ``STATUS`` and the fail registers 0x00, so results not yet read are lost. The controller sees
       the request low and goes idle.
     - Start again at step 1 if the results are still wanted.
   * - both resets
     - as a ring reset. The March stops, and the core leaves reset idle because ``bist_start`` is 0.
     - Start again at step 1.

After a ring reset in step 2 the bench's ``test=ring_reset`` waits 6,000 core cycles for the March to end, reads
``STATUS`` until done reads 0 and runs steps 1 to 4 again. A master need not wait. A start sent while the old March still
runs is answered at that March's end if the controller sees the request by the March's last drain cycle, and otherwise
by a fresh March that the request starts. The old March tested every macro in full, so its result stands either way. The
interface note (Interface of libreville-uoc, section Resets at the end of a March) gives the outcome in each phase. We
derive this from the RTL, and the bench does not simulate it.

Check of the sequence
~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-sequence`` holds the packet list above to what the bench sends. The bench module
``checks/uoc_ring_monitor.sv`` is bound into ``uoc_tb`` and prints every packet on ``ring_in`` and on ``ring_out`` with its
``ring_clk`` edge and core cycle. ``checks/handoff_sequence.py`` reads the list from this note, the only literal block
whose header is ``step request response times packet``, and matches the run's packets against it, step 0 once and steps
1 to 4 for each run to the end of the log. It fails on the first packet that no line allows and names both. It also fails,
as not run, on a list line it cannot parse, a repeated line whose packets the next line also allows, a log without
``BENCH PASS`` or without the monitor's lines, a bench that exits non-zero or times out, and a request without its
response.

- By default the target builds the bench on the RTL under ``build/checks/handoff/``, with the Verilator command of
  ``check-march`` and the RTL files of ``design.json`` in place of the netlist and cell models, and runs ``+test=bist``.
  The build takes about 9 minutes on 3 threads and is kept until an RTL, bench or model file changes. The run takes under
  a second.
- ``check-march`` binds the same monitor, so its log lists the netlist's packets.
  ``make check-handoff-sequence CHECKS_HANDOFF_LOG=build/checks/march/run.log`` judges that log without a second
  simulation, and ``make checks`` runs it that way after ``check-march``.
- ``CHECKS_HANDOFF_DOCUMENT`` names another note. The case ``handoff_start_without_cache`` of ``make
  check-cases-checks`` gives a note whose step 1 writes 0x02, which the interface note allows and the bench does not send.

On the RTL of commit 59a08cc the target passed::

    check-handoff-sequence: PASS 1325 packets, step 0 and 7 runs, as the 11 lines of the list give them

On RTL 1.1 at commit b83cfb0 it passed again with the same line, built in 1,215 s on four threads. The last
responses of steps 1 to 4 came at the same ring edges, 1, 1,099, 1,117 and 1,129, in all seven runs.

The same target on the log of ``check-march``, run on a stand-in, the stitched netlist of the scan stage made from the
same RTL, passed with the same line. Its 1,325 packets matched those of the RTL run byte for byte, the third byte of the
reads aside, and at the same ring edges and core cycles. ``check-march`` itself gave 5,206 cycles there, built in 610 s
and ran in 144 s. The run of the final netlist is still to come from the integration flow.

On the bad note the target failed at the first run's start (the files are left out of both lines)::

    check-handoff-sequence: FAIL packet 3 at ring edge 22 is 40 01 03 answered c0 01 03, where list line 13 of run 1
    gives 40 01 02 answered c0 01 02 (write CONTROL, bist_start set and cache_enable clear)

Integration in the core
-----------------------

Each core places one instance, eight in the chip. This section gives what the core's floorplan, clocking, grid and test
need from the block. Its figures come from layout R9 and sign-off run S16 unless a line names another run, and the pin and
port tables are written by ``flow/port_summary.py`` from the final DEF and the two timing models.

Abutment and pins
~~~~~~~~~~~~~~~~~

The die is 302.832 x 153.360 um. Each interface sits on the edge that faces its neighbour in the core.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 16 18 18

   * - side
     - neighbour
     - layer
     - pins
     - span
     - first pin
     - last pin
   * - west
     - instruction cache
     - M4
     - 319
     - 3.372 to 149.964 um
     - ``fetch_asid[0]``
     - ``fetch_valid``
   * - north
     - branch unit
     - M5
     - 58
     - 68.172 to 157.116 um
     - ``redirect_asid[0]``
     - ``redirect_valid``
   * - east
     - rename
     - M4
     - 429
     - 3.324 to 150.012 um
     - ``uop_data[0]``
     - ``uop_valid[5]``
   * - south
     - ring and scan
     - M5
     - 40
     - 142.812 to 181.788 um
     - ``clk``
     - ``test_mode``

- The pins of one edge are spread evenly in the dictionary order of their names, bit 0 first. On the west and east edges
  the order runs from south to north, on the north and south edges from west to east. Spans are the pin centres, from
  the die's south-west corner.
- Each pin is a 0.192 x 0.024 um shape on an M4 track at the west and east edges, and 0.024 x 0.192 um on an M5 track at
  the north and south edges. The core's wires should meet them on the same layer and track.
- The south edge carries ``clk``, ``rst_n``, ``test_mode``, the ring ports with ``ring_clk`` and ``ring_rst_n``, and the
  scan ports, within 40 um of the middle of the macro field.

Port timing
~~~~~~~~~~~

The budgets of Constraints and port budgets are what the block leaves its neighbours. The table below gives what the block
takes at each port, from the timing models. A setup or hold figure is the constraint at the pin against the ``clk`` or
``ring_clk`` pin of the block, worst bit of the group. Clock to output is taken at a 5.76 fF load, the first table point
above the 5 fF that the SDC puts on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - setup SS
     - hold FF
     - clock to output SS
     - clock to output FF
   * - ``control``
     - ``clk``
     - -233.7 ps (rst_n)
     - none
     - none
     - none
   * - ``fetch``
     - ``clk``
     - 136.9 ps (fetch_valid)
     - 125.4 ps (fetch_va[22])
     - 684.4 ps (fetch_ready)
     - 400.8 ps (fetch_ready)
   * - ``redirect``
     - ``clk``
     - 122.1 ps (redirect_valid)
     - 123.4 ps (redirect_pc[20])
     - none
     - none
   * - ``ring``
     - ``ring_clk``
     - 228.3 ps (ring_in_valid)
     - 11.3 ps (ring_in_valid)
     - 269.6 ps (ring_out_valid)
     - 140.8 ps (ring_out_valid)
   * - ``scan``
     - ``clk``
     - -77.3 ps (scan_in[0])
     - 122.9 ps (scan_in[7])
     - 517.5 ps (scan_out[1])
     - 302.2 ps (scan_out[1])
   * - ``scan``
     - ``ring_clk``
     - -12.1 ps (scan_in[3])
     - 29.6 ps (scan_in[4])
     - none
     - none
   * - ``uop``
     - ``clk``
     - 228.6 ps (uop_ready)
     - 46.0 ps (uop_ready)
     - 698.4 ps (uop_valid[0])
     - 428.5 ps (uop_valid[0])

- Setup and hold here count from the block's clock pin, so they include the insertion delay below. A negative setup
  means that the data may arrive after the edge at the pin.
- The group ``control`` is ``rst_n``, bounded to one period with no hold check. The models hold functional timing only,
  with ``scan_en`` and ``test_mode`` at 0, so the scan rows give the paths of the chain ends in functional mode.
- ``uop_valid[0]`` and ``fetch_ready`` are the slowest outputs at both corners. Both run from ``u_core_reset.second_stage``
  through the reset tree and the gate that holds them low in reset. The path to ``uop_valid[0]`` is the worst output
  setup path of S16, +106.7 ps at SS against the east budget.

Clock insertion
~~~~~~~~~~~~~~~

The core balances its own tree against these figures. The mean is the clock arrival at the block's port registers that
the budgets count from, as sign-off measured it with the SDC's ``BUFx2`` driving the clock pin. The minimum and maximum
are the clock tree paths of the timing models, which count from an ideal edge at the pin and include the macros. The
driving cell accounts for the mean of ``ring_clk`` lying above its range.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - clock
     - mean at SS
     - range at SS
     - mean at FF
     - range at FF
   * - ``clk``
     - 307.9 ps
     - 257.7 to 317.8 ps
     - 180.0 ps
     - 153.5 to 204.9 ps
   * - ``ring_clk``
     - 77.5 ps
     - 58.1 to 61.9 ps
     - 43.1 ps
     - 32.5 to 35.3 ps

At the port registers alone the spread of ``clk`` is 22.3 ps at SS against the limit of 53.3 ps (S16, ``clocks``
check).

Supply
~~~~~~

- ``VDD`` and ``VSS`` are the 15 M9 straps of each rail, 1.6 um wide at a pitch of 19.968 um. The core's grid lands on
  them from above. The block has no other supply pin.
- The static drop of this level, fed at its own M9 pins, was 1.52% of VDD (10.6 mV, at a clock buffer above the north
  row) and 1.46% on VSS (10.2 mV, at the clock buffer of ``u_slot_ram_01``) in S16, under the workload at TT. The drops of the levels add, so the core and chip grids share what is
  left of the 2.5% a rail, about 1.0%, or 7 mV at 0.7 V.
- The block drew 112.0 mW at TT over the workload in S16, 82.2 mW of it in the macros, whose figures are the
  specification's estimates.

Tracks, keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- M1 to M6 and M8 are obstructed over the whole block. Over the block the core routes only on the free M7 tracks, and
  M9 carries the block's supply pins with no obstruction.
- Every third M7 track is free over the full height, 1,578 of 4,732, as the section Reserved M7 tracks gives them. The
  core's buses use these tracks and no other M7 track over the block.
- The block's rows stop 2.16 um inside its die edge on every side, so its own cells stay clear of the pins and of a
  neighbour's cells that abut the edge.
- The implant layers carry one obstruction each over the whole block, as OpenROAD writes them.

Scan and BIST
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - chains
     - eight, ``scan_in[7:0]`` to ``scan_out[7:0]``, 942 to 945 flops each (7,557 in all)
   * - order in a chain
     - the ring flops of its strip first, then the core flops. Chains 3 and 4 hold 12 and 34 ring flops and one lockup
       latch each after the last ring flop
   * - shift
     - ``scan_en`` high, ``test_mode`` high, ``clk`` and ``ring_clk`` both at 100 MHz in phase from one tester source
   * - lockup latch
     - ``DLLx1``, open while ``ring_clk`` is low, so a bit from a ring flop waits half a shift cycle
   * - unscanned flops
     - the four reset synchronizer flops, which have an asynchronous reset
   * - inversion
     - chains 0 to 6 arrive inverted at ``scan_out`` and chain 7 does not, by the parity of the inverting stages on
       each
   * - BIST
     - over the ring, as the section BIST over the ring gives it packet by packet, 1,131 ring cycles a run

Estimates and thin margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some figures of this note rest on estimates.

- The macros have a typical timing view only. Both corners read it under the SDC's 10% derate on the macro cells, so every
  path into or out of a macro is an estimate at SS and at FF.
- The macro power, 82.1 mW of the 110.8 mW, comes from the specification's figures for the macros and not from a model
  of their own.
- The design rule deck ran on 100 of the die's 496 windows in S16, as sign-off draws them. The other windows were not
  checked.
- The drop is static, with ideal supplies at the block's own M9 pins.

The thinnest margins of S16 are these. A flat check of the chip should look at them first, since hold inside a block
can read a few picoseconds worse in flat timing than alone.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - margin
     - slack
     - path
   * - hold at FF, in every mode
     - +7.0 ps
     - ``fetch_va[22]`` into ``u_aligner.window_va[22]``, a west port path
   * - setup at SS
     - +8.1 ps
     - ``uop_ready`` into ``uop_data[16]``, the east port into the output register
   * - hold at SS
     - +11.8 ps
     - ``scan_in[7]`` into the scan input of ``register_ops[463]``
   * - output hold at FF
     - +44.0 ps
     - ``ring_out[3]`` from its own register
   * - macro pins at SS
     - +56.3 ps against the 30 ps the plan asks
     - the worst path out of a macro, from tag macro 1, with propagated clocks (``make check-sram-pins``)
   * - port clock spread at SS
     - 22.3 ps against at most 53.3 ps
     - ``clk`` at the 1,960 port registers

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
- The sequence check reads ``test=bist`` alone, with one node at hop count 0. Hop counts 1 to 7 and the figures for eight
  instances come from the packet format and are not simulated.
- The aborted answer and the resets in mid-sequence are not in the checked list. The rows of core resets rest on the RTL
  and the bench's ``test=core_reset``, which reads ``FAIL_SLOT_LOW`` across a core reset and accepts either the run's bit
  or 0. The rows of ring resets rest on the RTL and ``test=ring_reset``. A ring reset in the last cycles of a March, and a
  start answered by a March already under way, come from the RTL alone.
- The list gives the fail registers as any byte, since the bench injects a different fault in each run. The check holds
  the packets and the ``STATUS`` patterns, and the fail bits are judged by the bench itself.
- The second ``STATUS`` read that detects a core reset in step 3 is advice. The bench does not send it, so the list does
  not hold it.
- The RTL form of the check runs by hand. ``make ci`` does not run it, and ``make checks`` judges the log of
  ``check-march`` instead.
